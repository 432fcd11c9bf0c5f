Ingress rate, withdrawn verdicts, grid and outline
==================================================

Two faults of the signed-off RTL (commit 666d6cf) were shown at the ports, and two targets of the floorplan were met
less well than the documents said. This record covers the RTL change, the new grid and outline, and the placements
that judged them. The layout run of the new RTL through sign-off has not been made. Timing figures are at SS with
5% OCV, 10% on the SRAMs and the 3% setup uncertainty, on each stage's own wire estimate, and rest on the SRAMs'
typical-only views, so they are estimates.

Faults at the ports
-------------------

The new testbench runs fail on the RTL of commit 666d6cf (sign-off's bench, and ``tests/assert/run.sh`` at 6, 7 and
8 banks with the RTL's assertions):

.. code-block:: text

   BENCH FAIL ingress_rate: ingress rate, one flow in class 0 and two flows in class 7, packets of 2 to 3 cells,
     8 banks: in_ready low in 5 of 20000 cycles, first at cycles 50309 51598 56819 60000 61659
   BENCH FAIL ingress_rate: ... four flows in classes 0, 3, 5 and 7, packets of 2 to 3 cells, 8 banks:
     in_ready low in 3 of 20000 cycles
   %Error: cell_allocator.sv:428: Assertion failed in queue_manager_tb.dut.u_cell_allocator.newest_clear_on_live_tail

At 6 banks ``ingress_rate`` loses 1, 87, 32 and 13 cycles in four of its windows. With the assertions off, the bench's
own checks see the stale class (``packet 18 of flow 0x440 left in class 2, expected its in_class 6``). A window must
start from a backlog built behind a randomly held egress: with ``eg_ready`` held low for exactly 300 cycles, the banks
lock into a phase without conflicts and no cycle is lost. No one-cell window lost a slot on the old RTL in these runs.

The withdrawn verdict is mended in the dequeue. A stale packet that only the presented register covers now clears
its flow's queued flag when it carries the newest flag, as a sent packet does, because a withdrawn presentation makes
no bump. ``withdrawn_verdict`` passes at 6, 7 and 8 banks with the assertions on.

The ingress fault has three causes in the closing pipeline (Queue Manager Specification, Enqueue). A packet whose
entry waits for the queue-stage packet of its flow now follows it in that packet's queuing cycle. The other two, a
record that must be empty at the start of the cycle and a queue-stage wait that holds the descriptor stage, are
settled by how the write stage starts a first cell.

First form of the ingress mend
------------------------------

The first form let a first cell into the record in the cycle in which the descriptor stage takes the record's closed
packet. Every run passed, but the write enables then waited for the flow-table grant. The placement of that RTL
(``make place``, 97,692 cells after synthesis) read:

.. code-block:: text

   place: WNS -618.4 ps, TNS -1022553.2 ps at the slow corner
   Startpoint: u_enqueue.queue_stage_valid$_SDFFE_PN0P_
   Endpoint: g_bank_7.u_bank_7.u_link.u_macro   (ce_in, 1,780.9 ps against 1,162.5 ps required)

The descriptor stage's leave arrives at about 970 ps on that path, and the bank write enables and the link macro
arbitration follow it. The signed-off RTL decides the cell write from registers, because the write enables are the
last step of the loop from the link macros' outputs. That form was not kept.

A register-only form was tried next: the first cell entered while the record's packet left only when the
descriptor stage was sure to take it, judged from the stage's registers. Its placement read WNS -327.7 ps (TNS
-333.6 ns), with no path from the queue stage to the macros, but ``ingress_rate`` still lost 1 to 3 cycles in 20,000
in its windows of packets of two to three cells, at 6, 7 and 8 banks:

.. code-block:: text

   BENCH FAIL ingress_rate: ingress rate, one flow in class 0 and two flows in class 7, packets of 2 to 3 cells,
     6 banks: in_ready low in 3 of 20000 cycles, first at cycles 52571 54664 58320

The kept form adds a waiting slot behind the packet record (Queue Manager Specification, Enqueue). A closed packet
that the descriptor stage cannot take in its cycle moves into the slot, and the slot goes to the descriptor stage
ahead of the record. The write stage starts a packet of two cells or more whenever the slot is free, and a one-cell
packet still waits for an empty record, so the write is again decided from registers. The slot keeps the record's
upkeep (doom, entry tracking, reads), and three new assertions check its order against the record and the descriptor
stage. Each fired on a copy of the RTL whose descriptor stage ignored the slot.

