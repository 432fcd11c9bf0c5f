Closure run: routed repairs, Vt stage and sign-off
==================================================

``make signoff SIGNOFF_FLAGS=--record`` went on from the restarted chain's detailed route (runs/chain_restart.rst),
in the same build folder, on the RTL of commit 666d6cf and the flow of commit 72ec5f2: the two routed repairs, the
Vt stage, the finish and a whole sign-off run. Setup is at SS and hold at FF unless a line says otherwise, with 5%
OCV, 10% on the SRAMs and the 3% setup uncertainty. Every figure rests on the SRAMs' typical-only views and is an
estimate.

Stage lines
-----------

The flow's lines on extracted wires (the ``_extracted`` and last line of each pass), and on the repairs' estimate
in between::

    5_4_extracted:  118 s, setup WNS -47.3 ps TNS -188.1 ps, hold WNS -9.5 ps TNS -107.2 ps
    5_4_setup_1:    374 s, setup WNS 10.5 ps, hold WNS -9.5 ps
    5_4_hold_1:     396 s, setup WNS 10.5 ps, hold WNS 5.0 ps
    5_4_eco_routed: 3483 s, setup WNS -5.3 ps TNS -47.7 ps, hold WNS -1.5 ps TNS -1.5 ps
    5_5_setup_1:    310 s, setup WNS 11.5 ps, hold WNS -19.3 ps
    5_5_hold_2:     426 s, setup WNS 20.5 ps, hold WNS 10.0 ps
    5_5_eco_routed: 3006 s, setup WNS -37.1 ps TNS -37.1 ps, hold WNS 6.9 ps
    5_6_vt_2:       93 s, setup WNS 2.1 ps TNS 0.0 ps, hold WNS 6.9 ps
    6_final:        235 s, setup WNS 2.1 ps TNS 0.0 ps, hold WNS 6.9 ps, cells 15079 um2, utilization 56.3%

.. list-table::
   :header-rows: 1

   * - Pass
     - Changed cells, nets, scan-enable nets
     - Detailed route
     - Violations after each pass of the router
   * - First routed repair (5_4)
     - 459, 953, 698
     - 42 min 20 s at twelve threads, 38.4 GB peak
     - 17,321, 1,403, 971, 29, 6, 0
   * - Second routed repair (5_5)
     - 506, 1,110, 698
     - 36 min 5 s at twelve threads, 38.5 GB peak
     - 11,844, 855, 477, 13, 0

The first pass repeats the earlier fourth try's figures to the printed digit (runs/closure_extracted.rst). In the
second pass, legalization took the setup estimate to 11.5 ps, under its 20 ps margin, so a second round ran
(20.5 ps).

The second pass's one failing endpoint, -37.1 ps, is ``u_reclaim.last_banks[7]`` to
``u_cell_allocator.reclaim_claim_flag`` (reports/5_5_eco_routed_timing.rpt). Its worst stage is 171.9 ps at
``clone50118`` (BUFx4, RVT), a clone that the pass made on the 90-pin net of ``place34320``: the clone's input wire
on that net and its eight loads came out far slower than their placement estimate. The Vt stage's first round swapped
that clone and the OR3 ahead of it from RVT to LVT, which gained 39.2 ps; rounds 2 and 3 found nothing to swap.

Sign-off of the finish
----------------------

``signoff run signoff/queue_manager.toml`` on this finish, both modes at SS, TT and FF (folder
build/qm/signoff/full):

