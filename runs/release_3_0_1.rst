Release 3.0.1: three repairs, the SRAM check margin and a new layout
====================================================================

Release 3.0.1 is release 3.0 with three faults of the RTL mended, the SRAM check margin put
into the constraints, hold repaired once more on the routed wires and the hand-off tables
written from the layout handed off. The RTL of record changes, so the derivative was laid out
again from synthesis at both grades in the outline, floorplan and pin plan of 3.0. Every
layout below was built by ``make pnr-route-timing pnr-gds`` at 8 threads for the 1,250 MHz
grade. Synthesis gives 19,175 cells (18,971 in 3.0): the shadow and dead-link counters add 19
flops, and the skid register's second source adds a multiplexer on each of its 84 bits.

Device NAKs that chained replays
--------------------------------

The framer replayed on every device NAK that named an outstanding frame. After a replay of
frames that the device already holds (a damaged idle frame of ours under load, or a response
timeout), the device NAKs the first copy, naming the first frame sent after the copies. That
frame follows the copies in order and is executed, so the replay that the NAK started was all
copies, and the next NAK followed. The framer now ignores, for 255 slots after a replay
starts, a device NAK that names the frame after that replay's copies. The link model carries
the same rule, with the shadow ending at any time, and passes (468,803 states).

The bench of the project's own, ``tb/smr_fault_tb.sv`` (``make fault-bench``), flips one bit
of an idle frame on its way to the device at LATENCY 64, MARKER_INTERVAL 128 and receive lane
skews of 0, 35, 24 and 15 words, and offers a command every cycle 0 to 11 cycles later:

.. list-table:: ``nak_chain`` at WINDOW 16 and 6, every delay 0 to 11
   :header-rows: 1

   * - RTL
     - device NAKs
     - replays
     - commands per 1000 cycles
   * - c008e2d
     - 36
     - 35
     - 364
   * - 3.0.1
     - 2
     - 1
     - 747 to 748

On c008e2d the chain formed at all 12 delays. The skew of 35 words on lane 1 lies beyond the
interface's 32, and the lanes locked because the search window is 40 words. In
``nak_after_timeout`` a response and our NAK for it are both lost, so only the timeout
recovers. At full load c008e2d passes, because the timeout's replay is longer than the device
NAK's round trip and the NAK then names a frame not yet sent. At 5% load the replay is short
and c008e2d chained (37 device NAKs, 364 commands per 1000 cycles after the load returned);
3.0.1 gives 1 device NAK and 1 replay in all 12 positions. ``nak_lost_request`` loses or
damages one request frame under load and still sees exactly one device NAK, one replay and no
timeout, on both RTLs.

A lane reset while draining
---------------------------

While draining, every response-timer expiry counted toward the four that declare the link
dead, also while the lanes could not lock. A lane reset keeps them unlocked for up to two
marker intervals and about 40 frames after its release, longer than four timeouts, so the link
was declared dead and every outstanding command was answered with status 9 although the device
had run it. An expiry now counts only with the lanes locked, or once four of our markers have
left since lock was lost with no lane in reset.

