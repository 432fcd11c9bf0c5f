Runs
====

Each row is one flow run that decided something. Setup slack is at the SS corner and hold slack at the FF corner,
with 5% OCV, 10% on the SRAMs and the 3% setup uncertainty, from OpenSTA. Placed and global-route rows use the wire
estimate of that stage, and the finished row uses extracted parasitics. TNS is the sum over failing endpoints.
Overflow is the global placer's routability estimate for placed rows and the global router's for routed rows. DRC is
the detailed router's count. Area is the standard cells' design area and the utilization of the core with macros.
Every figure rests on the SRAMs' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - First placement
     - 130a867 RTL, flow of that day
     - placed, repair_design only
     - -578
     - -2,687
     - not timed
     - 1.59% of tiles
     - not routed
     - 44,398 um2, 55%
     - first_placement.rst
   * - Second placement
     - 2e185ab
     - placed, repair_design only
     - -630
     - -1,559
     - not timed
     - not recorded
     - not routed
     - 44,476 um2, 55%
     - second_placement.rst
   * - Third placement
     - 20bca71
     - placed, repair_design only
     - -494
     - -1,455
     - not timed
     - not recorded
     - not routed
     - 44,730 um2, 55%
     - this table (63,520 cells after synthesis, 7.4% SLVT, 71,862 instances; the make ci run of that commit)
   * - Queued-flow placement 6
     - a70a7b7
     - placed, repair_design only
     - -349
     - -211
     - not timed
     - not recorded
     - not routed
     - 49,080 um2, 55%
     - queued_flow_placements.rst (99,615 cells after synthesis)
   * - CI placement
     - 346c00a
     - placed, repair_design only
     - -388
     - -230
     - not timed
     - not recorded
     - not routed
     - 49,067 um2, 55%
     - this table (99,683 cells after synthesis, 16,953 flops, 9.7% SLVT; a make ci run from a clean clone, which passed)
   * - Clock tree of the queued-flow RTL
     - a70a7b7
     - clock tree, setup and hold repair
     - -60.4
     - -0.32
     - -76.8
     - not routed
     - not routed
     - 14,635 um2 of cells, 55.8%
     - this table (make in a clean clone of commit 52b9683)
   * - Global route of the queued-flow RTL
     - a70a7b7
     - global route and repair
     - -40.5
     - -0.19
     - +3.2
     - none
     - not routed
     - 14,734 um2 of cells, 55.9%
     - this table (same run)
   * - First full pass
     - 20bca71 RTL, flow of 9bef89b
     - routed, filled, GDS, sign-off
     - +52.9
     - 0
     - -63.0
     - none
     - 0
     - 10,097 um2 of cells, 55.8%
     - first_full_pass.rst
   * - Clock tree of the final RTL
     - 346c00a
     - clock tree, setup and hold repair
     - -84.2
     - -2.06
     - -16.9
     - not routed
     - not routed
     - 14,674 um2 of cells, 55.9%
     - this table (make from the CI placement of a clean clone of 346c00a)
   * - Global route of the final RTL
     - 346c00a
     - global route and repair
     - -73.8
     - -0.47
     - -0.9
     - none
     - not routed
     - 14,779 um2 of cells, 56.0%
     - this table (same run)
   * - Detailed route of the final RTL
     - 346c00a
     - detailed route, then extraction
     - -86.5
     - -3.78
     - -12.7
     - none
     - 0
     - 14,779 um2 of cells, 56.0%
     - routed_repair.rst (slack on extracted wires, read at each corner)
   * - Routed repair of the final RTL
     - 346c00a, flow of 5ce351d
     - gated branches delayed, slew, setup and hold repair, before rerouting
     - -11.9
     - -0.02
     - +15.0
     - none
     - reroute stopped (segmentation fault after 6,315 open nets)
     - 15,139 um2 of cells, 56.4%
     - routed_repair.rst (estimate on mixed wires before the failed reroute)
   * - Pre-route balance and repair
     - 346c00a, flow of 19e23bf
     - gated branches delayed, setup and hold repair on the placement estimate
     - -40.7
     - -0.12
     - +15.0
     - none
     - not routed
     - 15,168 um2 of cells, 56.4%
     - final_signoff.rst
   * - Sign-off run of the final RTL
     - 346c00a, flow of 19e23bf
     - routed, filled, GDS, sign-off
     - -95.9
     - -8.03
     - -9.9
     - none
     - 0
     - 15,168 um2 of cells, 56.4%
     - final_signoff.rst (make signoff from an empty build folder)
   * - Routed repair trial
     - 346c00a, flow of 219b176
     - setup and hold repair on extracted wires, before the reroute of the changed nets
     - -11.9
     - -0.02
     - +10.0
     - none
     - reroute stopped by the kernel at 32 GB, beside the sign-off run
     - 15,191 um2 of cells, 56.5%
     - this table (flow/eco_routed.tcl on the database of the sign-off run; mixed wires, an estimate)
   * - Closure: placement with a fanout bound of 24
     - 666d6cf, flow of this commit with the bound
     - placed, repair_design only
     - -902.5
     - -1,052.9
     - not timed
     - not read
     - not routed
     - not read
     - closure_clock_tree.rst (dropped)
   * - Closure: placement
     - 666d6cf, flow of this commit
     - placed, repair_design only
     - -524.3
     - -643.9
     - not timed
     - not read
     - not routed
     - not read
     - closure_clock_tree.rst
   * - Closure: tap-buffer clock tree
     - 666d6cf, flow of this commit
     - clock tree, before repair
     - -635.2
     - -1,139.2
     - -91.8
     - not routed
     - not routed
     - 14,288 um2 of cells, 55.5%
     - closure_clock_tree.rst (clock arrivals 441 to 537 ps, 1st to 99th percentile)
   * - Closure: tree stage
     - 666d6cf, flow of 4690802
     - clock tree, setup and hold repair (placement estimate)
     - -23.8
     - -0.15
     - -52.1
     - not routed
     - not routed
     - not read
     - closure_clock_tree.rst (6,080 s; 14,845 um2 of cells, 56.1%)
   * - Closure: global route
     - 666d6cf, flow of 4690802
     - global route, before its repair
     - -102.9
     - -13.6
     - -18.4
     - none
     - not routed in detail
     - 14,845 um2 of cells, 56.1%
     - closure_clock_tree.rst
   * - Closure: repair at global route
     - 666d6cf, flow of 3b4fc2a
     - repair at global route (its own incremental route)
     - -13.1
     - -0.07
     - +1.5
     - none
     - not routed in detail
     - 14,916 um2 of cells, 56.2%
     - closure_routing.rst (3,633 s)
   * - Closure: kit-update capacitance
     - 666d6cf, flow of 3b4fc2a
     - global route, before its repair, with the kit update's layer RC
     - -135.6
     - -36.3
     - -19.3
     - none
     - not routed in detail
     - 14,845 um2 of cells, 56.1%
     - closure_routing.rst (against -102.9, -13.6 and -18.4 with the kit's)
   * - Closure: detailed route
     - 666d6cf, flow of 3b4fc2a
     - detailed route of the repaired database, stopped
     - not read
     - not read
     - not read
     - none
     - 62,142 after the first pass; stopped by the out-of-memory killer at 33 GB
     - 14,916 um2 of cells, 56.2%
     - closure_routing.rst
   * - Closure: pre-route stage
     - 666d6cf, flow of bf6dc41
     - pre-route repair at 12 ps hold margin (its incremental route after legalization)
     - +3.2
     - 0
     - +7.8
     - not read
     - not routed in detail
     - 15,012 um2 of cells, 56.3%
     - closure_routed.rst (4,547 s)
   * - Closure: detailed route at twelve threads
     - 666d6cf, flow of e71d9ab
     - detailed route of the repaired database at global route, an experiment
     - not read
     - not read
     - not read
     - none
     - 61,914 after the first pass (44 minutes, 34.1 GB), 16,638 after the second; stopped in the third
     - 14,912 um2 of cells, 56.2%
     - closure_routed.rst
   * - Closure: detailed route along the guides
     - 666d6cf, flow of 1dc1209
     - routed in detail at twelve threads, extracted
     - -47.3
     - -0.19
     - -9.5
     - none
     - 61,805 after the first pass, 0 after the eighth (2 h 52 min, 34.4 GB)
     - 15,012 um2 of cells, 56.3%
     - closure_extracted.rst (11,154 s)
   * - Closure: kit update on extracted wires
     - 666d6cf, flow of 1dc1209
     - the routed database extracted with the kit update's rules
     - -85.3
     - -4.11
     - -12.7
     - none
     - 0
     - 15,012 um2 of cells, 56.3%
     - closure_extracted.rst
   * - Closure: routed repair, first try
     - 666d6cf, flow of 504eb28
     - repair on extracted wires, then the reroute, which stopped on DRT-1231
     - +6.5 before the reroute
     - 0
     - +5.0 before the reroute
     - none
     - stopped 14 minutes into the first pass (35 GB)
     - 15,045 um2 of cells, 56.3%
     - closure_extracted.rst
   * - Closure: routed repair, second try
     - 666d6cf, flow of e68009e
     - the same repair, with the nets beside the changes rerouted too
     - +6.5 before the reroute
     - 0
     - +5.0 before the reroute
     - none
     - the same DRT-1231, 6 minutes into the first pass; stopped
     - 15,045 um2 of cells, 56.3%
     - closure_extracted.rst
   * - Closure: route of the repair's database, net26475 unwired
     - 666d6cf, flow of 36889f4
     - an experiment in a folder of its own
     - not read
     - not read
     - not read
     - none
     - DRT-1231 on another scan-enable pin 34 minutes into the first pass
     - 15,045 um2 of cells, 56.3%
     - closure_extracted.rst
   * - Closure: routed repair, third try
     - 666d6cf, flow of 3b93e6b
     - repair on extracted wires, scan-enable nets routed anew, then extracted
     - -203.8 (new nets timed with no wire)
     - -0.92
     - +0.8
     - none
     - 0 (22,284 after the first pass), 1 h 33 min, 38.5 GB
     - 15,045 um2 of cells, 56.3%
     - closure_extracted.rst
   * - Closure: routed repair, fourth try
     - 666d6cf, flow of 00410d9
     - repair with changed nets on placement estimates, routed and extracted
     - -5.3
     - -0.05
     - -1.5
     - none
     - 0 (21,430 after the first pass)
     - 15,064 um2 of cells, 56.3%
     - closure_extracted.rst
   * - Closure: chain restart on a new machine
     - 666d6cf, flow of 0cc6fba
     - the empty-folder chain again, routed in detail and extracted
     - -47.3
     - -0.19
     - -9.5
     - none
     - 0 after the last pass
     - 15,012 um2 of cells, 56.3%
     - chain_restart.rst (7,251 s)
   * - Vt repair trial
     - 666d6cf, flow of de600b3
     - one round of flow/eco_vt.tcl on the global-route database, placement-estimated wires
     - -73.6 (from -110.2)
     - -0.55 (from -18.42)
     - -104.3
     - not read
     - not routed in detail
     - 14,845 um2 of cells, 56.1%
     - vt_repair.rst
   * - Closure: routed repairs, Vt stage and sign-off
     - 666d6cf, flow of 72ec5f2
     - finish after both routed repairs and the Vt stage; sign-off run
     - +7.5 at sign-off (+2.1 in the flow)
     - 0
     - -3.9 at sign-off (19 endpoints), -1.2 at SS
     - none
     - 0
     - 15,079 um2 of cells, 56.3%
     - closure_signoff.rst
   * - Closure: second routed repair again, wires before constraints
     - 666d6cf, flow of 98144fc
     - second routed repair, Vt stage and finish rerun on the first pass's database; signoff run --only timing
     - +11.3
     - 0
     - -5.6 (6 endpoints, scan hops)
     - none
     - 0
     - 15,087 um2 of cells, 56.3%
     - closure_signoff.rst
   * - Closure: clock pins moved in the first routed repair
     - 666d6cf, flow of 502f0bf
     - finish after both routed repairs and the Vt stage; sign-off run
     - +11.2 at sign-off (+10.1 in the flow)
     - 0
     - +9.5 at sign-off (+10.1 at SS)
     - none
     - 0
     - 15,090 um2 of cells, 56.3%
     - closure_clock_pins.rst
   * - Closure: routing patch at the last two markers
     - 666d6cf, flow of 70322fc
     - routing patch of one net after the Vt stage, finish; two sign-off runs
     - +11.2 at sign-off (+10.1 in the flow)
     - 0
     - +9.5 at sign-off
     - none
     - 0
     - 15,090 um2 of cells, 56.3%
     - closure_route_patch.rst
   * - Kit-update ECO, first repair pass
     - 666d6cf, ECO scripts of aaf0a22
     - start and repair on that finish at the new capacitance; its route was stopped for memory
     - +10.2 on the estimate (-23.5 at the start, extracted)
     - 0
     - +10.0 on the estimate
     - not read
     - not routed
     - 16,343 um2 of cells, 57.8%
     - closure_clock_pins.rst
   * - Ingress mend, first form
     - not kept, flow of d38bc72
     - placed, repair_design only
     - -618
     - -1,022.6
     - not timed
     - not read
     - not routed
     - 13,789 um2 of cells, 54% by report_design_area
     - faults_grid_outline.rst
   * - Ingress mend, register-only form
     - not kept, flow of d38bc72
     - placed, repair_design only
     - -328
     - -333.6
     - not timed
     - not read
     - not routed
     - 13,771 um2 of cells, 53.6% by the floorplan check
     - faults_grid_outline.rst
   * - Ingress mend with the waiting slot
     - 688e2ed, flow of d38bc72
     - placed, repair_design only
     - -359
     - -147.1
     - not timed
     - not read
     - not routed
     - 13,818 um2 of cells, 53% by report_design_area
     - faults_grid_outline.rst
   * - Mended RTL, pre-route repairs
     - checkout of 030072f (RTL of 688e2ed, flow of d38bc72)
     - global route, after the pre-route repairs
     - +1.5
     - 0.0
     - +9.1 ps
     - none after the tree stage's global route
     - not routed
     - 14,889 um2 of cells, 54.4%
     - mended_layout.rst
   * - Mended RTL, detailed route
     - checkout of 030072f (RTL of 688e2ed, flow of d38bc72)
     - routed in detail, extracted
     - -48
     - -0.248
     - -4.9 ps
     - none
     - 0
     - 14,889 um2 of cells, 54.4%
     - mended_layout.rst
   * - Frozen RTL, placement
     - RTL and flow of 9d51609
     - placed
     - -451
     - -512.8
     - not timed
     - not read
     - not routed
     - 14,011 um2 of cells, 54% by report_design_area
     - frozen_layout.rst
   * - Frozen RTL, tree stage
     - RTL and flow of 9d51609
     - clock tree and its repairs
     - -18
     - -1.748
     - -43.2 ps
     - not routed
     - not routed
     - 14,864 um2 of cells, 54.7%
     - frozen_layout.rst
   * - Frozen RTL, pre-route repairs
     - RTL and flow of 9d51609
     - global route, after the pre-route repairs
     - -18
     - -0.034
     - +0.3 ps
     - none after the tree stage's global route
     - not routed
     - 15,037 um2 of cells, 54.9%
     - frozen_layout.rst
   * - Frozen RTL, detailed route
     - RTL and flow of 9d51609
     - routed in detail, extracted
     - -20
     - -0.140
     - -22.2 ps
     - none
     - 0
     - 15,037 um2 of cells, 54.9%
     - frozen_layout.rst
   * - Staging slot RTL, placement
     - RTL and flow of 71689f6
     - placed
     - -380
     - -302.6
     - not timed
     - not read
     - not routed
     - 14,094 um2 of cells, 54% by report_design_area
     - staging_layout.rst
   * - Staging slot RTL, tree stage
     - RTL and flow of 71689f6
     - clock tree and its repairs
     - -44
     - -3.849
     - -39.9 ps
     - none on the tree stage's global route
     - not routed
     - 14,924 um2 of cells, 54.4%
     - staging_layout.rst
   * - Staging slot RTL, global-route repair
     - RTL and flow of 71689f6
     - repairs on global-route wires
     - -45
     - -18.0
     - +4.7 ps
     - none
     - not routed
     - 15,078 um2 of cells, 54.6%
     - staging_layout.rst
   * - Late-packet hold RTL, placement
     - RTL of e9fd1a4, flow of 71689f6
     - placed
     - -645
     - -789.9
     - not timed
     - not read
     - not routed
     - 49,673 um2 with macros, 54% by report_design_area
     - hold_layout.rst
