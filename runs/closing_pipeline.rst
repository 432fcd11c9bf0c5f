Closing pipeline at one-cell rates
==================================

The RTL of commit 9d51609 missed two stated figures at 6 banks: one-cell packets lost ingress cycles (Specification,
Throughput, row One-cell packets), and one-cell packets of a burst were queued after a + 8 (Queue Manager Interface,
section Ordering). This record gives the cause, the three changes of commit 71689f6, and the runs before and after.
Every run below is a Verilator build of the testbench with the RTL's assertions, as ``make assert`` builds it, and the counts after are from the builds of ``make assert`` on commit 71689f6.

Cause
-----

The descriptor macro has one port. While one-cell packets run each way, the dequeue's start reads take every second
cycle and the enqueue's descriptor writes the others, so a write cycle that the enqueue misses is never made up.
Three things made it miss them:

* A wait of the queue stage, for a link word or an append entry of its class tail's bank, held the descriptor
  stage, whose next write then fell on a cycle of the dequeue's.
* The cell allocator's pointer moved in every cycle, so one-cell packets, written in every second cycle, took only
  three of 6 banks (and four of 8). Their link macros carried every cell's link word, append and head read, and the
  append entries were full in runs of two and three queue-stage waits. A trace of ``one_cell_rate`` seed 20 at 6
  banks wrote and read only banks 0, 2 and 4 for the 140 cycles shown, and queued four packets in a row after two or
  three cycles' wait each.
* A two-cell packet and four one-cell packets accepted back to back need five descriptor writes. In one of the two
  phases of the dequeue's reads the fifth came at a + 8, and the packet was queued at a + 9.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - Effect
   * - Staging slot between the descriptor and queue stages (rtl/enqueue.sv)
     - A packet whose descriptor is written waits there while the queue stage holds an older packet, and the
       descriptor stage takes the next one. The link-word tags grow from 2 to 3 bits for the fifth packet in flight.
   * - Allocator pointer moves only on a write (rtl/cell_allocator.sv)
     - Steps of 1, 4 and 5 banks at 6, 7 and 8 banks spread cells written every first to fourth cycle over all banks.
       A step of 3 at 8 banks, the first choice, wrote only the odd banks at full rate; a review of the change found
       it (Queue Manager Design Review, finding J).
   * - Descriptor claim (rtl/enqueue.sv, rtl/dequeue.sv)
     - While the ingress buffer holds three cells, the descriptor stage's write of a packet with a known entry goes
       before the dequeue's start read, except in the cycle after a walk's access. The claim is made of registers.

Results
-------

Failing seeds, before (RTL of 9d51609) and after (RTL of 71689f6). ``one_cell_backlog`` and ``priority_one_cell``
are the tests added for these faults; the counts before come from their first runs on the old RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Test
     - Seeds
     - 6 banks, before and after
     - 7 banks, before and after
     - 8 banks, before and after
   * - ``one_cell_rate``
     - 1 to 49
     - 15, 0
     - 0, 0
     - 0, 0
   * - ``one_cell_backlog``
     - 1 to 20
     - 20, 0
     - 0, 0
     - 0, 0
   * - ``priority_burst``
     - 1 to 49
     - 0, 0
     - 1 (seed 26), 0
     - 0, 1 (seed 47)
   * - ``priority_one_cell``
     - 1 to 20
     - 20, 3 (seeds 3, 4, 9)
     - 20, 4 (seeds 1, 7, 8, 9)
     - 20, 2 (seeds 7, 12)
   * - ``ingress_rate``
     - 1 to 10
     - seed 1 only, 0; 0
     - seed 1 only, 0; 0
     - seed 1 only, 0; 0
   * - ``withdrawn_verdict``, ``random``
     - 1 to 3
     - not counted; 0
     - not counted; 0
     - not counted; 0

The default seed of every run in ``make assert`` passes, except ``priority_one_cell`` at 7 banks, which misses the
bound once and is listed (tests/assert/listed_miss.sh). Each remaining miss is one packet in 6,000 rounds. The one
traced at 6 banks (seed 4) is a burst whose flows all use one flow-table macro: each one-cell packet needs a read
and a write there, the queue stage's write lost to repeated first reads in every second cycle, and the packet was
queued at a + 9. The miss of ``priority_burst`` at 8 banks (seed 47) is a one-cell packet behind three others whose
descriptor stage landed on a cycle of the dequeue's while the ingress buffer held only two cells, so no claim was
made.

Not checked
-----------

* The Murphi models hold neither the staging slot nor the claim, and were not run on this RTL.
* No test counts the cells written to each bank. A check that read the design's bank write enables failed on the
  step of finding J and on mutant 25 of the sign-off draw, and passed at 6, 7 and 8 banks with seeds 1 to 3, but
  sign-off does not let the testbench reach inside the design, so it was taken out again. The spread of finding J
  was seen in a run of the allocator alone, which the project does not keep.
* The claim's timing is judged only by the layout run of this RTL (runs/staging_layout.rst).
