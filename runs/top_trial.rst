Top-level trial of the hand-off views
=====================================

The trial top places, routes and times copies of the block from their hand-off views alone.
Since release 3.0 it is the chip's own arrangement: a column of four abutted derivative
blocks, in which the ring and the 16 scan chains pass from block to block with no wire
between them. The single-block trial of release 1.0 follows it as it was recorded.

The column of four blocks (release 3.0)
---------------------------------------

Run top-trial-3 is ``make top-trial top-trial-negative`` in the working checkout, with
``PNR_DIR``, ``HANDOFF_DIR`` and ``TOP_TRIAL_DIR`` pointing at a build folder of its own. The
views come from a routed layout of the derivative that had been built beforehand. Make held
that layout and every stage before it, and wrote only the abstract, the netlist, the SS and
FF models and parasitics and the shift models. The commit that built that layout is not
recorded, so the figures below belong to those views and are not a release's.

The trial column
~~~~~~~~~~~~~~~~

``scripts/top_trial_netlist.py`` writes ``smr_top`` with four blocks, ``u_smr0`` at the top of
the column and ``u_smr3`` at the bottom. The nets ``hopK_ring_valid``, ``hopK_ring_data`` and
``hopK_scan`` join the ``ring_out`` and ``scan_out`` pins of block K to the ``ring_in`` and
``scan_in`` pins of block K+1. As in the first trial, a register on the port's own clock
launches each data input and captures each data output, 1,796 registers in all.

.. list-table:: Top ports of the trial column
   :header-rows: 1
   :widths: 40 60

   * - ports
     - reach
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``
     - the pin of the same name on all four blocks
   * - ``smrK_rx_clkN``, ``smrK_rx_rst_nN``
     - ``rx_clkN`` and ``rx_rst_nN`` of block K alone, as the lanes of the PHY would
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in``
     - block 0
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out``
     - block 3

``flow/top_trial/layout.tcl`` stops at once unless every one of the 1,092 block inputs is on a
net with exactly one driver (``flow/top_trial/inputs.tcl``). It then makes a die of 129.06 x
774.36 um with the column at x 17.28 um (30 steps of 0.576 um) and block K at
y = 17.28 + (3 - K) x 184.95 um, all in R0. Each top port stands on the die edge straight
across from the pin that it feeds, on that pin's track. A shared port stands beside the pin of ``u_smr1``. The
top has a tree for each of its 18 clocks (``core_clk``, ``ring_clk`` and 16 lane clocks), and
each block's clock pins are sinks of those trees.

The hops need no wire. Each hop's two pins are M5 rectangles of 0.024 x 0.084 um with the
same x span, and the output's south edge lies on the input's north edge. The router drew no
wire on any of the 75 hop nets and left no marker, and the extraction joins each pair with one
resistor of 0.152 ohm and no capacitance::

   top_trial: hop nets whose pins meet across the abutted edge: 75 of 75
   top_trial: router markers 0
   top_trial: unrouted nets 0 of 2233
   top_trial: hop nets with router wires 0 of 75, 0.000 um in all

Pin access and the supply
~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout stopped in detailed routing. The blocks repeat every 184.95 um, which is
3,853.125 pitches of M4 (0.048 um), so the west and east pins of blocks 0 to 2 stood 0.018,
0.012 and 0.006 um off the die's M4 tracks. The router found no access point on 1,389 pins,
the 463 west and east pins of each of those three blocks. The layout script now lays the M4
tracks again in one band a block, each in step with that block's own M4 pins.

The second layout routed with 24 markers. The pin placer had put the lane ports on the die's
first M4 tracks rather than the bands, which gave 13 off-track markers, 6 spacing markers
between ``smr0_rx_clk3`` and ``smr0_rx_rst_n3`` and a short. Four more stood on M9, where a top
VSS strap 1.6 um wide ran 0.8 um from each block's 0.6 um VDD ring, closer than the 1.0 um that
the kit asks of metal that wide. The script now places each port itself, on its block pin's
track, and puts a halo of 2.16 um around each block, which keeps the grid and the cells off the
rings. A strap cut by the column is joined across it only where it stays 1 um from every block
shape of the other net. The M8 straps are not joined, because 184.95 um is not a multiple of
their 5.4 um pitch, so they could not lie on the M8 pins of all four blocks. Each block takes
its supply through its M9 pins.

.. list-table:: Layouts of the trial column
   :header-rows: 1

   * - check
     - one M4 grid
     - M4 bands, ports by the placer, no halo
     - final
   * - block pins without router access
     - 1,389
     - 0
     - 0
   * - router markers
     - not routed
     - 24
     - 0
   * - unrouted nets
     - not routed
     - 0
     - 0

