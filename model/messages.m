-- Queue manager messages

const
  FLOWS: 2;
  CLASSES: 2;
  CELLS: 3;
  PACKETS: 3;
  VERDICTS: 2;
  EPOCHS: 4;
  MAXLEN: 2;
  VREGS: 2;
  JOBS: 4;
  REQUESTS: 2;
  APPENDS: 2;

type
  flow_t: scalarset(FLOWS);
  class_t: 0..CLASSES-1;
  cell_t: 0..CELLS-1;
  pid_t: 0..PACKETS;
  epoch_t: 0..EPOCHS-1;
  len_t: 1..MAXLEN;
  vreg_t: 0..VREGS-1;
  age_t: 0..VERDICTS;
  job_t: 0..JOBS-1;
  jcount_t: 0..JOBS;
  request_t: 0..REQUESTS-1;
  append_t: 0..APPENDS-1;

  fate_t: enum { Unborn, Open, Queued, Taken, Sending, Skipped, Doomed, Cut, Done };
  estate_t: enum { EntryValid, EntryPending };
  vstate_t: enum { RegFree, RegIntake, RegWait, RegWalk };
  deq_state_t: enum { DeqIdle, DeqCheck, DeqBody };
  reclaim_state_t: enum { ReclaimIdle, ReclaimClaim, ReclaimChase };

  -- Flow table entry; chain stands for a count that is not 0
  entry_t: record
    chain: boolean;
    tail: cell_t;
    epoch: epoch_t;
    class: class_t;
  end;

  descriptor_t: record
    prev: cell_t;
    flow: flow_t;
    epoch: epoch_t;
    len: len_t;
    owner: pid_t;
  end;

  link_t: record
    next: cell_t;
    last: boolean;
    nextpkt: cell_t;
    owner: pid_t;
  end;

  -- Link word on its way to a link macro
  write_t: record
    valid: boolean;
    cell: cell_t;
    word: link_t;
  end;

  -- Packet record, descriptor stage and queue stage
  stage_t: record
    valid: boolean;
    pkt: pid_t;
    flow: flow_t;
    class: class_t;
    head: cell_t;
    tail: cell_t;
    len: len_t;
    link_next: cell_t;
    link_last: boolean;
    entry: entry_t;
    estate: estate_t;
    doomed: boolean;
    closed: boolean;
    described: boolean;
    tail_queued: boolean;
  end;

  vreg_rec_t: record
    state: vstate_t;
    flow: flow_t;
    epoch: epoch_t;
    tail: cell_t;
    age: age_t;
  end;

  class_rec_t: record
    empty: boolean;
    head: cell_t;
    tail: cell_t;
  end;

  deq_rec_t: record
    state: deq_state_t;
    cell: cell_t;
    owned: boolean;
    pending: boolean;
    newest: boolean;
    desc: descriptor_t;
    word: link_t;
  end;

  reclaim_rec_t: record
    state: reclaim_state_t;
    cell: cell_t;
  end;

  packet_t: record
    fate: fate_t;
    flow: flow_t;
    head: cell_t;
    covered: boolean;
    queued: boolean;
  end;

var
  -- cell flags and macros
  free: array [cell_t] of boolean;
  queued: array [cell_t] of boolean;
  pending: array [cell_t] of boolean;
  newest: array [cell_t] of boolean;
  desc: array [cell_t] of descriptor_t;
  link: array [cell_t] of link_t;
  table: array [flow_t] of entry_t;
  flow_queued: array [flow_t] of boolean;
  classes: array [class_t] of class_rec_t;
  copy: array [class_t] of link_t;

  -- messages in flight
  requests: array [request_t] of write_t;
  appends: array [append_t] of write_t;
  jobs: array [job_t] of cell_t;
  job_count: jcount_t;

  -- agents
  receiving: boolean;
  discarding: boolean;
  packet_record: stage_t;
  describe: stage_t;
  queue: stage_t;
  presented: boolean;
  presented_flow: flow_t;
  vreg: array [vreg_t] of vreg_rec_t;
  walking: boolean;
  walk_index: vreg_t;
  walk_cell: cell_t;
  deq: deq_rec_t;
  reclaim: reclaim_rec_t;

  -- ghost state
  owner: array [cell_t] of pid_t;
  pkts: array [pid_t] of packet_t;
  next_pkt: 1..PACKETS+1;
  in_open: pid_t;
  verdicts_left: 0..VERDICTS;

