// Queue manager reference model

package queue_manager_ref_pkg;

  // Failure reporting shared by the bench
  int unsigned failures = 0;
  int unsigned failure_limit = 12;
  string test_name = "bench";

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s", test_name, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // Cell content
  // Every cell carries its packet number, its index and its flow, so the egress identifies it, and pseudo-random
  // filler elsewhere, so the data toggles like traffic.
  function automatic logic [255:0] cell_data(int unsigned id, int unsigned index, int unsigned flow);
    logic [63:0] state;
    logic [255:0] data;
    state = {id, index} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int word = 0; word < 4; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      data[word * 64 +: 64] = state;
    end
    data[31:0] = id;
    data[47:32] = index[15:0];
    data[59:48] = flow[11:0];
    return data;
  endfunction

  typedef enum {GOOD, MALFORMED, OVERLONG} packet_kind_e;

  // One packet as accepted at the ingress
  class packet;
    int unsigned id;
    int flow;
    int in_class;
    packet_kind_e kind = GOOD;
    bit closed;
    bit complete;
    logic [255:0] data[$];
    int bytes[$];
    longint first_cycle;
    longint last_cycle;
    longint bad_cycle = -1;
    bit bad_first;
    longint bad_taken = -1;
    int cells_after_bad;
    int flow_position = -1;
    packet previous;
    int class_mask;

    // Egress record
    int sent;
    longint egress_cycles[$];
    longint first_transfer;
    bit ended;
    bit aborted;
    int egress_class = -1;
    bit judged;

    // Outcome of the priority check, empty until it runs
    string priority_result = "";
  endclass

  typedef struct {
    int flow;
    longint presented;
    longint accepted;
  } verdict_t;

  // A verdict lowered or changed before it was accepted
  typedef struct {
    int flow;
    longint first;
    longint last;
  } withdrawn_t;

  class queue_manager_ref;

    // Packets since the last clk-domain reset
    packet by_id[int unsigned];
    packet packets[$];
    packet flow_packets[int][$];
    packet last_good[int];
    int last_sent_position[int];
    packet open_packet;
    packet active;
    packet bad_pending[$];

    // Verdicts since the last clk-domain reset
    verdict_t verdicts[$];
    verdict_t flow_verdicts[int][$];
    bit presenting;
    int presented_flow;
    longint presented_cycle;
    withdrawn_t withdrawn[$];
    withdrawn_t flow_withdrawn[int][$];

    // Cycles at which the block was found at rest
    longint rest_cycles[$];

    // Per-cycle egress history
    longint history_base;
    bit ready_history[$];
    bit valid_history[$];
    longint transfers_before[$];
    longint low_before[$];
    longint held_history[$];

    // First-cell transfers in order, and cycles in which a packet changed its flow's class
    typedef struct {
      longint cycle;
      int     egress_class;
      int unsigned id;
    } start_t;
    start_t starts[$];
    longint class_changes[$];
    longint class_first[8];

    // Totals since the last clk-domain reset
    longint cells_in;
    longint cells_out;
    longint packets_in;
    longint packets_out;
    longint verdict_count;
    longint credits;
    longint overlong;
    longint malformed;
    int max_cells = 288;
    int capacity = 2048;

    // Verdict latency figure
    longint worst_latency;
    longint excused_starts;

    // Packets that the priority check judged against the later starts
    longint priority_checked;

    // Print every transfer (+trace)
    bit trace;

    function new();
      restart(0);
    endfunction

    // Forget everything at a clk-domain reset
    function void restart(longint cycle);
      by_id.delete();
      packets.delete();
      flow_packets.delete();
      last_good.delete();
      last_sent_position.delete();
      open_packet = null;
      active = null;
      bad_pending.delete();
      verdicts.delete();
      flow_verdicts.delete();
      presenting = 0;
      withdrawn.delete();
      flow_withdrawn.delete();
      rest_cycles.delete();
      history_base = cycle;
      ready_history.delete();
      valid_history.delete();
      transfers_before.delete();
      low_before.delete();
      held_history.delete();
      starts.delete();
      class_changes.delete();
      foreach (class_first[k]) class_first[k] = -1;
      cells_in = 0;
      cells_out = 0;
      packets_in = 0;
      packets_out = 0;
      verdict_count = 0;
      credits = 0;
      overlong = 0;
      malformed = 0;
      max_cells = 288;
    endfunction

    // Judge what a reset ended, then forget it
    function void reset_flush(longint cycle);
      judge(0);
      restart(cycle);
    endfunction

    function string describe(packet p);
      return $sformatf("packet %0d (flow 0x%03h, class %0d, %0d cells, first cell accepted at cycle %0d)",
                       p.id, p.flow, p.in_class, p.data.size(), p.first_cycle);
    endfunction

    // Ingress cell accepted at cycle
    function void ingress(longint cycle, logic [255:0] data, int flow, int in_class, bit last, int bytes);
      packet p;
      int count;

      // Open a packet on its first cell
      if (open_packet == null) begin
        p = new();
        p.id = data[31:0];
        p.flow = flow;
        p.in_class = in_class;
        p.first_cycle = cycle;
        open_packet = p;
        by_id[p.id] = p;
        packets.push_back(p);
      end
      p = open_packet;
      if (data[31:0] != p.id || data[47:32] != p.data.size()) begin
        fail($sformatf("bench: cell %0d of packet %0d interleaved into %s", data[47:32], data[31:0], describe(p)));
      end
      p.data.push_back(data);
      p.bytes.push_back(bytes);
      cells_in++;
      count = p.data.size();

      // The ingress buffer holds three cells, so a bad cell has been taken when three more have been accepted
      foreach (bad_pending[i]) begin
        bad_pending[i].cells_after_bad++;
        if (bad_pending[i].cells_after_bad == 3) bad_pending[i].bad_taken = cycle;
      end
      while (bad_pending.size() && bad_pending[0].cells_after_bad >= 3) void'(bad_pending.pop_front());

      // Classify by the malformed and overlong rules
      if (!p.closed) begin
        if (bytes == 0 || bytes > 32 || (!last && bytes != 32)) begin
          p.kind = MALFORMED;
          p.closed = 1;
          p.bad_cycle = cycle;
        end else if (!last && count == max_cells) begin
          p.kind = OVERLONG;
          p.closed = 1;
          p.bad_cycle = cycle;
        end
        if (p.closed) begin
          p.bad_first = (count == 1);
          bad_pending.push_back(p);
        end
      end

      // Close on the last cell
      if (last && trace) begin
        $display("TRACE %0d ingress %s, %s", cycle, describe(p), p.kind.name());
      end
      if (last) begin
        p.complete = 1;
        p.last_cycle = cycle;
        open_packet = null;
        packets_in++;
        if (p.kind == MALFORMED) malformed++;
        if (p.kind == OVERLONG) overlong++;
        if (p.kind == GOOD) begin
          p.flow_position = flow_packets[p.flow].size();
          flow_packets[p.flow].push_back(p);
          p.class_mask = 1 << p.in_class;
          if (last_good.exists(p.flow)) begin
            p.previous = last_good[p.flow];
            p.class_mask |= p.previous.class_mask;
            if (p.previous.in_class != p.in_class) class_changes.push_back(cycle);
          end
          last_good[p.flow] = p;
        end
      end
    endfunction

    // Verdict port, sampled every cycle
    function void verdict_port(longint cycle, bit valid, int flow, bit ready);
      verdict_t v;
      if (presenting && (!valid || presented_flow != flow)) withdraw(cycle - 1);
      if (!valid) return;
      if (!presenting) begin
        presenting = 1;
        presented_flow = flow;
        presented_cycle = cycle;
      end
      if (ready) begin
        v.flow = flow;
        v.presented = presented_cycle;
        v.accepted = cycle;
        verdicts.push_back(v);
        if (trace) $display("TRACE %0d verdict flow 0x%03h presented at %0d", cycle, flow, presented_cycle);
        flow_verdicts[flow].push_back(v);
        verdict_count++;
        presenting = 0;
      end
    endfunction

    // The presentation in progress ended in cycle last without its acceptance
    function void withdraw(longint last);
      withdrawn_t w;
      w.flow = presented_flow;
      w.first = presented_cycle;
      w.last = last;
      withdrawn.push_back(w);
      flow_withdrawn[w.flow].push_back(w);
      presenting = 0;
      if (trace) $display("TRACE %0d verdict flow 0x%03h withdrawn, presented from %0d", last, w.flow, w.first);
    endfunction

    // The block was found at rest after its last transfer at every port
    function void rest(longint cycle);
      rest_cycles.push_back(cycle);
    endfunction

    // Egress port, sampled every cycle
    function void egress_port(longint cycle, bit valid, bit ready);
      longint earlier;
      longint low;
      earlier = transfers_before.size() ? transfers_before[$] : 0;
      low = low_before.size() ? low_before[$] : 0;
      if (valid_history.size()) begin
        earlier += (valid_history[$] && ready_history[$]) ? 1 : 0;
        low += ready_history[$] ? 0 : 1;
      end
      while (valid_history.size() < cycle - history_base) begin
        valid_history.push_back(0);
        ready_history.push_back(0);
        transfers_before.push_back(earlier);
        low_before.push_back(low);
        held_history.push_back(outstanding());
        low++;
      end
      valid_history.push_back(valid);
      ready_history.push_back(ready);
      transfers_before.push_back(earlier);
      low_before.push_back(low);
      held_history.push_back(outstanding());
    endfunction

    // Egress transfer at cycle
    function void egress(longint cycle, logic [255:0] data, int flow, int eg_class, bit last, int bytes, bit abort);
      packet p;
      int unsigned id;
      int index;
      bit natural_last;

      cells_out++;
      if (last) packets_out++;
      id = data[31:0];
      index = data[47:32];
      if (!by_id.exists(id)) begin
        fail($sformatf("cycle %0d: egress cell of no accepted packet (id field %0d, index %0d, eg_flow 0x%03h)",
                       cycle, id, index, flow));
        return;
      end
      p = by_id[id];
      if (trace) $display("TRACE %0d egress packet %0d cell %0d flow 0x%03h class %0d end %b abort %b", cycle, id, index,
                          flow, eg_class, last, abort);

      // Packets leave one at a time
      if (active != null && active != p) begin
        fail($sformatf("cycle %0d: cell %0d of %s sent while %s had sent %0d cells and no end",
                       cycle, index, describe(p), describe(active), active.sent));
        active = null;
      end
      if (p.kind != GOOD) begin
        fail($sformatf("cycle %0d: cell %0d of dropped %s %s sent", cycle, index, p.kind.name(), describe(p)));
      end
      if (!p.complete) begin
        fail($sformatf("cycle %0d: cell %0d of %s sent earlier its last cell was accepted", cycle, index, describe(p)));
      end
      if (p.ended) begin
        fail($sformatf("cycle %0d: cell %0d of %s sent after its end", cycle, index, describe(p)));
        return;
      end
      if (index != p.sent || index >= p.data.size()) begin
        fail($sformatf("cycle %0d: cell %0d of %s sent where cell %0d was due", cycle, index, describe(p), p.sent));
        return;
      end

      // Content
      if (data !== p.data[index]) begin
        fail($sformatf("cycle %0d: data of cell %0d of %s differs: %h, expected %h",
                       cycle, index, describe(p), data, p.data[index]));
      end
      if (bytes != p.bytes[index]) begin
        fail($sformatf("cycle %0d: eg_bytes %0d on cell %0d of %s, expected %0d", cycle, bytes, index, describe(p),
                       p.bytes[index]));
      end
      if (flow != p.flow) begin
        fail($sformatf("cycle %0d: eg_flow 0x%03h on cell %0d of %s", cycle, flow, index, describe(p)));
      end

      // Flow order and class at the first cell
      if (index == 0) begin
        p.first_transfer = transfers_before[cycle - history_base];
        if (last_sent_position.exists(p.flow) && p.flow_position <= last_sent_position[p.flow]) begin
          fail($sformatf("cycle %0d: %s left after a later packet of its flow", cycle, describe(p)));
        end
        last_sent_position[p.flow] = p.flow_position;
        if (class_first[eg_class] > p.first_cycle) begin
          fail($sformatf("cycle %0d: %s left class %0d after a packet of that class that arrived later", cycle,
                         describe(p), eg_class));
        end
        class_first[eg_class] = p.first_cycle;
        begin
          start_t start;
          start.cycle = cycle;
          start.egress_class = eg_class;
          start.id = p.id;
          starts.push_back(start);
        end
        if (!p.class_mask[eg_class]) begin
          fail($sformatf("cycle %0d: eg_class %0d on %s, which may only join classes in mask 0x%02h",
                         cycle, eg_class, describe(p), p.class_mask));
        end
        p.egress_class = eg_class;
        p.class_mask = 1 << eg_class;
      end else if (eg_class != p.egress_class) begin
        fail($sformatf("cycle %0d: eg_class changed to %0d within %s", cycle, eg_class, describe(p)));
      end

      // End and abort marks
      natural_last = (index == p.data.size() - 1);
      if (abort && !last) begin
        fail($sformatf("cycle %0d: eg_abort without eg_end on cell %0d of %s", cycle, index, describe(p)));
      end
      if (natural_last && !last) begin
        fail($sformatf("cycle %0d: last cell of %s sent without eg_end", cycle, describe(p)));
      end
      if (!natural_last && last && !abort) begin
        fail($sformatf("cycle %0d: eg_end without eg_abort on cell %0d of %s", cycle, index, describe(p)));
      end

      p.sent++;
      p.egress_cycles.push_back(cycle);
      if (last) begin
        p.ended = 1;
        p.aborted = abort;
        active = null;
      end else begin
        active = p;
      end
    endfunction

    // Credit transfer at cycle
    function void credit(longint cycle, int cells);
      if (cells == 0) begin
        fail($sformatf("cycle %0d: crd_valid with crd_cells 0", cycle));
      end
      credits += cells;
      if (trace) $display("TRACE %0d credit %0d", cycle, cells);
      if (credits + cells_out > cells_in) begin
        fail($sformatf("cycle %0d: %0d cells credited and %0d sent, but only %0d accepted", cycle, credits, cells_out,
                       cells_in));
      end
    endfunction

    // The earliest verdict that covers p, or -1
    function int covering(packet p);
      verdict_t list[$];
      if (!flow_verdicts.exists(p.flow)) return -1;
      list = flow_verdicts[p.flow];
      foreach (list[i]) begin
        if (list[i].accepted >= p.first_cycle) return i;
      end
      return -1;
    endfunction

    // Whether a verdict of the flow was accepted between two cycles
    function bit verdict_between(int flow, longint from, longint upto);
      verdict_t list[$];
      if (!flow_verdicts.exists(flow)) return 0;
      list = flow_verdicts[flow];
      foreach (list[i]) begin
        if (list[i].accepted >= from && list[i].accepted < upto) return 1;
      end
      return 0;
    endfunction

    // A withdrawn verdict may have dropped or cut a packet of its flow whose first cell came no later than its last
    // cycle of presentation
    function bit exposed(packet p);
      withdrawn_t list[$];
      if (!flow_withdrawn.exists(p.flow)) return 0;
      list = flow_withdrawn[p.flow];
      foreach (list[i]) begin
        if (list[i].last >= p.first_cycle) return 1;
      end
      return 0;
    endfunction

    // Whether a verdict, accepted or withdrawn, met packet q of its flow in [q's first cell, upto)
    function bit dropped_before(packet q, longint upto);
      withdrawn_t list[$];
      if (verdict_between(q.flow, q.first_cycle, upto)) return 1;
      if (!flow_withdrawn.exists(q.flow)) return 0;
      list = flow_withdrawn[q.flow];
      foreach (list[i]) begin
        if (list[i].last >= q.first_cycle && list[i].last < upto) return 1;
      end
      return 0;
    endfunction

    function bit rest_between(longint from, longint upto);
      foreach (rest_cycles[i]) begin
        if (rest_cycles[i] > from && rest_cycles[i] < upto) return 1;
      end
      return 0;
    endfunction

    // Whether p's flow had nothing queued when p arrived, so that p must join its in_class. Each older packet of
    // the flow has started to leave, or was dropped by a verdict at least 8 cycles earlier, or a rest lies between.
    // Flow order lets the search stop at the first older packet that was sent.
    function bit flow_empty_before(packet p);
      packet q;
      q = p.previous;
      while (q != null) begin
        if (rest_between(q.last_cycle, p.first_cycle)) return 1;
        if (q.sent != 0) return q.egress_cycles[0] < p.first_cycle;
        if (!dropped_before(q, p.first_cycle - 8)) return 0;
        q = q.previous;
      end
      return 1;
    endfunction

    // Cycles with eg_ready low in [from, upto)
    function longint low_between(longint from, longint upto);
      if (from < history_base) from = history_base;
      if (upto - history_base >= low_before.size() || upto <= from) return 0;
      return low_before[upto - history_base] - low_before[from - history_base];
    endfunction

    // Verdict active: a verdict presented or accepted within a walk's longest time before the window
    function bit verdict_near(longint from, longint upto);
      foreach (verdicts[i]) begin
        if (verdicts[i].accepted >= from - 4200 && verdicts[i].presented <= upto) return 1;
      end
      foreach (withdrawn[i]) begin
        if (withdrawn[i].last >= from - 4200 && withdrawn[i].first <= upto) return 1;
      end
      if (presenting && presented_cycle <= upto) return 1;
      return 0;
    endfunction

    function void check_priority(packet p);
      longint a;
      longint e;
      int low;
      int high;
      int middle;
      a = p.last_cycle;
      e = p.egress_cycles[0];
      if (e <= a + 11) begin
        p.priority_result = "started by a + 11";
        return;
      end
      if (low_between(a, e) != 0) begin
        p.priority_result = "eg_ready low";
        return;
      end
      if (verdict_near(a, e)) begin
        p.priority_result = "verdict active";
        return;
      end
      if (capacity - most_held(a, e) < 1025) begin
        p.priority_result = "fewer than 1,025 cells free";
        return;
      end
      low = 0;
      high = class_changes.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (class_changes[middle] < a - 10) low = middle + 1;
        else high = middle;
      end
      if (low < class_changes.size() && class_changes[low] <= e) begin
        p.priority_result = "class change";
        return;
      end
      p.priority_result = "checked";
      priority_checked++;

      // Find the first start after a + 10
      low = 0;
      high = starts.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (starts[middle].cycle <= a + 10) low = middle + 1;
        else high = middle;
      end
      for (int i = low; i < starts.size() && starts[i].cycle < e; i++) begin
        if (starts[i].egress_class < p.egress_class) begin
          fail($sformatf("cycle %0d (a + %0d): %s started in class %0d while %s waited in class %0d since its last cell at cycle a = %0d, and started at a + %0d",
                         starts[i].cycle, starts[i].cycle - a, describe(by_id[starts[i].id]), starts[i].egress_class,
                         describe(p), p.egress_class, a, e - a));
          p.priority_result = "missed";
          return;
        end
      end
    endfunction

    // Most cells accepted and neither sent nor credited in [from, upto], which bounds the cells in use
    function longint most_held(longint from, longint upto);
      longint most = 0;
      if (from < history_base) from = history_base;
      for (longint c = from; c <= upto && c - history_base < held_history.size(); c++) begin
        if (held_history[c - history_base] > most) most = held_history[c - history_base];
      end
      return most;
    endfunction

    function bit ready_at(longint cycle);
      if (cycle < history_base || cycle - history_base >= ready_history.size()) return 1;
      return ready_history[cycle - history_base];
    endfunction

    function bit valid_at(longint cycle);
      if (cycle < history_base || cycle - history_base >= valid_history.size()) return 0;
      return valid_history[cycle - history_base];
    endfunction

    function longint transfers_from(longint cycle);
      if (cycle - history_base >= transfers_before.size()) return transfers_before.size() ? transfers_before[$] : 0;
      if (cycle < history_base) return 0;
      return transfers_before[cycle - history_base];
    endfunction

    // Judge every decided packet; at rest every packet is decided
    function void judge(bit at_rest);
      foreach (packets[i]) begin
        judge_packet(packets[i], at_rest);
      end
    endfunction

    function void judge_packet(packet p, bit at_rest);
      int v;
      longint limit;
      longint first;
      longint late;
      longint first_after;
      longint presented;
      longint index;
      bit backpressure;
      bit loose;
      packet q;

      if (p.judged || p.kind != GOOD || !p.complete) return;
      if (!at_rest && !p.ended) return;
      p.judged = at_rest || p.ended;
      v = covering(p);

      // Uncovered packets are sent whole, unless a withdrawn verdict met them, which may drop or cut them
      if (v < 0) begin
        loose = exposed(p);
        if (p.sent == 0 && at_rest && !loose) begin
          fail($sformatf("uncovered %s was never sent", describe(p)));
        end else if (p.aborted && !loose) begin
          fail($sformatf("cycle %0d: eg_abort on uncovered %s", p.egress_cycles[$], describe(p)));
        end else if (p.sent != 0 && !p.ended && at_rest) begin
          fail($sformatf("uncovered %s stopped after %0d cells", describe(p), p.sent));
        end
      end

      // Covered packets start no later than p + 3; the cell offered in p + 3 and the one after it are excepted
      // when eg_ready was low in p to p + 3, and after p + 3 at most one more cell leaves, with eg_end and eg_abort
      if (v >= 0 && p.sent != 0) begin
        presented = flow_verdicts[p.flow][v].presented;
        limit = presented + 3;
        first = p.egress_cycles[0];
        first_after = transfers_from(limit);
        backpressure = valid_at(limit) && (low_between(presented, limit + 1) != 0);
        if (first > limit) begin
          if (backpressure && (p.first_transfer == first_after || p.first_transfer == first_after + 1)) begin
            excused_starts++;
          end else begin
            fail($sformatf("cycle %0d: covered %s started %0d cycles after its verdict was presented at cycle %0d (limit 4)",
                           first, describe(p), first - presented + 1, presented));
          end
        end else if (first - presented + 1 > worst_latency) begin
          worst_latency = first - presented + 1;
        end
        late = 0;
        foreach (p.egress_cycles[k]) begin
          index = p.first_transfer + k;
          if (p.egress_cycles[k] > limit && !(backpressure && (index == first_after || index == first_after + 1))) late++;
        end
        if (late > 1 || (late == 1 && !p.aborted)) begin
          fail($sformatf("covered %s sent %0d cells after cycle %0d, its verdict's limit, beyond the cells waiting at the egress (eg_end at cycle %0d, eg_abort %b)",
                         describe(p), late, limit, p.egress_cycles[$], p.aborted));
        end
        if (!p.ended && at_rest) begin
          fail($sformatf("covered %s stopped after %0d cells without eg_end", describe(p), p.sent));
        end
      end

      // Strict priority: no lower class starts between P's queuing (a + 10) and P's start, with eg_ready high,
      // no verdict active, no class change and 1,025 cells free
      if (p.sent != 0 && p.egress_class > 0) check_priority(p);

      // Class choice against the older packets of the flow
      q = p.previous;
      if (q != null && p.sent != 0 && p.egress_class != p.in_class && flow_empty_before(p)) begin
        if (q.sent != 0) begin
          fail($sformatf("%s joined class %0d after the tail of its chain, packet %0d, had left; in_class was %0d",
                         describe(p), p.egress_class, q.id, p.in_class));
        end else begin
          fail($sformatf("%s joined class %0d after its flow's last packet %0d was dropped; in_class was %0d",
                         describe(p), p.egress_class, q.id, p.in_class));
        end
      end
    endfunction

    // Packets removed or cut by a verdict; decided at rest
    function longint purged();
      longint count = 0;
      foreach (packets[i]) begin
        if (packets[i].kind == GOOD && packets[i].complete && (covering(packets[i]) >= 0 || exposed(packets[i]))
            && (packets[i].sent == 0 || packets[i].aborted)) count++;
        if (packets[i].kind != GOOD && error_doomed(packets[i]) == 1) count++;
      end
      return count;
    endfunction

    // A malformed or overlong packet that a verdict dooms before its bad cell is taken counts as purged, not as an
    // error: 0 an error, 1 purged, 2 either. A verdict presented before a bad cell that is not the first cell dooms
    // the packet in time. One presented later, but before the bad cell can be known to be taken, may or may not.
    function int error_doomed(packet p);
      longint earliest;
      if (p.kind == GOOD || !flow_verdicts.exists(p.flow)) return 0;
      earliest = -1;
      foreach (flow_verdicts[p.flow][i]) begin
        if (flow_verdicts[p.flow][i].accepted >= p.first_cycle && (earliest < 0 || flow_verdicts[p.flow][i].presented < earliest)) begin
          earliest = flow_verdicts[p.flow][i].presented;
        end
      end
      if (earliest < 0 || (p.bad_taken >= 0 && earliest > p.bad_taken)) return 0;
      return (earliest < p.bad_cycle && !p.bad_first) ? 1 : 2;
    endfunction

    // Dropped packets of a kind that count as purged (sure) or may count either way (either)
    function longint errors_doomed(packet_kind_e kind, int sure);
      longint count = 0;
      foreach (packets[i]) begin
        if (packets[i].kind == kind && error_doomed(packets[i]) == (sure ? 1 : 2)) count++;
      end
      return count;
    endfunction

    // Queries for the scenarios
    function bit known(int unsigned id);
      return by_id.exists(id);
    endfunction

    function longint first_accepted(int unsigned id);
      return by_id.exists(id) ? by_id[id].first_cycle : -1;
    endfunction

    function int sent_cells(int unsigned id);
      return by_id.exists(id) ? by_id[id].sent : 0;
    endfunction

    function bit finished(int unsigned id);
      return by_id.exists(id) && by_id[id].ended;
    endfunction

    function longint first_transfer_cycle(int unsigned id);
      return (by_id.exists(id) && by_id[id].sent != 0) ? by_id[id].egress_cycles[0] : -1;
    endfunction

    function int egress_class_of(int unsigned id);
      return by_id.exists(id) ? by_id[id].egress_class : -1;
    endfunction

    function string priority_result_of(int unsigned id);
      return by_id.exists(id) ? by_id[id].priority_result : "";
    endfunction

    function bit was_aborted(int unsigned id);
      return by_id.exists(id) && by_id[id].aborted;
    endfunction

    function longint outstanding();
      return cells_in - cells_out - credits;
    endfunction

  endclass

endpackage
