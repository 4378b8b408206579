SMR interface
=============

This document gives what the packet processor, the PHY, the register ring and the tester see at
the SMR block's ports. How the block works inside is in the specification (SMR serial memory
requester). Every output comes straight from a flop, except ``scan_out``, which is driven by the
scan chains.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - a command is offered
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes the command offered in this cycle
   * - ``req_op``
     - in
     - 2
     - ``core_clk``
     - 0 read, 1 write, 2 counter add, 3 reserved
   * - ``req_tag``
     - in
     - 16
     - ``core_clk``
     - returned with the response
   * - ``req_addr``
     - in
     - 22
     - ``core_clk``
     - word address; the device bank is ``req_addr[3:0]``
   * - ``req_data``
     - in
     - 64
     - ``core_clk``
     - write data or addend
   * - ``resp_valid``
     - out
     - 1
     - ``core_clk``
     - a response is offered
   * - ``resp_ready``
     - in
     - 1
     - ``core_clk``
     - the processor takes the response offered in this cycle
   * - ``resp_tag``
     - out
     - 16
     - ``core_clk``
     - the command's tag
   * - ``resp_status``
     - out
     - 4
     - ``core_clk``
     - see Response status
   * - ``resp_data``
     - out
     - 64
     - ``core_clk``
     - the response slot's data field as received (read data, or the counter's value before
       the add); the device sends 0 there for writes and errors
   * - ``tx_data``
     - out
     - 128
     - ``core_clk``
     - one transmit beat; lane N is ``tx_data[32N+31:32N]``
   * - ``tx_valid``
     - out
     - 1
     - ``core_clk``
     - ``tx_data`` holds a beat for the PHY gearbox
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - recovered lane clocks, 800 MHz +/-200 ppm, asynchronous to every other clock
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 32
     - ``rx_clkN``
     - one lane word per lane clock cycle, with no valid
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring bytes to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 takes every functional reset straight from its pin (scan)
   * - ``scan_en``
     - in
     - 1
     - tester
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - tester
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - tester
     - scan chain outputs; 0 in the RTL, which has no chains

The block has one parameter, ``WINDOW`` (6 to 16, default 16), the number of queued commands that
the framer looks at. At the ports it changes only the throughput and the number of commands
taken while the link is disabled (Request port).

Request port
------------

A command is taken at a rising edge of ``core_clk`` where ``req_valid`` and ``req_ready`` are
both 1. ``req_ready`` is 1 whenever the request queue has room and the core is out of reset, and it
does not depend on ``req_valid`` in the same cycle. The queue holds 128 commands, and the
framer's window holds ``WINDOW`` more beside it, so with the link disabled the block takes
128 + ``WINDOW`` commands before ``req_ready`` falls (144 at 16, 134 at 6). The core reset passes a
synchronizer and two more flops, so it is asserted after the second ``core_clk`` edge that
follows the fall of ``core_rst_n`` and released after the fourth edge that follows its rise.
``req_ready``, ``resp_valid`` and ``tx_valid`` are 0 from that second edge until the reset is
released. ``req_ready`` is a flop, so it rises at the fifth edge after ``core_rst_n`` rises, and a
command offered in that cycle is taken at the sixth. The pacer starts again with the restart
exchange, and the first beat follows within about ten cycles of the release. While the link is disabled, commands are still
taken until the queue is full.

Tags are not checked. The processor keeps a tag unique among its outstanding commands if it wants
to tell their responses apart.

Response port
-------------

A response is taken at a rising edge where ``resp_valid`` and ``resp_ready`` are both 1.
``resp_valid`` stays 1, with tag, status and data unchanged, until it is taken. ``resp_ready``
may be held low for any time: the response queue then fills, later response frames are refused
and replayed by the device, and no response is lost or repeated.

While ``resp_ready`` is 1 and responses are queued, ``resp_valid`` stays 1 and one response is
taken in every cycle until the queue is empty.

