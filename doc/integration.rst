=============================
Queue Manager Integration
=============================

The queue manager is the packet buffer and transmit queue manager of one 200G egress slice, and the chip holds eight
of them. Each is a hard block in ASAP7 with 19 SRAM macros. It takes cells from the classifier on its west edge,
sends them to the transmit block on its east edge, takes drop verdicts from the inspection cluster on its north edge
and returns credits on its west edge. Its AHB-Lite port, clocks, resets and scan ports are on the south edge. This
page tells you how to connect and constrain the block at the chip level and what the hand-off views hold. What the
block does at its ports is given in the Queue Manager Interface, and the design behind them in the Queue Manager
Specification.


Clocks
======

The block has two clocks, and they are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clock
     - Functional mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 800 MHz (1.25 ns)
     - 100 MHz (10 ns)
     - 3% of the period
     - 8 ps
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - 100 MHz (10 ns)
     - 3% of the period
     - 8 ps

``clk`` reaches every macro and every flop outside the AHB side, and ``hclk`` reaches only the AHB slave and its half
of the register bridge (Queue Manager Specification, section Clocks). Each clock has its own tree inside the block,
built from its pin on the south edge (Queue Manager Specification, section Clock tree). The timing models give the
insertion delay of each tree, and you balance the chip's clock tree against it.

Register accesses cross between the clocks by a toggle handshake through two-flop synchronizers. The block's
constraints bound the crossing paths in both directions with ``set_max_delay -ignore_clock_latency`` of one ``clk``
period (1.25 ns in the functional mode) and skip their hold checks, without clock groups. If you time the block flat
at the chip level, keep these constraints from the block's SDC and do not declare the two clocks as exclusive or
asynchronous groups, because that would drop the bound.

The SDC derates every cell and wire delay by 5% for on-chip variation, and it widens the derate of the SRAMs to 10%,
because the kit has only a typical view of them (see `What rests on the SRAMs' typical views`_).


Resets and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Reset
     - Active
     - Minimum length
     - Clears
   * - ``rst_n``
     - low
     - 10 ns, both clocks running
     - the queues, the cell flags, the walker, the counters, MAX_CELLS and both halves of the register bridge, after
       which the flow table is initialized
   * - ``hrst_n``
     - low
     - 10 ns, both clocks running
     - the AHB slave and both halves of the register bridge

Both resets are asserted asynchronously at the pins and synchronized into each clock domain, where they act as
synchronous resets. The minimum length of 10 ns is 4 ``hclk`` cycles and 8 ``clk`` cycles, and it is derived from the
slower clock in the Queue Manager Specification, section Resets. After ``rst_n`` rises, ``in_ready`` and ``vd_ready``
rise within 2,100 ``clk`` cycles, once the flow table has been initialized (Queue Manager Interface, section Resets).
The AHB side answers with ERROR until the ``clk`` side is out of reset.

The SDC bounds the path from each reset pin into its synchronizers by one ``clk`` period and skips hold on it.
``hrst_n`` also forces ``ahb_hreadyout`` high directly while it is low, so the block has one combinational path, from
``hrst_n`` to ``ahb_hreadyout``. The SDC bounds it by an ``hclk`` period beyond the AHB output budget (3.75 ns in the
functional mode), and the timing models carry it as a combinational arc.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 100 MHz, each synchronized reset taken from its pin

Each SDC view holds ``scan_en`` and ``test_mode`` constant by case analysis, so no path from them is timed. You
change them only between scan loads, which is what the flow assumes when it gives them eight ``clk`` cycles. The block
has 8 scan chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``, on ``scan_in[i]`` and
``scan_out[i]`` (Queue Manager Specification, section Test).


Port budgets
============

Each budget is the external delay that the block's SDC sets on the port, for inputs and outputs alike, with a minimum
of 0. The figures below come from the SDC and the sign-off limits of the block, and they hold in both modes except
for the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 40 20

   * - Interface
     - Side
     - Clock
     - Ports
     - External delay
   * - Ingress
     - west
     - ``clk``
     - ``in_*``
     - 500 ps
   * - Credits
     - west
     - ``clk``
     - ``crd_*``
     - 500 ps
   * - Verdicts
     - north
     - ``clk``
     - ``vd_*``
     - 625 ps
   * - Egress
     - east
     - ``clk``
     - ``eg_*``
     - 812 ps
   * - AHB-Lite
     - south
     - ``hclk``
     - ``ahb_*``
     - 1.25 ns
   * - Scan, chains 0 to 6
     - south
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - half the ``clk`` period
   * - Scan, chain 7
     - south
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - half the ``hclk`` period

The budgets count from the mean clock arrival at the block's registers, not from the clock pins. The SDC expresses
this with ``-reference_pin`` on the clock pin of the register whose arrival is nearest that mean, and the written SDC
views name that register. The specification holds the port registers within 62.5 ps (5% of the period) of that mean
(Queue Manager Specification, section Clock tree), and sign-off checks this window. Every input is timed as driven by
a ``BUFx4_ASAP7_75t_R`` and every output with a load of 10 fF, in every mode.

