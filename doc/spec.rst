SMR serial memory requester
===========================

The SMR block connects one packet-processor pipeline to a serial-attached counter and table
memory. It takes read, write and counter-add commands on a valid/ready port, packs two of them
into each 256-bit link frame and sends the frames over four 32-bit transmit lanes. The device
answers every request frame with a response frame on four receive lanes, each with its own
recovered clock. We deskew the lanes on alignment markers, check the CRC, match the response
to its request through the in-flight table and return data, tag and status on the response
port. Both directions use go-back-N replay, so a frame lost or damaged on the link costs time
but never a command.

The chip has four copies of the block. Each is flat, in ASAP7, with 14 SRAM macros and about
18,600 standard cells (see Planned size). The core clock is 1.0625 GHz. The signal ports and
registers are specified in the interface document (SMR interface); this document explains how
the block works and derives its sizes and margins.

Data flow
---------

A command enters the request queue, a 128-entry FIFO in two 128x64 register files, and moves
into a window of the oldest ``WINDOW`` commands, held in flip-flops in age order. In every
frame slot the framer picks slot 0 as the oldest command in the window and slot 1 as the oldest
command whose bank (``req_addr[3:0]``) differs from slot 0's. That command is the oldest of its
own bank, so commands to one bank, and therefore to one address, leave in the order they came.
The framer adds a sequence number and the CRC, writes the frame into the replay buffer and the
slots' tag, op and address into the in-flight table, and hands the frame to the transmit
serializer.

On the receive side each lane writes its words into its own two-clock elastic buffer on its
recovered clock. The aligner reads all four buffers at marker-aligned offsets, removes markers
and delivers 256-bit frames in logical lane order. The receive check looks up the in-flight
entry by the frame's own echo field, checks the CRC and the sequence, and writes the two
responses into the response queue, which drives the response port.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 50 18

   * - unit
     - instance
     - function
     - macros
   * - ``smr_reset_sync``
     - ``u_rst``
     - six reset synchronizers, each followed by two plain flops, test bypass
     -
   * - ``smr_lane``
     - ``u_lane0`` to ``u_lane3``
     - lane write side on ``rx_clkN``, elastic buffer, Gray pointer crossings, core read side
     - one 64x64 register file each
   * - ``smr_rx_align``
     - ``u_align``
     - deskew search and lock, four-lane pop, lane-order map, marker removal
     -
   * - ``smr_rx_check``
     - ``u_rxchk``
     - CRC and sequence check, receive go-back-N, response timeout, NAK requests, responses
     -
   * - ``smr_inflight``
     - ``u_inflight``
     - tag, op and address of both slots of each outstanding frame, indexed by sequence
     - two 256x64 RAMs
   * - ``smr_req_queue``
     - ``u_reqq``
     - request port, 128-entry FIFO, ``WINDOW``-entry window
     - two 128x64 register files
   * - ``smr_framer``
     - ``u_framer``
     - pick, sequence numbers, credits, pacer, markers, restart, NAK frames, CRC, replay control
     -
   * - ``smr_replay``
     - ``u_replay``
     - the last 256 request frames, bank N holding physical lane N
     - four 256x64 RAMs
   * - ``smr_tx``
     - ``u_tx``
     - beat serializer and the output flops of ``tx_data`` and ``tx_valid``
     -
   * - ``smr_resp_queue``
     - ``u_respq``
     - 128-entry response FIFO with a flow-through bypass, response port
     - two 128x64 register files
   * - ``smr_regs``
     - ``u_regs``
     - configuration, status and error counters
     -
   * - ``smr_ring_node``
     - ``u_ring``
     - register ring node on ``ring_clk``, toggle handshake to ``smr_regs``
     -

Every SRAM sits behind a wrapper (``smr_sram_rf64``, ``smr_sram_rf128``, ``smr_sram_ram256``),
every clock gate behind ``smr_clock_gate`` and every synchronizer behind ``smr_sync``. The
macros' Verilog models in ``macros/`` are the project's own, because the kit's models are stubs
or have other ports than the LEF and Liberty views.

Frames
------

A frame is 256 bits. Beat 0 is bits 127 to 0 and beat 1 is bits 255 to 128, and lane N carries
bits 32N+31 to 32N of each beat. The two words that one frame puts on one lane therefore form
one 64-bit word of that lane's elastic buffer, with beat 0 in bits 31 to 0. We call such a
64-bit word a lane word, and lane skew is counted in lane words (one lane word is one frame
time, 2.5 ns).

Bits 255 to 240 hold the CRC-16 over bits 239 to 0 (polynomial 0x1021, initial value 0xFFFF,
no reflection, no final inversion, bit 239 first). It equals CRC-16/CCITT-FALSE over the 30
bytes from bits 239 to 232 down to bits 7 to 0. Bits 239 to 236 hold the frame type.

.. list-table:: Frame types
   :header-rows: 1
   :widths: 10 16 20 54

   * - type
     - name
     - sent by
     - fields below the type
   * - 0
     - idle
     - both
     - all zero
   * - 1
     - request
     - SMR
     - sequence [235:228], slot 1 [177:89], slot 0 [88:0]
   * - 2
     - response
     - device
     - echo [235:228], slot 1 [137:69], slot 0 [68:0]
   * - 3
     - link control
     - both
     - code [227:224] (1 NAK, 2 restart, 3 restart answer), NAK sequence [223:216]

Any other type, or another link-control code, makes a bad frame. From the device, a request
frame (type 1) is a bad frame, and a restart frame (code 2) is ignored. Unused bits are sent as
0 and ignored on receipt, though the CRC covers them.

