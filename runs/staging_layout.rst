Layout of the RTL with the staging slot
=======================================

This is the layout run of the RTL frozen at commit 71689f6, which adds the staging slot, the allocator's new pointer
and the descriptor claim (runs/closing_pipeline.rst), on the flow with its power grid on M8 and M9 only and the
outline sized from the netlist as it is placed. ``make signoff SIGNOFF_FLAGS=--record`` started from synthesis in a
checkout whose RTL and flow files are those of commit 71689f6. The stages run at their fixed thread counts. Setup is
at SS and hold at the worst loaded corner, on each stage's own wire estimate, with 5% OCV, 10% on the SRAMs and the
3% setup uncertainty. Every figure rests on the SRAMs' typical-only views and is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized netlist
     - 99,491 cells, 17,231 flops, 54 clock gates, 9.2% SLVT
   * - Die
     - 251.424 x 378.000 um, 95,038 um2
   * - Core
     - 247.104 x 373.680 um, 92,338 um2
   * - Starting utilization
     - 51.87%, 47,900 um2 of cells and macros with the scan flops

The die area lies inside the limits' goal of 93,450 to 95,340 um2, which the freeze of 9d51609 set from its own
outline of 94,394 um2. The height took one more 2.16 um step for the staging slot's flops.

Stages
------

The last column gives the same stage of the RTL of commit 9d51609 on the same flow (runs/frozen_layout.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - RTL of 71689f6
     - RTL of 9d51609
   * - 3_place
     - 21 min of global placement, WNS -379.9 ps (TNS -302.6 ns), 54%
     - 22 min, WNS -450.6 ps (TNS -512.8 ns), 54%
   * - 4_cts_tree
     - 369 s, setup -437.6 ps (TNS -617.2 ns), hold -95.7 ps
     - 369 s, setup -535.4 ps (TNS -777.9 ns), hold -91.7 ps
   * - 4_cts
     - 2,150 s, setup -44.4 ps (TNS -3,849.1 ps), hold -39.9 ps (TNS -6,698.7 ps), 54.4%
     - 2,162 s, setup -18.3 ps (TNS -1,748.0 ps), hold -43.2 ps (TNS -574.8 ps), 54.7%
   * - 5_1_global_route
     - 193 s, no overflow, setup -137.5 ps (TNS -41.0 ns), hold -78.5 ps (TNS -12.0 ns)
     - 147 s, no overflow, setup -126.1 ps (TNS -35.0 ns), hold -15.8 ps
   * - 5_2_global_repair
     - 2,458 s, setup -44.8 ps (TNS -18.0 ns), hold +4.7 ps, 54.6%
     - see runs/frozen_layout.rst
   * - 5_3_eco, estimate before its repairs
     - setup -38.2 ps, hold -33.4 ps
     - see runs/frozen_layout.rst

After placement the worst path runs from a link macro's read data through the dequeue's chase and the enqueue's
bank choice into the descriptor stage's load (``u_enqueue.describe_packet[65]``, -379.9 ps), then into the link
macros' inputs (-312.4 ps on bank 1). That is the block's single-cycle loop from the link macros' outputs, as on
the RTL of 9d51609, whose placement's worst path ended in the packet record.

.. image:: staging_layout_place.png
   :width: 320
   :alt: Placed queue manager of the RTL with the staging slot

The picture is the placement stage's drawing of this run's placed database (flow/place.tcl), without the power grid,
scaled to half size and 64 colours.

The global route of the tree stage's database had no overflow and 1,719,951 um of wire, against 1,690,729 um on the
RTL of 9d51609.
Its hold figure is 62.7 ps worse than that run's at the same stage. The repairs on global-route wires took it to
+4.7 ps, and its cause was not read from the paths.

Not run
-------

The run stopped in the eco stage, after the repairs on global-route wires, when its build folder was lost with the machine, and was
not started again because the RTL changed at commit e9fd1a4 (runs/late_packets.rst, runs/hold_layout.rst). Its
detailed route, routed repairs, finish, sign-off, scan flush, kit-update ECO and hand-off views never ran.
