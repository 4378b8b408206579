Top-level trial of the hand-off views
=====================================

Run top-trial-1 is ``make top-trial top-trial-negative`` in the working checkout after
release 1.0, on the hand-off views of the layout that release-1.0 signed off (the abstract,
the models and the constraints equal those of release-1.0 byte for byte). It asks whether a
top can place, route, power and time the block from its views alone, and whether the
top's timing from the models agrees with flat timing across the hierarchy.

The trial top
-------------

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
----------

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
-------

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
-----------

Run top-trial-2 is ``make signoff`` in a fresh clone of commit 9c8b3ee, with an empty build
folder and an empty home folder, after the trial joined ``make signoff`` (25 min 39 s). It
ended in SIGNOFF PASS with 28 checks passed, its final DEF equals that of release-1.0 byte for
byte, and every own measurement, negative case, hand-off check and the trial top passed with
the figures above (1.48 ps at SS and 1.07 ps at FF). ``.ci/run`` passed in another fresh
clone of the same commit (12 of 12 steps).

Not checked
-----------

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
