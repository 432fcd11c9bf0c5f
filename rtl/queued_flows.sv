// Queued-flow flags

module queued_flows (
    input  logic        clock,
    input  logic        reset_n,

    // Queuing of a packet of the flow
    input  logic        set_valid,
    input  logic [11:0] set_flow,

    // Departure of the flow's newest packet
    input  logic        clear_valid,
    input  logic [11:0] clear_flow,

    // Packet that moves from the record to the descriptor stage
    input  logic        load,
    input  logic [5:0]  load_group,

    // Packet that enters the record
    input  logic        group_load,
    input  logic [5:0]  group_next,

    // Class choice of the packet in the descriptor stage
    input  logic [11:0] read_flow,
    output logic        read_queued
);

    localparam int FLOWS = 4096;

    logic [FLOWS-1:0]  queued;
    logic [FLOWS-1:0]  set_hit;
    logic [FLOWS-1:0]  clear_hit;
    logic              set_held;
    logic [11:0]       set_held_flow;
    logic [63:0]       set_offset;
    logic [63:0]       clear_offset;
    logic [63:0]       load_select;
    logic [63:0]       load_word;
    logic [63:0]       load_next;
    logic [63:0]       held_word;
    logic [63:0]       held_next;
    logic              load_set;
    logic              load_clear;
    logic              held_set;
    logic              held_clear;
    logic              clear_same;
    logic              set_same;

    // Hold the queuing's set for a cycle
    // The queuing is decided late in the cycle, so its set is registered before it reaches the 4,096 flags, and
    // every reader below sees the held set.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            set_held <= 1'b0;
            set_held_flow <= '0;
        end else begin
            set_held <= set_valid;
            set_held_flow <= set_flow;
        end
    end

    // Decode the set and the clear
    for (genvar k = 0; k < 64; k++) begin : g_offsets
        assign set_offset[k] = set_held_flow[5:0] == 6'(k);
        assign clear_offset[k] = clear_flow[5:0] == 6'(k);
    end

    always_comb begin
        set_hit = '0;
        set_hit[set_held_flow] = set_held;
        clear_hit = '0;
        clear_hit[clear_flow] = clear_valid;
    end

    // Update the flags
    // A queuing and a departure of the same flow can meet, and the queuing wins, because its packet is the newest.
    // The flags are not reset. A flag is read only for an entry whose count is not 0, which takes a queuing of the
    // flow after the table initializer, and that queuing sets the flag.
    always_ff @(posedge clock) begin
        queued <= (queued & ~clear_hit) | set_hit;
    end

    // Read the group of 64 flags of the packet in the record
    // A full 4096:1 read does not fit in front of the class register, so the group is registered when the packet
    // moves on, and the descriptor stage picks one bit of it.
    // Keep the record's group one-hot beside the flags
    // Decoded from the record's flow index, the group select fanned out to 4,096 multiplexer inputs through five
    // buffer stages and set the critical path. This copy is loaded with the record and equals its decoded group.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            load_select <= 64'd1;
        end else if (group_load) begin
            load_select <= 64'd1 << group_next;
        end
    end

    always_comb begin
        load_word = '0;
        for (int k = 0; k < 64; k++) begin
            load_word = load_word | (queued[k * 64 +: 64] & {64{load_select[k]}});
        end
    end

    assign load_set = set_held & (set_held_flow[11:6] == load_group);
    assign load_clear = clear_valid & (clear_flow[11:6] == load_group);
    assign load_next = (load_word & ~(clear_offset & {64{load_clear}})) | (set_offset & {64{load_set}});

    // Keep the held group up to date
    assign held_set = set_held & (set_held_flow[11:6] == read_flow[11:6]);
    assign held_clear = clear_valid & (clear_flow[11:6] == read_flow[11:6]);
    assign held_next = (held_word & ~(clear_offset & {64{held_clear}})) | (set_offset & {64{held_set}});

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            held_word <= '0;
        end else if (load) begin
            held_word <= load_next;
        end else begin
            held_word <= held_next;
        end
    end

    // Pick the flag with the departure and the held set of this cycle
    assign clear_same = clear_valid & (clear_flow == read_flow);
    assign set_same = set_held & (set_held_flow == read_flow);
    assign read_queued = (held_word[read_flow[5:0]] & !clear_same) | set_same;

    // Check the one-hot copy of the group after each load
    group_select_matches: assert property (@(posedge clock) disable iff (!reset_n)
        !$past(group_load) || (load_select == (64'd1 << load_group)));

endmodule