Every output comes from a flop, apart from the ``hrst_n`` path above (Queue Manager Interface). ``eg_ready`` is not
registered at the port. It steers the hold multiplexers of the egress places directly (Queue Manager Specification,
section Clocks), so a late ``eg_ready`` is seen on those paths inside the block.

Some ports are constant or unread, as the sign-off configuration states, and the timing models give them no arc.
``crd_cells[11:2]`` and ``eg_bytes[7:6]`` are always 0, because at most three credits fall due in one cycle and a cell
holds at most 32 bytes. ``ahb_htrans[0]`` is not read, because NONSEQ and SEQ transfers are served alike.
``scan_en`` and ``test_mode`` have no arc in the functional models, which hold them at 0.


Pins
====

The pins stand on the four edges, ingress and credits on the west, egress on the east, verdicts on the north, and the
AHB-Lite port, clocks, resets and test ports on the south. West and east pins are on M4, north and south pins on M5.
The west and east pins are spread along the middle band between the two rows of data macros, the north pins lie over
the west channel of the north data row, and the south pins over the east channel of the south data row. The abstract
LEF gives each pin's exact position.

The pin order below is the committed order that the floorplan places (the hand-off copies it as ``pin_order.txt``).
Each side runs from its south end (west and east) or its west end (north and south), and a bus is placed bit by bit
from bit 0 up.

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 14 40

   * - Side
     - Port
     - Bits
     - Direction
     - Clock
   * - west
     - ``crd_cells``
     - 0 to 11
     - output
     - ``clk``
   * - west
     - ``crd_valid``
     - 1
     - output
     - ``clk``
   * - west
     - ``in_bytes``
     - 0 to 7
     - input
     - ``clk``
   * - west
     - ``in_class``
     - 0 to 2
     - input
     - ``clk``
   * - west
     - ``in_data``
     - 0 to 255
     - input
     - ``clk``
   * - west
     - ``in_end``
     - 1
     - input
     - ``clk``
   * - west
     - ``in_flow``
     - 0 to 11
     - input
     - ``clk``
   * - west
     - ``in_ready``
     - 1
     - output
     - ``clk``
   * - west
     - ``in_valid``
     - 1
     - input
     - ``clk``
   * - east
     - ``eg_abort``
     - 1
     - output
     - ``clk``
   * - east
     - ``eg_bytes``
     - 0 to 7
     - output
     - ``clk``
   * - east
     - ``eg_class``
     - 0 to 2
     - output
     - ``clk``
   * - east
     - ``eg_data``
     - 0 to 255
     - output
     - ``clk``
   * - east
     - ``eg_end``
     - 1
     - output
     - ``clk``
   * - east
     - ``eg_flow``
     - 0 to 11
     - output
     - ``clk``
   * - east
     - ``eg_ready``
     - 1
     - input
     - ``clk``
   * - east
     - ``eg_valid``
     - 1
     - output
     - ``clk``
   * - north
     - ``vd_flow``
     - 0 to 11
     - input
     - ``clk``
   * - north
     - ``vd_ready``
     - 1
     - output
     - ``clk``
   * - north
     - ``vd_valid``
     - 1
     - input
     - ``clk``
   * - south
     - ``ahb_haddr``
     - 0 to 11
     - input
     - ``hclk``
   * - south
     - ``ahb_hrdata``
     - 0 to 31
     - output
     - ``hclk``
   * - south
     - ``ahb_hready``
     - 1
     - input
     - ``hclk``
   * - south
     - ``ahb_hreadyout``
     - 1
     - output
     - ``hclk``, and ``hrst_n`` directly
   * - south
     - ``ahb_hresp``
     - 1
     - output
     - ``hclk``
   * - south
     - ``ahb_hsel``
     - 1
     - input
     - ``hclk``
   * - south
     - ``ahb_hsize``
     - 0 to 2
     - input
     - ``hclk``
   * - south
     - ``ahb_htrans``
     - 0 to 1
     - input
     - ``hclk``
   * - south
     - ``ahb_hwdata``
     - 0 to 31
     - input
     - ``hclk``
   * - south
     - ``ahb_hwrite``
     - 1
     - input
     - ``hclk``
   * - south
     - ``clk``
     - 1
     - input
     - clock
   * - south
     - ``hclk``
     - 1
     - input
     - clock
   * - south
     - ``hrst_n``
     - 1
     - input
     - asynchronous
   * - south
     - ``rst_n``
     - 1
     - input
     - asynchronous
   * - south
     - ``scan_en``
     - 1
     - input
     - static in each mode
   * - south
     - ``scan_in``
     - 0 to 7
     - input
     - ``clk`` (0 to 6), ``hclk`` (7)
   * - south
     - ``scan_out``
     - 0 to 7
     - output
     - ``clk`` (0 to 6), ``hclk`` (7)
   * - south
     - ``test_mode``
     - 1
     - input
     - static in each mode

That makes 295 pins on the west edge, 283 on the east, 14 on the north and 108 on the south, 700 in all.


