===========================
Queue Manager Specification
===========================

The queue manager (Urial-QM) is the packet buffer and transmit queue manager of one 200G egress slice of the inline
security processor. The chip holds eight of them. The block takes 256-bit cells from the classifier, keeps them in
SRAM banks and sends them to the transmit block by strict class priority. Packets leave before inspection has
finished, so a drop verdict from the inspection cluster recalls whatever of the named flow is still queued. The
block is built in ASAP7 and runs at 800 MHz, with an AHB-Lite port at 400 MHz for configuration and counters.

You will find the ports, the registers and the rules that hold at each port in the Queue Manager Interface. This
specification describes the design behind them.


Overview and data flow
======================

Data flows from west to east across the block.

::

                              verdicts (north)
                                    |
                              purge walker
                                    |
                        descriptor, flow table (2)
                          |                  |
   ingress --> enqueue --> data banks (8) --> bank mux --> egress register --> egress
   (west)                  link macros (8)                                    (east)
   credits <-- reclaim <--------+
                         AHB-Lite, clocks, resets, scan (south)

The classifier sends cells on the ingress port, one cell per cycle on a valid/ready handshake. The enqueue writes each
cell into a bank that the dequeue is not reading in that cycle and writes the cell's link word into the same bank's
link macro. At the last cell of a packet the enqueue writes the packet's descriptor, writes its flow's entry in the
flow table and queues the packet. A queued packet belongs to one of eight class queues and to its flow's chain, and
it carries its flow's epoch.

The dequeue picks the highest class that holds a queued packet whenever a packet ends. It reads the packet's head cell
together with the packet's descriptor, checks the descriptor against the verdicts that are outstanding, and then
follows the link words at one cell per cycle. Each cell passes through the 8:1 bank multiplexer into the egress
register, or into a two-entry skid buffer behind it while ``eg_ready`` is low, and leaves on the egress port.

A drop verdict names a flow. The purge walker bumps the flow's epoch and empties its chain at once, and from then on
the dequeue treats the older packets of that flow as stale. The walker then follows the chain from its newest packet
and takes each packet that is still queued. Cells that will not be sent are freed, mostly by the reclaim, and each
of them is returned to the classifier as a credit.

The registers sit on the clk side. The AHB-Lite slave on hclk reaches them through a toggle handshake.


Parameters and sizes
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - ``BANKS``
     - 8 (a parameter, and 6 or 7 must also elaborate)
   * - Cell
     - 256 bits of data (32 bytes) and a 32-bit link word
   * - Cell name
     - {bank[2:0], address[7:0]}, 11 bits
   * - Cells
     - ``BANKS`` x 256, which is 2,048 cells and 64 KB of data at 8 banks
   * - Flows
     - 4,096 (12-bit flow)
   * - Classes
     - 8, with class 7 the highest
   * - Epoch
     - 4 bits per flow
   * - Verdict registers
     - 4
   * - Packet length
     - 1 to MAX_CELLS cells (reset value 288 cells, 9,216 bytes, and at most 1,024)
   * - Size
     - about 100,000 cells and 19 macros at 8 banks, corrected from the first estimate of 50,000 once the queued
       and newest flags were added (see `Flow flags`_)

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 10 28 20 20

   * - Macro
     - Count
     - Role
     - Written by
     - Read by
   * - ``fakeram7_256x256``
     - ``BANKS``
     - cell data, one bank each
     - enqueue
     - dequeue
   * - ``fakeram7_256x32``
     - ``BANKS``
     - link word of each cell
     - enqueue
     - dequeue, reclaim
   * - ``fakeram7_2048x39``
     - 1
     - packet descriptors, indexed by head cell
     - enqueue, walker
     - dequeue, walker
   * - ``fakeram7_2048x39``
     - 2
     - flow table, flow f in macro f[0] at address f[11:1]
     - enqueue, walker, table initializer
     - enqueue, walker

Every macro is single ported. It takes one read or one write per cycle and gives the read data on the next cycle,
holding it until its next access. A write also returns the old word on the next cycle. The macros sit behind the
wrappers ``data_memory``, ``link_memory`` and ``table_memory``, and the project's own simulation models return the old
word on a write, because the kit's model ORs the write data into the word.

The contents of the macros are not reset. A reader that follows a pointer into a macro first checks a flag that is
held in flops (below), so a stale word is not taken for a live one.

Link word
---------

Each cell has one link word, at the cell's address in its bank's link macro.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - next cell
     - the packet's next cell, or on its last cell the cell written before it (see `Enqueue`_, Link words)
   * - [11]
     - end
     - 1 on the packet's last cell
   * - [17:12]
     - byte count
     - valid bytes in the cell, 1 to 32
   * - [28:18]
     - next packet
     - head cell of the next packet in the class queue (head cells only)
   * - [31:29]
     - zero
     - always written 0

Descriptor
----------

Each packet has one descriptor, at the address of its head cell in the descriptor macro.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - previous packet
     - head cell of the flow's previous packet, or the packet's own head cell for the oldest packet of a chain
   * - [22:11]
     - flow
     - the packet's flow
   * - [26:23]
     - epoch
     - the flow's epoch when the packet was queued
   * - [37:27]
     - length
     - length in cells, 1 to 2,047
   * - [38]
     - tombstone
     - set by the walker when it takes the packet

Flow table entry
----------------

Flow f has one entry, in flow-table macro f[0] at address f[11:1].

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - head
     - oldest packet of the chain (its head cell)
   * - [21:11]
     - tail
     - newest packet of the chain, where a walk starts
   * - [25:22]
     - epoch
     - the flow's current epoch
   * - [28:26]
     - class
     - class queue of the chain
   * - [38:29]
     - count
     - packets queued since the flow's last epoch bump or the table initializer, saturating at 1,023. It is 0 after
       the initializer and after each bump until the flow's next packet is queued, because packets that leave do not
       lower it.

Cell flags
----------

Each cell has four flops, grouped by bank beside each other.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Flag
     - Set by
     - Cleared by
   * - free
     - the unit that frees the cell (all set after ``rst_n``)
     - the enqueue when it allocates the cell
   * - queued head
     - the enqueue when it queues the packet whose head is this cell
     - the dequeue when it starts the packet, or the walker when the packet's descriptor matches the walk's flow and
       epoch (test and clear)
   * - reclaim pending
     - the walker when it takes a packet of two cells or more
     - the dequeue when it starts the packet, or the reclaim when its read of the head cell's link word is granted
       (test and clear, the dequeue first in a tie, see `Reclaim`_)
   * - newest
     - the enqueue when it queues the packet whose head is this cell
     - the enqueue when it queues a newer packet of the same flow while this packet is still queued

Apart from the free flag of each cell that it allocates, the enqueue writes cell flags only when it queues a packet.
Those writes, and the reclaim's clear of a pending flag, reach the flags one cycle late (see `Enqueue`_, Queuing, and
`Reclaim`_). Until then every reader of those flags takes the write as done.

The unit that clears the queued-head flag takes the packet. A packet that the dequeue takes is sent, or skipped if it
is stale. A packet that the walker takes is purged. Its body goes to whichever unit takes its reclaim-pending flag
first, and its head cell is freed by the dequeue when it passes the packet in its class queue (see `Reclaim`_).

The lowest free address of each bank is precomputed in a register, so an allocation needs no search when it is made.

Flow flags
----------

Each flow has one queued flag in flops, 4,096 in all, in ``queued_flows``. It is set when the enqueue queues a
packet of the flow, and cleared when the dequeue sends a packet of the flow whose newest flag is set, or skips such a
packet that only the presented register covers. A packet that the walker takes, or that the dequeue skips because a
verdict register covers it, leaves the flag as it is. The set is held in a register for one cycle
after the queuing, like the cell flag writes, and the enqueue's read takes it as done. When the held set and a clear
fall in one cycle, the set wins, because the queued packet is the flow's newest.

The enqueue reads the flag to choose a packet's class (see `Queuing order and class choice`_). A single 4096:1 read
does not fit in the cycle, so the group of 64 flags of a packet's flow is registered when the packet enters the
descriptor stage, kept up to date with later sets and clears, and the descriptor stage picks the packet's flag from
it. The group is selected by a one-hot register of 64 flops beside the flags. It equals the decoded group of the next
packet to enter the descriptor stage, the waiting slot's packet if there is one and the record's packet otherwise, and
it is loaded when that packet changes. Decoded from the record's own flow index, the select reached the 4,096
multiplexer inputs through five buffer stages and set the slowest path of the block (-95.9 ps at SS at sign-off,
``u_enqueue.record[96]`` to ``u_queued_flows.held_word[31]``). An assertion in ``queued_flows`` checks the copy after
each load.

The queued and newest flags are not reset. A flow's flag is read only when its entry's count is not 0, which takes a
queuing of the flow after the table initializer, and that queuing sets the flag. A cell's newest flag is read only
for a packet that the dequeue starts, whose queuing set it.

