-- Queue manager pipeline

const
  FLOWS: 2;
  CLASSES: 2;
  BANKS: 2;
  DEPTH: 2;
  CELLS: 4;
  PACKETS: 3;
  VERDICTS: 2;
  EPOCHS: 4;
  MAXLEN: 2;
  VREGS: 2;
  JOBS: 4;
  LIMIT: 4;
  BACKPRESSURE: false;

type
  flow_t: scalarset(FLOWS);
  class_t: 0..CLASSES-1;
  bank_t: 0..BANKS-1;
  cell_t: 0..CELLS-1;
  pid_t: 0..PACKETS;
  epoch_t: 0..EPOCHS-1;
  len_t: 1..MAXLEN;
  vreg_t: 0..VREGS-1;
  vcount_t: 0..VREGS;
  job_t: 0..JOBS-1;
  jcount_t: 0..JOBS;
  slot_t: 0..1;
  age_t: 0..LIMIT;
  input_t: enum { InIdle, InFirst, InNext };

  fate_t: enum { Unborn, Open, Queued, Taken, Sending, Skipped, Doomed, Cut, Done };
  estate_t: enum { EntryValid, EntryPending, EntryRead, EntryReading };
  vstate_t: enum { RegFree, RegIntake, RegWait, RegWalk, RegRetire };
  wstate_t: enum { WalkIdle, WalkReadFirst, WalkTest, WalkReadNext };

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

  -- Link word request register and waiting-word entry
  request_t: record
    valid: boolean;
    cell: cell_t;
    word: link_t;
  end;

  append_t: record
    held: boolean;
    cell: cell_t;
    word: link_t;
  end;

  ingress_t: record
    valid: boolean;
    pkt: pid_t;
    first: boolean;
    last: boolean;
    flow: flow_t;
    class: class_t;
    doom: boolean;
  end;

  -- Packet record, descriptor stage and queue stage
  stage_t: record
    valid: boolean;
    pkt: pid_t;
    flow: flow_t;
    class: class_t;
    head: cell_t;
    len: len_t;
    link_next: cell_t;
    link_last: boolean;
    entry: entry_t;
    estate: estate_t;
    doomed: boolean;
    closed: boolean;
    described: boolean;
    tail_queued: boolean;
    tail_bank: bank_t;
  end;

  last_flow_t: record
    valid: boolean;
    flow: flow_t;
    entry: entry_t;
  end;

  class_rec_t: record
    ready: boolean;
    pending: boolean;
    head: cell_t;
    tail: cell_t;
  end;

  select_t: record
    valid: boolean;
    cell: cell_t;
    class: class_t;
  end;

  arrival_t: record
    valid: boolean;
    head: boolean;
    cell: cell_t;
    last: boolean;
    squash: boolean;
    abort: boolean;
    word: link_t;
  end;

  -- Packet being sent, kept while its chase is paused
  active_t: record
    paused: boolean;
    cell: cell_t;
    flow: flow_t;
    epoch: epoch_t;
    covered: boolean;
  end;

  -- Flags, descriptor and newest flag read at the start
  test_t: record
    flag: boolean;
    pending: boolean;
    newest: boolean;
    desc: descriptor_t;
  end;

  free_t: record
    valid: boolean;
    cell: cell_t;
    credit: boolean;
  end;

  job_reg_t: record
    valid: boolean;
    cell: cell_t;
  end;

  flow_reg_t: record
    valid: boolean;
    flow: flow_t;
  end;

  cell_reg_t: record
    valid: boolean;
    cell: cell_t;
  end;

  reclaim_request_t: record
    valid: boolean;
    head: boolean;
    cell: cell_t;
  end;

  intake_t: record
    read: boolean;
    write: boolean;
    index: vreg_t;
    flow: flow_t;
    old: entry_t;
  end;

  vreg_rec_t: record
    state: vstate_t;
    flow: flow_t;
    epoch: epoch_t;
    tail: cell_t;
    second: boolean;
  end;

  walk_rec_t: record
    state: wstate_t;
    index: vreg_t;
    flow: flow_t;
    epoch: epoch_t;
    cell: cell_t;
    desc: descriptor_t;
    taken: boolean;
    long: boolean;
    stop: boolean;
  end;

  held_t: record
    valid: boolean;
    cell: cell_t;
    flow: flow_t;
  end;

  machine_t: record
    -- cell flags and macros
    free: array [cell_t] of boolean;
    queued: array [cell_t] of boolean;
    pending: array [cell_t] of boolean;
    newest: array [cell_t] of boolean;
    allocatable: array [cell_t] of boolean;
    desc: array [cell_t] of descriptor_t;
    link: array [cell_t] of link_t;
    table: array [flow_t] of entry_t;
    flow_queued: array [flow_t] of boolean;
    set_held: held_t;
    newest_clear_held: cell_reg_t;

    -- enqueue
    ingress: ingress_t;
    receiving: boolean;
    discarding: boolean;
    written: boolean;
    tail: cell_t;
    packet_record: stage_t;
    describe: stage_t;
    queue: stage_t;
    last: last_flow_t;
    request: array [slot_t] of request_t;

    -- bank ports
    waiting: array [bank_t] of request_t;
    append: array [bank_t] of array [slot_t] of append_t;
    reclaim_taken: array [bank_t] of boolean;

    -- class queues
    classes: array [class_t] of class_rec_t;
    copy: array [class_t] of link_t;

    -- dequeue
    select: select_t;
    arrival: arrival_t;
    active: active_t;
    test: test_t;
    dequeue_free: free_t;
    dequeue_job: job_reg_t;
    flow_clear: flow_reg_t;

    -- reclaim
    jobs: array [job_t] of cell_t;
    job_count: jcount_t;
    room: boolean;
    reclaim_request: reclaim_request_t;
    claim: boolean;
    lowest_pending: cell_reg_t;
    reclaim_word: link_t;
    reclaim_free: cell_reg_t;

    -- verdicts and walker
    vd: flow_reg_t;
    vd_ready: boolean;
    presented: flow_reg_t;
    intake: intake_t;
    vreg: array [vreg_t] of vreg_rec_t;
    walk_queue: array [vreg_t] of vreg_t;
    walk_count: vcount_t;
    walk: walk_rec_t;
  end;

  packet_t: record
    fate: fate_t;
    flow: flow_t;
    head: cell_t;
    covered: boolean;
    deadline: age_t;
    queued: boolean;
  end;

var
  m: machine_t;

  -- ghost state
  owner: array [cell_t] of pid_t;
  pkts: array [pid_t] of packet_t;
  next_pkt: 1..PACKETS+1;
  in_open: pid_t;
  verdicts_left: 0..VERDICTS;
  vd_age: age_t;
  drain: boolean;

function Bank(c: cell_t): bank_t;
begin
  return c / DEPTH;
end;

-- Compare with the coverage registers: presented and intake by flow, the others by flow and epoch
function Covered(var o: machine_t; f: flow_t; e: epoch_t): boolean;
begin
  if o.presented.valid & o.presented.flow = f then
    return true;
  endif;
  for i: vreg_t do
    if o.vreg[i].state != RegFree & o.vreg[i].flow = f
       & (o.vreg[i].state = RegIntake | o.vreg[i].epoch = e) then
      return true;
    endif;
  endfor;
  return false;
end;

function Presented(var o: machine_t; f: flow_t): boolean;
begin
  return o.presented.valid & o.presented.flow = f;
end;

-- Read the flow's queued flag with the held set and the departure of this cycle
function FlowQueued(var o: machine_t; f: flow_t): boolean;
begin
  return (o.set_held.valid & o.set_held.flow = f)
       | (o.flow_queued[f] & !(o.flow_clear.valid & o.flow_clear.flow = f));
