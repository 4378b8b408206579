Hand-off views
==============

Chip integration places smr as one hard macro, times it from a Liberty model or from its
netlist and parasitics, and connects its supply on M8 and M9. The base block of releases 1.0
to 2.1 is 184.95 um wide and 94.5 um tall, and the tall derivative of release 3.0, which HEAD
builds, is 94.50 um wide and 184.95 um tall.
``make handoff`` writes every view from the final routed database into
``build/smr/handoff/``, reads each one back into the program that consumes it, and
remakes only the views whose inputs changed. ``make signoff`` runs it after the sign-off
run.

From release 2.0 one layout serves both speed grades (specification, section Speed grades).
It is built for the 1,250 MHz grade. Every view but the constraints is written once, at
that grade, and serves both. The constraints are written for each grade (section
Constraints, Speed grades).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``smr.gds``
     - the layout, the GDS merge of the final DEF
     - sign-off (DRC and LVS)
   * - ``smr.v``
     - the routed netlist without tap and filler cells
     - the timer, with each corner's SPEF
   * - ``smr_physical.v``
     - the routed netlist with its tap and filler cells
     -
   * - ``smr.lef``
     - the abstract: outline, signal pins, supply pins on M8 and M9, blockages on M1 to M7
     - the router's pin access
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - the timing model in func, one file a corner
     - the timer, and the comparison with flat timing
   * - ``smr_shift_ss.lib``, ``smr_shift_tt.lib``, ``smr_shift_ff.lib``
     - the timing model in scan shift, one file a corner
     - the timer, and the comparison with flat timing
   * - ``smr_ss.spef``, ``smr_tt.spef``, ``smr_ff.spef``
     - the extracted parasitics
     - the timer, with the netlist
   * - ``smr_func_ss.sdc`` to ``smr_shift_ff.sdc``
     - the constraints of each mode for each corner at the 1,250 MHz grade, as plain SDC
     - the timer, with the netlist and the SPEF
   * - ``smr_func_ss_standard.sdc`` to ``smr_shift_ff_standard.sdc``
     - the same at the standard grade
     - the timer, with the netlist and the SPEF
   * - ``gray_buses.rst``, ``gray_buses.csv``
     - the Gray buses' delay and bit spread at SS and FF
     -
   * - ``clocks.rst``, ``clocks.csv``
     - each clock's reference arrival, from which port budgets count, and its insertion and
       skew at SS, TT and FF
     -

Unless the text names another run, the figures below come from ``make handoff`` in run
release-1.1. That run is ``make signoff`` in a fresh clone of commit e8eea50, which is release
1.1, and it ended in SIGNOFF PASS in both modes at SS, TT and FF.

Views of the tall derivative (release 3.0)
------------------------------------------

The derivative's views are the files above, written and read back by the same targets from
its own routed database. Unless the text names another run, the results below come from run
``release-3.0``. Three things differ from the base.

The abstract has the derivative's outline and pins. Its 513 signal pins stand on all four
edges in the order that the interface gives (SMR interface, section Pin order): 266 on the
west edge and 197 on the east edge on M4, 25 on the north edge and 25 on the south edge on M5.
Its supply metal on M8 and M9 includes the core ring in the margin.

``make lef-pins`` checks the abstract against the derivative's own pin order, read from the
interface document, and no longer against the pins of release 1.1
(``doc/handoff/pins_1_1.txt``). Every signal pin must
stand on its specified edge and layer, in the specified order along its edge, with one shape,
and every ``ring_out`` and ``scan_out`` pin must have the width and, within 0.5 nm, the x of its
``ring_in`` or ``scan_in`` partner, because the two meet across the abutted edge of the column.
Result: 513 signal pins on their edges and layers in the specified order and 25 passed pins
within 0.0005 um of their partners' x, and each bad input gives its one miss (run
``release-3.0``).

.. list-table:: Bad inputs of ``make lef-pins-negative``
   :header-rows: 1

   * - case
     - what it breaks
     - the check reports, as its only miss
   * - ``lef_pin_buried.sed``
     - ``core_clk`` moved from the west edge into the middle of the block
     - ``pin core_clk at (...) is on no edge, specified west``
   * - ``lef_pin_out_of_order.sed``
     - ``scan_en`` moved along the east edge from the shared inputs into the request port
     - ``pin scan_en at place ... of the east edge, specified place 89``
   * - ``lef_pin_partner_apart.sed``
     - ``ring_out_data[3]`` one M5 track (0.048 um) east of its partner
     - ``pin ring_out_data[3] at x 76.716 um, 0.048 um east of its partner ring_in_data[3]``

