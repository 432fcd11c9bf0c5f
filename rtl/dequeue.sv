// Dequeue

module dequeue
    import queue_manager_pkg::*;
#(
    parameter int BANKS = 8
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             scan_enable,

    // Egress
    output logic             eg_valid,
    input  logic             eg_ready,
    output logic [255:0]     eg_data,
    output logic [11:0]      eg_flow,
    output logic [2:0]       eg_class,
    output logic             eg_end,
    output logic [7:0]       eg_bytes,
    output logic             eg_abort,

    // Class queues
    input  logic [7:0]       class_ready,
    input  logic [7:0]       class_pending,
    input  logic [7:0]       late_below,
    input  logic [10:0]      class_head [CLASSES],
    input  logic             append_valid,
    input  logic [2:0]       append_class,
    input  logic [10:0]      append_packet,
    output logic             take_valid,
    output logic [2:0]       take_class,
    output logic [10:0]      next_packet,

    // Queued-head and reclaim pending flags
    output logic             test_valid,
    output logic [10:0]      test_cell,
    input  logic             test_flag,
    input  logic             test_pending,
    input  logic             test_newest,
    output logic             free_valid,
    output logic [10:0]      free_cell,

    // Departure of a flow's newest packet
    output logic             flow_clear_valid,
    output logic [11:0]      flow_clear,

    // Descriptor
    input  logic             walker_descriptor_active,
    input  logic             enqueue_claim,
    output logic             descriptor_read,
    output logic [10:0]      descriptor_address,
    input  logic [38:0]      descriptor_read_data,

    // Banks
    output logic [BANKS-1:0] read_bank,
    output logic [7:0]       read_address,
    output logic [BANKS-1:0] start_bank,
    output logic [7:0]       start_address,
    input  logic [255:0]     read_data [BANKS],
    input  logic [31:0]      link_data [BANKS],

    // Coverage registers
    input  logic             presented_valid,
    input  logic [11:0]      presented_flow,
    input  logic [VERDICT_REGISTERS-1:0] verdict_valid,
    input  logic [VERDICT_REGISTERS-1:0] verdict_intake,
    input  logic [11:0]      verdict_flow [VERDICT_REGISTERS],
    input  logic [3:0]       verdict_epoch [VERDICT_REGISTERS],

    // Reclaim
    output logic             job_valid,
    output logic [10:0]      job_cell,
    input  logic             job_room,
    output logic             unsent_credit,

    // Counters
    output logic             cells_out_event,
    output logic             packets_out_event,
    output logic             purged_event
);

    typedef struct packed {
        logic [255:0] data;
        logic [11:0]  flow;
        logic [2:0]   traffic_class;
        logic         last;
        logic [5:0]   bytes;
        logic         cut;
        logic         first;
    } egress_cell_t;

    // Select stage
    logic             start_valid;
    logic [10:0]      start_cell;
    logic [2:0]       start_class;
    logic             start_now;
    logic [7:0]       available;
    logic [7:0]       available_append;
    logic [10:0]      available_head [CLASSES];
    logic             select_found;
    logic [2:0]       select_class;
    logic             append_found;
    logic [2:0]       append_select;

    // Read in flight
    logic             arrival;
    logic             egress_clock;
    logic             arrival_head;
    logic [10:0]      arrival_cell;
    logic [2:0]       arrival_class;
    logic             arrival_last;
    logic             arrival_abort;
    logic             arrival_rest;
    logic             arrival_squash;
    logic [BANKS-1:0] arrival_bank;
    logic [31:0]      arrival_word;
    logic [255:0]     arrival_data;
    link_word_t       arrival_link;
    descriptor_t      head_descriptor;

    // Active packet
    logic [11:0]      active_flow;
    logic [3:0]       active_epoch;
    logic [2:0]       active_class;
    logic [10:0]      remaining;
    logic             paused;
    logic             paused_drop;
    logic [10:0]      resume_cell;
    logic             active_covered;
    logic             active_cover;
    logic             tail_active;

    // Decisions of the cycle
    logic             head_owned;
    logic             head_covered;
    logic             head_registered;
    logic             head_send;
    logic             head_job;
    logic             body_load;
    logic             body_job;
    logic             continue_head;
    logic             continue_body;
    logic             room;
    logic             chase_now;
    logic             resume_now;
    logic             read_valid;
    logic [10:0]      read_cell;
    logic             read_last;
    logic             read_abort;
    logic             read_rest;
    logic [10:0]      remaining_next;
    logic             load;
    egress_cell_t     incoming;
    logic             tail_cut;
    logic             tail_drop;
    logic             drop_job;

    // Egress register and its two-entry skid buffer
    egress_cell_t     slot [3];
    egress_cell_t     port_cell;
    egress_cell_t     third_cell;
    egress_cell_t     tail_cell;
    logic [1:0]       held;
    logic [1:0]       held_next;
    logic             pop;

    // Check a packet against the verdict registers
    function automatic logic registered(input logic [11:0] flow, input logic [3:0] epoch);
        logic hit;
        hit = 1'b0;
        for (int i = 0; i < VERDICT_REGISTERS; i++) begin
            if (verdict_valid[i] & (verdict_flow[i] == flow) & (verdict_intake[i] | (verdict_epoch[i] == epoch))) begin
                hit = 1'b1;
            end
        end
        return hit;
    endfunction

    // Check a packet against every verdict in force
    function automatic logic covered(input logic [11:0] flow, input logic [3:0] epoch);
        return (presented_valid & (presented_flow == flow)) | registered(flow, epoch);
    endfunction

    // Take the cell read in the last cycle
    // The bank is held one-hot, so the link output passes one AND-OR level on its way into the loop.
    always_comb begin
        arrival_word = '0;
        arrival_data = '0;
        for (int b = 0; b < BANKS; b++) begin
            arrival_word = arrival_word | (link_data[b] & {32{arrival_bank[b]}});
            arrival_data = arrival_data | (read_data[b] & {256{arrival_bank[b]}});
        end
    end

    assign arrival_link = arrival_word;
    assign head_descriptor = descriptor_read_data;

    // Check a head at s+1
    // A packet that the walker took is only head-freed, with its body too if the dequeue won the pending flag.
    assign head_owned = test_flag;
    assign head_covered = covered(head_descriptor.flow, head_descriptor.epoch);
    assign head_registered = registered(head_descriptor.flow, head_descriptor.epoch);
    assign head_send = arrival & arrival_head & head_owned & !head_covered;
    assign head_job = arrival & arrival_head & !arrival_link.last & ((head_owned & head_covered) | (!head_owned & test_pending));

    // Take a body cell
    // A cut sends its cell with end and abort and hands the rest of the packet to the reclaim.
    assign body_load = arrival & !arrival_head & !arrival_squash;
    assign body_job = body_load & arrival_abort & arrival_rest;

    // Cover the active packet
    // The registered flag keeps a packet covered after its verdict register retires, while the packet waits for room.
    assign active_cover = active_covered | covered(active_flow, active_epoch);

    // Leave room for every cell read or in flight
    assign room = ({1'b0, held} + 3'(arrival)) <= 3'd2;

    // Chase the link words
    // The link macro's output addresses the next read in the same cycle, the block's single-cycle loop. The read
    // after a head does not wait for the head's end bit, which would lengthen the loop; after a one-cell packet it
    // reads a cell that is then squashed.
    assign continue_head = arrival & arrival_head & head_owned;
    assign continue_body = arrival & !arrival_head & !arrival_squash & !arrival_last;
    assign chase_now = (continue_head | continue_body) & room;
    assign resume_now = paused & !paused_drop & room;

    // Start a packet
    // Every condition is a register, or the enqueue's claim made of a few registers, so the descriptor, the flags and
    // the class queue see the start early.
    assign start_now = start_valid & room & !walker_descriptor_active & !enqueue_claim
                     & !(arrival & arrival_head) & !continue_body & !paused
                     & job_room & !job_valid & !body_job;

    assign read_valid = chase_now | resume_now | start_now;

    always_comb begin
        if (chase_now) begin
            read_cell = arrival_link.next_cell;
        end else if (resume_now) begin
            read_cell = resume_cell;
        end else begin
            read_cell = start_cell;
        end
    end

    // Decode the bank of each source apart
    // Only the chase's term carries the link output, so the loop passes one decode and one OR.
    for (genvar b = 0; b < BANKS; b++) begin : g_read
        assign start_bank[b] = start_now & (start_cell[10:8] == 3'(b));
        assign read_bank[b] = (chase_now & (arrival_link.next_cell[10:8] == 3'(b)))
                            | (resume_now & (resume_cell[10:8] == 3'(b)))
                            | start_bank[b];
    end

    assign read_address = read_cell[7:0];
    assign start_address = start_cell[7:0];

    assign descriptor_read = start_now;
    assign descriptor_address = start_cell;
    assign test_valid = start_now;
    assign test_cell = start_cell;
    assign take_valid = start_now;
    assign take_class = start_class;

    // Count the body cells left to read
    always_comb begin
        if (arrival & arrival_head) begin
            remaining_next = head_descriptor.length - 11'd1;
        end else begin
            remaining_next = remaining;
        end
        if ((chase_now | resume_now) & (arrival & arrival_head ? !arrival_link.last : !active_cover)) begin
            remaining_next = remaining_next - 11'd1;
        end
        if ((chase_now | resume_now) & !(arrival & arrival_head) & active_cover) begin
            remaining_next = '0;
        end
    end

    assign read_last = (chase_now | resume_now) & ((arrival & arrival_head) ? (head_descriptor.length == 11'd2) : ((remaining == 11'd1) | active_cover));
    assign read_abort = (chase_now | resume_now) & !(arrival & arrival_head) & active_cover;
    assign read_rest = remaining > 11'd1;

    // Register the read
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            arrival <= 1'b0;
            arrival_head <= 1'b0;
            arrival_cell <= '0;
            arrival_class <= '0;
            arrival_last <= 1'b0;
            arrival_abort <= 1'b0;
            arrival_rest <= 1'b0;
            arrival_squash <= 1'b0;
            arrival_bank <= '0;
        end else begin
            arrival <= read_valid;
            arrival_head <= start_now;
            arrival_cell <= read_cell;
            if (start_now) begin
                arrival_class <= start_class;
            end else if (arrival & arrival_head) begin
                arrival_class <= arrival_class;
            end else begin
                arrival_class <= active_class;
            end
            arrival_last <= read_last;
            arrival_abort <= read_abort;
            arrival_rest <= read_rest;
            arrival_squash <= continue_head & (head_covered | arrival_link.last);
            arrival_bank <= read_bank;
        end
    end

    // Hold the active packet
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            active_flow <= '0;
            active_epoch <= '0;
            active_class <= '0;
            remaining <= '0;
            paused <= 1'b0;
            paused_drop <= 1'b0;
            resume_cell <= '0;
            active_covered <= 1'b0;
            tail_active <= 1'b0;
        end else begin
            if (arrival & arrival_head) begin
                active_flow <= head_descriptor.flow;
                active_epoch <= head_descriptor.epoch;
                active_class <= arrival_class;
            end
            remaining <= remaining_next;
            if (resume_now | drop_job) begin
                paused <= 1'b0;
                paused_drop <= 1'b0;
            end
            if (tail_cut) begin
                paused_drop <= paused;
            end
            if ((continue_head & !head_covered & !arrival_link.last) | continue_body) begin
                if (!room) begin
                    paused <= 1'b1;
                    resume_cell <= arrival_link.next_cell;
                end
            end
            if (arrival & arrival_head) begin
                active_covered <= head_covered;
                tail_active <= head_send;
            end else begin
                active_covered <= active_cover;
            end
        end
    end

    // Load the egress register or its skid buffer
    assign load = head_send | body_load;
    assign incoming.data = arrival_data;
    assign incoming.flow = arrival_head ? head_descriptor.flow : active_flow;
    assign incoming.traffic_class = arrival_class;
    assign incoming.last = arrival_link.last | arrival_abort;
    assign incoming.bytes = arrival_link.bytes;
    assign incoming.cut = arrival_abort;
    assign incoming.first = arrival_head;

    // Cut or drop the cell in the third place
    // Only the first two places are excepted from a verdict at the ports. While all three are full nothing is read,
    // so the third place holds the active packet's latest cell, and a verdict on it cuts there or drops a first cell.
    assign third_cell = slot[2];
    assign tail_cut = (held == 2'd3) & tail_active & active_cover & !third_cell.cut;
    assign tail_drop = tail_cut & third_cell.first;
    assign drop_job = paused & paused_drop & job_room;

    always_comb begin
        tail_cell = third_cell;
        if (tail_cut) begin
            tail_cell.last = 1'b1;
            tail_cell.cut = 1'b1;
        end
    end

    // Shift the egress places under eg_ready
    // eg_ready drives these load enables directly, because a registered ready would lose or repeat a cell. The
    // places change only with a cell arriving or held, so their clock gate takes that registered condition and
    // eg_ready only steers the hold multiplexers behind it. With eg_ready on a gate's enable, its 812 ps input
    // delay left too little of the cycle for the gate's early clock.
    assign pop = eg_ready & eg_valid;

    clock_gate u_egress_clock_gate (
        .clock      (clock),
        .enable     (arrival | eg_valid),
        .scan_enable(scan_enable),
        .gated_clock(egress_clock)
    );

    always_ff @(posedge egress_clock) begin
        if (eg_ready | (held == 2'd0)) begin
            slot[0] <= (held >= 2'd2) ? slot[1] : incoming;
        end
        if (eg_ready | (held <= 2'd1)) begin
            slot[1] <= (held == 2'd3) ? tail_cell : incoming;
        end
        if (eg_ready | (held <= 2'd2)) begin
            slot[2] <= incoming;
        end else if (tail_cut) begin
            slot[2] <= tail_cell;
        end
    end

    assign held_next = held - 2'(pop) + 2'(load) - 2'(tail_drop);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            held <= '0;
            eg_valid <= 1'b0;
        end else begin
            held <= held_next;
            eg_valid <= held_next != 2'd0;
        end
    end

    assign port_cell = slot[0];
    assign eg_data = port_cell.data;
    assign eg_flow = port_cell.flow;
    assign eg_class = port_cell.traffic_class;
    assign eg_end = port_cell.last;
    assign eg_bytes = {2'b00, port_cell.bytes};
    assign eg_abort = port_cell.cut;

    // Pick the next packet by strict priority
    // A class whose head was just taken is still the highest while its next packet arrives on the link word. Classes
    // below a late packet in the enqueue are left out until it is queued.
    // A packet appended to an empty class counts in its queuing cycle. Its queuing is decided late in the cycle, so
    // the select is made both with and without it, and the queuing only picks one of the two results.
    assign next_packet = arrival_link.next_packet;

    for (genvar c = 0; c < CLASSES; c++) begin : g_available
        assign available[c] = (class_ready[c] & !(start_now & (start_class == 3'(c)))) | class_pending[c];
        assign available_append[c] = available[c] | ((append_class == 3'(c)) & !class_ready[c]);
        assign available_head[c] = class_pending[c] ? arrival_link.next_packet : (class_ready[c] ? class_head[c] : append_packet);
    end

    always_comb begin
        select_found = 1'b0;
        select_class = 3'd0;
        append_found = 1'b0;
        append_select = 3'd0;
        for (int c = 0; c < CLASSES; c++) begin
            if (available[c] & !late_below[c]) begin
                select_found = 1'b1;
                select_class = 3'(c);
            end
            if (available_append[c] & !late_below[c]) begin
                append_found = 1'b1;
                append_select = 3'(c);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            start_valid <= 1'b0;
            start_cell <= '0;
            start_class <= '0;
        end else if (append_valid) begin
            start_valid <= append_found;
            start_cell <= available_head[append_select];
            start_class <= append_select;
        end else begin
            start_valid <= select_found;
            start_cell <= available_head[select_class];
            start_class <= select_class;
        end
    end

    // Mark a flow empty when its newest packet leaves
    // A packet that a verdict register covers leaves its flow's flag set. That verdict's bump empties the chain, and
    // the chain's next packet sets the flag again before it is read. A packet that the presented register alone
    // covers clears the flag like a sent packet, because a presented verdict can be withdrawn and then makes no bump.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            flow_clear_valid <= 1'b0;
            flow_clear <= '0;
        end else begin
            flow_clear_valid <= arrival & arrival_head & head_owned & !head_registered & test_newest;
            flow_clear <= head_descriptor.flow;
        end
    end

    // Free every cell read, hand bodies to the reclaim and credit unsent heads
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            free_valid <= 1'b0;
            free_cell <= '0;
            job_valid <= 1'b0;
            job_cell <= '0;
            unsent_credit <= 1'b0;
            cells_out_event <= 1'b0;
            packets_out_event <= 1'b0;
            purged_event <= 1'b0;
        end else begin
            free_valid <= arrival & (arrival_head | !arrival_squash);
            free_cell <= arrival_cell;
            job_valid <= head_job | body_job | drop_job;
            job_cell <= drop_job ? resume_cell : arrival_link.next_cell;
            unsent_credit <= (arrival & arrival_head & !head_send) | tail_drop;
            cells_out_event <= pop;
            packets_out_event <= pop & eg_end;
            purged_event <= (arrival & arrival_head & head_owned & head_covered) | (chase_now & !(arrival & arrival_head) & active_cover) | (resume_now & active_cover) | tail_cut;
        end
    end

    // Check the dequeue's rules
    egress_never_overflows: assert property (@(posedge clock) disable iff (!reset_n)
        !load || pop || held != 2'd3);
    start_without_walker: assert property (@(posedge clock) disable iff (!reset_n)
        !(start_now && walker_descriptor_active));
    one_read_a_cycle: assert property (@(posedge clock) disable iff (!reset_n)
        !(chase_now && resume_now));
    full_places_no_arrival: assert property (@(posedge clock) disable iff (!reset_n)
        !(held == 2'd3 && arrival));
    one_job_a_cycle: assert property (@(posedge clock) disable iff (!reset_n)
        !(drop_job && (head_job || body_job)));

endmodule