In the final layout 34 M9 straps are joined across the column and 3 are left cut beside the
rings. All 124 of the blocks' 1.6 um M9 straps lie under a top strap of their net, and the
grid check connects both rails. The SPEF joins all the pins of each of its 2,308 nets, 2,052
block pins among them.

Hops and skew between blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/top_trial/timing.tcl`` times the routed column flat at SS and FF, with ``smr.v``
linked under each block and the block's SPEF read under each instance. It uses the top's
SPEF, propagated clocks, the 5% derate on every cell and net and the block's 10% on its
SRAMs. In func ``ring_clk`` is one top clock. In shift every clock port runs at 100 MHz on one
waveform and all are timed together, and each block's chains shift on its own pins, so chain
N of block K is launched on ``smrK_rx_clkN`` (lanes), ``ring_clk`` (chain 4) or ``core_clk``
(chains 5 to 15). ``flow/top_trial/hops.tcl`` times each hop at the capturing block's input
pin. The skew of a hop is the clock's arrival at the first cell behind the capturing block's
clock pin less that behind the launching block's pin. The same cells are taken in both
blocks, so this is the skew between the pins.

Each hop is then timed again with 80 ps more setup and hold uncertainty on every clock, which
takes the stated skew off every check in full. The 80 ps is the specification's skew within
one clock domain. ``flow/top_trial/hop_summary.py`` checks that every hop meets setup and hold
as routed and at the stated skew, and that each slack at the stated skew is the routed slack
less 80 ps. The table gives the worst hop of each edge.

.. list-table:: Hops of the trial column (run top-trial-3), slacks in ps
   :header-rows: 1

   * - mode, corner
     - edge
     - hops
     - setup
     - hold
     - skew
     - setup at 80 ps
     - hold at 80 ps
   * - func, SS
     - 0 to 1
     - 9
     - +3,405.27
     - +243.68
     - -0.24
     - +3,325.27
     - +163.68
   * - func, SS
     - 1 to 2
     - 9
     - +3,395.89
     - +233.40
     - +0.42
     - +3,315.89
     - +153.40
   * - func, SS
     - 2 to 3
     - 9
     - +3,401.34
     - +239.33
     - -0.06
     - +3,321.34
     - +159.33
   * - func, FF
     - 0 to 1
     - 9
     - +3,669.89
     - +117.17
     - -0.23
     - +3,589.89
     - +37.17
   * - func, FF
     - 1 to 2
     - 9
     - +3,665.99
     - +108.33
     - +2.41
     - +3,585.99
     - +28.33
   * - func, FF
     - 2 to 3
     - 9
     - +3,666.65
     - +115.15
     - -0.85
     - +3,586.65
     - +35.15
   * - shift, SS
     - 0 to 1
     - 16
     - +4,422.21
     - +5,204.35
     - -0.44 to +10.70
     - +4,342.21
     - +5,124.35
   * - shift, SS
     - 1 to 2
     - 16
     - +4,414.20
     - +5,239.31
     - -1.96 to +0.42
     - +4,334.20
     - +5,159.31
   * - shift, SS
     - 2 to 3
     - 16
     - +4,418.18
     - +5,232.70
     - -9.57 to +0.32
     - +4,338.18
     - +5,152.70
   * - shift, FF
     - 0 to 1
     - 16
     - +4,672.40
     - +5,063.88
     - -0.43 to +18.00
     - +4,592.40
     - +4,983.88
   * - shift, FF
     - 1 to 2
     - 16
     - +4,669.45
     - +5,101.04
     - -4.36 to +2.41
     - +4,589.45
     - +5,021.04
   * - shift, FF
     - 2 to 3
     - 16
     - +4,669.19
     - +5,092.38
     - -4.61 to +0.30
     - +4,589.19
     - +5,012.38

A skew moves a hop's setup and hold slacks by the same amount in opposite directions, so each
hop allows the capturing block's pin to lag the launching block's by up to its skew plus its
hold slack, and to lead it by up to its setup slack less its skew. Over all hops and both
corners this gives::

   top trial: ring hops allow the capturing block's clock pin from -3395.47 ps (setup at ss u_smr2/ring_in_data[3]) to +110.74 ps (hold at ff u_smr2/ring_in_valid) of the launching block's
   top trial: scan hops with lockup latches allow the capturing block's clock pin from -4413.78 ps (setup at ss u_smr2/scan_in[4]) to +5081.88 ps (hold at ff u_smr1/scan_in[12]) of the launching block's

