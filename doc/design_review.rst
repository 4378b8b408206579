Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the requirements and
the plan and worked concrete cases through it. Every fault they showed is listed here with its
fix and the test or run in this repository that covers it. Findings R1 to R11 come from the
first review and S1 to S5 from the second. M1 to M3 are faults that the protocol models found
in the specification after both reviews. D1 to D9 were found after RTL freeze. D1 is a fault
of the ring's framing, and D2 to D7 come from a review of its fix, made against the
requirements before the fix was built, by a reviewer who had no part in the fix. D8 and D9 were
found by bench checks written for two earlier findings, the ``tx_data`` hold rule and a case
that a surviving mutant pointed to. Bench runs are named by their ``+test`` value
(``tests/run_bench.sh``), and the protocol models are run by ``make model`` and
``make model-negative``. R12 to R16 come from the review of the 1,250 MHz grade's plan, R17 to
R21 from the review of the plan for release 2.1's counter hold, and R22 to R27 from the review
of the tall derivative's plan, in the last three sections.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - At line rate frames leave the lane buffers two or three cycles apart. With the in-flight
       table read at the expected echo, which moves only when the frame ahead is accepted, a
       frame was answered with its predecessor's tags.
     - The lookup is addressed by the frame's own echo field in cycle 1, and the sequence check
       compares that echo with the expected echo forwarded from the frame ahead.
     - Design assertion on every accepted frame (lookup address equals echo) in every bench
       run. ``workload``: every tag scoreboarded, no sequence error, NAK or replay. Pipeline
       model, and its negative run with the lookup at the expected echo.
   * - R2
     - serious
     - Reserving response-queue space at send time held a credit for the whole round trip and
       cut throughput to about 450 commands per 1000 cycles at ``LATENCY`` 100.
     - No reservation. A response frame that finds fewer than two free entries is refused
       without an error count and the device replays it.
     - ``latency``: ``LATENCY`` 16, 56, 128 and 192, each at least 740. ``workload``:
       ``resp_ready`` low for 1,000 cycles in mid-traffic, no response lost or repeated, and
       at least 740 again 3,000 cycles later.
   * - R3
     - serious
     - With lane 3 32 words behind lane 0 the response arrived after a timeout of ``LATENCY``
       + 16, so error-free traffic gave a sequence error on every response.
     - Timeout of ``LATENCY`` + 48 frame times, restarted at each NAK and replay (margin
       derived in the specification, section Timeout margin).
     - ``skew``: lane 3 delayed 32 words for 10,000 frames, no sequence error.
   * - R4
     - serious
     - One CRC error gave a NAK and then a timeout NAK whose replay started a chain of NAKs
       that never closed. A lost device NAK left the window full for good.
     - An echo of no outstanding request is a duplicate, dropped without NAK or count. The
       timeout replays requests from the oldest unanswered frame. (The plan's hold of the timer
       while a NAK is outstanding was itself a fault, S1.)
     - Link model (lost and corrupted frames both ways, lost NAKs, duplicates). ``faults``: one
       response CRC error gives exactly 1 CRC error, 0 sequence errors and 1 NAK; after each
       fault, no pending command waits longer than 2 x ``LATENCY`` + 92 frame slots plus 7
       cycles (591 cycles at ``LATENCY`` 64; the corrupted device NAK took 487).
   * - R5
     - serious
     - A core reset released between the lanes' markers with 32 words of skew paired lanes one
       marker interval apart, and a long lane reset failed the same way.
     - Every search restarts the read sides at their synchronized write pointers, is held while
       a lane is in reset, lets all markers go when the others do not follow within 32 words
       plus the synchronizer lag, and lock is confirmed at the next marker. The minimum
       ``MARKER_INTERVAL`` is 128, because at 64 lanes 32 words apart can pair across an
       interval.
     - ``offsets``: core reset released at five offsets across lane 3's 32-word skew, and
       ``rx_rst_n0`` held for 3,000 frames; no overflow, no CRC error after lock. Lock takes up
       to two marker intervals plus the skew (2 x interval + 34 frames measured in the lane
       unit bench), not two intervals.
   * - R6
     - serious
     - After an odd number of ring accesses a core reset cleared the acknowledge toggle and the
       last access ran again. The ring also took accesses during a core reset.
     - Synchronized reset flags both ways, each side reloads its toggle from the other's on its
       own reset, and accesses during a core reset are answered with status 1.
     - ``resets``: an odd number of accesses and then each reset alone with no register
       changed; a write and a read during a core reset answered with status 1.
   * - R7
     - serious
     - After a core reset a corrupted restart frame let the device NAK its old sequence, and
       pre-reset responses were accepted for new commands.
     - A restart exchange with no request or NAK before its answer, old frames dropped and the
       device's history cleared. The model check then required one restart outstanding at a
       time (M1).
     - Link model with a core reset at any time and a corrupted restart frame. ``offsets``: the
       first restart frame after ``core_rst_n`` corrupted, every tag answered by its own command.
   * - R8
     - moderate
     - A device 200 ppm slow fell 16 frames behind after about 80,000 frames under full load, and
       the timeout started NAK loops.
     - Device-rate credits, one per non-marker frame received (see S5 for the start value).
     - ``slow``: every lane clock 200 ppm slow at ``LATENCY`` 192, 300,000 cycles, no sequence
       error, 751.9 commands per 1000 cycles.
   * - R9
     - moderate
     - With ``WINDOW`` 4 a pick often saw only two refilled entries, and throughput fell to 731
       to 744 against 740.
     - ``WINDOW`` stays at 6 or more. The first synthesis chose 16 (runs, First synthesis).
     - ``workload`` at ``WINDOW`` 16: 752 commands per 1000 cycles. The floor is derived in the
       specification, section Window floor.
   * - R10
     - moderate
     - The macros alone draw 34 mW on a small area, and with one feed point a bump the drop was
       estimated at 3.3 to 4.4% against 3%, with no bump sites named.
     - Bumps assumed on a 50 um grid per rail, staggered, 16 um pads on M9 fed at points across
       the pad; strap pitch set by a drop run at the floorplan.
     - Drop run at the floorplan (``make pnr-irdrop``) with the macros' Liberty power, 2.23% and
       1.98%. Sign-off's power and drop checks on the routed layout at the same feed points:
       2.07% on the worst rail (the first routed grid read 3.64%, which led to per-macro straps
       and a denser top mesh).
   * - R11
     - moderate
     - Channels of 10 um between macros leave rows under 14 um without taps.
     - Every channel is at least 14 um or closed by abutting pinless backs.
     - The floorplan stage stops on a channel under 14 um; the floorplan check
       (``make check-floorplan``); early sign-off on the placed layout (taps pass).
   * - S1
     - serious
     - Our NAK and the device's answering NAK both lost: the timer, held while our NAK was
       outstanding, never fired and the link stopped. A lane reset lost the device's replay
       before lock in the same way.
     - The timer is never held. Each expiry resends the NAK and replays the requests, and
       link-control frames are processed while responses are dropped.
     - ``faults``: one of our NAKs lost, and a lost response frame. Link model negative run with
       the timer held (liveness fails).
   * - S2
     - serious
     - A response word equal to the marker shifted a lane's packing phase in mid-frame, and
       every replay of that response shifted it again.
     - The packing phase is taken from a marker only while the core searches for alignment; a
       synchronized search flag enables it.
     - ``faults`` and ``mixed``: responses carrying the marker word on one lane and in beat-1
       positions, all answered correctly with no CRC error.
   * - S3
     - serious
     - The reset synchronizers' asynchronous assertion reached synchronous-reset flops at
       different times, so ports could show partly cleared state.
     - Two plain flops follow each synchronizer, so each domain's functional reset is
       synchronous on both edges.
     - ``resets`` and ``offsets``: ``req_ready``, ``resp_valid`` and ``tx_valid`` checked to be
       0 from the second edge after a reset pin falls until the reset ends, ``ring_out_valid``
       likewise, and the first access made in the first cycle the port allows; four-state run
       (``make xcheck``). Every run checks that ``tx_data`` holds the last beat in cycles
       without a beat and is 0 in core reset. That check fails in ``resets``, ``offsets`` and
       ``restart``, because a beat loaded at the second edge of a core reset shows on
       ``tx_data`` for a cycle with ``tx_valid`` at 0.
   * - S4
     - serious
     - Clearing ``CTRL.link_enable`` with commands outstanding left their fate undefined.
     - Outstanding frames complete while the link drains; four timeouts in a row with no
       response while draining declare the link dead and answer the rest with status 9.
       Re-enabling with frames still outstanding resumes without a restart (M2).
     - ``drain``: outstanding commands complete after the disable; with the device silent they
       are answered with status 9; a ``LATENCY`` write while draining is refused.
   * - S5
     - moderate
     - Credits starting at ``LATENCY`` + 48 never limited the rate of a slow device, whose
       backlog grew past the timeout margin.
     - Credits start at 8 and saturate at 8.
     - ``slow``, as for R8.
   * - M1
     - serious
     - With restart frames repeated every fourth slot, a restart answer for a frame sent before a
       core reset ended the new exchange, and the device then executed an old request 0 whose
       response was accepted for a new command.
     - At most one restart frame outstanding; another goes out only after 256 frame slots
       without an answer.
     - Link model, and its negative run with repeated restart frames (assertion fails).
   * - M2
     - serious
     - Re-enabling the link while frames were outstanding restarted the sequences, and those
       commands never got a response.
     - A rising ``link_enable`` starts a restart exchange only when nothing is outstanding.
     - ``drain``.
   * - M3
     - moderate
     - A duplicate that left the lane buffers before a new request was sent could be judged
       against the new window and taken for a later echo, giving a false NAK.
     - The outstanding test uses the next sequence as it stood when the frame left the lane
       buffers.
     - Pipeline model, and its negative run with the live next sequence.
   * - D1
     - serious
     - Ring packets were framed by byte count alone. A node reset while it forwarded a packet
       sent a truncated packet, and the next node stayed misframed until it was reset too, so
       a ring reset did not work alone.
     - 16 or more invalid cycles in a row end any packet, and a partial packet is dropped. A
       sender leaves at most 7 invalid cycles between bytes (SMR interface, Register ring).
     - ``resets``: heads and tails of 1 to 6 bytes, each followed by exactly 16 invalid cycles
       and an access that must be answered; our ring reset ending at bytes 1 to 4 of an
       arriving packet; our ring reset cutting a forwarded packet; 7 invalid cycles between
       every two bytes.
   * - D2
     - serious
     - With the rule alone, a master that sent its next access right after a reset, as the
       first-cycle access after a reset allows, reached a node within 16 cycles of a partial
       packet. The node joined them into a write of ``CTRL`` that cleared ``link_enable``.
     - The master keeps an access outstanding until its response or its timeout, even when it
       knows a reset dropped it.
     - Interface rule. The bench's master waits for the timeout after a cut access.
   * - D3
     - moderate
     - A cut response can reach the master itself, which would then stay misframed.
     - The master frames what it receives by the same 16-cycle rule.
     - ``resets``: the bench's master drops a partial packet after 16 invalid cycles.
   * - D4
     - moderate
     - "Longest round trip" could not be worked out from the documents.
     - Forwarding takes 4 cycles from byte 6 in to byte 0 out, an answer at most 12, so a ring
       of N nodes returns the last byte within 10 N + 8 cycles, and the timeout is at least
       10 N + 32 cycles from the request's last byte.
     - The bench's ring master checks on every access that a forwarded packet starts exactly
       4 cycles, and a response at most 12 cycles, after the request's last byte.
   * - D5
     - minor
     - After a timeout a write may have been done, so a retried counter clear can lose events.
     - The interface says that a write that timed out may or may not have been done.
     - None needed.
   * - D6
     - minor
     - The bench's ring master could leave more than 7 invalid cycles between bytes.
     - Its gaps are capped at 7.
     - Every run.
   * - D7
     - minor
     - The specification cited the interface by file rather than by title and section.
     - Cited by title and section.
     - None needed.
   * - D8
     - serious
     - A beat loaded in the cycle between the port reset and the core reset showed on
       ``tx_data`` for a cycle with ``tx_valid`` at 0, at every core reset in mid-traffic.
     - The port reset clears the ``tx_data`` flops too.
     - Every run checks that ``tx_data`` holds the last beat in cycles without a beat and is 0
       in core reset; ``resets``, ``offsets`` and ``restart`` failed before the fix.
   * - D9
     - serious
     - ``CTRL.link_enable`` rising in the cycle that a restart answer was taken started a new
       exchange, while the receive check kept the old answer remembered and refused every
       later one. The link stayed down until a core reset.
     - The answer is remembered only while its restart frame is outstanding.
     - ``restart``: the answer's release is swept across the ``CTRL`` write until both orders
       and the same-cycle case occur, and every attempt must bring the link up with traffic.
       Before the fix, attempts with the answer on the lanes at cycle 36 stayed down.

