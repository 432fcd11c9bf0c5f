=========================
Queue Manager Interface
=========================

The queue manager takes cells from the classifier on its west edge, sends them to the transmit block on its east
edge, takes drop verdicts from the inspection cluster on its north edge and returns credits to the classifier on its
west edge. Its registers sit behind an AHB-Lite port on the south edge. This page gives the ports and registers and
the rules that you can check at each port. The design behind them is described in the Queue Manager Specification.

The ports other than the AHB-Lite port are on ``clk`` (800 MHz). The AHB-Lite port is on ``hclk`` (400 MHz), which is
asynchronous to ``clk``. Each output comes from a flop, except that the ``hrst_n`` pin also forces ``ahb_hreadyout``
high directly (see `Resets`_). A cycle below means a ``clk`` cycle unless it says ``hclk``, and a transfer in a
cycle means that valid and ready are both high at the rising edge that ends the cycle.


Ports
=====

Ingress port
------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``in_valid``
     - 1
     - in
     - clk
     - a cell is offered
   * - ``in_ready``
     - 1
     - out
     - clk
     - the block takes a cell in this cycle if one is offered
   * - ``in_data``
     - 256
     - in
     - clk
     - cell data, passed unchanged to ``eg_data``
   * - ``in_flow``
     - 12
     - in
     - clk
     - flow of the packet, read on its first cell
   * - ``in_class``
     - 3
     - in
     - clk
     - requested class of the packet, read on its first cell (7 is the highest)
   * - ``in_end``
     - 1
     - in
     - clk
     - the cell is the packet's last
   * - ``in_bytes``
     - 8
     - in
     - clk
     - valid bytes in the cell, 1 to 32

Credit port
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``crd_valid``
     - 1
     - out
     - clk
     - a credit transfer (no ready)
   * - ``crd_cells``
     - 12
     - out
     - clk
     - number of cells returned, 1 or more when ``crd_valid`` is high

Verdict port
------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``vd_valid``
     - 1
     - in
     - clk
     - a drop verdict is presented
   * - ``vd_ready``
     - 1
     - out
     - clk
     - the block takes a verdict in this cycle if one is presented
   * - ``vd_flow``
     - 12
     - in
     - clk
     - the flow to drop

Egress port
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``eg_valid``
     - 1
     - out
     - clk
     - a cell is offered
   * - ``eg_ready``
     - 1
     - in
     - clk
     - the transmit block takes the cell in this cycle
   * - ``eg_data``
     - 256
     - out
     - clk
     - cell data
   * - ``eg_flow``
     - 12
     - out
     - clk
     - flow of the packet
   * - ``eg_class``
     - 3
     - out
     - clk
     - class queue that the packet was sent from
   * - ``eg_end``
     - 1
     - out
     - clk
     - the cell is the last of the packet that is sent
   * - ``eg_bytes``
     - 8
     - out
     - clk
     - valid bytes in the cell, 1 to 32
   * - ``eg_abort``
     - 1
     - out
     - clk
     - the packet was cut short by a verdict (only with ``eg_end``)

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - 1
     - in
     - hclk
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - hclk
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - transfer type (NONSEQ and SEQ start a transfer, IDLE and BUSY do not)
   * - ``ahb_hwrite``
     - 1
     - in
     - hclk
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - transfer size, 2 (word) only
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - hclk
     - the previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - 1
     - out
     - hclk
     - this slave's data phase completes
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - read data
   * - ``ahb_hresp``
     - 1
     - out
     - hclk
     - 0 OKAY, 1 ERROR

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 10 46

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - 800 MHz core clock, 100 MHz in shift mode
   * - ``hclk``
     - 1
     - in
     -
     - 400 MHz AHB clock, 100 MHz in shift mode
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``hrst_n``
     - 1
     - in
     - async
     - AHB reset, active low
   * - ``scan_en``
     - 1
     - in
     - clk, hclk
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in test, takes each synchronized reset from its pin
   * - ``scan_in``
     - 8
     - in
     - clk (0 to 6), hclk (7)
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - clk (0 to 6), hclk (7)
     - scan chain outputs (tied low in the RTL, stitched by the flow)

