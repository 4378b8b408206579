Hand-off views
==============

Chip integration places smr as one hard macro, 184.95 um by 94.5 um, and times it from
a Liberty model at each corner. ``make handoff`` writes every view from the final routed
database into ``build/smr/handoff/``, and remakes only the views whose inputs changed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``smr.gds``
     - the layout
     - the GDS merge of the final DEF
   * - ``smr.v``
     - the routed netlist, without tap and filler cells
     - the final layout stage
   * - ``smr.lef``
     - the abstract: outline, pins and blockages
     - ``flow/handoff.tcl``
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - the timing model in func mode, one file a corner
     - ``flow/handoff.tcl``, one session a corner
   * - ``smr_ss.spef``, ``smr_tt.spef``, ``smr_ff.spef``
     - the extracted parasitics
     - the same sessions as the models
   * - ``smr_func.sdc``, ``smr_shift.sdc``
     - the constraints by mode, each with the files that it sources written in
     - a copy of ``constraints/``

The figures below come from ``make handoff`` on the layout of run pins-1.

Abstract
--------

Every signal port of the netlist is a pin of the abstract, on the layer and at the place
that the pin placement gave it: 266 pins on the south edge and 192 on the north edge on
M5, 20 on the west edge and 35 on the east edge on M4. VDD and VSS are the block's own M9
straps, 1.6 um wide at a pitch of 5.4 um (33 for VDD from x = 5.96 um, 34 for VSS from
x = 3.36 um), running from y = 2.151 um to 92.349 um.

The block routes signals on M1 to M7 all over the core, and its grid takes M8 and M9, so
every layer that holds a shape is blocked over the whole outline. An abstract that
blocks only around the shapes, grown by the default amount, would still have covered 82% to 89%
of the outline on M1 to M4, 51% on M5, 71% on M6 and 27% on M7, and the gaps would lead
top wires through the block's channels. The top therefore routes nothing across the
block and reaches its supply only through the M9 pin shapes, so a top grid on M9 must
run its straps over the block's.

Timing models
-------------

Each corner's model is written in a session that has loaded only that corner's
libraries, because with two corners loaded the fast model takes figures of the slow one.
In a trial with ss and ff loaded together, the ff model got the ss minimum period on all
six clocks (883.1 ps for ``core_clk`` against 633.3 ps alone), and one other table moved
by 0.02 ps. The model reads the func constraints with the routed parasitics of the same
session, so the clocks are propagated through the built trees, and ``scan_en`` and
``test_mode`` are held at 0.

The constraints for the model are a copy of ``smr_func.sdc`` without the
``set_driving_cell`` lines, written under ``build/`` when the constraints change, so that
no driver of ours is counted into the arcs. The top adds its own. In this run the ss
model came out the same with and without those lines.

.. list-table:: Arcs of the models, at a clock slew of 40 ps, a data slew of 20 ps and a load of 5 fF (late table, rise and fall)
   :header-rows: 1

   * - arc
     - ss (0.63 V, 100 C)
     - tt (0.70 V, 25 C)
     - ff (0.77 V, 0 C)
   * - ``core_clk`` to ``tx_data[0]``
     - 378.9, 370.9 ps
     - 263.0, 260.3 ps
     - 197.5, 196.9 ps
   * - ``core_clk`` to ``tx_valid``
     - 486.1, 480.6 ps
     - 336.8, 335.0 ps
     - 249.3, 248.6 ps
   * - ``core_clk`` to ``resp_valid``
     - 427.4, 420.9 ps
     - 293.6, 292.0 ps
     - 219.0, 218.4 ps
   * - setup of ``req_valid`` to ``core_clk``
     - 255.6, 284.4 ps
     - 159.4, 170.9 ps
     - 109.6, 115.5 ps
   * - hold of ``req_valid`` to ``core_clk``
     - 80.3, 81.4 ps
     - 66.6, 69.3 ps
     - 59.0, 60.1 ps
   * - setup of ``rx_data0[0]`` to ``rx_clk0``
     - 186.3, 212.0 ps
     - 121.5, 128.9 ps
     - 87.1, 87.0 ps
   * - minimum period of ``core_clk``
     - 883.1 ps
     - 713.0 ps
     - 633.3 ps

