Closure run: pre-route stage of the empty-folder build
=====================================================

This record continues the empty-folder run of runs/closure_routing.rst (RTL of commit 666d6cf) from its repair at
global route (5_2_global_repair.odb, flow of commit e71d9ab), in the same build folder. Setup is at SS and hold at
the worst of SS, TT and FF, with 5% OCV, 10% on the SRAMs and the 3% setup uncertainty. Every figure rests on the
SRAMs' typical-only views and is an estimate. Nothing here is routed in detail, extracted or signed off.

Pre-route stage, first try
--------------------------

``make signoff`` continued the build with flow/eco.tcl at 20 ps setup and hold margins. Setup repair on the stage's
fresh global route ended at +3.2 ps after 2,528 s, as in the last session. Hold repair then found 9,268 endpoints
under the 20 ps margin::

    5_3_eco_global_route: 534 s, setup WNS -39.5 ps TNS -1287.7 ps (slow), hold WNS -29.8 ps TNS -524.1 ps (slow)
    5_3_eco_setup_1: 2528 s, setup WNS 3.2 ps TNS 0.0 ps (slow), hold WNS -29.8 ps TNS -524.1 ps (slow)
    [INFO RSZ-0046] Found 9268 endpoints with hold violations.

The repair times each endpoint again after each change, and its first pass over the 9,268 endpoints had not ended
after 2 h 40 min. The run was then stopped. Stopping the make process also ended the stage, so the stage's work
was lost.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - Hold margin of the pre-route stage from 20 ps to 12 ps (flow/eco.tcl)
     - 12 ps is the gap between the global-route estimate and extraction that the last sign-off run measured. The
       routed repair on extracted wires follows with its own 10 ps margin.
   * - The detailed route follows the guides of the pre-route stage (flow/eco_route.tcl)
     - Its own fresh global route read up to 30 ps of setup away from the route that the pre-route repair was
       timed on (runs/closure_routing.rst).
   * - Detailed routes at twelve threads (flow/flow.mk, eco/kit_update.mk)
     - See the routing experiment below.
   * - Eight access-point rounds in the routed repair (flow/eco_routed.tcl)
     - The router names one pin without an access point (DRT-1231) each time that it stops.

Pre-route stage, second try
---------------------------

With the 12 ps hold margin, 904 endpoints were under the margin, and hold repair inserted 848 buffers in 35 minutes.
The stage took 4,547 s, beside the routing experiment below::

    5_3_eco_setup_1: 2322 s, setup WNS 3.2 ps TNS 0.0 ps (slow), hold WNS -29.8 ps TNS -524.1 ps (slow)
    [INFO RSZ-0046] Found 904 endpoints with hold violations.
    5_3_eco_hold_1: 4407 s, setup WNS 3.2 ps TNS 0.0 ps (slow), hold WNS 12.0 ps TNS 0.0 ps (fast)
    5_3_eco_repair: 4547 s, setup WNS 3.2 ps TNS 0.0 ps (slow), hold WNS 7.8 ps TNS 0.0 ps (fast),
                    cells 15012 um2, utilization 56.3%

The last line is on the incremental global route after legalization, which the detailed route now follows. The
1,789 port registers of clk arrive from 429.6 to 483.1 ps against a mean of 462.7 ps. The stage's database is in the
build folder, with the hashes of this record's commit, so the next ``make signoff`` starts at the detailed route.

Routing at twelve threads
-------------------------

The repaired database at global route of the same build (5_2_global_repair.odb) was routed in detail with
flow/eco_route.tcl as it stood before this record's commit (a fresh global route, then detailed routing), at twelve
threads in a folder of its own, to measure the router's time and memory. The run of runs/closure_routing.rst, at
eight threads beside other jobs, is the comparison.

.. list-table::
   :header-rows: 1

   * - Step
     - Eight threads
     - Twelve threads
   * - Pin access
     - 14 min 21 s
     - 6 min 46 s
   * - First pass
     - 84 min 38 s, 62,142 violations
     - 44 min 19 s, 61,914 violations
   * - Peak memory after the first pass
     - 33.3 GB
     - 34.1 GB
   * - Second pass
     - stopped by the out-of-memory killer at its start
     - 60 minutes, 16,638 violations

The twelve-thread run held 34.0 GB 25 minutes into its third pass, at 15,567 violations, and was stopped there at
the end of the session, so it has no result.

SLVT clock buffers
------------------

The specification's insertion target is 375 ps (30% of the period) at the latest register. The tree stage of the
empty-folder run puts the mean free clk register at 448.0 ps after the tree builder and at 470.2 ps after the tap
moves, on the placement estimate at SS. To see how much the buffers' Vt gives, the tree stage was run twice from
the same placed database, up to the tap moves, with flow/cts.tcl unchanged except for the clock buffers' Vt, each
at four threads. The experiment scripts are not part of the flow.

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Mean after the tree builder
     - Mean after the tap moves
     - hclk mean
   * - LVT (the flow)
     - 448.0 ps
     - 470.2 ps
     - 83.9 ps
   * - SLVT
     - 392.5 ps
     - 411.3 ps
     - 73.0 ps

SLVT buffers take 59 ps (12.5%) off the mean, which still leaves the mean above 375 ps, so the latest register
would miss the target by more. The tree builder made a six-level H-tree over 586 clusters of up to 24 registers,
with seven or eight buffers from the root to a register. Meeting the target needs fewer levels as well as faster
buffers, which is a change of the tree stage and reruns every stage after it. It was not made in this run.

What failed or went unchecked
-----------------------------

* The first try of the pre-route stage was stopped in its hold repair, and its work was lost with it.
* The routing experiment was stopped in its third pass, so it gives no extracted timing, no wire correlation and no
  kit-update timing on extracted wires.
* The detailed route along the pre-route stage's guides has not run yet. The stage stops with an error if the
  database holds no guides.
* No stage after the pre-route stage has run on this RTL, so setup, hold, slew, clock slew, skew and insertion delay
  on extracted wires, the routed repair, finishing and sign-off are not measured.
