===========================
Queue Manager Design Review
===========================

The plan of the queue manager was reviewed against the requirements before design work, by working concrete cases
through it. The revised plan was reviewed a second time, and the protocol models found two more faults. Two faults of
the signed-off RTL, and three of their fixes, were found by testbench runs, and a review of the staging slot and the
allocator's pointer found one more. Each fault is listed below with its failing case, its severity, the fix that is now
in the Queue Manager Specification, and the runs that cover it.

The testbench runs are ``workload``, ``random`` (seeds 1 to 3), ``buffer``, ``upper_heads``, ``registers``, ``resets``,
``reset_events``, ``crossing``, ``review_a``, ``review_b``, ``cases``, ``ingress_rate``, ``one_cell_rate``,
``one_cell_backlog``, ``withdrawn_verdict``, ``priority_burst``, ``priority_one_cell`` and ``priority_shared_macro``. You select one with
``+test=NAME``, several with a comma list, and a seed with ``+seed=N``. The reference model of the testbench checks the
port rules of the Queue Manager Interface in each run, and each run ends with a check at rest that credits and transfers
add up to the accepted cells. The messages model and the pipeline model are the Murphi models of the specification,
section Protocol models. A finding is closed only when its runs pass. On the RTL of the commit that states this, every
run passes except ``one_cell_rate`` in one seed at 6 banks and one at 7 (finding K). The Murphi models were not run again on it.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 1. A packet of flow F leaves and its head cell becomes a body cell of a queued packet of flow G. A verdict
       for F walks from that cell, finds F's stale descriptor, credits cells that were sent and lets the reclaim free
       G's live cells. A stale packet that the dequeue already dropped is freed and credited twice in the same way.
     - critical
     - A queued-head flag per cell, set at queuing and cleared by test and clear by the unit that takes the packet.
       The walk stops at a clear flag or a flow or epoch mismatch, so each cell is freed and credited once.
     - ``review_a`` (finding 1, both sequences), messages and pipeline models
   * - 2. A class holds one packet. The dequeue reads its head link word while the append of the next packet to that
       word still waits in the link buffer. The class looks empty, the appended packet and all later ones of the
       class are lost, and their cells leak.
     - critical
     - Class heads and tails in flops in ``class_queues``. Taking the tail empties the class at once, an append to an
       empty class writes the head register, and an append that meets the dequeue's read is forwarded.
     - ``review_a`` (finding 2, every offset of the collision), messages and pipeline models
   * - 3. The walk takes eight 6-cell packets, and the reclaim needs 48 link reads in series to free them. The
       dequeue skips the first one, frees its head cell and the cell is used again. The reclaim then reads the new
       owner's link word, frees live cells and leaks the purged body.
     - high
     - The walker sets a reclaim-pending flag on the head of each packet of two cells or more that it takes. The
       reclaim reads a head's link word only in the cycle in which it tests that flag, and it uses the word only if
       it wins the flag. The dequeue clears the flag when it starts the packet. Whichever takes the flag first takes
       the body, the dequeue in a tie, and the dequeue always frees the head.
     - ``review_a`` (finding 3), ``cases`` (case 3)
   * - 4. Two verdicts on different flows arrive one cycle apart, and the first flow has a long chain. The second
       verdict waits behind the first walk, and its flow's packets keep leaving for about 40 cycles against a limit of
       4.
     - critical
     - Each verdict is applied on acceptance. Its epoch is bumped with top priority, a verdict register holds
       {flow, old epoch}, and only the walk is queued.
     - ``review_a`` (finding 4, two flows, one flow, five verdicts), pipeline model
   * - 5. Two-cell packets of one flow, or of flows of one ``flow[0]`` parity, need three accesses per packet on one
       flow-table macro, which gives 2 cells in 3 cycles.
     - high
     - The dequeue no longer reads the flow table, and the enqueue keeps the last flow's entry in a register. The
       worst mix then needs one access per macro per cycle.
     - ``workload``, ``review_a`` (finding 5)
   * - 6. A registered ``eg_ready`` loads the egress register on the previous cycle's ready, so a cell is lost when
       ready falls and sent twice when it rises.
     - high
     - ``eg_ready`` drives the load enables of the egress register and its two-entry skid buffer directly. The
       dequeue reads a cell only when a place is sure to be free for it, so no cell is refused or read twice.
       ``in_ready`` comes from a flop, and the ingress buffer has three places.
     - ``review_a`` (finding 6, backpressure patterns), ``random`` (seeds 1 to 3), setup timing of the ``eg_ready``
       path at sign-off
   * - 7. Cells of one packet arrive without an end. The open packet takes all free cells, ``in_ready`` falls at 2,048
       cells, and only a reset recovers.
     - high
     - The MAX_CELLS register. At that length the packet is closed and dropped, its remaining cells are discarded and
       credited, and the error is counted. A bad byte count drops the packet in the same way.
     - ``review_b`` (finding 7), ``buffer``
   * - 8. After an odd number of accesses ``hrst_n`` clears only the request toggle. The clk side sees an unequal
       pair and performs a phantom access, and a read in the first cycle after the reset runs twice. ``rst_n`` alone
       replays the last write.
     - medium
     - Either reset clears both halves of the bridge, the hclk side answers with ERROR until the clk side is back
       with equal toggles, and each reset lasts at least 10 ns.
     - ``review_b`` (finding 8), ``resets``, ``crossing``
   * - 9. Two-cell packets both ways use the descriptor in each cycle, so a walk at low priority does not run, and
       one-cell packets need a read and a write per cycle.
     - medium
     - The walker has top priority on the descriptor, and traffic slows while a walk runs. One-cell packets run at
       one per two cycles, and full rate is stated for packets of two cells or more.
     - ``workload`` (walk of a long chain), ``review_b`` (finding 9)
   * - 10. A flow has an old packet in class 7 and newer ones in class 0. The newer ones leave first, so the walk
       stops early and never reaches the old packet, whose 4-bit epoch matches again after 16 more verdicts.
     - medium
     - A packet joins its chain's class while the chain's tail is queued, so a flow leaves in order and a walk reaches
       all queued packets of its epoch. A verdict register is freed only after its walk.
     - ``review_b`` (finding 10, 18 verdicts on one flow), messages model
   * - 11. The unsent rest of a packet cut by a verdict fits no credit rule, and two credits can fall due in one
       cycle on a port without ready.
     - medium
     - The remainder of a cut packet goes to the reclaim and is credited as it is freed. Credits due in one cycle are
       added into one transfer.
     - ``review_b`` (finding 11), messages and pipeline models
   * - 12. After a packet ends, the next packet's address, its descriptor and its check come in series, so one class
       of two-cell packets reaches 2 cells in 3 cycles.
     - medium
     - The next packet's head cell is read together with its descriptor and squashed before the egress register if
       the check fails.
     - ``review_b`` (finding 12), ``workload``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - 1. Nine packets of a flow are queued, and a tenth has written its flow entry while a link or descriptor
       write of it still waits, so its flag is clear. A verdict's walk starts at the tenth, stops there, and the nine
       are sent.
     - critical
     - A packet is queued (flag set, class append, flow entry) only once its link words and descriptor are written.
     - ``cases`` (case 1), messages and pipeline models
   * - 2. A long walk holds every verdict register, so a new verdict waits at the port with ``vd_ready`` low, and its
       flow's packets keep leaving for hundreds of cycles against a limit counted from the port.
     - high
     - A presented register samples ``vd_valid`` and ``vd_flow`` every cycle. From the next cycle the dequeue skips,
       and the enqueue dooms, that flow's packets by flow alone.
     - ``review_a`` (finding 4, fifth verdict waiting), ``cases`` (case 2), pipeline model
   * - 3. A walk takes 100 packets of 18 cells that sit behind a blocked class and credits 1,800 cells, which stay in
       use until the dequeue passes them. The classifier sends against the credits, the buffer fills and every class
       stops.
     - high
     - A cell is credited only when it is freed. Through the reclaim-pending flags the reclaim frees each taken body
       at once, and the head cell follows when the dequeue passes it.
     - ``cases`` (case 3, bodies freed while ``eg_ready`` is low), ``upper_heads`` (purged heads above the kept
       cells of every bank, bodies freed while ``eg_ready`` is low)
   * - 4. After a verdict the enqueue's last-flow register keeps the old epoch. The flow's next packet, which arrives
       after the verdict, is stamped with it and dropped as stale, and its flow-table write restores the old chain.
     - critical
     - The bump is written in the same cycle into every copy of the entry that the enqueue holds.
     - ``cases`` (case 4), messages and pipeline models
   * - 5. A flow's only packet leaves and its head cell becomes another flow's queued head. The flow's next packet, of
       another class, finds the flag at its old tail set, joins the old class and can starve there.
     - medium
     - A queued flag per flow, set when a packet of the flow is queued and cleared when the flow's newest queued
       packet is sent, with a newest flag per cell to find that packet. A packet keeps its chain's class only while
       the flow's flag is set. A mark per cell cannot do this, because the reused cell looks like a queued tail. An
       earlier fix read the tail's descriptor on a class change, which cost a cycle for each such packet at two-cell
       packets and held ``workload`` at 0.864 cells per cycle.
     - ``cases`` (case 5, including the reused head cell), ``workload``, messages and pipeline models (with the
       earlier fix)