Supply
======

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are its M9 straps. The straps run north to south
over the whole core, 1.6 um wide at a pitch of 8.64 um for each net, with the ``VDD`` and ``VSS`` straps 4.32 um
apart, center to center. You connect the chip's grid to them from the Pad layer through V9, or with M9 straps laid
over them. The abstract blocks every layer from M1 to M9 over the whole block, so no chip-level wire can cross it on
those layers.

Inside the block the standard-cell rails are on M1 and M2. Wherever an M9 strap crosses a rail of its own net, a
stack of vias from M2 to M9 ties them together, and wherever it crosses an SRAM's M4 supply pin of its net, a stack
from M4 to M9 does. Each stack is two cuts across. M8 straps 0.144 um wide at a pitch of 10.8 um for each net, laid
between the rails outside the SRAMs, join the M9 straps (``flow/power.tcl``). No supply strap lies on M3 to M7, and signals use M1 to
M7 only.

The static IR drop must stay within 3% per rail, and the block was signed off flat as one level, so it takes that
whole share (Queue Manager Specification, section Power). The drops of the chip grid and of the block add. The grid
described here has not yet been through a sign-off run, so the block has no measured drop on it. The SRAMs draw
47.5 mW by the figures of the specification (section Power), on top of the logic.


Hand-off views
==============

``make handoff`` writes the views under ``build/qm/handoff/`` from the ECO's final database,
``build/qm/eco/final.odb``. You can name another database with ``HANDOFF_DESIGN``. The target then reads every view
back into the tool that uses it, and it fails if a view is missing or empty or does not load.

.. list-table::
   :header-rows: 1
   :widths: 26 18 22 34

   * - File
     - View
     - Corner or mode
     - Read back by
   * - ``queue_manager.gds``
     - layout
     - none
     - KLayout, one top cell
   * - ``queue_manager.lef``
     - abstract
     - none
     - OpenROAD ``read_lef``, pins against the pin order
   * - ``queue_manager.v``
     - netlist
     - none
     - OpenROAD ``link_design`` with the kit's Liberty, ports against the pin order
   * - ``queue_manager_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics
     - SS, TT, FF
     - OpenROAD ``read_spef`` on the netlist at its corner
   * - ``queue_manager_func.sdc``, ``_shift.sdc``
     - constraints
     - ``func``, ``shift``
     - OpenROAD ``read_sdc`` on the netlist, both clocks defined
   * - ``queue_manager_ss.lib``, ``_ff.lib``
     - timing model
     - SS, FF, ``func``
     - OpenSTA ``read_liberty``, pins against the pin order
   * - ``pin_order.txt``
     - pin order
     - none
     - none

The layout is streamed from the database with the kit's cell layouts. The kit has no layout of the fakeram macros,
so each of them stays an empty cell of its own name in the GDS, into which the SRAMs' layouts must be merged.
The netlist leaves out fillers, taps and decaps, and it has no supply ports.

The parasitics are extracted with OpenRCX. For the ECO the rules are the kit update's, with the raised wire
capacitance (``build/qm/kit_update/rcx_patterns.rules``), and otherwise the kit's own. Give ``HANDOFF_RULES`` when you
hand off a frozen database, because the default takes the kit update's rules wherever they have been written. The
kit has one set of extraction rules, so the three files hold the same wires and differ only in name.

The SDC views are written flat by OpenSTA from ``flow/queue_manager.sdc`` in each mode, on the slow corner with its
parasitics. They name ports and leaf pins only, and each port budget names its reference register.

The timing models are written with ``write_timing_model`` in the functional mode, at SS (0.63 V, 100 C) and at FF
(0.77 V, 0 C) as the kit's Liberty gives them. Each corner has an OpenROAD session of its own, because with several
corners loaded the fast model takes the slow clock-to-output. The models are written from a copy of the functional SDC
without ``set_driving_cell``, which the build derives, since the tool would otherwise count the driver into every
arc. The arcs count from the clock pins and include the block's clock trees, so you balance the
chip's trees against them. There is no model of the shift mode. For scan timing you use the netlist, the
parasitics and the shift SDC.

To try the target on a database that is only routed globally, give ``HANDOFF_PARASITICS=estimate``. The parasitics
are then estimated from the global-route wires and are no extraction. ``make handoff_case`` shows the target failing
on a copy of the views with a truncated SS timing model.


What rests on the SRAMs' typical views
======================================

The kit has only a typical Liberty view of each fakeram macro, and the flow loads that same view at every corner
(``flow/setup.tcl``). The SDC widens the SRAMs' derate to 10% for this reason. Every timing figure of the block, at SS
as at FF, is therefore an estimate, and so are its sign-off slack and the internal paths that the timing models stand
for. The models' arcs run from the ports to registers and from registers to the ports, apart from the combinational
arc of ``hrst_n``, and none of them passes through an SRAM, so the arcs themselves do not rest on the SRAM views, but
the block's closure behind them does.

The SRAMs' power is only what their views state, so the power and the IR drop of the block are estimates too. The
macros have only abstract views in the kit, so the GDS holds no layout of them, and the last sign-off run took them as
their LEF pins in its layout-versus-schematic check (runs/final_signoff.rst).