.. list-table:: Slot fields (bit offsets within the slot)
   :header-rows: 1

   * - frame
     - valid
     - op or status
     - address
     - data
   * - request slot (89 bits)
     - [88]
     - op [87:86]
     - [85:64]
     - [63:0]
   * - response slot (69 bits)
     - [68]
     - status [67:64]
     -
     - [63:0]

A response slot answers the request slot with the same index, and its valid bit repeats the
request slot's. ``resp_data`` is the response slot's data field as received, and the device
sends 0 there for writes and errors. A command with op 3 (reserved) takes a slot but goes out
with valid 0, so the device never sees it, and the receive check answers it with status 8 when
that frame's response is accepted. This keeps the reserved op in order with the rest of its
frame. A reserved op's slot carries its op, address and data with valid 0, and an empty slot is
all zero.

An alignment marker is not a frame and has no CRC. It puts the word 0x5A0FC3A5 in beat 0 and
0xA5F0F03C in beat 1 of every lane, so its lane word is 0xA5F0F03C5A0FC3A5. Its type nibble
would be 0xF, so a marker can never pass as a frame. Markers go out on all four lanes in the
same frame slot, once every ``MARKER_INTERVAL`` frames (1024 by default).

Link protocol
-------------

Pacing
~~~~~~

The link carries 400 million frames a second each way, which is one frame per 2.656 core
cycles. The pacer marks beats with ``tx_valid`` by a rate accumulator: every cycle it adds
``PACE.num`` (64), and when the sum reaches ``PACE.den`` (85) it subtracts the denominator and
sends a beat. That gives 64 beats in every 85 cycles, or 800 million beats a second. Two beats
make a frame slot, and every frame slot carries a frame. In each slot the framer sends, in this
order of priority: a marker when the interval is due, a restart frame during a restart exchange,
a pending NAK, the next replayed frame, a new request frame, or else an idle frame. The framer
decides each slot's frame up to two slots ahead, so a setting or event reaches the frames up to
two slots later.

Sequence numbers and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only request frames carry a sequence number and are kept for replay. ``next_seq`` is the
sequence of the next new request frame and ``expected`` is that of the oldest unanswered one,
which is also the echo we expect next. Both are 8 bits and start at 0 after a restart. The
number outstanding is ``next_seq - expected`` modulo 256, and it never exceeds 255, because the
sequence has 8 bits and the replay buffer holds 256 frames. An echo is outstanding if it lies
in that range. A request frame is retired when its response frame is accepted.

The device answers request frame S with a response frame that echoes S exactly ``LATENCY``
frame times after S left the block. ``LATENCY`` is a register (16 to 206).

Receiving responses
~~~~~~~~~~~~~~~~~~~

Every frame that the aligner delivers is judged in arrival order:

- A response with a good CRC whose echo equals ``expected`` is accepted if the response queue
  has at least two free entries. Its responses enter the queue, slot 0 first, and ``expected``
  advances.
- If the queue has fewer than two free entries, the frame is refused. We treat it like a bad
  frame but count no error, and the device's replay carries the back-pressure. A refused frame
  sends a NAK also in the drop state, which continues. No queue space is reserved when a request
  is sent, so the full 255-frame window stays usable.
- A response whose echo is not outstanding is a duplicate from an earlier replay. It is dropped
  without a NAK or a count. A duplicate k frames behind ``expected`` is judged a later echo,
  counted and NAKed, when k is at least 256 minus the frames outstanding, which at full load
  follows most response replays.
- A frame with a CRC error, an unknown type or link-control code, or a response whose echo is
  outstanding but later than ``expected``, is bad. We count it, send a NAK naming ``expected``
  and drop response frames until that echo arrives. In the drop state later echoes are dropped
  without a count. CRC errors and unknown types or codes are still counted, without a NAK.
- NAK causes that come before the pending NAK has gone out give one NAK frame, which names the
  latest expected echo and counts once.
- Link-control frames are processed in every state, including while responses are dropped. A
  device NAK naming S makes the framer replay S up to the newest frame sent, if S is
  outstanding and is not the frame that follows the copies of a replay started within the last
  255 slots (Sending and replay). A NAK naming ``next_seq``, or any sequence not outstanding,
  has nothing to replay.

Every non-marker frame received, whatever its type and even with a CRC error, returns one
device-rate credit (see below).

Sending and replay
~~~~~~~~~~~~~~~~~~

The device follows the same rules for our request frames. It executes a request frame only when
its sequence is the one it expects, so a replayed frame that it already executed is dropped
there and a counter add never runs twice. On any other request frame, or a bad one, it sends a
NAK naming the sequence it expects, once, and drops request frames until that one arrives.

A replay of frames that the device already holds, after a damaged idle frame or a response
timeout, draws one device NAK at the first copy. It names the first frame sent after the copies,
which follows them in order and is executed. The framer therefore ignores, for 255 slots after a
replay starts, a device NAK that names the frame following that replay's copies. The round trip
is shorter than 255 slots, so the NAK always arrives within them. Such a replay costs one device
NAK and no further replay, and never an extra execution. Replaying on it would resend only
copies, which would draw the next such NAK. A loss of that one frame within the 255 slots draws
no replay on the device's NAK and is recovered by the response timer. A request frame lost at
any other time is replayed on the device's NAK, with no timeout.

A replay from S sends S, S+1 and so on up to ``next_seq`` minus 1 again, bit for bit as they
first left, and then new frames continue. A new replay request during a replay restarts it from
its own start. The replay buffer holds frame S at address S, with bank N holding physical lane
N's two words, so a replayed frame goes to lane N's pins without a crossbar.

Response timeout
~~~~~~~~~~~~~~~~