Protocol models
===============

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - A. A closing packet's descriptor is written from the flow entry just before an epoch bump of its flow and
       keeps the old epoch. An uncovered packet is dropped as stale, or, after a second verdict, a covered packet is
       sent. Found by the messages model.
     - high
     - A bump re-arms the closing packet's descriptor write and class choice, so the descriptor is written again
       from the bumped entry.
     - messages model, ``cases`` (case 4, ``model_finding_a``, ``model_counterexample``)
   * - B. The dequeue frees the head cell of a packet that the walker took before the reclaim reads that head's link
       word. The cell is used again, and the reclaim follows the new owner's link word. Found by the messages model,
       and by the pipeline model without its fix.
     - high
     - The reclaim-pending flags of finding 3. The models pass with an earlier form of this fix, in which the reclaim
       frees the head, and do not model the flags.
     - ``review_a`` (finding 3), ``cases`` (case 3, ``model_finding_b``)

Timing changes at closure
=========================

Two RTL changes were made for timing after the first complete sign-off run. Each was worked through the cases below
before it was built.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - C. A packet enters the record while a packet of another group leaves it. The one-hot group copy must change
       in the same cycle as the record's flow, or the leaving packet's group word is read with the new group.
     - high
     - The copy is loaded by the record's own load (``first_write``) from the same source, and reset with it, so
       it changes in exactly the record's cycles. The assertion ``group_select_matches`` checks it after each load.
     - every bench run with assertions, ``random`` (seeds 1 to 3), ``cases`` (case 12, the queued flag of every flow)
   * - D. The egress gate closes while a cell waits for ``eg_ready`` and the sink takes it. The places must still
       shift.
     - high
     - The gate is open whenever a place is full (``eg_valid``) or a cell arrives, and every change of a place
       needs one of the two. ``eg_ready`` only steers the hold multiplexers.
     - ``workload``, ``buffer``, ``random`` (seeds 1 to 3)
   * - E. The places hold their data while empty instead of loading whatever arrives, so the egress data differ
       from before while ``eg_valid`` is low.
     - low
     - The Queue Manager Interface gives the egress fields no meaning while ``eg_valid`` is low.
     - reference model of every run

