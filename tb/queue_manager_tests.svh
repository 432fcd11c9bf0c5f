// Queue manager test scenarios

  // Workload: throughput, walk rate and verdict latency, and the activity for power

  task automatic test_workload();
    string names[4] = '{"same-parity flows", "single class", "mixed flows and classes", "single flow"};
    real in_rate;
    real eg_rate;
    real worst_in;
    real worst_eg;
    real per_hop;
    logic [31:0] hops;
    logic [31:0] cycles;
    longint in_start;
    longint eg_start;
    longint walk_start;

    // Two-cell packets at full rate
    worst_in = 9.0;
    worst_eg = 9.0;
    for (int mix = 0; mix < 4; mix++) begin
      rate_window(mix, 2, 2000, in_rate, eg_rate);
      note($sformatf("two-cell packets, %s: %0.4f cells in and %0.4f cells out per cycle", names[mix], in_rate, eg_rate));
      if (in_rate < worst_in) worst_in = in_rate;
      if (eg_rate < worst_eg) worst_eg = eg_rate;
    end
    check_at_rest("throughput");

    // Long chain walked under two-cell traffic
    note("walk of a long chain under two-cell traffic");
    reg_write(WALK_HOPS, 0);
    reg_write(WALK_CYCLES, 0);
    set_eg_ready(0);
    for (int i = 0; i < 240; i++) begin
      void'(send(12'h155, 0, 2));
      void'(send(12'h200 + 2 * (i % 50), $urandom_range(7, 1), 2));
    end
    wait_ingress_idle();
    traffic_pool(64, 12'h200, 2);
    traffic_min_cells = 2;
    traffic_max_cells = 2;
    traffic_long_percent = 0;
    traffic_class_change_percent = 0;
    traffic_depth = 8;
    foreach (traffic_flows[i]) flow_class[traffic_flows[i]] = $urandom_range(7, 1);
    traffic_on = 1;
    set_eg_ready(100);
    wait_cycles(100);
    in_start = in_count;
    eg_start = eg_count;
    walk_start = cycle;
    verdict(12'h155);
    wait_verdicts_idle();
    wait_cycles(600);
    note($sformatf("during the walk: %0.3f cells in and %0.3f cells out per cycle (contended)",
                   real'(in_count - in_start) / (cycle - walk_start), real'(eg_count - eg_start) / (cycle - walk_start)));
    traffic_on = 0;
    check_at_rest("walk under traffic");
    reg_read(WALK_HOPS, hops);
    reg_read(WALK_CYCLES, cycles);
    note($sformatf("walk: WALK_HOPS %0d, WALK_CYCLES %0d", hops, cycles));
    if (hops < 200 || hops > 241) fail($sformatf("walk of a 240-packet chain made %0d hops", hops));
    per_hop = hops ? real'(cycles) / hops : 99.0;

    // Verdicts racing two-cell to four-cell traffic
    note("verdicts racing traffic at full rate");
    traffic_pool(12, 12'h040, 5);
    traffic_min_cells = 2;
    traffic_max_cells = 4;
    traffic_class_change_percent = 10;
    traffic_verdict_per_mille = 15;
    traffic_burst_percent = 5;
    traffic_on = 1;
    wait_cycles(4000);
    traffic_on = 0;
    traffic_verdict_per_mille = 0;
    check_at_rest("verdict race");

    $display("FIGURE ingress_cells_per_cycle %0.4f", worst_in);
    $display("FIGURE egress_cells_per_cycle %0.4f", worst_eg);
    $display("FIGURE walk_cycles_per_hop %0.4f", per_hop);
    $display("FIGURE verdict_cycles %0d", model.worst_latency);
    if (worst_in < 1.0) fail($sformatf("ingress rate %0.4f cells per cycle, below 1.0", worst_in));
    if (worst_eg < 1.0) fail($sformatf("egress rate %0.4f cells per cycle, below 1.0", worst_eg));
    if (per_hop > 2.0) fail($sformatf("walk took %0.3f cycles per hop, above 2.0", per_hop));
    if (model.worst_latency > 4) fail($sformatf("verdict latency %0d cycles, above 4", model.worst_latency));
  endtask

  // Random traffic with verdicts racing enqueue and dequeue, under random backpressure

  task automatic test_random();
    int ready_choices[6] = '{100, 95, 80, 50, 25, 0};
    int segments;
    segments = 14;
    traffic_pool(20, 12'h010 + seed, 7);
    traffic_flows.push_back(12'h002);
    traffic_flows.push_back(12'h004);
    traffic_flows.push_back(12'h006);
    traffic_malformed_percent = 3;
    traffic_class_change_percent = 30;
    traffic_on = 1;
    for (int segment = 0; segment < segments; segment++) begin
      set_eg_ready(ready_choices[$urandom_range(5)]);
      if (seed % 2 == 0 && $urandom_range(1)) set_eg_ready($urandom_range(60, 10));
      ingress_idle_percent = $urandom_range(2) * 15;
      traffic_max_cells = (seed % 2 == 0) ? 16 : 6;
      traffic_long_percent = $urandom_range(6);
      traffic_verdict_per_mille = $urandom_range(30, 2);
      traffic_burst_percent = $urandom_range(30);
      note($sformatf("segment %0d: eg_ready %0d%%, ingress idle %0d%%, %0d verdicts per 1000 cycles", segment,
                     eg_ready_percent, ingress_idle_percent, traffic_verdict_per_mille));
      wait_cycles(1500);
      if (segment == segments / 2) begin
        traffic_on = 0;
        check_at_rest("random traffic, first half");
        traffic_on = 1;
      end
    end
    traffic_on = 0;
    ingress_idle_percent = 0;
    check_at_rest("random traffic");
    note($sformatf("%0d malformed packets, %0d start latencies excused by backpressure, worst verdict latency %0d",
                   malformed_sent, model.excused_starts, model.worst_latency));
  endtask

  // Buffer empty and full, maximum-length and malformed packets

  task automatic test_buffer();
    int unsigned id;
    longint start;
    longint credited;
    longint verdict_cycle;

    // Empty buffer
    note("empty buffer: single packets through an idle queue manager");
    set_eg_ready(100);
    wait_cycles(20);
    if (eg_valid) fail("eg_valid high with nothing accepted");
    for (int cells = 1; cells <= 3; cells++) begin
      start = cycle;
      id = send(12'h021, cells - 1, cells);
      wait_finished(id, 500);
      note($sformatf("%0d-cell packet crossed the empty buffer in %0d cycles", cells, cycle - start));
      wait_cycles(30);
    end

    // Full buffer
    fill_buffer(12'h100, "full buffer");

    // Purge while full
    note("full buffer: a verdict frees cells while eg_ready stays low");
    credited = model.credits;
    verdict(12'h100 + 17);
    verdict(12'h100 + 23);
    wait_verdicts_idle();
    start = model.cells_in;
    wait_cycles(3000);
    note($sformatf("purge returned %0d credits and let %0d more cells in", model.credits - credited, model.cells_in - start));
    if (model.cells_in == start) fail("no cell accepted after a purge freed cells in a full buffer");

    // Purge half of a full buffer, which leaves reclaim-pending heads in every bank and most address groups
    note("full buffer: verdicts on twelve more flows while eg_ready stays low");
    verdict_cycle = cycle;
    credited = model.credits;
    for (int f = 0; f < 12; f++) verdict(12'h100 + 2 * f);
    wait_verdicts_idle();
    wait_cycles(4000);
    check_purge_credited(verdict_cycle, credited, "full buffer, twelve verdicts");
    set_eg_ready(100);
    check_at_rest("full buffer");

    // Every cell is taken again, so no cell was lost by the purges
    fill_buffer(12'h140, "full buffer after the purges");
    set_eg_ready(100);
    check_at_rest("full buffer after the purges");

    // Maximum length
    note("maximum-length packets at MAX_CELLS 288");
    void'(send(12'h030, 2, 288));
    void'(send(12'h030, 2, 289));
    void'(send(12'h031, 5, 288));
    void'(send(12'h031, 5, 300));
    void'(send(12'h031, 5, 3));
    check_at_rest("MAX_CELLS 288");
    note("MAX_CELLS 1024, then 1");
    set_max_cells(1024);
    void'(send(12'h032, 3, 1024));
    void'(send(12'h032, 3, 1025));
    void'(send(12'h033, 3, 1023));
    check_at_rest("MAX_CELLS 1024");
    set_max_cells(1);
    void'(send(12'h034, 1, 1));
    void'(send(12'h034, 1, 2));
    void'(send(12'h034, 1, 1));
    check_at_rest("MAX_CELLS 1");
    set_max_cells(MAX_CELLS_RESET);

    // No end for longer than the buffer
    note("a packet with no end for 3000 cells");
    start = cycle;
    void'(send(12'h035, 0, 3000));
    void'(send(12'h035, 0, 2));
    wait_ingress_idle(4000, "packet with no end");
    note($sformatf("3000-cell packet taken in %0d cycles", cycle - start));
    check_at_rest("overlong packet");

    // Malformed packets
    note("malformed packets");
    void'(send(12'h036, 2, 1, 0, 0, 0, 0, 0));
    void'(send(12'h036, 2, 1, 0, 0, 0, 0, 33));
    void'(send(12'h036, 2, 4, 0, 0, 0, 3, 255));
    void'(send(12'h036, 2, 4, 0, 0, 0, 1, 31));
    void'(send(12'h036, 2, 4, 0, 0, 0, 0, 0));
    void'(send(12'h036, 2, 3, 0, 0, 0, 2, 40));
    void'(send(12'h036, 2, 2));
    void'(send(12'h037, 4, 5, 0, 0, 0, 4, 32));
    void'(send(12'h037, 4, 1, 32));
    void'(send(12'h037, 4, 1, 1));
    check_at_rest("malformed packets");
  endtask

  // Fill the buffer from rest with eg_ready low: it takes every cell, and STATUS then shows none free
  task automatic fill_buffer(int first_flow, string what);
    longint start;
    longint accepted;
    int waited;
    logic [31:0] status;
    note($sformatf("%s: eg_ready low until the ingress stops", what));
    set_eg_ready(0);
    accepted = model.cells_in;
    for (int i = 0; i < (capacity + 400) / 8; i++) void'(send(first_flow + i % 40, i % 8, 8));
    start = cycle;
    waited = 0;
    while (in_ready_sample || cycle - start < 200) begin
      if (in_ready_sample) start = cycle;
      tick();
      waited++;
      if (waited > 20000) break;
    end
    accepted = model.cells_in - accepted;
    reg_read(STATUS, status);
    note($sformatf("%s after %0d cells, STATUS shows %0d free", what, accepted, status[27:16]));
    if (accepted < capacity || accepted > capacity + 16) fail($sformatf("%s: buffer took %0d cells, expected %0d to %0d", what, accepted, capacity, capacity + 16));
    if (status[27:16] != 0) fail($sformatf("%s: STATUS shows %0d cells free with the ingress stopped", what, status[27:16]));
    start = model.cells_in;
    wait_cycles(500);
    if (model.cells_in != start) fail($sformatf("%s: %0d cells accepted into a full buffer", what, model.cells_in - start));
  endtask

  // With eg_ready low, the body cells of every covered packet that has not started are freed and credited; the head
  // cells wait until the dequeue passes them
  task automatic check_purge_credited(longint from, longint credited_before, string what);
    longint covered_cells;
    longint credited_cells;
    int v;
    covered_cells = 0;
    foreach (model.packets[i]) begin
      v = model.covering(model.packets[i]);
      if (model.packets[i].kind == GOOD && model.packets[i].complete && model.packets[i].sent == 0 && v >= 0
          && model.flow_verdicts[model.packets[i].flow][v].accepted >= from) begin
        covered_cells += model.packets[i].data.size() - 1;
      end
    end
    credited_cells = model.credits - credited_before;
    note($sformatf("%s: %0d body cells of covered packets, %0d credited since the verdicts", what, covered_cells, credited_cells));
    if (credited_cells < covered_cells - 3) begin
      fail($sformatf("%s: %0d cells credited with eg_ready low, expected at least %0d of the covered packets' %0d body cells", what,
                     credited_cells, covered_cells - 3, covered_cells));
    end
  endtask

  // Purged heads high in every bank
  // The buffer takes the lowest free address of each bank, so kept packets fill about the lower two thirds of every
  // bank and the purged packets that follow have their head cells above them. A long class-7 packet holds the
  // dequeue while eg_ready is low, so the reclaim alone takes the purged heads, lowest first, and must free every
  // body, those of the last bank included, before the egress opens.
  task automatic test_upper_heads();
    longint verdict_cycle;
    longint credited;
    note("upper heads: purged packets above the kept ones in every bank, with eg_ready low");
    set_eg_ready(0);
    void'(send(12'h7C0, 7, 40));
    for (int i = 0; i < capacity / 12; i++) void'(send(12'h7C1 + i % 8, i % 7, 8));
    wait_ingress_idle();

    // Queue the purged flows above the kept cells
    // Each body has four cells or more, so a body left in use shows beyond the credit check's slack of three cells.
    for (int i = 0; i < 32; i++) void'(send(12'h7D0 + i % 4, i % 7, 5 + i % 4));
    wait_ingress_idle();
    wait_cycles(20);

    // Purge them and let the reclaim work
    verdict_cycle = cycle;
    credited = model.credits;
    for (int f = 0; f < 4; f++) verdict(12'h7D0 + f);
    wait_verdicts_idle();
    wait_cycles(2000);
    check_purge_credited(verdict_cycle, credited, "upper heads");
    set_eg_ready(100);
    check_at_rest("upper heads");
  endtask

  // Write MAX_CELLS at rest and tell the model
  task automatic set_max_cells(int value);
    wait_ingress_idle();
    wait_cycles(8);
    reg_write(MAX_CELLS, value);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, value, "MAX_CELLS write");
    model.max_cells = value;
  endtask

  // Registers over AHB

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] previous[11];

    note("ID and STATUS");
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(ID, 32'h1234_5678);
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(STATUS, 32'hFFFF_FFFF, {4'b0, capacity[11:0], 16'h0001}, "STATUS at rest");
    reg_write(STATUS, 32'h0000_0000);
    reg_expect(STATUS, 32'hFFFF_FFFF, {4'b0, capacity[11:0], 16'h0001}, "STATUS after a write");

    note("MAX_CELLS");
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, MAX_CELLS_RESET, "MAX_CELLS after reset");
    reg_write(MAX_CELLS, 100);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 100, "MAX_CELLS written 100");
    reg_write(MAX_CELLS, 0);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 100, "MAX_CELLS after a write of 0");
    reg_write(MAX_CELLS, 1025);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 100, "MAX_CELLS after a write of 1025");
    reg_write(MAX_CELLS, 32'hFFFF_FFFF);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 100, "MAX_CELLS after a write of all ones");
    reg_write(MAX_CELLS, 1024);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 1024, "MAX_CELLS written 1024");
    reg_write(MAX_CELLS, 1);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 1, "MAX_CELLS written 1");
    reg_write(MAX_CELLS, 4);
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 4, "MAX_CELLS written 4");
    model.max_cells = 4;

    // Traffic that moves every counter
    note("traffic that moves every counter");
    clear_counters();
    set_eg_ready(0);
    void'(send(12'h051, 7, 4));
    for (int i = 0; i < 3; i++) void'(send(12'h052, 0, 3));
    for (int i = 0; i < 5; i++) void'(send(12'h053, 2, 2));
    void'(send(12'h054, 1, 6));
    void'(send(12'h054, 1, 3, 0, 0, 0, 1, 7));
    wait_ingress_idle();
    wait_cycles(20);
    verdict(12'h052);
    wait_verdicts_idle();
    wait_cycles(100);
    set_eg_ready(100);
    check_at_rest("counters");
    reg_expect(WALK_HOPS, 32'hFFFF_FFFF, 3, "WALK_HOPS after a walk of three queued packets");
    reg_expect(WALK_CYCLES, 32'hFFFF_FFFF, 6, "WALK_CYCLES after a walk of three queued packets");
    set_max_cells(MAX_CELLS_RESET);

    // Clear on write, one counter at a time
    note("clear on write");
    for (int i = 0; i < 11; i++) reg_read(CELLS_IN + 12'(4 * i), previous[i]);
    for (int i = 0; i < 11; i++) begin
      reg_write(CELLS_IN + 12'(4 * i), i == 0 ? 32'h0 : i == 1 ? 32'hFFFF_FFFF : 32'(i));
      previous[i] = 0;
      counter_base[i] = model_total(i);
      slack_base[i] = model_slack(i);
      for (int k = 0; k < 11; k++) begin
        reg_read(CELLS_IN + 12'(4 * k), value);
        if (value != previous[k]) fail($sformatf("counter 0x%03h reads %0d after the clear of 0x%03h, expected %0d",
                                               CELLS_IN + 12'(4 * k), value, CELLS_IN + 12'(4 * i), previous[k]));
      end
    end
    for (int i = 0; i < 12; i++) void'(send(12'h055 + i, i % 8, 1 + i % 3));
    check_at_rest("counters after clearing");

    // Error responses
    note("ERROR responses");
    expect_error(0, 12'h00C, 3'd2, "unmapped");
    expect_error(1, 12'h00C, 3'd2, "unmapped");
    expect_error(0, 12'h03C, 3'd2, "unmapped");
    expect_error(0, 12'h040, 3'd2, "unmapped");
    expect_error(1, 12'h7FC, 3'd2, "unmapped");
    expect_error(0, 12'hFFC, 3'd2, "unmapped");
    expect_error(0, 12'h001, 3'd2, "misaligned");
    expect_error(0, 12'h002, 3'd2, "misaligned");
    expect_error(0, 12'h003, 3'd2, "misaligned");
    expect_error(1, 12'h009, 3'd2, "misaligned");
    expect_error(0, MAX_CELLS, 3'd0, "byte size");
    expect_error(1, MAX_CELLS, 3'd0, "byte size");
    expect_error(1, MAX_CELLS, 3'd1, "halfword size");
    expect_error(0, ID, 3'd3, "doubleword size");
    expect_error(1, CELLS_IN, 3'd1, "halfword size");
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, MAX_CELLS_RESET, "MAX_CELLS after refused writes");

    // Transfers that are not for this slave
    note("transfers with hsel low, IDLE and BUSY, and another slave's wait states");
    ahb_ops.delete();
    ahb_ops.push_back(op(MAX_CELLS, 1, 77));
    ahb_ops[0].kind = OTHER;
    ahb_ops[0].other_wait = 3;
    ahb_ops.push_back(op(MAX_CELLS, 1, 55));
    ahb_ops[1].kind = IDLE_OP;
    ahb_ops.push_back(op(MAX_CELLS, 1, 56));
    ahb_ops[2].kind = BUSY_OP;
    ahb_ops.push_back(op(MAX_CELLS, 0));
    ahb_execute();
    if (ahb_results[3].error || ahb_results[3].rdata[10:0] != MAX_CELLS_RESET) begin
      fail($sformatf("MAX_CELLS reads %0d after transfers not addressed to it", ahb_results[3].rdata[10:0]));
    end
    for (int wait_states = 1; wait_states <= 4; wait_states++) begin
      ahb_ops.delete();
      ahb_ops.push_back(op(CELLS_IN, 0));
      ahb_ops[0].kind = OTHER;
      ahb_ops[0].other_wait = wait_states;
      ahb_ops.push_back(op(MAX_CELLS, 1, 200 + wait_states));
      ahb_ops.push_back(op(MAX_CELLS, 0));
      ahb_execute();
      if (ahb_results[1].error || ahb_results[2].error || ahb_results[2].rdata[10:0] != 200 + wait_states) begin
        fail($sformatf("write held %0d cycles by hready low read back %0d, expected %0d", wait_states,
                       ahb_results[2].rdata[10:0], 200 + wait_states));
      end
    end

    // Pipelined transfers, an ERROR among them
    note("pipelined transfers");
    ahb_ops.delete();
    ahb_ops.push_back(op(MAX_CELLS, 1, 50));
    ahb_ops.push_back(op(MAX_CELLS, 0));
    ahb_ops.push_back(op(MAX_CELLS, 1, 60));
    ahb_ops.push_back(op(MAX_CELLS, 0));
    ahb_ops.push_back(op(ID, 0));
    ahb_ops.push_back(op(12'h00C, 0));
    ahb_ops.push_back(op(MAX_CELLS, 0));
    ahb_ops.push_back(op(MAX_CELLS, 1, MAX_CELLS_RESET));
    ahb_ops.push_back(op(STATUS, 0));
    ahb_ops.push_back(op(MAX_CELLS, 0));
    ahb_execute();
    if (ahb_results[1].rdata[10:0] != 50 || ahb_results[3].rdata[10:0] != 60 || ahb_results[4].rdata != ID_VALUE
        || !ahb_results[5].error || ahb_results[6].rdata[10:0] != 60 || ahb_results[9].rdata[10:0] != MAX_CELLS_RESET
        || ahb_results[8].rdata[27:16] != capacity[11:0]) begin
      fail($sformatf("pipelined transfers read %0d %0d 0x%08h %0d 0x%08h %0d, error flag %b",
                     ahb_results[1].rdata[10:0], ahb_results[3].rdata[10:0], ahb_results[4].rdata,
                     ahb_results[6].rdata[10:0], ahb_results[8].rdata, ahb_results[9].rdata[10:0], ahb_results[5].error));
    end
    foreach (ahb_results[i]) begin
      if (i != 5 && ahb_results[i].error) fail($sformatf("pipelined transfer %0d got ERROR", i));
    end

    // STATUS while walks run and the verdict registers are full
    status_during_walks();
    check_at_rest("registers");
  endtask

  // Four long walks fill the verdict registers; the fifth verdict waits
  task automatic status_during_walks();
    logic [31:0] status;
    longint fourth;
    longint fifth;
    longint base;
    note("STATUS during walks, four verdict registers");
    set_eg_ready(0);
    void'(send(12'h060, 7, 64));
    for (int i = 0; i < 60; i++) begin
      for (int f = 0; f < 5; f++) void'(send(12'h061 + f, 0, 1));
    end
    wait_ingress_idle();
    wait_cycles(20);
    base = model.verdicts.size();
    for (int f = 0; f < 5; f++) verdict(12'h061 + f);
    wait_cycles(30);
    reg_read(STATUS, status);
    if (!status[1]) fail("STATUS shows no walk while four chains of 60 packets are walked");
    if (!status[2]) fail("STATUS does not show the verdict registers full with a fifth verdict waiting");
    if (vd_ready) fail("vd_ready high with four long walks outstanding");
    if (status[27:16] > capacity - 358 || status[27:16] < capacity - 364) begin
      fail($sformatf("STATUS shows %0d cells free with 364 cells held", status[27:16]));
    end
    wait_verdicts_idle();
    fourth = model.verdicts[base + 3].accepted;
    fifth = model.verdicts[base + 4].accepted;
    note($sformatf("four verdicts accepted by cycle %0d, the fifth %0d cycles later", fourth, fifth - fourth));
    if (fourth - model.verdicts[base].presented > 16) fail("four verdicts on free registers took more than 16 cycles");
    if (fifth - fourth < 100) fail($sformatf("fifth verdict accepted %0d cycles after the fourth, before a walk of 60 could end", fifth - fourth));
    wait_cycles(600);
    reg_expect(STATUS, 32'h0000_0006, 0, "STATUS after the walks");
    set_eg_ready(100);
  endtask

  // Error counters after a reset at each cycle around a dropped packet
  // rst_n clears every counter, so an error event that the reset meets in flight must not count after it.

  task automatic test_reset_events();
    string kinds[2] = '{"an overlong", "a malformed"};
    longint start;
    if (model.cells_in == 0 && model.verdict_count == 0) check_counters_clear("after the power-on reset");
    traffic_on = 0;
    set_eg_ready(100);
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("rst_n falls in each cycle from 4 before to 14 after %s packet's first cell", kinds[kind]));
      for (int offset = -4; offset <= 14; offset++) begin
        if (kind == 0) set_max_cells(2);
        start = cycle + 20;
        if (kind == 0) void'(send(12'h0C0, 1, 3, 0, 0, start));
        else void'(send(12'h0C1, 1, 1, 0, 0, start, 0, 0));
        while (cycle < start + offset) tick();
        #(clk_period * 0.4);
        rst_n = 0;
        #(10.0);
        rst_n = 1;
        wait_init();
        wait_ingress_idle();
        check_counters_clear($sformatf("rst_n at %0d cycles from %s packet", offset, kinds[kind]));
      end
    end
    check_at_rest("reset events");
  endtask

  // Every counter reads 0
  task automatic check_counters_clear(string what);
    logic [31:0] value;
    for (int i = 0; i < 11; i++) begin
      reg_read(CELLS_IN + 12'(4 * i), value);
      if (value !== 32'd0) fail($sformatf("%s: counter 0x%03h reads %0d, not 0", what, CELLS_IN + 12'(4 * i), value));
    end
  endtask

  // Resets alone and together, in mid-traffic

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit error;
    bit dropped;

    traffic_pool(16, 12'h070, 3);
    traffic_verdict_per_mille = 10;
    traffic_malformed_percent = 0;
    set_eg_ready(80);
    traffic_on = 1;
    wait_cycles(1500);

    // rst_n alone
    note("rst_n alone, 10 ns, in mid-traffic");
    reg_write(MAX_CELLS, 200);
    model.max_cells = 200;
    pulse_reset(1, 0);
    first_access_after_reset("rst_n alone");
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, MAX_CELLS_RESET, "MAX_CELLS after rst_n");
    reg_read(STATUS, status);
    if (status[0]) fail("STATUS shows the table initialized right after rst_n");
    wait_init();
    wait_cycles(1500);
    settle_traffic("after rst_n alone");

    // An access while rst_n is low gets ERROR at once
    note("rst_n alone, 40 ns, with an access during it");
    fork
      pulse_reset(1, 0, 40.0);
      begin
        #(18.0);
        ahb_access(0, ID, 0, 3'd2, value, error, dropped);
        if (!error) fail($sformatf("read of ID while rst_n was low gave OKAY 0x%08h", value));
        else if (ahb_results[0].waits != 1) fail($sformatf("ERROR during rst_n came after %0d wait states, not at once", ahb_results[0].waits - 1));
      end
    join
    first_access_after_reset("rst_n alone, 40 ns");
    wait_init();
    wait_cycles(500);

    // hrst_n alone, with an access in flight
    note("hrst_n alone, 10 ns, in mid-traffic and mid-access");
    reg_write(MAX_CELLS, 250);
    model.max_cells = 250;
    fork
      ahb_access(0, CELLS_IN, 0, 3'd2, value, error, dropped);
      begin
        @(ahb_address_taken);
        #(hclk_period * $urandom_range(4, 1));
        pulse_reset(0, 1);
        first_access_after_reset("hrst_n alone");
      end
    join
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, 250, "MAX_CELLS after hrst_n alone");
    wait_cycles(1500);
    settle_traffic("after hrst_n alone");

    // Both together
    note("rst_n and hrst_n together, 10 ns");
    pulse_reset(1, 1);
    first_access_after_reset("rst_n and hrst_n");
    reg_expect(MAX_CELLS, 32'hFFFF_FFFF, MAX_CELLS_RESET, "MAX_CELLS after both resets");
    wait_init();
    wait_cycles(1000);

    // Both, overlapping at an offset
    note("hrst_n 4 ns after rst_n, each 10 ns");
    pulse_reset(1, 1, 10.0, 4.0);
    first_access_after_reset("rst_n then hrst_n");
    wait_init();
    wait_cycles(1000);
    settle_traffic("after both resets");

    // rst_n again during the table initialization
    note("rst_n during the table initialization");
    pulse_reset(1, 0);
    wait_cycles(700);
    pulse_reset(1, 0);
    first_access_after_reset("rst_n during initialization");
    wait_init();
    wait_cycles(800);

    // rst_n during a walk with the buffer backed up
    note("rst_n during a long walk");
    traffic_on = 0;
    wait_ingress_idle();
    set_eg_ready(0);
    for (int i = 0; i < 150; i++) void'(send(12'h0A0, 1, 2));
    wait_ingress_idle();
    verdict(12'h0A0);
    wait_verdicts_idle();
    wait_cycles(40);
    pulse_reset(1, 0);
    set_eg_ready(100);
    first_access_after_reset("rst_n during a walk");
    wait_init();
    traffic_on = 1;
    wait_cycles(800);

    // hrst_n at random phases
    for (int i = 0; i < 6; i++) begin
      note($sformatf("hrst_n alone, pulse %0d", i + 1));
      pulse_reset(0, 1);
      first_access_after_reset("hrst_n alone");
      wait_cycles($urandom_range(200, 20));
    end

    // Both resets in test_mode, mid-traffic
    test_mode_resets();
    traffic_on = 0;
    check_at_rest("resets");
  endtask

  // In test_mode each synchronized reset follows its pin, so the clk ports are reset by the first edge
  task automatic test_mode_resets();
    int waited;
    note("rst_n and hrst_n in test_mode, in mid-traffic");
    set_eg_ready(100);
    wait_cycles(200);

    // Switch test_mode while both resets are high, so no reset glitches
    test_mode = 1;
    wait_cycles(4);

    // Wait for in_ready high, so that the reset is what takes it low
    // A full ingress buffer holds in_ready low in any cycle of this traffic, for example behind a run of verdict
    // intakes or a walk, so the reset waits for a cycle with in_ready high instead of taking a fixed one.
    waited = 0;
    while (in_ready !== 1'b1 && waited < 2000) begin
      tick();
      waited++;
    end
    if (in_ready !== 1'b1) fail($sformatf("in_ready %b for %0d cycles before the reset in test_mode", in_ready, waited));
    else if (waited > 0) note($sformatf("in_ready high after %0d cycles of backpressure, resetting in test_mode", waited));
    #(clk_period * 0.4);
    rst_n = 0;
    hrst_n = 0;

    // One clk edge with the pins low
    tick();
    if (in_ready !== 1'b0 || vd_ready !== 1'b0 || eg_valid !== 1'b0 || crd_valid !== 1'b0) begin
      fail($sformatf("test_mode: one clk edge after rst_n fell, in_ready %b vd_ready %b eg_valid %b crd_valid %b", in_ready,
                     vd_ready, eg_valid, crd_valid));
    end
    #(10.0);
    rst_n = 1;
    hrst_n = 1;
    first_access_after_reset("test_mode");
    wait_init();
    test_mode = 0;
    wait_cycles(800);
  endtask

  // Stop traffic, check at rest, and start again
  task automatic settle_traffic(string what);
    traffic_on = 0;
    check_at_rest(what);
    set_eg_ready(80);
    traffic_on = 1;
  endtask

  // An access in the first hclk cycle after the reset ends: ERROR, or OKAY with the right data
  task automatic first_access_after_reset(string what);
    logic [31:0] value;
    bit error;
    bit dropped;
    ahb_access(0, ID, 0, 3'd2, value, error, dropped, 1);
    if (dropped) fail($sformatf("%s: access in the first cycle after reset was dropped", what));
    else if (!error && value !== ID_VALUE) fail($sformatf("%s: read of ID in the first cycle after reset gave OKAY with 0x%08h", what, value));
    #(hclk_period * 10);
    ahb_access(0, ID, 0, 3'd2, value, error, dropped);
    if (error || dropped || value !== ID_VALUE) begin
      fail($sformatf("%s: read of ID 10 hclk cycles after reset gave %s 0x%08h", what, error ? "ERROR" : "OKAY", value));
    end
  endtask

  // Resets in each cycle of a register crossing

  task automatic test_crossing();
    int span;
    string kinds[3] = '{"rst_n alone", "hrst_n alone", "both resets"};

    // Measure one crossing
    ahb_ops.delete();
    ahb_ops.push_back(op(MAX_CELLS, 1, MAX_CELLS_RESET));
    ahb_execute();
    span = int'((ahb_results[0].end_time - ahb_results[0].address_time) / hclk_period + 0.5);
    note($sformatf("a register write takes %0d hclk cycles from its address phase", span));
    if (span < 1 || span > 40) begin
      fail($sformatf("register write took %0d hclk cycles", span));
      span = 8;
    end

    // rst_n alone also falls up to six hclk cycles before the address phase, so the link can drop as the access issues
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = (kind == 0) ? -6 : 0; offset <= span + 1; offset++) begin
        for (int access = 0; access < 2; access++) begin
          crossing_case(kind, offset, access, kinds[kind]);
        end
      end
    end

    // The design still works after all of that
    note("traffic after the crossing resets");
    wait_init();
    counters_known = 0;
    clear_counters();
    traffic_pool(16, 12'h0C0, 3);
    traffic_verdict_per_mille = 10;
    traffic_on = 1;
    set_eg_ready(90);
    wait_cycles(1500);
    traffic_on = 0;
    check_at_rest("after the crossing resets");
  endtask

  // Results of the forked branches of crossing_case
  // Keep them at module level: Verilator turns fork branches into tasks of their own, and an automatic variable of
  // the calling task written there need not be the one that the task reads after the join.
  logic [31:0] crossing_value;
  bit crossing_error;
  bit crossing_dropped;
  realtime crossing_finish;
  realtime crossing_fall;
  longint crossing_address_cycle;
  longint crossing_settled_cycle;

  // One reset at offset hclk cycles into an access, or -offset cycles before it: access 0 writes, access 1 reads
  task automatic crossing_case(int kind, int offset, int access, string kind_name);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] old_max;
    logic [31:0] new_max;
    bit error;
    bit dropped;
    bit answered;
    longint window_start;
    longint window_end;
    longint base_cycle;
    longint low;
    longint high;
    longint before_count;
    string what;
    string access_names[2] = '{"write", "read"};
    bit stream;

    what = $sformatf("%s at hclk cycle %0d of a %s", kind_name, offset, access_names[access]);
    stream = (kind == 1 && access == 0);

    // Known state: MAX_CELLS, and for hrst_n alone a stream of verdicts that VERDICTS counts
    reg_read_retry(MAX_CELLS, old_max, what);
    new_max = 32'(300 + 8 * offset + kind);
    if (stream) begin
      wait_init();
      reg_write(VERDICTS, 0);
      reg_expect(VERDICTS, 32'hFFFF_FFFF, 0, $sformatf("%s: VERDICTS before the stream", what));
      wait_cycles(8);
      base_cycle = cycle;
      for (int i = 0; i < 60; i++) verdict(12'hFF0);

      // Start the access after ten verdicts, so a clear that lands before it is told from one inside it
      wait_cycles(20);
    end

    // Mark every result as unset, so a branch that did not run is seen
    crossing_value = 32'hDEAD_BEEF;
    crossing_error = 0;
    crossing_dropped = 0;
    crossing_finish = -1.0;
    crossing_fall = -1.0;
    crossing_address_cycle = -1;
    crossing_settled_cycle = -1;

    // Access and reset
    fork
      begin
        if (offset < 0) begin
          wait (crossing_fall >= 0);
          #(hclk_period * (-offset - 1) + $urandom_range(2300, 100) / 1000.0);
        end
        if (access == 0 && stream) ahb_access(1, VERDICTS, 32'h1, 3'd2, crossing_value, crossing_error, crossing_dropped);
        else if (access == 0) ahb_access(1, MAX_CELLS, new_max, 3'd2, crossing_value, crossing_error, crossing_dropped);
        else ahb_access(0, ID, 0, 3'd2, crossing_value, crossing_error, crossing_dropped);
        crossing_finish = $realtime;
      end
      begin
        if (offset >= 0) begin
          @(ahb_address_taken);
          crossing_address_cycle = cycle;
          #(hclk_period * offset + $urandom_range(2300, 100) / 1000.0);
        end
        crossing_fall = $realtime;
        fork
          if (kind != 1) begin
            rst_n = 0;
            #10.0;
            rst_n = 1;
          end
          if (kind != 0) begin
            hrst_n = 0;
            #10.0;
            hrst_n = 1;
          end
          begin
            #(4.0 * hclk_period);
            crossing_settled_cycle = cycle;
          end
        join
      end
    join
    if (offset < 0) crossing_address_cycle = ahb_results[0].address_cycle;
    value = crossing_value;
    error = crossing_error;
    dropped = crossing_dropped;
    answered = !error && !dropped;
    if (crossing_finish < 0 || crossing_fall < 0 || crossing_address_cycle < 0 || crossing_settled_cycle < 0) begin
      fail($sformatf("%s: bench error, the access or the reset branch left no record", what));
    end

    // The access in flight: OKAY only if it ended before the reset could act, else ERROR or dropped with hrst_n
    if (answered && crossing_finish > crossing_fall + 4 * hclk_period) begin
      fail($sformatf("%s: access ended OKAY %0.2f ns after the reset asserted", what, crossing_finish - crossing_fall));
    end
    if (dropped && kind == 0) fail($sformatf("%s: access dropped by rst_n alone; expected an ERROR response", what));
    if (access == 1 && answered && value !== ID_VALUE) fail($sformatf("%s: read of ID gave 0x%08h", what, value));

    // First cycle after the reset, then until OKAY
    ahb_access(0, access == 0 && stream ? VERDICTS : access == 0 ? MAX_CELLS : ID, 0, 3'd2, value, error, dropped, 1);
    if (!error && !dropped && access == 1 && value !== ID_VALUE) fail($sformatf("%s: first read after reset gave 0x%08h", what, value));
    if (!error && !dropped && access == 0 && !stream && kind != 1 && value[10:0] != MAX_CELLS_RESET) begin
      fail($sformatf("%s: first read after reset gave MAX_CELLS %0d", what, value[10:0]));
    end
    reg_read_retry(MAX_CELLS, value, what);

    // rst_n leaves MAX_CELLS at reset, and no write is replayed later
    if (kind != 1) begin
      if (value[10:0] != MAX_CELLS_RESET) fail($sformatf("%s: MAX_CELLS %0d after rst_n, expected %0d", what, value[10:0], MAX_CELLS_RESET));
    end else if (value[10:0] != old_max[10:0]) begin
      fail($sformatf("%s: MAX_CELLS %0d after hrst_n alone, expected %0d", what, value[10:0], old_max[10:0]));
    end
    wait_cycles(60);
    reg_read_retry(MAX_CELLS, expected, what);
    if (expected[10:0] != value[10:0]) fail($sformatf("%s: MAX_CELLS changed from %0d to %0d with no access", what, value[10:0], expected[10:0]));

    // hrst_n alone: the clear took effect once, inside the access, or not at all if the access was dropped
    if (stream) begin
      wait_verdicts_idle();
      wait_cycles(10);
      reg_read_retry(VERDICTS, value, what);
      window_start = crossing_address_cycle - 1;
      window_end = crossing_settled_cycle + 2;
      low = verdicts_since(window_end);
      high = verdicts_since(window_start);
      before_count = verdicts_since(base_cycle);
      if (answered && !(value >= low && value <= high)) begin
        fail($sformatf("%s: VERDICTS %0d after a clear answered OKAY, expected %0d to %0d", what, value, low, high));
      end else if (!(value >= low && value <= high) && value != before_count) begin
        fail($sformatf("%s: VERDICTS %0d, expected %0d to %0d if the clear was done or %0d if not", what, value, low, high,
                       before_count));
      end
    end
  endtask

  function automatic longint verdicts_since(longint from);
    longint count = 0;
    foreach (model.verdicts[i]) begin
      if (model.verdicts[i].accepted >= from) count++;
    end
    return count;
  endfunction

  // Design review findings 1 to 6

  task automatic test_review_a();
    review_1();
    review_2();
    review_3();
    review_4();
    review_5();
    review_6();
  endtask

  // Finding 1: a walk must stop at a packet that has left, and credit nothing twice
  task automatic review_1();
    int unsigned first;
    int unsigned blocker;
    logic [31:0] hops_before;
    logic [31:0] hops_after;

    note("review finding 1, sequence A: walk from a tail that has left, its cell reused");
    for (int round = 0; round < 6; round++) begin
      set_eg_ready(100);
      first = send(12'h300 + round, 2, 1 + round % 3);
      wait_finished(first);
      wait_cycles(10);
      set_eg_ready(0);
      void'(send(12'h310 + round, 2, 2 + round));
      void'(send(12'h318 + round, 2, 3));
      wait_ingress_idle();
      wait_cycles(10);
      reg_read(WALK_HOPS, hops_before);
      verdict(12'h300 + round);
      wait_verdicts_idle();
      wait_cycles(40);
      reg_read(WALK_HOPS, hops_after);
      if (hops_after - hops_before != 1) begin
        fail($sformatf("review finding 1: walk from a departed tail made %0d descriptor tests, expected 1", hops_after - hops_before));
      end
      for (int i = 0; i < 3; i++) void'(send(12'h320 + round, 3, 4));
      wait_ingress_idle();
      set_eg_ready(100);
    end
    check_at_rest("review finding 1, sequence A");

    note("review finding 1, sequence B: the dequeue drops stale packets that the walk reaches later");
    for (int offset = -24; offset <= 24; offset += 8) begin
      set_eg_ready(0);
      blocker = send(12'h330, 7, 40);
      for (int i = 0; i < 30; i++) void'(send(12'h331, 7, 2));
      for (int i = 0; i < 4; i++) void'(send(12'h332, 7, 2));
      wait_ingress_idle();
      set_eg_ready(100);
      wait_sent_cells(blocker, 16);
      wait_cycles(24 + offset);
      verdict(12'h331);
      wait_verdicts_idle();
    end
    check_at_rest("review finding 1, sequence B");
  endtask

  // Finding 2: an append that meets the dequeue's read of the class's tail
  task automatic review_2();
    note("review finding 2: single class, back-to-back packets at every offset");
    set_eg_ready(100);
    for (int gap = 0; gap <= 10; gap++) begin
      for (int first = 1; first <= 3; first++) begin
        for (int second = 1; second <= 2; second++) begin
          void'(send(12'h340 + gap, 5, first));
          void'(send(12'h350 + first, 5, second, 0, gap));
          wait_ingress_idle();
          wait_cycles(12);
        end
      end
    end
    for (int i = 0; i < 300; i++) void'(send(12'h360 + i % 16, 5, $urandom_range(3, 1), 0, $urandom_range(8)));
    check_at_rest("review finding 2");
  endtask

  // Finding 3: purge many multi-cell packets behind a long packet
  task automatic review_3();
    int unsigned long_packet;
    note("review finding 3: eight 6-cell packets purged behind a 288-cell packet");
    set_eg_ready(100);
    for (int round = 0; round < 3; round++) begin
      long_packet = send(12'h370, 0, 288);
      for (int i = 0; i < 8; i++) void'(send(12'h371, 0, 6));
      for (int i = 0; i < 6; i++) void'(send(12'h372, 0, 3));
      if (round == 0) wait_first_cell(long_packet);
      else wait_sent_cells(long_packet, round == 1 ? 100 : 280);
      verdict(12'h371);
      wait_ingress_idle();
      for (int i = 0; i < 80; i++) void'(send(12'h373 + i % 5, i % 8, $urandom_range(6, 1)));
      wait_ingress_idle();
    end
    check_at_rest("review finding 3");
  endtask

  // Finding 4: back-to-back verdicts, each with a long chain
  task automatic review_4();
    note("review finding 4: verdicts on two flows back to back");
    review_4_round(12'h380, 0, 12'h381, 7);
    note("review finding 4: two verdicts on one flow back to back");
    review_4_round(12'h382, 7, 12'h382, 7);
    note("review finding 4: five verdicts back to back, the fifth waiting for a verdict register");
    set_eg_ready(0);
    for (int i = 0; i < 20; i++) begin
      for (int f = 0; f < 4; f++) void'(send(12'h390 + f, f, 2));
      void'(send(12'h394, 7, 2));
    end
    wait_ingress_idle();
    set_eg_ready(100);
    wait_cycles(6);
    for (int f = 0; f <= 4; f++) verdict(12'h390 + f);
    wait_verdicts_idle();
    check_at_rest("review finding 4");
    note($sformatf("review finding 4: worst verdict latency so far %0d cycles", model.worst_latency));
  endtask

  task automatic review_4_round(int flow_a, int class_a, int flow_b, int class_b);
    set_eg_ready(0);
    for (int i = 0; i < 20; i++) void'(send(flow_a, class_a, 2));
    for (int i = 0; i < 20; i++) void'(send(flow_b, class_b, 2));
    wait_ingress_idle();
    set_eg_ready(100);
    wait_cycles(6);
    verdict(flow_a);
    verdict(flow_b);
    wait_verdicts_idle();
    check_at_rest("review finding 4 round");
  endtask

  // Finding 5: one flow, or flows of one flow-table macro, in two-cell packets
  task automatic review_5();
    real in_rate;
    real eg_rate;
    for (int mix = 0; mix < 4; mix += 3) begin
      rate_window(mix, 2, 1000, in_rate, eg_rate);
      note($sformatf("review finding 5: %s two-cell packets, %0.4f in and %0.4f out per cycle",
                     mix == 0 ? "same-parity" : "single-flow", in_rate, eg_rate));
      if (in_rate < 1.0 || eg_rate < 1.0) begin
        fail($sformatf("review finding 5: %0.4f in, %0.4f out per cycle with %s two-cell packets", in_rate, eg_rate,
                       mix == 0 ? "same-parity" : "single-flow"));
      end
    end
    check_at_rest("review finding 5");
  endtask

  // Finding 6: eg_ready patterns; every cell exactly once
  task automatic review_6();
    string patterns[6] = '{"10", "110", "001", "1001101", "01", "11100"};
    note("review finding 6: egress backpressure patterns");
    traffic_pool(16, 12'h3A0, 1);
    traffic_max_cells = 8;
    traffic_long_percent = 3;
    traffic_on = 1;
    foreach (patterns[i]) begin
      eg_pattern.delete();
      for (int k = 0; k < patterns[i].len(); k++) eg_pattern.push_back(patterns[i][k] == "1");
      eg_pattern_index = 0;
      wait_cycles(600);
    end
    set_eg_ready(50);
    wait_cycles(600);
    eg_pattern.delete();
    for (int i = 0; i < 60; i++) eg_pattern.push_back(0);
    for (int i = 0; i < 60; i++) eg_pattern.push_back(1);
    wait_cycles(600);
    traffic_on = 0;
    set_eg_ready(100);
    check_at_rest("review finding 6");
  endtask

  // Design review findings 7 to 12

  task automatic test_review_b();
    review_7();
    review_8();
    review_9();
    review_10();
    review_11();
    review_12();
  endtask

  // Finding 7: a packet with no end, and a byte count out of range
  task automatic review_7();
    longint start;
    note("review finding 7: 3000 cells without an end");
    set_eg_ready(100);
    start = cycle;
    void'(send(12'h400, 3, 3000));
    void'(send(12'h400, 3, 2));
    void'(send(12'h401, 3, 5, 0, 0, 0, 2, 40));
    void'(send(12'h401, 3, 2));
    wait_ingress_idle(3600, "review finding 7");
    note($sformatf("review finding 7: taken in %0d cycles", cycle - start));
    check_at_rest("review finding 7");
  endtask

  // Finding 8: one reset alone and the register bridge's toggles
  task automatic review_8();
    logic [31:0] value;
    longint cleared;
    longint started;
    note("review finding 8: hrst_n alone after an odd and an even number of accesses");
    for (int count = 1; count <= 2; count++) begin
      for (int i = 0; i < 20; i++) verdict(12'h410);
      for (int i = 1; i < count; i++) reg_read(ID, value);
      wait_cycles(10);
      reg_write(VERDICTS, 0);
      cleared = cycle;
      started = ahb_results[0].address_cycle - 1;
      for (int i = 0; i < 40; i++) verdict(12'h410);
      pulse_reset(0, 1);
      first_access_after_reset("review finding 8, hrst_n alone");
      wait_verdicts_idle();
      wait_cycles(10);
      reg_read(VERDICTS, value);
      if (value < verdicts_since(cleared) || value > verdicts_since(started)) begin
        fail($sformatf("review finding 8: VERDICTS %0d after hrst_n, expected %0d to %0d; a clear was replayed",
                       value, verdicts_since(cleared), verdicts_since(started)));
      end
    end
    note("review finding 8: rst_n alone after a write");
    for (int count = 1; count <= 2; count++) begin
      for (int i = 1; i < count; i++) reg_read(ID, value);
      reg_write(MAX_CELLS, 77);
      pulse_reset(1, 0);
      first_access_after_reset("review finding 8, rst_n alone");
      reg_read_retry(MAX_CELLS, value, "review finding 8");
      wait_cycles(40);
      reg_expect(MAX_CELLS, 32'hFFFF_FFFF, MAX_CELLS_RESET, "review finding 8: MAX_CELLS after rst_n alone");
      wait_init();
    end
    counters_known = 0;
    clear_counters();
    check_at_rest("review finding 8");
  endtask

  // Finding 9: walks progress under two-cell traffic; one-cell packets at one every two cycles
  task automatic review_9();
    real in_rate;
    real eg_rate;
    int open_mixes[2] = '{3, 0};
    string open_names[2] = '{"one flow", "same-parity flows"};
    longint base;
    longint start;
    note("review finding 9: walks under two-cell traffic at full rate");
    traffic_pool(32, 12'h420, 1);
    traffic_min_cells = 2;
    traffic_max_cells = 2;
    traffic_long_percent = 0;
    traffic_depth = 8;
    set_eg_ready(0);
    traffic_on = 1;
    wait_cycles(400);
    set_eg_ready(100);
    base = model.verdicts.size();
    start = eg_count;
    for (int i = 0; i < 8; i++) begin
      verdict(12'h420 + 3 * i);
      wait_cycles(50);
    end
    wait_verdicts_idle();
    for (int i = base; i < model.verdicts.size(); i++) begin
      if (model.verdicts[i].accepted - model.verdicts[i].presented > 300) begin
        fail($sformatf("review finding 9: verdict on 0x%03h waited %0d cycles", model.verdicts[i].flow,
                       model.verdicts[i].accepted - model.verdicts[i].presented));
      end
    end
    note($sformatf("review finding 9: %0d cells sent while 8 walks ran", eg_count - start));
    traffic_on = 0;
    check_at_rest("review finding 9, walks");

    note("review finding 9: one-cell packets");
    rate_window(2, 1, 1000, in_rate, eg_rate);
    note($sformatf("review finding 9: one-cell packets, %0.4f in and %0.4f out per cycle", in_rate, eg_rate));
    if (in_rate < 0.499 || eg_rate < 0.499) fail($sformatf("review finding 9: one-cell packets at %0.4f in, %0.4f out per cycle, below one every two cycles", in_rate, eg_rate));
    check_at_rest("review finding 9, one-cell packets");

    // One flow, then flows of one flow-table macro, with the egress open from the start
    // Each packet then starts in the cycle after its queuing, the first cycle in which the next packet of a single
    // flow has the entry of the packet ahead. That packet's descriptor write must not wait for the entry, or it meets
    // the start's descriptor read in every packet.
    foreach (open_mixes[k]) begin
      rate_window(open_mixes[k], 1, 1000, in_rate, eg_rate, 0);
      note($sformatf("review finding 9: one-cell packets of %s with the egress open, %0.4f in and %0.4f out per cycle",
                     open_names[k], in_rate, eg_rate));
      if (in_rate < 0.499 || eg_rate < 0.499) begin
        fail($sformatf("review finding 9: one-cell packets of %s with the egress open at %0.4f in, %0.4f out per cycle, below one every two cycles",
                       open_names[k], in_rate, eg_rate));
      end
      check_at_rest("review finding 9, one-cell packets with the egress open");
    end
  endtask

  // Finding 10: a class change in mid-flow, then enough verdicts to wrap the epoch
  task automatic review_10();
    int unsigned packets[$];
    for (int round = 0; round < 2; round++) begin
      note($sformatf("review finding 10: flow moves from class %0d to %0d, then 18 verdicts", round ? 7 : 0, round ? 0 : 7));
      packets.delete();
      set_eg_ready(0);
      for (int i = 0; i < 30; i++) void'(send(12'h440 + i % 3, round ? 7 : 0, 5));
      packets.push_back(send(12'h450, round ? 7 : 0, 2));
      for (int i = 0; i < 3; i++) packets.push_back(send(12'h450, round ? 0 : 7, 2));
      wait_ingress_idle();
      set_eg_ready(100);
      wait_cycles(20);
      for (int i = 0; i < 18; i++) verdict(12'h450);
      wait_verdicts_idle();
      check_at_rest("review finding 10");
      foreach (packets[i]) begin
        if (model.sent_cells(packets[i]) != 0) fail($sformatf("review finding 10: purged packet %0d was sent", packets[i]));
      end
    end
  endtask

  // Finding 11: credits of a cut packet, and credits due in one cycle
  task automatic review_11();
    int unsigned long_packet;
    note("review finding 11: cut of a long packet beside a walk and stale drops");
    set_eg_ready(100);
    for (int round = 0; round < 6; round++) begin
      long_packet = send(12'h460, 7, 200);
      for (int i = 0; i < 5; i++) void'(send(12'h460, 7, 3));
      for (int i = 0; i < 10; i++) void'(send(12'h461, 0, 3));
      wait_sent_cells(long_packet, 60);
      verdict(12'h460);
      verdict(12'h461, cycle + 2 + round);
      wait_verdicts_idle();
      wait_finished(long_packet);
      if (!model.was_aborted(long_packet)) fail($sformatf("review finding 11: packet %0d was not cut by its verdict", long_packet));
      wait_ingress_idle();
    end
    check_at_rest("review finding 11");
  endtask

  // Finding 12: single-class two-cell packets
  task automatic review_12();
    real in_rate;
    real eg_rate;
    rate_window(1, 2, 1000, in_rate, eg_rate);
    note($sformatf("review finding 12: single-class two-cell packets, %0.4f in and %0.4f out per cycle", in_rate, eg_rate));
    if (in_rate < 1.0 || eg_rate < 1.0) fail($sformatf("review finding 12: %0.4f in, %0.4f out per cycle", in_rate, eg_rate));
    check_at_rest("review finding 12");
  endtask

  // Second review cases 1 to 5

  task automatic test_cases();
    case_1();
    case_2();
    case_3();
    case_4();
    case_5();
    case_6();
    case_7();
    case_8();
    case_10();
    case_11();
    case_12();
    append_pairs();
    model_finding_a();
    model_finding_b();
    model_counterexample();
  endtask

  // Case 1: a verdict at each offset around the queuing of a packet, then a walk of the new chain
  task automatic case_1();
    int unsigned ids[$];
    note("second review case 1: verdict at each cycle around the queuing of a packet");
    for (int offset = -2; offset <= 12; offset++) begin
      set_eg_ready(100);
      ids.delete();
      for (int i = 0; i < 6; i++) begin
        ids.push_back(send(12'h500, 3, 2));
        void'(send(12'h502 + 2 * (i % 3), 3, 2));
      end
      wait_first_cell(ids[3]);
      verdict(12'h500, model.first_accepted(ids[3]) + 1 + offset);
      for (int i = 0; i < 4; i++) void'(send(12'h500, 3, 2));
      wait_ingress_idle();
      wait_verdicts_idle();
      set_eg_ready(0);
      for (int i = 0; i < 6; i++) void'(send(12'h500, 3, 2));
      wait_ingress_idle();
      verdict(12'h500);
      wait_verdicts_idle();
      wait_cycles(60);
      set_eg_ready(100);
    end
    check_at_rest("second review case 1");
  endtask

  // Case 2: a verdict racing the enqueue of its flow's packet
  task automatic case_2();
    longint start;
    int lengths[3] = '{1, 2, 5};
    int flow;
    note("second review case 2: verdict at each cycle around a packet's first cell");
    set_eg_ready(100);
    for (int offset = -3; offset <= 10; offset++) begin
      foreach (lengths[k]) begin
        flow = 12'h510 + (offset + 3) * 3 + k;
        wait_ingress_idle();
        start = cycle + 10;
        void'(send(flow, 2, lengths[k], 0, 0, start));
        void'(send(flow, 2, 2));
        verdict(flow, start + offset);
        wait_ingress_idle();
        wait_verdicts_idle();
        wait_cycles(20);
      end
    end
    check_at_rest("second review case 2");
  endtask

  // Case 3: the walk's bodies are freed and credited while the egress is blocked
  task automatic case_3();
    longint credited;
    logic [31:0] status;
    note("second review case 3: credits flow while the egress is blocked");
    set_eg_ready(0);
    void'(send(12'h560, 7, 40));
    for (int i = 0; i < 10; i++) void'(send(12'h561, 0, 6));
    wait_ingress_idle();
    wait_cycles(20);
    credited = model.credits;
    verdict(12'h561);
    wait_verdicts_idle();
    wait_cycles(400);
    note($sformatf("second review case 3: %0d cells credited with eg_ready low", model.credits - credited));
    if (model.credits - credited < 50) begin
      fail($sformatf("second review case 3: %0d of the 50 body cells credited while eg_ready was low", model.credits - credited));
    end
    reg_read(STATUS, status);
    if (status[27:16] < capacity - 50) fail($sformatf("second review case 3: %0d cells free after the bodies were freed", status[27:16]));
    set_eg_ready(100);
    check_at_rest("second review case 3");
  endtask

  // Case 4: the epoch bump reaches the enqueue's copies of the flow entry
  task automatic case_4();
    int unsigned ids[$];
    note("second review case 4: verdict at each cycle of a same-flow stream");
    for (int offset = 0; offset < 8; offset++) begin
      set_eg_ready(100);
      ids.delete();
      for (int i = 0; i < 12; i++) ids.push_back(send(12'h570, 1, 2));
      wait_first_cell(ids[4]);
      verdict(12'h570, model.first_accepted(ids[4]) + 1 + offset);
      wait_ingress_idle();
      wait_verdicts_idle();
      set_eg_ready(0);
      for (int i = 0; i < 6; i++) void'(send(12'h570, 1, 2));
      wait_ingress_idle();
      verdict(12'h570);
      wait_verdicts_idle();
      wait_cycles(40);
      for (int i = 0; i < 3; i++) void'(send(12'h570, 1, 2));
      wait_ingress_idle();
      set_eg_ready(100);
    end
    check_at_rest("second review case 4");
  endtask

  // Case 5: class choice by the tail of the chain
  task automatic case_5();
    int unsigned first;
    int unsigned second;
    note("second review case 5: a packet joins its queued chain's class");
    set_eg_ready(0);
    void'(send(12'h580, 7, 20));
    first = send(12'h581, 2, 2);
    second = send(12'h581, 6, 2);
    wait_ingress_idle();
    set_eg_ready(100);
    wait_finished(second);
    if (model.egress_class_of(second) != 2) fail($sformatf("second review case 5: packet behind a queued tail left in class %0d, expected 2", model.egress_class_of(second)));

    note("second review case 5: a packet after its chain's tail has left takes in_class");
    first = send(12'h582, 2, 2);
    wait_finished(first);
    wait_cycles(10);
    second = send(12'h582, 6, 2);
    wait_finished(second);
    if (model.egress_class_of(second) != 6) fail($sformatf("second review case 5: packet after a departed tail left in class %0d, expected 6", model.egress_class_of(second)));

    note("second review case 5: the departed tail's head cell reused by another flow");
    for (int round = 0; round < 6; round++) begin
      set_eg_ready(100);
      wait_cycles(20);
      first = send(12'h583 + round, 2, 1 + round % 2);
      wait_finished(first);
      wait_cycles(10);
      set_eg_ready(0);
      void'(send(12'h590 + round, 0, 1 + round / 2));
      void'(send(12'h598 + round, 0, 1));
      second = send(12'h583 + round, 6, 2);
      wait_ingress_idle();
      wait_cycles(10);
      set_eg_ready(100);
      wait_finished(second);
      if (model.egress_class_of(second) != 6) fail($sformatf("second review case 5: packet after a reused tail left in class %0d, expected 6", model.egress_class_of(second)));
    end

    note("second review case 5: a packet after a verdict emptied its chain takes in_class");
    set_eg_ready(0);
    void'(send(12'h5A0, 7, 20));
    void'(send(12'h5A1, 2, 2));
    wait_ingress_idle();
    verdict(12'h5A1);
    wait_verdicts_idle();
    wait_cycles(20);
    second = send(12'h5A1, 6, 2);
    wait_ingress_idle();
    set_eg_ready(100);
    wait_finished(second);
    if (model.egress_class_of(second) != 6) fail($sformatf("second review case 5: packet after a verdict left in class %0d, expected 6", model.egress_class_of(second)));
    check_at_rest("second review case 5");
  endtask

  // Case 6: register accesses with hclk three times slower than its nominal period
  // The request address and data of the bridge are held for the clk side without being sampled again. With a slow
  // hclk the clk side takes the request within one hclk cycle instead of two, so a held bit that moves shows here.
  task automatic case_6();
    real nominal;
    logic [31:0] value;
    bit error;
    bit dropped;
    logic [11:0] offsets[6] = '{ID, STATUS, MAX_CELLS, CELLS_IN, PACKETS_OUT, WALK_CYCLES};
    note("second review case 6: register accesses with a slow hclk");
    nominal = hclk_period;
    hclk_period = 7.5;
    wait_cycles(40);
    for (int round = 0; round < 12; round++) begin
      foreach (offsets[i]) begin
        ahb_access(0, offsets[i], 0, 3'd2, value, error, dropped);
        if (error || dropped) fail($sformatf("second review case 6: read of 0x%03h with a slow hclk: %s", offsets[i], error ? "ERROR" : "dropped"));
        if (offsets[i] == ID && !error && value !== ID_VALUE) fail($sformatf("second review case 6: ID reads 0x%08h with a slow hclk", value));
      end

      // Write MAX_CELLS and read it back
      ahb_access(1, MAX_CELLS, 32'(200 + round), 3'd2, value, error, dropped);
      if (error || dropped) fail("second review case 6: write of MAX_CELLS with a slow hclk not answered OKAY");
      ahb_access(0, MAX_CELLS, 0, 3'd2, value, error, dropped);
      if (error || dropped || value[10:0] != 11'(200 + round)) begin
        fail($sformatf("second review case 6: MAX_CELLS reads 0x%08h after writing %0d with a slow hclk", value, 200 + round));
      end
      #($urandom_range(3000, 100) / 1000.0);
    end

    // Restore the nominal clock and MAX_CELLS
    hclk_period = nominal;
    wait_cycles(40);
    set_max_cells(MAX_CELLS_RESET);
    check_at_rest("second review case 6");
  endtask

  // Case 7: a buffer full of one-cell packets, all purged before the egress opens
  // Every cell is then a queued head that the walker clears, so each queued flag must stay cleared, and the
  // reclaim meets pending heads in every address group of every bank.
  task automatic case_7();
    longint start;
    int waited;
    note("second review case 7: a buffer of one-cell packets, all purged with eg_ready low");
    set_eg_ready(0);
    for (int i = 0; i < capacity + 64; i++) void'(send(12'h700 + i % 16, i % 8, 1));
    start = cycle;
    waited = 0;
    while (in_ready_sample || cycle - start < 200) begin
      if (in_ready_sample) start = cycle;
      tick();
      waited++;
      if (waited > 20000) break;
    end
    for (int f = 0; f < 16; f++) verdict(12'h700 + f);
    wait_verdicts_idle();
    wait_cycles(3000);
    set_eg_ready(100);
    check_at_rest("second review case 7");
  endtask

  // Case 8: a packet is described as another flow of its flag group empties
  // Flows 0x61D and 0x63D share a group of queued-flow flags. The one packet of 0x63D leaves from the middle of
  // class 5 while 0x61D stays queued in class 2 behind the rest of it, so a new packet of 0x61D must join class 2
  // at every offset around that departure.
  task automatic case_8();
    int unsigned ids[$];
    longint open_cycle;
    note("second review case 8: a packet is described as another flow of its flag group empties");
    for (int offset = 20; offset <= 60; offset++) begin
      set_eg_ready(0);
      void'(send(12'h640, 5, 40));
      void'(send(12'h63D, 5, 1));
      void'(send(12'h641, 5, 60));
      void'(send(12'h61D, 2, 2));
      wait_ingress_idle();
      wait_cycles(10);
      open_cycle = cycle + 8;
      ids.push_back(send(12'h61D, 6, 2, 0, 0, open_cycle + offset));
      wait_cycles(8);
      set_eg_ready(100);
      wait_ingress_idle();
      wait_finished(ids[ids.size() - 1]);
      wait_cycles(10);
    end
    foreach (ids[i]) begin
      if (model.egress_class_of(ids[i]) != 2) fail($sformatf("second review case 8: packet %0d of flow 0x61D left in class %0d, expected 2", i, model.egress_class_of(ids[i])));
    end
    check_at_rest("second review case 8");
  endtask

  // Case 10: a full buffer whose upper half is purged
  // The buffer takes the lowest free address of each bank, so the kept flow fills the lower address groups and the
  // purged flow the upper ones. Both share a class, so the dequeue waits at the first kept packet, and every
  // reclaim-pending head lies above the lowest groups until the reclaim takes it.
  task automatic case_10();
    longint start;
    longint verdict_cycle;
    longint credited;
    int waited;
    note("second review case 10: a full buffer whose upper address groups are purged");
    set_eg_ready(0);
    for (int i = 0; i < capacity / 16; i++) void'(send(12'h720, 1, 8));
    wait_ingress_idle();
    for (int i = 0; i < (capacity / 2 + 64) / 8; i++) void'(send(12'h722, 1, 8));
    start = cycle;
    waited = 0;
    while (in_ready_sample || cycle - start < 200) begin
      if (in_ready_sample) start = cycle;
      tick();
      waited++;
      if (waited > 20000) break;
    end
    verdict_cycle = cycle;
    credited = model.credits;
    verdict(12'h722);
    wait_verdicts_idle();
    wait_cycles(3000);
    check_purge_credited(verdict_cycle, credited, "second review case 10");
    set_eg_ready(100);
    check_at_rest("second review case 10");
  endtask

  // Case 11: two-cell packets at full rate with a backlog that stays small
  // The egress keeps a queue of about a hundred cells while both ports run at full rate, so the dequeue's reads
  // and the enqueue's flow-table accesses meet in every cycle.
  task automatic case_11();
    longint in_start;
    real in_rate;
    int flow;
    note("second review case 11: two-cell packets at full rate over a small backlog");
    for (int mix = 0; mix < 4; mix++) begin
      set_eg_ready(0);
      for (int i = 0; i < 750; i++) begin
        case (mix)
          0: flow = 2 * (i % 200) + 2;
          1: flow = $urandom_range(12'h7FF);
          2: flow = 12'h123;
          default: flow = 4 * (i % 3) + 12'h300;
        endcase
        void'(send(flow, i % 8, 2));
      end
      wait_cycles(100);
      set_eg_ready(100);
      wait_cycles(100);
      in_start = in_count;
      wait_cycles(1000);
      in_rate = real'(in_count - in_start) / 1000;
      note($sformatf("two-cell packets over a small backlog, mix %0d: %0.4f cells in per cycle", mix, in_rate));
      if (in_rate < 1.0) fail($sformatf("second review case 11: %0.4f cells in per cycle with two-cell packets, mix %0d", in_rate, mix));
      wait_ingress_idle();
      check_at_rest("second review case 11");
    end
  endtask

  // Case 12: the queued flag of every flow decides a class
  // Each flow gets a packet that waits behind the blocked egress and then one of a higher in_class, which must join
  // the waiting packet's class or leave first and break the flow's order. Once both have left, a third packet must
  // take its own in_class. Flows go in groups of 512 so that the waiting packets fit in the buffer.
  // A long packet of a flow outside the group goes first and holds the dequeue inside it. Without it the dequeue
  // would start the group's first packets into the egress places, and the packets behind them could take either class.
  task automatic case_12();
    int unsigned behind[512];
    int unsigned after[512];
    int chain_class[512];
    int later_class[512];
    int flow;
    note("second review case 12: the queued flag of each flow chooses the class");
    for (int first = 0; first < 4096; first += 512) begin
      note($sformatf("second review case 12: flows 0x%03h to 0x%03h", first, first + 511));

      // Queue two packets of each flow behind the blocked egress
      set_eg_ready(0);
      void'(send((first + 512) % 4096, 7, 20));
      for (int i = 0; i < 512; i++) begin
        flow = first + i;
        chain_class[i] = flow % 7;
        later_class[i] = chain_class[i] + 1 + (flow / 7) % (7 - chain_class[i]);
        void'(send(flow, chain_class[i], 1));
      end
      for (int i = 0; i < 512; i++) behind[i] = send(first + i, later_class[i], 1);
      wait_ingress_idle();

      // Send them, then a packet of each flow after its chain has left
      set_eg_ready(100);
      for (int i = 0; i < 512; i++) wait_finished(behind[i]);
      for (int i = 0; i < 512; i++) after[i] = send(first + i, later_class[i], 1);
      wait_ingress_idle();
      for (int i = 0; i < 512; i++) wait_finished(after[i]);

      // Check both class choices of each flow
      for (int i = 0; i < 512; i++) begin
        if (model.egress_class_of(behind[i]) != chain_class[i]) begin
          fail($sformatf("second review case 12: packet behind a queued tail of flow 0x%03h left in class %0d, expected %0d",
                         first + i, model.egress_class_of(behind[i]), chain_class[i]));
        end
        if (model.egress_class_of(after[i]) != later_class[i]) begin
          fail($sformatf("second review case 12: packet after the departed chain of flow 0x%03h left in class %0d, expected %0d",
                         first + i, model.egress_class_of(after[i]), later_class[i]));
        end
      end
    end
    check_at_rest("second review case 12");
  endtask

  // Appends to two class tails of one bank in back-to-back cycles
  // Every class holds a backlog that the egress drains at half rate, so each queuing appends to a class tail. A
  // verdict on an idle flow every fourth cycle holds the queuing for the two cycles of its intake, and the packets
  // that wait behind it are queued in the next two cycles. When both old tails lie in one bank, the second append
  // takes that bank's second append entry, often while the dequeue or the enqueue holds the link macro. The stream
  // is long enough that every bank's second entry is taken several times.
  task automatic append_pairs();
    longint start;
    note("appends in back-to-back cycles behind verdict intakes, with every class backed up");
    set_eg_ready(0);
    for (int i = 0; i < 192; i++) void'(send(12'h6C0 + i % 8, i % 8, 8));
    wait_ingress_idle();
    set_eg_ready(50);
    start = cycle;
    for (int i = 0; i < 3000; i++) void'(send(12'h680 + $urandom_range(31), $urandom_range(7), 1));
    for (int i = 0; i < 1500; i++) verdict(12'hF00 + i % 64, start + 4 + 4 * i);
    wait_ingress_idle();
    wait_verdicts_idle();
    note($sformatf("appends behind verdict intakes: 3000 packets accepted in %0d cycles", cycle - start));
    check_at_rest("appends in back-to-back cycles");
  endtask

  // Protocol model finding A: the epoch bump meets a closing packet of its flow
  // A verdict lands at each cycle around the first cells of a one-flow stream. A packet whose first cell came after
  // the handshake must carry the bumped epoch. With the egress open it is sent whole, even while the verdict register
  // of the old epoch is still valid. Behind a held egress a second verdict's walk must take it, so none of the
  // flow's packets leaves. A packet of another in_class after the second walk then leaves in that class, which it
  // does only if the last-flow register took the second bump.
  task automatic model_finding_a();
    int unsigned ids[$];
    int unsigned blocker;
    int unsigned late;
    longint accepted;
    int flow;
    note("protocol model finding A: a verdict at each cycle of a one-flow stream, the egress open");
    for (int offset = 0; offset < 8; offset++) begin
      for (int cells = 1; cells <= 2; cells++) begin
        flow = 12'h7E0 + 2 * offset + cells - 1;
        set_eg_ready(100);
        ids.delete();
        for (int i = 0; i < 8; i++) ids.push_back(send(flow, 1, cells));
        wait_first_cell(ids[3]);
        verdict(flow, model.first_accepted(ids[3]) + 1 + offset);
        wait_ingress_idle();
        wait_verdicts_idle();
        accepted = model.verdicts[model.verdicts.size() - 1].accepted;
        foreach (ids[i]) begin
          if (model.first_accepted(ids[i]) <= accepted) continue;
          wait_finished(ids[i], 2000);
          if (model.sent_cells(ids[i]) != cells || model.was_aborted(ids[i])) begin
            fail($sformatf("protocol model finding A: packet %0d of flow 0x%03h, first cell %0d cycles after the handshake, sent %0d of %0d cells (eg_abort %b)",
                           ids[i], flow, model.first_accepted(ids[i]) - accepted, model.sent_cells(ids[i]), cells,
                           model.was_aborted(ids[i])));
          end
        end
      end
    end
    check_at_rest("protocol model finding A, egress open");

    note("protocol model finding A: the same behind a held egress, then a second verdict on the flow");
    for (int offset = 0; offset < 8; offset++) begin
      for (int cells = 1; cells <= 3; cells += 2) begin
        flow = 12'h7F0 + 2 * offset + cells / 2;
        set_eg_ready(0);
        ids.delete();
        blocker = send(12'h7D1, 1, 8);
        for (int i = 0; i < 8; i++) ids.push_back(send(flow, 1, cells));
        wait_first_cell(ids[3]);
        verdict(flow, model.first_accepted(ids[3]) + 1 + offset);
        wait_ingress_idle();
        wait_verdicts_idle();
        wait_cycles(20);
        verdict(flow);
        wait_verdicts_idle();
        wait_cycles(60);
        late = send(flow, 4, cells);
        wait_ingress_idle();
        wait_cycles(20);
        set_eg_ready(100);
        wait_finished(blocker, 2000);
        wait_finished(late, 2000);
        foreach (ids[i]) begin
          if (model.sent_cells(ids[i]) != 0) begin
            fail($sformatf("protocol model finding A: packet %0d of flow 0x%03h sent %0d cells after a second verdict",
                           ids[i], flow, model.sent_cells(ids[i])));
          end
        end
        if (model.sent_cells(late) != cells || model.egress_class_of(late) != 4) begin
          fail($sformatf("protocol model finding A: packet %0d of flow 0x%03h after the second walk sent %0d of %0d cells in class %0d, expected class 4",
                         late, flow, model.sent_cells(late), cells, model.egress_class_of(late)));
        end
      end
    end
    check_at_rest("protocol model finding A, second verdict");
  endtask

  // Protocol model finding B: the dequeue passes taken packets while the reclaim still follows their bodies
  // A walk takes two to eight packets of three to six cells that wait at the head of their class behind a held egress.
  // The egress opens as the walk ends, always or every other cycle, so the dequeue skips the taken packets while the
  // reclaim is still at work, and the two meet on one head's reclaim-pending flag at some of these sizes. Ingress at
  // full rate takes the freed head cells again at once, so a head freed before the reclaim read its link word would
  // lead the reclaim into a new packet.
  task automatic model_finding_b();
    string patterns[2] = '{"1", "10"};
    int counts[5] = '{2, 3, 4, 6, 8};
    note("protocol model finding B: the dequeue skips taken packets while the reclaim frees their bodies");
    traffic_pool(8, 12'h6F0, 1);
    traffic_min_cells = 2;
    traffic_max_cells = 3;
    traffic_long_percent = 0;
    traffic_class_change_percent = 0;
    traffic_malformed_percent = 0;
    traffic_verdict_per_mille = 0;
    foreach (traffic_flows[i]) flow_class[traffic_flows[i]] = 0;
    foreach (patterns[k]) begin
      foreach (counts[n]) begin
        for (int cells = 3; cells <= 6; cells++) begin
          set_eg_ready(0);
          void'(send(12'h6E0, 2, 3));
          for (int i = 0; i < counts[n]; i++) void'(send(12'h6E1, 2, cells));
          for (int i = 0; i < 4; i++) void'(send(12'h6E2, 2, 2));
          wait_ingress_idle();
          wait_cycles(10);
          verdict(12'h6E1);
          wait_verdicts_idle();
          traffic_on = 1;
          wait_cycles(2 * counts[n]);
          eg_pattern.delete();
          for (int i = 0; i < patterns[k].len(); i++) eg_pattern.push_back(patterns[k][i] == "1");
          eg_pattern_index = 0;
          wait_cycles(150);
          traffic_on = 0;
          set_eg_ready(100);
          check_at_rest($sformatf("protocol model finding B, %0d packets of %0d cells, egress pattern %s", counts[n], cells,
                                  patterns[k]), 0);
        end
      end
    end
  endtask

  // Messages model counterexample that the RTL cannot reach
  // A packet takes the entry of an older packet of its flow that was dropped before the bump. The older packet is
  // malformed at its first or last cell, or doomed by the verdict. A long malformed packet of another flow ahead of
  // it can keep the reclaim busy, so that it waits in the queue stage. The handshake comes one to seven cycles after
  // its first cell, so the bump meets it in each stage of the enqueue. The next packet's first cell comes one or
  // three cycles after the handshake, with another in_class, and takes its entry from the dropped packet, which by
  // then holds the bumped epoch and an empty chain. With the egress open, or held and opened later, that packet is
  // sent whole in its own in_class. Behind a held egress a second verdict's walk takes it instead.
  task automatic model_counterexample();
    int unsigned blocker;
    int unsigned next;
    longint start;
    int flow;
    int bad_cells[3] = '{0, 2, -1};
    int gaps[2] = '{1, 3};
    int handshakes[4] = '{1, 2, 4, 7};
    string variants[3] = '{"egress open", "egress held", "egress held, second verdict"};
    flow = 12'h900;
    for (int variant = 0; variant < 3; variant++) begin
      note($sformatf("messages model counterexample: the next packet takes the entry of an older packet dropped before the bump, %s",
                     variants[variant]));
      for (int busy = 0; busy < 2; busy++) begin
        foreach (bad_cells[kind]) begin
          foreach (gaps[g]) begin
            foreach (handshakes[k]) begin
              flow++;
              wait_ingress_idle();
              set_eg_ready(variant == 0 ? 100 : 0);
              if (variant != 0) blocker = send(12'h7D0, 3, 8);
              void'(send(flow, 3, 2));
              start = cycle + (busy ? 130 : 20);
              if (busy) begin
                void'(send(12'h7D2, 3, 100, 0, 0, 0, 99, 0));
                void'(send(12'h7D3, 3, 2, 0, 0, 0, 1, 0));
                void'(send(12'h7D4, 3, 2, 0, 0, 0, 1, 0));
              end
              void'(send(flow, 3, 3, 0, 0, start, bad_cells[kind], 0));
              next = send(flow, 6, 2, 0, 0, start + handshakes[k] + gaps[g]);
              verdict(flow, start + handshakes[k]);
              wait_ingress_idle();
              wait_verdicts_idle();
              if (variant == 2) begin
                wait_cycles(20);
                verdict(flow);
                wait_verdicts_idle();
              end
              if (variant != 0) begin
                wait_cycles(busy ? 160 : 60);
                set_eg_ready(100);
                wait_finished(blocker, 2000);
                wait_cycles(40);
              end
              if (variant == 2 && model.sent_cells(next) != 0) begin
                fail($sformatf("messages model counterexample: packet %0d of flow 0x%03h sent %0d cells after a second verdict",
                               next, flow, model.sent_cells(next)));
              end
              if (variant != 2) begin
                wait_finished(next, 2000);
                if (model.sent_cells(next) != 2 || model.was_aborted(next) || model.egress_class_of(next) != 6) begin
                  fail($sformatf("messages model counterexample: packet %0d of flow 0x%03h, first cell after the handshake, sent %0d of 2 cells in class %0d (eg_abort %b), expected class 6",
                                 next, flow, model.sent_cells(next), model.egress_class_of(next), model.was_aborted(next)));
                end
              end
            end
          end
        end
      end
    end
    check_at_rest("messages model counterexample");
  endtask

  // Ingress rate under uncontended traffic
  // A backlog built behind a randomly held egress keeps the egress sending while both ports run, and the buffer never
  // fills. Packets of two cells or more must then find in_ready high in every cycle, and one-cell packets must be
  // taken at one every two cycles. The random hold leaves the enqueue's banks in a random phase against the dequeue's
  // reads, and packets of two or three cells keep moving that phase during the window.
  task automatic test_ingress_rate();
    ingress_window(0, 2, 2, 20000);
    ingress_window(1, 2, 2, 20000);
    ingress_window(1, 2, 3, 20000);
    ingress_window(2, 2, 3, 20000);
    ingress_window(3, 1, 1, 12000);
  endtask

  // One-cell packets of many flows
  // Each window draws 64 random flows and gives every packet a random class. The egress is held low to build the
  // backlog and then stays high, and the count starts 200 cycles later. The first window holds the egress for 300
  // cycles. The later ones hold it for 900 cycles, so that about 450 cells of mixed classes drain while the count
  // runs and the dequeue keeps changing class, and 1,025 cells stay free at 6 banks.
  int rate_flows[64];

  task automatic test_one_cell_rate();
    for (int round = 0; round < 12; round++) begin
      foreach (rate_flows[i]) rate_flows[i] = $urandom_range(12'h7FF);
      ingress_window(4, 1, 1, 4000, round == 0 ? 300 : 900);
    end
  endtask

  // One-cell packets of many flows behind deep backlogs
  // The windows are those of the one-cell rate test, with holds of 900 to 1,000 cycles, so that up to 500 cells of
  // mixed classes wait and 1,025 cells stay free at 6 banks. A lost cycle is rare, and it comes while the dequeue
  // works through the backlog's classes, in the first 2,000 cycles or so after the egress opens, so the test counts
  // 120 windows of 2,000 cycles.
  task automatic test_one_cell_backlog();
    for (int round = 0; round < 120; round++) begin
      foreach (rate_flows[i]) rate_flows[i] = $urandom_range(12'h7FF);
      ingress_window(4, 1, 1, 2000, $urandom_range(1000, 900));
    end
  endtask

  // Mix 0 takes three flows of one parity and a random class for each packet. Mix 1 sends half its packets on one
  // flow in class 0, which holds the backlog, and half on two flows in class 7, whose queue keeps running dry. Mix 2
  // takes four flows of one parity in classes 0, 3, 5 and 7. Mix 3 spreads its packets over sixteen flows, each in a
  // class of its own. Mix 4 takes the 64 flows of rate_flows and a random class for each packet. The flows of mixes 1
  // to 3 keep their classes, so the priority bound applies.
  function automatic void rate_packet(int mix, int shortest, int longest);
    int pick;
    int cells;
    cells = $urandom_range(longest, shortest);
    case (mix)
      0: begin
        pick = $urandom_range(2);
        void'(send(pick == 0 ? 12'h1C4 : pick == 1 ? 12'h1C6 : 12'h1CA, $urandom_range(7), cells, 32));
      end
      1: begin
        if ($urandom_range(1)) void'(send(12'h1D0, 0, cells, 32));
        else void'(send($urandom_range(1) ? 12'h1D2 : 12'h1D6, 7, cells, 32));
      end
      2: begin
        pick = $urandom_range(3);
        void'(send(12'h1D8 + 2 * pick, pick == 0 ? 0 : pick == 1 ? 3 : pick == 2 ? 5 : 7, cells, 32));
      end
      3: begin
        pick = $urandom_range(15);
        void'(send(12'h1E0 + pick, pick % 8, cells, 32));
      end
      default: void'(send(rate_flows[$urandom_range(63)], $urandom_range(7), cells, 32));
    endcase
  endfunction

  // Keep the ingress offering a cell in every cycle
  task automatic rate_cycles(int mix, int shortest, int longest, int count);
    for (int i = 0; i < count; i++) begin
      while (ingress_queue.size() < 4) rate_packet(mix, shortest, longest);
      tick();
    end
  endtask

  // A window with a hold of 0 builds its backlog behind an egress that is ready in half the cycles, for 600 cycles,
  // and starts the count in the next cycle. A hold of n keeps the egress low for n cycles, then high, and starts the
  // count 200 cycles after it rises.
  task automatic ingress_window(int mix, int shortest, int longest, int window, int hold = 0);
    string names[5] = '{"three flows of one parity in random classes", "one flow in class 0 and two flows in class 7",
                        "four flows in classes 0, 3, 5 and 7", "sixteen flows in fixed classes",
                        "64 random flows in random classes"};
    string what;
    int in_low;
    int in_low_pairs;
    bit was_low;
    int eg_idle;
    longint in_low_cycles[$];
    longint in_pair_cycles[$];
    longint window_start;
    longint eg_idle_cycles[$];
    longint in_start;
    longint eg_start;
    longint eg_last;
    longint held;
    longint fewest;
    longint most;
    longint taken;
    longint sent;
    longint deficit;
    longint worst_deficit;
    longint deficit_cycles[$];
    string listed;
    if (shortest == longest) what = $sformatf("ingress rate, %s, %0d-cell packets, %0d banks", names[mix], shortest, BANKS);
    else what = $sformatf("ingress rate, %s, packets of %0d to %0d cells, %0d banks", names[mix], shortest, longest, BANKS);

    // Build the backlog, then open the egress
    note(what);
    if (hold == 0) begin
      set_eg_ready(50);
      rate_cycles(mix, shortest, longest, 600);
      set_eg_ready(100);
      rate_cycles(mix, shortest, longest, 1);
    end else begin
      set_eg_ready(0);
      rate_cycles(mix, shortest, longest, hold);
      set_eg_ready(100);
      rate_cycles(mix, shortest, longest, 200);
    end

    // Count the lost cycles
    window_start = cycle + 1;
    in_low = 0;
    in_low_pairs = 0;
    was_low = 0;
    eg_idle = 0;
    in_start = in_count;
    eg_start = eg_count;
    eg_last = eg_count;
    fewest = model.outstanding();
    most = fewest;
    worst_deficit = 0;
    for (int i = 0; i < window; i++) begin
      rate_cycles(mix, shortest, longest, 1);
      if (!in_ready_sample) begin
        in_low++;
        if (in_low_cycles.size() < 6) in_low_cycles.push_back(cycle);
        if (was_low) begin
          in_low_pairs++;
          if (in_pair_cycles.size() < 6) in_pair_cycles.push_back(i);
        end
      end
      was_low = !in_ready_sample;
      if (eg_count == eg_last) begin
        eg_idle++;
        if (eg_idle_cycles.size() < 6) eg_idle_cycles.push_back(cycle);
      end
      eg_last = eg_count;
      held = model.outstanding();
      if (held < fewest) fewest = held;
      if (held > most) most = held;
      deficit = (i + 1) / 2 - (in_count - in_start);
      if (deficit > worst_deficit) begin
        worst_deficit = deficit;
        if (deficit_cycles.size() < 6) deficit_cycles.push_back(cycle);
      end
    end
    taken = in_count - in_start;
    sent = eg_count - eg_start;
    note($sformatf("%0d cells in and %0d out in %0d cycles (%0.4f and %0.4f per cycle), in_ready low in %0d, in two running %0d times, %0d to %0d cells held",
                   taken, sent, window, real'(taken) / window, real'(sent) / window, in_low, in_low_pairs, fewest, most));

    // Check that the window was uncontended
    if (fewest < 16 || most > capacity - 64) begin
      fail($sformatf("%s: %0d to %0d cells held, so the window was not uncontended", what, fewest, most));
    end

    // Two cells or more, one cell per cycle each way
    if (shortest >= 2 && in_low != 0) begin
      listed = "";
      foreach (in_low_cycles[k]) listed = {listed, $sformatf(" %0d", in_low_cycles[k])};
      fail($sformatf("%s: in_ready low in %0d of %0d cycles, first at cycles%s", what, in_low, window, listed));
    end
    if (shortest >= 2 && eg_idle != 0) begin
      listed = "";
      foreach (eg_idle_cycles[k]) listed = {listed, $sformatf(" %0d", eg_idle_cycles[k])};
      fail($sformatf("%s: no cell sent in %0d of %0d cycles, first at cycles%s", what, eg_idle, window, listed));
    end

    // One-cell packets, one every two cycles
    // One cell of slack covers the phase at which the window starts.
    if (longest == 1 && taken < window / 2 - 1) begin
      listed = "";
      foreach (deficit_cycles[k]) listed = {listed, $sformatf(" %0d", deficit_cycles[k])};
      fail($sformatf("%s: %0d cells taken in %0d cycles, below one every two cycles; the shortfall grew at cycles%s",
                     what, taken, window, listed));
    end
    if (longest == 1 && sent < window / 2 - 1) begin
      fail($sformatf("%s: %0d cells sent in %0d cycles, below one every two cycles", what, sent, window));
    end

    // One-cell packets at one every two cycles leave in_ready low in every other cycle, never in two running
    if (longest == 1 && in_low_pairs != 0) begin
      listed = "";
      foreach (in_pair_cycles[k]) listed = {listed, $sformatf(" %0d", in_pair_cycles[k])};
      fail($sformatf("%s: in_ready low in two cycles running %0d times, the second at window cycles%s (window from cycle %0d)",
                     what, in_low_pairs, listed, window_start));
    end
    wait_ingress_idle();
    check_at_rest(what);
  endtask

  // Withdrawn verdicts
  // A verdict presented in the cycle after an acceptance, while vd_ready is low, is withdrawn in the next cycle,
  // either lowered or changed to an idle flow. It may drop the packet of its flow that the dequeue checks then. The
  // presentation lands at each cycle around the end of a long packet ahead of that packet, so some rounds drop it.
  // The flow has nothing queued afterwards, so its next packet joins its own in_class, and the later packets of
  // other flows whose chains have left join theirs.
  int unsigned withdrawn_target;

  task automatic test_withdrawn_verdict();
    int dropped;
    int rounds;
    dropped = 0;
    rounds = 0;
    for (int style = 0; style < 2; style++) begin
      for (int spread = 0; spread < 2; spread++) begin
        for (int offset = 12; offset <= 22; offset++) begin
          withdrawn_round(style, spread, offset, 12'h436 + 2 * rounds);
          if (model.sent_cells(withdrawn_target) == 0 || model.was_aborted(withdrawn_target)) dropped++;
          rounds++;
        end
      end
    end
    note($sformatf("withdrawn verdicts: the packet under the presentation was dropped or cut in %0d of %0d rounds, %0d verdicts withdrawn",
                   dropped, rounds, verdicts_withdrawn));
  endtask

  task automatic withdrawn_round(int style, int spread, int offset, int flow);
    int unsigned long_packet;
    int unsigned next;
    int unsigned others[40];
    int unsigned later[40];
    longint start;
    string what;
    string styles[2] = '{"lowered", "changed"};
    what = $sformatf("withdrawn verdict, %s at offset %0d", styles[style], offset);
    if (spread) what = {what, ", 40 other flows"};

    // A long class-7 packet, then the flow's packet in class 2 behind it
    set_eg_ready(100);
    long_packet = send(12'hCA2, 7, 20, 32);
    withdrawn_target = send(flow, 2, 2, 32);
    wait_sent_cells(long_packet, 1);
    start = model.first_transfer_cycle(long_packet);

    // An accepted verdict on an idle flow, then the flow's verdict while vd_ready is low
    verdict(12'hC06, start + offset);
    verdict(flow, 0, 1);
    if (style) verdict(12'hC07);
    wait_verdicts_idle();
    wait_finished(long_packet);
    check_at_rest(what);

    // The flow's next packet, alone or behind one packet of each of 40 flows
    if (spread) begin
      set_eg_ready(0);
      for (int i = 0; i < 40; i++) others[i] = send(12'h340 + i, 1, 1, 32);
    end
    next = send(flow, 6, 1, 32);
    wait_ingress_idle();
    wait_cycles(20);
    set_eg_ready(100);
    wait_finished(next);
    if (model.egress_class_of(next) != 6) begin
      fail($sformatf("%s: packet %0d of flow 0x%03h left in class %0d, expected its in_class 6 (the packet under the presentation sent %0d cells)",
                     what, next, flow, model.egress_class_of(next), model.sent_cells(withdrawn_target)));
    end

    // A later packet of each of the 40 flows, whose chains have left
    if (spread) begin
      for (int i = 0; i < 40; i++) wait_finished(others[i]);
      wait_cycles(20);
      for (int i = 0; i < 40; i++) later[i] = send(12'h340 + i, 5, 1, 32);
      wait_ingress_idle();
      for (int i = 0; i < 40; i++) begin
        wait_finished(later[i]);
        if (model.egress_class_of(later[i]) != 5) begin
          fail($sformatf("%s: packet %0d of flow 0x%03h left in class %0d after its chain had left, expected its in_class 5",
                         what, later[i], 12'h340 + i, model.egress_class_of(later[i])));
        end
      end
    end
    check_at_rest(what);
  endtask

  // Priority bound after bursts
  // Each round holds the egress low for 40 cycles while packets of one to three cells in classes 0 to 2 arrive back
  // to back, then keeps it high while a burst of one- to three-cell packets of mixed classes arrives, and ends when
  // everything has left. Flow 0x410 + 16 x class + k always carries that class, so no flow changes its class, and
  // fewer than 100 cells are in use. The priority bound then applies to every packet whose last cell is accepted
  // after the egress opens, and the model's check must judge each of them. The first rounds send one fixed burst,
  // at each delay from 0 to 15 cycles after the egress opens.
  int unsigned burst_packets[$];

  function automatic int priority_flow(int cls, int index, int base = 12'h410);
    return base + 16 * cls + index;
  endfunction

  function automatic int unsigned burst_packet(int flow, int cls, int cells);
    int unsigned id;
    id = send(flow, cls, cells);
    burst_packets.push_back(id);
    return id;
  endfunction

  // Offer packets of classes 0 to 2 back to back for a number of cycles, as burst packets when listed is set
  task automatic priority_background(int cycles, int shortest, int longest, int base, int flows, bit listed);
    int cls;
    int flow;
    int cells;
    for (int i = 0; i < cycles; i++) begin
      while (ingress_queue.size() < 2) begin
        cls = $urandom_range(2);
        flow = priority_flow(cls, $urandom_range(flows - 1), base);
        cells = $urandom_range(longest, shortest);
        if (listed) void'(burst_packet(flow, cls, cells));
        else void'(send(flow, cls, cells));
      end
      tick();
    end
  endtask

  task automatic priority_backlog(int cycles = 40, int longest = 3, int base = 12'h410, int flows = 16);
    set_eg_ready(0);
    priority_background(cycles, 1, longest, base, flows, 0);
    set_eg_ready(100);
  endtask

  task automatic priority_drain(string what);
    int waited;
    wait_ingress_idle(2000, what);
    waited = 0;
    while (model.outstanding() != 0) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: %0d cells still held 2000 cycles after the burst", what, model.outstanding()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic test_priority_burst();
    int unsigned fixed[8];
    int unsigned targets[$];
    longint checked_before;
    longint a;
    int cls;
    string what;
    string listed;

    checked_before = model.priority_checked;
    burst_packets.delete();

    // Fixed burst around a one-cell class-6 packet P of flow 0x478
    for (int delay = 0; delay < 16; delay++) begin
      what = $sformatf("priority bound, fixed burst %0d cycles after the egress opens", delay);
      priority_backlog();
      wait_cycles(delay);
      fixed[0] = burst_packet(12'h487, 7, 2);
      fixed[1] = burst_packet(12'h429, 1, 1);
      fixed[2] = burst_packet(12'h47A, 6, 1);
      fixed[3] = burst_packet(12'h418, 0, 1);
      fixed[4] = burst_packet(12'h48A, 7, 1);
      fixed[5] = burst_packet(12'h478, 6, 1);
      fixed[6] = burst_packet(12'h417, 0, 1);
      fixed[7] = burst_packet(12'h41A, 0, 3);
      targets.push_back(fixed[5]);
      priority_drain(what);
      a = model.by_id[fixed[5]].last_cycle;
      listed = "";
      foreach (fixed[k]) listed = {listed, $sformatf(" %0d", model.by_id[fixed[k]].last_cycle - a)};
      note($sformatf("%s: P's last cell at cycle a = %0d, its first cell sent at a + %0d; last cells of the burst at a +%s",
                     what, a, model.first_transfer_cycle(fixed[5]) - a, listed));
    end

    // Random bursts of mixed classes and flows
    for (int round = 0; round < 300; round++) begin
      priority_backlog();
      wait_cycles($urandom_range(15));
      repeat ($urandom_range(12, 4)) begin
        cls = $urandom_range(7);
        void'(burst_packet(priority_flow(cls, $urandom_range(15)), cls, $urandom_range(3, 1)));
      end
      priority_drain($sformatf("priority bound, random burst %0d", round));
    end
    check_at_rest("priority bound after bursts");
    void'(priority_judged("priority bound", targets, checked_before));
  endtask

  // Every burst packet above class 0 must have been judged, and none excused
  // Returns the number of burst packets that the model judged against the later starts.
  function automatic int priority_judged(string what, int unsigned targets[$], longint checked_before);
    int judged[string];
    string result;
    string listed;
    foreach (burst_packets[i]) begin
      if (model.egress_class_of(burst_packets[i]) <= 0) continue;
      result = model.priority_result_of(burst_packets[i]);
      if (result == "") result = "not judged";
      judged[result] = judged.exists(result) ? judged[result] + 1 : 1;
      if (result != "checked" && result != "started by a + 11" && result != "missed") begin
        fail($sformatf("%s: %s of a burst was not checked (%s)", what, model.describe(model.by_id[burst_packets[i]]),
                       result));
      end
    end
    foreach (targets[i]) begin
      result = model.priority_result_of(targets[i]);
      if (result != "checked" && result != "started by a + 11" && result != "missed") begin
        fail($sformatf("%s: P of a fixed burst, %s, was not checked (%s)", what, model.describe(model.by_id[targets[i]]),
                       result));
      end
    end
    listed = "";
    foreach (judged[key]) listed = {listed, $sformatf(", %s %0d", key, judged[key])};
    note($sformatf("%s: %0d burst packets, %0d checked against later starts%s", what, burst_packets.size(),
                   model.priority_checked - checked_before, listed));
    return (judged.exists("checked") ? judged["checked"] : 0) + (judged.exists("missed") ? judged["missed"] : 0);
  endfunction

  // Priority bound after bursts of one-cell packets
  // Each round holds the egress low for 60 cycles while packets of one and two cells in classes 0 to 2 arrive back
  // to back, and then opens it. Packets of two and three cells in those classes keep the ingress busy for up to 15
  // more cycles, which leaves the ingress buffer nearly empty. A two-cell packet of class 3 to 7 and 4 to 12
  // one-cell packets of random classes follow, so several one-cell packets are accepted in consecutive cycles. They
  // take the descriptor macro in every second cycle while the dequeue starts packets of the backlog, so the last of
  // them waits longest for its queuing. Six packets of classes 0 to 2 follow the burst. Flow 0xC5C + 16 x class + k,
  // for k from 0 to 3, always carries that class, and fewer than 100 cells are in use, so the priority bound applies
  // to every packet whose last cell is accepted after the egress opens. Every fourth round sends one fixed burst
  // instead, at the delays from 0 to 15 cycles in turn. A miss is rare, so the test runs 6,000 rounds and judges
  // them at rest after every 1,000.
  task automatic test_priority_one_cell();
    int unsigned fixed[7];
    int unsigned targets[$];
    longint checked_before;
    longint a;
    int cls;
    int judged;
    int rounds;
    bit fixed_round;
    string what;
    string listed;

    checked_before = model.priority_checked;
    burst_packets.delete();
    judged = 0;
    rounds = 6000;
    for (int round = 0; round < rounds; round++) begin
      fixed_round = (round % 4 == 0);
      if (fixed_round) what = $sformatf("priority bound, fixed one-cell burst %0d cycles after the egress opens, round %0d",
                                        (round / 4) % 16, round);
      else what = $sformatf("priority bound, one-cell burst %0d", round);

      // Backlog, then two- and three-cell packets with the egress open
      priority_backlog(60, 2, 12'hC5C, 4);
      priority_background(fixed_round ? (round / 4) % 16 : $urandom_range(15), 2, 3, 12'hC5C, 4, 1);

      // Send the fixed burst around a one-cell class-6 packet P of flow 0xCBD, or one-cell packets of random classes
      // behind a two-cell packet
      if (fixed_round) begin
        fixed[0] = burst_packet(12'hC9C, 4, 2);
        fixed[1] = burst_packet(12'hC8F, 3, 1);
        fixed[2] = burst_packet(12'hC9F, 4, 1);
        fixed[3] = burst_packet(12'hC8D, 3, 1);
        fixed[4] = burst_packet(12'hCBD, 6, 1);
        fixed[5] = burst_packet(12'hC7C, 2, 1);
        fixed[6] = burst_packet(12'hCCD, 7, 1);
        targets.push_back(fixed[4]);
      end else begin
        cls = $urandom_range(7, 3);
        void'(burst_packet(priority_flow(cls, $urandom_range(3), 12'hC5C), cls, 2));
        repeat ($urandom_range(12, 4)) begin
          cls = $urandom_range(7);
          void'(burst_packet(priority_flow(cls, $urandom_range(3), 12'hC5C), cls, 1));
        end
      end

      // Low classes after the burst
      repeat (6) begin
        cls = $urandom_range(2);
        void'(burst_packet(priority_flow(cls, $urandom_range(3), 12'hC5C), cls, $urandom_range(3, 1)));
      end
      priority_drain(what);
      if (fixed_round && round < 64) begin
        a = model.by_id[fixed[4]].last_cycle;
        listed = "";
        foreach (fixed[k]) listed = {listed, $sformatf(" %0d", model.by_id[fixed[k]].last_cycle - a)};
        note($sformatf("%s: P's last cell at cycle a = %0d, its first cell sent at a + %0d; last cells of the burst at a +%s",
                       what, a, model.first_transfer_cycle(fixed[4]) - a, listed));
      end

      // Judge every 1,000 rounds at rest
      if (round % 1000 == 999) begin
        what = $sformatf("priority bound, one-cell bursts to round %0d", round);
        check_at_rest(what);
        judged += priority_judged(what, targets, checked_before);
        burst_packets.delete();
        targets.delete();
        checked_before = model.priority_checked;
      end
    end
    note($sformatf("priority bound: %0d packets of one-cell bursts judged against later starts in %0d rounds", judged,
                   rounds));
    if (judged == 0) fail("priority bound: no packet of the one-cell bursts was judged against later starts");
  endtask

  // Priority bound after one-cell bursts on one flow-table macro
  // Each round holds the egress low for 40 cycles while packets of one to three cells in classes 0 to 2 arrive back
  // to back, and then opens it. A two-cell packet of class 3 to 7, 8 to 16 one-cell packets of random classes and
  // twelve packets of classes 0 to 2 follow. Every packet of the round is on a flow of one parity, so that the
  // enqueue's flow-table reads and writes all go to one macro, and the parity alternates between rounds. Flow
  // 0x87C + 16 x class + k, for k from 0 to 15, always carries that class, and fewer than 200 cells are in use, so the
  // priority bound applies to every packet whose last cell is accepted after the egress opens. The first 8 rounds
  // send two fixed bursts instead, behind a backlog on flows 0x87C + 16 x class + k or 0x19C + 16 x class + k for k
  // from 0 to 3, with the egress opening at a different cycle of the burst in each round. About one random burst in
  // 110 at 8 banks, 160 at 6 and 280 at 7 missed the bound on the RTL of commit 67b98a7, so the test runs 4,000
  // rounds and judges them at rest after every 1,000.
  function automatic int shared_flow(int cls, int parity);
    return priority_flow(cls, parity + 2 * $urandom_range(7), 12'h87C);
  endfunction

  task automatic test_priority_shared_macro();
    int unsigned fixed[$];
    int unsigned targets[$];
    longint checked_before;
    longint a;
    longint opened;
    int base;
    int target;
    int parity;
    int cls;
    int behind;
    int judged;
    int rounds;
    string what;
    string listed;

    checked_before = model.priority_checked;
    burst_packets.delete();
    judged = 0;
    rounds = 4000;
    note($sformatf("priority bound: %0d rounds of bursts on flows of one parity, %0d banks", rounds, BANKS));
    for (int round = 0; round < rounds; round++) begin
      parity = round % 2;

      // Fixed burst around a one-cell packet P
      // The odd burst keeps one even flow, 0x8AE, as the traced miss at 8 banks had.
      if (round < 8) begin
        base = parity ? 12'h87C : 12'h19C;
        what = $sformatf("priority bound, fixed burst of flow 0x%03h, egress opening %0d cycles into the backlog's two-cell end",
                         parity ? 12'h8ED : 12'h1CE, round / 2);
        set_eg_ready(0);
        priority_background(40, 1, 3, base, 4, 0);

        // Two two-cell packets end the backlog, so that the egress opens at a known cycle of the ingress
        repeat (2) begin
          cls = $urandom_range(2);
          void'(send(priority_flow(cls, $urandom_range(3), base), cls, 2));
        end
        fixed.delete();
        if (parity) begin
          fixed.push_back(burst_packet(12'h8CF, 5, 2));
          fixed.push_back(burst_packet(12'h8ED, 7, 1));
          fixed.push_back(burst_packet(12'h8AE, 3, 1));
          fixed.push_back(burst_packet(12'h8DD, 6, 1));
          fixed.push_back(burst_packet(12'h88D, 1, 2));
          target = 1;
        end else begin
          fixed.push_back(burst_packet(12'h19C, 0, 2));
          fixed.push_back(burst_packet(12'h1DE, 4, 1));
          fixed.push_back(burst_packet(12'h1FC, 6, 1));
          fixed.push_back(burst_packet(12'h1BE, 2, 1));
          fixed.push_back(burst_packet(12'h1CE, 3, 1));
          fixed.push_back(burst_packet(12'h20E, 7, 1));
          target = 4;
        end
        repeat (6) begin
          cls = $urandom_range(2);
          void'(burst_packet(priority_flow(cls, $urandom_range(3), base), cls, $urandom_range(3, 1)));
        end

        // Open the egress once the ingress has taken the first of the two-cell packets
        behind = 2 + fixed.size() + 6;
        while (ingress_queue.size() >= behind) tick();
        wait_cycles(round / 2);
        set_eg_ready(100);
        priority_drain(what);

        // Show where the burst landed
        targets.push_back(fixed[target]);
        a = model.by_id[fixed[target]].last_cycle;
        opened = a + 1;
        while (opened > a - 100 && model.ready_at(opened - 1)) opened--;
        listed = "";
        foreach (fixed[k]) listed = {listed, $sformatf(" %0d", model.by_id[fixed[k]].last_cycle - a)};
        note($sformatf("%s: egress open from a - %0d, P's last cell at cycle a = %0d and its first cell sent at a + %0d; last cells of the burst at a +%s",
                       what, a - opened, a, model.first_transfer_cycle(fixed[target]) - a, listed));
      end

      // Random backlog and burst behind a two-cell packet
      if (round >= 8) begin
        what = $sformatf("priority bound, burst %0d on %s flows", round, parity ? "odd" : "even");
        set_eg_ready(0);
        for (int i = 0; i < 40; i++) begin
          while (ingress_queue.size() < 2) begin
            cls = $urandom_range(2);
            void'(send(shared_flow(cls, parity), cls, $urandom_range(3, 1)));
          end
          tick();
        end
        set_eg_ready(100);
        wait_cycles($urandom_range(3));
        cls = $urandom_range(7, 3);
        void'(burst_packet(shared_flow(cls, parity), cls, 2));
        repeat ($urandom_range(16, 8)) begin
          cls = $urandom_range(7);
          void'(burst_packet(shared_flow(cls, parity), cls, 1));
        end
        repeat (12) begin
          cls = $urandom_range(2);
          void'(burst_packet(shared_flow(cls, parity), cls, $urandom_range(3, 1)));
        end
        priority_drain(what);
      end

      // Judge every 1,000 rounds at rest
      if (round % 1000 == 999) begin
        what = $sformatf("priority bound, shared-macro bursts to round %0d", round);
        check_at_rest(what);
        judged += priority_judged(what, targets, checked_before);
        burst_packets.delete();
        targets.delete();
        checked_before = model.priority_checked;
      end
    end
    note($sformatf("priority bound: %0d packets of shared-macro bursts judged against later starts in %0d rounds", judged,
                   rounds));
    if (judged == 0) fail("priority bound: no packet of the shared-macro bursts was judged against later starts");
  endtask
