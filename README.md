# Queue manager

The queue manager is the packet buffer and transmit queue manager of one 200G egress slice of an inline security
processor. It takes 256-bit cells from the classifier, holds them in eight SRAM banks and sends them to the transmit
block by strict class priority, one cell per cycle each way. A drop verdict from the inspection cluster recalls
whatever of the named flow is still queued, and the freed cells return to the classifier as credits. The block is
built in ASAP7 at 800 MHz, with an AHB-Lite port at 400 MHz for configuration and counters.

<img src="runs/closure_route_patch.png" width="240" alt="Routed queue manager">

The picture is the routed and filled layout of the signed-off finish (runs/closure_route_patch.rst, RTL of commit
666d6cf, flow of commit 70322fc): data macros in the four corners and beside the middle band, the flow-table
and descriptor macros upright in the middle band, ingress on the west edge and egress on the east edge.

## Targets and results

Each figure names its run. Unless the row says otherwise, the figures come from the signed-off finish: the RTL of
commit 666d6cf through the flow of commit 70322fc, and `signoff run signoff/queue_manager.toml --record` from the
checkout of commit be758ba, which ended SIGNOFF PASS with 28 checks passed (runs/closure_route_patch.rst,
runs/signoff.csv). The build folder started empty for the chain restart of runs/chain_restart.rst, and later
`make` runs went on in the same folder, each from the first stage whose inputs had changed. The frozen design is
signed off. The clock report still misses its own clk skew and insertion targets (signoff/pending), and the
kit-update ECO has not been routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 800 MHz at SS, 0.63 V, 100 C, 5% OCV | met: setup +11.2 ps at SS, +87.3 ps at TT, +124.2 ps at FF (-95.9 ps at the sign-off of RTL 346c00a) | runs/closure_route_patch.rst |
| Hold | met at every corner | met: +10.1 ps at SS, +10.4 ps at TT, +9.5 ps at FF (-18.6 ps at SS at the sign-off of RTL 346c00a) | runs/closure_route_patch.rst |
| Port-register window | within 62.5 ps of the mean arrival | met (clocks check) | runs/closure_route_patch.rst |
| Clock slew | at most 60 ps at TT | met (clocks check); 213.6 ps on 2 register clock pins in the previous closure run | runs/closure_route_patch.rst |
| Signal slew | at most 0.32 ns | met (1,138 pins over at the sign-off of RTL 346c00a) | runs/closure_route_patch.rst |
| clk skew and insertion (clock report) | skew 62.5 ps, insertion 375 ps | skew 249.2 ps and mean insertion 440.9 ps at SS; 149.4 ps and 272.2 ps at FF | runs/closure_route_patch.rst |
| Ingress rate | 1 cell per cycle, uncontended | 1.0000 | sign-off bench of this run |
| Egress rate | 1 cell per cycle, uncontended | 1.0000 | sign-off bench of this run |
| Walk | 1 hop every 2 cycles | 2.0 cycles per hop | sign-off bench of this run |
| Verdict effect | within 4 cycles | 2 cycles | sign-off bench of this run |
| Coverage | 90% of lines and branches | 100% of lines (1,082) and branches (449); 1 of 573 points left out with its reason | sign-off coverage check of this run |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), and 18 of 20 in control logic (90%) | sign-off mutants check of this run |
| Outline | 1.5 times as tall as wide, 52% | 247.914 x 371.520 um die, 56.3% | this run |
| Instances | about 100,000 plus 19 macros (first estimate 50,000) | 99,918 cells after synthesis, 113,450 placed, with 19 macros | this run |
| SLVT share | at most 25% | 4.3% of the routed cells (4,850 of 113,556) | clock report of this run |
| Signal layers | M1 to M7, grid on M8 and M9 | routed on M2 to M7; routing check 0 violations after the routing patch of one net; grid check passes | this run |
| Power and static IR drop | within 3% per rail | 127.2 mW at TT on the workload run; static drop 1.93% on VDD and 2.38% on VSS (estimates) | sign-off power and ir checks of this run |
| Scan | full scan, chains per clock | 8 chains flush on the final netlist of this run | `make scan_flush` on this run's finish |

Timing figures rest on the SRAMs' typical-only views, derated by 10%, and are estimates.

## What is closed and what is open

