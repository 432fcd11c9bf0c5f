Layout of the frozen RTL
========================

This is the layout run of the RTL of commit 9d51609, which mends the four faults of the Queue Manager Design Review,
section Faults found after sign-off, on the flow with its power grid on M8 and M9 only and the outline sized after
the scan swap. ``make signoff SIGNOFF_FLAGS=--record`` started from an empty stage chain, from synthesis, in a
checkout whose RTL and flow files are those of commit 9d51609. The stages run at their fixed thread counts. Setup is
at SS and hold at the worst loaded corner, on each stage's own wire estimate, with 5% OCV, 10% on the SRAMs and the
3% setup uncertainty. Every figure rests on the SRAMs' typical-only views and is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized netlist
     - 98,551 cells, 17,124 flops, 54 clock gates, 8.9% SLVT
   * - Die
     - 251.154 x 375.840 um, 94,394 um2
   * - Core
     - 246.834 x 371.520 um, 91,704 um2
   * - Starting utilization
     - 52.13%, 47,804 um2 of cells and macros with the scan flops

The die area of 94,394 um2 is the outline that this RTL freeze returns to the limits.

Stages
------

The last column gives the same stage of the RTL of commit 688e2ed on the same flow (runs/mended_layout.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - RTL of 9d51609
     - RTL of 688e2ed
   * - 3_place
     - 22 min, WNS -450.6 ps (TNS -512.8 ns), 14,011 um2 of cells, 54%
     - WNS -359.1 ps (TNS -147.1 ns)
   * - 4_cts_tree
     - 369 s, setup -535.4 ps (TNS -777.9 ns), hold -91.7 ps
     - 490 s, setup -511.2 ps (TNS -457.2 ns), hold -96.7 ps
   * - 4_cts
     - 2,162 s, setup -18.3 ps (TNS -1,748.0 ps), hold -43.2 ps (TNS -574.8 ps), 54.7%
     - 2,984 s, setup -18.9 ps (TNS -208.3 ps), hold -45.3 ps (TNS -1,114.3 ps), 54.1%
   * - 5_1_global_route
     - 147 s, no overflow, setup -126.1 ps (TNS -35.0 ns), hold -15.8 ps
     - 244 s, no overflow, setup -109.7 ps (TNS -19.5 ns), hold -12.6 ps
   * - 5_2_global_repair
     - 1,460 s, setup -36.3 ps (TNS -8.3 ns), hold +10.0 ps, 14,936 um2 of cells, 54.8%
     - 2,939 s, setup -36.2 ps (TNS -5.8 ns), hold +10.0 ps
   * - 5_3_eco_global_route
     - 256 s, setup -76.1 ps (TNS -760.2 ps), hold -7.7 ps (TNS -30.2 ps)
     - 371 s, setup -44.1 ps (TNS -677.7 ps), hold -27.2 ps (TNS -3.8 ns)
   * - 5_3_eco_setup_1
     - 947 s, setup -17.5 ps (TNS -28.8 ps)
     - 1,485 s, setup +6.5 ps
   * - 5_3_eco_hold_1
     - 1,629 s, hold +12.0 ps
     - 4,564 s, hold +12.0 ps
   * - 5_3_eco_repair
     - 1,692 s, setup -18.3 ps (TNS -34.4 ps), hold +0.3 ps, 15,037 um2 of cells, 54.9%
     - 4,666 s, setup +1.5 ps, hold +9.1 ps, 14,889 um2 of cells, 54.4%
   * - 5_3_eco, routed in detail and extracted
     - 4,396 s, setup -20.5 ps (TNS -139.5 ps), hold -22.2 ps in the stage's path report
     - 7,958 s, setup -48.3 ps (TNS -248.4 ps), hold -4.9 ps (TNS -16.8 ps)
   * - 5_4 routed repair, before its route of the changed nets
     - 310 s, setup +12.4 ps, hold +5.1 ps, 15,077 um2 of cells, 54.9%
     - not run

After the pre-route repairs the only paths under 0 ps on global-route wires are the egress port paths: eg_ready into
the dequeue's eg_valid (-18.3 ps) and its held count (-12.0 ps), and a register into eg_bytes[3] (-4.2 ps). Every
path inside the block, the record's loop among them, meets setup there. The stage times rest on the stages' own
counters, and the ECO stage's are cumulative within it.

The global route of the tree stage's database had no overflow and 1,690,729 um of wire. M3 was the fullest layer at
42.0% of its capacity, and M5 to M7, which carry no supply straps, held 25.3%, 14.6% and 7.6%.

After placement the worst paths run from the link macros' read data, through the dequeue's chase and the enqueue's
bank choice, into the packet record (101 endpoints, worst -450.6 ps), the descriptor stage (101, -412.0 ps), the
queued-flow flags' held word (64, -422.5 ps) and the link macros' inputs (39 pins each, -393 to -407 ps on four
banks). That loop is the block's single-cycle path from the link macros' outputs, and the first cell's write into
the record is its last step. These figures come from a timing script outside the project on the placed database.

Detailed route
--------------

The detailed route at twelve threads took 67 minutes of routing at a peak of 33.7 GB and left no violations. Its
counts after each pass were 63,152, 16,536, 16,096, 897, 28, 10, 6, 6 and 0, and ``check_antennas`` found no net
or pin over its limit. The signal wires take 1,483,353 um on M2 to M7 and none on M8 or M9, with 1,507,822 vias. On
the extracted wires the worst setup paths are::

   -20.5 ps  egress register -> eg_bytes[1]
   -20.4 ps  egress register -> eg_data[23]
   -16.3 ps  u_dequeue.start_cell[2] -> u_cell_allocator.newest_taken
   -12.9 ps  u_dequeue.start_cell[2] -> u_cell_allocator.dequeue_test_flag
   -11.4 ps  u_enqueue.slot_doom[1] -> u_enqueue.record[37]

and the worst hold path runs from ``vd_flow[10]`` into a verdict register of the walker (-22.2 ps). The first routed
repair (flow/eco_routed.tcl) took the design to +12.4 ps setup and +5.1 ps hold on these wires before routing the
nets that it changed. The grid comes from the same script as in the run of 688e2ed, whose M8 straps kept about
0.043 um from the via-stack pads against the deck's 0.04 um. That spacing was not measured again on this run, and
the DRC deck has judged it on neither.

.. image:: frozen_layout_place.png
   :width: 320
   :alt: Placed queue manager of the frozen RTL

The picture is the placement stage's drawing of this run's placed database (flow/place.tcl), without the power grid,
scaled to half size and 64 colours.