In functional mode you hold ``scan_en`` and ``test_mode`` low. ``hclk`` may stop while no AHB access is in flight.
The clk side runs on, and the AHB-Lite port serves accesses again once ``hclk`` runs.


Ingress
=======

Handshake
---------

A cell is accepted in each cycle in which ``in_valid`` and ``in_ready`` are both high. ``in_ready`` comes from a flop
and does not depend on ``in_valid`` in the same cycle. You may raise and lower ``in_valid`` in any cycle, and the data
and sideband only need to be valid in the cycles with ``in_valid`` high. ``in_ready`` falls when the block's ingress
buffer fills, which happens when the enqueue cannot pass its packets on (mostly during a walk), during ``rst_n`` and
while the flow table is initialized after it.

Packets
-------

A packet is a run of cells that ends with a cell whose ``in_end`` is 1. You send the cells of a packet in order and do
not interleave them with the cells of another packet. The block reads ``in_flow`` and ``in_class`` from the first
cell and ignores them on the later cells of the packet. ``in_data`` is passed unchanged, and bytes beyond
``in_bytes`` carry no meaning.

Malformed packets
-----------------

A cell is malformed if ``in_bytes`` is 0 or above 32, or if ``in_end`` is 0 and ``in_bytes`` is not 32. The packet
that contains a malformed cell is dropped. The malformed cell is written and closes the packet, the cells after it up
to and including the cell with ``in_end`` are discarded, and ERRORS_MALFORMED counts the packet once. None of the
packet is sent, and all its cells are credited.

Overlong packets
----------------

A packet that reaches MAX_CELLS cells without ``in_end`` is overlong. Its MAX_CELLS-th cell is written and closes the
packet with a drop mark, its further cells up to and including the cell with ``in_end`` are discarded, and
ERRORS_OVERLONG counts the packet once. None of the packet is sent, and all its cells are credited. A packet of
exactly MAX_CELLS cells whose last cell has ``in_end`` = 1 is not overlong.

If the closing cell is malformed as well, the packet counts as malformed only. Each dropped packet counts once. A
packet that a verdict covers, and whose malformed or MAX_CELLS-th cell is accepted at or before cycle h of that
verdict (see `Cycle definitions`_), counts either as an error or in PACKETS_PURGED. If that cell is accepted after h,
the packet counts in PACKETS_PURGED only.

The limit that applies to a packet is the value of MAX_CELLS in the cycle in which its first cell is accepted. For a
write to MAX_CELLS, packets whose first cell is accepted before the write's address phase use the old value, and
packets whose first cell is accepted after the write's data phase has completed use the new value. A packet in
between may use either.


Egress
======

A cell is transferred in each cycle in which ``eg_valid`` and ``eg_ready`` are both high. Once ``eg_valid`` is high,
it and the other ``eg_*`` outputs stay unchanged until the cell is transferred. The block does not withdraw a cell,
except when ``rst_n`` resets the egress. You may drive ``eg_ready`` as you like in each cycle.

``eg_flow`` and ``eg_class`` are the same on all cells of a packet. ``eg_class`` is the class queue that the packet
was sent from, which can differ from the packet's ``in_class`` (see `Ordering`_). ``eg_bytes`` is the cell's
``in_bytes``. ``eg_end`` is 1 on the packet's last cell. On the cell where a verdict cuts a packet short, ``eg_end``
and ``eg_abort`` are both 1. ``eg_data``, ``eg_flow``, ``eg_class``, ``eg_end``, ``eg_bytes`` and ``eg_abort`` carry
no meaning while ``eg_valid`` is low.