.. list-table::
   :header-rows: 1

   * - Class
     - Last recorded sign-off (RTL 346c00a)
     - This run (RTL 666d6cf)
   * - Setup
     - -95.9 ps, 422 endpoints
     - met: +7.5 ps at SS, +91.1 ps at TT, +127.9 ps at FF
   * - Hold
     - -18.6 ps SS, -10.0 ps TT, -11.5 ps FF
     - -1.2 ps at SS (1 endpoint, ``vd_flow[9]`` into the purge walker's ``flow_value[9]``), +2.2 ps at TT, -3.9 ps at
       FF (19 endpoints, 43.4 ps in all, ``in_data[244]`` into ``u_enqueue.g_slot[0].held_cell[280]``)
   * - Slew
     - 1,138 pins over 320 ps
     - met (the check asks to remove the pending row)
   * - Other checks
     -
     - passed: lock, size, design, structure, equiv, bench, coverage, gatesim, grid, crossings, mutants, rtl, power,
       placement, lvs, parasitics, corners, ir, drc, exceptions, constrained, sdc, macros

The clock report of the same finish (scripts/clock_report.tcl):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Target
   * - clk skew at SS
     - 249.5 ps over 16,929 registers (252.6 to 502.1 ps)
     - 62.5 ps
   * - clk insertion at SS
     - mean 441.0 ps, latest 502.1 ps
     - 375 ps
   * - clk skew at FF
     - 149.9 ps (184.1 to 334.0 ps)
     - 62.5 ps
   * - clk insertion at FF
     - mean 272.3 ps
     - 375 ps, met
   * - hclk skew and insertion
     - 5.6 ps and 76.3 ps at SS
     - met
   * - SLVT share
     - 4.4% (4,936 of 113,450 cells)
     - 25%, met

Cause of the hold misses
------------------------

The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. Every
routed stage read the SDC before its SPEF, so the register was chosen on unextracted wires. The same finish, read
in the func mode in four sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register of clk
     - ``in_data[244]`` hold at FF
     - ``vd_flow[9]`` hold at SS
   * - Flow order, SDC before SPEF, three corners
     - ``u_dequeue.flow_clear[7]``
     - +9.4 ps
     - +11.7 ps
   * - Flow order, FF alone
     - ``u_enqueue.describe_packet[18]``, early arrival 224.5 ps
     - -16.0 ps
     -
   * - SPEF before SDC, three corners
     - ``u_control_registers.g_counter[2].count[14]``
     - -4.2 ps
     - -1.2 ps
   * - Sign-off, FF alone
     - ``u_queued_flows.queued[3430]``, early arrival 236.6 ps
     - -3.9 ps
     - -1.2 ps (at SS)

With the wires read first, the flow reads what sign-off reads, to 0.3 ps. At FF, 2,116 registers lie within 2 ps of
the mean arrival (254.5 ps), with early arrivals from 234.4 to 238.9 ps; at SS, 2,101 registers, 377.7 to 383.4 ps.
Sign-off picks one register for each corner and the flow one for all three, so the choices can still differ by
that spread.

The fix (commit 24e0252): the routed repairs, the Vt stage and the finish read the SPEF before the constraints, and
the second routed repair lowers the data inputs' minimum delay by 5 ps more, the larger of the two spreads. The
stages before detailed routing still pick the register on their first wire estimate.

Second routed repair again, wires first
---------------------------------------

``make -o build/qm/5_4_eco_routed.odb build/qm/final.odb build/qm/final.gds`` on the flow of commit 98144fc reran
the second routed repair, the Vt stage and the finish in the same folder, keeping the first pass's database (the
``-o`` keeps make from rerunning that pass, whose script changed only where its settings leave it alone). Read with
the wires first, the first pass's database reads -3.7 ps of setup and -6.8 ps of hold at FF, against -5.3 ps and
-1.5 ps in the old order. The pass's lines::

    5_5_extracted:   134 s, setup WNS -3.7 ps TNS -5.0 ps, hold WNS -6.8 ps TNS -121.7 ps
    eco_routed: 5 ps of hold margin on 302 clk inputs, and on 53 hclk inputs
    5_5_port_margin: 155 s, hold WNS -11.8 ps TNS -335.2 ps
    eco_routed: u_dequeue.remaining[9] moves from clknet_6_38_0_clk to clknet_leaf_36_clk, 3.7 um away
    eco_routed: u_enqueue.packets_in_event moves from clknet_6_52_0_clk to clknet_leaf_2_clk, 57.2 um away
    5_5_legal_1:     455 s, setup WNS 20.1 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco_routed: 431 changed cells, 987 changed nets, 698 scan-enable nets, 4 clock nets, 1454 wires taken off
    5_5_eco_routed:  3176 s, setup WNS 11.3 ps TNS 0.0 ps, hold WNS -5.6 ps TNS -19.6 ps
    6_final:         258 s, setup WNS 11.3 ps TNS 0.0 ps, hold WNS -5.6 ps TNS -19.6 ps, cells 15087 um2, 56.3%