The chains are described in a DEF scan view, ``smr_scan.def``, with a side table,
``smr_scan_chains.csv``. ``make scan-def`` writes both from the netlist and the layout DEF of
one stage, since the chains are stitched again after the clock tree. ``make signoff`` writes
them from the final stage into ``build/smr/handoff/scan/``. The view holds a ``SCANCHAINS`` section of 16 chains. Each
chain has a partition named after its clock and edge, starts at ``scan_in[N]``, lists its
flops in shift order from ``SI`` to ``QN``, ends with its lockup latch from ``D`` to ``Q`` with
``BITS 0`` and stops at ``scan_out[N]``. The table gives each chain's ports, clock, length,
polarity at ``scan_out``, first and last flop, lockup latch and ``scan_en`` gate. The read-back
parses the view, splices it into the layout DEF, reads that into the router's database and
writes it out again, and compares all three with a fresh trace of the netlist and with the
table. ``make scan-def-negative`` requires the read-back to fail on a view with one flop
dropped from chain 7, and the writer to fail on a netlist with chain 3's lockup latch
removed. Result: 16 chains and 4,529 flops (four of 102, one of 95, eleven of 366, chain 4
inverting at ``scan_out``), given alike by the view, the reader and the writer, and both bad
inputs fail (run ``release-3.0``).

Views of release 2.1
--------------------

Release 2.1 is a metal-only change of the routed 2.0 layout in its spare cells. At its commit
(6fa8405), ``make signoff`` built every view above from the ECO's final database as well, for both grades,
into ``build/smr/eco_handoff/``, and ran the same read-back checks, model checks, negative
cases and trial top on them (``make eco-own-checks``). Its spare map ``spares.csv`` marks
each spare cell used or free, and ``spares_summary.txt`` counts them by kind, region and
group. ``make spares-check`` holds every input of a used spare driven and its output the only
driver of its net, and keeps every free spare on its group's tie. The scan chains are
described in the integration notes (section Release 2.1): chain 13 holds the new flop.

In run release-2.1 every one of them passed:

- The abstract's 515 pins equal those of 1.1 and 2.0 in name, direction, use, layer and shape
  (``make lef-pins``, which fails on a moved pin), and the router reaches all 513 signal pins.
- Each Liberty model has 513 ports and 1,028 timing arc sets (1,034 in shift), and each SPEF
  holds 23,859 nets, 98.5% of the netlist's 24,222 (the others drive no load).
- Each mode's constraints time 1,038 clock and port slacks as their source at each corner, at
  both grades.
- The model check found the models within 0.48 ps of flat timing (tolerance 2 ps): +0.45,
  +0.42 and +0.43 ps in func at SS, TT and FF, +0.48, +0.31 and +0.33 ps in shift.
- The trial top agreed with flat timing within 0.80 ps at SS and 0.57 ps at FF over all 467
  data ports.
- The spare map counts 20 used and 400 free spare cells, and ``make spares-check`` passed with
  its bad inputs.

Views of release 1.2
--------------------

Release 1.2 is an ECO on the routed 1.1 database. ``make signoff`` builds every view above
from the ECO's final database as well, into ``build/smr/eco_handoff/``, and ran the same
read-back checks, model checks, negative cases and trial top on them (``make eco-signoff``).
In run release-1.2 every one of them passed:

- The abstract's 515 pins (513 signal pins with VDD and VSS) equal those of 1.1 in name,
  direction, use, layer and shape (``make eco-lef-pins``, which fails on a moved pin), and the
  router reaches all 513 signal pins.
- Each Liberty model has 513 ports and 1,028 timing arc sets (1,034 in shift), and each SPEF
  holds 23,900 nets, 98.1% of the netlist's 24,357 (the others drive no load).
- Each mode's constraints time 1,038 clock and port slacks as their source at each corner.
- The trial top agreed with flat timing within 0.92 ps at SS and 0.74 ps at FF over all 467
  data ports.

.. list-table:: Model check of the 1.2 views in run release-1.2
   :header-rows: 1

   * - model
     - arcs
     - worst difference
     - arc
   * - func, ss
     - 1,868
     - +0.60 ps
     - ``resp_data[5]`` late, rising
   * - func, tt
     - 1,868
     - +0.38 ps
     - ``resp_status[3]`` late, falling
   * - func, ff
     - 1,868
     - +0.38 ps
     - ``resp_status[1]`` late, falling
   * - shift, ss
     - 128
     - +0.62 ps
     - ``scan_out[6]`` late, falling
   * - shift, tt
     - 128
     - +0.38 ps
     - ``scan_out[5]`` late, rising
   * - shift, ff
     - 128
     - +0.38 ps
     - ``scan_out[5]`` late, rising