.. list-table:: Response status
   :header-rows: 1
   :widths: 10 90

   * - status
     - meaning
   * - 0
     - done; ``resp_data`` is the word read, the counter's value before the add, or 0 for a write
   * - 1 to 7
     - the device's own error status, passed through; the device model used in verification
       answers 1, does nothing and returns data 0 for an address with ``req_addr[21:20]`` equal
       to 3
   * - 8
     - reserved op (``req_op`` 3); the command was never sent to the device
   * - 9
     - outcome unknown; the link was declared dead while draining, and the command may or may not
       have run

Each command taken gets exactly one response, except that a core reset discards every command
queued or outstanding, and these get none. With the response queue empty, a response appears on
the port within 7 core cycles of the lane-buffer read of its response frame.

Ordering
--------

Commands to the same bank (``req_addr[3:0]``) are executed and answered in the order they were
taken. Commands to the same address are in the same bank, so a read after a write to that address
returns the written word, and two counter adds to one address both count. Between different banks
the order of execution and of the responses is free: a younger command for another bank can be
answered before an older one. A counter add runs exactly once, even when its frame is replayed.

A command for a bank that is busy waits in the request queue, and the framer sends other banks'
commands past it. The block gives no priority between reads, writes and counter adds.

Transmit lanes
--------------

Each frame is sent as two beats, beat 0 (frame bits 127 to 0) and then beat 1 (bits 255 to 128),
each in a cycle with ``tx_valid`` at 1. The pacer sets ``tx_valid`` in 64 cycles of every 85 by
default (``PACE``), so the beats of one frame need not be in consecutive cycles. Every frame slot
carries a frame, idle when there is nothing else to send. ``tx_valid`` is 0 during a core reset.
``tx_data`` changes only with a beat: in a cycle with ``tx_valid`` at 0 it holds the last beat
sent, and it is 0 from a core reset until the first beat.
Frame formats are given in the specification, section Frames.

Receive lanes
-------------

Each lane delivers one 32-bit word in every cycle of its own recovered clock. The device sends
beat 0 and then beat 1 of each frame on every lane, and markers on all four lanes every
``MARKER_INTERVAL`` frames. The lanes may be skewed by up to 32 lane words (64 lane clock cycles)
against each other, and each lane's clock may be up to 200 ppm from the nominal 800 MHz. A lane
in reset is ignored until it comes out of reset and the lanes lock again.

Register ring
-------------

A ring packet is seven bytes, each in a ``ring_clk`` cycle with ``ring_in_valid`` at 1. A sender
may leave up to 7 invalid cycles between two bytes of one packet, and a node sends every packet on
7 consecutive cycles.

.. list-table:: Ring packet
   :header-rows: 1
   :widths: 12 30 58

   * - byte
     - request
     - response
   * - 0
     - hop count
     - 0
   * - 1
     - command: 0x01 read, 0x02 write
     - 0x80 plus the status
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, most significant byte first
     - read data, most significant byte first; 0 for writes and errors

A node forwards a request whose hop count is not 0 with the count decreased by one, and forwards
every response unchanged. It takes a request whose hop count is 0 and sends a response packet in
its place. A node is store-and-forward: a packet leaves, on consecutive cycles, after its last
byte has arrived. The ring master keeps at most one access outstanding, so forwarded packets and
responses never meet. A ring reset drops an access in progress, which then gets no response.

A node frames packets by their byte count, and 16 or more invalid cycles in a row end any
packet. A node that holds part of a packet at that point drops it, and takes the next valid byte
as the hop count of a new packet. This keeps the ring framed when one node is reset alone. A node
reset while it sends a packet cuts the packet short, and a node whose reset ends while a packet
arrives sees only the packet's tail. Either way the access gets no response.

