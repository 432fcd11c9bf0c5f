Closure run: repair at global route and routing
================================================

This record continues the closure run of runs/closure_clock_tree.rst (RTL of commit 666d6cf) from its global route,
with the flow of commit 3b4fc2a, in the build folder of that run. The tree stage of an empty-folder run of the same
commits, started alongside, came out with the same figures (-635.2 ps setup and -91.8 ps hold before repair), so
the two placements time alike. Setup is at SS and hold at the worst of SS, TT and FF, with 5% OCV, 10% on the
SRAMs and the 3% setup uncertainty. Every figure rests on the SRAMs' typical-only views and is an estimate.

Repair at global route
----------------------

flow/route.tcl ran for 3,633 s at six threads. On its own global route (no overflow, M3 the fullest at 43.2%) it
repaired 121 slew misses with 176 buffers, setup on 143 of 719 failing endpoints (828 cells resized, 769 of them
to another Vt) and hold with 401 buffers, then legalized and rerouted incrementally::

    5_1_global_route: 290 s, setup WNS -102.9 ps TNS -13630.6 ps (slow), hold WNS -18.4 ps TNS -92.9 ps (fast)
    route: repair at global route took 3233 s
    5_2_global_repair: 3633 s, setup WNS -13.1 ps TNS -67.9 ps (slow), hold WNS 1.5 ps TNS 0.0 ps (fast),
                       cells 14916 um2, utilization 56.2%

The empty-folder run of commit 3b4fc2a, on its own global route, reached the same point at -7.3 ps setup and
+7.8 ps hold after 4,604 s (its global route read -114.4 ps and -12.9 ps before repair).

The worst setup endpoint at the end of setup repair was ``u_dequeue.eg_valid``. The old RTL's repair at the same
point ended at -73.8 ps setup and -0.9 ps hold (runs/final_signoff.rst).

Pre-route stage
---------------

flow/eco.tcl trims the gated clock branches on the placement estimate, routes globally from scratch and repairs
with 20 ps margins. Its clock trim added 20 buffers, and the fresh global route then read 31.6 ps worse setup than
the incremental route that ended the stage before it::

    5_3_eco_clock: 155 s, setup WNS -16.6 ps TNS -50.1 ps (slow), hold WNS -51.9 ps TNS -1251.5 ps (fast)
    5_3_eco_global_route: 462 s, setup WNS -44.7 ps TNS -890.8 ps (slow), hold WNS -17.4 ps TNS -242.7 ps (fast)
    5_3_eco_design_1: 719 s, setup WNS -44.7 ps TNS -825.8 ps (slow), hold WNS -17.4 ps TNS -242.7 ps (fast)

In the empty-folder run, with the port-register delay of commit e71d9ab added to this stage, the fresh global
route read -39.5 ps setup and -29.8 ps hold (at SS), and setup repair reached +3.2 ps after 2,932 s::

    5_3_eco_global_route: 617 s, setup WNS -39.5 ps TNS -1287.7 ps (slow), hold WNS -29.8 ps TNS -524.1 ps (slow)
    5_3_eco_setup_1: 2932 s, setup WNS 3.2 ps TNS 0.0 ps (slow), hold WNS -29.8 ps TNS -524.1 ps (slow)

Its hold repair had not ended when this record was written. The continued run's stage was stopped in its setup
repair, at 05:38, to keep memory for the routing run below, so it has no result.
Two global routes of nearly the same placement differ by about 30 ps of setup slack, which is larger than the 13 ps
by which the last run's global-route estimate missed extraction. A figure at global route is therefore judged
against the route that the detailed router will follow, not against an earlier one.

Kit-update capacitance at global route
--------------------------------------

The global-route database of the tree stage (5_1_global_route.odb) was timed twice in one session, first with the
kit's layer RC and then with the kit update's (10% more capacitance on M1 to M3 and 6% on M4 to M7, from
``make kit_update``), on the same global-route wires. The script is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Layer RC
     - Setup WNS
     - Setup TNS
     - Hold WNS (FF)
     - Slew and capacitance report lines
   * - kit
     - -102.9 ps
     - -13.6 ns
     - -18.4 ps
     - 375
   * - kit update
     - -135.6 ps
     - -36.3 ns
     - -19.3 ps
     - 454

The update costs about 33 ps of setup at the worst endpoint, almost triples the TNS and leaves hold nearly as it
was. This is before repair, so it bounds what the ECO has to win back, not what it will cost after the ECO's repair.

Detailed routing of the repaired database
-----------------------------------------

To measure the wire estimate against extraction early, the database of the repair at global route was routed
directly with flow/eco_route.tcl at eight threads, without the pre-route stage. Its fresh global route needed three
extra iterations to clear overflow. The first pass of the detailed router ended with 62,142 violations, against
61,687 in the last sign-off run. At the start of the second pass, 1 h 54 min in, the kernel's out-of-memory killer
stopped it::

    [INFO DRT-0199]   Number of violations = 62142.
    [INFO DRT-0195] Start 1st optimization iteration.
    Out of memory: Killed process 6043 (openroad.bin) total-vm:34258612kB, anon-rss:33049644kB

The router held 33.0 GB on a 47 GB machine, beside the tree stage of the empty-folder run (3.7 GB) and function
checks that took up to 9 GB. Detailed routing therefore has to run with nothing beside it but jobs of a few GB. It
was not started again in this session, because it would not have ended in time for the work that it was meant for.

What failed or went unchecked
-----------------------------

* The pre-route stage of this run was stopped and has no result.
* No routed database of this RTL exists, so the extracted timing, the wire correlation, the routed repair stage,
  the kit-update timing on extracted wires and sign-off were not run.