A timer counts frame slots while any request frame is outstanding. It restarts when a response
is accepted, when a request frame is sent with none outstanding, when we send a NAK and when a
replay starts. When it reaches ``LATENCY`` + 48, we count a response timeout in
``RESP_TIMEOUTS``, send a NAK naming ``expected`` (again, if one is already outstanding), and the
framer replays our request frames from ``expected``. The timer then starts again. The timeout's
NAK starts the drop state, as a bad frame's does. Release 1.1 counted each expiry in ``SEQ_ERRORS`` instead, together with late echoes and unknown types or
codes. Release 1.2 gives the expiries a counter of their own, because a timeout points at a slow
or stalled device and the other two at a link that corrupts frames, and software answers the two
differently (it resets the device in the first case and retrains the lanes in the second).

The timer is never held while our NAK is outstanding. A NAK has no sequence number and is not
replayed, so if our NAK is lost and the device's NAK in answer is lost too, only the timer can
recover the link, and each expiry resends the NAK and the requests. A lane reset is the common
case: deskew can take two marker intervals, about 2,000 frames, and the first NAK's replay is
lost before the lanes lock again. The replay from ``expected`` also recovers a request frame or
a device NAK lost on the link.

Device-rate credits
~~~~~~~~~~~~~~~~~~~

The device's clock can be 200 ppm slower than the rate at which we pace frames, so request
frames are matched to the device's rate. A credit counter starts at 8 after a restart,
saturates at 8, gains one for every non-marker frame received and loses one for every new
request frame sent. A paced slot without a credit carries an idle frame. Replays, NAKs, idle
and restart frames use no credit.

Because the device sends frames continuously, idle ones included, the credits refill at its
frame rate, so line rate holds while the device's backlog of our request frames stays at 8
frames or fewer. A larger starting value would not limit the rate at all: credits would fall only
by the clock difference (one in 5,000 frames), and the backlog would grow past the timeout
margin long before they ran out.

Restart exchange
~~~~~~~~~~~~~~~~

After a core reset the link starts with a restart exchange. We send a burst of four markers,
then a restart frame, and markers at the interval as usual. Every restart exchange, also one
that ``CTRL.link_enable`` starts, begins with the burst of four markers. No request and no NAK
is sent before the device answers. Every frame received before the answer is dropped without a count.
The answer sets both sequences to 0 and the credits to 8, and the device clears its response
history when it takes the restart frame.

Only one restart frame is outstanding at a time. If no answer arrives within 256 frame slots,
which is longer than any round trip (``LATENCY`` + 48 is at most 254), another restart frame is
sent, so a corrupted or lost restart frame is simply repeated. An answer ends the exchange only
while a restart frame is outstanding. A restart frame already decided when the answer arrives
still goes out, and its answer is ignored. A core reset clears the timer, and the first restart
frame of the new exchange goes out right after the burst.

The limit of one is needed because an answer can still be in flight across a core reset. With
two restart frames outstanding, the device can answer the second one after the reset, and the
new exchange would take that answer for its own. The device would then execute the old request
0, which was sent after the first answer and so travels behind the second restart frame, and its
response would be accepted for the new request 0. With one restart frame outstanding, no request
can follow an unanswered one, so an early answer never lets an old request through.

Disabling the link
~~~~~~~~~~~~~~~~~~

When ``CTRL.link_enable`` falls, no new request frame is sent, and queued commands stay in the
request queue. Outstanding frames complete as usual, with NAKs, replays and timeouts, and
``STATUS.draining`` is 1 until none is outstanding. ``LATENCY``, ``LANE_ORDER``, ``PACE`` and
``MARKER_INTERVAL`` can only be written while the link is disabled and nothing is outstanding, so
a change never meets frames in flight.

When ``CTRL.link_enable`` rises again with no request frame outstanding, a restart exchange
runs before any new request is sent. If frames are still outstanding, the link simply resumes
with its current sequences, and their responses are matched as usual. No setting can have
changed in between, because the idle-only registers refuse writes while frames are outstanding.
A restart at that point would reset both sequences, and the outstanding commands would never
get a response.

If four response timeouts in a row expire with no response accepted while draining, the link is
dead. An expiry counts toward the four only while ``CTRL.link_enable`` is 0 and either the
receive lanes are locked or 16 of our markers have left since lock was lost, whether a lane is
in reset or not. After a lane reset, lock returns within two marker intervals and about 40
frames of the release (Lanes and deskew), and no response can arrive before, so expiries in that
time say nothing about the device. An expiry that does not count leaves the count as it is. The
count starts again when a response is accepted, when the link is enabled and when a restart
exchange is answered.

The 16th marker leaves at least 15 intervals after lock was lost, and this sets the bound
between a lane reset that is ridden out and a dead link:

- A lane reset while draining that lasts at most 12 marker intervals loses no command (12,288
  frames or about 32,600 core cycles at the default ``MARKER_INTERVAL`` of 1024, and 1,536
  frames or about 4,080 cycles at 128). The lanes lock again before the count can start, the
  timeout's NAK makes the device replay, and every command gets its own result.
- A lane held in reset for good, with its clock running or stopped, a lane reset that
  outlasts 16 marker intervals and four timeouts and lanes that never lock again all declare
  the link dead. The expiries count from the 16th marker on, so the link is dead within about
  16 marker intervals and four timeouts (4 x (``LATENCY`` + 48) slots) of the loss of lock,
  and draining always ends. A reset that ends between those two points may still be ridden
  out.