The detailed route took 37 min 25 s at a peak of 38.8 GB (11,190, 824, 490, 10 and 0 violations after its passes).
The Vt stage found nothing to swap in its three rounds.

Setup gained 9.2 ps in the flow's reading. Hold now misses on scan hops: ``u_bank_3.held_request_word[8]`` QN
straight into ``g_bank_7.u_bank_7.held_request_address[6]`` SI, -5.6 ps at FF, and five more endpoints under 0. The
launch clock runs through ``clkbuf_6_52_0_clk``, whose net lost the 138 um branch to ``packets_in_event`` in this
pass, and the capture through a leaf that takes 65.3 ps at FF. The repair saw that trunk net on a placement
estimate and left these hops at +10 ps; routed and extracted, the branchless net is faster. A scan hop has no data
cell, so the Vt stage cannot slow it. The likely fix, in the flow now (not run): the first routed repair moves the
register clock pins, so that the second repairs on the changed clock nets' extracted wires.

``signoff run --only timing`` on this finish (folder build/qm/signoff/rerun) read what the flow reads:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - slack
     - setup met: +11.3 ps at SS, +90.0 ps at TT, +127.0 ps at FF; hold met at SS (+10.3 ps) and TT (+2.6 ps), and
       -5.6 ps at FF on 6 endpoints (19.7 ps in all), the scan hop above first, in both modes
   * - electrical, parasitics, corners
     - passed
   * - clocks, sdc, constrained, exceptions
     - not ended when this record was written

The input ports now meet hold at sign-off, and the flow's hold at FF equals sign-off's to 0.01 ps. In the flow's
reading, no register clock pin is over 45 ps at TT; the clock report gives clk skew 249.2 ps and mean insertion
440.9 ps at SS, and a 4.2% SLVT share.

Kit update ECO on a routed start
--------------------------------

A side run of the ECO's start and repair stages (eco/kit_eco_start.tcl, eco/kit_eco.tcl, three threads), in a folder
of its own, took this chain's 5_3_eco database as its start, because no finish existed yet:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Start at the new capacitance, extracted
     - setup -85.3 ps (TNS -4.11 ns), hold -12.7 ps
   * - Banned instances
     - 25,416: 19,723 take the next drive, 5,693 rebuilt from 11,386 cells
   * - After the repairs, on the estimate
     - setup +1.8 ps, hold +10.0 ps; 44 clock drivers upsized, 21 still drive clock pins over 60 ps at TT
   * - Count (eco/count_banned.tcl)
     - 0 banned left; 944 other instances changed (753 added, 2 removed, 189 resized, 60 moved), 1.08% against 3%;
       54,753 nets to reroute

After the change of order above, the start stage ran again in the side folder with the wires read before the
constraints: setup -85.3 ps (TNS -3.89 ns) and hold -13.3 ps (TNS -0.46 ns) at the new capacitance. The ECO's
detailed route did not run in this side run. Beside the sign-off run, ``make
build/qm/eco/kit_eco_repair.odb`` then built the ECO's start and repair from the sign-off run's finish: setup +9.0 ps and hold
+10.0 ps on the estimate, 59,926 changed nets and 54,551 wires taken off. Its route did not run, because the
frozen design changes with the fix above.

Not checked
-----------

- The rerun's finish went through part of sign-off's timing group only (above); its function, layout and deck
  checks, scan flush and floorplan check did not run.
- The flow's change that moves the clock pins in the first routed repair has not run.
- The ECO's detailed route, finish, count and sign-off, and the hand-off views from a routed database.