-- Compare with the coverage registers: presented and intake by flow, the others by flow and epoch
function Stale(f: flow_t; e: epoch_t): boolean;
begin
  if presented & presented_flow = f then
    return true;
  endif;
  for i: vreg_t do
    if vreg[i].state != RegFree & vreg[i].flow = f & (vreg[i].state = RegIntake | vreg[i].epoch = e) then
      return true;
    endif;
  endfor;
  return false;
end;

-- Allocate the lowest free cell, as the allocator's lowest-free registers do
function Lowest(c: cell_t): boolean;
begin
  return free[c] & (forall j: cell_t do j >= c | !free[j] end);
end;

function Drained(p: pid_t): boolean;
begin
  return forall i: request_t do !requests[i].valid | requests[i].word.owner != p end;
end;

function RequestSpace(): boolean;
begin
  return exists i: request_t do !requests[i].valid end;
end;

function AppendSpace(): boolean;
begin
  return exists i: append_t do !appends[i].valid end;
end;

function Walk(i: vreg_t): boolean;
begin
  return vreg[i].state = RegWait
       & (forall j: vreg_t do vreg[j].state != RegWait | vreg[j].age >= vreg[i].age end);
end;

function Intake(i: vreg_t): boolean;
begin
  return vreg[i].state = RegIntake
       & (forall j: vreg_t do vreg[j].state != RegIntake | vreg[j].age >= vreg[i].age end);
end;

procedure PushRequest(c: cell_t; w: link_t);
var done: boolean;
begin
  done := false;
  for i: request_t do
    if !done & !requests[i].valid then
      requests[i].valid := true;
      requests[i].cell := c;
      requests[i].word := w;
      done := true;
    endif;
  endfor;
  assert done "link word request overflow";
end;

procedure PushAppend(c: cell_t; w: link_t);
var done: boolean;
begin
  done := false;
  for i: append_t do
    if !done & !appends[i].valid then
      appends[i].valid := true;
      appends[i].cell := c;
      appends[i].word := w;
      done := true;
    endif;
  endfor;
  assert done "append entry overflow";
end;

procedure PushJob(c: cell_t);
begin
  assert job_count < JOBS "reclaim job queue overflow";
  jobs[job_count] := c;
  job_count := job_count + 1;
end;

procedure PopJob();
begin
  for j: job_t do
    if j + 1 < job_count then
      jobs[j] := jobs[j + 1];
    endif;
  endfor;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure Settle(p: pid_t);
begin
  pkts[p].fate := Done;
  undefine pkts[p].flow;
  undefine pkts[p].head;
  undefine pkts[p].covered;
  pkts[p].queued := false;
end;

-- Retire a dropped packet once it is covered and owns no cell
procedure SettleDropped();
begin
  for p: pid_t do
    if p != 0 & (pkts[p].fate = Skipped | pkts[p].fate = Doomed | pkts[p].fate = Taken | pkts[p].fate = Cut)
       & pkts[p].covered & (forall c: cell_t do owner[c] != p end) then
      Settle(p);
    endif;
  endfor;
end;

-- Free a cell, with a credit unless it was sent
procedure Free(c: cell_t; credit: boolean; by_reclaim: boolean);
var p: pid_t;
begin
  assert !free[c] "cell freed twice";
  p := owner[c];
  assert p != 0 "freed cell has no owner";
  if credit then
    assert pkts[p].fate = Skipped | pkts[p].fate = Doomed | pkts[p].fate = Taken | pkts[p].fate = Cut
      "live cell freed";
    assert !(by_reclaim & pkts[p].fate = Taken & pkts[p].head = c) "reclaim freed a head cell";
  endif;
  assert !(pkts[p].queued & pkts[p].head = c) "head cell freed while in its class queue";
  assert !queued[c] & !pending[c] "cell freed with a flag set";
  free[c] := true;
  owner[c] := 0;

  -- Forget the words of a free cell
  -- Every reader tests a flag first; a free cell's newest flag is never read, so it is cleared here.
  undefine link[c];
  undefine desc[c];
  newest[c] := false;
  SettleDropped();
end;