A packet that is accepted whole, is not malformed or overlong and is not covered by a verdict is sent whole, with
``eg_abort`` = 0 on all its cells.


Credits
=======

The block returns one credit for each accepted cell that will not be transferred at the egress. Cells of dropped,
purged and cut packets are credited, and cells that are sent are not.

* A discarded cell (not written) is credited at most 3 cycles after its acceptance when no cell waits ahead of it in
  the ingress buffer, and otherwise at most 3 cycles after the cells ahead of it have left the buffer. When a verdict
  that is presented later drops the cell's packet, the 3 cycles count from that verdict's cycle p instead. The cell
  with ``in_end`` of a covered packet whose earlier cells were written can take longer, because the block first marks
  the end of the written cells.
* A written cell is credited when it is freed without having been sent, which can be long after the packet's
  verdict or drop.
* Credits that fall due in the same cycle are added into one transfer, so ``crd_cells`` can be above 1.

``crd_valid`` is high for one cycle per transfer, and there is no ready, so you must take a credit transfer in whichever
cycle it comes. ``crd_cells`` carries no meaning while ``crd_valid`` is low. Two rules hold at the ports:

* In each cycle, the credits returned so far plus the cells transferred at the egress so far are at most the cells
  accepted at the ingress so far.
* At rest they are equal. The block is at rest when STATUS reports ``BANKS`` x 256 free cells and walk active clear,
  with no transfer offered at the ingress or the verdict port.

After ``rst_n`` all three totals start again from zero. Cells that were in the buffer when ``rst_n`` fell are lost
without a credit.


Verdicts
========

Handshake
---------

A verdict is accepted in each cycle in which ``vd_valid`` and ``vd_ready`` are both high. ``vd_ready`` is high when
one of the four verdict registers is free, and it is low in the cycle after each accepted verdict, so you can present
a verdict in every cycle but at most every other one is accepted. You may lower ``vd_valid`` or change ``vd_flow``
before the verdict is accepted. Packets of that flow that the block started to drop while it was presented stay
dropped and count in PACKETS_PURGED.

Cycle definitions
-----------------

For a verdict for flow F:

* p is the cycle in which it is presented, the first cycle of the run in which ``vd_valid`` is high with
  ``vd_flow`` = F that ends with its acceptance.
* h is the cycle in which it is accepted, so h >= p.

The verdict covers the packets of F whose first cell was accepted in a cycle at or before h. Packets of F whose
first cell is accepted after h are not covered, and they are sent.

Coverage rule
-------------

A covered packet has its first cell transferred before cycle p + 4, or it is not sent at all. The one exception is for
backpressure. A cell that was already waiting in the egress register or in the first place of its skid buffer at the
start of cycle p + 3 is sent as it is. At the ports these are at most two cells, the cell offered in cycle p + 3 and
the cell transferred next after it. When ``eg_ready`` is high in each cycle from p to p + 3, no covered packet has its
first cell transferred after cycle p + 3.

A covered packet whose first cell was sent is cut short if it still has cells to send. After cycle p + 3, apart from
the excepted cells, at most one more cell of a covered packet is transferred. That cell has ``eg_end`` = 1 and
``eg_abort`` = 1 and its real data and byte count, and the rest of the packet is not sent and is credited. A cut can
land on the packet's natural last cell. ``eg_abort`` is 0 on a packet that no verdict covers.

A covered packet that the block has not yet queued is dropped before it is queued. Those of its cells that arrive
later are accepted and discarded.

The workload run reports the figure ``verdict_cycles``, the worst over its verdicts of (the cycle of the last
first-cell transfer of a covered packet) - p + 1, or 0 when no covered packet is sent. It is measured with ``eg_ready``
held high, and its limit is 4.

A verdict for a flow with nothing queued or held is counted in VERDICTS and drops nothing. If a packet of the flow has
been queued since the flow's last verdict or since ``rst_n``, the block also makes a walk of one failing test.
WALK_HOPS goes up by 1 and WALK_CYCLES by 2, and the verdict register stays occupied, with walk active set in STATUS,
until that walk ends. Otherwise the verdict register is free again in cycle h + 3, and the verdict has no other
effect.