The flags cost area. The 4,096 flow flags and the 2,048 newest flags are flops, each array with a decoder for its
writes and multiplexers for its reads. Synthesis of the RTL that added them, with the other changes made at the same
time, gives 99,615 cells against 63,520 before. No mark per cell can take the place of the flag per flow, because
a cell cannot tell which flow marked it. A chain's tail can leave, its head cell can be freed and allocated again,
and the cell can become the head of another flow's newest queued packet. Its mark then looks exactly like the mark
of a queued tail, and a packet that trusted it would join the wrong class.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Job
   * - ``enqueue``
     - Takes cells from the ingress buffer, picks a bank for each cell, writes data and link words, finds each
       packet's flow entry, writes its descriptor, then writes the flow entry and queues the packet in one cycle.
       Drops malformed, overlong and doomed packets.
   * - ``class_queues``
     - Holds the head and tail packet of each class in flops. It is the one place where an append meets a dequeue.
   * - ``bank_port``
     - One per bank. Drives the bank's data and link macros, holds one waiting link word and two class appends,
       arbitrates the link macro and forwards a buffered append to the dequeue.
   * - ``cell_allocator``
     - Holds the cell flags, offers two candidate cells each cycle, makes one allocation and up to two frees (dequeue
       and reclaim) per cycle, serves the queued-head flag reads and their shared clear, keeps the newest flags and
       finds the lowest flagged head cell for the reclaim.
   * - ``queued_flows``
     - Holds the queued flag of each flow, set by the enqueue's queuing and cleared by the dequeue, and reads it for
       the enqueue's class choice.
   * - ``dequeue``
     - Chooses a class at packet boundaries, starts and checks packets, follows link words, skips stale packets, cuts
       a packet that a verdict covers, and drives the bank multiplexer and the three egress places.
   * - ``purge_walker``
     - Holds the presented register and the four verdict registers, bumps epochs, queues and walks chains, and sets
       tombstones and reclaim-pending flags.
   * - ``reclaim``
     - Frees the cells of packets that are dropped, skipped, cut or taken by the walker, by following their link
       words in cycles when the link macro is idle, and adds up the credits of each cycle.
   * - ``table_arbiter``
     - Grants the descriptor and flow-table macros each cycle by fixed priority.
   * - ``table_initializer``
     - Writes all flow entries empty after ``rst_n``.
   * - ``ahb_slave``
     - AHB-Lite slave on hclk.
   * - ``register_bridge_host``, ``register_bridge_device``
     - The hclk and clk halves of the register bridge.
   * - ``control_registers``
     - Identification, status, MAX_CELLS and the counters, on clk.
   * - ``data_memory``, ``link_memory``, ``table_memory``
     - Wrappers of the SRAM macros.
   * - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - Wrappers of the ICG cell, of two-flop synchronizers and of the reset synchronizers.


Pipelines
=========

Enqueue
-------

Cells enter an ingress buffer of three places, the input register and a two-entry skid buffer. ``in_ready`` comes
from a flop. It is high in cycle t+1 when the table initializer has finished and the cells held in cycle t plus
``in_ready`` in cycle t come to at most two, so a cell that is offered while ``in_ready`` is high always finds a
place. The write stage takes one cell per cycle from the head of the buffer.

For the first cell of a packet the enqueue takes ``in_flow`` and ``in_class``, and it ignores these fields on the
later cells. A packet then passes through the stages below, each of which holds one packet. It passes the waiting
slot only when the descriptor stage does not take it from the record in time, and the staging slot only when the
queue stage still holds an older packet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - packet record
     - Collects the packet while it is received, and keeps it once it has closed until the descriptor stage takes it
       or the next packet enters the record.
   * - waiting slot
     - Keeps a closed packet that left the record for the next packet until the descriptor stage takes it. The
       descriptor stage takes this packet before the record's packet.
   * - descriptor stage
     - Waits for the flow entry, writes the descriptor and chooses the class.
   * - staging slot
     - Keeps a packet whose descriptor is written while the queue stage holds an older packet. The queue stage takes
       this packet in the cycle in which its own packet leaves.
   * - queue stage
     - Waits for the packet's link words, then queues the packet, or hands a dropped packet to the reclaim.

The write stage starts a packet of two cells or more when the packet record is empty, or when it holds a closed
packet and the waiting slot is empty. The closed packet then moves on to the descriptor stage if that stage takes it
in the same cycle, and to the waiting slot otherwise. The write stage decides this from registers alone, because the
descriptor stage's move waits for the flow-table grant, which comes too late for the bank write enables. At two-cell
packets each stage must pass a packet in every second cycle, so the waiting slot absorbs the cycles in which a later
stage waits, and the ingress keeps its rate.

The descriptor stage writes in the cycles that the dequeue's start reads leave free on the descriptor macro. While
one-cell packets run each way, that is every second cycle, so a write cycle that the enqueue misses is never made up.
The staging slot therefore keeps a wait of the queue stage, for a link word or an append entry, off the descriptor
stage, which takes its next packet while the described one waits. The queue stage can queue a packet in each cycle,
so the staging slot empties again once the wait ends.

A one-cell packet starts in an empty record. It starts in a record that
holds a closed packet only when the waiting slot is empty, the queue stage held its packet in the cycle before, and
the record's packet did not start in the cycle before. The waiting slot therefore takes a one-cell packet for a wait
of the queue stage, which would otherwise cost the ingress a cycle, and not while the descriptor stage waits for the
descriptor macro. One-cell packets use that macro in every second cycle, as the dequeue's starts of one-cell packets
do, so an earlier start would not bring the packet's queuing forward, and the longer wait after its last cell would
miss the priority bound of the Queue Manager Interface, section Ordering. When the later stages are held (mostly
during a walk), the waiting slot and the record fill, the ingress buffer fills and ``in_ready`` falls.

Flow entry
  A packet takes its flow entry from the first of these sources that applies:

  1. the walker's epoch bump of the packet's flow, in the cycle in which the bump is written,
  2. the youngest older packet of the same flow that the packet record, the waiting slot, the descriptor stage, the
     staging slot or the queue stage still holds, in the cycle in which that packet leaves the queue stage (the entry that it wrote if it
     was queued, its own copy if it was dropped),
  3. the last-flow register, which holds the entry of the last queued packet,
  4. a read of the flow table, requested with the first cell's write, and otherwise made, and repeated until it is
     granted, from the packet record, the waiting slot or the descriptor stage. A first cell that enters a record
     holding a closed packet requests the read with its write only when that packet needs no read of its own.

  A read for the packet in the descriptor stage goes before a read for the waiting slot, and that goes before a read
  for the packet record and then the read of a first cell. The enqueue's write of the held entry (see Queuing) gives
  way to every read while no packet waits in the queue stage to be queued. While one waits, the write goes before the
  read of a first cell, because it lets the queuing go ahead and the queuing must not wait for the ingress head. A
  read that the record, the waiting slot or the descriptor stage repeats always goes before the write. The first read
  of a packet whose first cell entered a held record without its read gives way to the write, as a first cell's read
  does. No read is ever made for the flow of the held entry, because a packet of that flow takes the entry from the
  last-flow register.

Bank choice
  The cell allocator offers two candidate cells each cycle, the registered lowest free addresses of two banks. It
  finds the banks by rotating from a pointer over the banks that have a free cell. It leaves out the banks of both
  candidates that it offers in the current cycle, because a bank's lowest-free register still shows an address taken
  in one cycle during the next. It also leaves out the bank of the last cell written, but only while another bank has
  a free cell, so that a buffer whose free cells all lie in that bank is still written. The pointer moves only when a
  cell is written, to the bank written plus five banks (one at 6 banks, four at 7). Cells written in every cycle and
  one-cell packets written in every second cycle then both spread over all banks. A pointer that moved in every cycle
  would give one-cell packets only half the banks, and the heads of successive packets would share those link macros
  with their link words, appends and head reads, which fills the append entries.

  The enqueue takes the first candidate unless the dequeue reads that bank in the cycle, in which case it takes the
  second. Successive cells are therefore written to different banks. The dequeue reads one bank at a time, so two
  candidates always leave one that it is not reading. At 6 banks three banks remain after the exclusions, enough for
  two candidates.

  Banks whose link macro has words to write come last in the rotation: a bank with a waiting link word in its entry,
  a bank that a request register aims at, and a bank whose two append entries are both occupied. A last cell writes
  its own link word directly, ahead of those words, and the queue stage waits for the packet's last link word, so a
  last cell in such a bank held up the queuing by several cycles.