The master frames what it receives by the same rule, and it keeps an access outstanding until
the response arrives or its response timeout expires, even when it knows that a reset has
dropped the access. A write that timed out may or may not have been done. The timeout counts
from the last byte of the request. A node sends byte 0 of a forwarded packet 4 cycles after it
takes the packet's byte 6, and byte 0 of its response at most 12 cycles after, while
``core_clk`` runs. On a ring of N nodes the response's last byte therefore reaches the master
at most 10 N + 8 cycles after the request's last byte, and every partial packet ends before
that. The timeout must be at least 10 N + 32 cycles, so that every node has dropped its partial
packet before the next request reaches it. For example, on a ring of four nodes the timeout is
at least 72 cycles. If node 1 is reset after it has sent bytes 0 to 2 of that request, node 2
drops the three bytes 16 cycles later, the master times out, and its next request is answered
as usual.

.. list-table:: Ring status
   :header-rows: 1
   :widths: 10 90

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - the core is in reset; nothing was read or written. During a core reset an unknown
       command gets status 4, and any other access status 1, whatever its address
   * - 2
     - no register at that address; a read returns 0
   * - 3
     - write refused: the register can change only while the link is disabled and idle, or the
       value is out of range
   * - 4
     - unknown command

Registers
---------

Registers are 32 bits wide and unused bits read 0. A counter is 16 bits, stops at 0xFFFF, and is
cleared by a write of any value. Registers marked *idle only* take a write only while
``CTRL.link_enable`` is 0 and no request frame is outstanding; any other write to them is refused
(status 3) and counted in ``LOCKED_WRITES``.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - read, write
     - 0x1
     - [0] ``link_enable``; a rising edge starts a restart exchange when no request frame is
       outstanding, and otherwise the link resumes. [1] ``counters_hold`` (release 2.1 as a metal-only change, in the RTL of record from release 3.0, reset 0);
       while 1, no counter at 0x10 to 0x1B counts
   * - 0x01
     - ``LATENCY``
     - idle only
     - 64
     - [7:0] device response latency in frame times, 16 to 206
   * - 0x02
     - ``LANE_ORDER``
     - idle only
     - 0xE4
     - [2L+1:2L] physical lane of logical lane L; must be a permutation. Applies to both
       directions: frame lane L is sent on ``tx_data`` lane ``LANE_ORDER[2L+1:2L]`` and read
       from that ``rx_dataN``
   * - 0x03
     - ``PACE``
     - idle only
     - 0x5540
     - [7:0] beats (64), [15:8] cycles (85); beats at most cycles, cycles not 0. A write keeps
       the pacer's accumulator, so for up to the old ``PACE.den`` cycles beats can come closer
       than the new ratio
   * - 0x04
     - ``MARKER_INTERVAL``
     - idle only
     - 1024
     - [15:0] frames between markers, 128 to 65535
   * - 0x05
     - ``STATUS``
     - read
     -
     - [0] link up: 1 from the answer of a restart exchange until the next exchange starts,
       also while disabled, draining or dead. [1] receive lanes locked, [2] restart exchange
       running, [3] draining, [4] link dead, until the answer of the next restart exchange.
       [11:8] lane in reset, undefined until the lane clock has run in reset. [23:16] request
       frames outstanding
   * - 0x10
     - ``CRC_ERRORS``
     - counter
     - 0
     - received frames with a CRC error, whatever their type field holds
   * - 0x11
     - ``SEQ_ERRORS``
     - counter
     - 0
     - later echoes and unknown types or codes
   * - 0x12
     - ``NAKS_SENT``
     - counter
     - 0
     - NAK frames sent, refusals included; counted when the NAK is decided, up to two slots
       before its frame leaves
   * - 0x13
     - ``NAKS_RECEIVED``
     - counter
     - 0
     - device NAKs received with a good CRC
   * - 0x14
     - ``REPLAYS``
     - counter
     - 0
     - replays started with at least one frame to resend; counted when the replay is decided,
       up to two slots before its first frame leaves
   * - 0x15
     - ``LOCKED_WRITES``
     - counter
     - 0
     - refused writes to idle-only registers
   * - 0x16
     - ``ALIGN_LOSSES``
     - counter
     - 0
     - losses of receive lock
   * - 0x17
     - ``RESP_TIMEOUTS``
     - counter
     - 0
     - expiries of the response timer, each one, the expiry that declares the link dead included
   * - 0x18 to 0x1B
     - ``LANE_OVERFLOWS0`` to ``3``
     - counter
     - 0
     - lane-buffer overflows of lane 0 to 3