Ordering
========

* Packets of one flow are sent in the order in which their first cells were accepted.
* Packets that are sent with one ``eg_class`` are sent in the order in which their first cells were accepted.
* Between classes the block serves strict priority, class 7 first. It chooses the next packet only when a packet has
  ended, and a packet is not interrupted by one of a higher class.

A packet joins its flow's current class while the flow has a packet queued, whatever its ``in_class``. It joins its
``in_class`` when the flow has nothing queued. That is why ``eg_class`` can differ from ``in_class``, and it is what
keeps a flow's packets in order. When the flow's last queued packet starts to leave while the next packet of the
flow is being queued, the next packet can join either class (see `Where requests meet`_).

To check priority at the ports, let P be a packet whose last cell is accepted in cycle a and that is sent with
``eg_class`` = c. If, from cycle a on, ``eg_ready`` is high, no verdict is active, no packet changes its flow's class
and at least 1,025 cells are free, then no packet with an ``eg_class`` below c has its first cell transferred after
cycle a + 10 and before P's first cell. This allows up to 8 cycles for the block to queue P. At least 1,025 free
cells lie in five banks or more, which is enough for the block to find a bank for a cell in every cycle. With fewer
free cells the block can wait for a bank, and strict priority still holds between queued packets.

One-cell and two-cell packets of flows with the same ``flow[0]`` at full rate keep one flow-table macro busy in every
cycle, so a packet that arrives behind others can take longer than 8 cycles to be queued. The block then sends no
first cell of a lower class until P is queued, and the egress can pause for a few cycles. In the testbench's
``one_cell_rate`` runs at 6 and 7 banks this cost at most 2 of 2,000 one-cell packets in a 4,000-cycle window.


Registers
=========

The registers are 32-bit words on the clk side. You reach them with word accesses only (``ahb_hsize`` = 2 and
``ahb_haddr[1:0]`` = 0). Offsets that are not in the map are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x514D0100
     - identification
   * - 0x004
     - STATUS
     - RO
     - see below
     - state of the block
   * - 0x008
     - MAX_CELLS
     - RW
     - 288
     - longest packet in cells
   * - 0x010
     - CELLS_IN
     - WC
     - 0
     - cells accepted at the ingress, discarded cells included
   * - 0x014
     - CELLS_OUT
     - WC
     - 0
     - cells transferred at the egress
   * - 0x018
     - PACKETS_IN
     - WC
     - 0
     - cells with ``in_end`` = 1 accepted at the ingress, dropped packets included
   * - 0x01C
     - PACKETS_OUT
     - WC
     - 0
     - packets whose last cell was transferred, cut packets included
   * - 0x020
     - VERDICTS
     - WC
     - 0
     - verdicts accepted
   * - 0x024
     - PACKETS_PURGED
     - WC
     - 0
     - packets removed or cut by a verdict
   * - 0x028
     - CREDITS
     - WC
     - 0
     - cells returned on the credit port
   * - 0x02C
     - ERRORS_OVERLONG
     - WC
     - 0
     - packets dropped at MAX_CELLS
   * - 0x030
     - ERRORS_MALFORMED
     - WC
     - 0
     - packets dropped for a bad byte count
   * - 0x034
     - WALK_HOPS
     - WC
     - 0
     - descriptor tests made by the walker, the failing last test included
   * - 0x038
     - WALK_CYCLES
     - WC
     - 0
     - cycles from each walk's first descriptor read to its last test, inclusive

RO registers ignore writes and answer them with OKAY. WC marks a counter that you read, and that a write of any value
clears. The counters are 32 bits wide and wrap.