end;

-- Read a queued-head flag with the held set
function HeadQueued(var o: machine_t; c: cell_t): boolean;
begin
  return (o.set_held.valid & o.set_held.cell = c) | o.queued[c];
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
  undefine pkts[p].deadline;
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

-- Free a cell, checking it against its credit
procedure Free(c: cell_t; credit: boolean; by_reclaim: boolean);
var p: pid_t;
begin
  assert !m.free[c] "cell freed twice";
  p := owner[c];
  assert p != 0 "freed cell has no owner";
  -- A cell freed without a credit was loaded into the egress, which the dequeue's own registers ensure
  if credit then
    assert pkts[p].fate = Skipped | pkts[p].fate = Doomed | pkts[p].fate = Taken | pkts[p].fate = Cut
      "live cell freed";
    assert !(by_reclaim & pkts[p].fate = Taken & pkts[p].head = c) "reclaim freed a head cell";
  endif;
  assert !(pkts[p].queued & pkts[p].head = c) "head cell freed while in its class queue";
  m.free[c] := true;
  owner[c] := 0;

  -- Forget the words of a free cell
  -- Every reader tests a flag first; a free cell's newest flag is never read, so it is cleared here.
  undefine m.link[c];
  undefine m.desc[c];
  m.newest[c] := false;
end;

-- Write a link word from a request, a waiting entry or an append entry
procedure LinkWrite(var o: machine_t; c: cell_t; w: link_t);
begin
  assert owner[c] != 0 & owner[c] = w.owner "link write into a cell its packet no longer owns";
  m.link[c] := w;
end;

function Quiet(): boolean;
begin
  return in_open = 0 & !m.ingress.valid & !m.receiving & !m.packet_record.valid & !m.describe.valid & !m.queue.valid
       & (forall j: slot_t do !m.request[j].valid end)
       & (forall b: bank_t do !m.waiting[b].valid & !m.append[b][0].held & !m.append[b][1].held end)
       & (forall k: class_t do !m.classes[k].ready & !m.classes[k].pending end)
       & !m.select.valid & !m.arrival.valid & !m.active.paused & !m.dequeue_free.valid & !m.dequeue_job.valid & !m.flow_clear.valid
       & m.job_count = 0 & !m.reclaim_request.valid & !m.reclaim_free.valid & !m.lowest_pending.valid
       & !m.vd.valid & !m.presented.valid & !m.intake.read & !m.intake.write
       & (forall i: vreg_t do m.vreg[i].state = RegFree end)
       & m.walk.state = WalkIdle & !m.set_held.valid & !m.newest_clear_held.valid;
end;

-- One clock cycle
-- Every unit reads the registers of the cycle's start (o) and writes the next values (m).
procedure Cycle(in_kind: input_t; in_flow: flow_t; in_class: class_t; in_last: boolean;
                vd_on: boolean; vd_in: flow_t; room_in: boolean);
var
  o: machine_t;
  vd_now: flow_reg_t;
  age: age_t;

  -- walker
  handshake: boolean;
  free_found: boolean;
  free_index: vreg_t;
  walker_active: boolean;
  table_busy: boolean;
  bump: boolean;
  bump_flow: flow_t;
  bump_entry: entry_t;
  walker_clear: boolean;
  walker_pending: boolean;
  walker_cell: cell_t;
  walk_pop: boolean;
  walk_push: boolean;
  walk_index: vreg_t;
  match: boolean;
  flag: boolean;
  n: vcount_t;

  -- dequeue
  arrival_head: boolean;
  owned: boolean;
  head_covered: boolean;
  head_send: boolean;
  head_job: boolean;
  chase: boolean;
  resume: boolean;
  active_cover: boolean;
  start: boolean;
  dequeue_read: boolean;
  dequeue_cell: cell_t;
  newest_start: boolean;
  test_newest: boolean;
  forwarded: boolean;
  forward_slot: slot_t;
  hd: descriptor_t;
  hw: link_t;
  w: link_t;
  avail: array [class_t] of boolean;
  take_hit: boolean;
  take_tail: boolean;
  append_hit: boolean;

  -- reclaim
  granted: boolean;
  busy: boolean;
  in_flight: boolean;
  claim_done: boolean;
  claim_cell: cell_t;
  continue_job: boolean;
  pick: boolean;
  pick_head: boolean;
  pop: boolean;
  waiting: boolean;
  waiting_head: boolean;
  waiting_cell: cell_t;
  request: boolean;
  request_head: boolean;
  request_cell: cell_t;
  push: boolean;
  push_cell: cell_t;
  jn: jcount_t;
  granted_now: boolean;

  -- enqueue
  ih: ingress_t;
  closes: boolean;
  ready0: boolean;
  ready1: boolean;
  accept0: boolean;
  accept1: boolean;
  room: boolean;
  request_out: boolean;
  request_slot: slot_t;
  request_word: request_t;
  push_request: boolean;
  push_slot: slot_t;
  discard_now: boolean;
  finalize: boolean;
  discard_ok: boolean;
  want_write: boolean;
  write_now: boolean;
  new_cell: cell_t;
  take: boolean;
  first_write: boolean;
  close_now: boolean;
  read_describe: boolean;
  read_record: boolean;
  read_first: boolean;
  first_unknown: boolean;
  read_request: boolean;
  retry: boolean;
  drained: boolean;
  intake_block: boolean;
  append_blocked: boolean;
  write_request: boolean;
  write_grant: boolean;
  read_grant: boolean;
  job_valid: boolean;
  job_accept: boolean;
  queue_leave: boolean;
  new_entry: entry_t;
  queue_result: entry_t;
  first_entry: entry_t;
  first_state: estate_t;
  tail_left: boolean;
  newest_clear: boolean;
  newest_cell: cell_t;
  desc_pending: boolean;
  desc_early: boolean;
  desc_reading: boolean;
  desc_ready: boolean;
  desc_request: boolean;
  desc_grant: boolean;
  described_now: boolean;
  tail_queued: boolean;
  chosen_class: class_t;
  chosen_bank: bank_t;
  bank_known: boolean;
  describe_leave: boolean;
  describe_accept: boolean;
  describe_resolve: boolean;
  record_leave: boolean;
  record_resolve: boolean;
  nd: descriptor_t;
  r: stage_t;
  s: stage_t;
  append_valid: boolean;
  append_class: class_t;
  append_cell: cell_t;
  append_link: link_t;
  append_entry: boolean;
  append_bank: bank_t;
  append_word: append_t;
  direct: boolean;

  -- bank ports
  link_free: boolean;
  write_held: boolean;
  write_new: boolean;
  write_append: boolean;
  any_held: boolean;
  reclaim_open: boolean;
  oldest: slot_t;

  k: class_t;
  c: cell_t;
  p: pid_t;
  f: flow_t;
  found: boolean;
