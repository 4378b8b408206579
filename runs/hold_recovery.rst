Hold buffers and cell recovery (run recovery-1)
================================================

Release 1.0 signed off with 3,699 hold buffers in 24,900 standard cells, 1,583 rebuffers
and 680 tie cells. We counted them by the endpoint that each one serves, found the cause of
each class in the paths and the logs, and changed the flow at that cause. Outline, pins,
limits, clocks, constraints, RTL and testbench are as in 1.0. Every trial ran the flow from
the placed 1.0 netlist (stages ``cts`` to ``final``, about three minutes each) and was judged
on the global-route database and the routed timing report of ``make pnr-route-timing``.
Run ``recovery-1`` is ``make signoff`` with ``--record`` on the checkout of commit 518bf54,
reusing the 1.0 floorplan and placement, which are unchanged: SIGNOFF PASS, 28 checks, with
every own measurement. Its SRAM figures come from ``scripts/measure_sram.tcl``, which was added
during the run (commit 2121a9f). Comments were added to two stage scripts during the run, so
``make handoff`` rebuilt the layout from the tree on, and the rebuilt ``final.def`` was equal
byte for byte to the one that sign-off had checked.

Classes
-------

``make measure-classes`` (``scripts/cell_classes.py``) reads the routed DEF and the kit's
LEF views. A hold buffer is counted against the endpoints found below it, through other hold
buffers and through logic gates, and it counts as mixed when these belong to more than one
class. The script fails on a layout it cannot read, for example one cut off inside its NETS
section (``tests/cases/classes_cut_nets.sed``)::

   classes: FAIL build/smr/measure/negative/classes_cut_nets.def: no NETS section

.. list-table:: Standard cells of the routed layout
   :header-rows: 1

   * - class
     - release 1.0
     - recovery-1
   * - hold buffers at SRAM inputs, with those shared with flop inputs
     - 1,873
     - 727
   * - hold buffers at receive inputs
     - 1,037
     - 736
   * - hold buffers at scan ``SI`` in shift, with those shared with other inputs
     - 480
     - 22
   * - hold buffers at other flops, with those shared with reset synchronizers
     - 304
     - 60
   * - hold buffers at reset synchronizers
     - 5
     - 4
   * - hold buffers, all
     - 3,699
     - 1,549
   * - rebuffers
     - 1,583
     - 1,732
   * - tie cells
     - 680
     - 137
   * - clock tree buffers
     - 266
     - 196
   * - standard cells, all
     - 25,215
     - 22,697
   * - standard-cell area
     - 3,715.1 um2
     - 3,526.5 um2
   * - RVT, LVT, SLVT cells
     - 90.7%, 4.1%, 5.2%
     - 89.5%, 5.0%, 5.6%

Padding on ends that met hold
-----------------------------

The global-route stage of 1.0 found 28 endpoints under its 5 ps hold margin in ``func`` and
inserted 741 buffers, then found none in ``shift`` and inserted 305 more. The repair's own
message gives the cause::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 579 endpoints meet hold too narrowly for coupling and variation. They are
   padded for up to 0.6 % of the area ...

So most of the 1,046 buffers padded ends that met the margin. Hold is now repaired with
``-hold_missed_only`` at both stages, which pads nothing that meets the margin, and each
margin has its reason in the script. Sign-off wants 8 ps. In the trials the routed hold came
within 3 ps of the global-route estimate (5.3 to 5.5 and 8.0 ps, 6.4 to 8.2, 12.3 to 12.7), so
the global-route stage repairs to 12 ps and the stage after the tree, on placement
estimates, to 15. Setup is repaired to 50 and 45 ps, because sign-off wants 47 ps at SS; with
the 1.0 margins (10 and 5 ps) a trial routed at 32.8 ps. On top of the SRAM clocks below, this
change took a trial from 2,652 to 1,660 hold buffers at global route.

SRAM inputs
-----------

An SRAM input holds 50 ps after the macro's clock, 55 ps with the 10% derate of its
typical-only view, and a flop's clock-to-output at FF is about 50 ps. With the macros clocked
at their registers' mean (1.0), each input needed one to three buffers at FF. The clock tree
stage now hangs each SRAM clock buffer on the net one level above a leaf and sizes it so that
the macro is clocked 45 ps ahead of its domain's register mean at SS. ``make measure-sram``
gives the result on the routed layout:

.. list-table:: SRAM clock against the register mean, recovery-1
   :header-rows: 1

   * - SRAMs
     - SS
     - FF
   * - lane buffers (both clocks), replay banks, request queue, in-flight slot 0, response low
     - -38.6 to -49.5 ps
     - -14.3 to -29.6 ps
   * - in-flight slot 1
     - -18.3 ps
     - -1.9 ps
   * - response queue high
     - -8.9 ps
     - +3.0 ps

Two macros came out later than aimed, because the repair after the tree resized the
branches above them. Setup into the macros lost nothing that bounds the block, and the paths
out of them, where the worst 1.0 path started, gained:

.. list-table:: Worst register paths at SS (make measure-sram)
   :header-rows: 1

   * - paths
     - release 1.0
     - recovery-1
   * - into the in-flight slots
     - 102.6 and 64.3 ps
     - 155.5 and 152.1 ps
   * - into the replay banks
     - 137.9 to 201.8 ps
     - 139.8 to 157.8 ps
   * - into the queues
     - 157.9 to 317.4 ps
     - 195.9 to 334.8 ps
   * - out of the lane buffers
     - 64.3 to 104.4 ps
     - 152.1 to 169.3 ps

