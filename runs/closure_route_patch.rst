Closure run: routing patch at the last two markers
==================================================

The previous closure run (Closure run: clock pins moved in the first routed repair) passed every sign-off check
but routing, which found two M1 spacing markers at the C pin of ``_162436_``. This run traced them, tried two
repairs, and ran the sign-off command twice on the repaired finish, from the build folder of that run, on the RTL
of commit 666d6cf and the flow of that run up to the Vt stage. Setup is at SS and hold at the worst corner unless a
line says otherwise, with 5% OCV, 10% on the SRAMs and the 3% setup uncertainty. Every timing figure rests on the
SRAMs' typical-only views and is an estimate.

Cause
-----

The router's rule check (``drt::check_drc`` in a box around the markers) finds both markers on the second routed
repair's database already, so neither the Vt stage nor the fill made them. The router's last pass there counted
none.

.. list-table::
   :header-rows: 1

   * - Shape
     - Where (um)
   * - C pin of ``_162436_`` (A2O1A1Ixp33, R0 at 210.816, 153.900)
     - M1, x 211.050 to 211.068, y 153.981 to 154.090
   * - net38767's VIA12 on that pin
     - at 211.059, 153.981, the pin's lower end; its M1 enclosure reaches down to 153.970
   * - the router's two M1 patches under that via
     - x 211.050 to 211.068, y 153.944 to 153.970
   * - the Y pin's lower arm (net ``_043766_``)
     - x 211.078 to 211.122, y 153.937 to 153.955: 10 nm from the patch, against 18 nm
   * - the cell's M1 obstruction
     - x 210.856 to 211.046, y 153.927 to 153.945: 4 nm from the patch

The DEF lists the patches as RECT statements of net38767's routing. Why the router's count leaves them out was
not traced.

Repairs tried
-------------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Take off the wires of net38767 and ``_043766_`` and route again with the detailed router, keeping the
       guides (a first form of the stage, not kept)
     - detailed route 32 min 13 s at twelve threads, 32.2 GB peak: a full pass over the die (170, 144, 142, then 0 violations
       by the router's count), and the same two markers at the same place. Stopped in its second round.
   * - Move the via up one M2 track to 154.017 um, inside the pin, with its M2 stub, VIA23 and the M3 drop, and
       take the two M1 patches off (flow/route_patch.txt, applied by flow/route_patch.tcl)
     - 103 s at four threads: no marker at either place, and none on net38767 in a box around its pins
       (57 x 49 um)

The router's rule check reports 193 markers in that box on other nets (125 end-of-line keep-out, 27 spacing, 19
corner spacing, 16 end-of-line spacing, 6 minimum width), and over the whole die 2,156, with the same kinds, on the
database before the patch. Sign-off's routing check reported none of them on the finish of the previous run. The
stage leaves them alone and lists them in its log.

The stage runs between the Vt stage and the finish (``make route_patch``, 5_7_patch.odb). It reads the list
before the database, replaces each listed statement of the net's DEF routing, reads the edited net back, and fails
unless the check finds no marker at a listed place or on an edited net. ``make route_patch_case`` shows it failing
on a list with an unreadable line and on the two markers without their edits. The ECO runs the same stage after its
second route, with an empty list (eco/route_patch.txt).

Finish
------

The finish on the patched database::

    6_final: 290 s, setup WNS 10.1 ps TNS 0.0 ps (slow), hold WNS 9.5 ps TNS 0.0 ps (fast), cells 15090 um2, utilization 56.3%

Sign-off of the patched finish
------------------------------

``signoff run signoff/queue_manager.toml --record``, both modes at SS, TT and FF, folder build/qm/signoff/full.

The first run, from the checkout of commit 70322fc, ended ``SIGNOFF FAIL queue_manager (not signed off): 27
passed; failed: routing``. Its routing check found no marker: the one failing item was the pending row itself::

    fail pending/rules/Metal_Spacing/M1: nothing fails under the pending row queue_manager:routing:rules/Metal_Spacing/M1: remove the row

Commit be758ba took the row out, and the second run started from that checkout.

The second run ended ``SIGNOFF PASS queue_manager: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` after 95 minutes, with the routing check's rules at 0 violations. It ran with ``--record``, so the
record check wrote its 17 figures to runs/signoff.csv (unchanged from the previous run) and compared none.

.. image:: closure_route_patch.png
   :width: 240

.. list-table::
   :header-rows: 1

   * - Class
     - Previous closure run
     - This run
   * - Setup (func)
     - +11.2 ps at SS
     - +11.2 ps at SS, +87.3 ps at TT, +124.2 ps at FF (``eg_ready`` to ``_179014_/D`` at SS)
   * - Hold (func)
     - +9.5 ps at FF
     - +10.1 ps at SS, +10.4 ps at TT, +9.5 ps at FF
   * - Shift mode
     - met
     - setup +4.35 ns at SS; hold as in func
   * - Port-register window, clk
     - met
     - 41.0 ps at SS against 62.5 ps, 0 of 1,798 port registers over
   * - Clock slew at TT
     - met
     - 39.3 ps against 60 ps, 0 of 17,018 pins over
   * - Routing rules
     - 2 M1 spacing markers
     - 0 violations
   * - Static IR drop
     - 1.93% VDD, 2.38% VSS
     - 1.93% VDD, 2.38% VSS (estimates)
   * - Power at TT
     - 127.2 mW
     - 127.18 mW (estimate)
   * - Verdict
     - SIGNOFF FAIL, routing
     - SIGNOFF PASS, 28 checks

The floorplan check, the clock report and the scan flush ran with make on this finish, beside the first sign-off
run. The floorplan check passed, and the scan flush passed on all 8 chains. The clock report gave the previous run's
figures and fails on its own targets as before: clk skew 249.2 ps and mean insertion 440.9 ps at SS, clk skew
149.4 ps at FF, SLVT share 4.3%. Both stay in signoff/pending.

Hand-off views of the finish
----------------------------

``make handoff HANDOFF_DESIGN=build/qm/final.odb HANDOFF=build/qm/handoff_frozen`` with the kit's own extraction
rules wrote the GDS, abstract LEF, netlist, SPEF at SS, TT and FF, the SDC of both modes and the Liberty models at
SS and FF of this finish, and read each back in 18 minutes::

    handoff: 10 views of build/qm/final.odb written and read back in build/qm/handoff_frozen

232 drivers have no parasitics at each corner, as on the previous finish, where all of them were found to have no
loads; that was not checked again here.

Not checked
-----------

- Why the router's last pass counts no marker where its own rule check finds two.
- The 193 markers that the router's rule check reports around net38767 on other nets, beyond sign-off's routing
  check not reporting them.
- The kit-update ECO's route, second pass, finish, count, sign-off and hand-off views: its start and first repair
  ran again from this finish (setup -23.5 ps at the start, +10.2 ps and hold +10.0 ps after the repair on the
  estimate, the same figures as from the previous finish), and its route was stopped 6 minutes in, so that the
  second sign-off run could run alone.