begin
  o := m;

  -- Count down the deadline of covered packets
  for q: pid_t do
    if q != 0 & (pkts[q].fate = Open | pkts[q].fate = Queued) & pkts[q].covered then
      if pkts[q].deadline > 0 then
        pkts[q].deadline := pkts[q].deadline - 1;
      endif;
    endif;
  endfor;

  -- Drive the verdict port; a presented verdict is held until it is accepted
  if o.vd.valid then
    vd_now := o.vd;
    age := vd_age;
  elsif vd_on then
    vd_now.valid := true;
    vd_now.flow := vd_in;
    verdicts_left := verdicts_left - 1;
    age := 0;
  else
    undefine vd_now;
    vd_now.valid := false;
    undefine age;
  endif;

  ---------------------------------------------------------------- walker
  handshake := vd_now.valid & o.vd_ready;
  free_found := false;
  for i: vreg_t do
    if !free_found & o.vreg[i].state = RegFree then
      free_found := true;
      free_index := i;
    endif;
  endfor;
  assert !handshake | free_found "verdict accepted with no free verdict register";

  walker_active := o.walk.state != WalkIdle;
  table_busy := o.intake.read | o.intake.write;

  -- Write the bumped entry at h+2 with top priority
  bump := o.intake.write;
  undefine bump_flow;
  undefine bump_entry;
  if bump then
    bump_flow := o.intake.flow;
    bump_entry := o.intake.old;
    bump_entry.epoch := (o.intake.old.epoch + 1) % EPOCHS;
    bump_entry.chain := false;
    undefine bump_entry.tail;
    undefine bump_entry.class;
    m.table[bump_flow] := bump_entry;
  endif;

  -- Read the entry at h+1
  m.intake.read := handshake;
  m.intake.write := o.intake.read;
  if handshake then
    m.intake.index := free_index;
    m.intake.flow := vd_now.flow;
  elsif !o.intake.read then
    undefine m.intake.index;
    undefine m.intake.flow;
  endif;
  if o.intake.read then
    m.intake.old := o.table[o.intake.flow];
  else
    undefine m.intake.old;
  endif;

  -- Step the verdict registers
  walk_push := false;
  for i: vreg_t do
    switch o.vreg[i].state
    case RegFree:
      if handshake & free_index = i then
        m.vreg[i].state := RegIntake;
        m.vreg[i].flow := vd_now.flow;
      endif;
    case RegIntake:
      if bump & o.intake.index = i then
        if o.intake.old.chain then
          m.vreg[i].state := RegWait;
          m.vreg[i].epoch := o.intake.old.epoch;
          m.vreg[i].tail := o.intake.old.tail;
          walk_push := true;
        else
          undefine m.vreg[i];
          m.vreg[i].state := RegFree;
        endif;
      endif;
    case RegRetire:
      if o.vreg[i].second then
        undefine m.vreg[i];
        m.vreg[i].state := RegFree;
      else
        m.vreg[i].second := true;
      endif;
    else
    endswitch;
  endfor;

  -- Queue the walks in acceptance order
  walk_pop := o.walk.state = WalkIdle & o.walk_count > 0;
  n := o.walk_count;
  if walk_pop then
    walk_index := o.walk_queue[0];
    for i: vreg_t do
      if i + 1 < o.walk_count then
        m.walk_queue[i] := o.walk_queue[i + 1];
      endif;
    endfor;
    n := n - 1;
    undefine m.walk_queue[n];
  endif;
  if walk_push then
    m.walk_queue[n] := o.intake.index;
    n := n + 1;
  endif;
  m.walk_count := n;

  -- Walk one hop every two cycles
  walker_clear := false;
  walker_pending := false;
  undefine walker_cell;
  switch o.walk.state
  case WalkIdle:
    if walk_pop then
      assert o.vreg[walk_index].state = RegWait "walk of a register that does not wait";
      m.vreg[walk_index].state := RegWalk;
      m.walk.state := WalkReadFirst;
      m.walk.index := walk_index;
      m.walk.flow := o.vreg[walk_index].flow;
      m.walk.epoch := o.vreg[walk_index].epoch;
      m.walk.cell := o.vreg[walk_index].tail;
    endif;
  case WalkReadFirst:
    m.walk.desc := o.desc[o.walk.cell];
    m.walk.state := WalkTest;
  case WalkTest:
    -- Test the descriptor and the flag; the write-back only sets the tombstone, which no unit reads
    c := o.walk.cell;
    hd := o.walk.desc;
    match := !isundefined(hd.owner) & hd.flow = o.walk.flow & hd.epoch = o.walk.epoch;
    flag := HeadQueued(o, c);
    walker_clear := match;
    walker_cell := c;
    m.walk.taken := match & flag;
    if match & flag then
      m.walk.long := hd.len > 1;
      p := owner[c];
      assert p != 0 & pkts[p].fate = Queued & pkts[p].queued & pkts[p].head = c & hd.owner = p
        "walker took a packet that is not queued";
      pkts[p].fate := Taken;
    else
      undefine m.walk.long;
    endif;
    m.walk.stop := !match | !flag | hd.prev = c;
    m.walk.state := WalkReadNext;
  case WalkReadNext:
    -- Set the pending flag, and read the previous packet from the old word
    c := o.walk.cell;
    walker_pending := o.walk.taken & o.walk.long;
    walker_cell := c;
    if walker_pending then
      assert owner[c] != 0 & pkts[owner[c]].fate = Taken "pending flag set on a packet that the walker did not take";
    endif;
    if o.walk.stop then
      m.vreg[o.walk.index].state := RegRetire;
      m.vreg[o.walk.index].second := false;
      undefine m.walk;
      m.walk.state := WalkIdle;
    else
      m.walk.cell := o.walk.desc.prev;
      m.walk.desc := o.desc[o.walk.desc.prev];
      undefine m.walk.taken;
      undefine m.walk.long;
      undefine m.walk.stop;
      m.walk.state := WalkTest;
    endif;
  endswitch;

  m.vd_ready := !handshake & (exists i: vreg_t do o.vreg[i].state = RegFree end);

  ---------------------------------------------------------------- reclaim requests
  granted := o.reclaim_request.valid & o.reclaim_taken[Bank(o.reclaim_request.cell)];
  busy := o.reclaim_request.valid & !granted;
  in_flight := o.reclaim_request.valid & granted;
  claim_done := in_flight & o.reclaim_request.head;
  undefine claim_cell;
  if claim_done then
    claim_cell := o.reclaim_request.cell;
  endif;
  -- Check the link word that the reclaim follows
  if in_flight & (!o.reclaim_request.head | o.claim) then
    c := o.reclaim_request.cell;
    p := owner[c];
    assert p != 0 & !isundefined(o.reclaim_word.owner) & o.reclaim_word.owner = p
      "reclaim followed a link word of another packet";
    if o.reclaim_request.head then
      assert pkts[p].fate = Taken & pkts[p].head = c & !o.reclaim_word.last
        "reclaim claimed a head that the walker did not take";
    else
      assert pkts[p].fate = Skipped | pkts[p].fate = Doomed | pkts[p].fate = Taken
        "reclaim read a cell of a live packet";
    endif;
  endif;

  continue_job := false;
  if in_flight then
    if o.reclaim_request.head then
      continue_job := o.claim;
    else
      continue_job := !o.reclaim_word.last;
    endif;
  endif;

  pick := !continue_job & !busy & (o.job_count > 0 | o.lowest_pending.valid);
  pick_head := o.job_count = 0;
  pop := pick & !pick_head;
  waiting := busy | o.job_count > 0 | o.lowest_pending.valid;
  undefine waiting_cell;
  if busy then
    waiting_head := o.reclaim_request.head;
    waiting_cell := o.reclaim_request.cell;
  else
    waiting_head := pick_head;
    if o.job_count > 0 then
      waiting_cell := o.jobs[0];
    elsif o.lowest_pending.valid then
      waiting_cell := o.lowest_pending.cell;
    endif;
  endif;
  request := continue_job | waiting;
  request_head := !continue_job & waiting_head;
  undefine request_cell;
  if continue_job then
    request_cell := o.reclaim_word.next;
  elsif waiting then
    request_cell := waiting_cell;
  endif;

  ---------------------------------------------------------------- dequeue
  arrival_head := o.arrival.valid & o.arrival.head;
  head_send := false;
  head_job := false;
  chase := false;
  undefine hd;
  undefine hw;
  if arrival_head then
    owned := o.test.flag;
    hd := o.test.desc;
    hw := o.arrival.word;
    head_covered := Covered(o, hd.flow, hd.epoch);
    head_send := owned & !head_covered;
    head_job := !hw.last & ((owned & head_covered) | (!owned & o.test.pending));
    chase := owned & room_in;
  endif;
  if o.arrival.valid & !o.arrival.head & !o.arrival.squash then
    assert o.arrival.last "packet longer than two cells";
  endif;

  -- Resume a paused chase when the egress has room, cutting a packet covered since its start
  resume := o.active.paused & room_in;
  active_cover := false;
  if o.active.paused then
    active_cover := o.active.covered | Covered(o, o.active.flow, o.active.epoch);
  endif;

  -- Start only with every condition from registers
  start := o.select.valid & room_in & !walker_active & !arrival_head & !o.active.paused & o.room
         & !o.dequeue_job.valid;
  dequeue_read := chase | resume | start;
  undefine dequeue_cell;
  if chase then
    dequeue_cell := hw.next;
  elsif resume then
    dequeue_cell := o.active.cell;
  elsif start then
    dequeue_cell := o.select.cell;
  endif;

  -- Start: read the head, its descriptor and its flags
  forwarded := false;
  undefine forward_slot;
  undefine newest_start;
  if start then
    c := o.select.cell;
    k := o.select.class;
    p := owner[c];
    assert o.classes[k].ready & o.classes[k].head = c "select register is not the class head";
    assert p != 0 & pkts[p].queued & pkts[p].head = c "class queue holds a cell that is not a queued head";
    m.test.flag := HeadQueued(o, c);
    m.test.pending := o.pending[c] & !(claim_done & claim_cell = c);
    newest_start := ((o.set_held.valid & o.set_held.cell = c) | o.newest[c])
                  & !(o.newest_clear_held.valid & o.newest_clear_held.cell = c);
    assert !isundefined(o.desc[c].owner) & o.desc[c].owner = p "descriptor of the class head is another packet's";
    m.test.desc := o.desc[c];

    -- Forward a buffered append into the word that is read
    w := o.link[c];
    for j: slot_t do
      if !forwarded & o.append[Bank(c)][j].held & o.append[Bank(c)][j].cell = c then
        forwarded := true;
        forward_slot := j;
        w.nextpkt := o.append[Bank(c)][j].word.nextpkt;
      endif;
    endfor;
    assert !isundefined(w.owner) & w.owner = p "head link word is another packet's";
    m.arrival.valid := true;
    m.arrival.head := true;
    m.arrival.cell := c;
    undefine m.arrival.last;
    m.arrival.squash := false;
    m.arrival.abort := false;
    m.arrival.word := w;
    pkts[p].queued := false;
  elsif resume then
    c := o.active.cell;
    p := owner[c];
    assert p != 0 & pkts[p].fate = Sending & !isundefined(o.link[c].owner) & o.link[c].owner = p
      "dequeue resumed a cell of another packet";
    m.arrival.valid := true;
    m.arrival.head := false;
    m.arrival.cell := c;
    m.arrival.last := true;
    m.arrival.squash := false;
    m.arrival.abort := active_cover;
    undefine m.arrival.word;
  elsif chase then
    -- Chase the second cell; a stale head or a one-cell packet squashes it
    c := hw.next;
    m.arrival.valid := true;
    m.arrival.head := false;
    m.arrival.cell := c;
    m.arrival.last := hd.len = 2;
    m.arrival.squash := head_covered | hw.last;
    m.arrival.abort := false;
    if !(head_covered | hw.last) then
      p := owner[o.arrival.cell];
      assert owner[c] = p & !isundefined(o.link[c].owner) & o.link[c].owner = p
        "dequeue followed a link word of another packet";
    endif;
    undefine m.arrival.word;
  else
    undefine m.arrival;
    m.arrival.valid := false;
  endif;
  if !start then
    undefine m.test;
  endif;

  -- Check at s+1
  if arrival_head then
    c := o.arrival.cell;
    p := owner[c];
    assert p != 0 & hd.owner = p "dequeue checked a descriptor of another packet";
    if head_send then
      assert !(pkts[p].covered & pkts[p].deadline < 2) "covered packet sent after its verdict took effect";
      assert !(vd_now.valid & vd_now.flow = hd.flow & age >= 3) "covered packet sent after its verdict took effect";
      assert forall q: pid_t do
          q = 0 | q >= p | pkts[q].fate = Unborn | pkts[q].fate = Done | pkts[q].covered | pkts[q].flow != hd.flow
          | !(pkts[q].fate = Open | pkts[q].fate = Queued)
        end "packets of a flow left out of order";
      if hd.len = 1 then
        Settle(p);
      else
        pkts[p].fate := Sending;
        undefine pkts[p].deadline;
      endif;
    elsif owned then
      pkts[p].fate := Skipped;
    else
      assert pkts[p].fate = Taken "dequeue passed a packet that nobody took";
    endif;
    if head_job then
      assert owner[hw.next] = p "body job names a cell of another packet";
    endif;
  endif;

  -- Pause a chase that finds no room in the egress
  if arrival_head & owned & !head_covered & !hw.last & !room_in then
    m.active.paused := true;
    m.active.cell := hw.next;
    m.active.flow := hd.flow;
    m.active.epoch := hd.epoch;
    m.active.covered := false;
  elsif resume then
    undefine m.active;
    m.active.paused := false;
  elsif o.active.paused then
    m.active.covered := active_cover;
  endif;

  -- Send a body cell, with end and abort when it is cut
  if o.arrival.valid & !o.arrival.head & !o.arrival.squash then
    c := o.arrival.cell;
    p := owner[c];
    assert p != 0 & pkts[p].fate = Sending "dequeue sent a cell of a packet that is not leaving";
    if o.arrival.abort then
      pkts[p].fate := Cut;
      assert pkts[p].covered | (vd_now.valid & vd_now.flow = pkts[p].flow) "uncovered packet cut";
      if pkts[p].covered then
        Settle(p);
      endif;
    else
      Settle(p);
    endif;
  endif;

  -- Free every cell read a cycle after its data, and credit unsent heads
  m.dequeue_free.valid := o.arrival.valid & (o.arrival.head | !o.arrival.squash);
  if m.dequeue_free.valid then
    m.dequeue_free.cell := o.arrival.cell;
    m.dequeue_free.credit := arrival_head & !head_send;
  else
    undefine m.dequeue_free.cell;
    undefine m.dequeue_free.credit;
  endif;
  m.dequeue_job.valid := head_job;
  if head_job then
    m.dequeue_job.cell := hw.next;
  else
    undefine m.dequeue_job.cell;
  endif;

  ---------------------------------------------------------------- enqueue
  ih := o.ingress;
  closes := ih.valid & ih.last;
  if ih.valid then
    assert ih.first = !o.receiving "ingress cell out of packet order";
  endif;

  -- Offer one held link word a cycle to a bank with an empty waiting entry
  ready0 := o.request[0].valid & !o.waiting[Bank(o.request[0].cell)].valid;
  ready1 := o.request[1].valid & !o.waiting[Bank(o.request[1].cell)].valid;
  accept0 := ready0;
  accept1 := ready1 & !ready0;
  room := (!o.request[0].valid | accept0) | (!o.request[1].valid | accept1);
  request_out := accept0 | accept1;
  undefine request_word;
  if accept0 then
    request_word := o.request[0];
  elsif accept1 then
    request_word := o.request[1];
  endif;

  -- Discard the cells of a doomed packet
  discard_now := false;
  if ih.valid then
    if o.receiving then
      discard_now := o.discarding | o.packet_record.doomed;
    else
      discard_now := ih.doom;
    endif;
  endif;
  finalize := discard_now & o.receiving & o.written & ih.last;
  discard_ok := discard_now & !(finalize & !room);
  want_write := false;
  if ih.valid & !discard_now then
    if o.receiving then
      want_write := room;
    else
      want_write := !o.packet_record.valid;
    endif;
  endif;

  -- Take a cell free for a full cycle, outside the dequeue's bank and if possible the packet's last cell's bank
  write_now := false;
  undefine new_cell;
  if want_write then
    for j: cell_t do
      if !write_now & o.allocatable[j] & !(dequeue_read & Bank(j) = Bank(dequeue_cell))
         & !(o.receiving & Bank(j) = Bank(o.tail)) then
        write_now := true;
        new_cell := j;
      endif;
    endfor;
    for j: cell_t do
      if !write_now & o.allocatable[j] & !(dequeue_read & Bank(j) = Bank(dequeue_cell)) then
        write_now := true;
        new_cell := j;
      endif;
    endfor;
  endif;
  take := write_now | discard_ok;
  first_write := write_now & !o.receiving;
  close_now := (write_now & closes) | (discard_ok & finalize);

  -- Ask for flow-table reads, the older packet first
  read_describe := o.describe.valid & o.describe.estate = EntryRead;
  read_record := !read_describe & o.packet_record.valid & o.packet_record.estate = EntryRead;
  first_unknown := false;
  if ih.valid & ih.first then
    first_unknown := !(bump & bump_flow = ih.flow) & !(o.describe.valid & o.describe.flow = ih.flow)
                   & !(o.queue.valid & o.queue.flow = ih.flow) & !(o.last.valid & o.last.flow = ih.flow);
  endif;
  read_first := ih.valid & !o.receiving & !ih.doom & !o.packet_record.valid & first_unknown;
  read_request := read_describe | read_record | read_first;
  retry := read_describe | read_record;

  -- Queue stage: wait for the link words, the intake and the append entries
  drained := true;
  append_blocked := false;
  if o.queue.valid then
    for j: slot_t do
      if o.request[j].valid & o.request[j].word.owner = o.queue.pkt then
        drained := false;
      endif;
    endfor;
    for b: bank_t do
      if o.waiting[b].valid & o.waiting[b].word.owner = o.queue.pkt then
        drained := false;
      endif;
    endfor;
    append_blocked := (o.classes[o.queue.class].ready | o.classes[o.queue.class].pending)
                    & o.append[o.queue.tail_bank][0].held & o.append[o.queue.tail_bank][1].held;
  endif;
  intake_block := exists i: vreg_t do o.vreg[i].state = RegIntake end;
  write_request := o.queue.valid & drained & !o.queue.doomed & !intake_block & !append_blocked;

  -- Grant the flow-table macro: intake, repeated read, write, first-cell read
  write_grant := write_request & !table_busy & !retry;
  read_grant := read_request & !table_busy & !write_grant;
  job_valid := o.queue.valid & drained & o.queue.doomed;
  job_accept := job_valid & !o.dequeue_job.valid & o.job_count <= 1;
  queue_leave := write_grant | job_accept;
  undefine new_entry;
  undefine queue_result;
  if write_grant then
    new_entry.chain := true;
    new_entry.tail := o.queue.head;
    new_entry.epoch := o.queue.entry.epoch;
    new_entry.class := o.queue.class;
    queue_result := new_entry;
  elsif job_accept then
    queue_result := o.queue.entry;
  endif;
  tail_left := o.queue.valid & o.flow_clear.valid & o.flow_clear.flow = o.queue.flow;
  newest_clear := write_grant & o.queue.tail_queued & !tail_left;
  undefine newest_cell;
  if newest_clear then
    newest_cell := o.queue.entry.tail;
    assert !o.free[newest_cell] & ((o.set_held.valid & o.set_held.cell = newest_cell) | o.newest[newest_cell])
      "newest clear on a cell that is not the flow's newest";
  endif;

  -- Queue the packet in its flow-table write
  append_valid := false;
  undefine append_class;
  undefine append_cell;
  undefine append_link;
  if write_grant then
    f := o.queue.flow;
    c := o.queue.head;
    p := o.queue.pkt;
    assert !bump "flow-table write meets the bump";
    m.table[f] := new_entry;
    m.set_held.valid := true;
    m.set_held.cell := c;
    m.set_held.flow := f;
    append_valid := true;
    append_class := o.queue.class;
    append_cell := c;
    append_link.next := o.queue.link_next;
    append_link.last := o.queue.link_last;
    append_link.owner := p;
    m.last.valid := true;
    m.last.flow := f;
    m.last.entry := new_entry;
    assert pkts[p].fate = Open "queued packet is not in the enqueue";
    pkts[p].fate := Queued;
    pkts[p].queued := true;
  else
    undefine m.set_held;
    m.set_held.valid := false;
    if bump & o.last.valid & o.last.flow = bump_flow then
      m.last.entry := bump_entry;
    endif;
  endif;
  if newest_clear then
    m.newest_clear_held.valid := true;
    m.newest_clear_held.cell := newest_cell;
  else
    undefine m.newest_clear_held;
    m.newest_clear_held.valid := false;
  endif;

  -- Hand a doomed packet to the reclaim
  if job_accept then
    p := o.queue.pkt;
    pkts[p].fate := Doomed;
  endif;

  -- Find a first cell's flow entry
  undefine first_entry;
  undefine first_state;
  if ih.valid & ih.first then
    first_entry := o.last.entry;
    first_state := EntryValid;
    if bump & bump_flow = ih.flow then
      first_entry := bump_entry;
    elsif o.describe.valid & o.describe.flow = ih.flow then
      first_state := EntryPending;
      undefine first_entry;
    elsif o.queue.valid & o.queue.flow = ih.flow then
      if queue_leave then
        first_entry := queue_result;
      else
        first_state := EntryPending;
        undefine first_entry;
      endif;
    elsif !(o.last.valid & o.last.flow = ih.flow) then
      first_state := EntryRead;
      undefine first_entry;
    endif;
    if read_first & !read_describe & !read_record & read_grant then
      first_state := EntryReading;
      first_entry := o.table[ih.flow];
    endif;
  endif;

  -- Descriptor stage: write the descriptor, then choose the class as the packet moves on
  desc_pending := o.describe.valid & o.describe.estate = EntryPending;
  desc_early := desc_pending & o.queue.valid & o.queue.flow = o.describe.flow & !o.queue.doomed;
  desc_reading := o.describe.valid & o.describe.estate = EntryReading;
  desc_ready := o.describe.valid & o.describe.estate = EntryValid;
  desc_request := (desc_ready | desc_reading | desc_early) & !o.describe.doomed & !o.describe.described;
  desc_grant := desc_request & !walker_active & !start;
  described_now := o.describe.valid & (o.describe.described | desc_grant);
  if desc_grant then
    c := o.describe.head;
    nd.flow := o.describe.flow;
    nd.len := o.describe.len;
    nd.owner := o.describe.pkt;
    if desc_pending then
      nd.epoch := o.queue.entry.epoch;
      nd.prev := o.queue.head;
    else
      nd.epoch := o.describe.entry.epoch;
      if o.describe.entry.chain then
        nd.prev := o.describe.entry.tail;
      else
        nd.prev := c;
      endif;
    endif;
    assert owner[c] = o.describe.pkt "descriptor written into a cell its packet does not own";
    m.desc[c] := nd;
  endif;

  tail_queued := false;
  undefine chosen_class;
  if desc_ready then
    if o.describe.entry.chain then
      tail_queued := FlowQueued(o, o.describe.flow);
    endif;
    if tail_queued then
      chosen_class := o.describe.entry.class;
    else
      chosen_class := o.describe.class;
    endif;
  endif;
  describe_leave := desc_ready & (o.describe.doomed | described_now) & (!o.queue.valid | queue_leave);
  describe_accept := !o.describe.valid | describe_leave;
  describe_resolve := desc_pending & queue_leave & o.queue.flow = o.describe.flow;

  -- Register the bank of the class's tail for the append check
  bank_known := false;
  undefine chosen_bank;
  if describe_leave then
    k := chosen_class;
    if write_grant & o.queue.class = k then
      chosen_bank := Bank(o.queue.head);
      bank_known := true;
    elsif o.classes[k].ready | o.classes[k].pending then
      chosen_bank := Bank(o.classes[k].tail);
      bank_known := true;
    endif;
  endif;

  -- Packet record
  record_leave := ((o.packet_record.valid & o.packet_record.closed) | (close_now & o.receiving)) & describe_accept;
  record_resolve := o.packet_record.valid & o.packet_record.estate = EntryPending & queue_leave & o.queue.flow = o.packet_record.flow
                  & !(o.describe.valid & o.describe.flow = o.packet_record.flow);
  undefine r;
  r.valid := false;
  if first_write then
    r.valid := true;
    r.pkt := ih.pkt;
    r.flow := ih.flow;
    r.class := ih.class;
    r.head := new_cell;
    r.len := 1;
    r.link_next := new_cell;
    r.link_last := true;
    r.entry := first_entry;
    r.estate := first_state;
    r.doomed := ih.doom | Presented(o, ih.flow);
    r.closed := closes;
  elsif o.packet_record.valid then
    r := o.packet_record;
    if write_now then
      r.len := r.len + 1;
      if o.tail = o.packet_record.head then
        r.link_next := new_cell;
        r.link_last := false;
      endif;
    endif;
    if close_now then
      r.closed := true;
    endif;
    if Presented(o, o.packet_record.flow) then
      r.doomed := true;
    endif;
    if bump & bump_flow = o.packet_record.flow then
      r.entry := bump_entry;
      r.estate := EntryValid;
    elsif record_resolve then
      r.entry := queue_result;
      r.estate := EntryValid;
    elsif o.packet_record.estate = EntryReading then
      r.estate := EntryValid;
    elsif read_record & read_grant then
      r.entry := o.table[o.packet_record.flow];
      r.estate := EntryReading;
    endif;
  endif;
  if record_leave then
    ClearStage(m.packet_record);
  else
    m.packet_record := r;
  endif;

  -- Descriptor stage
  if record_leave then
    s := r;
    undefine s.closed;
    s.described := false;
    m.describe := s;
  elsif o.describe.valid & !describe_leave then
    s := o.describe;
    if Presented(o, o.describe.flow) then
      s.doomed := true;
    endif;
    if bump & bump_flow = o.describe.flow then
      -- Re-arm the descriptor write, which used the old entry
      s.entry := bump_entry;
      s.estate := EntryValid;
      s.described := false;
    elsif describe_resolve then
      s.entry := queue_result;
      s.estate := EntryValid;
    elsif o.describe.estate = EntryReading then
      s.estate := EntryValid;
    elsif read_describe & read_grant then
      s.entry := o.table[o.describe.flow];
      s.estate := EntryReading;
    endif;
    if desc_grant & !(bump & bump_flow = o.describe.flow) then
      s.described := true;
    endif;

    -- Write the early descriptor again when the older packet is dropped
    if describe_resolve & !write_grant then
      s.described := false;
    endif;
    m.describe := s;
  else
    ClearStage(m.describe);
  endif;

  -- Queue stage
  if describe_leave then
    s := o.describe;
    s.class := chosen_class;
    s.tail_queued := tail_queued;
    if bank_known then
      s.tail_bank := chosen_bank;
    else
      undefine s.tail_bank;
    endif;
    if Presented(o, o.describe.flow) then
      s.doomed := true;
    endif;
    if bump & bump_flow = o.describe.flow then
      s.entry := bump_entry;
    endif;
    undefine s.len;
    undefine s.estate;
    undefine s.described;
    m.queue := s;
  elsif o.queue.valid & !queue_leave then
    s := o.queue;
    if tail_left then
      s.tail_queued := false;
    endif;
    if Presented(o, o.queue.flow) then
      s.doomed := true;
    endif;
    if bump & bump_flow = o.queue.flow then
      s.entry := bump_entry;
    endif;
    m.queue := s;
  else
    ClearStage(m.queue);
  endif;

  -- Request the previous cell's link word
  push_request := (write_now & o.receiving) | (discard_ok & finalize);
  if !o.request[0].valid | accept0 then
    push_slot := 0;
  else
    push_slot := 1;
  endif;
  for j: slot_t do
    if push_request & push_slot = j then
      assert !o.request[j].valid | (j = 0 & accept0) | (j = 1 & accept1) "link word request overflow";
      m.request[j].valid := true;
      m.request[j].cell := o.tail;
      undefine m.request[j].word;
      m.request[j].word.owner := o.packet_record.pkt;
      if write_now then
        m.request[j].word.next := new_cell;
        m.request[j].word.last := false;
      else
        m.request[j].word.last := true;
      endif;
    elsif (j = 0 & accept0) | (j = 1 & accept1) then
      undefine m.request[j];
      m.request[j].valid := false;
    endif;
  endfor;

  -- Write the cell, and a last cell's own link word directly
  direct := write_now & closes;
  if write_now then
    p := ih.pkt;
    m.free[new_cell] := false;
    owner[new_cell] := p;
    if first_write then
      pkts[p].head := new_cell;
    endif;
    if closes then
      -- A one-cell packet names its own cell, which the dequeue reads again and squashes
      if first_write then
        m.link[new_cell].next := new_cell;
      else
        undefine m.link[new_cell].next;
      endif;
      m.link[new_cell].last := true;
      undefine m.link[new_cell].nextpkt;
      m.link[new_cell].owner := p;
    endif;
    m.tail := new_cell;
  endif;
  if take & ih.last then
    undefine m.tail;
  endif;

  -- Follow the ingress through a packet
  if take then
    m.receiving := !ih.last;
    if write_now then
      m.written := !closes;
      m.discarding := false;
    else
      m.written := o.written & !ih.last;
      m.discarding := !ih.last;
    endif;
    if discard_ok & !o.receiving then
      pkts[ih.pkt].fate := Doomed;
    endif;
    undefine m.ingress;
    m.ingress.valid := false;
  elsif ih.valid & ih.first & Presented(o, ih.flow) then
    m.ingress.doom := true;
  endif;

  ---------------------------------------------------------------- dequeue registers
  if start then
    m.test.newest := newest_start & !(newest_clear & newest_cell = o.select.cell);
  endif;

  -- Clear the flow's queued flag when its newest packet is sent
  test_newest := false;
  if arrival_head & head_send then
    test_newest := o.test.newest & !(newest_clear & newest_cell = o.arrival.cell);
  endif;
  m.flow_clear.valid := test_newest;
  if test_newest then
    m.flow_clear.flow := hd.flow;
  else
    undefine m.flow_clear.flow;
  endif;

  -- Select the next packet by strict priority, with a packet appended to an empty class
  for kk: class_t do
    avail[kk] := (o.classes[kk].ready & !(start & o.select.class = kk)) | o.classes[kk].pending
               | (append_valid & append_class = kk & !o.classes[kk].ready);
  endfor;
  found := false;
  for kk: class_t do
    if avail[kk] then
      found := true;
      k := kk;
    endif;
  endfor;
  if found then
    m.select.valid := true;
    m.select.class := k;
    if o.classes[k].pending then
      assert arrival_head & !isundefined(hw.nextpkt) "next packet of the class is missing";
      m.select.cell := hw.nextpkt;
    elsif o.classes[k].ready then
      m.select.cell := o.classes[k].head;
    else
      m.select.cell := append_cell;
    endif;
  else
    undefine m.select;
    m.select.valid := false;
  endif;

  -- Update the class queues; an append meets a take of the tail in the head register
  append_entry := false;
  undefine append_bank;
  undefine append_word;
  for kk: class_t do
    append_hit := append_valid & append_class = kk;
    take_hit := start & o.select.class = kk;
    take_tail := take_hit & o.classes[kk].head = o.classes[kk].tail;
    if append_hit & (take_tail | !(o.classes[kk].ready | o.classes[kk].pending)) then
      m.classes[kk].ready := true;
      m.classes[kk].head := append_cell;
    elsif o.classes[kk].pending then
      assert arrival_head & !isundefined(hw.nextpkt) "next packet of the class is missing";
      m.classes[kk].ready := true;
      m.classes[kk].head := hw.nextpkt;
    elsif take_hit then
      m.classes[kk].ready := false;
      undefine m.classes[kk].head;
    endif;
    m.classes[kk].pending := take_hit & !take_tail;
    if append_hit then
      m.classes[kk].tail := append_cell;
      m.copy[kk] := append_link;
      if (o.classes[kk].ready | o.classes[kk].pending) & !take_tail then
        append_entry := true;
        append_bank := Bank(o.classes[kk].tail);
        append_word.held := true;
        append_word.cell := o.classes[kk].tail;
        append_word.word := o.copy[kk];
        append_word.word.nextpkt := append_cell;
      endif;
    endif;
    if !m.classes[kk].ready & !m.classes[kk].pending then
      undefine m.classes[kk].head;
      undefine m.classes[kk].tail;
      undefine m.copy[kk];
    endif;
  endfor;

  ---------------------------------------------------------------- reclaim registers
  -- Test a head's pending flag with the request; the dequeue's start wins a tie
  if request & request_head then
    m.claim := o.pending[waiting_cell] & !(start & o.select.cell = waiting_cell)
             & !(claim_done & claim_cell = waiting_cell);
  else
    undefine m.claim;
  endif;
  m.reclaim_request.valid := request;
  if request then
    m.reclaim_request.head := request_head;
    m.reclaim_request.cell := request_cell;
  else
    undefine m.reclaim_request.head;
    undefine m.reclaim_request.cell;
  endif;
  m.reclaim_free.valid := in_flight & !o.reclaim_request.head;
  if m.reclaim_free.valid then
    m.reclaim_free.cell := o.reclaim_request.cell;
  else
    undefine m.reclaim_free.cell;
  endif;

  -- Queue the body jobs
  jn := o.job_count;
  if pop then
    for j: job_t do
      if j + 1 < o.job_count then
        m.jobs[j] := o.jobs[j + 1];
      endif;
    endfor;
    jn := jn - 1;
    undefine m.jobs[jn];
  endif;
  push := o.dequeue_job.valid | job_accept;
  if push then
    if o.dequeue_job.valid then
      push_cell := o.dequeue_job.cell;
    else
      push_cell := o.queue.head;
    endif;
    assert jn < JOBS "reclaim job queue overflow";
    m.jobs[jn] := push_cell;
    jn := jn + 1;
  endif;
  m.job_count := jn;
  m.room := jn <= 2;

  -- Register the lowest flagged head
  found := false;
  for j: cell_t do
    if !found & o.pending[j] then
      found := true;
      m.lowest_pending.cell := j;
    endif;
  endfor;
  m.lowest_pending.valid := found;
  if !found then
    undefine m.lowest_pending.cell;
  endif;

  ---------------------------------------------------------------- bank ports
  granted_now := false;
  for b: bank_t do
    any_held := o.append[b][0].held | o.append[b][1].held;
    link_free := !(dequeue_read & Bank(dequeue_cell) = b) & !(direct & Bank(new_cell) = b);
    write_held := link_free & o.waiting[b].valid;
    write_new := link_free & !o.waiting[b].valid & request_out & Bank(request_word.cell) = b;
    write_append := link_free & !o.waiting[b].valid & !(request_out & Bank(request_word.cell) = b) & any_held;
    reclaim_open := link_free & !(o.waiting[b].valid | (request_out & Bank(request_word.cell) = b) | any_held);

    -- Write one waiting word, new request or append
    if write_held then
      LinkWrite(o, o.waiting[b].cell, o.waiting[b].word);
      undefine m.waiting[b];
      m.waiting[b].valid := false;
    elsif write_new then
      LinkWrite(o, request_word.cell, request_word.word);
    elsif write_append then
      if o.append[b][0].held then
        oldest := 0;
      else
        oldest := 1;
      endif;
      LinkWrite(o, o.append[b][oldest].cell, o.append[b][oldest].word);
    endif;

    -- Hold a request that could not be written
    if !o.waiting[b].valid & request_out & Bank(request_word.cell) = b & !write_new then
      m.waiting[b] := request_word;
    endif;

    -- Hold every append until it is written or forwarded
    for j: slot_t do
      if append_entry & append_bank = b
         & ((j = 0 & !o.append[b][0].held) | (j = 1 & o.append[b][0].held & !o.append[b][1].held)) then
        m.append[b][j] := append_word;
      elsif (write_append & j = oldest) | (forwarded & Bank(o.select.cell) = b & forward_slot = j) then
        undefine m.append[b][j];
        m.append[b][j].held := false;
      endif;
    endfor;
    if append_entry & append_bank = b then
      assert !(o.append[b][0].held & o.append[b][1].held) "append entry overflow";
    endif;

    -- Grant the reclaim an idle link macro
    m.reclaim_taken[b] := request & Bank(request_cell) = b & reclaim_open;
    if m.reclaim_taken[b] then
      granted_now := true;
      m.reclaim_word := o.link[request_cell];
    endif;
  endfor;
  if !granted_now then
    undefine m.reclaim_word;
  endif;

  ---------------------------------------------------------------- flags
  -- The dequeue and the walker share the clear; a clear wins over the held set
  for j: cell_t do
    m.queued[j] := HeadQueued(o, j) & !(start & o.select.cell = j) & !(walker_clear & walker_cell = j);
    m.pending[j] := (o.pending[j] | (walker_pending & walker_cell = j)) & !(start & o.select.cell = j)
                  & !(claim_done & claim_cell = j);
    if !(write_now & new_cell = j) then
      m.newest[j] := ((o.set_held.valid & o.set_held.cell = j) | o.newest[j])
                   & !(o.newest_clear_held.valid & o.newest_clear_held.cell = j);
    endif;
    m.allocatable[j] := o.free[j] & !(write_now & new_cell = j);
  endfor;
  for g: flow_t do
    m.flow_queued[g] := FlowQueued(o, g);
  endfor;

  -- Apply the registered frees
  if o.dequeue_free.valid then
    Free(o.dequeue_free.cell, o.dequeue_free.credit, false);
  endif;
  if o.reclaim_free.valid then
    Free(o.reclaim_free.cell, true, true);
  endif;

  ---------------------------------------------------------------- ports
  -- Register the presented verdict every cycle
  m.presented := vd_now;
  if handshake then
    undefine m.vd;
    m.vd.valid := false;
    undefine vd_age;
  else
    m.vd := vd_now;
    if vd_now.valid then
      if age < LIMIT then
        vd_age := age + 1;
      else
        vd_age := age;
      endif;
    endif;
  endif;

  -- Accept an ingress cell into the empty place
  if in_kind != InIdle & !m.ingress.valid then
    m.ingress.valid := true;
    m.ingress.last := in_last;
    m.ingress.doom := false;
    if in_kind = InFirst then
      p := next_pkt;
      next_pkt := next_pkt + 1;
      pkts[p].fate := Open;
      pkts[p].flow := in_flow;
      pkts[p].covered := false;
      pkts[p].queued := false;
      m.ingress.pkt := p;
      m.ingress.first := true;
      m.ingress.flow := in_flow;
      m.ingress.class := in_class;
      if !in_last then
        in_open := p;
      endif;
    else
      m.ingress.pkt := in_open;
      m.ingress.first := false;
      undefine m.ingress.flow;
      undefine m.ingress.class;
      in_open := 0;
    endif;
  endif;

  -- Cover the packets of the flow whose first cell was accepted up to the handshake
  if handshake then
    for q: pid_t do
      if q != 0 & pkts[q].fate != Unborn & pkts[q].fate != Done & pkts[q].flow = vd_now.flow then
        if !pkts[q].covered & (pkts[q].fate = Open | pkts[q].fate = Queued) then
          pkts[q].deadline := LIMIT - age;
        endif;
        pkts[q].covered := true;
      endif;
    endfor;
  endif;
  SettleDropped();
