Sign-off run of the final RTL
=============================

This run is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, on the RTL of commit 346c00a and the
flow of commit 19e23bf. It built every stage from synthesis to the GDS and ran every check of
``signoff run signoff/queue_manager.toml``, then the floorplan check and the clock report. Placement ran at four
threads, the later stages at six, and detailed routing at eight. Setup is at the slow corner and hold at the fast
corner, with 5% OCV, 10% on the SRAMs and the 3% setup uncertainty. Every figure rests on the SRAMs' typical-only
views and is an estimate.

.. image:: final_signoff.png
   :width: 40%

Stages
------

The lines come from build/qm/reports/stages.rpt and the stage logs. Up to global route the figures equal those of the
earlier run of the same RTL (runs/routed_repair.rst), so the stages repeat exactly at their thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Other
   * - Synthesis, floorplan, power grid
     - about 4 min
     -
     -
     - 99,683 cells after synthesis
   * - Placement, repair_design only
     - about 15 min
     - -388.0 ps / -229.8 ns
     - not timed
     -
   * - Clock tree, setup and hold repair
     - 1,529 s
     - -84.2 ps / -2.06 ns
     - -16.9 ps / -0.20 ns
     - 14,674 um2 of cells, 55.9%
   * - Global route
     - 106 s
     - -146.0 ps / -11.25 ns
     - -53.6 ps / -4.82 ns
     - no overflow
   * - Repair at global route
     - 1,146 s
     - -73.8 ps / -0.47 ns
     - -0.9 ps / -1.9 ps
     - 14,779 um2, 56.0%
   * - Gated branches delayed, SRAM clock buffers (placement estimate)
     - 78 s
     - -54.1 ps / -0.57 ns
     - -32.0 ps / -4.67 ns
     - 92 balance buffers; port registers 439.7 to 543.6 ps, mean 507.6 ps
   * - Setup and hold repair, 15 ps margins (placement estimate)
     - 1,238 s
     - -40.7 ps / -0.12 ns
     - +15.0 ps / 0
     - 15,168 um2 of cells, 56.4%
   * - Global and detailed route
     - 7,461 s (global 58 s), 32 GB peak
     - -95.9 ps / -8.03 ns (extracted)
     - -9.9 ps / -99.4 ps (extracted)
     - no overflow; router violations 61,687, 17,114, 15,644, then 0
   * - Fill, GDS
     - 219 s, GDS 30 s
     - -95.9 ps / -8.03 ns
     - -9.9 ps / -99.4 ps
     - 1,127,240 fillers

The clock balance moved the worst setup path from -75.6 ps to -54.1 ps, because it delays the clock gates' own clock
pins. Setup repair then stopped at -40.7 ps on ``eg_ready``, an input with 812 ps of external delay, through one
AO21 to the enables of clock gates 16 and 18 (61 ps of gate setup time). The routed result is 55 ps worse than the
placement estimate: the worst path, ``u_enqueue.record[96]`` to ``u_queued_flows.held_word[31]``, crosses the core
on long nets whose stages reach 116 to 139 ps once extracted, and the extracted design has pins over the 320 ps
slew limit (worst 468 ps at ``place31439/A``). The worst hold misses at sign-off run from the input ``vd_flow[11]`` to the purge walker's
``flow_value`` registers; the flow repairs hold only at the fast corner, and sign-off finds misses at every corner.

Sign-off verdicts
-----------------

The run checked both modes (``func`` and ``shift``) at the SS, TT and FF corners. Every failed item stands in
signoff/pending with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and notes
   * - lock, size, design, structure
     - pass
     -
   * - antenna, rebuilt, frozen
     - N/A
     - the kit has no antenna rules; no rebuilt view is listed; nothing is frozen
   * - bench, coverage, mutants
     - pass
     - 15 of 15 bench items; coverage leaves out 1 of 567 points with its reason; mutant survivors 0, 12, 17 and 26
       (all) and 94, 96 and 103 (control)
   * - equiv, rtl, gatesim
     - pass
     - compared with scan_en = 0 and test_mode = 0; the scan outputs are not compared
   * - crossings, constrained, exceptions, sdc, corners, parasitics
     - pass
     - hrst_n and rst_n are timed by set_max_delay alone
   * - placement, macros, grid, lvs, drc
     - pass
     - the kit has no LVS deck: metal and vias are traced to the cells' pins, and the SRAMs are taken as their LEF pins
   * - power
     - pass
     - the SRAMs' power is only what their views state, so power is an estimate
   * - slack
     - fail
     - setup -95.9 ps at SS (422 of 36,560 endpoints, 8.01 ns); hold -18.6 ps at SS, -10.0 ps at TT, -11.5 ps at FF
   * - electrical
     - fail
     - slew: 1,138 pins over 0.32 ns at SS, 563 at TT, 644 at FF, worst 0.468 ns at place31439/A
   * - clocks
     - fail
     - clock slew 150.8 ps against 60 ps at TT on 4 of 16,953 clock pins; the port-register window passes
   * - ir
     - pass
     - static drop 1.80% on VDD (12.6 mV) and 1.67% on VSS, against 3%, at u_bank_0.u_link.u_macro; an estimate
   * - routing
     - pass
     - nets with a non-default rule were held to the LEF's spacing
   * - goals
     - pass
     - ingress and egress 1 cell per cycle, walk 2 cycles per hop, verdict 2 cycles
   * - levels, faults, record
     - N/A
     - no hardened block; no fault listed; 17 figures written to runs/signoff.csv