Link words
  The link word of the previous cell (next cell, end 0, 32 bytes) is known only once the next cell's bank has been
  chosen at the end of the single-cycle loop, so it goes into one of two request registers first. From there it goes
  to the previous cell's bank when that bank's waiting-word entry is empty. The bank writes the word at once if its
  link macro is free, and holds it in the entry otherwise. The write stage does not write a packet's next cell while
  both request registers hold words that have not gone to their banks. The last cell's own link word (end 1 and its
  byte count) is written directly with the cell's data into the bank that the cell goes to, which the dequeue is not
  reading. Its next-cell field names the cell written before it. The dequeue reads that cell after a one-cell
  packet's head and squashes it (see `Dequeue`_), and a fixed cell would send all those reads to one bank.

Closing
  A packet closes at its last cell, or earlier when it is dropped (below). In the descriptor stage the enqueue writes
  the descriptor {previous packet, flow, epoch, length, tombstone 0} as soon as the flow entry is known. The previous
  packet is the entry's tail if the entry's count is not 0, and the packet's own head cell otherwise. A packet whose
  entry waits for an older packet of its flow in the staging slot or the queue stage writes its descriptor without
  waiting, with the younger such packet's head cell as its previous packet and that packet's epoch, and writes it
  again if that packet is dropped instead of queued. When that packet is queued from the queue stage, this packet
  leaves the descriptor stage in the same cycle, with the entry that the queuing writes. In the cycle in which the
  packet leaves the descriptor stage, the enqueue chooses its class from the entry and the flow's queued flag (see
  `Queuing order and class choice`_).

  While one-cell packets leave, the dequeue's start reads take every second cycle of the descriptor macro, and one-cell
  packets that arrive back to back outrun the remaining cycles. The enqueue therefore claims the macro ahead of the
  dequeue's start read in a cycle in which its ingress buffer holds three cells, the walker did not hold the macro in
  the cycle before, and the descriptor stage holds a packet whose flow entry is known and whose descriptor is not yet
  written. It also claims the macro for such a packet whose last cell was accepted six cycles ago or more, so that the
  packet is queued by eight cycles after its last cell where the queue stage does not wait. The dequeue starts its packet a cycle later. The claim is made of registers alone, because it reaches the
  dequeue's start. The ingress buffer is full only after three cells were accepted faster than the write stage took
  them, so the claim ends once the enqueue has caught up, and the cycle after each walk's access stays with the dequeue,
  so that walks in a row do not stop the egress.

  A packet that closes at its first cell spends one cycle in the packet record, so that every packet enters the
  descriptor stage from the record or the waiting slot.

Queuing
  In the queue stage the packet is ready to be queued once all its link words have been written. Each packet's
  words carry a 3-bit tag in the request registers and the waiting-word entries, which tells when they have. The
  packets in the record, the waiting slot, the descriptor stage, the staging slot and the queue stage can all have
  words in flight, and their tags follow packet order, so no two of them share a tag. The packet also waits while any verdict register is in
  intake (two cycles for each verdict, which keeps a flow compare off the request), and, when the packet's class is
  not empty, while both append entries of the bank of the class's tail packet are occupied. That bank and the class
  are registered when the packet enters the queue stage, because only this stage's queuing moves a class tail. A
  packet that enters from the staging slot in the cycle in which a packet of its class is queued takes that packet's
  head bank.

  A ready packet is queued in the first cycle in which the last-flow register holds no entry that waits for the flow
  table, or in which that entry's write is granted. Its new entry {head, tail = its head cell, epoch, class, count +
  1}, where the head changes only when the count was 0 and the count saturates at 1,023, goes into the last-flow
  register, and the register writes it to the flow table in a later cycle in which its macro is free. A packet
  therefore waits for a flow-table macro only while an older entry still waits for one. In the queuing cycle
  ``class_queues`` appends the packet to its class. The queuing also sets the packet's queued-head and newest flags and its flow's queued
  flag, and it clears the old tail's newest flag when the class choice found the tail queued and the dequeue has not
  sent the tail since. These flag writes are decided late in the cycle, so they are held in registers for one cycle
  before they reach the flags, and every reader of the flags takes a held write as done. A test and clear of a
  queued-head flag in the cycle in which its held set is applied leaves the flag clear. A reader of the flow table
  therefore always finds a tail that is queued or has left.

Append
  An append to an empty class writes the class's head and tail registers. Otherwise the head-cell link word of the
  class's old tail packet is rewritten with the new packet in its next-packet field. ``class_queues`` writes the whole
  word from a copy that it keeps for each class, so no link word is ever read and modified. In the queuing cycle the
  word goes into a free one of the two append entries of the old tail's bank. The bank writes it from there in a
  later cycle in which its link macro is free, the first entry before the second (see `Macro access budget`_). An
  append never reaches the macro pins in its queuing cycle, because the queuing is decided late in that cycle.

Dropped packets
  A malformed or overlong packet is closed at the cell that makes it so. That cell is written with its own link word
  marked end, and the cells after it up to the cell with ``in_end`` are discarded. A packet that a verdict dooms while
  it is received keeps the cells already written, and its further cells are discarded. When its cell with ``in_end``
  arrives, the link word of its last written cell is written again with end set, so that the reclaim can follow the
  packet. A packet doomed before its first cell is written is discarded whole, and a packet doomed after it has
  closed is dropped from the stage that holds it. A dropped packet gets no descriptor or flow-table write. Once its
  link words have been written, the queue stage hands it to the reclaim as a body job that starts at its head cell.
  Discarded cells are not written. The exact rules for malformed and overlong packets are in the Queue Manager
  Interface, section Ingress.

Dequeue
-------

Select
  Each cycle the select registers the head packet of the highest class that can be served next. A class counts
  when it holds a queued packet, including a packet appended to an empty class in this cycle. It also counts in the
  cycle after the dequeue took a head that was not the class's tail, while the class's next packet comes back in that
  head cell's link word, so strict priority waits for that class rather than serving a lower one.

  Classes below a late packet do not count. A packet is late from the eighth cycle after its last cell was accepted
  until it is queued or dropped, while it is in the packet record, the waiting slot, the descriptor stage, the staging
  slot or the queue stage. Each of these stages counts the cycles since its packet's last cell, and the enqueue
  registers the classes below every late packet. A start selected in the eighth cycle transfers its first cell in the
  eleventh, so this keeps the priority bound of the Queue Manager Interface, section Ordering, when the closing
  pipeline falls behind (see `Macro access budget`_). The egress then waits until the late packet is queued. A cell
  still in the ingress buffer is not counted, because its write can wait for a free cell that only the dequeue can
  free.

Start, cycle s
  The dequeue starts the selected packet only when all of these hold:

  * the egress has room for one more cell (see Egress storage below),
  * the walker does not hold the descriptor macro, and the enqueue does not claim it (see `Enqueue`_, Closing),
  * no head is in its check cycle, and no chase of body cells continues or is paused,
  * the reclaim's job queue holds at most two jobs, the dequeue's own job register is empty, and no cut produces a
    job in this cycle.

  It reads the packet's head cell (data and link word) and its descriptor, and tests and clears the packet's
  queued-head and reclaim-pending flags, and reads its newest flag. If the packet is its class's tail, the class is
  empty from this cycle on.

Check, cycle s+1
  The descriptor is compared with the presented register, with each verdict register in intake (by flow alone) and
  with each other verdict register (by flow and epoch). A packet that matches is stale. A packet whose queued-head
  flag was already clear was taken by the walker. Both are skipped, and their head cell is not loaded into the egress
  (squash). Otherwise the head cell passes through the bank multiplexer into the egress, and if the packet's newest
  flag was set, the dequeue clears its flow's queued flag in cycle s+2. It clears the flag in the same way for a
  stale packet that it took and that only the presented register covers, because a presented verdict can be
  withdrawn and then makes no bump (see `Queuing order and class choice`_). No packet starts in the check cycle, even
  after a skip. The class's next packet is the next-packet field [28:18] of the head cell's link word,
  which the select takes in this cycle, so the next packet can start in cycle s+2.

Body cells
  The link word read with a cell gives the next cell's address. The link macro's output drives the address pins of
  all data and link macros in the next cycle, so the body cells follow at one per cycle. The same single-cycle loop
  carries the enqueue's bank choice and the write enables. For a stale packet that it took, the dequeue still reads
  the second cell in cycle s+1 and squashes it, because the check and that read fall in the same cycle. The read
  after a head does not wait for the head's end bit either, which would lengthen the loop, so after a one-cell
  packet it reads the cell that the link word names and squashes it. A chase that finds no room in the egress
  pauses, keeps the next cell in a resume register and goes on when room returns.

Forwarding
  When the dequeue starts a packet whose head-cell link word still waits in one of its bank's append entries, the
  bank forwards the appended packet into the next-packet field of the word that the dequeue reads, and drops the
  buffered write, because the cell leaves with this packet.