Once the link is dead, every outstanding command is answered, in order, with status 9 (outcome unknown) and data
0, using the tag, op and address read back from the in-flight table. The flush reads one
in-flight entry every second cycle and writes its responses, one a cycle, while the response
queue has room, and nothing is left outstanding when it ends. While the link is dead, responses
are dropped and no NAK or replay is sent. CRC errors, unknown types or codes and device NAKs are
still counted. ``STATUS.link_dead`` stays 1 until the answer of the next restart exchange, and a
rising ``CTRL.link_enable`` after a dead link always starts a restart exchange. An exchange that
starts while the flush runs takes no answer before the flush ends, so its restart frame can be
repeated 256 slots later.

Holding the counters
~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds ``CTRL.counters_hold`` (bit 1, reset 0). While it is 1, none of the twelve error
counters counts, so software can read a consistent set of counts or keep a known fault from
filling them. The events of those cycles are lost, not deferred. The hold acts on each event
before both its uses, the clear and the increment: a clearing write while the hold is set leaves
0 even with an event in the same cycle, where an unheld one leaves 1. The new value applies from
the core cycle after the access that writes ``CTRL``, so an event in the write's own cycle is
judged by the old value (SMR interface, section Registers). The bit changes nothing else: no
port, no other register, and while it is 0 every event is counted in the same cycle as in
release 2.0.

Release 2.1 added the bit as a metal-only change of the 2.0 layout in its spare cells, with the
change as a patch beside the 2.0 RTL. From release 3.0 the bit is part of the RTL of record, and
the tall derivative (release 3.0) lays it out as ordinary logic. Its behaviour, cycle by cycle, is
that of release 2.1.

Receive path
------------

Lanes and deskew
~~~~~~~~~~~~~~~~

Each lane's write side registers the incoming word and packs two words into a lane word. The
packing phase comes from the marker's beat-0 word, but only while the core is searching for
alignment: a synchronized search flag from the core enables it, and once the lanes are locked
the phase is held. Without that hold, a table entry equal to the marker word would shift the
lane's phase in mid-frame, and every replay of that response would shift it again. Once locked,
a marker-valued lane word on fewer than four lanes is data.

A search starts after a core reset, while any lane is in reset, after a lane overflow and after
a loss of lock. All four read sides restart at their synchronized write pointers, and each lane
is popped alone until its head word is a marker. Once one lane holds a marker, the others must
reach theirs within 32 lane words plus 8 for the synchronizer lag, or the search starts again
from the write pointers. Then the four lanes are popped together, one word each, only when all
four hold a word, and lock is confirmed at the next marker on all four lanes. Lock is lost on a
lane overflow, a lane reset, or when no four-lane marker arrives within twice the marker interval
plus 64 frames. A loss of lock sends no NAK, and the response timer recovers the frames lost.

A search can start just after a marker, so finding the first marker takes up to one interval,
and confirming takes one more, plus the skew. Lock therefore comes within two marker intervals
plus about 40 frames (two intervals plus 34 frames was the longest seen). ``MARKER_INTERVAL`` is
at least 128, because with 32 words of skew and an interval of 64 two lanes can pair markers one
interval apart and still confirm.

Response pipeline
~~~~~~~~~~~~~~~~~

The in-flight lookup is addressed by the frame's own echo field as soon as the frame leaves the
lane buffers. Frames can leave two cycles apart, so an address taken from ``expected``, which moves
only when the frame ahead is accepted, would give a frame its predecessor's tags. The sequence
check instead compares the frame's echo with ``expected`` forwarded from the frame ahead.

.. list-table:: Response path, in core cycles from the lane-buffer read
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - the four lane buffers are read
   * - 1
     - lane words leave the macros and pass the lane-order map; the echo field addresses the
       in-flight table; the frame is captured
   * - 2
     - CRC and sequence check, while the in-flight word is read
   * - 3
     - accept decision registered; slot 0 written to the response queue
   * - 4
     - slot 0 on the response port through the bypass; slot 1 written
   * - 5
     - slot 1 on the response port

With the response queue empty, both results are on the port by cycle 5 against the 7-cycle
bound, which leaves one cycle for wire pipelining. The response queue holds an output
register and a skid register ahead of its two register files, whose reads take a cycle. A
response written while nothing older is stored goes to the output register, or to the skid
register when one response is ahead of it there, so a queued response is on the port in the
cycle after the one before it is taken. An assertion in the design checks every
accepted frame against the bound. It does not assume the table above: the aligner stamps each
frame with the core cycle of its lane-buffer read, the stamp moves with the frame through every
receive stage into the response queue write, and the check subtracts it from the cycle in which
the result reaches the port. A stage added anywhere on that path therefore shows in the count,
and each run ends with a line that gives the largest cycle seen for each slot (4 and 5).
``make latency-negative`` adds one receive stage to a copy of the RTL and requires both figures
one cycle later. Another assertion checks and that the lookup address equals the echo of
every accepted frame. A lane-buffer read can follow the previous one two cycles later at the
earliest, so the single-port in-flight table serves one lookup every second cycle, and the
framer's write waits a cycle when it meets a lookup.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

One frame per 2.656 core cycles with two commands gives 753 commands per 1000 cycles. Markers
take one slot in 1024, which leaves 752.3. The target of 740 therefore needs 98.4% of the frame
slots to carry two commands. The workload run measures the figure with uniform banks.

Window floor
~~~~~~~~~~~~

A second slot fails only when every other command in the window shares slot 0's bank. With
uniform banks and k other candidates, that happens with probability (1/16)^k. The window loses
two entries per frame and refills one entry per cycle from the FIFO, so at one pick every 2.656
cycles it holds at least ``WINDOW`` minus 2 old entries plus the refills. At ``WINDOW`` 4 a pick
can see only two refilled candidates, the second slot stays empty about one time in 16 and the
figure falls to between 731 and 744, against 740. From ``WINDOW`` 6 on, at least three
candidates remain and the loss is below 1 in 4,000, so 6 is the floor whatever the cell count
says.