On that RTL every testbench run passes, ``ingress_rate`` at 6, 7 and 8 banks with no ``in_ready``-low cycle in any
window and one-cell packets at 0.5000 per cycle, and sign-off's function checks read:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 100 %, 1138 of 1138 covered; branches 100 %, 469 of 469 covered
   PASS  mutants      all 26 of 30 caught; control 18 of 20 caught

Survivor 27 (``cell_allocator.sv``, ``first_pending_group`` of bank 7) is new in the draw and is not explained.

An unplaced timing comparison of the synthesized netlists at SS, with ideal clocks and no wires (a script outside the
project), compared the kept form with the signed-off enqueue on the same day's synthesis:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Signed-off enqueue (ps)
     - Waiting slot (ps)
   * - link macro addr
     - +98.7
     - +98.7
   * - link macro ce
     - +61.2
     - +35.2
   * - data macro ce
     - +304.9
     - +330.4
   * - free flags of the cell allocator
     - +112.5
     - +175.2
   * - queued-flag group select
     - +273.1
     - +213.6

Near-identical RTL moved these figures by about 70 ps between syntheses, so they show only that no new path reaches
the macros. The slot adds 101 flops.

Grid and outline
----------------

The grid of the signed-off layout had supply straps on M5, M6 and M7 as well as M8 and M9, and an M5 grid over each
SRAM, against requirement 8. The floorplan check passed it, because it compared setup variables. The grid now has
straps on M8 and M9 only: M9 straps 1.6 um wide at 8.64 um for each net, tied by stacks of two cuts across to every
rail of their net and to the SRAMs' M4 supply pins, and M8 straps 0.144 um wide between the rails. The check now reads
the supply wires of the database layer by layer, and ``make check_floorplan_cases`` shows it failing on the old grid
(``straps FAIL ... 260 on VDD,M5, 39 on VDD,M6, 12 on VDD,M7``).

The floorplan sized the outline from the synthesized netlist and swapped in the scan flops afterwards, so placement
started at about 53.4% against 52%. It now swaps first and prints the starting utilization, and the check fails
outside 52% by more than the rounding of the outline (``start FAIL 53.44% of a 243.594 x 367.200 um core`` on the
old outline).

A trial on the netlist of the signed-off RTL compared both grids on one placement. The drop is from
``analyze_power_grid`` with the block pins as sources, a global activity scaled to 127 mW, and sign-off's layer
resistances. Overflow is the global router's first pass, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst static drop, VDD and VSS (estimate)
     - Global-route overflow
   * - straps on M5 to M9, as signed off
     - 1.62% and 1.45%
     - 2,435
   * - straps on M8 and M9 only
     - 0.81% and 0.91%
     - 2,487

Sign-off had measured 1.93% and 2.38% on the old grid, with its own workload power.

Placements
----------

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - Die (um) and starting utilization
     - Setup after placement
   * - 666d6cf, new grid and outline
     - 251.154 x 375.840, 52.12%
     - WNS -264.2 ps, TNS -161.5 ns
   * - first form of the ingress mend
     - 250.938 x 375.840, 52.07%
     - WNS -618.4 ps, TNS -1,022.6 ns
   * - register-only form of the mend
     - 250.884 x 375.840, 52.08%
     - WNS -327.7 ps, TNS -333.6 ns
   * - waiting slot, as kept
     - 251.370 x 378.000, 51.87%
     - WNS -359.1 ps, TNS -147.1 ns

The kept form's worst paths after placement, with no clock tree and no timing repair yet:

.. code-block:: text

   -359.07 u_bank_5.reclaim_taken -> u_cell_allocator.reclaim_claim_flag     (-262.3 on the RTL of 666d6cf)
   -245.25 u_dequeue.arrival_bank[2] -> egress register                      (-264.3 on the RTL of 666d6cf)
   -240.92 u_enqueue.record[63] -> u_bank_5.u_link.u_macro addr_in
   -239.55 u_enqueue.record[63] -> u_enqueue.describe_packet[71]

The two worst paths are the same families as on the RTL of commit 666d6cf, whose flow repaired them to +11.2 ps at
sign-off. The record's paths into the link macros and the descriptor stage are new at this depth, and the clock tree
and pre-route repair stages will show whether the flow closes them. On this placement the floorplan check, its bad
inputs, the pin order case and the early sign-off check passed.

Not run
-------

The clock tree, routing, extraction, the routed repairs, sign-off, the ECO and the hand-off views have not run on the
new RTL, grid and outline. The M8 straps keep about 0.043 um from the stack pads against a rule of 0.04 um, which only
the detailed router and the DRC deck will judge.