``RESP_TIMEOUTS`` is new in release 1.2. In release 1.1 address 0x17 held no register (status 2),
and each response timeout was counted in ``SEQ_ERRORS``. A lane reset or a stalled device shows in
``RESP_TIMEOUTS``, while ``SEQ_ERRORS`` rises on frames that the link delivered out of order or
with a type or code that the block does not know. A duplicate k frames behind ``expected`` is
judged a later echo, counted and NAKed, when k is at least 256 minus the frames outstanding,
which at full load follows most response replays.

While draining, four response timeouts in a row with no response accepted declare the link
dead, and every outstanding command is answered with status 9. An expiry counts only with the
receive lanes locked, or once 16 of the block's markers have left since lock was lost, whether a
lane is in reset or not. A lane reset while draining that lasts at most 12 marker intervals
(about 32,600 core cycles at the default ``MARKER_INTERVAL`` of 1024, 4,080 at 128) therefore
loses no command. A lane held in reset, with its clock running or stopped, lanes that never
lock again and a reset that outlasts 16 marker intervals and four timeouts declare the link
dead within about 16 marker intervals and four timeouts of the loss of lock. A reset that ends
in between may be ridden out or declare the link dead (specification, Disabling the link).

``CTRL.counters_hold`` is new in release 2.1, as a metal-only change of the 2.0 layout, and is
part of the RTL of record from release 3.0 (the tall derivative), with the same cycle behaviour
as in 2.1 (table below). While it is 1, none of the twelve counters at 0x10
to 0x1B counts, and the events of those cycles are lost for good. A write to a counter still
clears it, and while the hold is set it clears to 0 even with an event in the same cycle. A write
of ``CTRL`` sets both bits at once, so software that only wants to hold or release the counters
writes ``link_enable`` back with its current value (a write of 0x3 holds them with the link
enabled). In release 2.0 and earlier bit 1 reads 0 and a write to it is ignored.

The cycle table of release 2.1 holds unchanged in release 3.0. A write of ``CTRL`` is applied in
the register file's access cycle, the core cycle in which a
counter write clears its counter, and the new ``counters_hold`` acts from the cycle after it. An
event in the access cycle itself is still judged by the old value:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - write of ``CTRL``
     - events counted
   * - ``counters_hold`` set to 1
     - the last one counted is in the write's own cycle; none from the next cycle on
   * - ``counters_hold`` cleared to 0
     - none up to and including the write's own cycle; the first one counted is in the next
       cycle
   * - ``counters_hold`` written with its current value
     - no change

A core reset clears ``counters_hold``, so counting starts again with the cycle after the reset
ends, as it does for the counters themselves.

A read of any other address returns 0 with status 2, and a write there is ignored with status 2.
A write to ``STATUS`` is refused (status 3) and not counted. A value check looks only at the
field's bits, and only the low 16 bits of the write data reach the core. A write refused because
the link is busy counts in ``LOCKED_WRITES`` even if its value is also out of range, and a write
refused for its value alone is not counted. Frames received during a restart exchange are not
counted.

Pin order
---------

Every signal pin has a fixed place, set by the floorplan script. The block stands in a column
of four abutted blocks beside the PHY on the chip's west die edge, with the packet processor to
the east. The lanes therefore enter from the west and the request and response ports from the
east, while the ring and the scan chains pass from block to block across the north and south
edges. The table gives the order of the pins along each edge, west and east from south to
north, north and south from west to east. Each row is one group, and the groups of an edge
follow each other in the order of the table. West and east pins are on M4 and north and south
pins on M5, each on a routing track of its layer and clear of the macros that stand at that
edge. The hand-off file ``doc/handoff/pin_order.csv`` lists every pin with its place in the
routed layout. ``make pin-order`` compares the layout and that file with this table, and ``make
lef-pins`` compares the abstract with it.