end;

-- Ingress: a first cell (flow, class, end), a second cell, or nothing; verdict: a flow or nothing; egress room
ruleset f: flow_t; k: class_t; last: boolean; g: flow_t; room: boolean do
  rule "cycle, first cell and verdict"
    !drain & (BACKPRESSURE | room) & in_open = 0 & next_pkt <= PACKETS
    & (m.vd.valid -> m.vd.flow = g) & (m.vd.valid | verdicts_left > 0)
  ==>
  begin
    Cycle(InFirst, f, k, last, true, g, room);
  end;
end;

ruleset f: flow_t; k: class_t; last: boolean; room: boolean do
  rule "cycle, first cell"
    !drain & (BACKPRESSURE | room) & in_open = 0 & next_pkt <= PACKETS & !m.vd.valid
  ==>
  var g: flow_t;
  begin
    undefine g;
    Cycle(InFirst, f, k, last, false, g, room);
  end;
end;

ruleset g: flow_t; room: boolean do
  rule "cycle, second cell and verdict"
    !drain & (BACKPRESSURE | room) & in_open != 0 & (m.vd.valid -> m.vd.flow = g) & (m.vd.valid | verdicts_left > 0)
  ==>
  var f: flow_t;
  begin
    undefine f;
    Cycle(InNext, f, 0, true, true, g, room);
  end;
