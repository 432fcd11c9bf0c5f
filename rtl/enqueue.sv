// Enqueue

module enqueue
    import queue_manager_pkg::*;
#(
    parameter int BANKS = 8
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             init_done,
    input  logic [10:0]      max_cells,

    // Ingress
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [255:0]     in_data,
    input  logic [11:0]      in_flow,
    input  logic [2:0]       in_class,
    input  logic             in_end,
    input  logic [7:0]       in_bytes,

    // Verdicts
    input  logic             presented_valid,
    input  logic [11:0]      presented_flow,
    input  logic [VERDICT_REGISTERS-1:0] verdict_intake,
    input  logic             bump_valid,
    input  logic [11:0]      bump_flow,
    input  logic [38:0]      bump_entry,

    // Cell allocator
    input  logic [1:0]       candidate_valid,
    input  logic [10:0]      candidate_cell [2],
    output logic             allocate,
    output logic             allocate_second,

    // Queued-flow and newest-packet flags
    output logic             queued_load,
    output logic [5:0]       queued_load_group,
    output logic             queued_group_load,
    output logic [5:0]       queued_group_next,
    output logic [11:0]      queued_read_flow,
    input  logic             queued_read,
    input  logic             flow_clear_valid,
    input  logic [11:0]      flow_clear,
    output logic             newest_clear,
    output logic [10:0]      newest_clear_cell,

    // Bank the dequeue reads in this cycle
    input  logic [BANKS-1:0] dequeue_read_banks,

    // Cell and link writes
    output logic [BANKS-1:0] write_bank,
    output logic [7:0]       write_address [BANKS],
    output logic [255:0]     write_data,
    output logic [BANKS-1:0] link_write_bank,
    output logic [31:0]      link_word,
    output logic [BANKS-1:0] request_bank,
    output logic [7:0]       request_address,
    output logic [31:0]      request_word,
    output logic [2:0]       request_tag,
    input  logic [BANKS-1:0] buffer_valid,
    input  logic [2:0]       buffer_tag [BANKS],
    input  logic [BANKS-1:0] append_full,
    output logic [BANKS-1:0] link_waiting,

    // Class queues
    input  logic [7:0]       class_occupied,
    input  logic [10:0]      class_tail [CLASSES],
    output logic             queue_valid,
    output logic [11:0]      queue_flow,
    output logic [10:0]      queue_cell,
    output logic [2:0]       queue_class,
    output logic [17:0]      queue_link,

    // Descriptor and flow tables
    output logic             descriptor_request,
    output logic [10:0]      descriptor_address,
    output logic [38:0]      descriptor_data,
    input  logic             descriptor_grant,
    output logic             descriptor_claim,
    input  logic             walker_descriptor_active,
    output logic             table_read_request,
    output logic [11:0]      table_read_flow,
    output logic             table_read_retry,
    output logic             table_retry_macro,
    input  logic             table_read_grant,
    output logic             table_write_request,
    output logic             table_write_urgent,
    output logic [11:0]      table_write_flow,
    output logic [38:0]      table_write_data,
    input  logic             table_write_open,
    input  logic             table_write_grant,
    input  logic [38:0]      table_read_data [2],

    // Dropped packets and credits
    output logic             job_valid,
    output logic [10:0]      job_cell,
    input  logic             job_accept,
    output logic             discard_credit,

    // Counters
    output logic             cells_in_event,
    output logic             packets_in_event,
    output logic             overlong_event,
    output logic             malformed_event,
    output logic [1:0]       purged_event,

    // Classes held back for a late packet
    output logic [7:0]       late_below
);

    typedef enum logic [1:0] {
        ENTRY_VALID,
        ENTRY_PENDING,
        ENTRY_READ,
        ENTRY_READING
    } entry_state_t;

    typedef struct packed {
        logic [255:0] data;
        logic [11:0]  flow;
        logic [2:0]   traffic_class;
        logic         last;
        logic [7:0]   bytes;
        logic         first;
        logic [10:0]  limit;
    } ingress_cell_t;

    typedef struct packed {
        logic [11:0]  flow;
        logic [2:0]   traffic_class;
        logic [10:0]  head;
        logic [10:0]  length;
        logic [17:0]  head_link;
        flow_entry_t  entry;
        entry_state_t entry_state;
        logic         late_read;
        logic         drop;
        logic         doomed;
        logic [2:0]   tag;
        logic [2:0]   age;
    } packet_t;

    // Count a packet's cycles since its last cell was accepted, up to 7
    function automatic logic [2:0] older(input logic [2:0] age);
        return (age == 3'd7) ? age : age + 3'd1;
    endfunction

    // Ingress buffer
    ingress_cell_t   slot [3];
    logic [2:0]      slot_valid;
    logic [2:0]      slot_doom;
    logic [2:0]      slot_age [3];
    logic [2:0]      head_age;
    logic [1:0]      read_pointer;
    logic [2:0]      head_select;
    logic [1:0]      write_pointer;
    logic [1:0]      buffer_count;
    logic            expect_first;
    logic            accept;
    logic            take;
    ingress_cell_t   ingress_head;
    ingress_cell_t   data_head;
    logic            ingress_head_valid;
    logic            ingress_head_doom;
    logic            ingress_full;
    logic            walk_before;

    // Receive state and the packet record
    logic            receiving;
    logic            discarding;
    logic            written;
    logic [10:0]     tail;
    logic            record_valid;
    logic            record_closed;
    logic [10:0]     record_limit;
    logic            record_started;
    logic            queue_held;
    packet_t         record;
    packet_t         record_held;
    packet_t         record_kept;
    logic [2:0]      next_tag;

    // Waiting slot
    logic            waiting_valid;
    packet_t         waiting;
    packet_t         waiting_kept;

    // Closing stages
    logic            describe_valid;
    packet_t         describe_packet;
    logic            described;
    logic            describe_pending;
    logic            describe_early;
    logic            describe_reading;
    logic            describe_follow;
    logic            tail_queued;
    logic            staging_valid;
    packet_t         staging_packet;
    packet_t         staging_kept;
    logic            staging_tail_queued;
    logic            queue_stage_valid;
    packet_t         queue_packet;
    logic            queue_tail_queued;
    logic            queue_tail_left;

    // Last flow
    logic            last_flow_valid;
    logic            last_dirty;
    logic [7:0]      late_below_next;
    logic            queue_ready;
    logic            queue_now;
    logic [11:0]     last_flow;
    flow_entry_t     last_entry;

    // Link word request registers
    logic [1:0]      request_valid;
    logic [2:0]      request_bank_index [2];
    logic [7:0]      request_held_address [2];
    logic [31:0]     request_held_word [2];
    logic [2:0]      request_held_tag [2];
    logic [1:0]      request_ready;
    logic [1:0]      request_accept;
    logic            request_pick;
    logic [1:0]      request_free;
    logic            request_room;
    logic            request_push;
    logic            request_push_slot;
    logic [31:0]     request_push_word;

    // Cell decisions
    logic            malformed;
    logic            reaches_limit;
    logic            closes;
    logic            discard_now;
    logic            finalize;
    logic            discard_ok;
    logic            want_write;
    logic            use_first;
    logic            use_second;
    logic [BANKS-1:0] candidate_bank_hit [2];
    logic            write_now;
    logic [10:0]     new_cell;
    logic            close_now;
    logic            first_write;
    logic            doom_record;
    flow_entry_t     first_entry;
    entry_state_t    first_state;
    entry_state_t    first_state_now;
    logic            first_unknown;
    logic            first_read;

    // Stage moves
    logic            queue_leave;
    flow_entry_t     queue_result;
    flow_entry_t     new_entry;
    logic [2:0]      chosen_class;
    logic            describe_ready;
    logic            describe_leave;
    logic            describe_accept;
    logic            describe_to_queue;
    packet_t         describe_out;
    logic            staging_leave;
    logic            staging_same_flow;
    logic            staging_tail_left;
    logic [2:0]      staging_tail_bank;
    packet_t         elder_packet;
    logic            drained;
    logic            record_leave;
    logic            waiting_leave;
    logic            describe_take;
    logic            doom_waiting;
    logic            waiting_resolve;
    logic            intake_block;
    logic            append_blocked;
    logic [2:0]      entry_tail_bank;
    logic [2:0]      own_tail_bank;
    logic [2:0]      chosen_tail_bank;
    logic [BANKS-1:0] queue_tail_bank;
    logic [7:0]      queue_class_hit;
    logic            describe_resolve;
    logic            record_resolve;
    logic            table_read_for_describe;
    logic            table_read_for_waiting;
    logic            table_read_for_record;
    logic            table_read_for_first;
    logic            described_now;
    descriptor_t     new_descriptor;
    flow_entry_t     read_entry;

    // Accept a cell into the ingress buffer
    // The ready flop assumes a cell arrives whenever ready is high, so three places never overflow.
    assign accept = in_valid & in_ready;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            in_ready <= 1'b0;
            ingress_full <= 1'b0;
            walk_before <= 1'b0;
            expect_first <= 1'b1;
            write_pointer <= '0;
            cells_in_event <= 1'b0;
            packets_in_event <= 1'b0;
        end else begin
            in_ready <= init_done & ((32'(buffer_count) + 32'(in_ready)) <= 2);
            ingress_full <= (32'(buffer_count) + 32'(accept) - 32'(take)) == 3;
            walk_before <= walker_descriptor_active;
            cells_in_event <= accept;
            packets_in_event <= accept & in_end;
            if (accept) begin
                expect_first <= in_end;
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_slot
        ingress_cell_t held_cell;

        always_ff @(posedge clock) begin
            if (accept & (write_pointer == 2'(i))) begin
                held_cell <= {in_data, in_flow, in_class, in_end, in_bytes, expect_first, max_cells};
            end
        end

        assign slot[i] = held_cell;

        // Doom a first cell of a verdict's flow
        // The compare starts in the cycle after acceptance, when the presented register holds the verdicts
        // presented up to the acceptance cycle.
        always_ff @(posedge clock) begin
            if (!reset_n) begin
                slot_valid[i] <= 1'b0;
                slot_doom[i] <= 1'b0;
                slot_age[i] <= '0;
            end else if (accept & (write_pointer == 2'(i))) begin
                slot_valid[i] <= 1'b1;
                slot_doom[i] <= 1'b0;
                slot_age[i] <= 3'd1;
            end else begin
                slot_age[i] <= older(slot_age[i]);
                if (take & (read_pointer == 2'(i))) begin
                    slot_valid[i] <= 1'b0;
                end
                if (slot_valid[i] & held_cell.first & presented_valid & (presented_flow == held_cell.flow)) begin
                    slot_doom[i] <= 1'b1;
                end
            end
        end
    end

    // Point at the buffer head twice
    // The cell data is selected by the binary pointer. The fields that steer the write stage, the flow-table read and
    // the closing pipeline take a one-hot copy, which drives far fewer multiplexers than the 256-bit data.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_pointer <= '0;
            head_select <= 3'b001;
            buffer_count <= '0;
        end else begin
            if (take) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
                head_select <= {head_select[1:0], head_select[2]};
            end
            buffer_count <= buffer_count + 2'(accept) - 2'(take);
        end
    end

    always_comb begin
        ingress_head = '0;
        head_age = '0;
        for (int i = 0; i < 3; i++) begin
            if (head_select[i]) begin
                ingress_head = slot[i];
                head_age = slot_age[i];
            end
        end
        data_head = slot[read_pointer];
        ingress_head.data = data_head.data;
    end

    assign ingress_head_valid = |(slot_valid & head_select);
    assign ingress_head_doom = |(slot_doom & head_select);

    // Classify the cell at the buffer head
    // A packet keeps the MAX_CELLS value of its first cell's acceptance, held with each cell and then in the record.
    assign malformed = (ingress_head.bytes == 8'd0) | (ingress_head.bytes > 8'(CELL_BYTES)) | (!ingress_head.last & (ingress_head.bytes != 8'(CELL_BYTES)));
    assign reaches_limit = !ingress_head.last & (receiving ? ((record.length + 11'd1) == record_limit) : (ingress_head.limit == 11'd1));
    assign closes = ingress_head.last | malformed | reaches_limit;

    // Offer one held link word a cycle
    // The second register lets the next cell go on while a word waits for its bank's request entry.
    for (genvar k = 0; k < 2; k++) begin : g_request_ready
        assign request_ready[k] = request_valid[k] & !buffer_valid[request_bank_index[k]];
    end

    assign request_pick = !request_ready[0];
    assign request_accept[0] = request_ready[0];
    assign request_accept[1] = request_ready[1] & !request_ready[0];
    assign request_free = ~request_valid | request_accept;
    assign request_room = |request_free;

    // Discard the cells of a doomed or dropped packet
    // A packet doomed while open keeps its written cells. Its end cell writes an end mark into the last written
    // cell's link word, so that the reclaim can follow the chain.
    assign discard_now = ingress_head_valid & (receiving ? (discarding | record.doomed) : ingress_head_doom);
    assign finalize = discard_now & receiving & written & ingress_head.last;
    assign discard_ok = discard_now & !(finalize & !request_room);

    // Decide the cell write from registers
    // A first cell may enter the record while the record holds a closed packet and the waiting slot is free, because
    // that packet then moves on to the descriptor stage or to the waiting slot. A record that is held while no packet
    // is received has closed. A one-cell packet enters a held record only after a cycle in which the queue stage held
    // its packet, and not behind a packet that started in the cycle before. Otherwise one-cell packets would start
    // faster than the descriptor macro takes them, and wait longer in the closing stages after their last cell.
    assign want_write = ingress_head_valid & !discard_now
                      & (receiving ? request_room : (!record_valid | (!waiting_valid & (!ingress_head.last | (!record_started & queue_held)))));

    // Pick a bank that the dequeue does not read
    // This is the last step of the single-cycle loop from the link macros' outputs.
    // The dequeue's read is one-hot and each candidate's bank is decoded from its register, so the loop output
    // passes an AND-OR and no compare.
    for (genvar b = 0; b < BANKS; b++) begin : g_candidate_bank
        assign candidate_bank_hit[0][b] = candidate_cell[0][10:8] == 3'(b);
        assign candidate_bank_hit[1][b] = candidate_cell[1][10:8] == 3'(b);
    end

    assign use_first = candidate_valid[0] & !(|(dequeue_read_banks & candidate_bank_hit[0]));
    assign use_second = !use_first & candidate_valid[1] & !(|(dequeue_read_banks & candidate_bank_hit[1]));
    assign write_now = want_write & (use_first | use_second);
    assign new_cell = use_first ? candidate_cell[0] : candidate_cell[1];

    assign allocate = write_now;
    assign allocate_second = !use_first;

    for (genvar b = 0; b < BANKS; b++) begin : g_write
        assign write_bank[b] = want_write & ((use_first & candidate_bank_hit[0][b]) | (use_second & candidate_bank_hit[1][b]));
        assign link_write_bank[b] = write_bank[b] & closes;
    end

    // Give each bank its own candidate address
    // The two candidates lie in different banks, so a bank's address comes from registers, and only the write
    // enables wait for the choice.
    for (genvar b = 0; b < BANKS; b++) begin : g_write_address
        assign write_address[b] = (candidate_cell[0][10:8] == 3'(b)) ? candidate_cell[0][7:0] : candidate_cell[1][7:0];
    end
    assign write_data = ingress_head.data;
    // Point a last cell's link word at the cell written before it
    // The dequeue reads the cell named there after a one-cell packet's head and squashes it, because it does not wait
    // for the end bit. A fixed cell would send every such read to one bank and starve that bank's link writes.
    assign link_word = {3'd0, 11'd0, ingress_head.bytes[5:0], 1'b1, tail};

    assign take = write_now | discard_ok;
    assign first_write = write_now & !receiving;
    assign close_now = (write_now & closes) | (discard_ok & finalize);
    assign doom_record = presented_valid & (presented_flow == record.flow);

    // Credit and count the discarded cells
    assign discard_credit = discard_ok;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            overlong_event <= 1'b0;
            malformed_event <= 1'b0;
        end else begin
            overlong_event <= write_now & reaches_limit & !malformed;
            malformed_event <= write_now & malformed;
        end
    end

    // Find the first cell's flow entry
    // An older held packet of the same flow hands its entry on when it leaves the queue stage.
    always_comb begin
        first_entry = last_entry;
        first_state = ENTRY_VALID;
        if (bump_valid & (bump_flow == ingress_head.flow)) begin
            first_entry = bump_entry;
        end else if (record_valid & (record.flow == ingress_head.flow)) begin
            first_state = ENTRY_PENDING;
        end else if (waiting_valid & (waiting.flow == ingress_head.flow)) begin
            first_state = ENTRY_PENDING;
        end else if (describe_valid & (describe_packet.flow == ingress_head.flow)) begin
            first_state = ENTRY_PENDING;
        end else if (staging_valid & (staging_packet.flow == ingress_head.flow)) begin
            first_state = ENTRY_PENDING;
        end else if (queue_stage_valid & (queue_packet.flow == ingress_head.flow)) begin
            if (queue_leave) begin
                first_entry = queue_result;
            end else begin
                first_state = ENTRY_PENDING;
            end
        end else if (!(last_flow_valid & (last_flow == ingress_head.flow))) begin
            first_state = ENTRY_READ;
        end
    end

    // Find a first cell whose entry must be read
    // This repeats the last case above without the queue stage's leave, which depends on the flow-table grant.
    assign first_unknown = !(bump_valid & (bump_flow == ingress_head.flow))
                         & !(record_valid & (record.flow == ingress_head.flow))
                         & !(waiting_valid & (waiting.flow == ingress_head.flow))
                         & !(describe_valid & (describe_packet.flow == ingress_head.flow))
                         & !(staging_valid & (staging_packet.flow == ingress_head.flow))
                         & !(queue_stage_valid & (queue_packet.flow == ingress_head.flow))
                         & !(last_flow_valid & (last_flow == ingress_head.flow));

    // Read a flow entry, for the older packet first
    // A first cell's read goes out with its write, decided from registers, so the entry is back a cycle earlier. A
    // cell that enters a held record sends it only when the record's packet needs no read of its own. Otherwise, and
    // when no bank takes the cell, the record makes the read.
    assign table_read_for_describe = describe_valid & (describe_packet.entry_state == ENTRY_READ);
    assign table_read_for_waiting = !table_read_for_describe & waiting_valid & (waiting.entry_state == ENTRY_READ);
    assign table_read_for_record = !table_read_for_describe & !table_read_for_waiting & record_valid & (record.entry_state == ENTRY_READ);
    assign first_read = ingress_head_valid & !receiving & !ingress_head_doom & (!record_valid | (record.entry_state != ENTRY_READ)) & first_unknown;
    assign table_read_for_first = !table_read_for_describe & !table_read_for_waiting & first_read;
    assign table_read_request = table_read_for_describe | table_read_for_waiting | table_read_for_record | table_read_for_first;

    always_comb begin
        if (table_read_for_describe) begin
            table_read_flow = describe_packet.flow;
        end else if (table_read_for_waiting) begin
            table_read_flow = waiting.flow;
        end else if (table_read_for_record) begin
            table_read_flow = record.flow;
        end else begin
            table_read_flow = ingress_head.flow;
        end
    end

    // Mark a read that an earlier write already delayed
    // Such a read goes before the write. Its request and macro come from registers, so the write grant never waits
    // for the ingress head. A packet whose first cell entered a held record without a read makes its first read as a
    // first cell does, after the write.
    assign table_read_retry = (table_read_for_describe & !describe_packet.late_read)
                            | (table_read_for_waiting & !waiting.late_read)
                            | (table_read_for_record & !record.late_read);
    assign table_retry_macro = table_read_for_describe ? describe_packet.flow[0] : (table_read_for_waiting ? waiting.flow[0] : record.flow[0]);

    // Mark a granted first read
    always_comb begin
        first_state_now = first_state;
        if (table_read_for_first & table_read_grant) begin
            first_state_now = ENTRY_READING;
        end
    end

    // Take the entry from its macro
    always_comb begin
        if (describe_valid & (describe_packet.entry_state == ENTRY_READING)) begin
            read_entry = table_read_data[describe_packet.flow[0]];
        end else if (waiting_valid & (waiting.entry_state == ENTRY_READING)) begin
            read_entry = table_read_data[waiting.flow[0]];
        end else begin
            read_entry = table_read_data[record.flow[0]];
        end
    end

    // Follow the ingress through a packet
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            receiving <= 1'b0;
            discarding <= 1'b0;
            written <= 1'b0;
            tail <= '0;
        end else if (take) begin
            receiving <= !ingress_head.last;
            if (write_now) begin
                tail <= new_cell;
                written <= !closes;
                discarding <= closes & !ingress_head.last;
            end else begin
                written <= written & !ingress_head.last;
                discarding <= !ingress_head.last;
            end
        end
    end

    // Hold the packet record until the descriptor stage takes it
    // A packet that closes at its first cell stays in the record for a cycle, so that every packet enters the
    // descriptor stage from the record's registers or the waiting slot. A closed packet that the descriptor stage does
    // not take when the next packet enters the record moves to the waiting slot, which the descriptor stage takes
    // first.
    assign waiting_leave = waiting_valid & describe_accept;
    assign record_leave = ((record_valid & record_closed) | (close_now & receiving)) & describe_accept & !waiting_valid;
    assign describe_take = waiting_leave | record_leave;

    // Load the queued-flag group of the next packet to enter the descriptor stage
    assign queued_load = describe_take;
    assign queued_load_group = waiting_valid ? waiting.flow[11:6] : record.flow[11:6];
    assign queued_group_load = waiting_leave | (first_write & (!record_valid | describe_accept));
    assign queued_group_next = waiting_valid ? record.flow[11:6] : ingress_head.flow[11:6];

    // Take the entry of the packet ahead
    // A same-flow packet in the staging slot, the descriptor stage or the waiting slot is younger than the one
    // leaving, so the packet behind it waits for it.
    assign record_resolve = (record.entry_state == ENTRY_PENDING) & queue_leave & (queue_packet.flow == record.flow)
                          & !(staging_valid & (staging_packet.flow == record.flow))
                          & !(describe_valid & (describe_packet.flow == record.flow))
                          & !(waiting_valid & (waiting.flow == record.flow));
    assign waiting_resolve = (waiting.entry_state == ENTRY_PENDING) & queue_leave & (queue_packet.flow == waiting.flow)
                           & !(staging_valid & (staging_packet.flow == waiting.flow))
                           & !(describe_valid & (describe_packet.flow == waiting.flow));

    // Keep the record's packet up to date
    always_comb begin
        record_held = record;
        record_held.age = older(record.age);

        // Doom against the presented verdict
        if (doom_record) begin
            record_held.doomed = 1'b1;
        end

        // Take the flow entry
        if (bump_valid & (bump_flow == record.flow)) begin
            record_held.entry = bump_entry;
            record_held.entry_state = ENTRY_VALID;
        end else if (record_resolve) begin
            record_held.entry = queue_result;
            record_held.entry_state = ENTRY_VALID;
        end else if (record.entry_state == ENTRY_READING) begin
            record_held.entry = read_entry;
            record_held.entry_state = ENTRY_VALID;
        end else if (table_read_for_record & table_read_grant) begin
            record_held.entry_state = ENTRY_READING;
        end
        if (table_read_for_record) begin
            record_held.late_read = 1'b0;
        end
    end

    // Add a cell
    always_comb begin
        record_kept = record_held;
        if (write_now & receiving) begin
            record_kept.length = record.length + 11'd1;
            if (tail == record.head) begin
                record_kept.head_link = {6'(CELL_BYTES), 1'b0, new_cell};
            end
            record_kept.drop = record.drop | malformed | reaches_limit;
            record_kept.age = older(head_age);
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
            record_closed <= 1'b0;
            record_limit <= '0;
            record_started <= 1'b0;
            queue_held <= 1'b0;
            record <= '0;
            next_tag <= '0;
        end else if (first_write) begin
            queue_held <= queue_stage_valid & !queue_leave;
            record_started <= 1'b1;
            record_valid <= 1'b1;
            record_closed <= closes;
            record_limit <= ingress_head.limit;
            record.flow <= ingress_head.flow;
            record.traffic_class <= ingress_head.traffic_class;
            record.head <= new_cell;
            record.length <= 11'd1;
            record.head_link <= {ingress_head.bytes[5:0], 1'b1, tail};
            record.entry <= first_entry;
            record.entry_state <= first_state_now;
            record.late_read <= record_valid & !table_read_for_first;
            record.drop <= malformed | reaches_limit;
            record.doomed <= ingress_head_doom | (presented_valid & (presented_flow == ingress_head.flow));
            record.tag <= next_tag;
            record.age <= older(head_age);
            next_tag <= next_tag + 3'd1;
        end else begin
            queue_held <= queue_stage_valid & !queue_leave;
            record_started <= 1'b0;
            record <= record_kept;
            if (close_now) begin
                record_closed <= 1'b1;
            end
            if (record_leave) begin
                record_valid <= 1'b0;
                record_closed <= 1'b0;
            end
        end
    end

    // Keep the waiting packet up to date
    assign doom_waiting = presented_valid & (presented_flow == waiting.flow);

    always_comb begin
        waiting_kept = waiting;
        waiting_kept.age = older(waiting.age);

        // Doom against the presented verdict
        if (doom_waiting) begin
            waiting_kept.doomed = 1'b1;
        end

        // Take the flow entry
        if (bump_valid & (bump_flow == waiting.flow)) begin
            waiting_kept.entry = bump_entry;
            waiting_kept.entry_state = ENTRY_VALID;
        end else if (waiting_resolve) begin
            waiting_kept.entry = queue_result;
            waiting_kept.entry_state = ENTRY_VALID;
        end else if (waiting.entry_state == ENTRY_READING) begin
            waiting_kept.entry = read_entry;
            waiting_kept.entry_state = ENTRY_VALID;
        end else if (table_read_for_waiting & table_read_grant) begin
            waiting_kept.entry_state = ENTRY_READING;
        end
        if (table_read_for_waiting) begin
            waiting_kept.late_read = 1'b0;
        end
    end

    // Fill the waiting slot
    // A free slot follows the record, so that its load needs no enable from the descriptor stage. It takes only a
    // closed packet, so it leaves out the cell writes, which come late from the bank choice.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            waiting_valid <= 1'b0;
            waiting <= '0;
        end else begin
            if (first_write & record_valid & !describe_accept) begin
                waiting_valid <= 1'b1;
            end else if (waiting_leave) begin
                waiting_valid <= 1'b0;
            end
            if (waiting_valid) begin
                waiting <= waiting_kept;
            end else begin
                waiting <= record_held;
            end
        end
    end

    // Request the previous cell's link word
    // The new cell's number comes from the loop, so the word is registered before it goes to the banks.
    assign request_push = (write_now & receiving) | (discard_ok & finalize);
    assign request_push_slot = !request_free[0];
    assign request_push_word = write_now ? {3'd0, 11'd0, 6'(CELL_BYTES), 1'b0, new_cell} : {3'd0, 11'd0, 6'(CELL_BYTES), 1'b1, tail};

    for (genvar k = 0; k < 2; k++) begin : g_request
        always_ff @(posedge clock) begin
            if (!reset_n) begin
                request_valid[k] <= 1'b0;
                request_bank_index[k] <= '0;
                request_held_address[k] <= '0;
                request_held_word[k] <= '0;
                request_held_tag[k] <= '0;
            end else if (request_push & (request_push_slot == 1'(k))) begin
                request_valid[k] <= 1'b1;
                request_bank_index[k] <= tail[10:8];
                request_held_address[k] <= tail[7:0];
                request_held_word[k] <= request_push_word;
                request_held_tag[k] <= record.tag;
            end else if (request_accept[k]) begin
                request_valid[k] <= 1'b0;
            end
        end
    end

    assign request_address = request_held_address[request_pick];
    assign request_word = request_held_word[request_pick];
    assign request_tag = request_held_tag[request_pick];

    for (genvar b = 0; b < BANKS; b++) begin : g_request_bank
        assign request_bank[b] = |request_accept & (request_bank_index[request_pick] == 3'(b));
    end

    // Mark the banks whose link macro has words to write
    // The cell allocator keeps new cells out of them, because a last cell's own link write would go first.
    for (genvar b = 0; b < BANKS; b++) begin : g_link_waiting
        assign link_waiting[b] = buffer_valid[b] | append_full[b]
                               | (request_valid[0] & (request_bank_index[0] == 3'(b)))
                               | (request_valid[1] & (request_bank_index[1] == 3'(b)));
    end

    // Check that a packet's link words are all written
    // Four packets can have words in flight (record, waiting slot, descriptor and queue stages), and their tags, given
    // in packet order, count to four.
    always_comb begin
        drained = !(request_valid[0] & (request_held_tag[0] == queue_packet.tag)) & !(request_valid[1] & (request_held_tag[1] == queue_packet.tag));
        for (int b = 0; b < BANKS; b++) begin
            if (buffer_valid[b] & (buffer_tag[b] == queue_packet.tag)) begin
                drained = 1'b0;
            end
        end
    end

    // Write the descriptor
    // A packet that waits for the entry of an older packet of its flow in the staging slot or the queue stage writes
    // its descriptor early, with the younger of them as its previous packet. If that packet is dropped instead of
    // queued, the write is repeated.
    assign describe_pending = describe_valid & (describe_packet.entry_state == ENTRY_PENDING);
    assign staging_same_flow = staging_valid & (staging_packet.flow == describe_packet.flow);
    assign elder_packet = staging_same_flow ? staging_packet : queue_packet;
    assign describe_early = describe_pending & (staging_same_flow | (queue_stage_valid & (queue_packet.flow == describe_packet.flow)))
                          & !elder_packet.drop & !elder_packet.doomed;

    // Write from the flow-table output while the entry arrives
    // A read that a queuing delayed brings the entry a cycle late. Waiting for the registered entry would then put the
    // write on the dequeue's descriptor cycle, and the packet record would hold the ingress for a cycle.
    assign describe_reading = describe_valid & (describe_packet.entry_state == ENTRY_READING);

    always_comb begin
        new_descriptor.tombstone = 1'b0;
        new_descriptor.length = describe_packet.length;
        new_descriptor.flow = describe_packet.flow;
        if (describe_pending) begin
            new_descriptor.epoch = elder_packet.entry.epoch;
            new_descriptor.previous = elder_packet.head;
        end else if (describe_reading) begin
            new_descriptor.epoch = read_entry.epoch;
            new_descriptor.previous = (read_entry.count != '0) ? read_entry.tail : describe_packet.head;
        end else begin
            new_descriptor.epoch = describe_packet.entry.epoch;
            new_descriptor.previous = (describe_packet.entry.count != '0) ? describe_packet.entry.tail : describe_packet.head;
        end
    end

    assign describe_ready = describe_valid & (describe_packet.entry_state == ENTRY_VALID);

    assign descriptor_request = (describe_ready | describe_reading | describe_early) & !describe_packet.drop & !describe_packet.doomed & !described;
    assign described_now = described | descriptor_grant;

    // Claim the descriptor macro ahead of the dequeue's start while the ingress buffer is full, or for a late packet
    // One-cell packets that arrive back to back outrun one descriptor write every second cycle, which is all that the
    // dequeue's start reads leave, and the last of them would be queued too late for the priority bound. A packet
    // whose last cell was accepted six cycles ago claims too, so that it is queued by eight cycles after. The dequeue
    // then starts a cycle later. The claim is taken from registers alone, because it reaches the dequeue's start and
    // the bank choice, so it covers only a packet whose entry is known. The cycle after a walk's access stays with
    // the dequeue, or walks in a row would take every free cycle and stop the egress.
    assign descriptor_claim = (ingress_full | (describe_packet.age >= 3'd6)) & !walk_before & describe_valid
                            & (describe_packet.entry_state == ENTRY_VALID) & !describe_packet.drop
                            & !describe_packet.doomed & !described;
    assign descriptor_address = describe_packet.head;
    assign descriptor_data = new_descriptor;

    // Follow an older packet of the flow in its queuing cycle
    // That packet is the chain's tail from this cycle on, so this packet takes the entry that it writes and its class.
    assign describe_follow = describe_pending & queue_now & (queue_packet.flow == describe_packet.flow) & !staging_same_flow;

    // Choose the class
    // The chain's tail is still queued exactly when the chain is not empty and the flow's queued flag is set. The
    // flag is read from the registered flow of this stage and already leaves out a departure in this cycle. An older
    // packet of the same flow is never queued in the cycle of this read, because this packet then waits for its entry
    // or follows it.
    assign queued_read_flow = describe_packet.flow;
    assign tail_queued = describe_follow | ((describe_packet.entry.count != '0) & queued_read);

    always_comb begin
        if (describe_follow) begin
            chosen_class = queue_packet.traffic_class;
        end else if (tail_queued) begin
            chosen_class = describe_packet.entry.traffic_class;
        end else begin
            chosen_class = describe_packet.traffic_class;
        end
    end

    // Move on to the queue stage, or to the staging slot while the queue stage holds a packet
    // The staging slot keeps a wait of the queue stage off the descriptor stage, whose writes share the descriptor
    // macro with the dequeue's start reads in alternate cycles and cannot make up a lost cycle.
    assign staging_leave = staging_valid & (!queue_stage_valid | queue_leave);
    assign describe_leave = (describe_ready | describe_follow)
                          & (describe_packet.drop | describe_packet.doomed | described_now)
                          & (!staging_valid | staging_leave);
    assign describe_to_queue = describe_leave & !staging_valid & (!queue_stage_valid | queue_leave);
    assign describe_accept = !describe_valid | describe_leave;
    assign describe_resolve = describe_valid & (describe_packet.entry_state == ENTRY_PENDING) & queue_leave
                            & (queue_packet.flow == describe_packet.flow) & !staging_same_flow;

    // Give the leaving packet its class and its latest entry
    always_comb begin
        describe_out = describe_packet;
        describe_out.traffic_class = chosen_class;
        describe_out.age = older(describe_packet.age);
        if (describe_follow) begin
            describe_out.entry = new_entry;
            describe_out.entry_state = ENTRY_VALID;
        end
        if (presented_valid & (presented_flow == describe_packet.flow)) begin
            describe_out.doomed = 1'b1;
        end

        // Take a bump that meets the move, because a dropped packet hands its entry on to the next one
        if (bump_valid & (bump_flow == describe_packet.flow)) begin
            describe_out.entry = bump_entry;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            describe_valid <= 1'b0;
            describe_packet <= '0;
            described <= 1'b0;
        end else begin
            if (describe_take) begin
                describe_valid <= 1'b1;
                described <= 1'b0;
                if (waiting_valid) begin
                    describe_packet <= waiting_kept;
                end else begin
                    describe_packet <= record_kept;
                end
            end else begin
                if (describe_leave) begin
                    describe_valid <= 1'b0;
                end
                describe_packet.age <= older(describe_packet.age);

                // Doom against the presented verdict
                if (presented_valid & (presented_flow == describe_packet.flow)) begin
                    describe_packet.doomed <= 1'b1;
                end

                // Take the flow entry
                // A bump re-arms the descriptor write, because the descriptor was written from the old entry.
                if (bump_valid & (bump_flow == describe_packet.flow)) begin
                    describe_packet.entry <= bump_entry;
                    describe_packet.entry_state <= ENTRY_VALID;
                    described <= 1'b0;
                end else if (describe_resolve) begin
                    describe_packet.entry <= queue_result;
                    describe_packet.entry_state <= ENTRY_VALID;
                end else if (describe_packet.entry_state == ENTRY_READING) begin
                    describe_packet.entry <= read_entry;
                    describe_packet.entry_state <= ENTRY_VALID;
                end else if (table_read_for_describe & table_read_grant) begin
                    describe_packet.entry_state <= ENTRY_READING;
                end
                if (table_read_for_describe) begin
                    describe_packet.late_read <= 1'b0;
                end

                // Write the descriptor
                // An early write is undone when the older packet leaves without being queued.
                if (descriptor_grant & !(bump_valid & (bump_flow == describe_packet.flow))) begin
                    described <= 1'b1;
                end
                if (describe_resolve & !queue_now) begin
                    described <= 1'b0;
                end
            end
        end
    end

    // Keep the staging packet up to date
    assign staging_tail_left = flow_clear_valid & (flow_clear == staging_packet.flow);

    always_comb begin
        staging_kept = staging_packet;
        staging_kept.age = older(staging_packet.age);
        if (presented_valid & (presented_flow == staging_packet.flow)) begin
            staging_kept.doomed = 1'b1;
        end
        if (bump_valid & (bump_flow == staging_packet.flow)) begin
            staging_kept.entry = bump_entry;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            staging_valid <= 1'b0;
            staging_packet <= '0;
            staging_tail_queued <= 1'b0;
        end else if (describe_leave & !describe_to_queue) begin
            staging_valid <= 1'b1;
            staging_packet <= describe_out;
            staging_tail_queued <= tail_queued;
        end else begin
            if (staging_leave) begin
                staging_valid <= 1'b0;
            end
            staging_packet <= staging_kept;
            if (staging_tail_left) begin
                staging_tail_queued <= 1'b0;
            end
        end
    end

    // Write the flow entry and queue the packet in the same cycle
    always_comb begin
        new_entry = queue_packet.entry;
        if (queue_packet.entry.count == '0) begin
            new_entry.head = queue_packet.head;
        end
        new_entry.tail = queue_packet.head;
        new_entry.traffic_class = queue_packet.traffic_class;
        if (queue_packet.entry.count != 10'h3FF) begin
            new_entry.count = queue_packet.entry.count + 10'd1;
        end
    end

    // Hold back queuing during a verdict's intake
    // No packet can slip in ahead of the bump of its flow. Every flow waits, which costs two cycles a verdict and
    // keeps the flow compare off the queuing request.
    assign intake_block = |verdict_intake;

    // Find the bank of the class tail when the packet enters the queue stage
    // Only this stage's queuing moves a class tail, so the bank stays right while the packet waits, and the queuing
    // request sees two registers instead of a class lookup.
    assign entry_tail_bank = (queue_now & (queue_packet.traffic_class == describe_packet.entry.traffic_class))
                           ? queue_packet.head[10:8] : class_tail[describe_packet.entry.traffic_class][10:8];
    assign own_tail_bank = (queue_now & (queue_packet.traffic_class == describe_packet.traffic_class))
                         ? queue_packet.head[10:8] : class_tail[describe_packet.traffic_class][10:8];

    always_comb begin
        if (describe_follow) begin
            chosen_tail_bank = queue_packet.head[10:8];
        end else if (tail_queued) begin
            chosen_tail_bank = entry_tail_bank;
        end else begin
            chosen_tail_bank = own_tail_bank;
        end
    end

    // Find it again for a packet from the staging slot
    // A packet that is queued in the same cycle becomes the tail of its class.
    assign staging_tail_bank = (queue_now & (queue_packet.traffic_class == staging_packet.traffic_class))
                             ? queue_packet.head[10:8] : class_tail[staging_packet.traffic_class][10:8];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_tail_bank <= '0;
            queue_class_hit <= '0;
        end else if (staging_leave) begin
            for (int b = 0; b < BANKS; b++) begin
                queue_tail_bank[b] <= staging_tail_bank == 3'(b);
            end
            for (int c = 0; c < CLASSES; c++) begin
                queue_class_hit[c] <= staging_packet.traffic_class == 3'(c);
            end
        end else if (describe_to_queue) begin
            for (int b = 0; b < BANKS; b++) begin
                queue_tail_bank[b] <= chosen_tail_bank == 3'(b);
            end
            for (int c = 0; c < CLASSES; c++) begin
                queue_class_hit[c] <= chosen_class == 3'(c);
            end
        end
    end

    assign append_blocked = |(class_occupied & queue_class_hit) & |(append_full & queue_tail_bank);

    // Queue the packet and hold its flow entry for the flow table
    // The entry waits in the last-flow register until its macro has a free cycle, so the queue stage only waits for
    // the macro while an older entry still waits there. Reads go first while no packet waits to be queued. Every read
    // of the waiting entry's flow takes the register instead, the walker's included.
    assign queue_ready = queue_stage_valid & drained & !queue_packet.drop & !queue_packet.doomed & !intake_block & !append_blocked;
    assign queue_now = queue_ready & (!last_dirty | table_write_open);

    assign table_write_request = last_dirty;
    assign table_write_urgent = queue_ready;
    assign table_write_flow = last_flow;
    assign table_write_data = last_entry;

    assign queue_valid = queue_now;
    assign queue_flow = queue_packet.flow;
    assign queue_cell = queue_packet.head;
    assign queue_class = queue_packet.traffic_class;
    assign queue_link = queue_packet.head_link;

    // Take the newest mark from a queued tail
    // The tail may have been sent since the class was chosen. Its departure then marked the flow empty, and the mark
    // stays where it is, because the tail's cell can already belong to another packet.
    assign queue_tail_left = flow_clear_valid & (flow_clear == queue_packet.flow);
    assign newest_clear = queue_now & queue_tail_queued & !queue_tail_left;
    assign newest_clear_cell = queue_packet.entry.tail;

    // Hand a dropped packet to the reclaim
    assign job_valid = queue_stage_valid & drained & (queue_packet.drop | queue_packet.doomed);
    assign job_cell = queue_packet.head;

    assign queue_leave = queue_now | job_accept;
    assign queue_result = queue_now ? new_entry : queue_packet.entry;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_stage_valid <= 1'b0;
            queue_packet <= '0;
            queue_tail_queued <= 1'b0;
            last_flow_valid <= 1'b0;
            last_dirty <= 1'b0;
            last_flow <= '0;
            last_entry <= '0;
            purged_event <= '0;
        end else begin
            purged_event <= {1'b0, job_accept & queue_packet.doomed & !queue_packet.drop} + {1'b0, discard_ok & !receiving};
            if (staging_leave) begin
                queue_stage_valid <= 1'b1;
                queue_packet <= staging_kept;
                queue_tail_queued <= staging_tail_queued & !staging_tail_left;
            end else if (describe_to_queue) begin
                queue_stage_valid <= 1'b1;
                queue_packet <= describe_out;
                queue_tail_queued <= tail_queued;
            end else begin
                if (queue_leave) begin
                    queue_stage_valid <= 1'b0;
                end
                if (queue_tail_left) begin
                    queue_tail_queued <= 1'b0;
                end
                if (presented_valid & (presented_flow == queue_packet.flow)) begin
                    queue_packet.doomed <= 1'b1;
                end
                if (bump_valid & (bump_flow == queue_packet.flow)) begin
                    queue_packet.entry <= bump_entry;
                end
                queue_packet.age <= older(queue_packet.age);
            end

            // Keep the last queued flow's entry until it is written
            if (queue_now) begin
                last_flow_valid <= 1'b1;
                last_dirty <= 1'b1;
                last_flow <= queue_packet.flow;
                last_entry <= new_entry;
            end else begin
                if (table_write_grant) begin
                    last_dirty <= 1'b0;
                end
                if (bump_valid & (bump_flow == last_flow)) begin
                    last_entry <= bump_entry;
                end
            end
        end
    end

    // Hold back lower classes for a packet that is not queued in time
    // One-cell and two-cell packets of flows on one flow-table macro need its every cycle, one read and one write each,
    // so a packet that arrives behind others can be queued more than eight cycles after its last cell. The dequeue
    // then selects no class below such a packet's class until it is queued. The mask is registered from packets of
    // age 7, so that it stands in the select from age 8, the last select whose start still transfers by a + 10. Cells
    // still in the ingress buffer are left out, because their writes can wait for cells that only the dequeue frees.
    function automatic logic [7:0] below(input logic [2:0] traffic_class);
        return 8'((9'd1 << traffic_class) - 9'd1);
    endfunction

    always_comb begin
        late_below_next = '0;
        if (record_valid & record_closed & !record.drop & !record.doomed & (record.age >= 3'd7)) begin
            late_below_next |= below(record.traffic_class);
        end
        if (waiting_valid & !waiting.drop & !waiting.doomed & (waiting.age >= 3'd7)) begin
            late_below_next |= below(waiting.traffic_class);
        end
        if (describe_valid & !describe_packet.drop & !describe_packet.doomed & (describe_packet.age >= 3'd7)) begin
            late_below_next |= below(describe_packet.traffic_class);
        end
        if (staging_valid & !staging_packet.drop & !staging_packet.doomed & (staging_packet.age >= 3'd7)) begin
            late_below_next |= below(staging_packet.traffic_class);
        end
        if (queue_stage_valid & !queue_packet.drop & !queue_packet.doomed & (queue_packet.age >= 3'd7)) begin
            late_below_next |= below(queue_packet.traffic_class);
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            late_below <= '0;
        end else begin
            late_below <= late_below_next;
        end
    end

    // Check the closing pipeline
    entry_written_before_next: assert property (@(posedge clock) disable iff (!reset_n)
        !(queue_now && last_dirty) || table_write_grant);
    no_queuing_during_bump: assert property (@(posedge clock) disable iff (!reset_n)
        !(queue_now && bump_valid));
    no_read_of_waiting_entry: assert property (@(posedge clock) disable iff (!reset_n)
        !(table_read_request && last_dirty && table_read_flow == last_flow));
    queued_packet_not_doomed: assert property (@(posedge clock) disable iff (!reset_n)
        !(queue_now && (queue_packet.drop || queue_packet.doomed)));
    bump_meets_doomed_packet: assert property (@(posedge clock) disable iff (!reset_n)
        !(queue_stage_valid && bump_valid && bump_flow == queue_packet.flow && !queue_packet.doomed && !queue_packet.drop));
    bump_meets_doomed_staging: assert property (@(posedge clock) disable iff (!reset_n)
        !(staging_valid && bump_valid && bump_flow == staging_packet.flow && !staging_packet.doomed && !staging_packet.drop));
    entry_valid_when_queued: assert property (@(posedge clock) disable iff (!reset_n)
        !queue_now || queue_packet.entry_state == ENTRY_VALID);
    ready_after_init: assert property (@(posedge clock) disable iff (!reset_n)
        !in_ready || init_done);
    head_pointers_agree: assert property (@(posedge clock) disable iff (!reset_n)
        head_select == 3'(1 << read_pointer));
    class_read_apart_from_queuing: assert property (@(posedge clock) disable iff (!reset_n)
        !(describe_leave && !describe_follow && queue_now && queue_packet.flow == describe_packet.flow
          && !describe_packet.drop && !describe_packet.doomed));
    tail_queued_only_in_chain: assert property (@(posedge clock) disable iff (!reset_n)
        !(queue_stage_valid && queue_tail_queued && queue_packet.entry.count == '0 && !queue_packet.doomed && !queue_packet.drop));
    staging_tail_only_in_chain: assert property (@(posedge clock) disable iff (!reset_n)
        !(staging_valid && staging_tail_queued && staging_packet.entry.count == '0 && !staging_packet.doomed && !staging_packet.drop));
    record_closed_when_received: assert property (@(posedge clock) disable iff (!reset_n)
        !(record_valid && !receiving && !record_closed));
    waiting_ahead_of_record: assert property (@(posedge clock) disable iff (!reset_n)
        !waiting_valid || (record_valid && record.tag == waiting.tag + 3'd1));
    waiting_behind_descriptor: assert property (@(posedge clock) disable iff (!reset_n)
        !(waiting_valid && describe_valid) || (waiting.tag == describe_packet.tag + 3'd1));
    descriptor_behind_staging: assert property (@(posedge clock) disable iff (!reset_n)
        !(describe_valid && staging_valid) || (describe_packet.tag == staging_packet.tag + 3'd1));
    staging_behind_queue_stage: assert property (@(posedge clock) disable iff (!reset_n)
        !(staging_valid && queue_stage_valid) || (staging_packet.tag == queue_packet.tag + 3'd1));
    staging_only_behind_queue_stage: assert property (@(posedge clock) disable iff (!reset_n)
        !staging_valid || queue_stage_valid);

endmodule