The west edge carries the lanes in the PHY's lane order, lane 0 at the south end, each lane in
the part of its 45.16 um slice that its lane buffer leaves free, with its pins 0.192 um apart.
The receive bits sit next to the lane buffer and the transmit bits beyond them, with the lane
clock and reset in the middle of the receive bits. The buffers of lanes 0 and 1 stand at the
south end of their slices and those of lanes 2 and 3 at the north end, so the two halves are
mirrored and the transmit bits of lanes 1 and 2 meet at mid-height. ``tx_valid`` and
``core_clk`` stand there, 0.96 um apart. The east edge holds all 197 of its pins in the 46 um
between the queue pairs, 0.192 um apart: the response port in the south part, the request port
in the north part and the five shared inputs between them, 0.96 um apart.

Only the pins that pass down the column stand on the north and south edges, 0.768 um apart.
Every ``ring_out`` and ``scan_out`` pin on the south edge stands at the x of its ``ring_in`` or
``scan_in`` partner on the north edge, so that it meets the partner pin of the block below
across the abutted edge. For example, ``scan_out[4]`` of block 0 drives ``scan_in[4]`` of
block 1. The lane chains (0 to 3) pass between the lane buffers and the replay banks, and the
core chains, the ring chain and the ring east of the replay banks.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - edge
     - group
     - pins in order
   * - west
     - lane 0
     - ``rx_data0[0]`` to ``rx_data0[15]``, ``rx_clk0``, ``rx_rst_n0``, ``rx_data0[16]`` to
       ``rx_data0[31]``, ``tx_data[0]`` to ``tx_data[31]``
   * - west
     - lane 1
     - ``rx_data1[0]`` to ``rx_data1[15]``, ``rx_clk1``, ``rx_rst_n1``, ``rx_data1[16]`` to
       ``rx_data1[31]``, ``tx_data[32]`` to ``tx_data[63]``
   * - west
     - core clock
     - ``tx_valid``, ``core_clk``
   * - west
     - lane 2
     - ``tx_data[64]`` to ``tx_data[95]``, ``rx_data2[0]`` to ``rx_data2[15]``, ``rx_clk2``,
       ``rx_rst_n2``, ``rx_data2[16]`` to ``rx_data2[31]``
   * - west
     - lane 3
     - ``tx_data[96]`` to ``tx_data[127]``, ``rx_data3[0]`` to ``rx_data3[15]``, ``rx_clk3``,
       ``rx_rst_n3``, ``rx_data3[16]`` to ``rx_data3[31]``
   * - east
     - response
     - ``resp_valid``, ``resp_ready``, ``resp_tag[0]`` to ``resp_tag[15]``, ``resp_status[0]``
       to ``resp_status[3]``, ``resp_data[0]`` to ``resp_data[63]``
   * - east
     - shared inputs
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``ring_clk``, ``ring_rst_n``
   * - east
     - request
     - ``req_valid``, ``req_ready``, ``req_op[0]`` to ``req_op[1]``, ``req_tag[0]`` to
       ``req_tag[15]``, ``req_addr[0]`` to ``req_addr[21]``, ``req_data[0]`` to ``req_data[63]``
   * - north
     - lane chains
     - ``scan_in[0]`` to ``scan_in[3]``
   * - north
     - core and ring
     - ``scan_in[4]`` to ``scan_in[15]``, ``ring_in_valid``, ``ring_in_data[0]`` to
       ``ring_in_data[7]``
   * - south
     - lane chains
     - ``scan_out[0]`` to ``scan_out[3]``
   * - south
     - core and ring
     - ``scan_out[4]`` to ``scan_out[15]``, ``ring_out_valid``, ``ring_out_data[0]`` to
       ``ring_out_data[7]``