The command's last line was ``SIGNOFF FAIL queue_manager (not signed off): 25 passed; failed: slack, clocks,
electrical``. The run started with an empty pending list; the rows for these three checks were written from its
results, so a run of this design now would end SIGNOFF OPEN. Power was 127.2 mW at TT on the workload run, an
estimate, since the SRAMs' power is only what their views state.

The project's own checks after the sign-off command:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_floorplan (placed design)
     - all pass: outline 247.9 x 371.5 um, 54.9% of the core, 19 macros, 700 ports, 16,953 scan flops on 8 chains
   * - clock_report, SLVT share
     - pass: 3,361 of 115,000 cells, 2.9%
   * - clock_report, clk skew at SS
     - FAIL: 199.0 ps over 16,864 registers, 438.9 to 638.0 ps, against 62.5 ps
   * - clock_report, clk insertion at SS
     - FAIL: mean 502.4 ps, latest 638.0 ps, against 375.0 ps
   * - clock_report, hclk
     - pass: skew 7.0 ps over 108 registers, insertion mean 75.8 ps
   * - scan flush (``make scan_flush SCAN_DB=build/qm/final.odb``)
     - pass: 8 chains

Worst paths
-----------

Setup at SS, from the sign-off timing report (build/qm/signoff/full/timing/func/SS/setup.rpt), with the clock
tree's buffers left out. A buffer of 45 loads (place37918) and the weak AOI21xp33 after it take 267 ps::

    Startpoint: u_enqueue.record[96]$_SDFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_queued_flows.held_word[31]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   14.8945    0.0709    0.0418    0.0418 ^ clk (in)
         2   14.5766    0.0233    0.0266    0.0684 ^ wire41784/Y (BUFx12f_ASAP7_75t_SL)
                        0.0265    0.0022    0.5177 ^ u_enqueue.record[96]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_SL)
         9   10.2236    0.1161    0.0971    0.6148 ^ u_enqueue.record[96]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_SL)
        19   35.8417    0.0700    0.0629    0.6777 ^ place38491/Y (BUFx8_ASAP7_75t_L)
         5    7.9133    0.0876    0.0760    0.7537 v _127218_/Y (INVx1_ASAP7_75t_L)
         8   25.3184    0.0348    0.0516    0.8053 v place37931/Y (BUFx10_ASAP7_75t_L)
        32   38.7203    0.0409    0.0803    0.8856 v place37919/Y (BUFx10_ASAP7_75t_L)
        45   38.6772    0.1333    0.1386    1.0242 v place37918/Y (BUFx3_ASAP7_75t_L)
         1    0.4708    0.0180    0.1161    1.1403 v _131003_/Y (AO21x1_ASAP7_75t_R)
         1    5.6532    0.2652    0.1283    1.2686 ^ _131004_/Y (AOI21xp33_ASAP7_75t_R)
         1    3.2296    0.0319    0.0571    1.3257 ^ place29600/Y (BUFx2_ASAP7_75t_L)
         1    1.5389    0.0772    0.0424    1.3681 v _131007_/Y (OAI221xp5_ASAP7_75t_R)
         1    2.1574    0.1173    0.0764    1.4445 ^ _131040_/Y (AOI31xp33_ASAP7_75t_R)
         1    1.1432    0.0991    0.0534    1.4979 v _131041_/Y (OAI22xp33_ASAP7_75t_R)
         1    6.6680    0.1255    0.0884    1.5863 ^ _131042_/Y (OAI22x1_ASAP7_75t_R)
         1    4.7897    0.0287    0.0459    1.6322 ^ place28389/Y (BUFx3_ASAP7_75t_L)
         1    2.6839    0.0666    0.0290    1.6612 v _131043_/Y (OAI21x1_ASAP7_75t_R)
         1   13.3898    0.0257    0.0465    1.7077 v place27851/Y (BUFx10_ASAP7_75t_L)
         1    0.5769    0.0317    0.0366    1.7443 ^ _131044_/Y (AOI21xp5_ASAP7_75t_R)
                        0.0317    0.0000    1.7443 ^ u_queued_flows.held_word[31]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                            1.7443   data arrival time
                                  1.2500    1.2500   clock clk (rise edge)
                                  0.0000    1.2500   clock source latency
         1   14.3976    0.0687    0.0366    1.2866 ^ clk (in)
         2   13.3545    0.0219    0.0237    1.3104 ^ wire41784/Y (BUFx12f_ASAP7_75t_SL)
                        0.0229    0.0023    1.6846 ^ u_queued_flows.held_word[31]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0375    1.6471   clock uncertainty
                                  0.0284    1.6756   clock reconvergence pessimism
                                 -0.0272    1.6484   library setup time
                                            1.6484   data required time
    -------------------------------------------------------------------------------------
                                            1.6484   data required time
                                           -1.7443   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0959   slack (VIOLATED)

The routed repair
-----------------

flow/eco_routed.tcl (``make eco_routed``) ran once on this run's routed database, outside the sign-off chain. On
the extracted wires, repair_design, setup repair (10 ps margin) and hold repair (10 ps margin) inside an incremental
global route took the design to -11.9 ps / -23.2 ps setup and +10.0 ps hold, on wires that are extracted for
untouched nets and estimated for the 1,041 changed ones, with 23 um2 more cells. The detailed router reported no guide
that misses a pin in the minutes it ran. The detailed route of the changed nets was stopped by the kernel's
out-of-memory killer at 32 GB, 7 minutes in, because it ran beside this sign-off run; it has to run alone.