The ring therefore limits the column. Its hops allow the ``ring_clk`` pin of a block to lag
that of the block above by up to 110.7 ps, set by the hold of ``ring_in_valid`` at FF, and to
lead it by up to 3.4 ns. At the stated 80 ps every ring hop still has at least 28.3 ps of hold
at FF. The slacks already carry the 8 ps hold and 100 ps setup uncertainty of ``ring_clk``, so
the allowed skew comes on top of them.

The lockup latch ahead of each ``scan_out`` is open while its clock is low, so the last bit of
a chain leaves at the falling edge, half a shift cycle after the edge that launched it. That
half cycle (5 ns) is why the scan hops hold with some 5 ns to spare. To see what the latches
buy, the summary also estimates the hold of each scan hop without them. It subtracts from the
hop's hold slack the gain of the latch: the earliest arrival at its output less the earliest
arrival at its input plus its D-to-Q delay (with the 5% early derate). Without the latches the
worst scan hop would hold with +91.4 ps at FF (``u_smr1/scan_in[10]``, a ``core_clk`` chain
whose capturing pin lags by 18.0 ps), which would allow a lag of only 109.4 ps.

Interface and negative cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model comparison of the first trial is kept for the west and east data ports of every
block, 1,796 ports at each corner, against the same 5 ps tolerance. The largest difference was
0.89 ps at SS (``u_smr1/rx_data2[14]`` hold) and 0.97 ps at FF (``u_smr1/rx_data2[11]`` hold).
The worst interface hold at FF, +0.21 ps flat into a block's ``core_clk`` inputs, belongs to
the trial's own port registers and tree, not to the block.

``make top-trial-negative`` saw every check fail on its bad input:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - what failed
   * - ``u_smr2/scan_en`` left open (``top_input_open.sed``)
     - the layout stopped with ``top_trial: FAULT block input u_smr2/scan_en is not connected``
   * - setup of ``req_valid`` set to 160 ps in the SS model (``top_model_arc_changed.sed``)
     - the comparison, on ``req_valid`` of each of the four blocks (40.2 to 41.0 ps) and no
       other port
   * - top SPEF without the ``core_clk`` port net (``top_spef_net_dropped.sed``)
     - the model side, for a loaded driver without parasitics
   * - first wire of that net cut (``top_spef_wire_cut.sed``)
     - the open-net check, ``net core_clk is open``
   * - stated skew raised to 150 ps at FF
     - the hop summary, on the hold of 26 of the 27 ring hops (``u_smr1/ring_in_data[3]``, with
       151.94 ps, still held)

The first case replaces the release 1.0 model case, whose change of about 2 ps in this model no
longer passed the 5 ps tolerance. ``make top-trial`` took 32 s from an empty trial folder and
``make top-trial-negative`` 10 s more, both on 8 threads.

Not checked
~~~~~~~~~~~

- No top GDS was merged with the blocks', so neither the abutted edges nor the boundary saw
  DRC or LVS. The hops are judged from the abstract's pin shapes, and the router's clean
  result is against the abstract only. No IR drop, antenna check or fill at the top.
- One top extraction serves both corners, and the layout ran at SS and at the 1,250 MHz grade
  only. The hops do not depend on the grade (``ring_clk`` and shift are the same in both),
  but the interface comparison was not run at the standard grade.
- The skew is taken from late rising arrivals at the first cell behind each pin. Early
  arrivals were not compared.
- The hold without lockup latches is an estimate from arrivals and the latch's delay, not the
  timing of a netlist without them.
- The ports at the column's ends (block 0's ``ring_in`` and ``scan_in``, block 3's ``ring_out``
  and ``scan_out``), the resets and the test pins have no top budget and were not timed. Capture
  mode was not timed.
- The 18 ps ``core_clk`` skew between blocks 0 and 1 at FF comes from the trial's own tree.
  The chip's tree will differ, which is why the allowed skew is stated rather than this one.

One block (release 1.0)
-----------------------

Run top-trial-1 is ``make top-trial top-trial-negative`` in the working checkout after
release 1.0, on the hand-off views of the layout that release-1.0 signed off (the abstract,
the models and the constraints equal those of release-1.0 byte for byte). It asks whether a
top can place, route, power and time the block from its views alone, and whether the
top's timing from the models agrees with flat timing across the hierarchy.

The trial top
~~~~~~~~~~~~~