.. list-table:: STATUS (0x004)
   :header-rows: 1
   :widths: 14 26 16 44

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - init done
     - 0
     - the flow table has been initialized after ``rst_n``, and ``in_ready`` may rise
   * - [1]
     - walk active
     - 0
     - a verdict register is occupied, from the verdict's intake until its walk has ended and the register is free
   * - [2]
     - verdict registers full
     - 0
     - all four verdict registers are occupied
   * - [15:3]
     - zero
     - 0
     -
   * - [27:16]
     - free cells
     - ``BANKS`` x 256
     - cells not in use
   * - [31:28]
     - zero
     - 0
     -

.. list-table:: MAX_CELLS (0x008)
   :header-rows: 1
   :widths: 14 26 16 44

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [10:0]
     - max cells
     - 288
     - longest packet in cells, 1 to 1,024
   * - [31:11]
     - zero
     - 0
     -

A write to MAX_CELLS whose 32-bit write data is 0 or above 1,024 is ignored and answered with OKAY.

A counter adds all the events of a cycle. When a clearing write and an increment meet in one cycle, the counter is
cleared and the increment of that cycle is added, so no event is lost. Because a register access crosses from hclk to
clk, you cannot tell at the ports in which cycle a clear lands. Events between the write's address phase and the end
of its data phase may be counted before or after the clear.

The status fields and the counter events pass through two or three flops on their way to the registers, so a read
reflects the block's state a few cycles before the read reaches the clk side.


AHB-Lite transfers
==================

A transfer starts in an address phase with ``ahb_hsel`` high, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high.
SEQ is treated as NONSEQ. IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get a zero-wait OKAY, except in
the cycles after ``hrst_n`` rises that `Resets`_ describes. Only one access is in flight at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Response
   * - word access to a mapped offset
     - OKAY after 6 to 10 wait states, while the access crosses to clk and back
   * - word access to an unmapped offset
     - ERROR, after the same 6 to 10 wait states with ``ahb_hresp`` OKAY
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR at once, with no crossing
   * - any access while the clk side is in reset or not yet back from it
     - ERROR at once