Lane buffers
~~~~~~~~~~~~

During a search the leading lane holds its marker while the others catch up, so it gathers up to
32 lane words of skew, plus 8 for the synchronizer lag and the pop turnaround. Locked, the core
pops one lane word every 2.656 cycles at most every second cycle, so each buffer holds the skew
plus a few words. Forty-four words fit in the 64-word buffer with 20 to spare. At plus or minus
200 ppm between a lane and the device's rate no slip is needed, because the buffers are read at
the rate they are written.

Timeout margin
~~~~~~~~~~~~~~

A response leaves the device ``LATENCY`` frame times after its request left us. At our pins
the slowest lane can be 32 lane words late, the lane write side and the pointer synchronizer
add about one frame, the receive pipeline adds three cycles (about one frame), and the device's
backlog of our request frames adds at most 8 frames, which the credits bound. That sums to
``LATENCY`` + 42 frame times against the timeout of ``LATENCY`` + 48, a margin of 6 frames.
``LATENCY`` + 48 must stay below 255, so ``LATENCY`` is at most 206.

Planned size
~~~~~~~~~~~~

The plan estimated 48,000 cells. The first synthesis of the whole design gave 13,395 cells at
``WINDOW`` 6 and 18,416 at ``WINDOW`` 16 (buffers and ties not counted), with about 1,000 cells for
every four window entries. No allowed window comes near the estimate, so ``WINDOW`` is 16, the
largest allowed, and the planned size is corrected to about 18,600 cells. Nothing was added to
reach a size. The measurements are in the synthesis run record (runs, First synthesis).

Outline
~~~~~~~

The macros cover 6,273 um2 by their layout views (four 64x64 at 8.36 by 28 um, four 128x64 at
8.36 by 33.6 um and six 256x64 at 16.72 by 42 um). The standard cells of the netlist frozen at
RTL freeze take 2,850 um2. At 56% starting utilization the core needs (2,850 + 6,273) / 0.56 =
16,291 um2. A 2:1 rectangle of that area is 90.3 um high, which is 334 rows of 0.27 um, or
90.18 um. The width is then 16,291 / 90.18 = 180.65 um, which is 3,345 sites of 0.054 um, or
180.63 um. A margin of 2.16 um, a multiple of both the row height and the M4 pitch, keeps the
macros' M4 pins on track, so the die is 184.95 by 94.50 um (17,478 um2).

These figures are fixed in the floorplan script. The floorplan stage reports the starting
utilization of the netlist that it places, and the floorplan check holds the die and core to
the figures above and the utilization to 56% within one point.

RTL freeze
~~~~~~~~~~

The RTL is frozen with ``WINDOW`` 16 at 18,636 standard cells (18,654 with buffers and ties),
and the outline is frozen with it: a core of 180.63 by 90.18 um and a die of 184.95 by 94.50 um,
from 56% starting utilization at 2:1. A later RTL change needs a reason from a report, a review
or a failing test.

Three changes have followed, each with its reason in the review table (Design review, D1,
D8 and D9): the ring's 16-cycle framing rule, the port reset clearing ``tx_data``, and the
restart answer remembered only while its restart frame is outstanding. With them synthesis
gives 18,576 standard cells (18,594 with buffers and ties), which the frozen core holds at
56.0% starting utilization.

Resets
------

Each clock domain has its own reset pin and synchronizer, and each can be reset alone. The
synchronizer asserts asynchronously and releases synchronously, and two plain flops follow it,
so the functional reset of the domain is synchronous on both edges. Without them an assertion
just before a clock edge would reach the functional flops at different times, and a port such as
``resp_valid`` could show partly cleared state for a cycle.

The functional reset rises after the second clock edge that follows the pin's fall, and falls
after the fourth edge that follows its rise. The flops behind ``req_ready``, ``resp_valid``,
``tx_valid`` and ``ring_out_valid`` take a port reset that rises one cycle earlier and falls with
the functional reset, so no port offers or takes a transfer in a cycle in which the logic behind
it is in reset.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rx_rst_nN``
     - Lane N's write side clears its pointer and stops writing. The core sees a synchronized
       lane-in-reset flag, loses lock and holds a deskew search until the lane is out of reset.
       The flag is a lane-clock flop set by the lane's synchronous reset, so the lane reset,
       and with it the flag and ``STATUS[11:8]``, acts only once the lane clock has run for a
       few cycles in reset. Until then the bit is undefined.
       Frames lost meanwhile come back through our NAK or timeout and the device's replay, so no
       command is lost while the link is enabled. While draining, a reset of at most 12
       marker intervals loses none, and a longer one can declare the link dead (Disabling the
       link).
   * - ``core_rst_n``
     - All core state goes, with queued and outstanding commands, which get no response, and
       the registers return to their reset values. ``req_ready``, ``resp_valid`` and
       ``tx_valid`` stay 0 during reset. After release the read sides restart at the
       synchronized write pointers, the lanes deskew, and the restart exchange runs before any
       request is sent.
   * - ``ring_rst_n``
     - The ring node clears, an access in progress is dropped, and ``ring_out_valid`` stays 0
       during reset. Core registers keep their values. While the core is in reset, the node
       answers accesses addressed to it with status 1 (core in reset). A node reset while a
       packet passes through it cuts that packet short at the next node, and a reset that
       ends while a packet arrives leaves the node the packet's tail. A node drops such a
       partial packet after 16 invalid cycles in a row (SMR interface, section Register ring), so every
       node is framed again for the next access and each node can be reset alone.

Each side of the register handshake sees the other's reset through a synchronized flag. On its
own reset a side reloads its toggle from the other side's synchronized toggle, so no access runs
twice and none runs by accident. In the first cycle after its reset ends, a port may take a
transfer.

