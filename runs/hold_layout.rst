Layout of the RTL with the late-packet hold
==========================================

This is the layout run of the RTL frozen at commit e9fd1a4 (runs/late_packets.rst), on the flow of commit 71689f6,
unchanged since. ``make signoff SIGNOFF_FLAGS=--record`` started from an empty build folder in a checkout whose RTL
and flow files are those of commit e9fd1a4. The stages run at their fixed thread counts. Setup is at SS and hold at
the worst loaded corner, on each stage's own wire estimate, with 5% OCV, 10% on the SRAMs and the 3% setup
uncertainty. Every figure rests on the SRAMs' typical-only views and is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized netlist
     - 99,564 cells, 17,264 flops, 54 clock gates, 9.0% SLVT
   * - Die
     - 251.478 x 378.000 um, 95,059 um2
   * - Core
     - 247.158 x 373.680 um, 92,358 um2
   * - Starting utilization
     - 51.89%, 47,925 um2 of cells and macros with the scan flops

The die area lies inside the limits' goal of 93,450 to 95,340 um2. The width grew by 0.054 um over the run of the RTL
of 71689f6 for the new flops (ages, the late-class mask and the held write's flag).

Stages
------

The last column gives the same stage of the RTL of commit 71689f6 on the same flow (runs/staging_layout.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - RTL of e9fd1a4
     - RTL of 71689f6
   * - 3_place
     - 24 min of global placement, WNS -645.1 ps (TNS -789.9 ns), 54%
     - 21 min, WNS -379.9 ps (TNS -302.6 ns), 54%
   * - 4_cts, setup repair
     - 4,108 s, from -706.0 ps to -56.3 ps (TNS -7.6 ns by the repair's own count), 796 failing endpoints
     - 2,150 s for the whole stage, from -437.6 ps to -44.4 ps
   * - 4_cts, hold repair
     - running when this record was written, from -111.5 ps (TNS -48.4 ns, 5,413 endpoints)
     - -39.9 ps after the stage

After placement the ten worst paths run from the dequeue's registered bank select (``u_dequeue.arrival_bank[7]``)
through its fan-out tree and the 256-bit bank multiplexer to the egress register, with a chain of 14 wire buffers
across the middle band (-645.1 ps). The single-cycle loop into the descriptor stage's load stands at -440.2 ps
(``u_enqueue.describe_packet[72]``, from bank 1's link macro). The cell allocator's search into its candidate
registers, which now puts the banks with link words to write last, stands at -220.3 ps. Synthesized alone and timed
without wires at SS, that search takes 1,119 ps against 916 ps for the allocator of 71689f6. A form that searches the
quiet and the waiting banks apart and in parallel took 1,073 ps and gave the same logs in ten bench runs, but it is
not in the RTL, because the tree stage's setup repair left other paths worst: at -77.7 ps a queued-head flag read of
the allocator, and at the end (-56.3 ps) an egress data register.

.. image:: hold_layout_place.png
   :width: 320
   :alt: Placed queue manager of the RTL with the late-packet hold

The picture is the placement stage's drawing of this run's placed database (flow/place.tcl), without the power grid,
scaled to half size and 64 colours. The macros and the two blocks of logic sit as in the run of the RTL of 71689f6.

Not run yet
-----------

The tree stage's hold repair, the global route and everything after it: the repairs on global-route wires, the
detailed route, the routed repairs, the finish, sign-off, the scan flush, the kit-update ECO and the hand-off views.
The chain takes about ten hours here, and ``make`` restarts it from the first stage whose inputs changed. The tree
stage's setup repair took almost twice as long as on the RTL of 71689f6, because it started 268 ps further behind.
