Closure run: clock pins moved in the first routed repair
========================================================

``make signoff SIGNOFF_FLAGS=--record`` went on from the previous closure run's build folder (see Closure run:
routed repairs, Vt stage and sign-off), on the RTL of commit 666d6cf and the flow of commit 502f0bf. The first
routed repair's script had changed, so make ran both routed repairs, the Vt stage and the finish again, then the
sign-off run. Make's recipe was paused once it had started the sign-off run, so that the ECO's stages could run
beside it in a make of their own, and stopped after it; the floorplan check, clock report and scan flush of the
recipe then ran with make by hand. Setup is at SS and hold at the worst corner unless a line says otherwise, with 5% OCV, 10% on the
SRAMs and the 3% setup uncertainty. Every figure rests on the SRAMs' typical-only views and is an estimate.

The change
----------

The tree stage left two registers on level-6 trunk nets (``u_enqueue.packets_in_event``, 138 um from its driver,
at 213.6 ps of clock slew at TT, and ``u_dequeue.remaining[9]``). In the previous run the second routed repair moved
them to the nearest leaf net, and timed the lightened trunk net on a placement estimate: extracted, the net came out
faster and six scan hops under it missed hold by 5.6 ps at FF. The first routed repair now moves them, so that the
second repairs on the changed clock nets' extracted wires.

Stage lines
-----------

::

    5_4_extracted:   150 s, setup WNS -47.3 ps TNS -147.3 ps, hold WNS -11.4 ps TNS -313.9 ps
    eco_routed: u_dequeue.remaining[9] moves from clknet_6_38_0_clk to clknet_leaf_36_clk, 3.7 um away
    eco_routed: u_enqueue.packets_in_event moves from clknet_6_52_0_clk to clknet_leaf_2_clk, 57.2 um away
    5_4_legal_1:     382 s, setup WNS 10.5 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
    eco_routed: 506 changed cells, 1043 changed nets, 698 scan-enable nets, 4 clock nets, 1301 wires taken off
    5_4_eco_routed: 5856 s, setup WNS -4.0 ps TNS -4.4 ps, hold WNS -5.7 ps TNS -22.1 ps
    5_5_legal_2:     567 s, setup WNS 20.6 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps
    eco_routed: 464 changed cells, 991 changed nets, 698 scan-enable nets, 0 clock nets, 1477 wires taken off
    5_5_eco_routed: 3514 s, setup WNS 9.8 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
    eco_vt: round 1, 0 setup, 0 hold and 0 slew swaps
    6_final:         298 s, setup WNS 10.1 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps, cells 15090 um2, 56.3%

.. list-table::
   :header-rows: 1

   * - Pass
     - Detailed route
     - Violations after each pass of the router
   * - First routed repair (5_4)
     - attempt 1 stopped in its third pass (DRT-1231 on ``u_cell_allocator.newest_clear_held_cell[4]`` D); attempt
       2, with that pin's net unrouted, 43 min 55 s at twelve threads, 38.9 GB peak
     - attempt 2: 23,203, 3,783, 3,081, 1,924, then 1,891 in each of the last 60 passes
   * - Second routed repair (5_5)
     - 41 min 5 s at twelve threads, 38.5 GB peak
     - 15,398, 1,242, 711, 15, 2, 2, 0

The first pass's second route attempt left 1,891 violations (646 metal spacing, 345 end-of-line keep-out, 290
shorts, 420 to recheck), spread over the core, and its later passes changed nothing. Nothing in the
stage stops on a route that ends with violations, so the first pass's extracted figures include those wires. The
second pass's full detailed route cleared them all, and the finish has none. The stage should fail on a route that
ends with violations; that is not yet in the flow.

Sign-off of the finish
----------------------

``signoff run signoff/queue_manager.toml --record`` on this finish, both modes at SS, TT and FF (folder
build/qm/signoff/full), from the checkout of commit 5b4c683. That checkout holds the three protocol-model cases of
the testbench and the pending list without the hold and clock slew rows.

The run ended ``SIGNOFF FAIL queue_manager (not signed off): 27 passed; failed: routing``. The routing check's own
checker, run afresh on the final database, finds two M1 spacing markers at one place, which the router's last pass
did not report::

    fail rules/Metal_Spacing/M1: 2 in routing/violations.txt: _043766_ and net38767 at 211.073 153.950 um,
    inst:_162436_ and net38767 at 211.048 153.945 um