Clocks and test
---------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period in ``func``
     - drives
   * - ``core_clk``
     - 0.941 ns (1.0625 GHz); 0.800 ns in the 1,250 MHz grade
     - every core flop, the lane buffers' read clocks, both clocks of the queues, every 256x64
       RAM, the transmit flops
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.2497 ns (800 MHz + 200 ppm); 1.0623 ns in the 1,250 MHz grade
     - lane N's write side, its buffer's write clock, its half of the pointer crossing
   * - ``ring_clk``
     - 4.0 ns
     - the ring node

In ``shift`` all six clock pins carry the 10 ns tester clock. Insertion delay is at most 350 ps
and skew at most 80 ps in every domain at every corner.

Speed grades
~~~~~~~~~~~~

The chip's faster bin runs the core at 1.25 GHz and the link 20/17 faster, so a frame still
takes 2.66 core cycles and every figure counted in cycles (throughput, latency, ``LATENCY``, the
timers) keeps its meaning. From release 2.0 one layout serves both grades: it is built for the
1,250 MHz grade and signed off against each grade's limits, in the same outline, pins and pin
order. The constraints take the grade from the variable ``SMR_GRADE`` (``constraints/grades.sdc``),
which has no default.

.. list-table:: Grades
   :header-rows: 1

   * - item
     - 1,250 MHz grade (``1250``)
     - standard grade (``standard``)
   * - ``core_clk``
     - 0.800 ns
     - 0.941 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.0623 ns (941.18 MHz + 200 ppm)
     - 1.2497 ns
   * - receive input delay against the ``rx_clkN`` pin
     - 0 to 425 ps
     - 0 to 500 ps
   * - transmit output delay
     - 0 to 400 ps
     - 0 to 470 ps
   * - north inputs (and resets and test inputs), north outputs
     - 0 to 325 ps, 0 to 360 ps
     - 0 to 380 ps, 0 to 425 ps
   * - macro power assumed by the drop check
     - 3.6 mW a 256x64 RAM, 2.4 mW a register file
     - 3 mW, 2 mW

Each port keeps its share of the period. The ring (4.0 ns, five core cycles in the faster
grade against 4.25), scan shift, uncertainty, derates, drivers and loads are the same in both.
The testbench's lane clocks follow its core clock at 85/64, so each grade runs the bench and
the power workload at its own clocks. At 0.800 ns the budgets of the grade are 24 ps of setup
at SS after routing (3%), 40 ps of placed setup before the tree (5%), a 40 ps window for the
port registers, 3,900 um2 of standard cells, which allow 58% utilization at the floorplan in the
frozen outline, 13.5 mW of standard-cell power at the workload and 1,850 hold buffers.

The ``core_clk`` and ``ring_clk`` trees are built by the tree builder. Each lane's ``rx_clkN``
tree is built by script in two levels, because receive data is timed from the ``rx_clkN`` pin
with a hold of 0 and every picosecond of insertion at the capture registers costs hold delay
at SS. A buffer at the pin feeds one buffer for the 32 capture registers (``word``), one for the
rest of the write side, one for any synchronizer stage placed far from the slice, and the
clock gate of ``beat0_word`` with one buffer behind it. The capture registers stand at the
receive pins. Their clock still arrives about 90 ps after the pin at SS, so each receive input
needs that much data delay. From release 2.0 it gets it from two of the kit's largest delay
cells (HB4xp67, about 70 ps each at SS) placed before the general hold repair, where the repair
alone had put about six buffers a bit.

The SRAM clock pins hang on the register tree of their domain, not on a separate macro tree.
Each has its own buffer on the net one level above a leaf near the macro, sized so that the
macro is clocked about 45 ps ahead of the mean arrival at its domain's registers at SS (about
25 ps at FF). Before the tree, placement and its timing give each macro clock pin that lead as
clock latency (``flow/sram_lead.tcl``), so that paths into and out of the macros are judged as
the tree will clock them. Repair after the tree resizes branches, so a macro can end nearer the mean (two
of the 14 in release 1.1, by 9 and 18 ps). An SRAM input holds 50 ps after the clock, 55 ps with the derate of its
typical-only view, which is more than a flop's clock-to-output at FF, so with the macros on
the mean each of their inputs needed two or three hold buffers. The early clock costs the
paths into the macros 45 ps of setup at SS and gives the same to the paths out of them, where
the worst path of release 1.0 started (lane buffer read data to the in-flight address).

Functional flops reset synchronously, because ASAP7's scan flops have no reset pin. Only the
first two flops of each reset synchronizer have an asynchronous clear, and they are the only
flops left out of scan. With ``test_mode`` at 1 each functional reset comes straight from its
pin. Every other flop becomes a scan flop after the floorplan and is stitched by placement into
16 chains, each within one domain: four lane chains, one ring chain and eleven core chains. No
chain ends on a synchronizer's first stage. After the clock tree each chain keeps its flops but
is stitched again in the order of their clock arrival, latest first, leaf by leaf and by place
within a leaf. Each shift then passes from a flop to one clocked no later, so shift hold is met
by the flop's clock-to-output and no lockup latch is needed inside the block. In the column
of the tall derivative a chain continues into the next block, so there a lockup latch stands
ahead of each ``scan_out`` (Floorplan and power, Tall derivative). Clock gates are ASAP7 ICG
cells behind ``smr_clock_gate`` with the test enable on ``scan_en``. In ``shift``, ``scan_en``
and ``test_mode`` are 1 by case analysis, and in ``func`` both are 0.