Surviving mutants
-----------------

The last whole sign-off run (release-1) leaves one mutant that no run catches, the second
below. Three others survived earlier draws. The transmit data register loading in every cycle
is now caught by the ``tx_data`` check of every run, and the first and third below are
answered as they say.

The first was ``!skid_valid`` held at 0 in the response queue's move from the macro stage to
the output register, so every stored entry passes through the skid register. A backlog then
leaves the response port in three cycles out of four instead of every cycle, just under the line
rate of 0.753 responses a cycle. The interface now requires one response a cycle while
``resp_ready`` is 1 and responses are queued. The monitor checks this after a hold-off in which
the device saw a NAK for a refused frame, for the 127 responses the queue must then hold, and
``workload`` fails with the mutant ("resp_valid 0 with resp_ready 1 and at least 124 responses
queued").

The second is ``!ring_rst`` held at 1 in the ring node's byte store. The node can then store
the byte that it registered just before a ring reset, in the first cycle of that reset. The
reset returns the byte count to 0, so all seven bytes of the packet register are written again
before the node decides on another packet. The core reads the register only between a request
toggle and its acknowledge, and no byte is stored while a request is outstanding.
``ring_out_data`` is loaded from the old value in that cycle and not again during the reset. No
port can show the stored byte while ``core_clk`` runs, and ``resets`` fails with the mutant only
where it fails without it.

Release 3.0 tried to prove that argument with the equivalence checker: the mutant against the
RTL of record, compared at every port from reset, with the six resets applied and the
unreset registers coupled (``make mutant93-proof``). The proof stayed undecided, so the
argument is not proved. With ``core_clk`` kept running while ``core_rst_n`` is high it ran out
of its budget after 1,410 s, with runs that parted inner registers but reached no port, and
with the six clocks free after 1,112 s. The same setup finds a stuck bit of the sent byte at
``ring_out_data`` (``make mutant93-proof-negative``) and passes a copy that differs only in a
comment. With ``core_clk`` stopped while the core leaves reset, which the integration notes
leave to the chip, the argument fails: the ring reset reloads the access toggle while the core
is still in reset, the core takes the reloaded toggle for a request when its clock returns and
writes CTRL from the packet register, and the mutant's stored byte makes that write 0x0003
where the RTL of record writes 0x0001. A later ring read shows it on ``ring_out_data``. The unit
bench ``tests/ring_reset_unit_tb.sv`` drives that trace and fails on the mutant
(``make ring-reset-unit-negative``). The same stopped clock also lets the RTL of record run an
access that no one requested, from the stale packet register. The locked bench keeps its
clocks running and cannot show either.

The third was ``restarting`` held at 0 where the receive check remembers a restart answer. It
pointed to a real fault (D9): the term kept the exchange refusing answers when
``CTRL.link_enable`` rose in the cycle that an answer was taken. The ``restart`` run confirmed
the fault, the term now also needs the restart frame to be outstanding, and the draw of
release-1 has no survivor in that expression.

Review of the 1,250 MHz grade plan
----------------------------------

The plan for the 1,250 MHz grade (specification, section Speed grades) was reviewed once by
reading, across operation, mode changes and budgets, before the work on it started. Every
finding below was fixed in the plan before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12
     - serious
     - The specification's locked files now hold the 2.0 bench and the grade's limits. A
       checkout without the grade's limits file fails the lock check, and a rebuild of
       release 1.1 or 1.2 beside the new locked files fails it too (1.1 would end in SIGNOFF
       FAIL instead of its recorded PASS).
     - The RTL of record holds the 1.2 function, and the grade's limits are copied. Older
       releases are rebuilt from their own commits, which hold the files locked at their
       release, in a clone where no locked files stand beside it.
     - CI from the commit that folds the 1.2 function in (17 of 17 steps on 58e232b, with the
       lock check passing). The README's rebuild commands:
       the one for release 1.2 was run once (``make signoff`` of 6a5df38 in a clone with no
       locked files beside it, 154 minutes, exit 0: 1.1 SIGNOFF PASS with the lock check not
       applicable, the ECO SIGNOFF OPEN on its ``equiv`` row, every own check passing). The
       commands for 1.1 and 1.0 were run once as well (runs ``rebuild-1.1`` and ``rebuild-1.0``,
       exit 0 each: SIGNOFF PASS with 28 checks, the lock check not applicable, and every own
       check passing).
   * - R13
     - serious
     - The bench's lane clocks were fixed at 1.25 ns. At a core period of 0.800 ns the link
       would be 15% slow (at most 640 commands in 1000 cycles), and the sign-off's bench and
       power checks, which want each clock at its stated period within 1%, could not pass or
       would judge a light workload.
     - The lane periods follow the core period at 85/64, and the grade's configuration
       states its own clocks in a design description generated from ``design.json``.
     - The grade's bench at 0.800 and 1.0623 ns: every run passes and ``workload`` gives 752
       commands per 1000 cycles (in CI), and the grade's power check runs on that workload (runs
       ``candidate-2.0`` and ``release-2.0``).
   * - R14
     - serious
     - Placed timing used ideal clocks, so the SRAMs' 45 ps early clocks were not seen. Paths
       into the replay banks would read about 40 ps better at placement than after the tree,
       and paths out of the macros about 45 ps worse.
     - Before the tree, each SRAM clock pin gets the tree's aimed lead as clock latency
       (``flow/sram_lead.tcl``) in global placement, repair and the placed report.
     - ``make measure-sram-placed``: placed and routed slack into and out of each macro side
       by side (run record "Release 2.0: the 1,250 MHz grade", runs ``candidate-2.0`` and
       ``release-2.0``).
   * - R15
     - serious
     - The latency assertion preset a frame's age at acceptance, so a stage added before
       acceptance, even two, would pass unseen.
     - The assertion counts from the lane-buffer read of the frame's last words, carried with
       the frame, before any stage is added.
     - ``make latency-negative``: the design puts slot 0 in cycle 4 and slot 1 in cycle 5,
       and a copy with one more receive stage 5 and 6 (runs ``candidate-2.0`` and ``release-2.0``).
   * - R16
     - moderate
     - The floorplan check held starting utilization to 56% plus or minus 1, about 3,011 um2 of
       synthesized cells, which two 256-bit stages would pass. The 13.5 mW budget leaves about
       0.5 mW over 1.2's power scaled to 0.800 ns, about one ungated 256-bit stage.
     - The outline stays frozen. For the grade the utilization bound is the 58% that the
       3,900 um2 area budget gives, and each added stage is costed in area and power first,
       with wide stages behind clock gates.
     - The floorplan checks at 58% with a crowded floorplan as their bad input
       (``make measure-negative``). The 2.0 netlist starts at 56.2%. No stage was added, so none
       needed costing (run record "Release 2.0: the 1,250 MHz grade").