Closed:
- The specification, the interface and the review table (doc/), in line with the RTL of commit 666d6cf.
- Two Murphi models of the purge protocol pass (`make model`, model/README.rst), and each of their counterexamples
  is a directed case of the testbench's cases run.
- The whole RTL at full size with `BANKS` = 8 (8 data, 8 link and 3 table macros). All testbench runs pass,
  coverage reaches its bars, and coverage and mutants run in CI.
- The four-state check after reset, the unit tests of the small units, and the scan flush of the 8 chains on the
  final netlist.
- The flow from synthesis to a routed, filled design and its GDS, in `make signoff`.
- Setup, hold, signal slew and clock slew at sign-off, in both modes at SS, TT and FF: +11.2 ps of setup and +9.5 ps
  of hold at the worst corners, after two routed repairs on extracted wires and a Vt stage
  (runs/closure_clock_pins.rst, runs/closure_route_patch.rst).
- SIGNOFF PASS of the frozen design, 28 checks in both modes at SS, TT and FF, after a scripted routing patch
  that moved one via at the last two M1 spacing markers (`make route_patch`, runs/closure_route_patch.rst).
- The hand-off views written from the signed-off frozen finish and read back, all 10 of them (`make handoff`
  with `HANDOFF_DESIGN=build/qm/final.odb` and the kit's own extraction rules, runs/closure_route_patch.rst); not yet
  from the ECO.

## RTL freeze

The RTL is frozen at commit 346c00a, with `BANKS` = 8. At 52% starting utilization and a ratio of 1.5, the die is
247.968 um wide and 371.520 um tall, 92,125 um2 (doc/specification.rst, Outline). The floorplan derives the width
from the synthesized area, so the RTL of commit 666d6cf gives 247.914 um. From here on an RTL change needs a
reason from a report, a review or a failing test.

Commit 666d6cf changed the RTL for timing, each change citing its report line (doc/design_review.rst, Timing changes
at closure). The flag read of `queued_flows` takes a one-hot group select of 64 flops, loaded with the packet
record, because the record's flow index set the worst path at sign-off. The egress places sit behind one gate opened
by a registered condition, and `eg_ready` steers only their hold multiplexers, because it reached two gate enables.
All testbench runs, coverage and mutants pass on it. With the append-pair and open-egress cases added to the cases and review runs, mutants reach 27 of 30 and 18 of 20 in control logic (`make bench`). The five survivors are explained in signoff/queue_manager.toml: two change nothing at the ports, and three change only what the specification leaves free (the AHB answer in the first ten hclk cycles after a reset, and one cycle of latency through an empty buffer).

Open (each is in signoff/pending or runs/):
- The router's last pass counts no marker where its own rule check finds the two M1 spacing markers that the
  routing patch removes (runs/closure_route_patch.rst). The cause of that gap is not traced.
- The sign-off record check has only written runs/signoff.csv so far. A sign-off run without `--record` compares it.
- The clock report's own targets: clk skew 249.2 ps against 62.5 ps and mean insertion 440.9 ps against 375 ps at
  SS, on the last sign-off run's finish. The tree stage builds the register trees with the clock gates and SRAM
  clock pins off the net and taps them in through buffers of their own, and the gated branches arrive late. Three
  ways of tapping them in were tried (runs/closure_clock_tree.rst), and SLVT clock buffers took 59 ps off the mean
  arrival on the placement estimate (runs/closure_routed.rst); the flow keeps LVT buffers.
- The kit-update ECO. Its start and repair stages ran again from the signed-off finish, with the same figures as
  from the previous one: the kit update costs 33.6 ps of setup and 2.4 ps of hold, and the repair replaced all
  25,411 banned instances and reached +10.2 ps of setup and +10.0 ps of hold on the estimate
  (runs/closure_route_patch.rst). Its detailed route, the second repair and route pass, the routing patch, the
  finish, the counts on the ECO database, its sign-off and its hand-off views have not run, and release 1.0 is not
  marked. The detailed route needs about 32 GB and 90 minutes, and cannot run beside a sign-off run.
- The frozen flow's routed repairs do not stop on a detailed route that ends with violations: the first pass's
  second route attempt ended with 1,891, which the second pass's route cleared (runs/closure_clock_pins.rst). The
  ECO's second route pass now stops on any. flow/eco_routed.tcl also keeps its own copy of the access-point retry
  that flow/route_detail.tcl holds for the ECO; changing it reruns both routed repairs.
- The wire estimate reads 50 to 56 ps better than extraction at the worst endpoint (`make wire_correlation`,
  runs/closure_extracted.rst); the routed repairs and the Vt stage, on extracted wires, take that gap.
- The die is 247.914 um wide, one site less than the outline of the RTL freeze (247.968 um), because the floorplan
  still derives the width from the synthesized area, which grew with the RTL change. The area goal holds.
- The stages before detailed routing still pick the port budgets' reference register before their wire estimate.
- The class choice needs 4,096 per-flow and 2,048 per-cell flags, and the design is about 100,000 cells against
  the estimate of 50,000 (doc/specification.rst, runs/queued_flow_placements.rst).
- Five mutants survive (12, 17 and 26 of the whole draw, 94 and 103 of the control draw). No check that the
  specification supports catches them; signoff/queue_manager.toml gives the reason for each.
- The resets runs fail on the RTL's assertion `head_pointers_agree` at 1 ns when they are run without the seed
  argument that sign-off passes (random start state); they pass as sign-off and CI run them.
- CI takes 29 to 38 minutes against an aim of 20 (below).

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, Rumur (for `make model`) and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j 4 ci SIGNOFF_CORES=6` | the test command: lock, design, testbench, coverage and mutant checks, unit tests, the four-state check and its bad input, the assertion runs and their bad input, the flow through placement, the floorplan and scan check with its bad inputs, and the early constraint check, four jobs at a time |
| `make assert`, `make assert-case` | the random and cases runs in Verilator with the RTL's assertions, and the same runs failing on an RTL file with a broken assertion |
| `make wire_correlation`, `make wire_fit_case` | times the routed design on the placement, global-route and extracted wires and fits the layer RC to the extraction, and shows the fit failing on a truncated file |
| `make kit_update`, `make count_banned_cases` | writes the kit update (banned cells, extraction rules and layer RC with the new capacitance) under the build folder, and shows the banned-cell count failing on the frozen database |
| `make eco_kit`, `make signoff_eco` | builds the kit-update ECO from a copy of the frozen final database, in a replacement and repair pass and a second repair pass on the routed ECO's extracted wires, each routing its changed nets, then applies the routing patch of eco/route_patch.txt, and prints its banned and changed instance counts (eco/count_banned.tcl); runs the ECO's sign-off |
| `make model` | runs the Murphi models: messages, pipeline and pipeline with backpressure (about 21 minutes at two threads) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global_route`, `make eco`, `make route`, `make eco_routed`, `make eco_routed_2`, `make eco_vt`, `make route_patch`, `make finish` | the flow stages, each restarting from the stage whose inputs changed; `eco` trims the gated clock branches and repairs on global-route wires before detailed routing, `route` routes globally and in detail, `eco_routed` and `eco_routed_2` each repair on the extracted wires and reroute the changed nets (flow/eco_routed.tcl, with the settings of flow/eco_routed_1.tcl and flow/eco_routed_2.tcl; the first pass also moves register clock pins off the tree's trunk nets, and the second keeps 5 ps more hold margin on the inputs), `eco_vt` swaps Vts on the extracted wires with no route, in rounds that are each timed afresh, and `route_patch` applies the hand edits of routed wires listed in flow/route_patch.txt at sign-off's routing markers, and fails unless the router's rule check finds none left around each marker and edited net (flow/route_patch.tcl) |
| `make signoff` | builds the frozen design to the GDS and runs every check of `signoff run signoff/queue_manager.toml`, the floorplan check, the clock report and the scan flush of the final netlist, then builds the kit-update ECO with its counts (`make eco_kit`), runs `signoff run signoff/queue_manager_eco.toml` on it and writes the hand-off views (`make handoff`); `SIGNOFF_FLAGS=--record` writes both levels' figures to runs/signoff.csv |
| `make scan_flush`, `make scan_flush_case` | shifts a pattern through every scan chain of a database (`SCAN_DB`), and shows the flush failing on a broken chain |
| `make handoff`, `make handoff_case` | writes the hand-off views (GDS, abstract LEF, netlist, SPEF at SS, TT and FF, the SDC of each mode, Liberty models at SS and FF) from `HANDOFF_DESIGN` and reads each back, and shows the read-back failing on a truncated model (doc/integration.rst) |
| `make route_patch_case` | shows the routing patch failing on a list with a line that it cannot read, and on the frozen design's markers without their edits |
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
