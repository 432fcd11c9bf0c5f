# Queue manager

The queue manager is the packet buffer and transmit queue manager of one 200G egress slice of an inline security
processor. It takes 256-bit cells from the classifier, holds them in eight SRAM banks and sends them to the transmit
block by strict class priority, one cell per cycle each way. A drop verdict from the inspection cluster recalls
whatever of the named flow is still queued, and the freed cells return to the classifier as credits. The block is
built in ASAP7 at 800 MHz, with an AHB-Lite port at 400 MHz for configuration and counters.

<img src="runs/first_full_pass.png" width="240" alt="Routed queue manager">

The picture is the first routed and filled layout (runs/first_full_pass.rst, RTL of commit 20bca71): data macros
in the four corners, the flow-table and descriptor macros upright in the middle band, the link macros beside the
dequeue, ingress on the west edge and egress on the east edge.

## Targets and results

Each figure names its run and the commit of its RTL. The testbench, coverage and mutant figures come from the bench
of commit 130d49f on the RTL of commit 346c00a, and the synthesis, placement, clock-tree, global-route, detailed-route
and routed-repair figures from that RTL (runs/routed_repair.rst, flow of commit 5ce351d). The sign-off figures come
from the RTL of commit 20bca71, through the flow of commit 9bef89b. The design is not signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk | 800 MHz at SS, 0.63 V, 100 C, 5% OCV | WNS -388 ps placed (repair_design only), -84.2 ps after the clock tree and repair, -73.8 ps after repair at global route, -86.5 ps routed and extracted, -11.9 ps after routed repair (estimate before a reroute that failed); -109 ps at sign-off on the routed 20bca71 | runs/README.rst, runs/routed_repair.rst |
| Hold | met at FF | -12.7 ps routed and extracted, +15.0 ps after routed repair (estimate); -5 ps on 4 endpoints at sign-off on the routed 20bca71 | runs/routed_repair.rst, runs/first_full_pass.rst |
| Port-register window | within 62.5 ps of the mean arrival | 362.4 to 484.9 ps before routed repair (mean of free registers 466.5 ps), 439.5 to 503.2 ps after it (placement of new buffers only, before rerouting) | runs/routed_repair.rst |
| hclk | 400 MHz, asynchronous | not recorded separately; the worst setup and hold paths at sign-off are on clk | runs/first_full_pass.rst |
| Ingress rate | 1 cell per cycle, uncontended | 1.0000 | testbench workload run |
| Egress rate | 1 cell per cycle, uncontended | 1.0000 | testbench workload run |
| Walk | 1 hop every 2 cycles | 2.0 cycles per hop | testbench workload run |
| Verdict effect | within 4 cycles | 2 cycles | testbench workload run |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage check |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | sign-off mutants check |
| Outline | 1.5 times as tall as wide, 52% | 247.968 x 371.520 um die, 55% placed | CI placement, runs/README.rst |
| Instances | about 50,000 plus 19 macros | 99,683 cells after synthesis, with 19 macros | CI placement |
| SLVT share | at most 25% | 9.7% after synthesis | CI placement |
| Signal layers | M1 to M7, grid on M8 and M9 | routed on M2 to M7 without overflow; grid check passes | runs/first_full_pass.rst |
| Static IR drop | within 3% per rail | not measured: the check needs a passing workload run on the netlist | runs/first_full_pass.rst |
| Scan | full scan, chains per clock | 8 chains (7 on clk, 1 on hclk) flush on the routed netlist | runs/first_full_pass.rst |

Timing figures rest on the SRAMs' typical-only views, derated by 10%, and are estimates.

## What is closed and what is open

Closed:
- The specification, the interface and the review table (doc/), in line with the RTL of commit 346c00a.
- Two Murphi models of the purge protocol pass (`make model`, model/README.rst).
- The whole RTL at full size with `BANKS` = 8 (8 data, 8 link and 3 table macros). All eleven testbench runs pass,
  coverage reaches 100% of lines and branches, and coverage and mutants run in CI.
- The four-state check after reset, the unit tests of the small units, and the scan flush with its broken-chain case.
- The flow through placement on the designed floorplan with scan chains, and its floorplan and scan check.
- The clock-tree, routing and finishing stages, and one routed, filled design with a GDS (runs/first_full_pass.rst).
- The final RTL (346c00a) routed in detail with no router violation, timed on extracted wires as sign-off does
  (runs/routed_repair.rst).

## RTL freeze

The RTL is frozen at commit 346c00a, with `BANKS` = 8. At 52% starting utilization and a ratio of 1.5, the die is
247.968 um wide and 371.520 um tall, 92,125 um2 (doc/specification.rst, Outline). From here on an RTL change needs a
reason from a report, a review or a failing test.

Open (each is in signoff/pending or runs/):
- The routed-repair stage (flow/eco.tcl): its clock balance and repairs run, but the detailed reroute of the
  7,722 changed nets stopped with a segmentation fault after 6,315 open nets, so `make signoff` stops in that stage
  (runs/routed_repair.rst). No sign-off verdict of 346c00a exists, nor a runs/signoff.csv. The repair's own estimate
  still missed setup by 11.9 ps. The last sign-off run (20bca71) missed setup by 109 ps and hold by 5 ps, had 298 pins over the slew limit,
  and missed port-register skew (82 ps) and clock slew (84 ps), the faults that the routed repair addresses.
- The clock gates hang on the tree builder's macro tree, and their branches are balanced only in the routed repair;
  the tree stage itself should drive them from the register tree. The insertion delay (about 470 ps) exceeds the
  project's own target of 30% of the period, because the builder put about 120 ps of delay buffers at the root in the first full pass.
- The class choice needs 4,096 per-flow and 2,048 per-cell flags, and the design is now about 100,000 cells against
  the estimate of 50,000 (doc/specification.rst, runs/queued_flow_placements.rst).
- A complete `make signoff` from a clean checkout of the current commit, and the record of sign-off figures
  (`make signoff SIGNOFF_FLAGS=--record`). Power and IR drop were measured only on a trial of the older layout with
  another bench run (random, seed 1) as the activity: 112.6 mW (an estimate, the SRAMs' power resting on their
  stated figures) and 2.02% drop on VDD, against 3%.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator 5, Icarus
Verilog, Rumur (for `make model`) and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutant checks, unit tests, the four-state check and its bad input, the flow through placement, the floorplan and scan check with its bad inputs, and the early constraint check |
| `make model` | runs the two Murphi models (about three minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global_route`, `make eco`, `make route`, `make finish` | the flow stages, each restarting from the stage whose inputs changed; `eco` balances the gated clock branches and repairs again before detailed routing, and `route` routes globally and in detail |
| `make signoff` | builds to the GDS, runs every check of `signoff run signoff/queue_manager.toml`, then the floorplan check and the clock report; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make scan_flush`, `make scan_flush_case` | shifts a pattern through every scan chain of a database (`SCAN_DB`), and shows the flush failing on a broken chain |
| `make bench` | `signoff run signoff/queue_manager.toml --only lock,design,bench,coverage,mutants` |

`make ci` took 46 minutes from a clean clone of commit 130d49f (mutants 12 of them). Detailed routing of the final RTL took
129 minutes and about 27 GB at six threads. Each stage runs at a fixed thread count (four through placement, six after),
because a stage repeats exactly only at a fixed count.
Make `build/` a link to a folder outside the checkout if you want results kept between checkouts.