-- Hand the entry of a packet that leaves the queue stage to the youngest held packet of its flow
procedure Resolve(f: flow_t; e: entry_t; dropped: boolean);
begin
  if describe.valid & describe.flow = f then
    if describe.estate = EntryPending then
      describe.entry := e;
      describe.estate := EntryValid;
      if dropped then
        -- Write the early descriptor again
        describe.described := false;
      endif;
    endif;
  elsif packet_record.valid & packet_record.flow = f & packet_record.estate = EntryPending then
    packet_record.entry := e;
    packet_record.estate := EntryValid;
  endif;
end;

function Quiet(): boolean;
begin
  return in_open = 0 & !receiving & !packet_record.valid & !describe.valid & !queue.valid
       & (forall i: request_t do !requests[i].valid end) & (forall i: append_t do !appends[i].valid end)
       & job_count = 0 & reclaim.state = ReclaimIdle & deq.state = DeqIdle & !presented & !walking
       & (forall k: class_t do classes[k].empty end)
       & (forall i: vreg_t do vreg[i].state = RegFree end);
end;

---------------------------------------------------------------- enqueue

-- A first cell accepted after a handshake of its flow is written no earlier than the bump (h+2), so it takes
-- the bumped entry; the intake blocks such a cell here.
ruleset f: flow_t; k: class_t; last: boolean do
  rule "accept first cell"
    !receiving & !packet_record.valid & next_pkt <= PACKETS
    & ((presented & presented_flow = f) | (exists c: cell_t do free[c] end))
    & !(exists i: vreg_t do vreg[i].state = RegIntake & vreg[i].flow = f end)
  ==>
  var p: pid_t;
  var c: cell_t;
  var found: boolean;
  begin
    p := next_pkt;
    next_pkt := next_pkt + 1;
    pkts[p].fate := Open;
    pkts[p].flow := f;
    pkts[p].covered := false;
    pkts[p].queued := false;
    receiving := !last;
    if !last then
      in_open := p;
    endif;

    -- Discard a packet of a presented verdict's flow whole
    if presented & presented_flow = f then
      pkts[p].fate := Doomed;
      discarding := !last;
    else
      found := false;
      for j: cell_t do
        if !found & Lowest(j) then
          found := true;
          c := j;
        endif;
      endfor;
      assert found "buffer full";
      free[c] := false;
      owner[c] := p;
      pkts[p].head := c;
      packet_record.valid := true;
      packet_record.pkt := p;
      packet_record.flow := f;
      packet_record.class := k;
      packet_record.head := c;
      packet_record.tail := c;
      packet_record.len := 1;
      packet_record.doomed := false;
      packet_record.closed := last;
      undefine packet_record.described;
      undefine packet_record.tail_queued;

      -- Take the entry of the youngest older packet of the flow, or read the table
      if (describe.valid & describe.flow = f) | (queue.valid & queue.flow = f) then
        packet_record.estate := EntryPending;
        undefine packet_record.entry;
      else
        packet_record.estate := EntryValid;
        packet_record.entry := table[f];
      endif;

      -- Write a one-cell packet's own link word directly
      if last then
        link[c].next := c;
        link[c].last := true;
        undefine link[c].nextpkt;
        link[c].owner := p;
        packet_record.link_next := c;
        packet_record.link_last := true;
      endif;
    endif;
  end;
end;

rule "accept second cell"
  receiving & (!packet_record.valid | packet_record.doomed | (exists c: cell_t do free[c] end))
  & (packet_record.valid -> RequestSpace())
==>
var p: pid_t;
var c: cell_t;
var w: link_t;
var found: boolean;
begin
  receiving := false;
  p := in_open;
  in_open := 0;
  if discarding then
    discarding := false;
  elsif packet_record.doomed then
    -- Discard the cell and mark the last written cell's link word as the end
    undefine w;
    w.last := true;
    w.owner := p;
    PushRequest(packet_record.tail, w);
    packet_record.closed := true;
  else
    found := false;
    for j: cell_t do
      if !found & Lowest(j) then
        found := true;
        c := j;
      endif;
    endfor;
    free[c] := false;
    owner[c] := p;

    -- Request the previous cell's link word and write the last cell's own
    undefine w;
    w.next := c;
    w.last := false;
    w.owner := p;
    PushRequest(packet_record.tail, w);
    packet_record.link_next := c;
    packet_record.link_last := false;
    packet_record.tail := c;
    packet_record.len := 2;
    packet_record.closed := true;
    undefine link[c].next;
    link[c].last := true;
    undefine link[c].nextpkt;
    link[c].owner := p;
  endif;
end;