The number of wait states depends on the phase between the two clocks. A read returns its data in ``ahb_hrdata`` in the
cycle in which ``ahb_hreadyout`` rises with OKAY, and ``ahb_hrdata`` holds it until the next read. An ERROR response
takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` = 1, and the second with ``ahb_hreadyout``
high and ``ahb_hresp`` = 1. A write answered with ERROR at once, or for an unmapped offset, has no effect. No access
is repeated, and no access that has been answered is performed again.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_n`` low
     - ``hrst_n`` low
   * - ingress
     - ``in_ready`` low
     - runs
   * - verdicts
     - ``vd_ready`` low
     - runs
   * - egress
     - ``eg_valid`` low
     - runs
   * - credits
     - ``crd_valid`` low
     - runs
   * - AHB-Lite
     - each access answered with ERROR
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, no access taken

Each reset must stay low for at least 10 ns while both clocks run. The reason for this length is given in the Queue
Manager Specification, section Resets.

``rst_n`` alone
  The outputs above take their reset values no later than the fourth rising edge of ``clk`` after ``rst_n`` falls, and
  no port accepts a transfer from then on. A cell offered on the egress is withdrawn. Buffered packets, verdicts,
  counters and MAX_CELLS are lost. After ``rst_n`` rises, the flow table is initialized in 2,048 cycles, and
  ``in_ready`` and ``vd_ready`` rise within 2,100 cycles of the rising edge of ``rst_n``. An AHB access in flight when
  the reset reaches the hclk side is answered with ERROR and has no effect unless its request had already reached the
  clk side.

``hrst_n`` alone
  ``ahb_hreadyout`` is high while ``hrst_n`` is low, because the pin drives it directly, and ``ahb_hresp`` is OKAY no
  later than the fourth rising edge of ``hclk`` after ``hrst_n`` falls. After ``hrst_n`` rises, ``ahb_hreadyout`` is
  low for up to three ``hclk`` cycles, until the slave has left its synchronized reset, whether or not a transfer is
  presented. An address phase presented in that window waits and is then answered as below, so no access is taken
  while the slave is in reset. An access in flight when ``hrst_n`` falls is dropped. If its request had already
  reached the clk side, it has taken effect. The clk-side ports, the queues, the counters and MAX_CELLS keep
  running.

Both resets
  Each port behaves as for its own reset, and the AHB slave stays in reset until ``hrst_n`` rises.

After either reset rises, the AHB side answers each access with ERROR until it sees the clk side out of reset with its
handshake toggles equal. An access whose address phase starts 10 or more ``hclk`` cycles after the later of the two
resets has risen is served normally. In ``test_mode`` each synchronized reset follows its pin directly.

From the cycle in which a reset takes effect, the control outputs behind it (``in_ready``, ``vd_ready``, ``eg_valid``
and ``crd_valid`` for ``rst_n``, ``ahb_hreadyout`` and ``ahb_hresp`` for ``hrst_n``) are known, never X.
``ahb_hrdata`` is reset to 0. The data outputs of the clk ports carry no meaning while their valid is low.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - a verdict for F and an enqueue of F
     - A packet of F is covered exactly when its first cell was accepted at or before h, including a first cell
       accepted in cycle h itself. A covered packet that is still arriving is dropped, and a packet whose first cell
       comes after h is sent.
   * - a verdict for F and a packet of F starting at the egress
     - The packet follows the coverage rule in `Verdicts`_. Its first cell is transferred before p + 4 (or was one
       of the two excepted waiting cells), or it is not sent at all. If it started, it may be sent whole or cut, and
       nothing of it follows a cut cell.
   * - two verdicts for one flow
     - Each covers the packets whose first cell was accepted up to its h. The second also covers packets that
       arrived between the two handshakes.
   * - a counter increment and a clearing write in one cycle
     - The counter is cleared and the increment of that cycle is added.
   * - a MAX_CELLS write during a packet
     - The packet keeps the limit that was in force when its first cell was accepted (see `Overlong packets`_).
   * - two or three credits in one cycle
     - They are added into one transfer, and ``crd_cells`` gives the sum.
   * - an append to a class and a dequeue of the class's last packet
     - The appended packet is not lost. It becomes the class's head if the dequeue emptied the class first, or it
       is passed to the dequeue directly if the dequeue is reading the tail's link word. It is sent after the
       dequeued packet.
   * - the walker and the dequeue on one queued-head flag
     - They never test one flag in the same cycle, because the dequeue does not start a packet while the walker holds
       the descriptor macro. Whichever tests first takes the packet. If the dequeue took it, the walk stops there and
       the dequeue drops the packet as stale. The packet's cells are credited once.
   * - the dequeue and the reclaim on the body of a packet that the walker took
     - The order is free. Whichever takes the packet's reclaim-pending flag first takes the body, and the dequeue
       wins when both try in one cycle. The dequeue frees the head cell when it passes the packet. Each cell is freed
       and credited once.
   * - the queuing of a packet of F and the start of F's last queued packet at the egress
     - The order is free. The new packet joins F's current class or its own ``in_class``. In both cases it is sent
       after the older packet, which has already started.
   * - the enqueue's doom and the queuing of one packet
     - The order is free. Either the packet is dropped in the enqueue or it is queued and the walk takes it. At the
       ports the outcome is the same.
   * - a register write and ``rst_n``
     - If the write reaches the clk side in or after the cycle in which the reset takes effect, the register keeps its
       reset value. An access in flight is answered with ERROR and is not replayed.
   * - a register write and ``hrst_n``
     - The access is dropped at the port. If its request had already reached the clk side, the write has taken
       effect, otherwise it has not. It is not replayed.
   * - a register read and an event in one cycle
     - The order is free. The read may or may not include that cycle's event.