The sections below describe the views as built for 1.1; the 1.2 views are built the same way
from the ECO's database and differ in the 242 added and 107 removed cells.

Abstract
--------

Every signal port of the netlist is a pin of the abstract, on the layer and at the place
that the floorplan gave it: 266 pins on the south edge and 192 on the north edge on M5,
20 on the west edge and 35 on the east edge on M4. The interface gives their order (SMR
interface, Pin order).

The chip's top is built around the pins of release 1.1, so no later layout may move one.
``doc/handoff/pins_1_1.txt`` holds the pin blocks of the 1.1 abstract, written by
``scripts/compare_lef_pins.py --extract`` from ``build/smr/handoff/smr.lef`` of ``make
handoff`` at commit 6a5df38, whose 1.1 layout is that of release 1.1. ``make lef-pins``
compares the abstract with it and fails on any pin that is missing, new, or different in
direction, use, layer or shape. The abstract of the 2.0 layout (``make lef-pins`` after
``make handoff`` on the routed database of commit 35e73c9) has all 515 pins of 1.1, 513
signal pins with VDD and VSS, unchanged.

The block routes signals on M1 to M7 all over the core, so each of those layers is
blocked over the whole outline, and the top routes nothing across the block. On the layout
of run pins-1, an abstract that blocked only around the shapes would still have covered 82%
to 89% of the outline on M1 to M4, 51% on M5, 71% on M6 and 27% on M7, and its gaps would
lead top wires through the block's channels.

M8 and M9 hold only the supply mesh, and their straps are the VDD and VSS pins. The M9
straps run upright, 1.6 um wide at a pitch of 5.4 um (33 for VDD from x = 5.96 um and 34
for VSS from x = 3.36 um), from y = 2.151 um to 92.349 um. The M8 straps run across at
the same width and pitch (16 for VDD and 17 for VSS). The abstract writer blocks every
layer that holds a shape, so the hand-off stage takes its M8 and M9 blockages out again,
and a top mesh on either layer can run over the block and land on the straps.

The router reads the abstract back in a top of one instance and finds an access point for
each of the 513 signal pins. The pins stand on the block's own routing tracks, so the
instance must sit where the top's tracks meet them. In the check its origin lies on a
multiple of 0.576 um, which is a multiple of every routing pitch (36, 48 and 64 nm).
Placed at 10 um instead, 58 of the 513 pins, all of the M4 pins among them, had no access
point (run release-1.0, whose abstract is the same file as that of release-1.1).

Timing models
-------------

Each corner's model is written in a session that has loaded only that corner's libraries,
because with two corners loaded the fast model takes figures of the slow one. In a trial
on the layout of run pins-1 with ss and ff loaded together, the ff model got the ss
minimum period on all six clocks (883.1 ps for ``core_clk`` against 633.3 ps alone). The
model reads the func constraints with the routed parasitics of the same session, so the
clocks are propagated through the built trees, and ``scan_en`` and ``test_mode`` are held
at 0. The constraints for the model are a copy of ``smr_func.sdc`` at the 1,250 MHz grade
without the ``set_driving_cell`` lines, so that no driver of ours is counted into the arcs.

The same models serve the standard grade, because their arcs do not depend on the period
or the port budgets. In a trial on the routed layout of commit 35e73c9, the SS models
written from the standard grade's constraints differed from those of the 1,250 MHz grade
only in the minimum periods of ``core_clk`` and the four lane clocks, by less than
0.0001 ps, and the shift model did not differ at all.

Each model holds 1,028 timing arc sets over its 513 signal ports. The early
clock-to-output stands in a second group of each output arc.

The shift models are written the same way, one corner a session, from ``smr_shift.sdc``
without its ``set_driving_cell`` lines, with the parasitics that the corner's func session
extracted. All six clocks then have the 10 ns tester waveform, ``scan_en`` and
``test_mode`` are held at 1, and each ``scan_in`` pin reaches its chain's first flop through
the scan input. Each shift model holds 1,034 timing arc sets. The chip's scan paths use
its ``scan_in`` and ``scan_out`` arcs, and those are the ones compared below. The other
ports keep arcs too, because the shift constraints give them budgets, but no pattern passes
through them.

The setup and hold tables of the model already hold the 5% on-chip variation derates,
and no clock uncertainty. Its clock-to-output tables hold no derate. A top that derates
every cell delay by 5%, as the specification's on-chip variation asks, therefore derates
the model's output arcs correctly and leaves its checks alone, since checks are not cell
delays. Without that derate the block's outputs come out 16.5 to 27.5 ps optimistic at SS.