.. list-table:: Drain runs at WINDOW 16, 104 to 105 frames outstanding at the disable
   :header-rows: 1

   * - run
     - c008e2d
     - 3.0.1
   * - ``drain_lane_reset`` (20 cycles at MARKER_INTERVAL 1024)
     - dead 1,318 cycles after the reset, 92 status-9 answers
     - lanes locked again, every command its own result, drained
   * - ``drain_lane_reset_long`` (2,500 cycles at 128)
     - dead 2,597 cycles after the reset began, 90 status-9 answers
     - the same as above
   * - ``drain_dead_link`` (device silent, lanes locked)
     - dead after 4 timeouts
     - dead 1,462 cycles after the fault, 4 timeouts
   * - ``drain_lanes_never_lock`` (one lane's words garbage)
     - dead after 4 timeouts
     - dead 2,520 cycles after the fault, 8 timeouts (bound 5,100)

The runs reach 104 to 105 frames outstanding at full load with these skews, fewer than the 110
to 160 of the case that was reported.

A cycle without a response
--------------------------

A response written while the output register was held went to the register files, whose read
reaches the output register two cycles later, so a queued response missed the cycle after a
take. The first mend sent such a write to the skid register only while the output register was
held with nothing behind it. ``resp_port_gap`` still found 113 cycles without a response, where
the macro stage's entry moved to the output register as the write came in. The mend as it
stands sends the write to the skid register whenever nothing is stored and it is next in line
behind the output register's new entry.

.. list-table:: ``resp_port_gap``: the reported case, then random traffic and ``resp_ready``
   :header-rows: 1

   * - RTL
     - slot 1 in cycle n+2
     - cycles without a response while one was queued
   * - c008e2d
     - no
     - 99 in 10,847
   * - first mend
     - yes
     - 113 in 5,741
   * - 3.0.1
     - yes
     - 0 in 10,748

``make fault-bench-negative`` takes each mend back with a sed case and requires the run written
for it to fail, and both targets run in CI. The whole bench gives 4 passed and 7 failed on
c008e2d (the seven fault runs) and 11 passed on 3.0.1.

The SRAM check margin
---------------------

The constraints derated the three typical-only SRAM masters with ``-cell_delay`` only, which
leaves their setup and hold checks alone. A timing run of one flop driving a register file's
write enable showed the library hold at 50.00 ps with those lines, 45.00 ps with an early
check derate of 0.90 and 55.00 ps with 1.10, because the timer takes the early check derate
for hold. Setup went from 50 to 55 ps with the late one. Both check derates are now 1.10, so
every SRAM input holds 55 ps as the specification states.

Hold after the margin
---------------------

Run ``layout-3.0.1-a`` is the repaired RTL with the margin and 3.0's flow. Sign-off passed
every check at both grades but the goals and the record:

::

   fail hold_slack_ns: 0.007989 (at least 0.008)
   fail standard_cell_power_mw: 13.896 (at most 13.5)
   fail wire_length_um: 2.3735e+05, recorded as 2.3141e+05 (within 4.63e+03)

The hold miss is the request queue's register-file read address, ``raddr_in[6]``, from
``u_reqq.read_pointer[6]``: the SRAM's clock arrives 6 ps after that flop's at FF, and its
input holds 55 ps. The flow's routed timing read 11.3 ps on the same path and SPEF, with the
data 3.1 ps slower than sign-off's timer has it. Raising the global-route hold margin from 12
to 14 and then 17 ps left that end at 7.8 and 7.6 ps (``layout-3.0.1-b`` and ``-c``), because
the global-route estimate put it above 17 ps. The routed stage now repairs hold once more on
the extracted wires, to 15 ps at the ends that miss, with every placed cell locked, and routes
the new buffers' nets before the marker reroute. In ``layout-3.0.1-d`` it put 3 buffers on 2
ends. The reroute that followed went from 5 markers to 771 and then to none. Sign-off's slack,
DRC and routing checks then passed with hold at +10.2 ps and setup at +58.2 ps at the 1,250 MHz
grade.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin on global routes
     - hold on routed wires
     - sign-off hold at FF
     - setup at SS (1,250 MHz)
   * - ``layout-3.0.1-a``
     - 12 ps
     - none
     - +7.989 ps
     - +68.3 ps
   * - ``layout-3.0.1-b``
     - 14 ps
     - none
     - +7.8 ps
     - +71.1 ps
   * - ``layout-3.0.1-c``
     - 17 ps
     - none
     - +7.6 ps
     - +59.3 ps
   * - ``layout-3.0.1-d``
     - 17 ps
     - 15 ps
     - +10.2 ps
     - +58.2 ps

The power goal at the 1,250 MHz grade stays open. ``layout-3.0.1-a`` drew 13.896 mW against
13.633 in release 3.0, with 204 more cells and the hold buffers that the 55 ps SRAM hold asks
for.

Hand-off tables
---------------

``make handoff`` writes the Gray-bus table and a clock table of the layout that it hands off,
and the release run's copies stand in ``doc/handoff``. The clock table gives, for each clock at
SS, TT and FF, the arrival at the register that sign-off picks as nearest the mean, from which
every port budget counts, and the tree's latest insertion and skew.

Surviving mutants
-----------------

Sign-off's mutant draw on the new RTL left two survivors besides 93. Survivor 28 holds the
replay shadow for good, so a NAK naming the frame after the last replay's copies is always
ignored. Neither the locked bench nor the fault bench lost exactly that frame after the shadow.
The fault bench's ``nak_after_shadow`` now loses a request frame after each of three idle gaps
of 1,000 cycles, the second and third of them that very frame, and requires one device NAK,
one replay and no timeout each time. With the mutant it fails at once (RESP_TIMEOUTS 1), and
``make fault-bench-negative`` holds that case. Survivor 20 inverts ``decide`` in the marker
count of the dead-link rule. The count then rises in the cycles before a marker's decision
rather than at it, about as often, and every run still passes. A run that bounds the time to a
dead link from below would need a bound tighter than the spread of the lock and timer phases,
so this one stays listed.

Release runs
------------

Run ``release-3.0.1`` cloned commit 807bbb5 beside the locked files, with an empty build
folder and an empty home folder, and ran ``make signoff SIGNOFF_FLAGS=--record
RUN_NAME=release-3.0.1`` (72 minutes, exit 2). The layout is ``layout-3.0.1-d``: the route
stage put the same 3 hold buffers on the same 2 ends and ended with no marker.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup
     - hold
     - standard-cell power
     - drop
   * - ``smr-tall-1250``
     - SIGNOFF OPEN, 27 checks pass, power pending
     - +58.2 ps
     - +10.2 ps
     - 13.900 mW
     - 1.98%
   * - ``smr-tall``
     - SIGNOFF PASS, 28 checks
     - +144.2 ps
     - +10.2 ps
     - 11.792 mW
     - 1.68%

Every own check passed with its bad input but two. ``make reference-offsets`` failed on its
real misses (+2.47 ps at ``core_clk`` SS, -1.40 ps at ``ring_clk`` SS, +1.57 and +1.04 ps at
``core_clk`` TT and FF, -1.16 ps at ``ring_clk`` TT). ``make top-trial-negative`` failed
because its bad model set ``req_valid``'s setup to 160 ps, which lay within the comparison's
tolerance now that the request port's setup arcs reach about 140 ps (the SRAM check margin).
The bad value became 300 ps (commit af50cb8), and the target then passed in the same build,
naming each block's ``req_valid`` (-140 ps). With the record rows committed (b848d30),
``signoff run --release`` ended in SIGNOFF FAIL for ``smr-tall-1250`` on the pending power
goal (28 checks pass) and in SIGNOFF PASS for ``smr-tall`` (29 checks).

Figures of the release build: 1,357 hold buffers, SLVT 6.1% of 23,960 cells, skew 78.2 ps and
insertion 263.0 ps at ``core_clk`` SS, port registers within 27.6 ps of the mean, the worst
Gray bus 169.8 ps with a spread of 58.2 ps (``read_gray2`` at SS), no global-route overflow
at any stage, 440 spare cells in 44 groups, placed setup +34.5 ps before the tree.

What failed or went unchecked
-----------------------------

- The fault bench ran in Verilator only, at the standard grade's clocks, and its time bounds
  (relock, draining, a dead link within 8 marker intervals and 8 timeouts) are the bench's own.
- The rule that ignores a device NAK for 255 slots also ignores one that names a frame really
  lost right after a replay's copies. The response timer then recovers that frame. No run
  loses that frame.
- A lane held in reset with its clock running keeps the link from being declared dead while
  draining, for as long as it is held.
- The release's ``make signoff`` ran the trial top's bad model only after its fix.
- ``layout-3.0.1-b`` to ``-d`` were built in a scratch copy from the placed database of
  ``layout-3.0.1-a`` and judged by sign-off's slack check alone (with DRC and routing for
  ``-d``).