end;

ruleset room: boolean do
  rule "cycle, second cell"
    !drain & (BACKPRESSURE | room) & in_open != 0 & !m.vd.valid
  ==>
  var f: flow_t;
  begin
    undefine f;
    Cycle(InNext, f, 0, true, false, f, room);
  end;
end;

ruleset g: flow_t; room: boolean do
  rule "cycle, verdict"
    !drain & (BACKPRESSURE | room) & (m.vd.valid -> m.vd.flow = g) & (m.vd.valid | verdicts_left > 0)
  ==>
  var f: flow_t;
  begin
    undefine f;
    Cycle(InIdle, f, 0, false, true, g, room);
  end;
end;

ruleset room: boolean do
  rule "cycle"
    !drain & (BACKPRESSURE | room) & !m.vd.valid
  ==>
  var f: flow_t;
  begin
    undefine f;
    Cycle(InIdle, f, 0, false, false, f, room);
  end;
end;

-- Stop the traffic: finish the packet that is arriving, hold a presented verdict and keep the egress open
-- Drain cycles are the only rule then, and the run looks for a drain cycle that leaves the state unchanged short of
-- rest (a stuttering deadlock).
rule "stop the traffic"
  !drain
==>
begin
  drain := true;
end;

rule "drain cycle"
  drain & !Quiet()
