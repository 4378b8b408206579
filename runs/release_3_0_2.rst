Release 3.0.2: a dead link with a lane held in reset, and a new layout
======================================================================

Release 3.0.2 is release 3.0.1 with the dead-link count of the receive check mended. The RTL
of record changes, so the derivative was laid out again from synthesis at both grades, in the
outline, floorplan, pin plan and grid of 3.0. Synthesis gives 19,096 cells (19,175 in 3.0.1).

A lane held in reset while draining
-----------------------------------

In 3.0.1 an expiry of the response timer counted toward a dead link only with the lanes
locked, or once four of our markers had left since lock was lost with no lane in reset. The
count of markers was held at 0 while any lane's reset flag was 1. A lane held in reset, which
is how the chip shows a PHY that has lost its lane or a device that has stopped sending, then
kept the link draining for good, and every outstanding command waited without an answer. The
flag is a lane-clock flop, so a lane clock that stops in reset holds it too.

The count now ignores the reset flags and runs up to 16 markers since lock was lost. The 16th
marker leaves at least 15 intervals after the loss, and lock returns within two intervals and
about 40 frames of a reset's release, so a reset of up to 12 intervals relocks before any
expiry counts. Any longer loss of lock, with a lane in reset or not, lets the expiries count,
and the link is dead within about 16 intervals and four timeouts. The specification's
Disabling the link states the bound, and the interface's register notes and the ``rx_rst_nN``
rows give it too.

The fault bench has two new runs, at WINDOW 16 and 6. With the device silent after the
disable, ``drain_lane_held_reset`` holds lane 1 in reset for good, and
``drain_lane_held_stopped`` also stops its clock 100 cycles after the reset goes low. Each
requires the dead declaration on the fourth counted expiry, no status-9 answer before 15
intervals and three timeouts (5,993 cycles), the declaration within 16 intervals, four
timeouts and 64 frames (6,800 cycles), and every outstanding command answered once, in order,
with status 9. The link then restarts, and the queued commands complete.

.. list-table:: New runs at MARKER_INTERVAL 128 and LATENCY 64 (cycles after the reset)
   :header-rows: 1

   * - run
     - RTL
     - commands outstanding
     - 16th marker
     - first status 9
     - drained
     - status-9 answers
   * - ``drain_lane_held_reset``, WINDOW 16
     - 52ccf06
     - 90
     - never counted
     - none
     - never
     - 0
   * - ``drain_lane_held_reset``, WINDOW 16
     - 3.0.2
     - 90
     - 5,352
     - 6,367
     - 6,563
     - 90
   * - ``drain_lane_held_stopped``, WINDOW 16
     - 3.0.2
     - 90
     - 5,352
     - 6,367
     - 6,537
     - 90
   * - ``drain_lane_held_reset``, WINDOW 6
     - 3.0.2
     - 92
     - 5,356
     - 6,368
     - 6,550
     - 92
   * - ``drain_lane_held_stopped``, WINDOW 6
     - 3.0.2
     - 92
     - 5,356
     - 6,368
     - 6,529
     - 92

On the RTL of 52ccf06 all four instances fail: the link is not declared dead within the
bound, draining does not end and none of the outstanding commands is answered. The runs that
a lane reset while draining loses no command (20 cycles at MARKER_INTERVAL 1024, 2,500 cycles
at 128) still pass, with the lanes locked again 5,543 and 789 cycles after the release.
``drain_lanes_never_lock`` keeps its checks with the new rule's bound of 2,880 frames
(1,920 before, which the new RTL misses, as it should): dead 6,461 cycles after the fault.
``make fault-bench-negative`` restores 52ccf06's rule by a patch of the copied tree and
requires ``drain_lane_held_reset`` to fail.

Hold on the routed wires
------------------------

Run ``layout-3.0.2-a`` was the new netlist through 3.0.1's flow. Its reroute stage repaired
hold at 5 ends on the extracted wires and routed the 10 nets of the new buffers with a plain
detailed route, which left 2,448 markers, most of them M1 spacing at cell pins across the die.
Three reroute rounds brought them to 26, and the stage stopped::

   route_eco: 5 hold buffers on routed wires, 10 nets routed anew
   [WARNING DRT-9910] 2448 violations are left after 3 rounds; this layout does not close.
   route_eco: 26 markers left

The same detailed route with vias kept inside pins and a final mending pass still left 1,643
(a trial from the same database). The router's own routed repair, which takes back every cell
of a round whose route leaves markers, kept 3 and then 6 of its hold buffers, reached 14.2 ps
of hold on the flow's timer against the 15 ps aimed for, and the reroute went from 2 markers to
none. That repair is now a hook of the reroute stage (``layout-3.0.2-b``). Sign-off's slack
check read setup +57.5 ps at the 1,250 MHz grade and +143.5 ps at the standard grade, and hold
+12.1 ps, where 3.0.1 had +10.2 ps. Its power check gave 13.728 mW of standard-cell power at
the 1,250 MHz grade.

A stub across a cell's V0
-------------------------

The first release run of 3.0.2 (commit 68d7e88) failed sign-off's DRC at both grades on one
marker, with every other check passed::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
   perpendicular to the M1 length' at (70.68, 15.53) in smr; stock blocks have none

