// Descriptor and flow-table arbiter

module table_arbiter (
    // Descriptor requests
    input  logic        walker_descriptor_active,
    input  logic        walker_descriptor_write,
    input  logic [10:0] walker_descriptor_address,
    input  logic [38:0] walker_descriptor_data,
    input  logic        dequeue_descriptor_read,
    input  logic [10:0] dequeue_descriptor_address,
    input  logic        enqueue_descriptor_request,
    input  logic [10:0] enqueue_descriptor_address,
    input  logic [38:0] enqueue_descriptor_data,
    output logic        enqueue_descriptor_grant,

    // Flow-table requests
    input  logic [1:0]  walker_table_request,
    input  logic [1:0]  walker_table_write,
    input  logic [10:0] walker_table_address [2],
    input  logic [38:0] walker_table_data,
    input  logic        initializer_write,
    input  logic [10:0] initializer_address,
    input  logic        enqueue_table_read_request,
    input  logic [11:0] enqueue_table_read_flow,
    input  logic        enqueue_table_read_retry,
    input  logic        enqueue_table_retry_macro,
    output logic        enqueue_table_read_grant,
    input  logic        enqueue_table_write_request,
    input  logic        enqueue_table_write_urgent,
    input  logic [11:0] enqueue_table_write_flow,
    input  logic [38:0] enqueue_table_write_data,
    output logic        enqueue_table_write_open,
    output logic        enqueue_table_write_grant,

    // Descriptor macro
    output logic        descriptor_enable,
    output logic        descriptor_write_enable,
    output logic [10:0] descriptor_address,
    output logic [38:0] descriptor_write_data,

    // Flow-table macros
    output logic [1:0]  table_enable,
    output logic [1:0]  table_write_enable,
    output logic [10:0] table_address [2],
    output logic [38:0] table_write_data [2]
);

    logic [1:0] table_busy;
    logic [1:0] retry_first;
    logic [1:0] read_here;
    logic [1:0] write_open;
    logic [1:0] read_grant;
    logic [1:0] write_grant;

    // Grant the descriptor
    // The walker's write enable and address come from the macro's own output, so they only pass the last mux.
    assign enqueue_descriptor_grant = enqueue_descriptor_request & !walker_descriptor_active & !dequeue_descriptor_read;

    assign descriptor_enable = walker_descriptor_active | dequeue_descriptor_read | enqueue_descriptor_request;

    always_comb begin
        if (walker_descriptor_active) begin
            descriptor_write_enable = walker_descriptor_write;
            descriptor_address = walker_descriptor_address;
            descriptor_write_data = walker_descriptor_data;
        end else if (dequeue_descriptor_read) begin
            descriptor_write_enable = 1'b0;
            descriptor_address = dequeue_descriptor_address;
            descriptor_write_data = enqueue_descriptor_data;
        end else begin
            descriptor_write_enable = enqueue_descriptor_request;
            descriptor_address = enqueue_descriptor_address;
            descriptor_write_data = enqueue_descriptor_data;
        end
    end

    // Grant each flow-table macro
    // The enqueue's held write goes before a first cell's read while a packet waits to be queued behind it. That
    // queuing steers the flags, the class queues and the dequeue's select, so it takes the write's open macro, which
    // never waits for a request from the ingress head. Otherwise reads go first. A read that the enqueue repeats from
    // its record, waiting slot or descriptor stage always goes before the write.
    for (genvar m = 0; m < 2; m++) begin : g_table
        assign table_busy[m] = walker_table_request[m] | initializer_write;
        assign retry_first[m] = enqueue_table_read_retry & (enqueue_table_retry_macro == 1'(m));
        assign read_here[m] = enqueue_table_read_request & (enqueue_table_read_flow[0] == 1'(m));
        assign write_open[m] = enqueue_table_write_request & (enqueue_table_write_flow[0] == 1'(m)) & !table_busy[m] & !retry_first[m];
        assign write_grant[m] = write_open[m] & (enqueue_table_write_urgent | !read_here[m]);
        assign read_grant[m] = read_here[m] & !table_busy[m] & !write_grant[m];
        assign table_enable[m] = table_busy[m] | read_grant[m] | write_grant[m];

        always_comb begin
            if (walker_table_request[m]) begin
                table_write_enable[m] = walker_table_write[m];
                table_address[m] = walker_table_address[m];
                table_write_data[m] = walker_table_data;
            end else if (initializer_write) begin
                table_write_enable[m] = 1'b1;
                table_address[m] = initializer_address;
                table_write_data[m] = '0;
            end else if (write_grant[m]) begin
                table_write_enable[m] = 1'b1;
                table_address[m] = enqueue_table_write_flow[11:1];
                table_write_data[m] = enqueue_table_write_data;
            end else begin
                table_write_enable[m] = 1'b0;
                table_address[m] = enqueue_table_read_flow[11:1];
                table_write_data[m] = enqueue_table_write_data;
            end
        end
    end

    assign enqueue_table_read_grant = |read_grant;
    assign enqueue_table_write_open = |write_open;
    assign enqueue_table_write_grant = |write_grant;

endmodule