ruleset i: request_t do
  rule "write requested link word"
    requests[i].valid
  ==>
  begin
    assert owner[requests[i].cell] != 0 & owner[requests[i].cell] = requests[i].word.owner
      "link write into a cell its packet no longer owns";
    link[requests[i].cell] := requests[i].word;
    undefine requests[i];
    requests[i].valid := false;
  end;
end;

ruleset i: append_t do
  rule "write appended link word"
    appends[i].valid
  ==>
  begin
    assert owner[appends[i].cell] != 0 & owner[appends[i].cell] = appends[i].word.owner
      "append into a cell its packet no longer owns";
    link[appends[i].cell] := appends[i].word;
    undefine appends[i];
    appends[i].valid := false;
  end;
end;

rule "move to descriptor stage"
  packet_record.valid & packet_record.closed & !describe.valid
==>
begin
  describe := packet_record;
  describe.described := false;
  undefine describe.closed;
  ClearStage(packet_record);
end;

-- The walker holds the descriptor macro for the whole walk
rule "write descriptor"
  describe.valid & !describe.doomed & !describe.described & !walking
  & (describe.estate = EntryValid | (queue.valid & queue.flow = describe.flow & !queue.doomed))
==>
begin
  alias h: describe.head do
  desc[h].flow := describe.flow;
  desc[h].len := describe.len;
  desc[h].owner := describe.pkt;
  if describe.estate = EntryPending then
    -- Write early behind the older packet of the flow
    desc[h].prev := queue.head;
    desc[h].epoch := queue.entry.epoch;
  else
    desc[h].epoch := describe.entry.epoch;
    if describe.entry.chain then
      desc[h].prev := describe.entry.tail;
    else
      desc[h].prev := h;
    endif;
  endif;
  describe.described := true;
  endalias;
end;

-- Class choice from the entry and the flow's queued flag
rule "move to queue stage"
  describe.valid & describe.estate = EntryValid & (describe.doomed | describe.described) & !queue.valid
==>
begin
  queue := describe;
  queue.tail_queued := describe.entry.chain & flow_queued[describe.flow];
  if queue.tail_queued then
    queue.class := describe.entry.class;
  endif;
  undefine queue.described;
  undefine queue.estate;
  undefine queue.len;
  ClearStage(describe);
end;

-- Second review case 1: the packet is queued in its flow-table write, after its link words
rule "queue packet"
  queue.valid & !queue.doomed & Drained(queue.pkt)
  & !(exists i: vreg_t do vreg[i].state = RegIntake end)
  & (classes[queue.class].empty | AppendSpace())
==>
var e: entry_t;
var w: link_t;
var f: flow_t;
var k: class_t;
var h: cell_t;
var p: pid_t;
begin
  f := queue.flow;
  k := queue.class;
  h := queue.head;
  p := queue.pkt;
  e.chain := true;
  e.tail := h;
  e.epoch := queue.entry.epoch;
  e.class := k;
  table[f] := e;

  -- Set the flags, and take the newest mark from a tail that is still queued
  queued[h] := true;
  newest[h] := true;
  flow_queued[f] := true;
  if queue.tail_queued then
    assert !free[queue.entry.tail] & newest[queue.entry.tail] "newest clear on a cell that is not the flow's newest";
    newest[queue.entry.tail] := false;
    if deq.state = DeqCheck & deq.cell = queue.entry.tail then
      deq.newest := false;
    endif;
  endif;

  -- Append to the class queue (finding 2)
  if classes[k].empty then
    classes[k].empty := false;
    classes[k].head := h;
  else
    w := copy[k];
    w.nextpkt := h;
    PushAppend(classes[k].tail, w);
  endif;
  classes[k].tail := h;
  copy[k].next := queue.link_next;
  copy[k].last := queue.link_last;
  undefine copy[k].nextpkt;
  copy[k].owner := p;

  assert pkts[p].fate = Open "queued packet is not in the enqueue";
  pkts[p].fate := Queued;
  pkts[p].queued := true;
  ClearStage(queue);
  Resolve(f, e, false);
end;

rule "drop doomed packet"
  queue.valid & queue.doomed & Drained(queue.pkt) & job_count <= 1
==>
var f: flow_t;
var e: entry_t;
begin
  f := queue.flow;
  e := queue.entry;
  PushJob(queue.head);
  pkts[queue.pkt].fate := Doomed;
  ClearStage(queue);
  Resolve(f, e, true);
  SettleDropped();
