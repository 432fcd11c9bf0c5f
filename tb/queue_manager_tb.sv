// Queue manager testbench

module queue_manager_tb;

  import queue_manager_ref_pkg::*;

  // Bank count of the design
  // Sign-off's build keeps the design's default of 8 banks and must not override its parameters, so the count is
  // passed to the design only when QM_BANKS is defined, as the assertion runs do for 6 and 7 banks.
`ifdef QM_BANKS
  localparam int BANKS = `QM_BANKS;
`else
  localparam int BANKS = 8;
`endif

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MAX_CELLS = 12'h008;
  localparam logic [11:0] CELLS_IN = 12'h010;
  localparam logic [11:0] CELLS_OUT = 12'h014;
  localparam logic [11:0] PACKETS_IN = 12'h018;
  localparam logic [11:0] PACKETS_OUT = 12'h01C;
  localparam logic [11:0] VERDICTS = 12'h020;
  localparam logic [11:0] PACKETS_PURGED = 12'h024;
  localparam logic [11:0] CREDITS = 12'h028;
  localparam logic [11:0] ERRORS_OVERLONG = 12'h02C;
  localparam logic [11:0] ERRORS_MALFORMED = 12'h030;
  localparam logic [11:0] WALK_HOPS = 12'h034;
  localparam logic [11:0] WALK_CYCLES = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h514D_0100;
  localparam int MAX_CELLS_RESET = 288;
  localparam int INIT_CYCLES = 2048;
  localparam int INIT_READY_LIMIT = 2100;

  // Inputs change this long after each edge, so no edge races them
  localparam real DRIVE_NS = 0.1;

  // Clocks and resets
  real clk_period = 1.25;
  real hclk_period = 2.502;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hrst_n = 0;

  // Ports
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  logic         in_valid = 0;
  logic         in_ready;
  logic [255:0] in_data = 0;
  logic [11:0]  in_flow = 0;
  logic [2:0]   in_class = 0;
  logic         in_end = 0;
  logic [7:0]   in_bytes = 0;
  logic         crd_valid;
  logic [11:0]  crd_cells;
  logic         vd_valid = 0;
  logic         vd_ready;
  logic [11:0]  vd_flow = 0;
  logic         eg_valid;
  logic         eg_ready = 0;
  logic [255:0] eg_data;
  logic [11:0]  eg_flow;
  logic [2:0]   eg_class;
  logic         eg_end;
  logic [7:0]   eg_bytes;
  logic         eg_abort;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // Another slave's data phase drives hready while it lasts
  logic other_active = 0;
  logic other_ready = 1;
  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

