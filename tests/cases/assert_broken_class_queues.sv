// Class queues with a take check that every take fails

module class_queues
    import queue_manager_pkg::*;
(
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,

    // Append in the queuing cycle
    input  logic        append_valid,
    input  logic [2:0]  append_class,
    input  logic [10:0] append_packet,
    input  logic [17:0] append_link,

    // Dequeue start and the head link word one cycle later
    input  logic        take_valid,
    input  logic [2:0]  take_class,
    input  logic [10:0] next_packet,

    // Class state
    output logic [7:0]  class_ready,
    output logic [7:0]  class_pending,
    output logic [10:0] class_head [CLASSES],
    output logic [10:0] class_tail [CLASSES],

    // Rewrite of the old tail's head link word
    output logic        append_link_valid,
    output logic [2:0]  append_link_bank,
    output logic [7:0]  append_link_address,
    output logic [31:0] append_link_word
);

    logic [17:0]        tail_link [CLASSES];
    logic [CLASSES-1:0] append_hit;
    logic [CLASSES-1:0] take_hit;
    logic [CLASSES-1:0] take_tail;
    logic [CLASSES-1:0] link_clock;

    // Decode the requests
    for (genvar c = 0; c < CLASSES; c++) begin : g_decode
        assign append_hit[c] = append_valid & (append_class == 3'(c));
        assign take_hit[c] = take_valid & (take_class == 3'(c));
        assign take_tail[c] = take_hit[c] & (class_head[c] == class_tail[c]);
    end

    // Update each class
    // A class whose tail the dequeue takes in the cycle of an append gets the new packet in its head register.
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
        always_ff @(posedge clock) begin
            if (!reset_n) begin
                class_ready[c] <= 1'b0;
                class_pending[c] <= 1'b0;
                class_head[c] <= '0;
                class_tail[c] <= '0;
            end else begin
                if (append_hit[c] & (take_tail[c] | !(class_ready[c] | class_pending[c]))) begin
                    class_ready[c] <= 1'b1;
                    class_head[c] <= append_packet;
                end else if (class_pending[c]) begin
                    class_ready[c] <= 1'b1;
                    class_head[c] <= next_packet;
                end else if (take_hit[c]) begin
                    class_ready[c] <= 1'b0;
                end
                class_pending[c] <= take_hit[c] & !take_tail[c];
                if (append_hit[c]) begin
                    class_tail[c] <= append_packet;
                end
            end
        end

        // Keep the tail's head link word
        // It is loaded only on an append to this class, so it sits behind its own clock gate.
        clock_gate u_link_clock_gate (
            .clock      (clock),
            .enable     (append_hit[c]),
            .scan_enable(scan_enable),
            .gated_clock(link_clock[c])
        );

        logic [17:0] link_copy;

        always_ff @(posedge link_clock[c]) begin
            link_copy <= append_link;
        end

        assign tail_link[c] = link_copy;
    end

    // Rewrite the old tail's head link word
    assign append_link_valid = append_valid & (class_ready[append_class] | class_pending[append_class]) & !take_tail[append_class];
    assign append_link_bank = class_tail[append_class][10:8];
    assign append_link_address = class_tail[append_class][7:0];
    assign append_link_word = {3'd0, append_packet, tail_link[append_class]};

    // Check the class protocol
    // Fail on every take, so that an assertion run must report it
    take_ready_class: assert property (@(posedge clock) disable iff (!reset_n)
        !take_valid || !class_ready[take_class]);

endmodule