Crossings
---------

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 40 30 30

   * - crossing
     - scheme
     - bound
   * - Gray write pointers (four 7-bit buses, ``rx_clkN`` to ``core_clk``) and Gray read
       pointers (four back)
     - two-flop synchronizer; source flop and both stages in the lane slice
     - 600 ps from source flop to first stage, bits within 150 ps, at SS and FF
   * - lane-buffer data
     - inside the macro, read only behind the synchronized write pointer
     - none outside the macro
   * - lane overflow and lane-in-reset flags, search flag (core to lane)
     - two-flop synchronizer
     - 600 ps
   * - core-in-reset and ring-in-reset flags, ring request and acknowledge toggles
     - two-flop synchronizer
     - 600 ps
   * - ring address, write data, read data and status
     - held stable from toggle to acknowledge, taken after the synchronized toggle
     - one destination period
   * - reset pins
     - one synchronizer per domain
     -

The constraints bound every crossing with a maximum delay that ignores clock latency and a false
path for hold. There are no clock groups. No combinational path crosses a domain boundary.

Floorplan and power
-------------------

The die of the base block (releases 2.0 and 2.1) is a rectangle of about 2:1. The south band holds the four lane slices, west to east in
PHY lane order. Each slice has its elastic buffer and its replay bank standing on the south edge
with their pins towards the slice's logic, and contains its write side, its ``rx_clkN`` tree, its
pointer synchronizers, its ``tx_data`` output flops and its pins. The capture registers of
``rx_dataN`` stand within 16 um of the receive pins, beside the ``rx_clkN`` pin buffer. The centre band holds the
receive datapath (aligner, CRC, check) and the framer. On the north edge the request-queue
macros sit west at the request pins, the response-queue macros east at the response pins and the
in-flight table in the middle, between the framer and the receive check. The ring node is at the
west pins, and the reset, test and scan pins are on the east edge. A channel between macros is at
least 14 um wide, because a shorter row beside a macro gets no tap cell, or it is closed by
abutting the pinless backs of two macros. Channels carry soft blockages.

Signals and clocks use M1 to M7. M8 and M9 carry power only, as the top mesh under the bumps.
Pins are on M5 on the north and south edges and on M4 on the east and west edges. We assume the
chip's bumps on a 50 um grid for each rail, VDD and VSS staggered, each a 16 um pad on M9, and the
drop analysis feeds each rail at points spread across each pad, never from all straps. The drop
budget is 3% per rail, with 3 mW for each 256x64 RAM and 2 mW for each 128x64 or 64x64 register
file. The strap pitch is set by the drop analysis at the floorplan stage.