Each model holds 1,028 timing groups over its 513 signal ports. The early clock-to-output
stands in a second group of each output arc, for example 361.0 ps against the late
378.9 ps for ``tx_data[0]`` at ss.

We wrote the ss model twice more to see what the constraints put into it. Without the
clock uncertainty only the minimum periods fell (883.1 to 855.1 ps for ``core_clk``).
Without the on-chip variation derates the setup and hold checks fell (the setup of
``req_valid`` from 255.6 to 226.1 ps), while the clock-to-output and clock tree arcs stayed
the same. A top that derates cell delays but not timing checks should then count the
block's derate once on each arc.

What the models leave out
-------------------------

- Shift mode has no model. Scan paths through the block are timed on the netlist and the
  SPEF with ``smr_shift.sdc``.
- The SRAMs have a typical view only, which serves every corner with a 10% derate. Arcs
  that pass through an SRAM are estimates at ss and ff.
- A max-delay bound cannot be written into Liberty. The six reset pins get a setup check
  to their clock and no hold check in the model, and the top must carry their bounds
  (budget plus 600 ps from the pin) from ``smr_func.sdc``.
- The model writer leaves out exceptions with ``-to`` or ``-through``. In this block those
  are the crossing bounds between registers, which touch no port.
- The couplings of the SPEF count as grounded capacitance, so the arcs hold no crosstalk
  delay.
- There are no power tables. The Liberty area (9,869.7 um2) is not the outline's
  17,478 um2, which only the abstract gives.

Parasitics
----------

The three SPEF files are extracted from the routed metal with the kit's only set of RC
rules, which holds a single model. They therefore hold the same wires: 26,154 nets, a
total of 39.062 pF, and the same total resistance to within 0.03 ohm. The files differ in
14 nets, by the last digit of a resistance or the numbering of internal nodes. The 377
nets of the netlist that have no entry each reach one pin only, an unused output of an
SRAM or of a full adder, and have no metal.

Constraints
-----------

``smr_func.sdc`` and ``smr_shift.sdc`` are the block's own constraints, for timing the
flat netlist with the SPEF. Each copy has the clock, port, reset and crossing files that
it sources written in, so that it stands alone. Both still source the SDC helper of the
sign-off command, whose ``at_mean_arrival`` sets the port budgets against the mean clock
arrival at the registers.

Checks
------

``scripts/check_handoff.py`` checks each view against the routed netlist as the rule that
wrote it finishes, and the rule fails and removes the view when a check fails.

.. list-table::
   :header-rows: 1

   * - view
     - must hold
   * - abstract
     - ``MACRO smr`` with a size, a pin with a shape and the netlist's direction for
       every signal port, no pin that the netlist lacks, a power and a ground pin, and
       blockages on M1 to M7
   * - timing model
     - ``cell smr`` with every port in the netlist's direction, no other port, and at
       least one timing group
   * - parasitics
     - design ``smr``, a ``*D_NET`` for at least 95% of the netlist's nets, and no net that
       the netlist lacks

``make handoff-negative`` drops the ``req_valid`` pin from a copy of the abstract with
``tests/cases/lef_pin_dropped.sed`` and must see the check fail on it::

    handoff: build/smr/pnr/handoff_negative/smr.lef: missing pin req_valid
    handoff: FAIL build/smr/pnr/handoff_negative/smr.lef MACRO smr 184.95 x 94.5 um, 512 of 513 signal pins, supply VDD VSS, blocked M1 M2 M3 M4 M5 M6 M7

OpenROAD reads the abstract and the three models back without a warning. No top has used
these views yet, so placement, timing and extraction with them at a top are untested.