Freeing
  Each cell that the dequeue reads is freed in the cycle after its data arrives, without waiting for the egress
  transfer, because the egress places hold the data in flops. The head cell of a skipped packet is freed in the same
  way and credited. The squashed second cell of a stale packet is not freed. The dequeue hands the first body cell of
  a skipped packet to the reclaim as a body job when the packet is longer than one cell and either the packet is
  stale and the dequeue took it, or the walker took it and the dequeue found its reclaim-pending flag still set.
  Otherwise the skipped packet has no body, or its body is already with the reclaim, and only the head cell is freed.

Egress storage
  The egress register and a two-entry skid buffer form three places that are served in order. ``eg_ready`` drives
  their load enables and the count of cells held directly, through one buffer tree, so a cell is neither lost nor
  sent twice when ``eg_ready`` changes. The dequeue reads a cell, whether it starts a packet, chases a body or
  resumes, only when the cells held at the start of the cycle plus the cell whose read is in flight come to at most
  two. Every cell that is read therefore finds a place when its data arrives, and no cell is read twice. The count
  is a register, so this decision sees ``eg_ready`` one cycle late, and the third place absorbs that cycle.

  A start needs room as well, because a head is not known to be sent until its check. A skipped head takes no place,
  so while ``eg_ready`` is low the dequeue goes on skipping stale packets as long as a place is free.

  Only the egress register and the first place of the skid buffer hold cells that a verdict lets pass as they are
  (see the Queue Manager Interface, section Verdicts). While all three places are full the dequeue reads nothing, so
  the third place holds the latest cell of the packet being sent. When that packet is covered and this cell has not
  been cut yet, the cell is cut in the third place (end and abort set). If it is the packet's first cell, it is
  removed from the egress and credited instead. The rest of the packet, which the paused chase holds in its resume
  register, then goes to the reclaim as a body job.

Walker
------

Intake
  The verdict accepted in cycle h takes the lowest free verdict register, which is in intake in cycles h+1 and h+2.
  In cycle h+1 the walker reads the flow's entry, with top priority on that flow-table macro. If the enqueue's
  last-flow register holds an entry of the flow that is not yet written, the walker takes that entry instead. No
  packet is queued during the intake, so that entry does not change before the write. In cycle h+2 it writes
  the entry back with epoch + 1 and count 0, which empties the chain, and loads the verdict register with the old
  epoch and the old tail. If the old count was not 0, the walk joins the walk queue. Otherwise no walk is queued, and
  the verdict register is free again in cycle h+3.

Hop
  A walk starts from the old tail, and each hop takes two cycles.

  .. list-table::
     :header-rows: 1
     :widths: 15 85

     * - Cycle
       - Action
     * - t
       - Read descriptor[P].
     * - t+1
       - Compare the descriptor's flow and epoch with the verdict register, and read P's queued-head flag. If flow
         and epoch match, write the descriptor back with the tombstone set and clear the flag in the same cycle. A
         flag that the dequeue has already cleared stays clear. The test passes, and the walker takes P, when flow
         and epoch match and the flag was set.
     * - t+2
       - Set P's reclaim-pending flag if the walker took P and its length is 2 or more. Read
         descriptor[previous packet], taking the address from the macro's output, which is the old word returned by
         the write.

  The walk stops at the first failing test, or after a packet whose previous packet is itself. Cycle t+2 of the last
  hop still belongs to the walk, which sets the pending flag there, and its read is not used. During a walk the
  walker has top priority on the descriptor macro, so a hop does not wait. The walker always writes the tombstone as
  1, and no unit reads it.

Walks run one at a time from a queue of four, in the order in which their verdicts were accepted. Between two walks
the walker leaves the descriptor macro free for one cycle.

Reclaim
-------

The reclaim frees the cells that will not be sent. It reads one link word per cycle and serves two sources of work,
in this order:

1. A queue of four body jobs, each naming the first cell of a chain of cells to free. The dequeue adds the bodies of
   skipped packets and the rest of cut packets, and the enqueue adds dropped packets from their head cell. The
   dequeue starts a packet only while its job will fit. The reclaim accepts the enqueue's job only when its queue
   holds at most one job and the dequeue adds none in that cycle.
2. The reclaim-pending flags. The cell allocator registers the lowest flagged head cell each cycle. The reclaim
   requests a read of that head's link word and tests the head's flag in the same cycle. The test counts in the
   cycle in which the read is granted. The reclaim learns of the grant a cycle later, and its claim then clears the
   flag, one cycle after the test. Until then both readers of the flags (the dequeue's start and the reclaim's next
   test) take the claimed flag as clear. If the flag was set, the reclaim goes on with the first body cell that the
   link word names. If the flag was already clear, or the dequeue tests the same head in the cycle of the test, the
   body belongs to the dequeue and the reclaim drops the job. The reclaim never frees a head cell.

For each body cell the reclaim reads the cell's link word, frees the cell with a credit once the word has arrived,
and goes on to the next cell until the cell whose end bit is set. A read is granted only in a cycle in which the
bank's link macro has no dequeue read, no direct enqueue write and no link write waiting, and the reclaim holds its
request until it is granted. Each bank registers its grant, and the reclaim learns in the next cycle whether its read
was made, together with the word that the read returns, because the grant waits for the dequeue's read on the link
loop. It frees at most one cell per cycle.

A head's reclaim-pending flag is set only while the head cell is allocated, because the dequeue clears it when it
starts the packet and frees the head later. The reclaim reads a head's link word only in the cycle in which it tests
that flag, and it uses the word only when it wins the flag, so the word is always the packet's own. The walker does
not wait for the reclaim, because the flags can hold a job for every cell.

Table initializer
-----------------

After ``rst_n`` the table initializer writes all flow entries empty (epoch 0, count 0), one address per cycle in both
flow-table macros, which takes 2,048 cycles. ``in_ready`` and ``vd_ready`` stay low until it has finished.


Purge
=====

Coverage
--------

A verdict for flow F is presented in cycle p and accepted in cycle h. It covers the packets of F whose first cell was
accepted at or before cycle h, and no other packet. A covered packet is either not sent at all, or has started to
leave before the verdict could act and is then cut short if cells of it remain. The exact port rule, with its cycle
limits and the exception for cells that wait under backpressure, is given in the Queue Manager Interface, section
Verdicts.

Coverage registers
------------------

The presented register and the four verdict registers tell the dequeue which packets are covered. Together they
cover a verdict without a gap from the cycle after it is presented until its walk has finished.

.. list-table::
   :header-rows: 1
   :widths: 26 18 30 26

   * - Register
     - Compared by
     - Holds F in cycles
     - Loaded from
   * - presented
     - flow alone
     - c+1 for every cycle c in which ``vd_valid`` is high with ``vd_flow`` = F
     - the port, each cycle
   * - verdict register, in intake
     - flow alone
     - h+1 and h+2
     - the handshake
   * - verdict register, after the bump
     - flow and epoch
     - h+3 to T+3, where T is the cycle of the walk's last test
     - the walker's intake in h+2

A verdict whose old count was 0 keeps its verdict register only through the intake, because F then has no queued
packet of the old epoch. Otherwise the verdict register becomes free in cycle T+4. ``vd_ready`` is a flop, high in
the cycle after a cycle in which a verdict register is free and no verdict was accepted. So verdicts are accepted at
most every other cycle, and two intakes do not overlap.

Comparing by flow alone is exact. In the cycle after a presentation, and in the two cycles after the handshake,
each packet of F that is queued had its first cell accepted at or before the handshake.

A packet that both the walk and the dequeue reach is taken by whichever tests its queued-head flag first. If the
dequeue tests it first, the walk's test of it comes at least two cycles later, because the walk reads the descriptor
first. The dequeue checks the packet one cycle after its test, while the verdict register is valid, so the packet is
found stale, and the walk stops there.

A verdict register holds one of at most four outstanding epochs of a flow, and each walk takes all queued packets of
its epoch before its register is freed. A 4-bit epoch therefore does not wrap onto a packet that is still queued.

Doom in the enqueue
-------------------

Each cycle the enqueue compares the flow of each packet that it holds with the presented register alone. These are the
first cells in its ingress buffer and the packets in the packet record, the waiting slot, the descriptor stage, the
staging slot and the queue stage. A packet that matches is doomed, and a doom is never undone. It is not queued, its
remaining cells are discarded, and its written cells go to the reclaim. A packet that was already dropped for a
malformed or overlong cell is not doomed again.

A first cell is compared from the cycle after its acceptance. In its own acceptance cycle the presented register
still holds the verdicts presented in the cycle before, and a first cell accepted in cycle h+1 after a handshake in
cycle h is not covered. The presented register holds F in cycle h+1, so each packet of F that the enqueue holds then
and whose first cell was accepted at or before h is doomed in that cycle.

No packet is queued while a verdict register is in intake, so no packet of F is. The doom and the queuing of a packet
can fall in the same cycle before that. The order is free, because a packet that is queued before the walker's intake
read is part of the chain that the walk starts from, and the walk takes it.

