// Purge walker

module purge_walker
    import queue_manager_pkg::*;
(
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        init_done,

    // Verdict port
    input  logic        vd_valid,
    input  logic [11:0] vd_flow,
    output logic        vd_ready,

    // Coverage registers
    output logic        presented_valid,
    output logic [11:0] presented_flow,
    output logic [VERDICT_REGISTERS-1:0] verdict_valid,
    output logic [VERDICT_REGISTERS-1:0] verdict_intake,
    output logic [11:0] verdict_flow [VERDICT_REGISTERS],
    output logic [3:0]  verdict_epoch [VERDICT_REGISTERS],

    // Flow tables
    output logic [1:0]  table_request,
    output logic [1:0]  table_write,
    output logic [10:0] table_address [2],
    output logic [38:0] table_data,
    input  logic [38:0] table_read_data [2],
    input  logic        held_valid,
    input  logic [11:0] held_flow,
    input  logic [38:0] held_entry,
    output logic        bump_valid,
    output logic [11:0] bump_flow,
    output logic [38:0] bump_entry,

    // Descriptor
    output logic        descriptor_active,
    output logic        flag_port_active,
    output logic        descriptor_write,
    output logic [10:0] descriptor_address,
    output logic [38:0] descriptor_data,
    input  logic [38:0] descriptor_read_data,

    // Queued-head and reclaim pending flags
    output logic [10:0] test_cell,
    input  logic        test_flag,
    output logic        clear,
    output logic        set_pending,

    // Counters and status
    input  logic        dequeue_purged,
    input  logic [1:0]  enqueue_purged,
    output logic        verdict_event,
    output logic [2:0]  purged_count,
    output logic        walk_hop_event,
    output logic        walk_cycle_event,
    output logic        walk_active,
    output logic        verdict_full
);

    localparam int REGISTERS = VERDICT_REGISTERS;

    typedef enum logic [2:0] {
        REGISTER_FREE,
        REGISTER_INTAKE,
        REGISTER_WAIT,
        REGISTER_WALK,
        REGISTER_RETIRE
    } register_state_t;

    typedef enum logic [1:0] {
        WALK_IDLE,
        WALK_READ_FIRST,
        WALK_TEST,
        WALK_READ_NEXT
    } walk_state_t;

    register_state_t state [REGISTERS];
    logic [10:0]     verdict_tail [REGISTERS];
    logic            retire_second [REGISTERS];
    logic [REGISTERS-1:0] register_free;
    logic [REGISTERS-1:0] register_waiting;
    logic [1:0]      walk_queue_head;
    logic [REGISTERS-1:0] accept_hit;
    logic [REGISTERS-1:0] bump_hit;
    logic [REGISTERS-1:0] flow_clock;
    logic [REGISTERS-1:0] old_clock;
    logic            handshake;
    logic [1:0]      free_index;
    logic            intake_read;
    logic            intake_write;
    logic [1:0]      intake_index;
    logic [11:0]     intake_flow;
    flow_entry_t     old_entry;
    flow_entry_t     new_entry;
    logic [1:0]      walk_queue [REGISTERS];
    logic [2:0]      walk_queue_count;
    logic            walk_queue_push;
    logic            walk_queue_pop;
    walk_state_t     walk_state;
    logic [1:0]      walk_index;
    logic [11:0]     walk_flow;
    logic [3:0]      walk_epoch;
    logic [10:0]     hop_cell;
    descriptor_t     hop_descriptor;
    logic            hop_match;
    logic            hop_taken;
    logic            hop_long;
    logic            walk_stop;
    logic            walk_end;
    logic [2:0]      purged_sum;

    // Sample the presented verdict every cycle
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            presented_valid <= 1'b0;
            presented_flow <= '0;
        end else begin
            presented_valid <= vd_valid;
            presented_flow <= vd_flow;
        end
    end

    // Find the lowest free verdict register
    always_comb begin
        free_index = 2'd0;
        for (int i = REGISTERS - 1; i >= 0; i--) begin
            if (state[i] == REGISTER_FREE) begin
                free_index = 2'(i);
            end
        end
    end

    for (genvar i = 0; i < REGISTERS; i++) begin : g_free
        assign register_free[i] = state[i] == REGISTER_FREE;
        assign register_waiting[i] = state[i] == REGISTER_WAIT;
    end

    // Accept a verdict
    // The ready flop falls for the cycle after each handshake, so two intakes never overlap on a flow-table macro.
    assign handshake = vd_valid & vd_ready;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            vd_ready <= 1'b0;
            verdict_event <= 1'b0;
            verdict_full <= 1'b0;
        end else begin
            vd_ready <= init_done & !handshake & (|register_free);
            verdict_event <= handshake;
            verdict_full <= !(|register_free);
        end
    end

    // Read the flow entry at h+1, write it back at h+2
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            intake_read <= 1'b0;
            intake_write <= 1'b0;
            intake_index <= '0;
            intake_flow <= '0;
        end else begin
            intake_read <= handshake;
            intake_write <= intake_read;
            if (handshake) begin
                intake_index <= free_index;
                intake_flow <= vd_flow;
            end
        end
    end

    // Take the enqueue's held entry in place of the macro's older one
    // The enqueue queues nothing during the intake, so the held entry stays put from the read to the write.
    assign old_entry = (held_valid & (held_flow == intake_flow)) ? held_entry : table_read_data[intake_flow[0]];

    always_comb begin
        new_entry = old_entry;
        new_entry.epoch = old_entry.epoch + 4'd1;
        new_entry.count = '0;
    end

    for (genvar m = 0; m < 2; m++) begin : g_table
        assign table_request[m] = (intake_read | intake_write) & (intake_flow[0] == 1'(m));
        assign table_write[m] = intake_write & (intake_flow[0] == 1'(m));
        assign table_address[m] = intake_flow[11:1];
    end

    assign table_data = new_entry;
    assign bump_valid = intake_write;
    assign bump_flow = intake_flow;
    assign bump_entry = new_entry;

    // Hold each verdict register
    // The flow loads on acceptance and the old epoch and tail on the bump, each behind its own clock gate.
    for (genvar i = 0; i < REGISTERS; i++) begin : g_register
        logic [11:0] flow_value;
        logic [14:0] old_value;

        assign accept_hit[i] = handshake & (free_index == 2'(i));
        assign bump_hit[i] = intake_write & (intake_index == 2'(i));

        clock_gate u_flow_clock_gate (
            .clock      (clock),
            .enable     (accept_hit[i]),
            .scan_enable(scan_enable),
            .gated_clock(flow_clock[i])
        );

        always_ff @(posedge flow_clock[i]) begin
            flow_value <= vd_flow;
        end

        clock_gate u_old_clock_gate (
            .clock      (clock),
            .enable     (bump_hit[i]),
            .scan_enable(scan_enable),
            .gated_clock(old_clock[i])
        );

        always_ff @(posedge old_clock[i]) begin
            old_value <= {old_entry.epoch, old_entry.tail};
        end

        assign verdict_flow[i] = flow_value;
        assign verdict_epoch[i] = old_value[14:11];
        assign verdict_tail[i] = old_value[10:0];
        assign verdict_valid[i] = state[i] != REGISTER_FREE;
        assign verdict_intake[i] = state[i] == REGISTER_INTAKE;

        // Step the register through its walk
        // A register covers its flow for two cycles after the walk's last test, so a start that met the test
        // in that cycle is still checked against it.
        always_ff @(posedge clock) begin
            if (!reset_n) begin
                state[i] <= REGISTER_FREE;
                retire_second[i] <= 1'b0;
            end else begin
                case (state[i])
                    REGISTER_FREE: begin
                        if (accept_hit[i]) begin
                            state[i] <= REGISTER_INTAKE;
                        end
                    end
                    REGISTER_INTAKE: begin
                        if (bump_hit[i] & (old_entry.count != '0)) begin
                            state[i] <= REGISTER_WAIT;
                        end else if (bump_hit[i]) begin
                            state[i] <= REGISTER_FREE;
                        end
                    end
                    REGISTER_WAIT: begin
                        if (walk_queue_pop & (walk_queue[0] == 2'(i))) begin
                            state[i] <= REGISTER_WALK;
                        end
                    end
                    REGISTER_WALK: begin
                        if (walk_end & (walk_index == 2'(i))) begin
                            state[i] <= REGISTER_RETIRE;
                            retire_second[i] <= 1'b0;
                        end
                    end
                    default: begin
                        retire_second[i] <= 1'b1;
                        if (retire_second[i]) begin
                            state[i] <= REGISTER_FREE;
                        end
                    end
                endcase
            end
        end
    end

    // Queue the walks in acceptance order
    assign walk_queue_head = walk_queue[0];
    assign walk_queue_push = intake_write & (old_entry.count != '0);
    assign walk_queue_pop = (walk_state == WALK_IDLE) & (walk_queue_count != '0);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            walk_queue_count <= '0;
            for (int i = 0; i < REGISTERS; i++) begin
                walk_queue[i] <= '0;
            end
        end else begin
            for (int i = 0; i < REGISTERS; i++) begin
                if (walk_queue_pop & (i < REGISTERS - 1)) begin
                    walk_queue[i] <= walk_queue[(i + 1) % REGISTERS];
                end
                if (walk_queue_push & (32'(walk_queue_count) - 32'(walk_queue_pop) == i)) begin
                    walk_queue[i] <= intake_index;
                end
            end
            walk_queue_count <= walk_queue_count + 3'(walk_queue_push) - 3'(walk_queue_pop);
        end
    end

    // Test a hop
    // The read word drives the write data now and, returned by the write, the address of the next read.
    // The tombstone write and the flag clear need only the descriptor match: a flag that the dequeue already cleared
    // stays clear, and no unit reads the tombstone. The flag itself is used from a register in the next cycle, which
    // keeps the shared flag read off the walker's write, clear and state paths.
    assign hop_descriptor = descriptor_read_data;
    assign hop_match = (walk_state == WALK_TEST)
                     & (hop_descriptor.flow == walk_flow)
                     & (hop_descriptor.epoch == walk_epoch);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            hop_taken <= 1'b0;
            hop_long <= 1'b0;
            walk_stop <= 1'b0;
        end else begin
            hop_taken <= hop_match & test_flag;
            hop_long <= hop_descriptor.length > 11'd1;
            walk_stop <= !hop_match | !test_flag | (hop_descriptor.previous == hop_cell);
        end
    end

    assign walk_end = (walk_state == WALK_READ_NEXT) & walk_stop;

    assign descriptor_active = walk_state != WALK_IDLE;
    assign descriptor_write = hop_match;
    assign descriptor_address = (walk_state == WALK_READ_NEXT) ? hop_descriptor.previous : hop_cell;
    assign descriptor_data = {1'b1, descriptor_read_data[37:0]};

    assign test_cell = hop_cell;
    assign clear = hop_match;
    assign set_pending = (walk_state == WALK_READ_NEXT) & hop_taken & hop_long;

    // Walk the chain, one hop every two cycles
    // The flag port's steering keeps its own copy of the active walk, which leaves the state decode off that port.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            walk_state <= WALK_IDLE;
            flag_port_active <= 1'b0;
            walk_index <= '0;
            walk_flow <= '0;
            walk_epoch <= '0;
            hop_cell <= '0;
        end else begin
            case (walk_state)
                WALK_IDLE: begin
                    if (walk_queue_pop) begin
                        walk_state <= WALK_READ_FIRST;
                        flag_port_active <= 1'b1;
                        walk_index <= walk_queue[0];
                        walk_flow <= verdict_flow[walk_queue[0]];
                        walk_epoch <= verdict_epoch[walk_queue[0]];
                        hop_cell <= verdict_tail[walk_queue[0]];
                    end
                end
                WALK_READ_FIRST: begin
                    walk_state <= WALK_TEST;
                    hop_cell <= descriptor_address;
                end
                WALK_TEST: begin
                    walk_state <= WALK_READ_NEXT;
                end
                default: begin
                    if (walk_stop) begin
                        walk_state <= WALK_IDLE;
                        flag_port_active <= 1'b0;
                    end else begin
                        walk_state <= WALK_TEST;
                        hop_cell <= descriptor_address;
                    end
                end
            endcase
        end
    end

    // Count the hops, the walk cycles and the purged packets
    // The read after a walk's last test only settles the flags, so it is not counted as a walk cycle.
    assign purged_sum = 3'((walk_state == WALK_READ_NEXT) & hop_taken) + 3'(dequeue_purged) + 3'(enqueue_purged);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            walk_hop_event <= 1'b0;
            walk_cycle_event <= 1'b0;
            walk_active <= 1'b0;
            purged_count <= '0;
        end else begin
            walk_hop_event <= walk_state == WALK_TEST;
            walk_cycle_event <= (walk_state != WALK_IDLE) & !walk_end;
            walk_active <= |verdict_valid;
            purged_count <= purged_sum;
        end
    end

    // Check the walker's use of the macros
    ready_after_init: assert property (@(posedge clock) disable iff (!reset_n)
        !vd_ready || init_done);
    one_intake_at_a_time: assert property (@(posedge clock) disable iff (!reset_n)
        !(handshake && intake_read));
    write_only_in_test: assert property (@(posedge clock) disable iff (!reset_n)
        !descriptor_write || walk_state == WALK_TEST);
    walk_from_known_epoch: assert property (@(posedge clock) disable iff (!reset_n)
        !walk_queue_pop || register_waiting[walk_queue_head]);

endmodule
