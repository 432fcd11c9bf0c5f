Layout of the mended RTL
========================

This is the layout run of the RTL that mends the ingress-rate and withdrawn-verdict faults, on the flow with its power
grid on M8 and M9 only and the outline sized after the scan swap (runs/faults_grid_outline.rst). ``make signoff``
started from the checkout of commit 030072f, whose RTL and flow files are those of commit f273e48. It went on from the
placed database of that RTL and flow (``make place``, WNS -359.1 ps). The stages run at their fixed thread counts.
Setup is at SS and hold at the worst loaded corner, on each stage's own wire estimate, with 5% OCV, 10% on the SRAMs
and the 3% setup uncertainty. Every figure rests on the SRAMs' typical-only views and is an estimate.

Stages
------

The last column gives the same stage of the RTL of commit 666d6cf on the same machine (runs/chain_restart.rst), whose
flow still had supply straps on M5 to M7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mended RTL, grid on M8 and M9
     - RTL of 666d6cf
   * - 4_cts
     - 2,984 s, setup -18.9 ps (TNS -208.3 ps), hold -45.3 ps (TNS -1,114.3 ps), 54.1%
     - 4,006 s, setup -23.8 ps (TNS -150.1 ps), hold -52.1 ps (TNS -778.6 ps), 56.1%
   * - 5_1_global_route
     - 244 s, no overflow, setup -109.7 ps (TNS -19.5 ns), hold -12.6 ps
     - setup -102.9 ps (TNS -13.6 ns), hold -18.4 ps
   * - 5_2_global_repair
     - 2,939 s, setup -36.2 ps (TNS -5.8 ns), hold +10.0 ps
     - not in this table
   * - 5_3_eco_global_route
     - 371 s, setup -44.1 ps (TNS -677.7 ps), hold -27.2 ps (TNS -3.8 ns)
     - 322 s, setup -39.5 ps (TNS -1,287.7 ps), hold -29.8 ps (TNS -524.1 ps)
   * - 5_3_eco_setup_1
     - 1,485 s, setup +6.5 ps
     - 1,551 s, setup +3.2 ps
   * - 5_3_eco_hold_1
     - 4,564 s, hold +12.0 ps
     - 3,352 s, hold +12.0 ps
   * - 5_3_eco_repair
     - 4,666 s, setup +1.5 ps, hold +9.1 ps, 14,889 um2 of cells, 54.4%
     - 3,442 s, setup +3.2 ps, hold +7.8 ps
   * - 5_3_eco, routed in detail and extracted
     - 7,958 s, setup -48.3 ps (TNS -248.4 ps), hold -4.9 ps (TNS -16.8 ps)
     - 7,251 s, setup -47.3 ps (TNS -188.1 ps), hold -9.5 ps (TNS -107.2 ps)

The tree stage's setup repair took the placement's -385.7 ps after the tree to -15.7 ps on 112 endpoints, with 1,541
cells resized (1,314 of them to another Vt). The global route of the tree stage's database had no overflow. M3 was the
fullest layer at 41.5% of its capacity, and M5 to M7, without supply straps, held 25.8%, 14.3% and 7.1%.

A timing script outside the project read the repaired database (5_3_eco_repair) at SS on the placement wire estimate.
The worst clk paths run from the link macros' read data into the data macros' addresses (-2.0 ps) and to the egress
ports (+13.9 ps). The queue stage's paths into the descriptor stage, new with the mend, have +20.2 ps, every path into
the link macros' addresses, the record's among them, at least +46.9 ps, and the reclaim's path into the cell
allocator's claim flag, the worst after placement, +63.0 ps.

Detailed route
--------------

The detailed route at twelve threads took 7,614 s at a peak of 33.6 GB and left no violations. Its counts after each
pass were 62,167, 15,867, 15,346, 990, 52, 6, 5, 5 and 0, and ``check_antennas`` found no net or pin over its limit.
The M8 straps keep about 0.043 um from the via-stack pads, against the deck's 0.04 um. The router ended with no
violation anywhere, but the DRC deck has not judged that spacing yet. On the extracted wires the worst setup paths
are::

   -48.3 ps  u_dequeue.start_cell[2] -> u_cell_allocator.dequeue_test_flag
   -33.1 ps  u_purge_walker.hop_cell[2] -> u_purge_walker.walk_stop
   -24.4 ps  u_purge_walker.hop_cell[2] -> u_purge_walker.hop_taken

Each starts from a cell address that selects one of the cell allocator's 2,048 queued-head flags, the dequeue's test
or the walker's. The routed repairs, the finish and sign-off, which took the RTL of 666d6cf from a like start to
SIGNOFF PASS, did not run on this database. The run was stopped at the start of the first routed repair, because
the RTL changed again for two faults of this RTL (commit 9d51609), and the layout run of that RTL is recorded in
runs/frozen_layout.rst.

.. image:: mended_layout_place.png
   :width: 320
   :alt: Placed queue manager of the mended RTL

The picture is the placement stage's drawing of this run's placed database (flow/place.tcl), without the power grid,
scaled to half size and 64 colours. The data macros stand in the four corners and beside the middle band, the flow-
table and descriptor macros upright in the middle band and the link macros in two columns beside them, with the
ingress pins on the west edge and the egress pins on the east edge.