The bump and the enqueue's copies
---------------------------------

The walker's write of the bumped entry in cycle h+2 has top priority on the flow-table macro. In that cycle every copy
of F's entry that the enqueue holds takes the written value. These are the last-flow register, the entries of the
packets in the packet record, the waiting slot, the descriptor stage, the staging slot and the queue stage, and the
entry that a first cell written in that cycle takes. When the packet in the descriptor stage is of F, the bump also
re-arms its descriptor write and its class choice. Its descriptor is then written again from the bumped entry (new
epoch, previous packet = its own head cell) before the packet can be queued, and the packet joins its ``in_class``
because the bumped chain is empty. This costs one descriptor write, and only when a bump meets a closing packet of its
own flow. A packet of F whose first cell arrives after the handshake therefore gets the new epoch and starts a new
chain, and it is sent.

Walk
----

Packets of one flow leave in order (see `Queuing order and class choice`_), so the packets of F that the dequeue has
taken are the older end of the chain. The walk starts at the newest packet and stops at the first packet that fails
its test, which is the first packet that has left, has been taken, or belongs to another flow or epoch because its
head cell has been used again. It therefore reaches all queued packets of the old epoch.

The walker and the dequeue never test a queued-head flag in the same cycle, because the dequeue does not start a
packet while the walker holds the descriptor macro, and the walker holds it for the whole walk. Whichever unit tests a
packet's flag first takes the packet. If the dequeue took it, the walker's test fails and the walk stops, and the
verdict register is still valid when the dequeue checks the packet, so the packet is found stale.

Cut
---

While a packet is being sent, the dequeue compares its flow and epoch with the coverage registers in each cycle. A
register keeps the result once it is set, so the packet stays covered after its verdict register has been freed,
for example while it waits for room in the egress. From the first cycle in which the packet is covered, the next
cell that the dequeue reads for it, in a chase or when a paused chase resumes, leaves with ``eg_end`` = 1 and
``eg_abort`` = 1 and carries its real data and byte count. The cell after it goes to the reclaim as a body job,
unless the cut cell was the packet's natural last cell. A cell that waits in the third egress place is cut there
instead (see `Dequeue`_, Egress storage).

PACKETS_PURGED counts each covered packet once, at one of these events.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Event
     - Per cycle
   * - enqueue
     - A doomed packet of which no cell was written is counted when its first cell is discarded. A doomed packet
       with written cells is counted when the reclaim accepts its job from the queue stage. A packet that was
       dropped as malformed or overlong is not counted.
     - up to 2
   * - walker
     - The walker takes the packet, counted in cycle t+2 of its hop.
     - up to 1
   * - dequeue
     - The dequeue skips a packet that it took as stale, or it cuts a packet in a chase, at a resume or in the third
       egress place.
     - up to 1

The events of one cycle, up to four, are added into one increment.


Credits
=======