`ifdef QM_BANKS
  queue_manager #(
    .BANKS (BANKS)
  ) dut (
`else
  queue_manager dut (
`endif
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hrst_n        (hrst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_flow       (in_flow),
    .in_class      (in_class),
    .in_end        (in_end),
    .in_bytes      (in_bytes),
    .crd_valid     (crd_valid),
    .crd_cells     (crd_cells),
    .vd_valid      (vd_valid),
    .vd_ready      (vd_ready),
    .vd_flow       (vd_flow),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_flow       (eg_flow),
    .eg_class      (eg_class),
    .eg_end        (eg_end),
    .eg_bytes      (eg_bytes),
    .eg_abort      (eg_abort),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  queue_manager_ahb_monitor ahb_monitor (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  queue_manager_ref model = new();

  // Run settings
  string test = "workload";
  int seed = 1;
  real hclk_phase = 0.0;
  int capacity = 2048;

  // Progress messages
  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test, text);
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Hold the RTL's assertions off until the power-on reset reaches the logic
  // The reset synchronizers sample rst_n on the clock, so for the first edges a random start state holds both a
  // random internal reset and random pipeline registers, which the assertions must not judge.
  initial begin
    $assertoff;
    #10;
    $asserton;
  end

  // Run hclk 0.08% slow from a random phase, so its edges sweep across clk's
  initial begin
    #0.001;
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // Monitor of the clk-domain ports

  longint cycle = 0;
  bit armed = 0;
  bit clk_in_reset = 1;
  int reset_age = 0;
  longint release_cycle = 0;
  bit awaiting_in_ready = 0;
  bit awaiting_vd_ready = 0;
  bit quiet_after_reset = 0;
  longint in_count = 0;
  longint eg_count = 0;
  longint vd_count = 0;
  longint credit_count = 0;
  longint last_activity = 0;

  // Samples for the drivers, taken at the edge
  bit in_fire = 0;
  bit vd_fire = 0;
  bit in_ready_sample = 0;

  // Egress hold check
  bit held = 0;
  bit verdict_taken = 0;
  logic [255:0] held_data;
  logic [29:0] held_side;

  always @(posedge clk) begin
    cycle++;
    in_fire = in_valid && in_ready;
    vd_fire = vd_valid && vd_ready;
    in_ready_sample = in_ready;

    // Follow rst_n at the port; transfers in the cycles before it acts still count
    if (!rst_n) begin
      if (!clk_in_reset) begin
        clk_in_reset = 1;
        reset_age = 0;
      end
      reset_age++;
      if (reset_age < 5 && armed) begin
        held = 0;
        sample_ports();
      end
      if (reset_age == 5) begin
        model.reset_flush(cycle);
        counters_restart();
        armed = 1;
        held = 0;
      end
      if (reset_age >= 5) begin
        check_low(in_ready, "in_ready", "during rst_n");
        check_low(vd_ready, "vd_ready", "during rst_n");
        check_low(eg_valid, "eg_valid", "during rst_n");
        check_low(crd_valid, "crd_valid", "during rst_n");
      end
    end else begin
      if (clk_in_reset) begin
        clk_in_reset = 0;
        if (reset_age < 5) begin
          model.reset_flush(cycle);
          counters_restart();
          armed = 1;
        end
        release_cycle = cycle;
        awaiting_in_ready = 1;
        awaiting_vd_ready = 1;
        quiet_after_reset = 1;
        held = 0;
        verdict_taken = 0;
      end
      if (armed) sample_ports();
    end
  end

  function automatic void check_low(logic value, string name, string when);
    if (armed && value !== 1'b0) begin
      fail($sformatf("cycle %0d: %s is %b %s", cycle, name, value, when));
    end
  endfunction

  // Feed the model and check the port rules
  function automatic void sample_ports();
    longint since;
    since = cycle - release_cycle;

    // Table initialization after rst_n
    if (awaiting_in_ready && in_ready) begin
      awaiting_in_ready = 0;
      if (since < INIT_CYCLES) fail($sformatf("cycle %0d: in_ready rose %0d cycles after rst_n, before the table initialization", cycle, since));
    end
    if (awaiting_vd_ready && vd_ready) begin
      awaiting_vd_ready = 0;
      if (since < INIT_CYCLES) fail($sformatf("cycle %0d: vd_ready rose %0d cycles after rst_n, before the table initialization", cycle, since));
    end
    if ((awaiting_in_ready || awaiting_vd_ready) && since == INIT_READY_LIMIT + 1) begin
      fail($sformatf("cycle %0d: in_ready %b vd_ready %b still low %0d cycles after rst_n", cycle, in_ready, vd_ready, since));
      awaiting_in_ready = 0;
      awaiting_vd_ready = 0;
    end
    if (quiet_after_reset) begin
      check_low(eg_valid, "eg_valid", "after rst_n with nothing accepted");
      check_low(crd_valid, "crd_valid", "after rst_n with nothing accepted");
      if (in_valid && in_ready) quiet_after_reset = 0;
    end

    // Ingress
    if (in_valid && in_ready) begin
      model.ingress(cycle, in_data, in_flow, in_class, in_end, in_bytes);
      in_count++;
      last_activity = cycle;
    end

    // Verdicts; vd_ready is low in the cycle after each handshake
    if (verdict_taken && vd_ready) fail($sformatf("cycle %0d: vd_ready high in the cycle after a verdict was accepted", cycle));
    verdict_taken = vd_valid && vd_ready;
    model.verdict_port(cycle, vd_valid, vd_flow, vd_ready);
    if (vd_valid && vd_ready) vd_count++;

    // Egress holds its cell until taken
    if (held && (eg_valid !== 1'b1 || eg_data !== held_data || {eg_flow, eg_class, eg_end, eg_bytes, eg_abort} !== held_side)) begin
      fail($sformatf("cycle %0d: egress cell changed or withdrawn while eg_ready was low (eg_valid %b)", cycle, eg_valid));
    end
    held = eg_valid && !eg_ready;
    held_data = eg_data;
    held_side = {eg_flow, eg_class, eg_end, eg_bytes, eg_abort};
    model.egress_port(cycle, eg_valid, eg_ready);
    if (eg_valid && eg_ready) begin
      model.egress(cycle, eg_data, eg_flow, eg_class, eg_end, eg_bytes, eg_abort);
      eg_count++;
      last_activity = cycle;
    end

    // Credits
    if (crd_valid) begin
      model.credit(cycle, crd_cells);
      credit_count += crd_cells;
      last_activity = cycle;
    end
  endfunction

  // Ingress source

  typedef struct {
    int unsigned id;
    int          flow;
    int          cls;
    int          cells;
    int          last_bytes;
    int          bad_cell;
    int          bad_bytes;
    int          gap;
    longint      not_before;
  } packet_spec_t;

  packet_spec_t ingress_queue[$];
  bit ingress_busy = 0;
  int ingress_idle_percent = 0;
  int unsigned next_id = 1;

  function automatic int unsigned send(int flow, int cls, int cells, int last_bytes = 0, int gap = 0,
                                        longint not_before = 0, int bad_cell = -1, int bad_bytes = 0);
    packet_spec_t spec;
    spec.id = next_id++;
    spec.flow = flow;
    spec.cls = cls;
    spec.cells = cells;
    spec.last_bytes = last_bytes ? last_bytes : $urandom_range(32, 1);
    spec.bad_cell = bad_cell;
    spec.bad_bytes = bad_bytes;
    spec.gap = gap;
    spec.not_before = not_before;
    ingress_queue.push_back(spec);
    return spec.id;
  endfunction

  initial begin : ingress_source
    packet_spec_t spec;
    int index;
    int gap;
    bit active;
    active = 0;
    index = 0;
    gap = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_NS);

      // Drop the packet in progress at rst_n
      if (!rst_n) begin
        in_valid = 0;
        active = 0;
        ingress_busy = ingress_queue.size() != 0;
        continue;
      end

      // Step on the handshake
      if (in_valid && in_fire) begin
        index++;
        if (index == spec.cells) active = 0;
      end
      if (in_valid && !in_fire) continue;

      // Drive noise while no cell is offered; the block must ignore it
      in_valid = 0;
      in_data = {8{$urandom}};
      in_flow = $urandom;
      in_class = $urandom;
      in_end = $urandom;
      in_bytes = $urandom;

      // Take the next packet
      if (!active && ingress_queue.size()) begin
        spec = ingress_queue.pop_front();
        active = 1;
        index = 0;
        gap = spec.gap;
      end
      ingress_busy = active || ingress_queue.size() != 0;
      if (!active) continue;
      if (gap > 0) begin
        gap--;
        continue;
      end
      if (index == 0 && cycle + 1 < spec.not_before) continue;
      if (index != 0 && ingress_idle_percent != 0 && $urandom_range(99) < ingress_idle_percent) continue;
      if (index == 0 && ingress_idle_percent != 0 && $urandom_range(99) < ingress_idle_percent) continue;

      // Offer one cell
      in_valid = 1;
      in_data = cell_data(spec.id, index, spec.flow);
      in_flow = (index == 0) ? spec.flow[11:0] : 12'($urandom);
      in_class = (index == 0) ? spec.cls[2:0] : 3'($urandom);
      in_end = (index == spec.cells - 1);
      in_bytes = in_end ? spec.last_bytes[7:0] : 8'd32;
      if (index == spec.bad_cell) in_bytes = spec.bad_bytes[7:0];
    end
  end

  // Verdict source

  // A verdict with a hold of n cycles is withdrawn when n cycles pass without its acceptance. A hold of 0 keeps it
  // presented until it is accepted.
  typedef struct {
    int     flow;
    longint not_before;
    int     hold;
  } verdict_spec_t;

  verdict_spec_t verdict_queue[$];
  bit verdict_busy = 0;
  int verdict_hold_left = 0;
  int unsigned verdicts_withdrawn = 0;

  function automatic void verdict(int flow, longint not_before = 0, int hold = 0);
    verdict_spec_t spec;
    spec.flow = flow;
    spec.not_before = not_before;
    spec.hold = hold;
    verdict_queue.push_back(spec);
  endfunction

  // A verdict queued behind a withdrawn one is presented in the next cycle, which changes vd_flow
  initial begin : verdict_source
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      if (!rst_n) begin
        vd_valid = 0;
        verdict_busy = verdict_queue.size() != 0;
        continue;
      end
      if (vd_valid && !vd_fire) begin
        if (verdict_hold_left == 0) continue;
        verdict_hold_left--;
        if (verdict_hold_left != 0) continue;
        verdicts_withdrawn++;
      end
      vd_valid = 0;
      vd_flow = $urandom;
      verdict_busy = verdict_queue.size() != 0;
      if (verdict_queue.size() && cycle + 1 >= verdict_queue[0].not_before) begin
        verdict_spec_t spec;
        spec = verdict_queue.pop_front();
        vd_valid = 1;
        vd_flow = spec.flow[11:0];
        verdict_hold_left = spec.hold;
        verdict_busy = 1;
      end
    end
  end

  // Egress sink

  int eg_ready_percent = 100;
  bit eg_pattern[$];
  int eg_pattern_index = 0;

  initial begin : egress_sink
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      if (eg_pattern.size()) begin
        eg_ready = eg_pattern[eg_pattern_index % eg_pattern.size()];
        eg_pattern_index++;
      end else begin
        eg_ready = (eg_ready_percent >= 100) || ($urandom_range(99) < eg_ready_percent);
      end
    end
  end

  function automatic void set_eg_ready(int percent);
    eg_pattern.delete();
    eg_ready_percent = percent;
  endfunction

  // Background traffic

  bit traffic_on = 0;
  int traffic_flows[$];
  int traffic_min_cells = 1;
  int traffic_max_cells = 8;
  int traffic_long_percent = 2;
  int traffic_class_change_percent = 20;
  int traffic_malformed_percent = 0;
  int traffic_verdict_per_mille = 0;
  int traffic_burst_percent = 10;
  int traffic_depth = 4;
  int flow_class[int];
  int unsigned malformed_sent = 0;

  function automatic void traffic_pool(int count, int base, int stride);
    traffic_flows.delete();
    for (int i = 0; i < count; i++) traffic_flows.push_back((base + i * stride) & 12'h7FF);
  endfunction

  always @(posedge clk) begin
    if (traffic_on && rst_n) begin
      if (ingress_queue.size() < traffic_depth) random_packet();
      if (traffic_verdict_per_mille != 0 && $urandom_range(999) < traffic_verdict_per_mille && verdict_queue.size() < 6) begin
        int flow;
        flow = traffic_flows[$urandom_range(traffic_flows.size() - 1)];
        verdict(flow);
        if ($urandom_range(99) < traffic_burst_percent) begin
          verdict($urandom_range(99) < 50 ? flow : traffic_flows[$urandom_range(traffic_flows.size() - 1)]);
          verdict(traffic_flows[$urandom_range(traffic_flows.size() - 1)]);
          verdict(traffic_flows[$urandom_range(traffic_flows.size() - 1)]);
          verdict(traffic_flows[$urandom_range(traffic_flows.size() - 1)]);
        end
      end
    end
  end

  // Flows 0x800 and up carry malformed packets and never get a verdict
  function automatic void random_packet();
    int flow;
    int cells;
    if (traffic_malformed_percent != 0 && $urandom_range(99) < traffic_malformed_percent) begin
      malformed_packet(12'h800 + (malformed_sent % 16));
      return;
    end
    flow = traffic_flows[$urandom_range(traffic_flows.size() - 1)];
    if (!flow_class.exists(flow) || $urandom_range(99) < traffic_class_change_percent) flow_class[flow] = $urandom_range(7);
    cells = $urandom_range(traffic_max_cells, traffic_min_cells);
    if ($urandom_range(99) < traffic_long_percent) cells = $urandom_range(64, 20);
    void'(send(flow, flow_class[flow], cells));
  endfunction

  function automatic void malformed_packet(int flow);
    int cells;
    int bad;
    cells = $urandom_range(6, 1);
    bad = $urandom_range(cells - 1);
    malformed_sent++;
    case ($urandom_range(3))
      0: void'(send(flow, 1, cells, 0, 0, 0, bad, 0));
      1: void'(send(flow, 1, cells, 0, 0, 0, bad, $urandom_range(255, 33)));
      2: void'(send(flow, 1, cells + 1, 0, 0, 0, cells - 1, $urandom_range(31, 1)));
      default: void'(send(flow, 1, cells, 0, 0, 0, cells - 1, 0));
    endcase
  endfunction

  // AHB-Lite master

  typedef enum {OURS, OTHER, IDLE_OP, BUSY_OP} ahb_kind_e;

  typedef struct {
    ahb_kind_e   kind;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_wait;
  } ahb_op_t;

  typedef struct {
    bit          done;
    bit          error;
    bit          dropped;
    logic [31:0] rdata;
    realtime     address_time;
    longint      address_cycle;
    realtime     end_time;
    int          waits;
  } ahb_result_t;

  ahb_op_t ahb_ops[$];
  ahb_result_t ahb_results[$];
  event ahb_address_taken;

  // Samples for the master, taken at the edge
  bit h_ready_sample = 1;
  bit h_resp_sample = 0;
  logic [31:0] h_rdata_sample = 0;

  always @(posedge hclk) begin
    h_ready_sample = ahb_hready;
    h_resp_sample = ahb_hresp;
    h_rdata_sample = ahb_hrdata;
  end

  // The master is reset with the slave
  always @(negedge hrst_n) begin
    ahb_bus_idle();
  end

  function automatic void ahb_bus_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = $urandom;
    ahb_haddr = $urandom;
    ahb_hsize = $urandom;
    other_active = 0;
    other_ready = 1;
  endfunction

  function automatic ahb_op_t op(logic [11:0] addr, bit write = 0, logic [31:0] wdata = 0, logic [2:0] size = 3'd2);
    ahb_op_t result;
    result.kind = OURS;
    result.write = write;
    result.addr = addr;
    result.size = size;
    result.wdata = wdata;
    result.other_wait = 0;
    return result;
  endfunction

  function automatic void ahb_drive_address(int index);
    if (index < 0) begin
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = $urandom;
      ahb_haddr = $urandom;
      ahb_hsize = $urandom;
      return;
    end
    ahb_hsel = ahb_ops[index].kind != OTHER;
    ahb_htrans = (ahb_ops[index].kind == IDLE_OP) ? 2'b00 : (ahb_ops[index].kind == BUSY_OP) ? 2'b01 : 2'b10;
    ahb_haddr = ahb_ops[index].addr;
    ahb_hwrite = ahb_ops[index].write;
    ahb_hsize = ahb_ops[index].size;
  endfunction

  // Run ahb_ops as pipelined single transfers; immediate puts the first address on the bus now, not after an edge.
  // One process runs every transfer, so the transfer code is compiled once.
  bit ahb_request = 0;
  bit ahb_immediate = 0;

  task automatic ahb_execute(bit immediate = 0);
    ahb_immediate = immediate;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_request);
      ahb_transfers(ahb_immediate);
      ahb_request = 0;
    end
  end

  task automatic ahb_transfers(bit immediate);
    int address_index;
    int data_index;
    int next;
    int stall;
    int other_left;
    ahb_result_t blank;

    blank.done = 0;
    blank.error = 0;
    blank.dropped = 0;
    blank.rdata = 0;
    blank.address_time = 0;
    blank.address_cycle = -1;
    blank.end_time = 0;
    blank.waits = 0;
    ahb_results.delete();
    foreach (ahb_ops[i]) ahb_results.push_back(blank);
    if (!immediate) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
    if (!hrst_n) begin
      foreach (ahb_results[i]) ahb_results[i].dropped = 1;
      return;
    end
    address_index = 0;
    data_index = -1;
    next = 1;
    stall = 0;
    other_left = 0;
    ahb_drive_address(0);
    while (address_index >= 0 || data_index >= 0) begin
      @(posedge hclk);
      #(DRIVE_NS);

      // Abandon everything at hrst_n
      if (!hrst_n) begin
        for (int i = 0; i < ahb_results.size(); i++) begin
          if (!ahb_results[i].done) ahb_results[i].dropped = 1;
        end
        ahb_bus_idle();
        return;
      end

      // Let another slave's wait states run out
      if (other_active && other_left > 0) begin
        other_left--;
        other_ready = (other_left == 0);
      end

      if (!h_ready_sample) begin
        stall++;
        if (data_index >= 0) ahb_results[data_index].waits++;
        if (stall > 64) begin
          fail($sformatf("AHB transfer to 0x%03h stuck in wait states", ahb_ops[data_index < 0 ? 0 : data_index].addr));
          for (int i = 0; i < ahb_results.size(); i++) begin
            if (!ahb_results[i].done) ahb_results[i].dropped = 1;
          end
          ahb_bus_idle();
          return;
        end
        continue;
      end
      stall = 0;

      // Complete the data phase
      if (data_index >= 0) begin
        ahb_results[data_index].done = 1;
        ahb_results[data_index].error = h_resp_sample;
        ahb_results[data_index].rdata = h_rdata_sample;
        ahb_results[data_index].end_time = $realtime;
      end

      // Move the address phase into its data phase
      data_index = address_index;
      other_active = 0;
      other_ready = 1;
      if (data_index >= 0) begin
        ahb_results[data_index].address_time = $realtime;
        ahb_results[data_index].address_cycle = cycle;
        -> ahb_address_taken;
        if (ahb_ops[data_index].kind == OTHER) begin
          other_active = 1;
          other_left = ahb_ops[data_index].other_wait;
          other_ready = (other_left == 0);
          ahb_hwdata = 32'h0000_03FF;
        end else if (ahb_ops[data_index].kind != OURS) begin
          ahb_results[data_index].done = 1;
          data_index = -1;
        end else if (ahb_ops[data_index].write) begin
          ahb_hwdata = ahb_ops[data_index].wdata;
        end
      end
      address_index = -1;
      if (next < ahb_ops.size()) begin
        address_index = next;
        next++;
      end
      ahb_drive_address(address_index);
    end
    ahb_bus_idle();
  endtask

  // One transfer
  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output bit error, output bit dropped, input bit immediate = 0);
    ahb_ops.delete();
    ahb_ops.push_back(op(addr, write, wdata, size));
    ahb_execute(immediate);
    rdata = ahb_results[0].rdata;
    error = ahb_results[0].error;
    dropped = ahb_results[0].dropped;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit dropped;
    ahb_access(0, addr, 0, 3'd2, value, error, dropped);
    if (error || dropped) fail($sformatf("read of register 0x%03h: %s", addr, error ? "ERROR response" : "dropped"));
    check_waits(addr);
  endtask

  // A mapped word access gets OKAY after 6 to 10 wait states
  function automatic void check_waits(logic [11:0] addr);
    if (!ahb_results[0].error && !ahb_results[0].dropped && (ahb_results[0].waits < 6 || ahb_results[0].waits > 10)) begin
      fail($sformatf("access to register 0x%03h took %0d wait states, not 6 to 10", addr, ahb_results[0].waits));
    end
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit dropped;
    ahb_access(1, addr, value, 3'd2, unused, error, dropped);
    if (error || dropped) fail($sformatf("write of register 0x%03h: %s", addr, error ? "ERROR response" : "dropped"));
    check_waits(addr);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, value, expected, mask));
    end
  endtask

  // Access that must end in ERROR
  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size, string what);
    logic [31:0] value;
    bit error;
    bit dropped;
    ahb_access(write, addr, 32'h0000_0011, size, value, error, dropped);
    if (!error) fail($sformatf("%s: %s of 0x%03h size %0d got OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    if (error && (size != 3'd2 || addr[1:0] != 0) && ahb_results[0].waits != 1) begin
      fail($sformatf("%s: ERROR for 0x%03h size %0d came after %0d wait states, not at once", what, addr, size, ahb_results[0].waits - 1));
    end
    if (error && size == 3'd2 && addr[1:0] == 0 && (ahb_results[0].waits < 7 || ahb_results[0].waits > 11)) begin
      fail($sformatf("%s: ERROR for unmapped 0x%03h came after %0d wait states, not after the crossing", what, addr, ahb_results[0].waits - 1));
    end
  endtask

  // Retry until OKAY, as a master does after reset
  task automatic reg_read_retry(logic [11:0] addr, output logic [31:0] value, input string what);
    bit error;
    bit dropped;
    int tries;
    tries = 0;
    do begin
      ahb_access(0, addr, 0, 3'd2, value, error, dropped);
      tries++;
    end while ((error || dropped) && tries < 12);
    if (error || dropped) fail($sformatf("%s: register 0x%03h still answers ERROR after %0d tries", what, addr, tries));
  endtask

  // Resets

  // Assert rst_n, hrst_n or both for length_ns, from a random phase; hrst_n may follow rst_n by skew_ns
  task automatic pulse_reset(bit clk_side, bit h_side, real length_ns = 10.0, real skew_ns = 0.0);
    #($urandom_range(2000, 200) / 1000.0);
    fork
      if (clk_side) begin
        rst_n = 0;
        #(length_ns);
        rst_n = 1;
      end
      if (h_side) begin
        #(skew_ns);
        hrst_n = 0;
        #(length_ns);
        hrst_n = 1;
      end
    join
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!(rst_n && !clk_in_reset && in_ready_sample)) begin
      tick();
      waited++;
      if (waited > 3 * INIT_CYCLES) begin
        fail("in_ready never rose after rst_n");
        finish_run();
      end
    end
  endtask

  // Waiting

  // Wake after the monitor has taken the edge
  task automatic tick();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_ingress_idle(int limit = 200000, string what = "ingress");
    int waited;
    waited = 0;
    while (ingress_busy || ingress_queue.size() || in_valid) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ingress still busy after %0d cycles (in_ready %b)", what, limit, in_ready));
        return;
      end
    end
  endtask

  task automatic wait_verdicts_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (verdict_busy || verdict_queue.size() || vd_valid) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("verdict %03h still not accepted after %0d cycles", vd_flow, limit));
        return;
      end
    end
  endtask

  task automatic wait_finished(int unsigned id, int limit = 20000);
    int waited;
    waited = 0;
    while (!model.finished(id)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("packet %0d not sent within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_first_cell(int unsigned id, int limit = 20000);
    int waited;
    waited = 0;
    while (!model.known(id)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("first cell of packet %0d not accepted within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_sent_cells(int unsigned id, int cells, int limit = 20000);
    int waited;
    waited = 0;
    while (model.sent_cells(id) < cells && !model.finished(id)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("packet %0d sent only %0d cells in %0d cycles", id, model.sent_cells(id), limit));
        return;
      end
    end
  endtask

  // Counters against the model

  longint counter_base[11];
  longint slack_base[11];
  bit counters_known = 1;

  function automatic longint model_total(int index);
    case (index)
      0: return model.cells_in;
      1: return model.cells_out;
      2: return model.packets_in;
      3: return model.packets_out;
      4: return model.verdict_count;
      5: return model.purged();
      6: return model.credits;
      7: return model.overlong - model.errors_doomed(OVERLONG, 1);
      8: return model.malformed - model.errors_doomed(MALFORMED, 1);
      default: return 0;
    endcase
  endfunction

  // Dropped packets that a verdict met at their bad cell count as purged or as errors
  function automatic longint model_slack(int index);
    case (index)
      5: return model.errors_doomed(OVERLONG, 0) + model.errors_doomed(MALFORMED, 0);
      7: return model.errors_doomed(OVERLONG, 0);
      8: return model.errors_doomed(MALFORMED, 0);
      default: return 0;
    endcase
  endfunction

  function automatic void counters_restart();
    foreach (counter_base[i]) counter_base[i] = 0;
    foreach (slack_base[i]) slack_base[i] = 0;
    counters_known = 1;
  endfunction

  // Clear every counter at rest
  task automatic clear_counters();
    for (int i = 0; i < 11; i++) begin
      reg_write(CELLS_IN + 12'(4 * i), $urandom);
      counter_base[i] = model_total(i);
      slack_base[i] = model_slack(i);
    end
    counters_known = 1;
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    logic [31:0] hops;
    logic [31:0] cycles;
    string names[9] = '{"CELLS_IN", "CELLS_OUT", "PACKETS_IN", "PACKETS_OUT", "VERDICTS", "PACKETS_PURGED", "CREDITS",
                        "ERRORS_OVERLONG", "ERRORS_MALFORMED"};
    longint expected;
    longint slack;
    for (int i = 0; i < 9; i++) begin
      reg_read(CELLS_IN + 12'(4 * i), value);
      expected = model_total(i) - counter_base[i];
      slack = model_slack(i) - slack_base[i];
      if (i == 7 || i == 8) expected -= slack;
      if (counters_known && (value < 32'(expected) || value > 32'(expected + slack))) begin
        if (slack == 0) fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], value, expected));
        else fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, names[i], value, expected, expected + slack));
      end
    end
    reg_read(WALK_HOPS, hops);
    reg_read(WALK_CYCLES, cycles);
    if (cycles != 2 * hops) fail($sformatf("%s: WALK_CYCLES %0d is not two per hop of WALK_HOPS %0d", what, cycles, hops));
  endtask

  // Rest

  // Let everything drain, then check the totals, the free cells and the counters; one process runs every check
  bit rest_request = 0;
  string rest_what;
  bit rest_counters;

  task automatic check_at_rest(string what, bit counters = 1);
    rest_what = what;
    rest_counters = counters;
    rest_request = 1;
    wait (!rest_request);
  endtask

  initial begin : rest_checker
    forever begin
      wait (rest_request);
      rest_check(rest_what, rest_counters);
      rest_request = 0;
    end
  end

  task automatic rest_check(string what, bit counters);
    int saved_percent;
    int quiet;
    int waited;
    longint settled;
    logic [31:0] status;

    wait_ingress_idle(200000, what);
    wait_verdicts_idle();
    saved_percent = eg_ready_percent;
    set_eg_ready(100);
    quiet = 0;
    waited = 0;
    do begin
      tick();
      waited++;
      quiet = (last_activity != cycle) ? quiet + 1 : 0;
      if (waited == 60000) begin
        fail($sformatf("%s: no rest after %0d cycles: %0d cells accepted, %0d sent, %0d credited", what, waited,
                       model.cells_in, model.cells_out, model.credits));
        finish_run();
      end
    end while (quiet < 200);
    settled = cycle;

    // Wait for the walks and the reclaim
    waited = 0;
    do begin
      reg_read(STATUS, status);
      if (status[27:16] == capacity[11:0] && !status[1] && !status[2] && status[0]) break;
      wait_cycles(200);
      waited++;
    end while (waited < 20);
    if (status[27:16] != capacity[11:0]) fail($sformatf("%s: %0d cells free at rest, expected %0d", what, status[27:16], capacity));
    if (status[1]) fail($sformatf("%s: STATUS shows a walk at rest", what));
    if (status[2]) fail($sformatf("%s: STATUS shows the verdict registers full at rest", what));
    if (!status[0]) fail($sformatf("%s: STATUS shows the table initialization not done", what));

    // Judge every packet and the credit total
    model.judge(1);
    if (model.outstanding() != 0) begin
      fail($sformatf("%s: %0d cells accepted, %0d sent and %0d credited; %0d unaccounted", what, model.cells_in,
                     model.cells_out, model.credits, model.outstanding()));
    end

    // Nothing is queued at rest, so every flow's next packet joins its in_class
    if (model.outstanding() == 0 && status[27:16] == capacity[11:0] && !status[1] && last_activity < settled) begin
      model.rest(settled);
    end
    if (counters) check_counters(what);
    note($sformatf("%s at rest: %0d cells in, %0d out, %0d credited, %0d verdicts, %0d purged", what, model.cells_in,
                   model.cells_out, model.credits, model.verdict_count, model.purged()));
    set_eg_ready(saved_percent);
  endtask

  // Rates

  // Two-cell (or cells-long) packets at full rate after a backlog; mix 0 same-parity flows, 1 single class,
  // 2 mixed flows and classes, 3 single flow. Without the backlog the egress stays open, so each packet can leave
  // as soon as it is queued, and the dequeue's reads meet the enqueue's closing stages.
  task automatic rate_window(int mix, int cells, int window, output real in_rate, output real eg_rate,
                             input bit backlog = 1);
    int packets;
    longint in_start;
    longint eg_start;
    int flow;
    packets = (window + 700) / cells + 1;
    set_eg_ready(backlog ? 0 : 100);
    for (int i = 0; i < packets; i++) begin
      case (mix)
        0: flow = 2 * (i % 200) + 2;
        1: flow = $urandom_range(12'h7FF);
        2: flow = $urandom_range(12'h7FF);
        default: flow = 12'h123;
      endcase
      void'(send(flow, mix == 1 ? 3 : mix == 3 ? 4 : flow % 8, cells));
    end
    if (backlog) wait_cycles(200);
    set_eg_ready(100);
    wait_cycles(100);
    in_start = in_count;
    eg_start = eg_count;
    wait_cycles(window);
    in_rate = real'(in_count - in_start) / window;
    eg_rate = real'(eg_count - eg_start) / window;
    wait_ingress_idle();
  endtask

  // Finish

  task automatic finish_run();
    if (failures == 0) begin
      note($sformatf("all checks passed after %0d clk cycles", cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test, failures);
    end
    $finish;
  endtask

  // Clock periods
  // A build without the 1 ns time unit rounds the half-period delays, and every check that converts time into
  // cycles would then be wrong, so measure both clocks against the periods that the bench computes with.
  task automatic check_clocks();
    realtime start;
    longint clk_start;
    longint hclk_start;
    real clk_measured;
    real hclk_expected;
    tick();
    start = $realtime;
    clk_start = cycle;
    hclk_start = ahb_monitor.hcycle;
    wait_cycles(400);
    clk_measured = ($realtime - start) / (cycle - clk_start);
    hclk_expected = ($realtime - start) / hclk_period;
    note($sformatf("clk measured at %0.4f ns, hclk %0d edges in %0.1f ns", clk_measured, ahb_monitor.hcycle - hclk_start,
                   $realtime - start));
    if (clk_measured < 0.999 * clk_period || clk_measured > 1.001 * clk_period) begin
      fail($sformatf("clk runs at %0.4f ns, not %0.4f ns", clk_measured, clk_period));
    end
    if (ahb_monitor.hcycle - hclk_start < hclk_expected - 1.0 || ahb_monitor.hcycle - hclk_start > hclk_expected + 1.0) begin
      fail($sformatf("hclk made %0d edges in %0.1f ns, not %0.1f", ahb_monitor.hcycle - hclk_start, $realtime - start,
                     hclk_expected));
    end
  endtask

  `include "queue_manager_tests.svh"

  // Main

  initial begin : main
    logic [31:0] status;
    real watchdog_us;
    string run_tests;
    int comma;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = test;
    void'($value$plusargs("failure_limit=%d", failure_limit));
    model.trace = $test$plusargs("trace");
    hclk_phase = $urandom_range(2400, 0) / 1000.0;
    note($sformatf("seed %0d, clk %0.3f ns, hclk %0.3f ns from %0.3f ns", seed, clk_period, hclk_period, hclk_phase));

    // Watchdog
    watchdog_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not finish in %0.0f us of simulated time", watchdog_us));
        finish_run();
      end
    join_none

    // Power-on reset of both domains
    rst_n = 0;
    hrst_n = 0;
    #20;
    rst_n = 1;
    hrst_n = 1;
    ahb_monitor.armed = 1;
    wait_init();
    reg_read_retry(STATUS, status, "after power-on reset");
    capacity = status[27:16];
    if (capacity != 256 * BANKS) begin
      fail($sformatf("STATUS shows %0d free cells after reset, not 256 for each of %0d banks", capacity, BANKS));
      capacity = 256 * BANKS;
    end
    model.capacity = capacity;
    note($sformatf("table initialized at cycle %0d, %0d cells free in %0d banks", cycle, capacity, BANKS));
    check_clocks();

    // A run names one test, or several separated by commas
    run_tests = test;
    if (run_tests.len() == 0) fail("no test named in +test");
    while (run_tests.len() != 0) begin
      comma = 0;
      while (comma < run_tests.len() && run_tests[comma] != ",") comma++;
      test = run_tests.substr(0, comma - 1);
      run_tests = (comma < run_tests.len()) ? run_tests.substr(comma + 1, run_tests.len() - 1) : "";
      test_name = test;
      case (test)
        "workload": test_workload();
        "random": test_random();
        "buffer": test_buffer();
        "upper_heads": test_upper_heads();
        "registers": test_registers();
        "resets": test_resets();
        "reset_events": test_reset_events();
        "crossing": test_crossing();
        "review_a": test_review_a();
        "review_b": test_review_b();
        "cases": test_cases();
        "ingress_rate": test_ingress_rate();
        "withdrawn_verdict": test_withdrawn_verdict();
        "priority_burst": test_priority_burst();
        "one_cell_rate": test_one_cell_rate();
        "one_cell_backlog": test_one_cell_backlog();
        "priority_one_cell": test_priority_one_cell();
        "priority_shared_macro": test_priority_shared_macro();
        default: fail($sformatf("no test named %s", test));
      endcase
    end
    finish_run();
  end

endmodule
