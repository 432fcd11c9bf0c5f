Closure run: detailed route and extracted timing
================================================

This record continues the empty-folder run of runs/closure_routed.rst (RTL of commit 666d6cf) from its pre-route
stage, in the same build folder. ``make signoff SIGNOFF_FLAGS=--record`` routed the design in detail
(flow/eco_route.tcl of commit bf6dc41, twelve threads) and started the routed repair (flow/eco_routed.tcl). Setup is
at SS and hold at FF unless a line says otherwise, with 5% OCV, 10% on the SRAMs and the 3% setup uncertainty, on
parasitics that OpenRCX extracted from the routed wires. Every figure rests on the SRAMs' typical-only views and is
an estimate. Nothing here is signed off.

Detailed route
--------------

The router followed the pre-route stage's guides on all 115,476 nets and ended with no violation:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after it
   * - Pin access and track assignment
     - 6 min
     -
   * - Passes 0 to 2
     - 42 min, 57 min, 39 min
     - 61,805, 15,933, 14,673
   * - Passes 3 and 4
     - 24 min, 6 min
     - 820, 35
   * - Passes 5 to 7 (guide and stubborn tiles)
     - 3 min
     - 4, 4, 0

The route took 2 h 52 min at a peak of 34.4 GB, and the stage 11,154 s with extraction and reports. The stage's
line on the extracted wires::

    5_3_eco: 11154 s, setup WNS -47.3 ps TNS -188.1 ps (slow), hold WNS -9.5 ps TNS -107.2 ps (fast),
             cells 15012 um2, utilization 56.3%

.. list-table::
   :header-rows: 1

   * - Class
     - Pre-route stage (global-route estimate)
     - Routed, extracted
   * - Setup
     - +3.2 ps, TNS 0
     - -47.3 ps, TNS -188.1 ps
   * - Hold
     - +7.8 ps
     - -9.5 ps, TNS -107.2 ps
   * - Slew over 320 ps
     - not read
     - 141 pins, worst 395.6 ps at _133232_/A3

The worst setup path runs from ``u_dequeue.start_cell[0]`` to ``u_cell_allocator.dequeue_test_flag``, 34 nets and
1,529 um of wire, with three placement buffers of about 100 ps each on the way across the core.

Wire estimate against extraction
--------------------------------

scripts/wire_correlation.tcl timed the routed database (5_3_eco.odb) on the placement estimate, on a fresh global
route and on its extracted parasitics, and scripts/wire_fit.py fitted the layer RC to the extraction (387 s and
27 s):

.. list-table::
   :header-rows: 1

   * - Wires
     - WNS
     - TNS
     - Violating endpoints
     - Wire capacitance of all nets
   * - Placement estimate
     - -21.1 ps
     - -293.7 ps
     - 97
     - 248.7 pF
   * - Global-route estimate
     - -16.0 ps
     - -2,171.7 ps
     - 368
     - 270.3 pF
   * - Extracted
     - -47.3 ps
     - -392.4 ps
     - 48
     - 267.4 pF

The platform's layer RC gives 0.950 of the extracted capacitance and 1.093 of the resistance in all, with an rms
error of 20.7% a net. Along the three worst paths, the global-route estimate's capacitance lies within 6% of the
extraction (274.4 fF against 271.2 fF on the worst), yet its slack at the worst endpoint is 56.2 ps better. At the 200 worst extracted
endpoints, the global-route slack is 4.8 ps better on average (17.8 ps mean absolute, 56.2 ps at most), and the
placement slack 18.2 ps better.

The fitted layer RC (M2 capacitance 0.83 of the platform's, M3 1.15, M5 1.11, M7 1.33) was then checked with the
same script (``CHECK_WIRE_RC``, 401 s):

.. list-table::
   :header-rows: 1

   * - Layer RC
     - Placement WNS
     - Global-route WNS
     - Mean error at the 200 worst, placement
     - Mean error at the 200 worst, global route
   * - The platform's
     - -21.1 ps
     - -16.0 ps
     - 18.2 ps (23.7 absolute)
     - 4.8 ps (17.8 absolute)
   * - Fitted
     - -2.9 ps
     - -27.5 ps
     - 39.0 ps (39.1 absolute)
     - 13.2 ps (15.6 absolute)

The fit matches total capacitance and resistance, but it makes the placement estimate twice as optimistic at the
worst endpoints, and the global-route estimate no closer on average. The miss at the worst paths is therefore not a
layer RC error: it lies in how the estimate spreads a net's RC over its pins, which no layer figure can correct. The
flow keeps the platform's layer RC, and the routed repair on extracted wires (flow/eco_routed.tcl) takes the miss.
The gap that this run measured, from the pre-route stage's last line to extraction, is 50.5 ps of setup and 17.3 ps
of hold.

Kit update on extracted wires
-----------------------------

eco/kit_eco_start.tcl extracted the same routed database with the kit update's rules (10% more wire capacitance on
M1 to M3, 6% on M4 to M7) in a folder of its own, and timed it at SS, TT and FF (382 s):