Model check
~~~~~~~~~~~

``make model-check`` (part of ``make handoff``) compares each corner's model with flat
timing of the final database, its SPEF and the model's constraints. Both sides use the same
clocks and uncertainty, 40 ps slews at the clocks and 20 ps at the data, no output load
and a port delay of 0, all on the model's table indices, and the model side derates cell
delays by 5% as a top would. Every data port of ``req_*``, ``resp_*``, ``tx_*``,
``rx_data*`` and ``ring_*`` gives its setup and hold slack, or its late and early arrival,
for a rising and a falling port. The shift models are compared in the same way on their
``scan_in`` and ``scan_out`` ports, each against the clock of its chain's domain, with the
shift constraints on the flat side and ``scan_en`` and ``test_mode`` at 1 on both. A
difference over 2 ps, a missing port or path, a port timed against another clock, or a line
that cannot be read fails the check.

.. list-table:: Model check in run release-1.1
   :header-rows: 1

   * - corner
     - arcs
     - worst difference
     - arc
   * - ss
     - 1,868
     - +0.60 ps
     - ``resp_data[6]`` late, rising
   * - tt
     - 1,868
     - +0.37 ps
     - ``ring_out_data[7]`` late, falling
   * - ff
     - 1,868
     - +0.36 ps
     - ``resp_status[1]`` late, falling

.. list-table:: Model check of the shift models in run release-1.1
   :header-rows: 1

   * - corner
     - arcs
     - worst difference
     - arc
   * - ss
     - 128
     - +0.62 ps
     - ``scan_out[6]`` late, falling
   * - tt
     - 128
     - +0.37 ps
     - ``scan_out[7]`` late, rising
   * - ff
     - 128
     - +0.37 ps
     - ``scan_out[5]`` late, rising

In the func models the hold arcs agree within 0.01 ps. Both sides read the same SPEF in the
same timer, so the check tests the model writer and not the extraction. It reads each table
at one point. Reset and test pins and the minimum periods are not compared, nor are the
scan ports in func or the data ports in shift.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have a typical view only, which serves every corner with a 10% derate. Arcs
  that pass through an SRAM are estimates at ss and ff, and a top should derate them by
  10% and not 5%. The compared arcs agree within 0.62 ps under a uniform 5% derate, so
  none of them seems to pass through an SRAM, but their paths were not traced one by one.
- A max-delay bound cannot be written into Liberty. The six reset pins get a setup check
  to their clock and no hold check in the model, and the top must carry their bounds
  (budget plus 600 ps from the pin) from the constraints.
- The model writer leaves out exceptions with ``-to`` or ``-through``. In this block those
  are the crossing bounds between registers, which touch no port.
- The couplings of the SPEF count as grounded capacitance, so the arcs hold no crosstalk
  delay.
- There are no power tables, and the Liberty area is the cells' sum, not the outline's
  17,478 um2, which only the abstract gives.

Parasitics
----------

The kit has one set of RC extraction rules, with a single model, and sign-off uses the
same set at every corner. An SS view at maximum RC and an FF view at minimum RC therefore
cannot be built here. ``smr_ss.spef`` and ``smr_ff.spef`` are extracted with that set in
each corner's session and hold the same wires: 23,765 nets with a total of 37.715 pF. The
files differ in 138 lines, by the last digit of a value or the numbering of internal
nodes. A top that needs RC corners must scale these.

The netlist leaves 457 driver pins without parasitics. Each drives no load, such as an
unused read bit of an SRAM or the unused carry of a full adder, and has no metal.

Constraints
-----------

The block's constraints set the port budgets through the sign-off command's SDC helper,
against the register whose clock arrival is nearest the mean at the corner that is loaded.
The hand-off constraints are those budgets written back by the timer as plain SDC, one
file for each mode and corner, with the clock pin of the chosen register named as the
reference pin. They need no helper file, and a top applies them to the block's netlist.
The drivers and loads of the block's own constraints are left out, since the top has its
real ones.

Each file is written after the corner's parasitics are read, so that the helper sees the tree
with its wires, as sign-off does. Written without them, as until commit 4cf17a3, the files
named a register behind a clock gate for ``core_clk`` (``u_tx.tx_data[101]`` at SS), whose
routed arrival lies 11.2 ps before the mean, and so shifted every ``core_clk`` budget by that
much against sign-off's. Now the named register lies within 0.8 ps of the one that sign-off
names at each corner (measured on the layout of run candidate-2.0).

