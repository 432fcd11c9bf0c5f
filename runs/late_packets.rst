Late packets on one flow-table macro
====================================

The RTL of commit 71689f6 still missed the priority bound of the Queue Manager Interface, section Ordering, after
bursts of one-cell packets whose flows share one flow-table macro (Queue Manager Design Review, finding K). This
record gives the cause, the changes of commit e9fd1a4, and the runs before and after. Every run is a Verilator build
of the testbench with the RTL's assertions, as ``make assert`` builds it.

Cause
-----

Traces of ``priority_one_cell`` and ``priority_shared_macro`` showed two kinds of wait.

* The queue stage waited for the packet's last link word. The word was held in its bank's entry because the dequeue
  read that bank, and the cell allocator then put new last cells into the same bank, whose direct link writes go
  first. At 8 banks the word waited four cycles, at 6 banks two.
* Each packet on one flow-table macro needs a read and a write there. In the traces the macro was busy in every
  cycle, a read for the descriptor stage's packet and then the queue stage's write, and the descriptor stage's
  packets were six and seven cycles old. The ingress buffer stays full while one-cell packets arrive at one per two
  cycles, so a packet reaches the record four or five cycles after its last cell.

The Macro access budget of the Queue Manager Specification allows one flow-table access per cycle with no slack for
two-cell packets of one parity, and one-cell packets need the same. Once the closing pipeline is behind, it stays
behind for as long as such a mix lasts, so no change to the queue stage alone can queue every packet by a + 8.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - Effect
   * - Banks with link words to write come last (rtl/cell_allocator.sv, rtl/enqueue.sv)
     - The candidate search takes banks without a held request, a request register aimed at them or two full append
       entries first.
   * - Held flow-table write (rtl/enqueue.sv, rtl/table_arbiter.sv, rtl/purge_walker.sv)
     - The queued packet's entry waits in the last-flow register. A packet is queued when the register is free or
       its entry is written in that cycle, and reads go first while no packet waits. The walker's intake takes the
       held entry of its flow.
   * - Descriptor claim at age 6 (rtl/enqueue.sv)
     - The descriptor stage also claims the macro for a packet whose last cell was accepted six cycles ago.
   * - Hold for late packets (rtl/enqueue.sv, rtl/dequeue.sv)
     - Every closing stage counts its packet's cycles since the last cell. The dequeue selects no class below a
       packet that is eight cycles old and not yet queued.

Steps taken on the way, each at 6 banks, with the tests of commit 82aad33:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - ``priority_shared_macro``, failing seeds
     - ``priority_one_cell``, failing seeds
   * - 71689f6
     - 50 of 50
     - 15 of 100
   * - allocator change alone
     - not run
     - 2 of 300 (seeds 78 and 187)
   * - with the claim at age 6
     - not run
     - 5 of 300
   * - with the held write as well
     - 11 of 14
     - not run
   * - with the hold as well (e9fd1a4)
     - 0 of 50
     - 0 of 100

Results
-------

Failing seeds, before (RTL of 71689f6) and after (RTL of e9fd1a4).

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Test
     - Seeds
     - 6 banks, before and after
     - 7 banks, before and after
     - 8 banks, before and after
   * - ``priority_shared_macro``
     - 1 to 50
     - 50, 0
     - 50, 0
     - 50, 0
   * - ``priority_one_cell``
     - 1 to 100
     - 15, 0
     - 17, 0
     - 14, 0
   * - ``priority_burst``
     - 1 to 49
     - 0, 0
     - 0, 0
     - 1 (seed 47), 0
   * - ``one_cell_rate``
     - 1 to 49
     - 0, 1 (seed 10)
     - 0, 1 (seed 48)
     - 0, 0
   * - ``one_cell_backlog``
     - 1 to 20
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``ingress_rate``
     - 1 to 10
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``withdrawn_verdict``
     - 1 to 3
     - 0, 0
     - 0, 0
     - 0, 0

At 8 banks ``random`` (seeds 1 to 3), ``cases`` and ``workload`` pass after. ``one_cell_rate`` at 6 banks passes
seeds 50 to 109 as well. The two failing ``one_cell_rate`` runs send 1,998 packets in one 4,000-cycle window, against
2,000: the hold kept the egress waiting for late packets. In the traced window at 6 banks (seed 10) a one-cell packet
in the queue stage waited a cycle for an append entry of its class tail's bank, the packets behind it reached age 8,
and the select found only lower classes in four cycles of the next 13.

``priority_shared_macro`` holds the egress low for 40 cycles behind a backlog of classes 0 to 2, then sends a
two-cell packet of class 3 to 7, 8 to 16 one-cell packets of random classes and 12 packets of classes 0 to 2, all on
flows of one parity, 4,000 rounds a run. On the RTL of 71689f6 it missed the bound in about one burst in 110 at 8
banks, 160 at 6 and 280 at 7.

Not checked
-----------

* The Murphi models hold neither the held flow-table write nor the walker's use of it, and were not run on this RTL.
* The cost of the hold to the egress is measured only by ``one_cell_rate`` and ``workload``. No test measures the
  egress rate of two-cell packets of one parity at full rate each way with classes above the queued ones.
* The timing of the new paths is judged only by the layout run of this RTL.