.. list-table::
   :header-rows: 1

   * - Class
     - The kit's rules
     - Kit update
     - Cost
   * - Setup
     - -47.3 ps, TNS -188.1 ps
     - -85.3 ps, TNS -4,114.9 ps
     - 38.0 ps, 3.93 ns of TNS
   * - Hold
     - -9.5 ps, TNS -107.2 ps
     - -12.7 ps, TNS -176.7 ps
     - 3.2 ps
   * - Slew over 320 ps
     - 141 pins, worst 395.6 ps
     - 218 pins, worst 407.5 ps
     - 77 pins, 11.9 ps

The frozen design would need 38 ps of setup margin for the ECO to start clean. The routed repair's 10 ps setup
margin gives part of it; the rest is left to the ECO's own repair.

Routed repair, first try
------------------------

flow/eco_routed.tcl of commit 504eb28 read the extracted parasitics at every corner and repaired on them::

    5_4_extracted: 151 s, setup WNS -47.3 ps TNS -188.1 ps (slow), hold WNS -9.5 ps TNS -107.2 ps (fast)
    5_4_design: 332 s, setup WNS -47.3 ps TNS -221.4 ps (slow), hold WNS -9.5 ps TNS -107.2 ps (fast)
    5_4_setup: 623 s, setup WNS 6.5 ps TNS 0.0 ps (slow), hold WNS -9.5 ps TNS -107.2 ps (fast)
    [INFO RSZ-0046] Found 73 endpoints with hold violations.
    5_4_hold: 669 s, setup WNS 6.5 ps TNS 0.0 ps (slow), hold WNS 5.0 ps TNS 0.0 ps (fast)
    eco_routed: 1092 changed nets, 722 wires taken off

The detailed route of the changed nets logged this error about 7 minutes into its first pass, and stopped at 14::

    [ERROR DRT-1231] Pin u_queued_flows.queued\[1989\]$_DFF_P_/SE does not have access point
    Error: eco_routed.tcl, 95 eco_routed: detailed route failed: DRT-1231

The caught error holds only its code, so the retry for a pin without access point, which read the pin's name from
the message, never ran. The router took 35 GB in that pass, about as much as the full route.

Routed repair, second try
-------------------------

flow/eco_routed.tcl of commit e68009e also took the wires off the nets of cells within 0.2 um of a changed cell,
clock nets aside, and wrote the router's output to a file, to read the pins that a DRT-1231 names. The repair gave
the same figures as the first try, line for line::

    eco_routed: 496 changed cells, 1092 changed nets, 4880 nets of cells beside them, 5602 wires taken off

The router logged the same pin about 6 minutes into its first pass. The retry would have failed as well, since
it looked the pin up without the escapes (``\[``) that the router prints and that the database's names hold; the
run was stopped there.

Diagnosis
---------

The repair of the second try was run again in a session of its own, and its database written ahead of the route
(the same figures once more). Around ``u_queued_flows.queued[1989]``, an SDFHx1 at (19.710, 259.470) um, no cell
within 1 um across and 0.3 um up or down was added, resized or moved, and its scan-enable net (net26475) kept its
wires. So the pin lost its access point with nothing near it changed: the router's access analysis is redone for the
whole design on each run, and the kept wires of net26475 no longer meet an access point of that pin. This is the
case that the tool notes describe for an ECO route on nets that were not touched.

That database was then routed in detail, at twelve threads in a folder of its own, with the wires of net26475 taken
off first. Both tries had logged their error before 30% of the first pass; this route passed that point, but
logged DRT-1231 on another pin 34 minutes in, at 30 GB::

    [ERROR DRT-1231] Pin u_cell_allocator.free\[1056\]$_SDFF_PN1_/SE does not have access point

Its net (net26966) had also kept its wires. Both failing pins are the scan-enable pins of scan flops; the design has
17,018 of them, on 698 nets.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason
   * - Hold margin of the routed repair from 10 ps to 5 ps (commit 504eb28)
     - The rest of the design is already extracted, so the margin covers only the estimate of the nets that the
       stage changes; at about 2 s an endpoint, a wider margin risked hours of repair. 73 endpoints were under it.
   * - The router writes to a file of its own, which the retry reads for every pin that it names, by the name as
       printed (commits 8e89984, 36889f4)
     - The error message holds only DRT-1231, and the printed name keeps the database's escapes.
   * - No reroute of the nets beside the changes (commit 5179aff, which takes back 8e89984 and e68009e there)
     - The pin that failed was not beside a change, and those 4,880 nets only added work to the route.
   * - The 698 scan-enable nets lose their wires ahead of the route (commit 3b93e6b)
     - Both pins without access point were scan-enable pins whose nets kept their wires, and each such pin costs a
       try of about 40 minutes.

The stage with these changes has not run yet.

What failed or went unchecked
-----------------------------

* The routed repair has not ended in the flow, so the design has no final database, GDS or sign-off run.
* The retry loop's reading of a DRT-1231 was checked on the failing pin's name in the repair's database, not in a
  run that stopped and routed again.
* Skew, insertion delay, clock slew and the port-register window were not read on the routed tree.
* The kit-update timing is of the routed database before its routed repair.
* The fitted layer RC was judged on this one database; it was not tried in a flow run.