==>
var f: flow_t;
var g: flow_t;
begin
  undefine f;
  undefine g;
  if m.vd.valid then
    g := m.vd.flow;
  endif;
  if in_open != 0 then
    Cycle(InNext, f, 0, true, m.vd.valid, g, true);
  else
    Cycle(InIdle, f, 0, false, m.vd.valid, g, true);
  endif;
end;

rule "resume the traffic at rest"
  drain & Quiet()
==>
begin
  drain := false;
end;

startstate
begin
  undefine m;
  for c: cell_t do
    m.free[c] := true;
    m.queued[c] := false;
    m.pending[c] := false;
    m.newest[c] := false;
    m.allocatable[c] := true;
    owner[c] := 0;
  endfor;
  for f: flow_t do
    m.table[f].chain := false;
    m.table[f].epoch := 0;
    m.flow_queued[f] := false;
  endfor;
  m.set_held.valid := false;
  m.newest_clear_held.valid := false;
  m.ingress.valid := false;
  m.receiving := false;
  m.discarding := false;
  m.written := false;
  undefine m.tail;
  m.packet_record.valid := false;
  m.describe.valid := false;
  m.queue.valid := false;
  m.last.valid := false;
  for j: slot_t do
    m.request[j].valid := false;
  endfor;
  for b: bank_t do
    m.waiting[b].valid := false;
    m.append[b][0].held := false;
    m.append[b][1].held := false;
    m.reclaim_taken[b] := false;
  endfor;
  for k: class_t do
    m.classes[k].ready := false;
    m.classes[k].pending := false;
  endfor;
  m.select.valid := false;
  m.arrival.valid := false;
  m.active.paused := false;
  m.dequeue_free.valid := false;
  m.dequeue_job.valid := false;
  m.flow_clear.valid := false;
  m.job_count := 0;
  m.room := true;
  m.reclaim_request.valid := false;
  m.reclaim_free.valid := false;
  m.lowest_pending.valid := false;
  m.vd.valid := false;
  m.vd_ready := true;
  m.presented.valid := false;
  m.intake.read := false;
  m.intake.write := false;
  for i: vreg_t do
    m.vreg[i].state := RegFree;
  endfor;
  m.walk_count := 0;
  m.walk.state := WalkIdle;
  for p: pid_t do
    pkts[p].fate := Unborn;
    undefine pkts[p].flow;
    undefine pkts[p].head;
    pkts[p].covered := false;
    undefine pkts[p].deadline;
    pkts[p].queued := false;
  endfor;
  next_pkt := 1;
  in_open := 0;
  verdicts_left := VERDICTS;
  undefine vd_age;
  drain := false;