end;

---------------------------------------------------------------- verdicts and walker

ruleset f: flow_t do
  rule "present verdict"
    !presented & verdicts_left > 0
  ==>
  begin
    presented := true;
    presented_flow := f;
    verdicts_left := verdicts_left - 1;

    -- Doom the packets of the flow that the enqueue holds
    if packet_record.valid & packet_record.flow = f then
      packet_record.doomed := true;
    endif;
    if describe.valid & describe.flow = f then
      describe.doomed := true;
    endif;
    if queue.valid & queue.flow = f then
      queue.doomed := true;
    endif;
  end;
end;

-- Finding 4: apply on acceptance into a verdict register
ruleset i: vreg_t do
  rule "accept verdict"
    presented & vreg[i].state = RegFree & (forall j: vreg_t do j >= i | vreg[j].state != RegFree end)
  ==>
  begin
    vreg[i].state := RegIntake;
    vreg[i].flow := presented_flow;
    vreg[i].age := VERDICTS - verdicts_left - 1;
    presented := false;

    -- Cover the packets of the flow whose first cell has been accepted
    for p: pid_t do
      if p != 0 & pkts[p].fate != Unborn & pkts[p].fate != Done & pkts[p].flow = presented_flow then
        pkts[p].covered := true;
      endif;
    endfor;
    undefine presented_flow;
    SettleDropped();
  end;
end;

-- Second review case 4: the bump is written into every copy the enqueue holds
ruleset i: vreg_t do
  rule "bump epoch"
    Intake(i)
  ==>
  var e: entry_t;
  var old: entry_t;
  begin
    alias f: vreg[i].flow do
    old := table[f];
    e := old;
    e.epoch := (old.epoch + 1) % EPOCHS;
    e.chain := false;
    undefine e.tail;
    undefine e.class;
    table[f] := e;
    if packet_record.valid & packet_record.flow = f then
      packet_record.entry := e;
      packet_record.estate := EntryValid;
    endif;
    if describe.valid & describe.flow = f then
      -- Re-arm the descriptor write (model finding)
      describe.entry := e;
      describe.estate := EntryValid;
      describe.described := false;
    endif;
    if queue.valid & queue.flow = f then
      queue.entry := e;
    endif;
    if old.chain then
      vreg[i].state := RegWait;
      vreg[i].epoch := old.epoch;
      vreg[i].tail := old.tail;
    else
      undefine vreg[i];
      vreg[i].state := RegFree;
    endif;
    endalias;
  end;
end;

ruleset i: vreg_t do
  rule "start walk"
    !walking & Walk(i)
  ==>
  begin
    walking := true;
    walk_index := i;
    walk_cell := vreg[i].tail;
    vreg[i].state := RegWalk;
    undefine vreg[i].tail;
  end;
end;

-- Finding 1: test and clear the queued-head flag, and set the pending flag of a packet with a body
-- A dequeue check always comes before the walker's next test, because the walk reads the descriptor first.
rule "walk hop"
  walking & deq.state != DeqCheck
==>
var p: pid_t;
var d: descriptor_t;
var stop: boolean;
begin
  alias c: walk_cell do
  alias r: vreg[walk_index] do
  d := desc[c];
  stop := true;
  if queued[c] & !isundefined(d.owner) & d.flow = r.flow & d.epoch = r.epoch then
    p := owner[c];
    assert p != 0 & pkts[p].fate = Queued & pkts[p].head = c & d.owner = p
      "walker took a descriptor that is not its owner's";
    queued[c] := false;
    pkts[p].fate := Taken;
    if d.len > 1 then
      pending[c] := true;
    endif;
    stop := d.prev = c;
    if !stop then
      c := d.prev;
    endif;
  endif;
  if stop then
    undefine r;
    r.state := RegFree;
    walking := false;
    undefine walk_index;
    undefine walk_cell;
  endif;
  endalias;
  endalias;
end;

---------------------------------------------------------------- dequeue

