// Buffer bank port

module bank_port
    import queue_manager_pkg::*;
(
    input  logic         clock,
    input  logic         reset_n,

    // Dequeue read
    input  logic         dequeue_read,
    input  logic [7:0]   dequeue_address,
    input  logic         dequeue_start,
    input  logic [7:0]   dequeue_start_address,

    // Enqueue cell write
    input  logic         enqueue_write,
    input  logic [7:0]   enqueue_address,
    input  logic [255:0] enqueue_data,
    input  logic         enqueue_link_write,
    input  logic [31:0]  enqueue_link_word,

    // Link word requests
    input  logic         request_valid,
    input  logic [7:0]   request_address,
    input  logic [31:0]  request_word,
    input  logic [2:0]   request_tag,
    input  logic         append_valid,
    input  logic [7:0]   append_address,
    input  logic [31:0]  append_word,

    // Reclaim read
    input  logic         reclaim_read,
    input  logic [7:0]   reclaim_address,
    output logic         reclaim_taken,

    // Read data
    output logic [255:0] read_data,
    output logic [31:0]  link_data,

    // Held link words, one request and two appends
    output logic         buffer_valid,
    output logic [2:0]   buffer_tag,
    output logic         append_full
);

    logic        data_enable;
    logic        data_write;
    logic [7:0]  data_address;
    logic        link_enable;
    logic        link_write;
    logic [7:0]  link_address;
    logic [31:0] link_write_data;
    logic [31:0] link_read_data;
    logic [7:0]  waiting_address;
    logic [31:0] waiting_word;
    logic        link_free;
    logic        write_held_request;
    logic        write_new_request;
    logic        write_held_append;
    logic        reclaim_grant;
    logic        reclaim_open;
    logic [7:0]  held_request_address;
    logic [31:0] held_request_word;
    logic [1:0]  append_held;
    logic [7:0]  held_append_address [2];
    logic [31:0] held_append_word [2];
    link_word_t  forward_word;
    logic        buffer_append;
    logic [1:0]  append_write;
    logic [1:0]  append_load;
    logic [1:0]  append_target;
    logic [1:0]  forward_entry;
    logic [7:0]  oldest_append_address;
    link_word_t  oldest_append_word;
    logic        forward_hit;
    logic        forward_valid;
    logic [10:0] forward_packet;
    link_word_t  forwarded_link;

    // Drive the data macro
    // The enqueue never picks the bank that the dequeue reads, so the read only wins in a broken design.
    assign data_enable = dequeue_read | enqueue_write;
    assign data_write = enqueue_write & !dequeue_read;
    assign data_address = dequeue_read ? dequeue_address : enqueue_address;

    data_memory u_data (
        .clock       (clock),
        .enable      (data_enable),
        .write_enable(data_write),
        .address     (data_address),
        .write_data  (enqueue_data),
        .read_data   (read_data)
    );

    // Forward a buffered append to a start read of its address
    // The dequeue takes the next packet from this read, and the word's cell leaves with it, so the write is dropped.
    // The two entries never hold the same address, because a cell gets one append while it is a class tail.
    for (genvar k = 0; k < 2; k++) begin : g_forward
        assign forward_entry[k] = dequeue_start & append_held[k] & (held_append_address[k] == dequeue_start_address);
    end

    assign forward_hit = |forward_entry;
    assign forward_word = forward_entry[0] ? held_append_word[0] : held_append_word[1];
    assign buffer_append = |append_held;
    assign append_full = &append_held;

    // Write the first entry before the second
    assign oldest_append_address = append_held[0] ? held_append_address[0] : held_append_address[1];
    assign oldest_append_word = append_held[0] ? held_append_word[0] : held_append_word[1];

    // Pick one link word to write
    // A packet waits for its own link words before it is queued, so requests go before appends, held words first.
    // An append is always held for a cycle first: it is decided late, in the flow-table grant, and must not reach the
    // macro pins or the reclaim's grant in that cycle.
    assign link_free = !dequeue_read & !enqueue_link_write;
    assign write_held_request = link_free & buffer_valid;
    assign write_new_request = link_free & !buffer_valid & request_valid;
    assign write_held_append = link_free & !buffer_valid & !request_valid & buffer_append;
    assign reclaim_open = link_free & !(buffer_valid | request_valid | buffer_append);
    assign reclaim_grant = reclaim_read & reclaim_open;

    // Arbitrate the link macro
    assign link_enable = dequeue_read | enqueue_link_write | write_held_request | write_new_request | write_held_append | reclaim_grant;
    assign link_write = !dequeue_read & (enqueue_link_write | write_held_request | write_new_request | write_held_append);

    // Pick the waiting word from registers
    // The dequeue read and the direct write come from the single-cycle loop, so they only pass the last mux.
    always_comb begin
        if (buffer_valid) begin
            waiting_address = held_request_address;
            waiting_word = held_request_word;
        end else if (request_valid) begin
            waiting_address = request_address;
            waiting_word = request_word;
        end else if (buffer_append) begin
            waiting_address = oldest_append_address;
            waiting_word = oldest_append_word;
        end else begin
            waiting_address = reclaim_address;
            waiting_word = oldest_append_word;
        end
    end

    always_comb begin
        if (dequeue_read) begin
            link_address = dequeue_address;
        end else if (enqueue_link_write) begin
            link_address = enqueue_address;
        end else begin
            link_address = waiting_address;
        end
    end

    assign link_write_data = enqueue_link_write ? enqueue_link_word : waiting_word;

    link_memory u_link (
        .clock       (clock),
        .enable      (link_enable),
        .write_enable(link_write),
        .address     (link_address),
        .write_data  (link_write_data),
        .read_data   (link_read_data)
    );

    // Register the grant for the reclaim
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            reclaim_taken <= 1'b0;
        end else begin
            reclaim_taken <= reclaim_grant;
        end
    end

    // Hold a request that could not be written
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            buffer_valid <= 1'b0;
            buffer_tag <= '0;
            held_request_address <= '0;
            held_request_word <= '0;
        end else if (buffer_valid) begin
            buffer_valid <= !write_held_request;
        end else if (request_valid & !write_new_request) begin
            buffer_valid <= 1'b1;
            buffer_tag <= request_tag;
            held_request_address <= request_address;
            held_request_word <= request_word;
        end
    end

    // Hold every append until it is written
    // A new append takes the first entry if it is free, else the second. The enqueue queues no packet whose append
    // would find both entries full.
    assign append_write[0] = write_held_append & append_held[0];
    assign append_write[1] = write_held_append & !append_held[0];
    assign append_target[0] = !append_held[0];
    assign append_target[1] = append_held[0] & !append_held[1];
    assign append_load[0] = append_valid & append_target[0];
    assign append_load[1] = append_valid & append_target[1];

    // Load the word into the target entry in every cycle
    // The append is decided late in the cycle, so it only sets the entry's valid bit. An entry that holds no append
    // may take any word.
    for (genvar k = 0; k < 2; k++) begin : g_append
        always_ff @(posedge clock) begin
            if (!reset_n) begin
                append_held[k] <= 1'b0;
            end else if (append_load[k]) begin
                append_held[k] <= 1'b1;
            end else if (append_write[k] | forward_entry[k]) begin
                append_held[k] <= 1'b0;
            end
        end

        always_ff @(posedge clock) begin
            if (!reset_n) begin
                held_append_address[k] <= '0;
                held_append_word[k] <= '0;
            end else if (append_target[k]) begin
                held_append_address[k] <= append_address;
                held_append_word[k] <= append_word;
            end
        end
    end

    // Register the forwarded next packet
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            forward_valid <= 1'b0;
            forward_packet <= '0;
        end else begin
            forward_valid <= forward_hit;
            if (forward_hit) begin
                forward_packet <= forward_word.next_packet;
            end
        end
    end

    // Replace the next packet of a forwarded read
    always_comb begin
        forwarded_link = link_read_data;
        if (forward_valid) begin
            forwarded_link.next_packet = forward_packet;
        end
    end

    assign link_data = forwarded_link;

    // Check the request rules
    request_into_empty_entry: assert property (@(posedge clock) disable iff (!reset_n)
        !request_valid || !buffer_valid);
    append_into_empty_entry: assert property (@(posedge clock) disable iff (!reset_n)
        !append_valid || !append_full);
    enqueue_avoids_dequeue: assert property (@(posedge clock) disable iff (!reset_n)
        !(dequeue_read && (enqueue_write || enqueue_link_write)));
    direct_write_with_data: assert property (@(posedge clock) disable iff (!reset_n)
        !enqueue_link_write || enqueue_write);
    start_is_read: assert property (@(posedge clock) disable iff (!reset_n)
        !dequeue_start || (dequeue_read && dequeue_address == dequeue_start_address));

endmodule
