// Queue manager

module queue_manager
    import queue_manager_pkg::*;
#(
    parameter int BANKS = 8
) (
    // Clocks, resets and test
    input  logic         clk,
    input  logic         hclk,
    input  logic         rst_n,
    input  logic         hrst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // Ingress
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic [11:0]  in_flow,
    input  logic [2:0]   in_class,
    input  logic         in_end,
    input  logic [7:0]   in_bytes,

    // Credits
    output logic         crd_valid,
    output logic [11:0]  crd_cells,

    // Verdicts
    input  logic         vd_valid,
    output logic         vd_ready,
    input  logic [11:0]  vd_flow,

    // Egress
    output logic         eg_valid,
    input  logic         eg_ready,
    output logic [255:0] eg_data,
    output logic [11:0]  eg_flow,
    output logic [2:0]   eg_class,
    output logic         eg_end,
    output logic [7:0]   eg_bytes,
    output logic         eg_abort,

    // AHB-Lite
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Reset synchronizers
    logic core_reset_n;
    logic core_reset_bus_n;
    logic bus_reset_n;
    logic bus_reset_core_n;

    reset_synchronizer u_reset_sync_core (
        .clock      (clk),
        .test_mode  (test_mode),
        .reset_in_n (rst_n),
        .reset_out_n(core_reset_n)
    );

    reset_synchronizer u_reset_sync_core_bus (
        .clock      (hclk),
        .test_mode  (test_mode),
        .reset_in_n (rst_n),
        .reset_out_n(core_reset_bus_n)
    );

    reset_synchronizer u_reset_sync_bus (
        .clock      (hclk),
        .test_mode  (test_mode),
        .reset_in_n (hrst_n),
        .reset_out_n(bus_reset_n)
    );

    reset_synchronizer u_reset_sync_bus_core (
        .clock      (clk),
        .test_mode  (test_mode),
        .reset_in_n (hrst_n),
        .reset_out_n(bus_reset_core_n)
    );

    // Cell allocator
    logic        walker_descriptor_active;
    logic        walker_flag_port;
    logic [1:0]  candidate_valid;
    logic [10:0] candidate_cell [2];
    logic        allocate;
    logic        allocate_second;
    logic        set_valid;
    logic [10:0] set_cell;
    logic        dequeue_test;
    logic [10:0] dequeue_test_cell;
    logic        dequeue_test_flag;
    logic        dequeue_test_pending;
    logic [10:0] walker_test_cell;
    logic        walker_test_flag;
    logic        walker_clear;
    logic        walker_pending;
    logic        reclaim_claim_done;
    logic [10:0] reclaim_claim_done_cell;
    logic [10:0] reclaim_claim_cell;
    logic        reclaim_claim_flag;
    logic        pending_valid;
    logic [10:0] pending_cell;
    logic        newest_clear;
    logic [10:0] newest_clear_cell;
    logic        dequeue_test_newest;
    logic [1:0]  free_valid;
    logic [10:0] free_cell [2];
    logic [11:0] free_cells;
    logic [BANKS-1:0] link_waiting;

    cell_allocator #(
        .BANKS(BANKS)
    ) u_cell_allocator (
        .clock            (clk),
        .reset_n          (core_reset_n),
        .candidate_valid  (candidate_valid),
        .candidate_cell   (candidate_cell),
        .link_waiting     (link_waiting),
        .allocate         (allocate),
        .allocate_second  (allocate_second),
        .set_valid        (set_valid),
        .set_cell         (set_cell),
        .dequeue_test     (dequeue_test),
        .dequeue_test_cell(dequeue_test_cell),
        .dequeue_test_flag(dequeue_test_flag),
        .dequeue_test_pending(dequeue_test_pending),
        .walker_active    (walker_descriptor_active),
        .walker_port      (walker_flag_port),
        .walker_test_cell (walker_test_cell),
        .walker_test_flag (walker_test_flag),
        .walker_clear     (walker_clear),
        .walker_pending   (walker_pending),
        .newest_clear     (newest_clear),
        .newest_clear_cell(newest_clear_cell),
        .dequeue_test_newest(dequeue_test_newest),
        .reclaim_claim_cell(reclaim_claim_cell),
        .reclaim_claim_done(reclaim_claim_done),
        .reclaim_claim_done_cell(reclaim_claim_done_cell),
        .reclaim_claim_flag(reclaim_claim_flag),
        .pending_valid    (pending_valid),
        .pending_cell     (pending_cell),
        .free_valid       (free_valid),
        .free_cell        (free_cell),
        .free_cells       (free_cells)
    );

    // Banks
    logic [BANKS-1:0] dequeue_read;
    logic [7:0]       dequeue_address;
    logic [BANKS-1:0] dequeue_start;
    logic [7:0]       dequeue_start_address;
    logic [BANKS-1:0] enqueue_write;
    logic [7:0]       enqueue_address [BANKS];
    logic [255:0]     enqueue_data;
    logic [BANKS-1:0] enqueue_link_write;
    logic [31:0]      enqueue_link_word;
    logic [BANKS-1:0] request_valid;
    logic [7:0]       request_address;
    logic [31:0]      request_word;
    logic [2:0]       request_tag;
    logic [BANKS-1:0] append_valid;
    logic [7:0]       append_address;
    logic [31:0]      append_word;
    logic [BANKS-1:0] reclaim_read;
    logic [7:0]       reclaim_address;
    logic [BANKS-1:0] reclaim_taken;
    logic [255:0]     bank_read_data [BANKS];
    logic [31:0]      bank_link_data [BANKS];
    logic [BANKS-1:0] buffer_valid;
    logic [2:0]       buffer_tag [BANKS];
    logic [BANKS-1:0] append_full;

    // Buffer banks
    // Banks 6 and 7 stand only when the parameter asks for them.
    bank_port u_bank_0 (
        .clock                (clk),
        .reset_n              (core_reset_n),
        .dequeue_read         (dequeue_read[0]),
        .dequeue_address      (dequeue_address),
        .dequeue_start        (dequeue_start[0]),
        .dequeue_start_address(dequeue_start_address),
        .enqueue_write        (enqueue_write[0]),
        .enqueue_address      (enqueue_address[0]),
        .enqueue_data         (enqueue_data),
        .enqueue_link_write   (enqueue_link_write[0]),
        .enqueue_link_word    (enqueue_link_word),
        .request_valid        (request_valid[0]),
        .request_address      (request_address),
        .request_word         (request_word),
        .request_tag          (request_tag),
        .append_valid         (append_valid[0]),
        .append_address       (append_address),
        .append_word          (append_word),
        .reclaim_read         (reclaim_read[0]),
        .reclaim_address      (reclaim_address),
        .reclaim_taken        (reclaim_taken[0]),
        .read_data            (bank_read_data[0]),
        .link_data            (bank_link_data[0]),
        .buffer_valid         (buffer_valid[0]),
        .buffer_tag           (buffer_tag[0]),
        .append_full        (append_full[0])
    );

    bank_port u_bank_1 (
        .clock                (clk),
        .reset_n              (core_reset_n),
        .dequeue_read         (dequeue_read[1]),
        .dequeue_address      (dequeue_address),
        .dequeue_start        (dequeue_start[1]),
        .dequeue_start_address(dequeue_start_address),
        .enqueue_write        (enqueue_write[1]),
        .enqueue_address      (enqueue_address[1]),
        .enqueue_data         (enqueue_data),
        .enqueue_link_write   (enqueue_link_write[1]),
        .enqueue_link_word    (enqueue_link_word),
        .request_valid        (request_valid[1]),
        .request_address      (request_address),
        .request_word         (request_word),
        .request_tag          (request_tag),
        .append_valid         (append_valid[1]),
        .append_address       (append_address),
        .append_word          (append_word),
        .reclaim_read         (reclaim_read[1]),
        .reclaim_address      (reclaim_address),
        .reclaim_taken        (reclaim_taken[1]),
        .read_data            (bank_read_data[1]),
        .link_data            (bank_link_data[1]),
        .buffer_valid         (buffer_valid[1]),
        .buffer_tag           (buffer_tag[1]),
        .append_full        (append_full[1])
    );

    bank_port u_bank_2 (
        .clock                (clk),
        .reset_n              (core_reset_n),
        .dequeue_read         (dequeue_read[2]),
        .dequeue_address      (dequeue_address),
        .dequeue_start        (dequeue_start[2]),
        .dequeue_start_address(dequeue_start_address),
        .enqueue_write        (enqueue_write[2]),
        .enqueue_address      (enqueue_address[2]),
        .enqueue_data         (enqueue_data),
        .enqueue_link_write   (enqueue_link_write[2]),
        .enqueue_link_word    (enqueue_link_word),
        .request_valid        (request_valid[2]),
        .request_address      (request_address),
        .request_word         (request_word),
        .request_tag          (request_tag),
        .append_valid         (append_valid[2]),
        .append_address       (append_address),
        .append_word          (append_word),
        .reclaim_read         (reclaim_read[2]),
        .reclaim_address      (reclaim_address),
        .reclaim_taken        (reclaim_taken[2]),
        .read_data            (bank_read_data[2]),
        .link_data            (bank_link_data[2]),
        .buffer_valid         (buffer_valid[2]),
        .buffer_tag           (buffer_tag[2]),
        .append_full        (append_full[2])
    );

    bank_port u_bank_3 (
        .clock                (clk),
        .reset_n              (core_reset_n),
        .dequeue_read         (dequeue_read[3]),
        .dequeue_address      (dequeue_address),
        .dequeue_start        (dequeue_start[3]),
        .dequeue_start_address(dequeue_start_address),
        .enqueue_write        (enqueue_write[3]),
        .enqueue_address      (enqueue_address[3]),
        .enqueue_data         (enqueue_data),
        .enqueue_link_write   (enqueue_link_write[3]),
        .enqueue_link_word    (enqueue_link_word),
        .request_valid        (request_valid[3]),
        .request_address      (request_address),
        .request_word         (request_word),
        .request_tag          (request_tag),
        .append_valid         (append_valid[3]),
        .append_address       (append_address),
        .append_word          (append_word),
        .reclaim_read         (reclaim_read[3]),
        .reclaim_address      (reclaim_address),
        .reclaim_taken        (reclaim_taken[3]),
        .read_data            (bank_read_data[3]),
        .link_data            (bank_link_data[3]),
        .buffer_valid         (buffer_valid[3]),
        .buffer_tag           (buffer_tag[3]),
        .append_full        (append_full[3])
    );

    bank_port u_bank_4 (
        .clock                (clk),
        .reset_n              (core_reset_n),
        .dequeue_read         (dequeue_read[4]),
        .dequeue_address      (dequeue_address),
        .dequeue_start        (dequeue_start[4]),
        .dequeue_start_address(dequeue_start_address),
        .enqueue_write        (enqueue_write[4]),
        .enqueue_address      (enqueue_address[4]),
        .enqueue_data         (enqueue_data),
        .enqueue_link_write   (enqueue_link_write[4]),
        .enqueue_link_word    (enqueue_link_word),
        .request_valid        (request_valid[4]),
        .request_address      (request_address),
        .request_word         (request_word),
        .request_tag          (request_tag),
        .append_valid         (append_valid[4]),
        .append_address       (append_address),
        .append_word          (append_word),
        .reclaim_read         (reclaim_read[4]),
        .reclaim_address      (reclaim_address),
        .reclaim_taken        (reclaim_taken[4]),
        .read_data            (bank_read_data[4]),
        .link_data            (bank_link_data[4]),
        .buffer_valid         (buffer_valid[4]),
        .buffer_tag           (buffer_tag[4]),
        .append_full        (append_full[4])
    );

    bank_port u_bank_5 (
        .clock                (clk),
        .reset_n              (core_reset_n),
        .dequeue_read         (dequeue_read[5]),
        .dequeue_address      (dequeue_address),
        .dequeue_start        (dequeue_start[5]),
        .dequeue_start_address(dequeue_start_address),
        .enqueue_write        (enqueue_write[5]),
        .enqueue_address      (enqueue_address[5]),
        .enqueue_data         (enqueue_data),
        .enqueue_link_write   (enqueue_link_write[5]),
        .enqueue_link_word    (enqueue_link_word),
        .request_valid        (request_valid[5]),
        .request_address      (request_address),
        .request_word         (request_word),
        .request_tag          (request_tag),
        .append_valid         (append_valid[5]),
        .append_address       (append_address),
        .append_word          (append_word),
        .reclaim_read         (reclaim_read[5]),
        .reclaim_address      (reclaim_address),
        .reclaim_taken        (reclaim_taken[5]),
        .read_data            (bank_read_data[5]),
        .link_data            (bank_link_data[5]),
        .buffer_valid         (buffer_valid[5]),
        .buffer_tag           (buffer_tag[5]),
        .append_full        (append_full[5])
    );

    if (BANKS > 6) begin : g_bank_6
        bank_port u_bank_6 (
            .clock                (clk),
            .reset_n              (core_reset_n),
            .dequeue_read         (dequeue_read[6]),
            .dequeue_address      (dequeue_address),
            .dequeue_start        (dequeue_start[6]),
            .dequeue_start_address(dequeue_start_address),
            .enqueue_write        (enqueue_write[6]),
            .enqueue_address      (enqueue_address[6]),
            .enqueue_data         (enqueue_data),
            .enqueue_link_write   (enqueue_link_write[6]),
            .enqueue_link_word    (enqueue_link_word),
            .request_valid        (request_valid[6]),
            .request_address      (request_address),
            .request_word         (request_word),
            .request_tag          (request_tag),
            .append_valid         (append_valid[6]),
            .append_address       (append_address),
            .append_word          (append_word),
            .reclaim_read         (reclaim_read[6]),
            .reclaim_address      (reclaim_address),
            .reclaim_taken        (reclaim_taken[6]),
            .read_data            (bank_read_data[6]),
            .link_data            (bank_link_data[6]),
            .buffer_valid         (buffer_valid[6]),
            .buffer_tag           (buffer_tag[6]),
            .append_full        (append_full[6])
        );
    end

    if (BANKS > 7) begin : g_bank_7
        bank_port u_bank_7 (
            .clock                (clk),
            .reset_n              (core_reset_n),
            .dequeue_read         (dequeue_read[7]),
            .dequeue_address      (dequeue_address),
            .dequeue_start        (dequeue_start[7]),
            .dequeue_start_address(dequeue_start_address),
            .enqueue_write        (enqueue_write[7]),
            .enqueue_address      (enqueue_address[7]),
            .enqueue_data         (enqueue_data),
            .enqueue_link_write   (enqueue_link_write[7]),
            .enqueue_link_word    (enqueue_link_word),
            .request_valid        (request_valid[7]),
            .request_address      (request_address),
            .request_word         (request_word),
            .request_tag          (request_tag),
            .append_valid         (append_valid[7]),
            .append_address       (append_address),
            .append_word          (append_word),
            .reclaim_read         (reclaim_read[7]),
            .reclaim_address      (reclaim_address),
            .reclaim_taken        (reclaim_taken[7]),
            .read_data            (bank_read_data[7]),
            .link_data            (bank_link_data[7]),
            .buffer_valid         (buffer_valid[7]),
            .buffer_tag           (buffer_tag[7]),
            .append_full        (append_full[7])
        );
    end

    // Descriptor and flow-table memories
    logic        descriptor_enable;
    logic        descriptor_write_enable;
    logic [10:0] descriptor_address;
    logic [38:0] descriptor_write_data;
    logic [38:0] descriptor_read_data;
    logic [1:0]  table_enable;
    logic [1:0]  table_write_enable;
    logic [10:0] table_address [2];
    logic [38:0] table_write_data [2];
    logic [38:0] table_read_data [2];

    table_memory u_descriptor (
        .clock       (clk),
        .enable      (descriptor_enable),
        .write_enable(descriptor_write_enable),
        .address     (descriptor_address),
        .write_data  (descriptor_write_data),
        .read_data   (descriptor_read_data)
    );

    table_memory u_flow_table_0 (
        .clock       (clk),
        .enable      (table_enable[0]),
        .write_enable(table_write_enable[0]),
        .address     (table_address[0]),
        .write_data  (table_write_data[0]),
        .read_data   (table_read_data[0])
    );

    table_memory u_flow_table_1 (
        .clock       (clk),
        .enable      (table_enable[1]),
        .write_enable(table_write_enable[1]),
        .address     (table_address[1]),
        .write_data  (table_write_data[1]),
        .read_data   (table_read_data[1])
    );

    // Table initializer
    logic        initializer_write;
    logic [10:0] initializer_address;
    logic        init_done;

    table_initializer u_table_initializer (
        .clock  (clk),
        .reset_n(core_reset_n),
        .write  (initializer_write),
        .address(initializer_address),
        .done   (init_done)
    );

    // Descriptor and flow-table arbiter
    logic        walker_descriptor_write;
    logic [10:0] walker_descriptor_address;
    logic [38:0] walker_descriptor_data;
    logic        dequeue_descriptor_read;
    logic [10:0] dequeue_descriptor_address;
    logic        enqueue_descriptor_request;
    logic        enqueue_descriptor_claim;
    logic [10:0] enqueue_descriptor_address;
    logic [38:0] enqueue_descriptor_data;
    logic        enqueue_descriptor_grant;
    logic [1:0]  walker_table_request;
    logic [1:0]  walker_table_write;
    logic [10:0] walker_table_address [2];
    logic [38:0] walker_table_data;
    logic        enqueue_table_read_request;
    logic [11:0] enqueue_table_read_flow;
    logic        enqueue_table_read_retry;
    logic        enqueue_table_retry_macro;
    logic        enqueue_table_read_grant;
    logic        enqueue_table_write_request;
    logic        enqueue_table_write_urgent;
    logic        enqueue_table_write_open;
    logic [11:0] enqueue_table_write_flow;
    logic [38:0] enqueue_table_write_data;
    logic        enqueue_table_write_grant;

    table_arbiter u_table_arbiter (
        .walker_descriptor_active   (walker_descriptor_active),
        .walker_descriptor_write    (walker_descriptor_write),
        .walker_descriptor_address  (walker_descriptor_address),
        .walker_descriptor_data     (walker_descriptor_data),
        .dequeue_descriptor_read    (dequeue_descriptor_read),
        .dequeue_descriptor_address (dequeue_descriptor_address),
        .enqueue_descriptor_request (enqueue_descriptor_request),
        .enqueue_descriptor_address (enqueue_descriptor_address),
        .enqueue_descriptor_data    (enqueue_descriptor_data),
        .enqueue_descriptor_grant   (enqueue_descriptor_grant),
        .walker_table_request       (walker_table_request),
        .walker_table_write         (walker_table_write),
        .walker_table_address       (walker_table_address),
        .walker_table_data          (walker_table_data),
        .initializer_write          (initializer_write),
        .initializer_address        (initializer_address),
        .enqueue_table_read_request (enqueue_table_read_request),
        .enqueue_table_read_flow    (enqueue_table_read_flow),
        .enqueue_table_read_retry   (enqueue_table_read_retry),
        .enqueue_table_retry_macro  (enqueue_table_retry_macro),
        .enqueue_table_read_grant   (enqueue_table_read_grant),
        .enqueue_table_write_request(enqueue_table_write_request),
        .enqueue_table_write_urgent (enqueue_table_write_urgent),
        .enqueue_table_write_open   (enqueue_table_write_open),
        .enqueue_table_write_flow   (enqueue_table_write_flow),
        .enqueue_table_write_data   (enqueue_table_write_data),
        .enqueue_table_write_grant  (enqueue_table_write_grant),
        .descriptor_enable          (descriptor_enable),
        .descriptor_write_enable    (descriptor_write_enable),
        .descriptor_address         (descriptor_address),
        .descriptor_write_data      (descriptor_write_data),
        .table_enable               (table_enable),
        .table_write_enable         (table_write_enable),
        .table_address              (table_address),
        .table_write_data           (table_write_data)
    );

    // Purge walker
    logic        presented_valid;
    logic [11:0] presented_flow;
    logic [VERDICT_REGISTERS-1:0] verdict_valid;
    logic [VERDICT_REGISTERS-1:0] verdict_intake;
    logic [11:0] verdict_flow [VERDICT_REGISTERS];
    logic [3:0]  verdict_epoch [VERDICT_REGISTERS];
    logic        bump_valid;
    logic [11:0] bump_flow;
    logic [38:0] bump_entry;
    logic        dequeue_purged;
    logic [1:0]  enqueue_purged;
    logic        verdict_event;
    logic [2:0]  purged_count;
    logic        walk_hop_event;
    logic        walk_cycle_event;
    logic        walk_active;
    logic        verdict_full;

    purge_walker u_purge_walker (
        .clock               (clk),
        .reset_n             (core_reset_n),
        .scan_enable         (scan_en),
        .init_done           (init_done),
        .vd_valid            (vd_valid),
        .vd_flow             (vd_flow),
        .vd_ready            (vd_ready),
        .presented_valid     (presented_valid),
        .presented_flow      (presented_flow),
        .verdict_valid       (verdict_valid),
        .verdict_intake      (verdict_intake),
        .verdict_flow        (verdict_flow),
        .verdict_epoch       (verdict_epoch),
        .table_request       (walker_table_request),
        .table_write         (walker_table_write),
        .table_address       (walker_table_address),
        .table_data          (walker_table_data),
        .table_read_data     (table_read_data),
        .held_valid          (enqueue_table_write_request),
        .held_flow           (enqueue_table_write_flow),
        .held_entry          (enqueue_table_write_data),
        .bump_valid          (bump_valid),
        .bump_flow           (bump_flow),
        .bump_entry          (bump_entry),
        .descriptor_active   (walker_descriptor_active),
        .flag_port_active    (walker_flag_port),
        .descriptor_write    (walker_descriptor_write),
        .descriptor_address  (walker_descriptor_address),
        .descriptor_data     (walker_descriptor_data),
        .descriptor_read_data(descriptor_read_data),
        .test_cell           (walker_test_cell),
        .test_flag           (walker_test_flag),
        .clear               (walker_clear),
        .set_pending         (walker_pending),
        .dequeue_purged      (dequeue_purged),
        .enqueue_purged      (enqueue_purged),
        .verdict_event       (verdict_event),
        .purged_count        (purged_count),
        .walk_hop_event      (walk_hop_event),
        .walk_cycle_event    (walk_cycle_event),
        .walk_active         (walk_active),
        .verdict_full        (verdict_full)
    );

    // Class queues
    logic [7:0]  class_ready;
    logic [7:0]  class_pending;
    logic [10:0] class_head [CLASSES];
    logic [10:0] class_tail [CLASSES];
    logic        take_valid;
    logic [2:0]  take_class;
    logic [10:0] next_packet;
    logic        queue_valid;
    logic [11:0] queue_flow;
    logic [7:0]  late_below;
    logic [10:0] queue_cell;
    logic [2:0]  queue_class;
    logic [17:0] queue_link;
    logic        append_link_valid;
    logic [2:0]  append_link_bank;

    class_queues u_class_queues (
        .clock              (clk),
        .reset_n            (core_reset_n),
        .scan_enable        (scan_en),
        .append_valid       (queue_valid),
        .append_class       (queue_class),
        .append_packet      (queue_cell),
        .append_link        (queue_link),
        .take_valid         (take_valid),
        .take_class         (take_class),
        .next_packet        (next_packet),
        .class_ready        (class_ready),
        .class_pending      (class_pending),
        .class_head         (class_head),
        .class_tail         (class_tail),
        .append_link_valid  (append_link_valid),
        .append_link_bank   (append_link_bank),
        .append_link_address(append_address),
        .append_link_word   (append_word)
    );

    for (genvar b = 0; b < BANKS; b++) begin : g_append
        assign append_valid[b] = append_link_valid & (append_link_bank == 3'(b));
    end

    assign set_valid = queue_valid;
    assign set_cell = queue_cell;

    // Queued-flow flags
    logic        queued_load;
    logic [5:0]  queued_load_group;
    logic        queued_group_load;
    logic [5:0]  queued_group_next;
    logic [11:0] queued_read_flow;
    logic        queued_read;
    logic        flow_clear_valid;
    logic [11:0] flow_clear;

    queued_flows u_queued_flows (
        .clock      (clk),
        .reset_n    (core_reset_n),
        .set_valid  (queue_valid),
        .set_flow   (queue_flow),
        .clear_valid(flow_clear_valid),
        .clear_flow (flow_clear),
        .load       (queued_load),
        .load_group (queued_load_group),
        .group_load (queued_group_load),
        .group_next (queued_group_next),
        .read_flow  (queued_read_flow),
        .read_queued(queued_read)
    );

    // Enqueue
    logic             enqueue_job_valid;
    logic [10:0]      enqueue_job_cell;
    logic             enqueue_job_accept;
    logic             discard_credit;
    logic             cells_in_event;
    logic             packets_in_event;
    logic             overlong_event;
    logic             malformed_event;
    logic [10:0]      max_cells;

    enqueue #(
        .BANKS(BANKS)
    ) u_enqueue (
        .clock               (clk),
        .reset_n             (core_reset_n),
        .init_done           (init_done),
        .max_cells           (max_cells),
        .in_valid            (in_valid),
        .in_ready            (in_ready),
        .in_data             (in_data),
        .in_flow             (in_flow),
        .in_class            (in_class),
        .in_end              (in_end),
        .in_bytes            (in_bytes),
        .presented_valid     (presented_valid),
        .presented_flow      (presented_flow),
        .verdict_intake      (verdict_intake),
        .bump_valid          (bump_valid),
        .bump_flow           (bump_flow),
        .bump_entry          (bump_entry),
        .candidate_valid     (candidate_valid),
        .candidate_cell      (candidate_cell),
        .allocate            (allocate),
        .allocate_second     (allocate_second),
        .queued_load         (queued_load),
        .queued_load_group   (queued_load_group),
        .queued_group_load   (queued_group_load),
        .queued_group_next   (queued_group_next),
        .queued_read_flow    (queued_read_flow),
        .queued_read         (queued_read),
        .flow_clear_valid    (flow_clear_valid),
        .flow_clear          (flow_clear),
        .newest_clear        (newest_clear),
        .newest_clear_cell   (newest_clear_cell),
        .dequeue_read_banks  (dequeue_read),
        .write_bank          (enqueue_write),
        .write_address       (enqueue_address),
        .write_data          (enqueue_data),
        .link_write_bank     (enqueue_link_write),
        .link_word           (enqueue_link_word),
        .request_bank        (request_valid),
        .request_address     (request_address),
        .request_word        (request_word),
        .request_tag         (request_tag),
        .buffer_valid        (buffer_valid),
        .buffer_tag          (buffer_tag),
        .append_full         (append_full),
        .link_waiting        (link_waiting),
        .class_occupied      (class_ready | class_pending),
        .class_tail          (class_tail),
        .queue_valid         (queue_valid),
        .queue_flow          (queue_flow),
        .queue_cell          (queue_cell),
        .queue_class         (queue_class),
        .queue_link          (queue_link),
        .descriptor_request  (enqueue_descriptor_request),
        .descriptor_claim    (enqueue_descriptor_claim),
        .walker_descriptor_active(walker_descriptor_active),
        .descriptor_address  (enqueue_descriptor_address),
        .descriptor_data     (enqueue_descriptor_data),
        .descriptor_grant    (enqueue_descriptor_grant),
        .table_read_request  (enqueue_table_read_request),
        .table_read_flow     (enqueue_table_read_flow),
        .table_read_retry    (enqueue_table_read_retry),
        .table_retry_macro   (enqueue_table_retry_macro),
        .table_read_grant    (enqueue_table_read_grant),
        .table_write_request (enqueue_table_write_request),
        .table_write_urgent  (enqueue_table_write_urgent),
        .table_write_open    (enqueue_table_write_open),
        .table_write_flow    (enqueue_table_write_flow),
        .table_write_data    (enqueue_table_write_data),
        .table_write_grant   (enqueue_table_write_grant),
        .table_read_data     (table_read_data),
        .job_valid           (enqueue_job_valid),
        .job_cell            (enqueue_job_cell),
        .job_accept          (enqueue_job_accept),
        .discard_credit      (discard_credit),
        .cells_in_event      (cells_in_event),
        .packets_in_event    (packets_in_event),
        .overlong_event      (overlong_event),
        .malformed_event     (malformed_event),
        .purged_event        (enqueue_purged),
        .late_below          (late_below)
    );

    // Dequeue
    logic             dequeue_job_valid;
    logic [10:0]      dequeue_job_cell;
    logic             dequeue_room;
    logic             unsent_credit;
    logic             cells_out_event;
    logic             packets_out_event;

    dequeue #(
        .BANKS(BANKS)
    ) u_dequeue (
        .clock                   (clk),
        .reset_n                 (core_reset_n),
        .scan_enable             (scan_en),
        .eg_valid                (eg_valid),
        .eg_ready                (eg_ready),
        .eg_data                 (eg_data),
        .eg_flow                 (eg_flow),
        .eg_class                (eg_class),
        .eg_end                  (eg_end),
        .eg_bytes                (eg_bytes),
        .eg_abort                (eg_abort),
        .class_ready             (class_ready),
        .class_pending           (class_pending),
        .late_below              (late_below),
        .class_head              (class_head),
        .append_valid            (queue_valid),
        .append_class            (queue_class),
        .append_packet           (queue_cell),
        .take_valid              (take_valid),
        .take_class              (take_class),
        .next_packet             (next_packet),
        .test_valid              (dequeue_test),
        .test_cell               (dequeue_test_cell),
        .test_flag               (dequeue_test_flag),
        .test_pending            (dequeue_test_pending),
        .test_newest             (dequeue_test_newest),
        .flow_clear_valid        (flow_clear_valid),
        .flow_clear              (flow_clear),
        .free_valid              (free_valid[0]),
        .free_cell               (free_cell[0]),
        .walker_descriptor_active(walker_descriptor_active),
        .enqueue_claim           (enqueue_descriptor_claim),
        .descriptor_read         (dequeue_descriptor_read),
        .descriptor_address      (dequeue_descriptor_address),
        .descriptor_read_data    (descriptor_read_data),
        .read_bank               (dequeue_read),
        .read_address            (dequeue_address),
        .start_bank              (dequeue_start),
        .start_address           (dequeue_start_address),
        .read_data               (bank_read_data),
        .link_data               (bank_link_data),
        .presented_valid         (presented_valid),
        .presented_flow          (presented_flow),
        .verdict_valid           (verdict_valid),
        .verdict_intake          (verdict_intake),
        .verdict_flow            (verdict_flow),
        .verdict_epoch           (verdict_epoch),
        .job_valid               (dequeue_job_valid),
        .job_cell                (dequeue_job_cell),
        .job_room                (dequeue_room),
        .unsent_credit           (unsent_credit),
        .cells_out_event         (cells_out_event),
        .packets_out_event       (packets_out_event),
        .purged_event            (dequeue_purged)
    );

    // Reclaim
    logic [1:0] credit_count;

    reclaim #(
        .BANKS(BANKS)
    ) u_reclaim (
        .clock            (clk),
        .reset_n          (core_reset_n),
        .dequeue_job_valid(dequeue_job_valid),
        .dequeue_job_cell (dequeue_job_cell),
        .dequeue_room     (dequeue_room),
        .enqueue_job_valid(enqueue_job_valid),
        .enqueue_job_cell (enqueue_job_cell),
        .enqueue_job_accept(enqueue_job_accept),
        .pending_valid    (pending_valid),
        .pending_cell     (pending_cell),
        .claim_cell       (reclaim_claim_cell),
        .claim_done       (reclaim_claim_done),
        .claim_done_cell  (reclaim_claim_done_cell),
        .claim_flag       (reclaim_claim_flag),
        .read_bank        (reclaim_read),
        .read_address     (reclaim_address),
        .taken            (reclaim_taken),
        .link_data        (bank_link_data),
        .free_valid       (free_valid[1]),
        .free_cell        (free_cell[1]),
        .dequeue_credit   (unsent_credit),
        .enqueue_credit   (discard_credit),
        .crd_valid        (crd_valid),
        .crd_cells        (crd_cells),
        .credit_count     (credit_count)
    );

    // AHB-Lite slave and register bridge
    logic        link_ready;
    logic        access_valid;
    logic [11:2] access_address;
    logic        access_write;
    logic [31:0] access_write_data;
    logic        access_done;
    logic [31:0] access_read_data;
    logic        access_error;
    logic        host_ready;
    logic        request_toggle;
    logic [11:2] bridge_address;
    logic        bridge_write;
    logic [31:0] bridge_data;
    logic        device_ready;
    logic        acknowledge_toggle;
    logic [31:0] response_data;
    logic        response_error;
    logic        register_valid;
    logic [11:2] register_address;
    logic        register_write;
    logic [31:0] register_write_data;
    logic [31:0] register_read_data;
    logic        register_error;

    ahb_slave u_ahb_slave (
        .clock            (hclk),
        .reset_n          (bus_reset_n),
        .reset_pin_n      (hrst_n),
        .hsel             (ahb_hsel),
        .haddr            (ahb_haddr),
        .htrans           (ahb_htrans),
        .hwrite           (ahb_hwrite),
        .hsize            (ahb_hsize),
        .hwdata           (ahb_hwdata),
        .hready           (ahb_hready),
        .hreadyout        (ahb_hreadyout),
        .hrdata           (ahb_hrdata),
        .hresp            (ahb_hresp),
        .link_ready       (link_ready),
        .access_valid     (access_valid),
        .access_address   (access_address),
        .access_write     (access_write),
        .access_write_data(access_write_data),
        .access_done      (access_done),
        .access_read_data (access_read_data),
        .access_error     (access_error)
    );

    register_bridge_host u_register_bridge_host (
        .clock             (hclk),
        .ahb_reset_n       (bus_reset_n),
        .core_reset_n      (core_reset_bus_n),
        .access_valid      (access_valid),
        .access_address    (access_address),
        .access_write      (access_write),
        .access_write_data (access_write_data),
        .link_ready        (link_ready),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .access_error      (access_error),
        .host_ready        (host_ready),
        .request_toggle    (request_toggle),
        .request_address   (bridge_address),
        .request_write     (bridge_write),
        .request_data      (bridge_data),
        .device_ready      (device_ready),
        .acknowledge_toggle(acknowledge_toggle),
        .response_data     (response_data),
        .response_error    (response_error)
    );

    register_bridge_device u_register_bridge_device (
        .clock              (clk),
        .ahb_reset_n        (bus_reset_core_n),
        .core_reset_n       (core_reset_n),
        .host_ready         (host_ready),
        .request_toggle     (request_toggle),
        .request_address    (bridge_address),
        .request_write      (bridge_write),
        .request_data       (bridge_data),
        .device_ready       (device_ready),
        .acknowledge_toggle (acknowledge_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .register_valid     (register_valid),
        .register_address   (register_address),
        .register_write     (register_write),
        .register_write_data(register_write_data),
        .register_read_data (register_read_data),
        .register_error     (register_error)
    );

    // Control registers
    control_registers u_control_registers (
        .clock             (clk),
        .reset_n           (core_reset_n),
        .scan_enable       (scan_en),
        .request_valid     (register_valid),
        .request_address   (register_address),
        .request_write     (register_write),
        .request_write_data(register_write_data),
        .response_read_data(register_read_data),
        .response_error    (register_error),
        .cells_in_event    (cells_in_event),
        .cells_out_event   (cells_out_event),
        .packets_in_event  (packets_in_event),
        .packets_out_event (packets_out_event),
        .verdict_event     (verdict_event),
        .purged_event      (purged_count),
        .credit_count      (credit_count),
        .overlong_event    (overlong_event),
        .malformed_event   (malformed_event),
        .walk_hop_event    (walk_hop_event),
        .walk_cycle_event  (walk_cycle_event),
        .init_done         (init_done),
        .walk_active       (walk_active),
        .verdict_full      (verdict_full),
        .free_cells        (free_cells),
        .max_cells         (max_cells)
    );

endmodule