ruleset k: class_t do
  rule "start packet"
    deq.state = DeqIdle & !walking & job_count <= 2 & !classes[k].empty
    & (forall j: class_t do j <= k | classes[j].empty end)
  ==>
  var h: cell_t;
  var p: pid_t;
  var w: link_t;
  var found: boolean;
  begin
    h := classes[k].head;
    p := owner[h];
    assert p != 0 & pkts[p].queued & pkts[p].head = h "class queue holds a cell that is not a queued head";

    -- Test and clear the queued-head and pending flags, and read the newest flag
    deq.owned := queued[h];
    queued[h] := false;
    deq.pending := pending[h];
    pending[h] := false;
    deq.newest := newest[h];
    assert !isundefined(desc[h].owner) & desc[h].owner = p "descriptor of the class head is another packet's";
    deq.desc := desc[h];

    -- Read the head link word, forwarding a buffered append
    w := link[h];
    found := false;
    for i: append_t do
      if !found & appends[i].valid & appends[i].cell = h then
        w := appends[i].word;
        undefine appends[i];
        appends[i].valid := false;
        found := true;
      endif;
    endfor;
    assert !isundefined(w.owner) & w.owner = p "head link word is another packet's";
    deq.word := w;

    -- Pop the class
    if classes[k].tail = h then
      classes[k].empty := true;
      undefine classes[k].head;
      undefine classes[k].tail;
      undefine copy[k];
    else
      assert !isundefined(w.nextpkt) "next packet of the class is missing";
      classes[k].head := w.nextpkt;
    endif;
    pkts[p].queued := false;
    deq.state := DeqCheck;
    deq.cell := h;
  end;
end;

rule "check packet"
  deq.state = DeqCheck
==>
var p: pid_t;
var h: cell_t;
var f: flow_t;
begin
  h := deq.cell;
  p := owner[h];
  f := deq.desc.flow;
  if deq.owned & !Stale(f, deq.desc.epoch) then
    -- Send the head cell
    assert !pkts[p].covered "covered packet sent after its verdict was accepted";
    assert forall q: pid_t do
        q = 0 | q >= p | pkts[q].fate = Unborn | pkts[q].fate = Done | pkts[q].covered | pkts[q].flow != f
        | !(pkts[q].fate = Open | pkts[q].fate = Queued)
      end "packets of a flow left out of order";
    if deq.newest then
      flow_queued[f] := false;
      if queue.valid & queue.flow = f then
        queue.tail_queued := false;
      endif;
    endif;
    Free(h, false, false);
    if deq.desc.len = 1 then
      Settle(p);
      undefine deq;
      deq.state := DeqIdle;
    else
      pkts[p].fate := Sending;
      deq.state := DeqBody;
      deq.cell := deq.word.next;
      undefine deq.owned;
      undefine deq.pending;
      undefine deq.newest;
      undefine deq.desc.prev;
      undefine deq.desc.len;
      undefine deq.desc.owner;
      undefine deq.word;
    endif;
  else
    -- Finding 3: free the head and hand the body to the reclaim, unless the reclaim took it
    if deq.owned then
      pkts[p].fate := Skipped;
    else
      assert pkts[p].fate = Taken "dequeue passed a packet that nobody took";
    endif;
    if !deq.word.last & (deq.owned | deq.pending) then
      assert owner[deq.word.next] = p "body job names a cell of another packet";
      PushJob(deq.word.next);
    endif;
    Free(h, true, false);
    undefine deq;
    deq.state := DeqIdle;
  endif;
end;

rule "send body cell"
  deq.state = DeqBody
==>
var c: cell_t;
var p: pid_t;
var w: link_t;
begin
  c := deq.cell;
  p := owner[c];
  w := link[c];
  assert p != 0 & pkts[p].fate = Sending & !isundefined(w.owner) & w.owner = p
    "dequeue followed a link word of another packet";
  assert w.last "packet longer than two cells";

  -- Cut a packet that became covered: the cell leaves with end and abort
  if Stale(deq.desc.flow, deq.desc.epoch) then
    pkts[p].fate := Cut;
    assert pkts[p].covered | (presented & presented_flow = pkts[p].flow) "uncovered packet cut";
  endif;
  Free(c, false, false);
  if pkts[p].fate = Sending then
    Settle(p);
  endif;
  undefine deq;
  deq.state := DeqIdle;
end;

---------------------------------------------------------------- reclaim

rule "take body job"
  reclaim.state = ReclaimIdle & job_count > 0
==>
begin
  reclaim.state := ReclaimChase;
  reclaim.cell := jobs[0];
  PopJob();
end;

-- The lowest flagged head is registered, so the flag can be gone when the claim is tested
rule "pick pending head"
  reclaim.state = ReclaimIdle & job_count = 0 & (exists c: cell_t do pending[c] end)