The credit port returns one credit for each accepted ingress cell that will not be sent at the egress. A discarded
cell falls due in the cycle after it is discarded. A written cell falls due when it is freed without having been sent.
Credits that fall due in the same cycle (up to three, one from the enqueue's discards, one from the dequeue and one
from the reclaim's frees) are added in one register, which drives the credit port in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cells
     - Credited
   * - discarded at the ingress (malformed, overlong or doomed packets)
     - one cycle after the discard
   * - written cells of a dropped packet
     - as the reclaim frees each cell
   * - head cell of a skipped packet
     - when the dequeue frees it
   * - first cell removed from the third egress place
     - when it is removed
   * - body cells of a stale packet that the dequeue took
     - as the reclaim frees each cell
   * - body cells of a packet taken by the walker
     - as the reclaim frees each cell, whether the reclaim or the dequeue cleared the reclaim-pending flag
   * - head cell of a packet taken by the walker
     - when the dequeue passes it in its class queue
   * - remainder of a cut packet
     - as the reclaim frees each cell

At rest, cells accepted equal cells transferred at the egress plus credits returned.


Queuing order and class choice
==============================

A class queue is served in the order in which its packets were queued, and packets are queued in the order in which
they arrived. Between classes the dequeue serves strict priority, class 7 first, and chooses only at packet
boundaries.

A packet joins its chain's class when the flow entry's count is not 0 and the flow's queued flag is set. Otherwise
it joins its ``in_class``. The enqueue makes this choice in the cycle in which the packet leaves the descriptor stage,
from the flag of that cycle. A packet that leaves in the queuing cycle of an older packet of its flow joins that
packet's class, because that packet is then the chain's queued tail. A packet is never queued with the chain's class
after its chain's tail has left, with one exception that is harmless to the order: the tail can start to leave
between the choice and the queuing, and then the packet still follows it in its class queue.

The two kinds of flag keep the queued flag exact.

* The newest flag of a packet is set when it is queued. When the next packet of the flow is queued while this one is
  still queued, that packet takes the mark, so only the flow's newest queued packet carries it.
* The dequeue clears the flow's queued flag when it sends a packet that carries the mark, which is the flow's last
  queued packet.
* A packet that the walker takes, or that the dequeue skips because a verdict register covers it, leaves the queued
  flag set. Such a packet is covered by an accepted verdict whose bump sets the entry's count to 0, so the flag is not
  consulted again until the chain's next packet is queued and sets it anew.
* A packet that the dequeue skips because only the presented register covers it is treated like a sent packet, and
  the dequeue clears the flow's queued flag if the packet carries the mark. A presented verdict can be withdrawn
  before it is accepted and then makes no bump, so the entry keeps its count and class, and the flag must show that
  the flow has nothing queued.
* The flag is kept per flow, because a mark on a cell cannot name its flow (see `Flow flags`_).

Three meetings of the enqueue and the dequeue are settled in the cycle in which they meet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - The next packet of the flow is queued in the tail's start cycle s or in its check cycle s+1
     - The dequeue takes the tail's newest flag as clear and leaves the queued flag set, because the queued packet is
       now the newest.
   * - The dequeue clears the queued flag of a flow in the cycle in which the enqueue reads it
     - The read returns clear.
   * - The dequeue clears the queued flag after the class was chosen, before the packet is queued
     - The packet keeps the chosen class and leaves the old tail's newest flag alone, because that tail's cell may
       already belong to another packet.

So a flow's packets share one class while the flow has a packet queued, and packets of one flow leave in the order
in which they arrived. A flow changes class only when it has nothing queued, or when its tail is already being sent.
``eg_class`` reports the class that the packet was sent from, which can differ from its ``in_class``.


Macro access budget
===================

Each macro takes one access per cycle. The budget is taken for the worst flow mix rather than the average. That mix
is two-cell packets (the 64-byte minimum frame) at one cell per cycle each way, with successive packets of different
flows of the same flow[0] parity.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Macro
     - Enqueue
     - Dequeue
     - Walker and others
   * - Descriptor
     - 1 write per packet
     - 1 read per packet
     - 1 read and 1 write per hop
   * - Flow table (each)
     - 1 read per packet unless the flow repeats, 1 write per packet
     - none
     - 1 read and 1 write per verdict, and 2,048 initializer writes after ``rst_n``
   * - Data bank
     - 1 write per cell
     - 1 read per cell
     - none
   * - Link macro
     - 1 write per cell, 1 write per append
     - 1 read per cell
     - reclaim, 1 read per freed cell

In the worst mix one packet arrives and one leaves in each two cycles.

* The descriptor takes one write from the enqueue and one read from the dequeue, 2 accesses in 2 cycles.
* One flow-table macro takes a read (the flow differs from the last) and a write for each packet, 2 accesses in
  2 cycles. The other macro stays idle, and the dequeue does not read the flow table.
* The data banks take 2 writes and 2 reads in 2 cycles, spread over 8 banks, and not on one bank in one cycle.
* The link macros take 2 reads, 2 cell link writes and 1 append write in 2 cycles, spread over 8 macros. The reclaim
  uses the rest.

This fixes one access per descriptor and flow-table macro per cycle, with no slack, as the rate that the design must
sustain. Packets that arrive faster for a while, such as one-cell packets back to back into the ingress buffer, or a
cycle that the macro loses to a verdict's intake or a wait of the queue stage, leave the closing pipeline behind for
as long as the mix lasts, and a packet can then be queued later than eight cycles after its last cell. The select then
holds back lower classes (see `Dequeue`_, Select).

A one-cell packet needs a descriptor write and a descriptor read of its own, and the dequeue starts no packet in a
head's check cycle, so one-cell packets run at one packet per two cycles.

A walk takes the descriptor in each cycle, reading in one cycle and writing in the next. While a walk runs, the
dequeue starts no packet and the enqueue writes no descriptor, so no packet passes the descriptor stage. Packets
already leaving finish, packets past the descriptor stage can still be queued, and the ingress goes on until the
waiting slot and the packet record hold closed packets and the ingress buffer is full. A walk of n packets therefore
holds the packet boundaries for 2n cycles, and this is the contended case. A verdict's intake takes 2 cycles on one
flow-table macro.

.. list-table:: Fixed priorities, highest first
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Priority
   * - Descriptor
     - walker hop, enqueue descriptor write while the ingress buffer is full or six cycles after the packet's last
       cell, dequeue start read, enqueue descriptor write
   * - Flow table (each)
     - walker intake (read and write), table initializer, enqueue read repeated by the descriptor stage, the waiting
       slot or the record, enqueue write of the held entry while a packet waits to be queued, enqueue read of a first
       cell (with its write, or the record's first read of a packet that entered a held record), enqueue write of the
       held entry
   * - Data bank
     - dequeue read, enqueue write (the enqueue avoids the bank that the dequeue reads)
   * - Link macro
     - dequeue read, enqueue direct write of a last cell's own link word, the waiting link word, a new link word
       request, a waiting class append (first entry before second), reclaim read
   * - Queued-head flag
     - walker test and clear, dequeue test and clear, enqueue set. The walker and the dequeue each read the flag on
       their own address and share the clear, which they never use in the same cycle, because the dequeue does not
       start while the walker holds the descriptor. The enqueue's set is held for a cycle and has its own write, and
       a clear in the cycle in which the set is applied wins.
   * - Reclaim-pending flag
     - dequeue test and clear, reclaim test and clear. The reclaim's clear is applied a cycle after its test, and
       both readers take it as done until then.
   * - Queued flag of a flow
     - enqueue set (held for a cycle), dequeue clear
   * - Newest flag
     - set and clear by the enqueue's queuing (held for a cycle), on different cells. The dequeue only reads it.


Throughput
==========

Traffic counts as uncontended when all of these hold:

* no verdict intake or walk is in progress,
* ``eg_ready`` is high,
* the buffer has free cells and the egress has queued packets to send,
* all packets have two cells or more.

Any flow mix counts, including flows of the same parity and a single class.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Rate
     - Value
     - Derived from
   * - Ingress
     - 1 cell per cycle, 204.8 Gb/s
     - 256 bits at 800 MHz. The ingress buffer keeps ``in_ready`` high, two candidate banks avoid the dequeue's read,
       and the descriptor and flow-table accesses fit in 2 per 2 cycles.
   * - Egress
     - 1 cell per cycle, 204.8 Gb/s
     - Body cells follow the single-cycle link loop. The next packet's head is known from the head cell's link word
       one cycle after its start, so a two-cell packet can start in each second cycle. The descriptor read is made in
       the same cycle as the head read.
   * - One-cell packets
     - 1 packet per 2 cycles each way, 102.4 Gb/s, with ``in_ready`` never low in two cycles running
     - one descriptor write and one read per packet on a single-port macro. The egress can lose a cycle to the hold
       for a late packet (see `Dequeue`_, Select)
   * - Walk
     - 1 hop per 2 cycles
     - read and write of one descriptor per hop, top priority, and no wait for the reclaim

The workload run of the testbench prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Figure
     - Limit
     - Measurement
   * - ``FIGURE ingress_cells_per_cycle``
     - at least 1.0
     - cells accepted per cycle over a window of sustained uncontended traffic
   * - ``FIGURE egress_cells_per_cycle``
     - at least 1.0
     - cells transferred per cycle over the same window
   * - ``FIGURE walk_cycles_per_hop``
     - at most 2.0
     - WALK_CYCLES divided by WALK_HOPS, read over AHB after a walk of a long chain under traffic
   * - ``FIGURE verdict_cycles``
     - at most 4
     - as defined in the Queue Manager Interface, section Verdicts, with ``eg_ready`` held high

A packet whose link word waits a cycle for its bank can make its flow-table write meet the next packet's first
read, which is then repeated. The descriptor stage therefore writes the descriptor in the cycle in which a repeated
read returns, straight from the flow-table output, and otherwise from the registered entry a cycle later. The
dequeue never reads the descriptor in two cycles running, so one of the two cycles is free, and the ingress keeps
1 cell per cycle.


Fixed latencies
===============

Verdict
-------

A verdict takes effect at the dequeue within 4 cycles of reaching the port. The pipeline gives this bound with two
cycles to spare.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - p-1
     - The last covered packet that can pass its check is started.
   * - p
     - ``vd_valid`` is high with ``vd_flow`` = F, and the presented register samples it at the end of the cycle. The
       packet started in p-1 is checked, passes, and is loaded into the egress register at the end of the cycle. Its
       second cell is read.
   * - p+1
     - The presented register holds F. A packet started in cycle p is checked now and skipped. The packet being sent
       is found covered, and the cell read for it now is the cut cell. The packet started in p-1 has its first cell
       offered and, with ``eg_ready`` high, transferred.
   * - p+3
     - With ``eg_ready`` high, the cut cell is transferred.

So ``verdict_cycles`` is at most (p+1) - p + 1 = 2 when ``eg_ready`` is high.

Walk hop loop
-------------

The hop returns the descriptor macro's read data to the same macro's data pins in one cycle, and its old word to the
macro's address pins in the next cycle. Both paths run along the macro's pin edge, which is 166.6 um long.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Pins (from the macro's lower edge)
     - Length along the edge
   * - read data to write data
     - ``rd_out[i]`` at 0.05 to 67.6 um, ``wd_in[i]`` at 70.3 to 137.8 um
     - about 70 um for each bit
   * - previous packet to address
     - ``rd_out[10:0]`` at 0.05 to 17.8 um, ``addr_in[10:0]`` at 140.6 to 158.4 um
     - about 141 um for each bit

Each path has 1.25 ns less 37.5 ps of uncertainty, about 229 ps of macro access time (0.218 ns derated by 5%) and
50 ps of macro setup, which leaves about 930 ps for the test logic and the wire. The link-chase loop of the dequeue has
the same budget. These macro figures come from the kit's typical-only SRAM model and are estimates.

``eg_ready`` arrives 812 ps into the 1.25 ns cycle. After 37.5 ps of uncertainty and the flop setup, about 290 ps
remain for the buffer tree to the hold multiplexers of the three egress places and to the count of cells held.
``eg_ready`` reaches no clock-gate enable. A gate's enable must settle before the gate's own clock, which arrives
earlier than a register's, and with ``eg_ready`` on the enables of two gates repair stopped at -40.7 ps.


Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Reaches
   * - ``clk``
     - 800 MHz (1.25 ns)
     - all macros and all flops outside the AHB side
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - the AHB slave and the hclk half of the register bridge
   * - both, shift mode
     - 100 MHz (10 ns)
     - as above

The clocks are asynchronous. Register accesses cross by a toggle handshake through two-flop synchronizers, and the
request and the response are held stable until they are acknowledged. The crossing paths are bounded with
``set_max_delay -ignore_clock_latency`` of 1.25 ns and ``set_false_path -hold``, without clock groups. The bound
keeps the held data settled before the synchronized toggle can be seen.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on the test enable. Each counter has
its own gate, which is open while the clk reset is asserted so that the counter clears. The copy of each class tail's
head link word and the flow, old epoch and old tail of each verdict register sit behind gates that open only when
they are loaded, and they have no reset value. The three egress places sit behind one gate that is open while a cell
arrives from the banks or a place is full, both registered conditions. ``eg_ready`` arrives late in the cycle, so it
only steers the places' hold multiplexers behind that gate.

Clock tree
----------

The tree builder builds one register tree for each clock from its port, with 24 registers at most under a leaf buffer
and leaf clusters 50 um across at most. The SRAM clock pins and the clock gates' clock pins are taken off the clock
net before the tree is built, and each gated net gets a tree of its own from its gate. The builder would otherwise
put the SRAMs and the gates on a macro tree of their own, clocked well before the registers, and insert delay buffers
at the root to balance it.

Each SRAM clock pin and each clock gate then gets a tap buffer of its own (BUFx12f for an SRAM, BUFx4 for a gate),
and the buffer is tapped into its clock's register tree. The tap is chosen so that the mean arrival of the
registers behind it (for an SRAM, the clock pin itself) meets the mean arrival of the free registers. The arrival
at a candidate net is predicted as the net driver's arrival, plus the buffer's own delay as measured, plus an Elmore
estimate of the wire from that driver to the load (about 0.17 ps/um and 0.0017 ps/um2 on M5). The buffer is placed
beside the driver of the chosen net, so that the long wire to the load never loads the register tree. The choice is
measured and repeated up to four times, and a tap moves only when the prediction gains more than 8 ps.

Most registers on the ingress port paths are gated, so this choice also sets the port-register window (5% of the
period, 62.5 ps, around the mean arrival). The repair stage before detailed routing then trims each gated branch
with clock buffers ahead of its gate, where the gated registers' mean arrival still lies more than 12 ps before the
free registers' mean plus 10 ps.

Resets
------

``rst_n`` and ``hrst_n`` are active low and asynchronous at the pins. Each is synchronized into both domains by
two-flop reset synchronizers and used as a synchronous reset, because the kit's scan flops have no asynchronous
reset. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Clears
     - Keeps running
   * - ``rst_n`` alone
     - class queues, cell flags (all free), walker and verdict registers, enqueue, dequeue, reclaim, counters and
       MAX_CELLS, both halves of the register bridge, then the table initializer rewrites the flow table
     - the AHB slave, which answers with ERROR until the clk side is back
   * - ``hrst_n`` alone
     - the AHB slave and both halves of the register bridge
     - the queues, the counters and the clk-side ports
   * - both
     - everything above, each half of the bridge in its own domain
     - nothing

Either reset clears both halves of the bridge (toggles, synchronizers and held request), so a toggle pair is not left
unequal and no access is replayed. The hclk side answers with ERROR until it sees the clk side out of reset with equal
toggles. What each reset does at the ports is given in the Queue Manager Interface, section Resets.

Either reset must stay low for at least 10 ns, which is 4 hclk cycles and 8 clk cycles. The length is derived from
the slower clock:

* A two-flop reset synchronizer passes a change of its pin in 2 or 3 edges of its clock, and the flops take the
  synchronized reset at the next edge. The hclk logic is therefore cleared no later than 10 ns after the pin falls.
* After the pin rises, the synchronizer holds the reset for at least 2 more edges. A 10 ns pulse therefore resets the
  hclk logic on at least one edge and the clk logic on at least five.
* The hclk half of the bridge has cleared its request toggle by the time the pin rises. The clk half comes out of
  reset at least two clk edges later, so its synchronizers sample the cleared toggle and not a stale one. The clk half
  clears its acknowledge toggle within 5 ns, long before the hclk half comes out of reset.


Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``clk`` 800 MHz, ``hclk`` 400 MHz
   * - shift
     - 1
     - 1
     - both at 100 MHz

In ``test_mode`` each synchronized reset is taken directly from its pin, so the tester controls the resets. Scan is
full, in 8 chains. Chains 0 to 6 hold the clk flops and are balanced to within one flop, and chain 7 holds the hclk
flops. Synchronizer flops sit in the chain of their destination clock, and no chain ends on a synchronizer's first
stage. The RTL carries ``scan_in[7:0]`` and ``scan_out[7:0]`` with ``scan_out`` tied low, and the flow stitches the
chains after placement.


Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as tall as it is wide, sized for 52% utilization at the first placement. The
floorplan step first swaps every flop for its scan flop, so it sizes the outline from the netlist as it is placed.
It then adds up the cell and macro areas of that netlist, derives the outline from them and prints the starting
utilization. The figures below come from the synthesis of the present RTL at ``BANKS`` = 8, which gives 98,551
cells with 17,124 flops. The macro sizes are those of the kit's LEF views.

Synthesis maps every flop to a DFFHQN cell of 1.08 x 0.27 um, and its SDFH scan flop is 1.35 x 0.27 um, 0.0729 um2
larger. The 17,124 scan flops therefore add 1,248 um2, and the cells take 12,490 um2 as placed against 11,242 um2 as
synthesized.

.. list-table::
   :header-rows: 1
   :widths: 30 10 25 35

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.0
     - 8 x 2,793.0 = 22,344.0
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - 8 x 351.1 = 2,809.0
   * - ``fakeram7_2048x39``
     - 3
     - 20.33 x 166.6
     - 3 x 3,387.0 = 10,160.9
   * - total
     - 19
     -
     - 35,313.9

The core holds 12,490 + 35,314 = 47,804 um2 of cells and macros, so at 52% it needs 47,804 / 0.52 = 91,931 um2. The
taps and end caps that the floorplan adds are not counted.

The core sits inside a margin m = 2.16 um on each side. The die is 1.5 times as tall as it is wide when the core
height is 1.5 W + m for a core width W, because the die is then W + 2m wide and 1.5 (W + 2m) tall. W therefore
solves 1.5 x W x W + m x W = 91,931 um2, which gives W = 246.84 um and a core height of about 372.43 um. The width is
then rounded to the placement site (0.054 um), and the height to the nearest multiple of 2.16 um. That step is a whole
number of rows (0.270 um) and of the macro placement grid in y (0.048 um), and the margin has the same value, so the
core's edges lie on both grids.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Width
     - Height
   * - core
     - 246.834 um (4,571 sites)
     - 371.520 um (1,376 rows)
   * - die, with the 2.16 um margin
     - 251.154 um
     - 375.840 um

The core is 91,704 um2, and the cells and macros fill 47,804 / 91,704 = 52.1% of it (52.13%). Rounding the height
to the grid leaves the die 375.840 / 251.154 = 1.496 times as tall as wide, and the die area is 94,394 um2. The two
roundings can move the starting utilization by at most 0.52 x (0.027 / W + (1.08 + 1.5 x 0.027) / H) for a core of
W by H, which is 0.16 points at this size, and the floorplan check fails outside 52% by more than that. At 6 banks
the same derivation is applied to the areas of that netlist.

Macro arrangement
-----------------

The data flows west to east, and the arrangement follows it.

* The data macros stand in two rows of four along the south and north edges. Each row has two mirrored pairs, an MY
  macro beside an R0 macro, whose pin edges face a shared pin channel.
* The middle band carries the datapath, with the ingress registers at the west edge and the bank multiplexer and
  egress registers at the east edge.
* The three table macros stand upright in the west half of the middle band. The two flow-table macros face each
  other across the table logic, and the descriptor macro faces the walker in front of the link macros.
* The link macros stand in two columns of four, 19.6 um apart, which face each other across the dequeue just west of
  the mouth of the east pin channels, so the link-chase loop is short.

The macro pins sit on the left edge of an unflipped macro, so an MY macro has them on its right edge. The floorplan
chooses a data macro's orientation only to turn the pin edges of each pair toward their channel, so the north row
takes the same orientations as the south row, MY and R0. No macro is flipped about the horizontal axis or turned by
90 degrees. Each data macro has its address and control pins in the top 5 um of its pin edge (``addr_in`` at 79.4 to
80.5 um of 84.0 um). In the south row these pins face the middle band, and in the north row they lie at the north end
of the pin channels, about 80 um from the band. The floorplan takes the macros in the name order of their instances,
which gives the banks below.

.. list-table:: Macro placement (lower-left corner in die coordinates, about)
   :header-rows: 1
   :widths: 32 14 18 18 18

   * - Macros
     - Orientation
     - x (um)
     - y (um)
     - Pins face
   * - banks 6 and 0, data
     - MY
     - 2.2, 127.8
     - 2.2
     - the channel east of it
   * - banks 7 and 1, data
     - R0
     - 90.2, 215.9
     - 2.2
     - the channel west of it
   * - banks 2 and 4, data
     - MY
     - 2.2, 127.8
     - 291.6
     - the channel east of it
   * - banks 3 and 5, data
     - R0
     - 90.2, 215.9
     - 291.6
     - the channel west of it
   * - flow table 0
     - MY
     - 37.3
     - 105.6
     - table logic
   * - flow table 1
     - R0
     - 69.6
     - 105.6
     - table logic
   * - descriptor
     - MY
     - 94.3
     - 105.6
     - walker
   * - links of banks 6, 7, 0 and 1
     - MY
     - 122.6
     - 94.3, 143.4, 192.4, 241.5
     - dequeue
   * - links of banks 2, 3, 4 and 5
     - R0
     - 150.6
     - 94.3, 143.4, 192.4, 241.5
     - dequeue

Each macro has a halo of 2.16 um on its east and west sides and 1.08 um on its north and south sides, under which
the rows are cut. The middle band between the data rows is 289.44 - 84.0 = 205.44 um tall, and the 166.6 um table
macros stand at its middle. The pin channel between the pin edges of a data pair is about 54.8 um wide. Along each pin
edge, outside the halo, a soft blockage 4.32 um wide keeps ordinary cells out of the pin access. The macros are
placed on the placement site across and on the M4 tracks upward, so their pins meet the tracks.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - ingress, credits
     - 295
     - M4
   * - north
     - verdicts
     - 14
     - M5
   * - east
     - egress
     - 283
     - M4
   * - south
     - AHB-Lite (86), clocks, resets, ``scan_en``, ``test_mode``, scan ports (22)
     - 108
     - M5

Pins are placed in the order of the pin order file (flow/pin_order.txt), which lists each edge's ports and buses
from its south or west end, and the floorplan stops on a port that the file misses or puts on another edge. The west
and east pins lie along the middle band next to the ingress and egress registers, where 295 pins on M4 over 203 um
leave about 0.7 um per pin. The verdict pins lie above the walker. The south pins cross the south data row on M5,
which the macros do not block.

Power
-----

The power grid has its straps on M8 and M9 only, and no supply strap lies on M3 to M7, which carry the signals. The
standard-cell rails are on M1 and M2, along the rows. M9 runs upward, so it is the grid layer that crosses the rails
and the SRAMs' M4 supply pins, and stacks of vias tie them to it. M8 runs across and joins the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 18 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Connection
   * - M1, M2
     - across
     - 0.018
     - 0.54
     - rails of the rows
   * - M9
     - upward
     - 1.6
     - 8.64
     - the block supply pins, with a stack from M2 at each crossing of a rail of its net and from M4 at each
       crossing of an SRAM supply pin of its net
   * - M8
     - across
     - 0.144
     - 10.8
     - a V8 array at each crossing of an M9 strap of its net

The ``VDD`` and ``VSS`` straps on M9 stand 4.32 um apart, center to center. Each stack is held to two cuts across on
every via layer (V5 takes one), at a cut pitch of 0.114 um, which also keeps the V6, V7 and V8 cuts apart as the kit's
rules require. Its landing pads on M3 to M8 are therefore only 0.13 to 0.19 um wide. With their spacing, the stacks
under the two M9 straps of a pitch block 4% to 6% of the tracks of M3, M5 and M7, and short pieces of the M4 and M6
tracks over the rails. The pitch of 8.64 um leaves 7.04 um between two M9 straps of one net, less than the 8.36 um
width of a link macro, so both nets cross every SRAM. An M8 strap lies in the gap between two rails, since one over a
rail would block that rail's stacks to M9, and that gap limits it to 0.144 um. The M8 straps stop at the SRAMs.

The macros draw 8 x 4 mW + 3 x 2.5 mW + 8 x 1 mW = 47.5 mW. Static IR drop must stay within 3% per rail, which is
18.9 mV at 0.63 V. The block is signed off flat as one level, so this whole share belongs to it.


Kit update ECO
==============

The late kit update bans the weakest drive of every AOI, OAI and majority function in each Vt, and raises wire
capacitance by 10% on M1 to M3 and by 6% on M4 to M7. The frozen design is not rebuilt for it. An ECO turns the
frozen design's final routed database into one that holds no banned cell and meets the targets of this specification
at the new capacitance, with every macro, pin and the outline where they were.

``make kit_update`` writes the changed copy of the kit under ``kit_update/`` in the build folder: the extraction rules
and the layer RC with the new capacitance, the banned cells with their don't-use file, and a replacement for each
banned cell. A banned cell whose function keeps a stronger drive takes the weakest one that remains (AOI21xp33
becomes AOI21xp5). The 21 functions that have a single drive are rebuilt from two allowed cells of the same Vt, for
example OAI311 as an OR3 into a NAND3. The script finds these networks from the Liberty functions of the allowed
cells and checks the truth table of every network that it writes against the banned cell's own function.

``make eco_kit`` runs the stages below on a copy of ``final.odb`` and then prints the ECO's counts.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Stage
     - Script
     - Result under ``eco/``
   * - start
     - ``eco/kit_eco_start.tcl``
     - ``start.spef``, the frozen design extracted with the changed rules, and its timing
   * - replacement and repair
     - ``eco/kit_eco.tcl``
     - ``kit_eco_repair.odb``
   * - routing of the changed nets
     - ``eco/kit_eco_route.tcl``
     - ``kit_eco_route.odb``
   * - fill and layout stream
     - ``eco/kit_eco_finish.tcl``
     - ``final.odb``, ``final.def``, ``final.spef`` and ``final.gds``

Each rebuilt instance takes the network variant whose inner cell reads the inputs with the most setup slack, so that
its critical inputs stay one stage from the output. New and resized cells are legalized with every unchanged cell
locked. Slew, capacitance, setup and hold are then repaired with SS, TT and FF loaded. The repairs may resize only the
cells that the ECO has put in and add buffers, while every unchanged cell is kept as it is. The drivers of clock nets
whose register pins exceed the clock slew limit at TT are upsized. Unchanged nets keep their wires and their extracted
parasitics, changed nets are estimated with the new layer RC, and only the changed nets are routed again.

The ECO may change every banned instance and at most 3% of the frozen design's other instances. A cell that the ECO
adds to rebuild a banned instance is named ``kit_replace_<instance>_<n>`` and counts with that instance's change,
provided that the instance was banned in the frozen design and is gone from the ECO. Every other added, removed,
resized or moved instance counts against the 3%.

The ECO changes no function. Its sign-off configuration keeps the frozen design's synthesized netlist as the
reference, so sign-off's equivalence check compares the ECO's netlist with it register by register, and each rebuilt
cell lies inside the fan-in cone of a register that keeps its name. The configuration's ``[frozen]`` table keeps the
ports, pin shapes, pin order and outline. It does not keep the logic, which admits only sizes, buffers, inverter
pairs, cloned gates and swaps of like pins, nor the placement, because the rebuilt and resized cells move.
``eco/count_banned.tcl`` checks instead that no macro moved.


Protocol models
===============

The purge protocol was model-checked in Murphi before the RTL of the enqueue, dequeue and walker was written, and the
models have since been brought to the protocol as built, except for four later changes of the closing pipeline: the
waiting slot behind the packet record, the follow of an older packet of the flow in its queuing cycle, the staging
slot ahead of the queue stage, and the flow entry held in the last-flow register after the queuing, which the
walker's intake takes in place of the table's. They run
at the smallest sizes at which the requests collide.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Model
     - What it holds
     - Size
   * - messages
     - each unit as an agent whose steps are atomic messages, with the three enqueue stages and their entry hand-off,
       the link word requests and appends, the body jobs and the cell and flow flags
     - 2 flows, 2 classes, 3 cells, 3 packets, 2 verdicts, packets of 1 or 2 cells
   * - pipeline
     - one rule per clock cycle, with every table and register of the enqueue stages, bank ports, class queues,
       dequeue, reclaim and walker, and only the stalls and bypasses stated here
     - 2 flows on one flow-table macro, 2 classes, 4 cells in 2 banks, 3 packets, 2 verdicts, egress always open
   * - pipeline, backpressure
     - the pipeline model with the egress room as a free input each cycle
     - as above with 1 verdict

All three check that no cell is freed twice or while in use, that the flags sit only on the packets that own them,
that every link word and descriptor that a unit follows is its packet's own, that no uncovered packet is dropped or
cut, that packets of a flow leave in order and a flow keeps its queued flag while it has a packet queued, that freed
cells are credited unless sent, and that the buffer drains to rest when the traffic stops. The pipeline models also
check that no covered packet is loaded into the egress after cycle p + 2. In the last ``make model`` run, with 2
threads, the messages model passed after 6,896,387 states in 266 s, the pipeline model after 5,250,688 states in
206 s and its backpressure configuration after 4,431,416 states in 234 s.

The models leave out the egress places (so the cut in the third place), the ingress buffer, MAX_CELLS and malformed
packets, the table initializer, the resets, the registers and counters, and packets longer than two cells. The
pipeline models give the lowest cell free for a full cycle instead of the rotating candidates, and a one-cell packet's
link word names its own cell.

Decisions from the models
-------------------------

The models found two faults in the protocol as first drafted. Each led to a decision that this specification
states in full where the rule belongs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Found by
     - Decision
   * - A. A closing packet's descriptor was written from the flow entry before an epoch bump of its flow and kept
       the old epoch. An uncovered packet was then dropped as stale, or, after a second verdict, a covered packet
       was sent because the walk stopped at its old epoch.
     - The messages model.
     - A bump re-arms the closing packet's descriptor write and class choice (see `The bump and the enqueue's
       copies`_).
   * - B. The dequeue freed the head cell of a packet that the walker had taken before the reclaim read that head's
       link word. The cell was allocated again, and the reclaim followed the new owner's link word.
     - The messages model, and the pipeline model without its fix.
     - The reclaim-pending flags. The reclaim reads a head's link word only in the cycle in which it clears the
       head's flag, and the dequeue always frees the head (see `Reclaim`_).

Both fixes are now modelled as the RTL builds them, with the queued and newest flags, and the models pass. The
backpressure configuration is needed for the hand-off, because only a held dequeue reaches a taken head before the
reclaim claims it. The message model's first run of the present protocol sent a covered packet. A packet whose first
cell came after the handshake took the entry of an older packet of its flow that was dropped before the bump. In the
RTL the bump is written two cycles after the handshake, before such a first cell is written, and every copy of the
entry takes it, so the fault was the model's, and the model now orders the two the same way. The reclaim's
exclusion of a dequeue start that tests the same head in its claim cycle never decides a result, because the start
reads that head's link macro in that cycle and the claim's read is not granted then.