Base block (release 2.x)
~~~~~~~~~~~~~~~~~~~~~~~~

The base block of release 2.x, whose pins are those of release 1.1, has a 2:1 outline with the
PHY to its south and the packet processor to its north. Its pins follow the order below, which
the checks of this release do not use. South and north pins are on M5 and west and east pins
on M4.

The south edge carries the lanes in the PHY's lane order, lane 0 at the west end, each lane
centred on its slice of the floorplan with its pins 0.24 um apart. A lane's transmit bits sit
next to its replay bank and its receive bits next to its lane buffer, with the lane clock and
reset in the middle of the receive bits. Lanes 0 and 1 have the replay bank at the west end of
their slice and lanes 2 and 3 at the east end, so the transmit and receive groups swap places
between the two halves. ``tx_valid`` and ``core_clk`` stand between lanes 1 and 2. On the north
edge the request pins are centred over the request queue and the response pins over the
response queue, 0.288 um apart, and they leave 1.5 um clear on each side of a macro's pin edge.
The ring pins (0.288 um apart) and the core reset and test
pins (0.96 um apart) start 3 um above the replay banks on the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - edge
     - group
     - pins in order
   * - south
     - lane 0
     - ``tx_data[0]`` to ``tx_data[31]``, ``rx_data0[0]`` to ``rx_data0[15]``, ``rx_clk0``,
       ``rx_rst_n0``, ``rx_data0[16]`` to ``rx_data0[31]``
   * - south
     - lane 1
     - ``tx_data[32]`` to ``tx_data[63]``, ``rx_data1[0]`` to ``rx_data1[15]``, ``rx_clk1``,
       ``rx_rst_n1``, ``rx_data1[16]`` to ``rx_data1[31]``
   * - south
     - core clock
     - ``tx_valid``, ``core_clk``
   * - south
     - lane 2
     - ``rx_data2[0]`` to ``rx_data2[15]``, ``rx_clk2``, ``rx_rst_n2``, ``rx_data2[16]`` to
       ``rx_data2[31]``, ``tx_data[64]`` to ``tx_data[95]``
   * - south
     - lane 3
     - ``rx_data3[0]`` to ``rx_data3[15]``, ``rx_clk3``, ``rx_rst_n3``, ``rx_data3[16]`` to
       ``rx_data3[31]``, ``tx_data[96]`` to ``tx_data[127]``
   * - north
     - request
     - ``req_valid``, ``req_ready``, ``req_op[0]`` to ``req_op[1]``, ``req_tag[0]`` to
       ``req_tag[15]``, ``req_addr[0]`` to ``req_addr[21]``, ``req_data[0]`` to ``req_data[63]``
   * - north
     - response
     - ``resp_valid``, ``resp_ready``, ``resp_tag[0]`` to ``resp_tag[15]``, ``resp_status[0]``
       to ``resp_status[3]``, ``resp_data[0]`` to ``resp_data[63]``
   * - west
     - ring
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[7]``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[7]``
   * - east
     - reset and test
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``

Where requests meet
-------------------

- A ring write to an idle-only register while frames are in flight is refused rather than applied
  late, so a setting never changes under an outstanding frame.
- A clearing write and a counted event in the same cycle leave the counter at 1, so no event is
  lost. With ``CTRL.counters_hold`` at 1 the event is not counted, and the write leaves 0. A read in the same cycle as an event may return the count before or after it.
- A ring access during a core reset gets status 1, or 4 for an unknown command, and changes
  nothing.
- A request taken in the same cycle as ``CTRL.link_enable`` falls stays queued until the link is
  enabled again.
- A response accepted in the cycle of a response-timer expiry is delivered. Whether that expiry
  is counted, or declares the link dead, is free, and every command is still answered once.