==>
var found: boolean;
begin
  found := false;
  for c: cell_t do
    if !found & pending[c] then
      found := true;
      reclaim.state := ReclaimClaim;
      reclaim.cell := c;
    endif;
  endfor;
end;

rule "claim pending head"
  reclaim.state = ReclaimClaim
==>
var h: cell_t;
var w: link_t;
var p: pid_t;
begin
  h := reclaim.cell;
  if pending[h] then
    -- Read the head's link word only with a won claim, so the word is the packet's own
    pending[h] := false;
    w := link[h];
    p := owner[h];
    assert p != 0 & pkts[p].fate = Taken & pkts[p].head = h & !isundefined(w.owner) & w.owner = p & !w.last
      "reclaim claimed a head that the walker did not take";
    reclaim.state := ReclaimChase;
    reclaim.cell := w.next;
  else
    undefine reclaim;
    reclaim.state := ReclaimIdle;
  endif;
end;

rule "free body cell"
  reclaim.state = ReclaimChase
==>
var c: cell_t;
var p: pid_t;
var w: link_t;
begin
  c := reclaim.cell;
  p := owner[c];
  w := link[c];
  assert p != 0 & !isundefined(w.owner) & w.owner = p "reclaim followed a link word of another packet";
  Free(c, true, true);
  if w.last then
    undefine reclaim;
    reclaim.state := ReclaimIdle;
  else
    reclaim.cell := w.next;
  endif;
end;

startstate
begin
  for c: cell_t do
    free[c] := true;
    queued[c] := false;
    pending[c] := false;
    newest[c] := false;
    undefine desc[c];
    undefine link[c];
    owner[c] := 0;
  endfor;
  for f: flow_t do
    undefine table[f];
    table[f].chain := false;
    table[f].epoch := 0;
    flow_queued[f] := false;
  endfor;
  for k: class_t do
    undefine classes[k];
    classes[k].empty := true;
    undefine copy[k];
  endfor;
  for i: request_t do
    undefine requests[i];
    requests[i].valid := false;
  endfor;
  for i: append_t do
    undefine appends[i];
    appends[i].valid := false;
  endfor;
  undefine jobs;
  job_count := 0;
  receiving := false;
  discarding := false;
  ClearStage(packet_record);
  ClearStage(describe);
  ClearStage(queue);
  presented := false;
  undefine presented_flow;
  for i: vreg_t do
    undefine vreg[i];
    vreg[i].state := RegFree;
  endfor;
  walking := false;
  undefine walk_index;
  undefine walk_cell;
  undefine deq;
  deq.state := DeqIdle;
  undefine reclaim;
  reclaim.state := ReclaimIdle;
  for p: pid_t do
    pkts[p].fate := Unborn;
    undefine pkts[p].flow;
    undefine pkts[p].head;
    pkts[p].covered := false;
    pkts[p].queued := false;
  endfor;
  next_pkt := 1;
  in_open := 0;
  verdicts_left := VERDICTS;
end;

-- Properties

invariant "free flag matches ownership"
  forall c: cell_t do free[c] = (owner[c] = 0) end;

invariant "queued-head flag only on queued packets"
  forall c: cell_t do
    !queued[c] | (owner[c] != 0 & pkts[owner[c]].fate = Queued & pkts[owner[c]].head = c)
  end;

invariant "pending flag only on heads that the walker took"
  forall c: cell_t do
    !pending[c] | (owner[c] != 0 & pkts[owner[c]].fate = Taken & pkts[owner[c]].head = c)
  end;

invariant "no uncovered packet dropped or cut"
  forall p: pid_t do
    p = 0
    | !(pkts[p].fate = Skipped | pkts[p].fate = Doomed | pkts[p].fate = Taken | pkts[p].fate = Cut)
    | pkts[p].covered
    | (presented & presented_flow = pkts[p].flow)
  end;

-- Class choice: a flow with an uncovered packet queued keeps its queued flag set
invariant "queued flag set while the flow has a packet queued"
  forall p: pid_t do
    p = 0 | !(pkts[p].fate = Queued & !pkts[p].covered) | flow_queued[pkts[p].flow]
  end;

invariant "resting state is clean"
  Quiet() -> (forall c: cell_t do free[c] & !queued[c] & !pending[c] end);

liveness "buffer can drain"
  Quiet();