``scripts/top_trial_netlist.py`` writes a top that holds ``u_smr`` in R0 at (28.8, 28.8) um,
a multiple of 0.576 um, in a 242.55 x 152.1 um die. A register on the port's own clock
launches each of the 243 data inputs and captures each of the 224 data outputs, and the
clocks, resets and test pins are top ports. ``flow/top_trial/layout.tcl`` lays it out from
``smr.lef`` and the SS model: floorplan, taps, a grid whose M8 and M9 straps repeat the
block's (1.6 um at a 5.4 um pitch, VSS first), placement, a tree for each of the six clocks,
and global and detailed routing. ``flow/top_trial/timing.tcl`` then times the routed top at
SS and FF, one corner and one side a session: with the corner's model, and flat, with
``smr.v`` linked under ``u_smr`` and its SPEF read with ``-path u_smr``. Both sides use the
top's SPEF, propagated clocks and the 5% derate on every cell and net, and the flat side
the block's 10% on its SRAMs. The block's other exceptions are crossing bounds between its
own registers and bounds from its reset pins, and no compared path passes them.

The supply
~~~~~~~~~~

The first layouts left the block unpowered. The grid generator stopped the top's M8 and M9
straps at the block's outline, though the abstract blocks neither layer, so no top strap
reached the block's supply pins::

   top_trial: supply pin shapes of u_smr under a top strap of their net: 0 of 100

and the grid check found ``u_smr/VDD`` and ``u_smr/VSS`` cut off. A separate grid for the
instance came out short of the pins' ends and was dropped. The layout script now joins
each cut M8 and M9 strap across the block (104 straps), after which every supply shape of
the block lies under a top strap of its net and the grid check connects both rails.

.. list-table::
   :header-rows: 1

   * - check
     - straps cut
     - straps joined
   * - block supply pin shapes under a top strap of their net
     - 0 of 100
     - 100 of 100
   * - grid check of VDD and VSS
     - block pins cut off
     - connected

Results
~~~~~~~

The router left no marker and no unrouted net. The top's SPEF joins all the pins of each
of its 593 nets, the block's 513 pins among them. The top's trees follow the models' clock
paths, so at SS the top's ``core_clk`` registers are clocked 211 ps after the block's pin.

.. list-table:: Interface slacks, model / flat, in ps
   :header-rows: 1

   * - corner
     - worst setup
     - worst hold
     - largest difference
   * - SS
     - +391.19 / +390.85
     - +49.88 / +49.64
     - 1.48 (``rx_data0[10]`` hold)
   * - FF
     - +621.24 / +620.95
     - +12.45 / +12.20
     - 1.07 (``rx_data0[9]`` hold)

All 467 data ports were compared at each corner, against a tolerance of 5 ps a port: the
model check's 2 ps at table points and 3 ps for reading between them at the top's own
slews and loads. The tolerance was written after the first tables were seen. ``make
top-trial-negative`` saw the comparison fail on ``model_arc_changed.sed`` (``req_valid``
setup 52.18 ps lower, and no other port) and on a top SPEF without the ``core_clk`` port
net (``top_spef_net_dropped.sed``), and the open-net check fail on a top SPEF with the
first wire of that net cut (``top_spef_wire_cut.sed``). The whole trial takes about 13 s.

Clean clone
~~~~~~~~~~~

Run top-trial-2 is ``make signoff`` in a fresh clone of commit 9c8b3ee, with an empty build
folder and an empty home folder, after the trial joined ``make signoff`` (25 min 39 s). It
ended in SIGNOFF PASS with 28 checks passed, its final DEF equals that of release-1.0 byte for
byte, and every own measurement, negative case, hand-off check and the trial top passed with
the figures above (1.48 ps at SS and 1.07 ps at FF). ``.ci/run`` passed in another fresh
clone of the same commit (12 of 12 steps).

Not checked
~~~~~~~~~~~

- The M8 and M9 straps over the block are joined by database calls, not by the grid
  generator's own options.
- No top GDS was merged with the block's, so there was no DRC or LVS across the boundary.
  The router's clean result is against the abstract only. No IR drop, antenna check or fill
  at the top.
- The router-marker count has read only reports without markers.
- Shift mode, the hand-off constraint files, logic between the registers and the pins, and
  the reset and scan pins, which have no top constraints, were not tried. One top
  extraction serves both corners, and the layout ran at SS only.
- Both sides share the timer and the block's extraction, so the trial tests the models and
  the boundary, not the extraction. The 1.5 ps spread on the ``rx_data0`` holds was not
  traced.
