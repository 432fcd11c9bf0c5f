# Queue manager

The queue manager is the packet buffer and transmit queue manager of one 200G egress slice of an inline security
processor. It takes 256-bit cells from the classifier, holds them in eight SRAM banks and sends them to the transmit
block by strict class priority, one cell per cycle each way. A drop verdict from the inspection cluster recalls
whatever of the named flow is still queued, and the freed cells return to the classifier as credits. The block is
built in ASAP7 at 800 MHz, with an AHB-Lite port at 400 MHz for configuration and counters.

<img src="runs/closure_route_patch.png" width="240" alt="Routed queue manager">

The picture is the routed and filled layout of the last signed-off finish (runs/closure_route_patch.rst, RTL of
commit 666d6cf, flow of commit 70322fc): data macros in the four corners and beside the middle band, the flow-table
and descriptor macros upright in the middle band, ingress on the west edge and egress on the east edge. The present
RTL and flow no longer build that layout.

## Targets and results

The RTL and the flow of this commit have changed since the last signed-off finish. The RTL, frozen at commit e9fd1a4,
mends the faults seen at the ports (doc/design_review.rst, Faults found after sign-off), and the flow builds its power
grid on M8 and M9 only and sizes the outline from the netlist as it is placed. The layout run of this RTL has started
from synthesis and has run through placement and the setup repair of its tree stage, whose hold repair was running when
this was written (runs/hold_layout.rst). Its later stages, sign-off, the scan flush, the kit-update ECO and the hand-off
views have not run to their end, so it is not signed off. The layout rows below therefore come from the last signed-off
finish: the RTL of commit 666d6cf through the flow of commit 70322fc, and `signoff run signoff/queue_manager.toml
--record` from the checkout of commit be758ba, which ended SIGNOFF PASS with 28 checks passed
(runs/closure_route_patch.rst, runs/signoff.csv). The function rows come from the sign-off bench and the assertion runs
of the RTL of e9fd1a4 (runs/late_packets.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 800 MHz at SS, 0.63 V, 100 C, 5% OCV | last finish: setup +11.2 ps at SS, +87.3 ps at TT, +124.2 ps at FF; present RTL and flow: -645.1 ps after placement (TNS -789.9 ns), -56.3 ps setup after the tree stage's setup repair, later stages not run yet; RTL of 71689f6: -44.4 ps setup and -39.9 ps hold after the tree stage, -44.8 ps and +4.7 ps after the repairs on global-route wires; RTL of 9d51609: -20.5 ps setup and -22.2 ps hold after detailed routing on extracted wires, +12.4 ps and +5.1 ps after the first routed repair's edits | runs/closure_route_patch.rst, runs/hold_layout.rst, runs/staging_layout.rst, runs/frozen_layout.rst |
| Hold | met at every corner | last finish: +10.1 ps at SS, +10.4 ps at TT, +9.5 ps at FF | runs/closure_route_patch.rst |
| Port-register window | within 62.5 ps of the mean arrival | last finish: met (clocks check) | runs/closure_route_patch.rst |
| Clock slew | at most 60 ps at TT | last finish: met (clocks check) | runs/closure_route_patch.rst |
| Signal slew | at most 0.32 ns | last finish: met | runs/closure_route_patch.rst |
| clk skew and insertion (clock report) | skew 62.5 ps, insertion 375 ps | last finish: skew 249.2 ps and mean insertion 440.9 ps at SS; 149.4 ps and 272.2 ps at FF | runs/closure_route_patch.rst |
| Ingress rate | 1 cell per cycle, uncontended | 1.0000 in the workload run; `in_ready` high in every cycle of the `ingress_rate` windows at 6, 7 and 8 banks for seeds 1 to 10; one-cell packets in at 0.5000 with `in_ready` never low twice running in every window of `one_cell_rate` (seeds 1 to 49) and `one_cell_backlog` (seeds 1 to 20) at 6, 7 and 8 banks; one-cell packets out at 0.5000 in every window except one at 6 banks (seed 10) and one at 7 banks (seed 48), each 1,998 in 4,000 cycles | sign-off bench and assertion runs of the present RTL |
| Priority bound | no lower class starts after a + 10 ahead of P (Interface, Ordering) | met on every judged packet at 6, 7 and 8 banks of `priority_shared_macro` (4,000 bursts on one flow-table macro a run) for seeds 1 to 50, `priority_one_cell` (6,000 one-cell bursts a run) for seeds 1 to 100 and `priority_burst` for seeds 1 to 49 | assertion runs of the present RTL |
| Egress rate | 1 cell per cycle, uncontended | 1.0000 | sign-off bench of the present RTL |
| Walk | 1 hop every 2 cycles | 2.0 cycles per hop | sign-off bench of the present RTL |
| Verdict effect | within 4 cycles | 2 cycles | sign-off bench of the present RTL |
| Coverage | 90% of lines and branches | 100% of lines (1,253) and branches (523); 1 of 666 points left out with its reason | sign-off coverage check of the present RTL |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), and 19 of 20 in control logic (95%) | sign-off mutants check of the present RTL and bench |
| Outline | 1.5 times as tall as wide, 52% at the start | present RTL and flow: 251.478 x 378.000 um die (95,059 um2, inside the limits' goal of 93,450 to 95,340 um2), 51.89% at the start with the scan flops; last finish: 247.914 x 371.520 um, about 53.4% at the start, because its flow swapped in the scan flops after sizing | runs/hold_layout.rst, runs/faults_grid_outline.rst |
| Instances | about 100,000 plus 19 macros (first estimate 50,000) | present RTL: 99,564 cells after synthesis, with 19 macros; last finish: 113,450 placed | runs/hold_layout.rst, runs/closure_route_patch.rst |
| SLVT share | at most 25% | last finish: 4.3% of the routed cells | runs/closure_route_patch.rst |
| Signal layers | M1 to M7, grid on M8 and M9 | present flow: supply straps on M8 and M9 only, which the floorplan check reads from the placed database; last finish: missed, with supply straps on M5, M6 and M7 as well | runs/faults_grid_outline.rst |
| Power and static IR drop | within 3% per rail | last finish, on its grid with straps on M5 to M9: 127.2 mW at TT, static drop 1.93% on VDD and 2.38% on VSS (estimates); the present grid is not measured by sign-off yet | runs/closure_route_patch.rst |
| Scan | full scan, chains per clock | present flow: 8 chains (floorplan check); last finish: 8 chains flush on the final netlist | runs/closure_route_patch.rst |

Timing figures rest on the SRAMs' typical-only views, derated by 10%, and are estimates.

## What is closed and what is open

Closed:
- The specification, the interface and the review table (doc/), in line with the present RTL.
- Two Murphi models of the purge protocol pass (`make model`, model/README.rst), and each of their counterexamples
  is a directed case of the testbench's cases run. They were not run again on the present RTL, and they hold none of
  the closing pipeline's follow of an older packet of the flow, waiting slot, staging slot, descriptor claim and held
  flow-table write.
- The whole RTL at full size with `BANKS` = 8 (8 data, 8 link and 3 table macros), with coverage and mutants in CI.
- The withdrawn-verdict fault: a verdict withdrawn before it is accepted no longer leaves a flow, or then another
  flow, with a stale class (`withdrawn_verdict`, at 6, 7 and 8 banks with the RTL's assertions).
- The ingress-rate fault: a wait of a later stage of the closing pipeline no longer costs an ingress cycle at
  packets of two cells or more, at 6, 7 and 8 banks (`ingress_rate`). A waiting slot behind the packet record takes a
  closed packet that the descriptor stage cannot take yet, and the write stage decides from registers when to start
  a packet.
- One-cell packets at one per two cycles into the block, with `in_ready` never low in two cycles running, at 6, 7
  and 8 banks (`one_cell_rate` for seeds 1 to 49 and `one_cell_backlog` for seeds 1 to 20, runs/closing_pipeline.rst,
  runs/late_packets.rst). A staging slot keeps a wait of the queue stage off the descriptor stage, and the cell
  allocator's pointer moves only when a cell is written, so one-cell packets spread over all banks.
- The priority bound after bursts of one-cell packets (doc/design_review.rst, findings H and K), at 6, 7 and 8 banks
  (`priority_shared_macro` for seeds 1 to 50, `priority_one_cell` for seeds 1 to 100, `priority_burst` for seeds 1 to
  49, runs/late_packets.rst). The cell allocator puts banks with link words to write last, a queued packet's flow
  entry waits in the last-flow register for a free cycle of its macro, and the dequeue selects no class below a
  packet that is not queued eight cycles after its last cell. The assertion runs fail on any miss of the bound.
- The four-state check after reset and the unit tests of the small units.
- Counters across `rst_n`: the `reset_events` test drops `rst_n` in each cycle from 4 before to 14 after the first
  cell of an overlong packet, and then of a malformed packet, and reads all 11 counters as 0 after each reset. It
  runs first in both resets runs, so it also reads them after the power-on reset. `make mutant-case` shows it failing
  when the overlong event register loses its reset (tests/cases/lost_overlong_reset.txt), a fault that the
  sign-off mutant draw does not hold.
- The power grid on M8 and M9 only, and the outline sized from the netlist as it is placed, each held by the
  floorplan check and shown failing on the old grid and outline (`make check_floorplan_cases`).
- For the RTL of commit 666d6cf: SIGNOFF PASS with 28 checks in both modes at SS, TT and FF, the scan flush of its
  final netlist, and its 10 hand-off views written and read back (runs/closure_route_patch.rst). That layout had
  supply straps on M5 to M7 and started at about 53.4%.

## RTL freeze

The RTL was frozen at commit 346c00a, with `BANKS` = 8, and changed at commit 666d6cf for timing, each change citing its
report line (doc/design_review.rst, Timing changes at closure). It was frozen again at commit 9d51609 with the four
faults of doc/design_review.rst, Faults found after sign-off, and the limits hold that freeze's outline of 94,394 um2 as
a goal of 93,450 to 95,340 um2. The RTL of commit 71689f6 added the staging slot, the allocator's pointer and the
descriptor claim of findings H, I and J. The present RTL, frozen at commit e9fd1a4, adds the allocator's bank order, the
held flow-table write and the hold for late packets of finding K, and its outline is 251.478 x 378.000 um (95,059 um2),
inside that goal. From here on an RTL change needs a reason from a report, a review or a failing test.

Open (each is in signoff/pending or runs/):
- The layout run of the present RTL, grid and outline (runs/hold_layout.rst): it started from synthesis with this RTL
  and has run through placement and the setup repair of its tree stage, whose hold repair was running when this was
  written. The later stages, sign-off, the scan flush, the kit-update ECO and the hand-off views have not run to their
  end, so the last finished and signed-off layout is of the RTL of commit 666d6cf. The run of the RTL of commit
  71689f6 stopped after the repairs on global-route wires (runs/staging_layout.rst), and the run of the RTL of commit
  9d51609 reached detailed routing with no violations, at -20.5 ps setup and -22.2 ps hold on extracted wires
  (runs/frozen_layout.rst). Neither was continued after the RTL changed. The chain takes about ten hours on this
  machine, longer than one working session, and `make` restarts it from the first stage whose inputs changed.
- The egress rate of one-cell packets at 6 and 7 banks (doc/design_review.rst, finding K): `one_cell_rate` sends
  1,998 packets in one 4,000-cycle window with seed 10 at 6 banks and seed 48 at 7 banks, against 2,000. A queue-stage
  wait for an append entry left packets behind it eight cycles old, and the hold for late packets kept the egress
  waiting. Seeds 1 to 49 pass at 8 banks, and seeds 50 to 109 at 6 banks. The default-seed runs of `make assert` pass.
- The hold for late packets costs egress cycles whenever one flow-table macro is busy in every cycle. Only
  `one_cell_rate` and `workload` measure that cost (runs/late_packets.rst).
- The routing patch of the last finish moved one via at two M1 spacing markers. Its edits belong to that layout, so
  they stay in flow/route_patch_rtl_666d6cf.txt, with the markers-only case tests/cases/route_patch_markers_only.txt,
  and run at commit 1a7ac54, where they are flow/route_patch.txt. The present flow's list is empty. The router's last
  pass counted no marker where its own rule check found those two, and the cause of that gap is not traced.
- The sign-off record check has only written runs/signoff.csv so far. A sign-off run without `--record` compares it.
- The clock report's own targets on the last finish: clk skew 249.2 ps against 62.5 ps and mean insertion 440.9 ps
  against 375 ps at SS. The tree stage builds the register trees with the clock gates and SRAM clock pins off the
  net and taps them in through buffers of their own, and the gated branches arrive late. Three ways of tapping them
  in were tried (runs/closure_clock_tree.rst), and SLVT clock buffers took 59 ps off the mean arrival on the
  placement estimate (runs/closure_routed.rst); the flow keeps LVT buffers.
- The kit-update ECO: its start and repair ran on the last finish (runs/closure_route_patch.rst), and its route,
  counts, sign-off and hand-off views have not run. Release 1.0 is not marked.
- The M8 straps keep about 0.043 um from the via-stack pads against a rule of 0.04 um, which only the detailed
  router and the DRC deck will judge.
- The frozen flow's routed repairs do not stop on a detailed route that ends with violations: the first pass's
  second route attempt ended with 1,891 on the last finish, which the second pass's route cleared
  (runs/closure_clock_pins.rst). The ECO's second route pass stops on any. flow/eco_routed.tcl also keeps its own
  copy of the access-point retry that flow/route_detail.tcl holds for the ECO; changing it reruns both routed repairs.
- The wire estimate read 50 to 56 ps better than extraction at the worst endpoint (`make wire_correlation`,
  runs/closure_extracted.rst); the routed repairs and the Vt stage, on extracted wires, take that gap.
- The stages before detailed routing still pick the port budgets' reference register before their wire estimate.
- The class choice needs 4,096 per-flow and 2,048 per-cell flags, and the design is about 100,000 cells against
  the estimate of 50,000 (doc/specification.rst, runs/queued_flow_placements.rst).
- Four mutants survive (12, 17 and 25 of the whole draw, 104 of the control draw), and
  signoff/queue_manager.toml gives the reason for each. Survivor 25 skews the cell allocator's bank spread, which
  does not show at the ports, and sign-off does not let the testbench read it inside the design. The `upper_heads` run kills the draw's mutant in the cell
  allocator's choice of the lowest pending head, which needs purged heads above the kept cells of a bank. It runs only
  at 8 banks and rests on the allocator spreading cells about evenly over the banks.
- The testbench holds the RTL's assertions off for the first 10 ns of the 20 ns power-on reset, because the reset
  synchronizers start in a random state in the resets runs. An assertion that fails only in those cycles is not seen.
- `one_cell_backlog`, `priority_one_cell` and `priority_shared_macro` are statistical. About 8% of the 6-bank
  windows of `one_cell_backlog` failed on the RTL of 9d51609, and `priority_one_cell` missed in 15 of 100 seeds at 6
  banks on the RTL of 71689f6, so a partial fault can pass a seed.
- The random run's check at rest waits for the ingress before it opens the egress, so a segment that holds
  `eg_ready` at 0% can fill the smaller buffer at 6 banks and stop the run ("ingress still busy after 200000
  cycles"). That happened with seed 2 and then seed 3 on earlier RTL; on this RTL seeds 1 to 3 pass at 6 and 7 banks.
  It is a gap of the testbench, and the assertion runs keep the random runs at 8 banks.
- The one-cell window check fails when `in_ready` is low in two cycles running, which the specification's Throughput
  table states for one-cell packets, while the window's deficit measure allows one cell of slack.
- Sign-off allows at most 12 bench runs, so the bench takes a comma-separated list in `+test`, and the registers and
  crossing runs, and the two review runs, each run as one.
- CI takes 28 to 50 minutes against an aim of 20 (below). `.ci/run` in a clean clone took 3,014 s for commit 8d28f3d,
  2,768 s for commit f273e48, 1,706 s for commit 9d51609, 2,150 s for commit 455635f and 2,446 s for commit 95e6e55,
  each beside a flow stage at four or six threads, and 2,071 s for commit e6fa024 with nothing beside it. The assertion runs build the bench three times, and the
  mutant case once more.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, Rumur (for `make model`) and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j 4 ci SIGNOFF_CORES=6` | the test command: lock, design, testbench, coverage and mutant checks, unit tests, the four-state check and its bad input, the assertion runs and their bad inputs, the bench run on a one-line fault, the flow through placement, the floorplan and scan check with its bad inputs, and the early constraint check, four jobs at a time |
| `make assert`, `make assert-case` | the random and cases runs in Verilator with the RTL's assertions at 8 banks, and the `ingress_rate`, `withdrawn_verdict`, `priority_burst`, `one_cell_rate`, `one_cell_backlog`, `priority_one_cell` and `priority_shared_macro` runs at 6, 7 and 8 banks (the bench built with `QM_BANKS` defined to the count), and the same runs failing on an RTL file with a broken assertion |
| `make mutant-case` | builds the bench with the one-line fault of a case file in tests/cases/ and passes only when the case's run fails with the case's message (tests/mutant/run.sh) |
| `make wire_correlation`, `make wire_fit_case` | times the routed design on the placement, global-route and extracted wires and fits the layer RC to the extraction, and shows the fit failing on a truncated file |
| `make kit_update`, `make count_banned_cases` | writes the kit update (banned cells, extraction rules and layer RC with the new capacitance) under the build folder, and shows the banned-cell count failing on the frozen database |
| `make eco_kit`, `make signoff_eco` | builds the kit-update ECO from a copy of the frozen final database, in a replacement and repair pass and a second repair pass on the routed ECO's extracted wires, each routing its changed nets, then applies the routing patch of eco/route_patch.txt, and prints its banned and changed instance counts (eco/count_banned.tcl); runs the ECO's sign-off |
| `make model` | runs the Murphi models: messages, pipeline and pipeline with backpressure (about 21 minutes at two threads) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global_route`, `make eco`, `make route`, `make eco_routed`, `make eco_routed_2`, `make eco_vt`, `make route_patch`, `make finish` | the flow stages, each restarting from the stage whose inputs changed; `eco` trims the gated clock branches and repairs on global-route wires before detailed routing, `route` routes globally and in detail, `eco_routed` and `eco_routed_2` each repair on the extracted wires and reroute the changed nets (flow/eco_routed.tcl, with the settings of flow/eco_routed_1.tcl and flow/eco_routed_2.tcl; the first pass also moves register clock pins off the tree's trunk nets, and the second keeps 5 ps more hold margin on the inputs), `eco_vt` swaps Vts on the extracted wires with no route, in rounds that are each timed afresh, and `route_patch` applies the hand edits of routed wires listed in flow/route_patch.txt at sign-off's routing markers, and fails unless the router's rule check finds none left around each marker and edited net (flow/route_patch.tcl) |
| `make signoff` | builds the frozen design to the GDS and runs every check of `signoff run signoff/queue_manager.toml`, the floorplan check, the clock report and the scan flush of the final netlist, then builds the kit-update ECO with its counts (`make eco_kit`), runs `signoff run signoff/queue_manager_eco.toml` on it and writes the hand-off views (`make handoff`); `SIGNOFF_FLAGS=--record` writes both levels' figures to runs/signoff.csv |
| `make scan_flush`, `make scan_flush_case` | shifts a pattern through every scan chain of a database (`SCAN_DB`), and shows the flush failing on a broken chain |
| `make handoff`, `make handoff_case` | writes the hand-off views (GDS, abstract LEF, netlist, SPEF at SS, TT and FF, the SDC of each mode, Liberty models at SS and FF) from `HANDOFF_DESIGN` and reads each back, and shows the read-back failing on a truncated model (doc/integration.rst) |
| `make route_patch_case` | shows the routing patch failing on a list with a line that it cannot read (the markers-only case, tests/cases/route_patch_markers_only.txt, needs the layout of RTL 666d6cf and runs at commit 1a7ac54) |
| `make pin_order_case` | shows the floorplan failing on a pin order file that misses a port and puts one on the wrong side |
| `make bench` | `signoff run signoff/queue_manager.toml --only lock,design,bench,coverage,mutants` |

`make -j 4 ci SIGNOFF_CORES=6` took 44 minutes (2,649 s) in the CI run of commit 35b3e37, against an aim of 20. On a later machine, `.ci/run` took 1,720 s for commit 0cc6fba and 2,258 s for commit de600b3, each beside a flow stage at six threads. The function checks run beside synthesis and placement, and the global placement of about 100,000 cells alone takes 27 minutes at four threads, so the aim is not met. `make signoff` took about 5.5
hours from an empty build folder on the RTL of commit 346c00a: 120 minutes of detailed routing at a 32 GB peak, and
101 minutes of checks. On the RTL of commit 666d6cf the pre-route stage alone took 76 minutes and the detailed route
2 h 52 min at 34.4 GB (runs/closure_extracted.rst), so the whole chain with the ECO runs over more than one session. On the
later machine the stages after the detailed route took 58 to 98 min (first routed repair, 38.9 GB peak; 98 min when its
route stopped once on DRT-1231 and ran again), 50 to 59 min (second), 6 to 10 min (Vt stage) and 4 to 8 min (finish), and the
sign-off run 94 to 115 min (runs/closure_signoff.rst, runs/closure_clock_pins.rst). Each stage
runs at a fixed thread count (four through placement, twelve for detailed routing, six for the rest), because a stage
repeats exactly only at a fixed count. Run no other detailed route or sign-off run beside a detailed route on a 48 GB
machine: an eight-thread ECO route beside a sign-off run was stopped for memory at 30.8 GB.
Make `build/` a link to a folder outside the checkout if you want results kept between checkouts.