end;

-- Properties

invariant "free flag matches ownership"
  forall c: cell_t do m.free[c] = (owner[c] = 0) end;

invariant "queued-head flag only on queued packets"
  forall c: cell_t do
    !m.queued[c] | (owner[c] != 0 & pkts[owner[c]].fate = Queued & pkts[owner[c]].head = c)
  end;

invariant "pending flag only on heads that the walker took"
  forall c: cell_t do
    !m.pending[c] | (owner[c] != 0 & pkts[owner[c]].fate = Taken & pkts[owner[c]].head = c)
  end;

invariant "no uncovered packet dropped"
  forall p: pid_t do
    p = 0
    | !(pkts[p].fate = Skipped | pkts[p].fate = Doomed | pkts[p].fate = Taken | pkts[p].fate = Cut)
    | pkts[p].covered
    | (m.vd.valid & m.vd.flow = pkts[p].flow)
  end;

-- Class choice: a flow with an uncovered packet queued keeps its queued flag set
invariant "queued flag set while the flow has a packet queued"
  forall p: pid_t do
    p = 0 | !(pkts[p].fate = Queued & !pkts[p].covered)
    | (m.set_held.valid & m.set_held.flow = pkts[p].flow)
    | (m.flow_queued[pkts[p].flow] & !(m.flow_clear.valid & m.flow_clear.flow = pkts[p].flow))
  end;

invariant "resting state is clean"
  Quiet() -> (forall c: cell_t do m.free[c] & !m.queued[c] & !m.pending[c] end);