The cause is not traced. The checker first reported markers at its tiles' edges, and tried tiles of 17, 21 and 13 um
in turn to set them apart. The routing check ended at 8,100 s of the run, against 5,645 s in the previous run.

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off of RTL 346c00a
     - Previous closure run
     - This run
   * - Setup
     - -95.9 ps, 422 endpoints
     - +7.5 ps at SS
     - met: +11.2 ps at SS, +87.3 ps at TT, +124.2 ps at FF
   * - Hold
     - -18.6 ps SS, -10.0 ps TT, -11.5 ps FF
     - -1.2 ps at SS, +2.2 ps at TT, -3.9 ps at FF
     - met: +10.1 ps at SS, +10.4 ps at TT, +9.5 ps at FF
   * - Signal slew
     - 1,138 pins over 320 ps
     - met
     - met
   * - Clock slew
     - 150.8 ps on 4 pins
     - 213.6 ps on 2 register pins
     - met (clocks, 16 of 16 items)
   * - Other checks
     -
     -
     - passed: lock, size, structure, design, placement, equiv, bench, coverage, grid, crossings, lvs, gatesim, drc,
       mutants, rtl, power, electrical, parasitics, slack, corners, exceptions, constrained, clocks, sdc, macros, ir;
       routing failed

Mutants stay at 27 of 30 and 18 of 20 in control logic, with the same five survivors.

The clock report (scripts/clock_report.tcl) and the scan flush ran on the same finish:

.. list-table::
   :header-rows: 1

   * - Item
     - Previous closure run
     - This run
     - Target
   * - clk skew at SS
     - 249.5 ps
     - 249.2 ps over 16,929 registers (252.6 to 501.7 ps)
     - 62.5 ps
   * - clk insertion at SS
     - mean 441.0 ps
     - mean 440.9 ps, latest 501.7 ps
     - 375 ps
   * - clk skew at FF
     - 149.9 ps
     - 149.4 ps
     - 62.5 ps
   * - hclk skew and insertion at SS
     - 5.6 ps, 76.3 ps
     - 5.6 ps, 76.3 ps
     - met
   * - SLVT share
     - 4.4%
     - 4.3% (4,850 of 113,556 cells)
     - 25%, met
   * - Scan flush
     - not run on that finish
     - 8 chains pass on the final netlist
     -
   * - Floorplan check
     - passed
     - passed
     -

Kit update ECO from this finish
-------------------------------

``make build/qm/eco/kit_eco_route.odb`` ran beside the sign-off run, from this finish:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Start at the new capacitance, extracted
     - setup -23.5 ps (TNS -0.23 ns), hold +7.1 ps; the frozen finish reads +10.1 ps and +9.5 ps
   * - Banned instances
     - 25,411: 19,718 take the next drive, 5,693 rebuilt from 11,386 cells
   * - After the repairs, on the estimate
     - setup +10.2 ps, hold +10.0 ps; 38 clock drivers upsized, 19 still drive clock pins over 60 ps at TT
   * - Nets to route
     - 60,533 (59,835 changed, 698 scan-enable), 54,495 wires taken off

The kit update costs 33.6 ps of setup and 2.4 ps of hold on this finish. The 19 drivers left over 60 ps are those
of clock pins that the ECO's check counts with the registers, the 19 SRAMs among them; the sign-off clocks check
judges register clock pins.

The route ran at eight threads, so that it could run beside the sign-off run. 26 minutes into its first pass, at
30.8 GB, the kernel stopped it for memory (``Out of memory: Killed process 7812 (openroad.bin)``,
oom_score_adj 1000), when the sign-off's routing check took 12 GB beside the sign-off's own 11 GB. The ECO's routes
now run at twelve threads again, alone.

Not checked
-----------

- The two M1 spacing markers at 211.07, 153.95 um: neither traced nor repaired.
- The ECO's detailed route, its second repair and route, finish, count and sign-off.
- The hand-off views of the ECO. ``make handoff`` ran on this finish in a side folder
  (``HANDOFF_DESIGN=build/qm/final.odb``, the kit's own extraction rules): all 10 views were written and read back,
  and the 232 drivers without parasitics have no loads.