Tall derivative (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tall derivative lays out the same function, with ``CTRL.counters_hold`` in the RTL of
record, for a chip that stands four blocks in a column beside its PHY on the west die edge,
with the packet processor east of the column. The blocks abut north to south. The lanes
therefore enter from the west and the request and response ports from the east, while the
ring and the scan chains pass from block to block across the north and south edges.

The outline keeps the base's area in a slot of 1:2. The core is 1,670 sites of 0.054 um
(90.18 um) wide and 669 rows of 0.27 um (180.63 um) tall, which is the base's core turned on
its side, and the base's 2.16 um margin makes the die 94.50 by 184.95 um (17,478 um2).
Counted as for the base, the netlist fills 56.2% of the core at the floorplan and about 60%
after placement (run ``release-3.0``).

The core is divided into four lane slices of 45.16 um along the west edge, lane 0 at the
south. Each slice has its lane buffer on the west core edge with its pins facing east, and
contains its write side, its ``rx_clkN`` tree, its pointer synchronizers and its ``tx_data``
flops beside those pins. The other macros stand as follows (x in core coordinates).

.. list-table:: Macros of the tall derivative
   :header-rows: 1
   :widths: 24 46 14 16

   * - macros
     - place
     - orientation
     - pin edge
   * - lane buffers 0 and 1
     - west core edge, south end of their slices
     - R180
     - east
   * - lane buffers 2 and 3
     - west core edge, north end of their slices
     - MY
     - east
   * - replay banks 0 and 1
     - back to back on the south core edge, x about 27.2 to 60.6 um
     - MX, R180
     - west, east
   * - replay banks 2 and 3
     - back to back on the north core edge, x about 27.2 to 60.6 um
     - R0, MY
     - west, east
   * - in-flight table, slots 0 and 1
     - back to back at mid-height, east face at about 71.6 um
     - R0, MY
     - west, east
   * - response queue
     - one above the other in the south-east corner
     - MX
     - west
   * - request queue
     - one above the other in the north-east corner
     - R0
     - west

The orientations turn the read data of every lane buffer towards mid-height, where the frame
assembly and the receive check stand just east of the lane slices, and where the pins of
lanes 1 and 2 meet with ``core_clk``. A replay bank is 42 um tall, so four banks with their
channels do not fit in one column of 180.63 um. They stand as two back-to-back pairs against
the south and north edges, one pin channel east of the lane buffers, and each pair also turns
its read data towards mid-height. The band of about 96.6 um between the pairs holds the
receive datapath, the framer and the in-flight pair, which stands between the receive check
(west) and the framer (east). The queue pairs leave 46.2 um of the east edge between them
(180.63 um less four macros of 33.6 um) for the port pins and the five shared inputs.

Lane read data reaches the frame assembly along the lane column, between the lane buffers and
the replay pairs, so no lane's read data crosses a replay pair. In the base, the M6 overflow
stood where lane read data crossed a replay bank. The main flows now cross the die east to
west on M4 and M6, and the gather of the four lanes runs north to south on M3, M5 and M7.

A macro's pin edge needs rows in front of it for the write side, the hold buffers at the SRAM
inputs and the pin escapes. Rows are cut 2.16 um around every macro, and the tap stage removes
any row piece shorter than 14 um, because it would get no tap cell. A pin edge that faces
another macro or the core edge therefore needs at least 14 + 2 x 2.16 = 18.32 um. A 14 um
channel, which is enough between two macro backs, keeps only 9.68 um of row in front of a pin
edge, and the tap stage removes it. The floorplan leaves 18.82 um, because the track snap of
the macro pins can move two facing pin edges towards each other by up to one M5 pitch each,
and places are snapped down to whole sites. The replay pairs then span x 27.2 um (the 8.36 um
lane buffer plus 18.82 um) to 60.6 um (two banks of 16.72 um). The east pin edge of the
in-flight pair faces the core edge between the queue pairs, so it must stand at or west of
90.18 - 18.32 = 71.86 um, and it stands at about 71.6 um. The floorplan logs the row area and
the share of each pin edge that has rows in front of it, and stops below 90%. The floorplan
check repeats the test on the placed layout.

Every signal pin has its place in the interface (SMR interface, section Pin order), with
west and east pins on M4 and north and south pins on M5. Only the pins passed down the column
stand on the north and south edges, because a pin there without a partner in the next block
could not be reached. Each ``ring_out`` and ``scan_out`` pin on the south edge stands at the x
of its ``ring_in`` or ``scan_in`` partner on the north edge. ``ring_clk``, ``ring_rst_n``,
``core_rst_n``, ``test_mode`` and ``scan_en`` therefore stand on the east edge, between the
response and request ports.

``core_clk`` enters at mid-height on the west edge, because it still launches ``tx_data`` and
``tx_valid`` into the PHY gearbox, and its tree spans the whole die. The ``rx_clkN`` trees keep
the base's two levels with two changes. The pin buffer of each lane stands at the core edge
beside the lane's clock pin, where the base placed it on the core's south edge below the pin.
Synchronizer stages placed far from their slice get one buffer for each group of nearby
stages, because a single buffer for stages at both ends of the block gave 61 ps of clock slew
at TT.

In the column, chain N of block k continues into chain N of block k+1 across the abutted edge,
with no wire or cell between. The lane chains of neighbouring blocks shift on ``rx_clkN`` pins
that the chip drives through different paths, and each block times its scan ports with a
minimum delay of 0 against its own clock. Any clock skew between two blocks would therefore come
straight off shift hold. Each ``scan_out`` is driven from the chain's last flop through three
cells:

- a lockup latch (``DLLx1``) on the last flop's clock net, open while the clock is low, which
  holds the last bit until half a cycle after the rising edge,
- an AND2 with ``scan_en``, so that ``scan_out`` is 0 in func, as the RTL ties it, and no path
  from a latch meets the functional output budget,
- a ``BUFx2`` port buffer, as on every other output.

The next block takes the bit on its own rising edge, so a skew of up to nearly half a shift
cycle between the two blocks' clocks, in either direction, is absorbed. The latch adds no bit,
and the chains keep the base's domains and sizes. The stitch runs from north to south, since
``scan_in`` stands on the north edge and ``scan_out`` on the south edge. After the tree the
chains are stitched again in the order of clock arrival, with the latch kept last and moved
onto the leaf of the new last flop. The hand-off describes the chains in a DEF scan view
(Hand-off views).

The power grid is the base's, with M1 and M2 rails, straps on M5, M6 and M7 and the M8 and M9
mesh at a 5.4 um pitch for each rail, plus two additions. The die is 94.5 um wide, so the VSS
bumps over its east edge cover only the margin, where the core's straps do not reach, and the
queue macros on that edge drew VSS from bumps about 38 um further west. A core ring on M8 and
M9 in the margin now puts metal of each rail under those bumps. Its wires are 0.6 um wide and
0.5 um apart, 0.1 um from the core, and its outer edge stays 0.36 um inside the die edge to
keep its spacing from the next block's ring across the abutment. The core's M8 and M9 straps
run out to the ring. The current of each macro also rose to M6 through only a few M5 to M6
vias, so M6 at a 2.7 um pitch and M7 at a 5.4 um pitch run over every macro, twice the core's
density. At the floorplan estimate, the two additions took the worst VSS drop from 4.8% to
2.4% (run ``layout-3.0-c``, run record "Release 3.0: the tall derivative").

The drop analysis keeps the base's assumed bumps. Each rail has a 16 um pad on M9 every 50 um,
VDD and VSS are staggered by half a pitch in x and y, and a VSS pad is centred on the west
edge. The blocks repeat every 184.95 um, which is no multiple of 50 um, so each block meets the bump
grid at its own offset. We count the blocks from the north and put block 0's lower edge on a
VSS bump row. The bump rows of block k then lie (k x 184.95) mod 50 um above its lower edge,
which is 0, 34.95, 19.90 and 4.85 um for blocks 0 to 3. At 19.90 um, for example, the VDD pads
fall at y 44.9, 94.9 and 144.9 um, and the 32 um north of the last of them, with replay banks
2 and 3 and a request-queue macro, is fed from one side only. The drop is therefore analysed
at all four offsets and at both grades, and sign-off feeds each rail from the points of the
offset where it drops most.

The spare groups (43 groups, about 2% of the cells, every register within about 14 um of one)
are placed after the clock tree. Each spare flop's clock pin joins the leaf of the nearest
register that no clock gate drives. Placed before the tree, as in release 2.0, the spare
cells changed the tree that the tree builder made, and the hold repair after it changed by
several hundred buffers in either direction (run record "Spare cells and hold buffers"). The
420 extra hold buffers of release 2.0 fit that cause.

The standard cells draw more than the 13.5 mW budget at the workload at the 1,250 MHz grade
(figures and the attempts to bring them under it in the run record "Release 3.0: the tall
derivative").