Review of the release 2.1 change plan
-------------------------------------

The plan for ``CTRL.counters_hold`` as a metal-only change of the 2.0 layout was reviewed by
reading, against the netlist and layout of 2.0, before the change was built. Every finding
below was fixed in the plan before the patch was written. The make targets that served 2.1
alone (``eco-reference``, ``eco-equiv``, ``eco-links``, ``eco-mutants`` and
``eco-counters-unit-negative``) stand in commit 6fa8405, where the results below were obtained.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R17
     - serious
     - Copying the changed registers' cones from a new synthesis, as release 1.2 did, marks all
       192 counter flops as changed, since each one's next state now depends on the hold. The
       copied cones would take hundreds of gates, far beyond 42 groups of spare cells.
     - A substitution on the 2.0 netlist: each counter's event net is gated with NOT hold
       ahead of both its uses, and only the hold flop's next state and one read term are new.
       The script finds the one net of each counter's cone where that gating gives the patched
       synthesis's next states, and simulates the whole patched netlist against it.
     - ``eco/hold_patch.py``: 18 gates and one flop, all 6,375 next states equal to the patched
       synthesis in five draws of 65,536 words. Sign-off's ``equiv`` and ``rtl`` on both 2.1
       configurations (run record "ECO of release 2.1: the counter hold").
   * - R18
     - serious
     - The sign-off equivalence check needs a reference that shares the 2.0 structure, but
       synthesis flattens the design and names its gates anonymously, so no unit can be
       swapped whole into the 2.0 netlist. Against a fresh synthesis, the CRC parity network is
       grouped differently and the prover finds no common point (release 1.2).
     - The reference is the 2.0 synthesized netlist with only the changed registers' fan-in
       cones replaced from the patched synthesis. The changed registers are found by
       simulating both syntheses, and the cones are joined by register, port and macro names.
       The CRC parity network is then 2.0's on both sides.
     - ``make eco-reference`` (194 registers, 993 gates copied, 855 swept) and the equivalence
       checker's proof of that reference against the patched RTL (``make eco-equiv``, with the
       checker's commands in ``tools/``). Sign-off's ``equiv`` passes with nothing undecided
       (run record "ECO of release 2.1: the counter hold").
   * - R19
     - serious
     - The counter flops have no enable pin. Their enable is a multiplexer whose select also
       carries the clear. Gating that select with the hold would stop a clear during a hold,
       and gating the increment alone would leave 1 after a held clear in an event's cycle.
     - Only the event net is gated, ahead of both the clear data and the increment, and no
       select or enable is touched.
     - The unit bench's held clears with an event one cycle before, in and after the clear's
       cycle, for every counter, and its negative case (``make eco-counters-unit-negative``).
       The mutants "hold on increment only" and "hold on clear only" are killed
       (``make eco-mutants``).
   * - R20
     - moderate
     - A spare flop placed on a chain by distance alone could capture on a later clock than its
       neighbour launches on, and no hold buffer can be added. One more QN-only flop also
       inverts that chain's ``scan_out``, which the chip's test program must know.
     - The flop goes between two flops of the chain whose leaves arrive no earlier and no
       later than its own, as the scan-order stage orders chains, and the FF shift hold of
       both links is read before routing. The hand-off's scan description gives the chain's
       new length and polarity.
     - ``make eco-links`` (+34.2 and +80.6 ps at FF before routing), sign-off's shift-mode hold,
       and the shift simulation through all 16 chains (``make scan-shift`` on the ECO layout:
       chain 13 has 367 flops and inverts).
   * - R21
     - moderate
     - Rerouting a long event net could move it onto M7, or crowd the M6 band where 2.0 already
       overflows, and a new M7 shape would change a mask that the chip reuses.
     - The gates stand where the event nets enter the counters' fan-out, the changed nets are
       routed with M6 as their top layer while every other net's wiring is held, and the
       changed nets that use M7 in 2.0 are listed first (none).
     - ``make eco-high-layers`` with its bad input, sign-off's ``[frozen]`` check of M7, V7,
       M8, V8 and M9, and the layer compare of the 2.0 and 2.1 GDS (``make eco-layers`` and its
       bad input).