Faults found after sign-off
===========================

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - F. Two-cell packets of three flows of one parity run at one cell per cycle each way behind a backlog. Packets
       A, B and C of one flow arrive back to back. B's first link word waits two cycles for its bank's link macro, C
       leaves the descriptor stage only in the cycle after B is queued, and the write stage starts no first cell in
       the cycle in which the record's packet moves on. The ingress takes 3,998 cells in 4,000 cycles at 8 banks. At
       6 banks ``in_ready`` is low in 118 of 60,000 cycles, and a class-3 packet starts 11 cycles after a one-cell
       class-6 packet is complete.
     - medium
     - A packet whose entry waits for the queue-stage packet of its flow moves on in the cycle in which that packet
       is queued, with the entry that the queuing writes and that packet's class. A waiting slot behind the packet
       record takes a closed packet that the descriptor stage cannot take yet, so the write stage starts a packet of
       two cells or more whenever the waiting slot is free, decided from registers. A one-cell packet still waits for
       an empty record.
     - ``ingress_rate`` at 6, 7 and 8 banks, ``workload``
   * - G. A verdict for flow F is presented while ``vd_ready`` is low and withdrawn before it is accepted. The dequeue
       skips F's last queued packet on the presented register, and no bump follows, so F's entry keeps its count and
       class and F's queued flag stays set. F's next packet, of another class, joins the old class, and its queuing
       clears the newest flag of the old packet's head cell, which can head another flow's packet by then. That
       flow's queued flag then never clears, and its next packet joins a stale class.
     - high
     - The dequeue clears the flow's queued flag for a stale packet that it took and that carries the newest flag
       when only the presented register covers it, as for a sent packet. A packet that a verdict register covers
       leaves the flag set, because that verdict's bump empties the chain.
     - ``withdrawn_verdict`` at 6, 7 and 8 banks, with the assertions of ``cell_allocator`` on
   * - H. With the fix of F, one-cell packets of classes 0 to 7 arrive back to back behind a backlog of classes 0 to 2.
       A first cell enters the record as the record's closed packet moves on, and sends no flow-table read with its
       write. Its read, made a cycle later from the record, counts as repeated and goes before the queue stage's
       flow-table write, so a one-cell class-6 packet is queued 9 cycles after its last cell, and a class-2 packet
       has its first cell transferred at a + 11, ahead of it. This happens at 6, 7 and 8 banks.
     - medium
     - A first cell that enters a held record sends its read with its write when the record's packet needs no read.
       Otherwise the record's first read for it gives way to the queue stage's write, as a first cell's read does.
       With that fix the bound was still missed at 6 banks, where a wait of the queue stage held the descriptor
       stage and its write then lost a cycle to the dequeue's start read. A staging slot now takes a described packet
       while the queue stage waits, so the descriptor stage keeps its write cycles (finding I). A two-cell packet and
       four one-cell packets accepted back to back still need five descriptor writes, which came one cycle too late
       in one of the two phases of the dequeue's start reads. The enqueue therefore claims the descriptor macro ahead
       of the dequeue's start read while its ingress buffer is full. Bursts whose flows share one flow-table macro
       still missed the bound (finding K).
     - ``priority_burst`` and ``priority_one_cell`` at 6, 7 and 8 banks
   * - I. With the fix of F, one-cell packets of 64 random flows in random classes run at one packet per two cycles
       each way at 6 banks. A one-cell packet in the queue stage waits two cycles for an append entry of its class
       tail's bank, the record keeps its closed packet, and the next one-cell packet waits for an empty record.
       ``in_ready`` is low in two cycles running, and a window of 4,000 cycles takes 1,999 packets.
     - medium
     - A staging slot between the descriptor and queue stages takes a packet whose descriptor is written while the
       queue stage still holds an older one, so a wait of the queue stage no longer costs the descriptor stage a
       write cycle. The cell allocator's pointer moves only when a cell is written, so one-cell packets, written in
       every second cycle, spread over all banks. Moving in every cycle, it gave them only three of 6 banks, whose
       link macros then filled their append entries in runs of waits longer than one slot takes.
     - ``one_cell_rate`` and ``one_cell_backlog`` at 6, 7 and 8 banks
   * - J. With the pointer of I moving only on a write and a step of three banks at 8 banks, cells written in every
       cycle take only the odd banks, because the second candidate is always even. 4-cell packets at full rate each
       way write banks 0, 2, 4 and 6 never, and four link macros carry every link write, append and head read.
     - low
     - The step is five banks at 8 banks (one at 6, four at 7), which spreads writes in every first to fourth cycle
       over all banks.
     - none at the ports, which do not show the bank choice; a run of the allocator alone, which is not kept
   * - K. With the fixes of H and I, one-cell packets of mixed classes on flows of one flow-table macro arrive behind
       a two-cell packet and a backlog of classes 0 to 2. A last cell is written to a bank whose link macro still
       holds the previous packet's last link word, and the queue stage waits up to four cycles for it. Each packet
       needs a read and a write on the one macro, so the queue stage gets every second cycle and never makes up a
       wait. A class-2 packet has its first cell transferred at a + 11 ahead of a one-cell class-7 packet queued at
       a + 9. ``priority_shared_macro`` misses the bound in every seed from 1 to 50 at 6, 7 and 8 banks.
     - medium
     - The cell allocator puts banks whose link macro has words to write last. A queued packet's flow entry waits
       in the last-flow register for a free cycle of its macro, and the walker's intake takes it from there. The
       descriptor stage claims the descriptor macro for a packet six cycles after its last cell. At full rate on
       one macro the closing pipeline still falls behind for as long as the mix lasts, so the dequeue selects no
       class below a packet that is not queued eight cycles after its last cell. The egress then waits, and
       ``one_cell_rate`` sends 1,998 packets in one 4,000-cycle window in one of 109 seeds at 6 banks and one of 49
       at 7 banks.
     - ``priority_shared_macro``, ``priority_one_cell`` and ``priority_burst`` at 6, 7 and 8 banks