The 1.0 figures include paths from ports, the 1.1 figures registers only. A first trial took
the feed from any level up to the root. The SRAM buffers then loaded the trunk, every
register of ``core_clk`` came 50 ps later (mean 298 ps against 248 ps at SS), and the macros
on the root net came 190 ps early, so the feed stays within one level of a leaf.

Receive inputs
--------------

Receive data is timed from the ``rx_clkN`` pin with a minimum delay of 0, so each capture
register's hold at SS needs a data delay as large as its clock insertion. In 1.0 the tree
builder gave each lane three levels, 110 to 142 ps at SS, and ``u_lane0.word[17]`` had nine
hold buffers. In recovery-1 the capture registers are clocked at 87 to 95 ps at SS. Each lane now has a tree built by script: a buffer at the pin, one buffer for
the 32 capture registers, one for the rest of the write side, one for synchronizer stages
placed far from the slice, and the lane's clock gate on the pin buffer's net with one buffer
behind it. The capture registers stand 2 to 16 um from the receive pins. Three other shapes
were tried and left:

.. list-table:: Receive clock trials
   :header-rows: 1

   * - tree
     - result
   * - one buffer at the slice for all sinks
     - the pin net carried 27.8 fF on the port's BUFx2 driver, 181 ps of slew, and the mean
       arrival rose from 152 to 160 ps at SS
   * - two levels, clock gate behind the slice buffer
     - ``beat0_word`` clocked at 166 ps against 63 ps for the capture registers, skew 85 ps
       at SS (limit 80)
   * - capture registers on the pin buffer's net
     - receive inputs 589, but 184 buffers more between ``word`` and the lane buffer and
       ``beat0_word``, 1,599 in all, and skew 81.8 ps at SS

The receive inputs are now the largest class (736, 5.75 a bit), because the pin buffer and
the capture buffer are both still needed.

Scan shift
----------

Chains were stitched by place before the tree, so a link often stepped from an early leaf to a
later one, or into a gated branch up to 60 ps later. A stage after the tree
(``flow/scan_order.tcl``) now stitches each chain again with the same flops and ports, leaf by
leaf in falling order of clock arrival and by place within a leaf. In recovery-1 the largest
step up on a link fell from 31.8 ps to 4.2 ps on every chain but one, and chain wire from
14,972 to 11,386 um (``scan_order.log``). On chain 1 one link steps up 15.0 ps, from a reset
synchronizer's stage to the lane's far synchronizer stage, which the lane's far buffer clocks
late; the flop's clock-to-output still covers it, so no lockup latch is needed. The first
link of each chain now goes from ``scan_in`` to the latest leaf, and six of those links start
below 0 ps of hold slack before repair, which accounts for most of the 22 buffers left.
``make measure`` shifts all 16 chains in simulation.

Hold repair in ``shift`` now pads nothing that meets its margin, so it works on ends that
miss in shift alone. In recovery-1 these were 8 ends after the tree and 2 on global routes, all
removal checks at the asynchronous pins of the reset synchronizers, which sign-off times in
``shift`` with the raw reset pins selected, and they took 18 buffers. In 1.0 the shift repair
added 362.

Tie cells and rebuffers
-----------------------

Synthesis leaves one tie cell of each value, and the repair step gave each load its own
(``RSZ-9912 ... added 678``). 600 of those loads are the register files' write masks and the
unused data bits of two of them. Each SRAM's constant pins now share one tie cell per 16 pins
on a net that the repair keeps whole, 37 in all. The 107 other constant pins (flops kept with a
constant input, and the asynchronous set of the reset synchronizers) still get a tie each.

Of the 1,732 rebuffers, 244 buffer ``scan_en`` (4,522 enable pins, about 19 each), 456 follow a
flop and 1,020 a gate. 542 drive more than 16 pins and 12 follow an SRAM output, so long wires
from the macros are not the cause. The 149 more than in 1.0 come from the higher setup margin.
We left them.

Routing
-------

One trial (the SRAM clocks, the two-level receive tree with the clock gate behind the slice
buffer, and the higher setup margins) left two markers at the request queue's east pin edge,
where the reroute of the two marked nets alone found no other way in::

   route_eco: 2 markers, 0 without a net, nets: _05132_ _05134_
   route_eco: 2 markers left

The reroute stage now also takes the nets of every pin within 1.5 um of a marker, for up to
three rounds. On the same database it rerouted 21 nets of the macro's pins and ended with no
marker after one round. The runs after it had no marker to mend. Global routing in recovery-1
overflows by 107 tracks after its first extra iteration against congestion and ends with none
in its final congestion table (1.0: 8 tracks at the same point), and detailed routing left no
marker. This record first said that the global route ends with 107 tracks, which misread the
router's log; the overflow is located in runs/eco_1_2.rst, section Global-route overflow.

Power and leakage
-----------------

.. list-table:: Standard-cell power
   :header-rows: 1

   * - figure
     - release 1.0
     - recovery-1
   * - at the workload, TT (power_mw minus macro_power_mw)
     - 11.45 mW
     - 11.03 mW
   * - clock, sequential, combinational
     - 2.59, 5.29, 3.58 mW
     - 2.41, 5.25, 3.37 mW
   * - leakage at SS (make measure-leakage)
     - 0.130 mW
     - 0.123 mW

What was not done
-----------------

The two macros that came out later than aimed were not clocked again. The receive inputs keep
two buffer levels of insertion. The rebuffers were counted and traced to their drivers but not
reduced.