Review of the tall derivative plan (release 3.0)
------------------------------------------------

The plan for the tall derivative (four blocks abutted in a column, the 2.1 function in a 1:2
outline with its own pins) was reviewed once by reading, against the requirements, the whole
plan, the rows above and the base design, before the derivative's layout was built. Six faults
were found, two of them serious, and the plan was fixed for each. The review ran no flow, so
R24 and R25 are argued from the plan's numbers. The results in the last column come from run
``release-3.0`` unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R22
     - serious
     - In the column, the north pins of blocks 1 to 3 face the south edge of the block above,
       where only the 25 passed pins (``ring_in_*`` and ``scan_in``) have partners.
       ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``test_mode`` and ``scan_en`` on the north
       edge would face no pin and no channel, so 15 inputs of the column could not be driven.
     - Only the passed pins stand on the north and south edges, each ``ring_out`` and
       ``scan_out`` pin at the x of its partner. The five shared inputs move to the east edge
       between the queue pairs, where all 197 east pins fit in the free 46 um.
     - Closed by the floorplan check's pin checks (``make check-floorplan``, in CI), which hold
       every pin to its planned edge, layer and group, the groups in order along each edge,
       and each passed pin to its partner's x, and by the floorplan script, which stops the
       build on a pin apart from its partner. ``make pin-order`` (in CI) holds each pin to its
       place in the interface's pin order. Bad inputs in ``make pnr-check-negative``: ``scan_en`` moved to the
       north edge, and ``ring_out_data[3]`` one track east of its partner. Also closed by
       ``make lef-pins`` with its partner check (see R26). Result in CI on commit 9db5283: 33 checks, 0 misses, 513 pins on their edges and 25 of 25 partners at the same x.
   * - R23
     - serious
     - A 14 um gap between macros keeps only 14 - 2 x 2.16 = 9.68 um of row, which the tap
       stage removes (minimum row width 14 um). Between lane buffer 0 and replay bank 0 only
       about 1 um of the buffer's 28 um pin edge kept rows in front of it, so lanes 0 and 3
       lost the room for their write sides, ``tx_data`` flops and SRAM hold buffers. An
       in-flight east face at x 74 um left 13.97 um after the pin snap.
     - A pin edge that faces a macro or the core edge keeps at least 18.32 um (14 um of row
       beyond two 2.16 um keep-outs), or two backs abut. The floorplan leaves 18.82 um for
       the track snap. The replay pairs stand at x about 27.2 to 60.6 um and the in-flight
       pair's east face at about 71.6 um, west of the 71.86 um limit (core coordinates).
     - Closed by the rows-in-front check. The floorplan script logs the row area and the
       share of each pin edge with rows in front of it and stops the build below 90%, and the
       floorplan check repeats the test on the placed layout (``make check-floorplan``, in
       CI). Its bad input, with the rows in front of lane buffer 0 removed, must give that
       miss (``make pnr-check-negative``). Smallest share: 99% of a queue macro's 33.6 um edge (CI on commit 9db5283), narrowest pin channel 18.79 um.
   * - R24
     - moderate
     - Blocks that repeat every 184.95 um on a 50 um bump grid sit at offsets of 0, 34.95,
       19.90 and 4.85 um. At 19.90 um the VDD pads fall at y 44.9, 94.9 and 144.9 um, so the
       north 32 um, with replay banks 2 and 3 and a request-queue macro (about 9.6 mW at the
       1,250 MHz grade), is fed from one side. 2.0 had 0.56 points of drop margin, and the
       plan ran the drop at one offset only.
     - The drop is run at all four offsets and both grades, and sign-off takes the feed
       points of the worst offset for each rail.
     - Closed by ``make pnr-irdrop`` (in CI), which runs the drop at the four offsets and both
       grades, fails on a rail over 3% at any of them and writes the worst offset's feed
       points into the sign-off power configuration. Its bad inputs in ``make
       irdrop-negative`` (in CI) spoil one run's log with a drop over the limit, a missing
       rail line, a run cut short and an unreadable value, and each must stop the check with
       its own message. Worst drop at the floorplan: 2.38% (VSS, offset 34.95 um, 1,250 MHz grade; CI on commit 9db5283), against 4.82% on the base's grid. Sign-off's drop check
       on the routed layout at the worst feed points: 1.98% (run ``layout-3.0-f``).
   * - R25
     - moderate
     - Across an abutted edge ``ring_out`` meets ``ring_in`` and ``scan_out`` meets
       ``scan_in`` with no wire or cell between. Each block constrains its ports with a
       minimum delay of 0 against its own clock, so any clock skew between two blocks
       comes straight off hold. The lane chains shift on each block's own ``rx_clkN`` pins,
       which come from different PHY lanes. In 2.0 the worst shift hold was +10.0 ps.
     - A lockup latch on the last flop's clock net stands ahead of each ``scan_out``,
       followed by an AND with ``scan_en`` and the port buffer, so ``scan_out`` is 0 in func.
       The ring's hold margin across a hop is stated against an inter-block ``ring_clk`` skew
       in the integration notes.
     - Closed for the latches by the scan trace and the floorplan check, which require a
       latch on the clock of the last flop ahead of every ``scan_out``, and by the shift
       simulation through all 16 chains (``make scan-shift``, in CI), which reads each
       ``scan_out`` just after the rising edge, as the next block takes it. The simulation
       fails on a netlist with chain 3's latch removed (``make measure-negative``). Result:
       16 of 16 chains pass on the placed netlist (CI on commit 9db5283). Closed for the hops by the column trial top (``make top-trial``,
       run ``release-3.0``), which times the 27 ring hops and 48 scan hops of four abutted
       blocks flat at SS and FF with 80 ps of skew between blocks: worst ring hold +28.4 ps,
       worst scan hold +5,016.1 ps. The ring allows 109.6 ps of lag between blocks, which the
       integration notes state.
   * - R26
     - moderate
     - Taking "the targets are 2.0's" whole includes pins and pin order equal to 1.1's, which
       ``make lef-pins`` checks. The derivative moves every signal pin, so that check would
       fail on all of them.
     - The derivative's abstract is checked against its own pin order, not against the base's
       pins.
     - Closed by ``make lef-pins``, which holds every signal pin of the abstract to its edge,
       layer and place in the interface's pin order and each passed pin to its partner's x.
       Its three bad inputs in ``make lef-pins-negative`` move ``core_clk`` into the block,
       ``scan_en`` among the request pins and ``ring_out_data[3]`` one track off its
       partner, and each must give that one miss. Result: 513 signal pins and 25 partners, each bad input one miss (run ``release-3.0``).
   * - R27
     - moderate
     - The constraint-order target ("within 1 ps of sign-off's port register") named no corner
       or clock. Before detailed routing the tree is still resized after the register is
       chosen. In 1.1 two SRAM clocks moved 9 and 18 ps, and in 2.0 a register chosen without
       wires lay 11.2 ps off, so a 1 ps bound there would hold only by chance.
     - Every stage after the clock tree estimates or extracts its wires before it reads its
       constraints. Each stage's log gives each budget's reference register and its clock
       arrival. Only the routed stages are bounded, at 1 ps, at SS, TT and FF for
       ``core_clk`` and ``ring_clk``, with route timing run one corner a session. Earlier
       stages report their offset without a bound.
     - Closed by ``make reference-offsets``, which compares each stage's reference registers
       and arrivals with sign-off's at each corner and fails on a routed stage more than 1 ps
       off. Its bad input moves the routed ``core_clk`` register at TT and must give that one
       miss (``make reference-offsets-negative``). Open: the routed stages lie up to +2.03 ps
       (``core_clk``, SS) and -1.34 ps (``ring_clk``, SS) from sign-off's, over the bound.
       Where both pick the same register (the lane clocks) its arrival differs by 0.1 to
       1.9 ps, so the routed timing's parasitics or arrival differ a little from sign-off's,
       and the cause was not found (run ``release-3.0``).