The router had reached pin B of ``_23109_`` (OR2x2, net ``_08375_``) with two vias and joined
them by an M1 stub across the pin. The stub's M1 around the cell's V0 leaves the via without
the two flush M1 edges that the rule asks for. The stub comes from the first detailed route,
not from the hold repair, and the router's own check does not hold this rule. Sign-off runs the
deck on a draw of 38 of the die's 190 windows, so the flow's deck was run once more, with this
one rule, on the whole GDS in a scratch folder. It found one more of the same kind, on
``_04123_`` at (67.44, 128.93), and nothing else. The reroute stage now routes the nets that
``flow/reroute_nets.txt`` lists anew, with vias kept inside pins, ahead of its marker rounds
(``layout-3.0.2-c``). The listed route left 4 markers, which one round cleared, and the same
rule on the whole GDS then found none. Sign-off's DRC, LVS, routing and slack checks passed on
that layout, with setup +144.6 ps at the standard grade and hold +12.2 ps. The list belongs to
this netlist: a net that it names and the netlist lacks stops the stage.

.. list-table::
   :header-rows: 1

   * - run
     - reroute stage
     - sign-off hold at FF
     - setup at SS (1,250 MHz)
     - result
   * - ``layout-3.0.2-a``
     - 3.0.1's hold repair and plain route of its buffers
     - not reached
     - not reached
     - stopped with 26 markers
   * - ``layout-3.0.2-b``
     - the router's routed repair
     - +12.1 ps
     - +57.5 ps
     - DRC: one V0.M1.AUX.3 marker
   * - ``layout-3.0.2-c``
     - the same, and two listed nets routed anew
     - +12.2 ps
     - +58.0 ps
     - release run below

Release runs
------------

Run ``release-3.0.2`` cloned commit 8f410a9 beside the locked files, with an empty build folder
and an empty home folder, and ran ``make signoff SIGNOFF_FLAGS=--record
RUN_NAME=release-3.0.2`` (46 minutes, exit 2). The layout is ``layout-3.0.2-c``, the same
database as in the scratch copy.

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
     - +58.0 ps
     - +12.2 ps
     - 13.728 mW
     - 1.98%
   * - ``smr-tall``
     - SIGNOFF PASS, 28 checks
     - +144.6 ps
     - +12.2 ps
     - 11.647 mW
     - 1.68%

Every own check passed with its bad input but ``make reference-offsets``, which failed on its
real misses (+1.67 ps at ``core_clk`` SS, -1.38 ps at ``ring_clk`` SS, +1.12 and -1.30 ps at
TT, -1.26 ps at ``ring_clk`` FF; +2.47 and -1.40 ps in 3.0.1). With the record rows committed
(8a44907), ``signoff run --release`` ended in SIGNOFF FAIL for ``smr-tall-1250`` on the pending
power goal (28 checks pass) and in SIGNOFF PASS for ``smr-tall`` (29 checks).

The power goal at the 1,250 MHz grade stays open at 13.728 mW, 0.172 mW less than 3.0.1's
13.900. The new netlist has 79 cells fewer, and the routed layout 243 standard cells fewer
(23,717) and 2.8% less wire.

Figures of the release build: 1,420 hold buffers, SLVT 3.6% of 23,717 cells, skew 74.0 ps and
insertion 257.4 ps at ``core_clk`` SS, port registers within 22.7 ps of the mean, the worst Gray
bus 169.0 ps with a spread of 59.9 ps (``read_gray3`` at SS), global-route overflow of 1 track
after the first extra iteration and none at the end of global routing or in the final table,
430 spare cells in 43 groups with every register within 12.8 um, placed setup +40.9 ps before
the tree (``make pnr-timing`` in the same build). The ``.ci/run`` script passed in a fresh
clone of 8f410a9 with an empty home folder, 27 of 27 steps in 20 minutes.

What failed or went unchecked
-----------------------------

- The fault bench runs in Verilator only, at one marker interval (128), one lane, LATENCY 64
  and the standard grade's clocks. Its time bounds for the new runs come from the rule, with a
  margin of 64 frames that is the bench's own, and its count of expiries follows the design's
  own lock, marker, expiry and accept strobes, so it is only as good as those.
- No run resets a lane for between 12 and 15 marker intervals, where the rule allows either
  outcome, and no run keeps a stopped lane clock stopped through the release of its reset.
- Sign-off's DRC draws 38 of the 190 windows. The flow's deck ran on the whole GDS for
  V0.M1.AUX.3 alone, and no other rule was run over the whole die.
- Placed setup before the tree, +40.9 ps, lies 0.9 ps outside the README table's "within
  40 ps of 0", on the side of slack: no path misses.
- The routed repair ended 0.8 ps short of its 15 ps hold aim, on the flow's timer.
- Sign-off's mutant draw still leaves survivors 20, 28 and 93, since it does not run the fault
  bench. Survivor 20 (``decide`` inverted in ``marker_sent``) now fails
  ``drain_lane_held_reset``: the 16th marker comes after 2,631 cycles and the first status-9
  answer after 3,642, under the rule's earliest of 5,993. ``make fault-bench-negative`` holds
  that case.
