Detailed route and routed repair of the final RTL
=================================================

This run took the RTL of commit 346c00a from the global-route database of a clean clone of commit 130d49f through
detailed routing (flow/detail_route.tcl) and into the new routed-repair stage (flow/eco.tcl). The stages up to global
route are those of the rows "Clock tree of the final RTL" and "Global route of the final RTL" in runs/README.rst. The
placement ran at four threads and the later stages at six, the counts that flow/flow.mk now pins for each stage.
Setup is at the slow corner and hold at the fast corner, with 5% OCV, and every figure rests on the SRAMs'
typical-only views, so it is an estimate.

Cause
-----

The first full pass showed that the finishing stage had timed the extracted design wrongly. It read the SPEF with
``read_spef -name``, which left both scenes on estimated wires and reported +52.9 ps of setup slack, while sign-off
found -109 ps. Read without a name, the same SPEF gives -108.97 ps setup and -5.02 ps hold, which equal sign-off's
figures. Sign-off also found three clock faults with one cause each.

* The tree builder hangs the clock gates on its early macro tree, so the gated registers arrived at 340 to 410 ps and
  the free ones at 420 to 500 ps. Most registers on the ingress port paths are gated, so 752 of 1,243 port registers
  fell outside the 62.5 ps window around the mean.
* Each SRAM clock pin (25 fF) sat on a register leaf net with a wire up to 90 um long, which slowed the slew of that
  leaf's registers to 84 ps at the typical corner.
* A few long nets that repair at global route had judged short reached slews of 0.59 ns once extracted.

Fix
---

flow/eco.tcl extracts the routed design and reads the result at each corner as sign-off does. It delays each gated
branch with buffers ahead of its gate to the free registers' mean plus 10 ps, gives each SRAM clock pin a buffer of
its own beside the leaf buffer, repairs slew, setup (15 ps margin) and hold (15 ps margin), legalizes only the new and
resized cells, takes the wires off every net that the repairs touched and routes those nets again. flow/finish.tcl now
reads the repaired database and reads its SPEF without a name.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Run time
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Other
   * - Detailed route
     - 7,691 s (stage 7,746 s)
     - -73.9 ps / -0.47 ns (global-route estimate)
     - -0.7 ps / -1.5 ps (estimate)
     - 61,071 violations after the first iteration, 15,779 after the second, 0 at the end
   * - Extracted, before repair
     - 102 s
     - -86.5 ps / -3.78 ns
     - -12.7 ps / -33.9 ps
     - port registers 362.4 to 484.9 ps, mean 418.0 ps; free registers' mean 466.5 ps
   * - Gated branches delayed, SRAM clock buffers
     - 54 s
     - -150.3 ps / -3.71 ns
     - -26.2 ps / -2.19 ns
     - 91 balance buffers; port registers 439.5 to 503.2 ps
   * - repair_design
     - 34 s
     - -150.3 ps / -3.02 ns
     - -26.2 ps
     -
   * - Setup repair
     - 91 s
     - -11.9 ps / -18.6 ps
     - -26.2 ps
     - nets changed by repair keep no extracted wire until the next extraction
   * - Hold repair
     - 513 s
     - -11.9 ps / -18.6 ps
     - +15.0 ps / 0
     - 15,139 um2 of cells, 56.4%
   * - Legalization and reroute of the changed nets
     -
     -
     -
     - 7,722 nets changed, 4,222 wires taken off

The lines come from build/qm/reports/stages.rpt and the stage log of this run, for example::

    5_3_eco_extracted: 102 s, setup WNS -86.5 ps TNS -3779.4 ps (slow), hold WNS -12.7 ps TNS -33.9 ps (fast), cells 14779 um2, utilization 56.0%
    eco: 1232 clk port registers, mean 481.0 ps, from 439.5 to 503.2 ps
    5_3_eco_hold_1: 794 s, setup WNS -11.9 ps TNS -18.6 ps (slow), hold WNS 15.0 ps TNS 0.0 ps (fast), cells 15139 um2, utilization 56.4%

What failed
-----------

The reroute of the changed nets failed. The detailed router started from the database with the 4,222 wires taken off
and the incremental global routes of the 7,722 changed nets, reported guides that miss pins on many nets (for example
``Error: net28159 25 pin not visited #guides = 212``) and 6,315 ``checkConnectivity break`` errors in its first
iteration, and then stopped with a segmentation fault about 35 minutes in. No repaired, routed database exists, so
the finishing stage and the sign-off run of this RTL did not run, and ``make signoff`` stops in the routed-repair stage
as committed. The cause is not traced. The guides that the router read do not cover the pins of nets whose cells the
repair added or moved, which points at the hand-off of the incremental global routes to the detailed router.

The setup and hold figures in the steps after the clock change are on mixed wires (extracted for untouched nets, pin
loads only for new and changed ones) and are estimates of a routed result that was never made. The stage's setup
repair ended at -11.9 ps on that estimate.