The helper picks another register at each corner, so a single file cannot serve all
three. Timed at tt or ff with the file of ss, the views of run release-1.1 gave port slacks
up to 16.8 ps away from those of the corner's own file (the hold slack of ``resp_tag[0]`` at
ff), because both the register's distance from the mean and its common clock path with the
port's own register change.

Speed grades
~~~~~~~~~~~~

The two grades differ only in their periods and port budgets, so each grade gets its own
set of six files and shares the netlist and SPEF. The files of the 1,250 MHz grade keep
the plain names (``smr_func_ss.sdc``), and those of the standard grade carry the grade in
their name (``smr_func_ss_standard.sdc``). They stand in the same folder, so that the
hand-off is one folder, and a file copied out of it still says which grade it times.

The block's constraints take the grade from ``SMR_GRADE`` and have no default. Before
the timer reads them, each mode's constraints are written out as one file with the files
that they source, and that file sets the grade on its first line (``set SMR_GRADE
standard``). The intermediate files of each grade stand in a folder of their own
(``handoff_1250`` and ``handoff_standard`` in the layout's build folder), so that the two
grades never overwrite each other. Each written file is checked against its own grade's
source, in the same way for both grades.

Checks
------

.. list-table::
   :header-rows: 1

   * - view
     - must hold
   * - abstract (file)
     - ``MACRO smr`` with a size, a pin with a shape and the netlist's direction for every
       signal port, no pin that the netlist lacks, VDD and VSS pins with shapes on M8 and
       M9, blockages on M1 to M7 and none on M8 or M9
   * - abstract (router)
     - an access point for every signal pin
   * - abstract (pins)
     - every pin of release 1.1 in the same name, direction, use, layers and shapes, and
       no other pin
   * - timing model (file)
     - ``cell smr`` with every port in the netlist's direction, no other port, and at
       least one timing group
   * - timing model (timer)
     - the cell and as many pins as the netlist has ports, with timing arcs
   * - timing model (flat timing)
     - every compared arc within 2 ps of flat timing
   * - parasitics (file)
     - design ``smr``, a ``*D_NET`` for at least 95% of the netlist's nets, and no net that
       the netlist lacks
   * - netlist, parasitics and constraints (timer)
     - every driver with a load annotated, and, for each grade, mode and corner, the slack
       of every clock and port equal to the one from the block's own constraints (1,038
       figures a file)

Each check fails on a case in ``tests/cases``, in ``make handoff-negative`` and, for the
pins of release 1.1, in ``make lef-pins-negative``:

.. list-table::
   :header-rows: 1

   * - case
     - what it breaks
     - the check reports
   * - ``lef_pin_dropped.sed``
     - the ``req_valid`` pin of the abstract
     - ``missing pin req_valid``
   * - ``lef_pin_buried.sed``
     - the ``core_clk`` pin moved into the middle of the block
     - ``pin core_clk has no access point``, and ``MISS pin core_clk differs`` as the
       only difference from release 1.1
   * - ``spef_net_dropped.sed``
     - the parasitics of the first net in the file (a net with three loads in 1.1, the
       ``core_clk`` port net in the 1.2 ECO, whose net numbering differs)
     - ``driver ... has N loads and no parasitics``
   * - ``sdc_budget_changed.sed``
     - the output budget of ``resp_valid`` in ``smr_func_ss.sdc`` and in
       ``smr_func_ss_standard.sdc``, set to 600 ps (the grades give 360 ps and 425 ps)
     - the ``resp_valid`` slack lower than the source's, at each grade
   * - ``model_arc_changed.sed``
     - the setup table of ``req_valid`` in ``smr_ss.lib``
     - ``MISS ss req_valid setup rise``, by 34.74 ps, and no other arc
   * - ``model_shift_arc_changed.sed``
     - the hold table of ``scan_in[3]`` in ``smr_shift_ss.lib``
     - ``MISS shift ss scan_in[3] hold rise``, by 31.24 ps, and no other arc

Trial top
---------

``make top-trial`` places one copy in a small top, routes and powers it from the abstract,
and times the top's registers against the block at SS and FF from the models and flat, with
``smr.v`` and its SPEF under the instance (run record "Top-level trial of the hand-off views"). The router left no marker,
every block pin was connected, and the two timings agreed within 0.93 ps over all 467 data
ports (``resp_data[28]`` setup at SS), against 5 ps allowed. The top's M8 and M9 straps had
to be joined across the block by script, because the grid generator stopped them at its
outline. A merged GDS with DRC and LVS across the boundary, IR drop at the top and shift
timing at the top were not tried.
