Designed pin order and the core_clk tree (run pins-1)
=====================================================

Run pins-1 rebuilt the layout of the signed-off netlist (18,654 cells, the RTL of run
``final``) from the floorplan on, with three changes: the outline is fixed at the frozen
figures instead of being computed from the netlist, every signal pin is placed by script in
the order that the interface specifies, and the clock tree stage sizes the tree buffers that
feed SRAM clock buffers. ``make signoff`` on that layout ran every check (23 min 25 s), and
the own measurements ran on the same layout.

Pins
----

In run ``final`` the pin placer chose the order inside each lane's region by wire length, so
the hand-off order moved with every placement. The south edge read ``tx_data[9]``, ``[5]``,
``[4]``, ``[0]``, ``[3]``, ``rx_data0`` was split by a ``tx_data`` bit and ``rx_rst_n0`` sat
inside ``rx_data0``. The floorplan now places each pin with ``place_pin`` on a track, group by
group in the order of the interface's table (SMR interface, Pin order). Each lane's group is
centred on the logic of its slice, transmit bits at the replay bank and receive bits, with
clock and reset in their middle, at the lane buffer.

The first route with the new pins left two V5 cut-spacing markers at the east pin edge of
``u_respq.u_store_low.u_mem`` (x = 160.16 um), where response pins now stood over the macro's
own pin escapes::

   route_eco: 2 markers, 0 without a net, nets: _04520_ _04544_
   route_eco: 2 markers left

The reroute stage left both nets open (Open on M1 at the far pins), with and without its M1
via-in-pin setting, so it stopped the build as it should. The north groups now keep 1.5 um
clear of each north macro's pin edge, and the next route ended with no marker. ``make
pin-order`` compares the layout's pins with the interface, and it fails on a copy of the order
with ``tx_data[4]`` and ``tx_data[5]`` swapped (``tests/cases/pin_order_swap.sed``)::

   pin order MISS: south place 5 holds tx_data[5], specified tx_data[4]

Clock tree
----------

The tree report and the clock paths of the rebuilt placement gave the cause of the large
``core_clk`` skew. The tree builder balances the registers alone (10.6 ps by its own
estimate), since the SRAM clock pins are taken off the nets first. The SRAM clock buffers
are then hung on tree nets, and the tree buffers driving those nets were sized without that
load. At the new placement, ``clkbuf_3_0_0_core_clk``, a BUFx4, drove six loads at 32.6 fF with
a slew of 110.9 ps, and its 158 registers (request queue, in-flight ``held_data``, lane 0
read side) arrived at 320 to 330 ps against 255 to 265 ps for the rest (placement estimate,
SS, late)::

     6   32.6  110.9   66.9  201.3 ^ clkbuf_3_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)
     6   29.0   58.6   66.3  267.6 ^ clkbuf_4_0__f_core_clk/Y (BUFx8_ASAP7_75t_L)
    23   15.4   34.3   60.5  328.1 ^ clkbuf_leaf_5_core_clk/Y (BUFx8_ASAP7_75t_L)

The same had happened in run ``final``, where one BUFx8 level-1 buffer with 13 loads at 61.9 fF
made 680 registers 40 ps late. We tried two other structures on the old placement, in a
scratch folder, and judged them by the estimated late arrivals at SS:

.. list-table:: Tree structures tried (placement estimate, SS, late arrivals)
   :header-rows: 1

   * - structure
     - ``core_clk`` spread, registers and SRAMs
   * - SRAM buffers placed at their pins before the tree, as sinks of the tree builder
     - 49.7 ps, SRAMs up to 40 ps early
   * - SRAM clock pins left on the clock nets
     - 55.9 ps, SRAMs up to 40 ps early
   * - SRAM pins off the nets, buffers hung after the tree (run ``final``)
     - 80.5 ps at the new placement
   * - the same, then the feeding tree buffers sized again (pins-1)
     - 46.9 ps at the new placement, 37.4 ps routed

The tree stage now keeps the register tree as built and designs the SRAM branches around it.
Each SRAM clock buffer still stands at its macro's clock pins and takes the size and feed (the
nearest leaf's input net or the net above it) that bring its pins nearest the register mean.
Then every tree buffer that feeds an SRAM buffer takes the size (BUFx4 to BUFx16f) that brings
the registers below it nearest their clock's mean, and the SRAM buffers are chosen again on
the new tree. The chooser used to average the early and late arrivals of a session that holds
both corners, which mixed FF into the mean. It now uses the late SS arrival, as skew is
measured. In pins-1 nine of the twelve feeding buffers changed size, for example::

   cts: clkbuf_4_0__f_core_clk BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 96 registers below +10.3 ps from the core_clk mean
   cts: clkbuf_3_3__f_core_clk BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L, 270 registers below -3.6 ps from the core_clk mean

The tree builder still warns that ``core_clk`` reaches its clock gates 162 ps before the last
register (CTS-0927). That is the depth of each gate's own subtree, which the builder balances.
On the routed layout every gate enable has at least 189.8 ps of setup slack at SS
(``u_respq.u_out_gate``), so the early gate clock costs nothing, and the gates stay where the
builder puts them. Moving them towards the leaves would need a copy of a gate for each leaf
cluster. The rx trees hold one SRAM each, and their skew stays at 12.2 ps or less.

Results
-------

.. list-table:: Run final and run pins-1 (routed; skew and insertion from ``make measure``)
   :header-rows: 1

   * - figure
     - final
     - pins-1
   * - ``core_clk`` skew, SS / TT / FF (ps, limit 80)
     - 71.7 / not measured / 42.5
     - 37.4 / 28.7 / 23.2
   * - largest skew of the other clocks (ps)
     - 12.6
     - 12.2 (``rx_clk0``, FF)
   * - insertion, worst clock (ps, limit 350)
     - 284.9 over SS and FF, TT not measured
     - 243.1 at SS, 175.8 at TT, 137.6 at FF
   * - sign-off port-register window (ps, limit 47.05)
     - 36.3
     - 20.7
   * - sign-off clock skew figure (ps)
     - 52.4
     - 28.3
   * - sign-off setup slack, SS (ps)
     - +59.7
     - +34.9
   * - sign-off hold slack, FF (ps)
     - +10.6
     - +6.3
   * - placed setup WNS, ``core_clk`` (ps)
     - +43.5
     - +37.6
   * - router markers after detailed routing
     - 0
     - 0
   * - Gray buses, worst delay and spread (ps)
     - 179.4 and 33.7
     - 155.2 and 38.2 (``write_gray0``, SS)
   * - static drop, worst rail
     - 2.07%
     - 2.07%
   * - standard cells placed, SLVT share
     - 25,115, 1.9%
     - 25,086, 1.8%

Every check of ``make signoff`` passed except record::

   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.034942, recorded as 0.059738 (within 0.0188)

The setup slack moved by more than 2% of the period, so the recorded figures have to be
renewed. The worst setup path now runs from ``req_valid`` to ``u_reqq.fifo_count[7]``: the
input passes four hold buffers, needed because its budget starts at the mean clock arrival,
and ``req_valid`` stands at the west end of the request group. The own measurements all
passed: skew and insertion at SS, TT and FF, the Gray buses, the SLVT share, the outline
(56.0% at the floorplan, 61.4% routed), the pin order, 16 scan chains through 4,507 flops,
and the four-state run.

Not checked
-----------

* Whether the SRAM buffers' choice holds at FF and TT was judged only by the routed
  measurements above, not inside the tree stage, which estimates at SS.
* Moving the clock gates was not tried.

Run pins-2: the RTL changes, and a trial that did not route
-----------------------------------------------------------

Three RTL changes followed pins-1 (Design review, D1, D8 and D9): the ring node's 16-cycle
framing rule, the port reset clearing ``tx_data``, and the restart answer remembered only
while its restart frame is outstanding. Synthesis then gave 18,576 standard cells. Run pins-2
is ``make signoff SIGNOFF_FLAGS=--record`` on that RTL, from synthesis to the GDS with the
flow of pins-1 (19 min 1 s). It ended in SIGNOFF PASS with 28 checks passed, and it renewed
``runs/signoff.csv``. The own measurements and the four-state run passed on the same layout.

Between the two runs, a rebuild of the ring change alone (synthesis through routing, no
sign-off) read 57.3 ps of ``core_clk`` skew at SS. Its SRAM chooser had ended with three SRAM
buffers 25 to 30 ps off the register mean, because the feed nearest each SRAM was too late and
the net above it too early. We tried a wider choice, the input nets of the four nearest leaves
and the nets above them, with a second round of branch sizing and a last round of sizes alone.
At the tree stage every SRAM buffer then came within 17 ps of the mean, but detailed routing
left four markers at the east pin edge of ``u_respq.u_store_low.u_mem``::

   route_eco: 4 markers, 0 without a net, nets: VSS _04551_
   route_eco: 1 markers left

The router had reached a pin at y = 62.268 um from the M5 track inside the macro edge, since
its neighbours 0.144 um above and below left on M4, and its M4 end touched the macro's VSS
stripe. Rerouting the net alone, the nets of the macro's pins within 2 um, or every net whose
wires came within 0.3 um of the marker left the pin open or made more markers (up to 166). The
wider choice was therefore not kept, and pins-2 was built with the flow of pins-1. The pin
access at that macro edge remains a weak point: a change that moves the wires there can bring
the marker back, and the reroute stage will then stop the build.

.. list-table:: Rebuilds with the designed pins and tree (routed; limits 80 ps skew, 47.05 ps port window)
   :header-rows: 1

   * - figure
     - pins-1 (frozen RTL)
     - ring change only
     - pins-2 (all three changes)
   * - ``core_clk`` skew, SS / TT / FF (ps)
     - 37.4 / 28.7 / 23.2
     - 57.3 / 44.7 / 38.9
     - 36.2 / 28.2 / 24.8
   * - largest skew of the other clocks (ps)
     - 12.2
     - 13.7
     - 6.5
   * - insertion, worst clock, SS (ps)
     - 243.1
     - 260.3
     - 246.0
   * - sign-off port-register window (ps)
     - 20.7
     - not run
     - 17.0
   * - sign-off setup / hold slack (ps)
     - +34.9 / +6.3
     - not run
     - +64.3 / +10.8
   * - router markers
     - 0
     - 0
     - 0

Every rebuild kept the skew at least 22.7 ps under 80 ps in every domain, and the two signed
runs kept the port-register window 26.4 and 30.0 ps under its bound. pins-2 also passed the
Gray buses (worst 137.3 ps, spread 16.2 ps, ``write_gray3`` at SS), the SLVT share (5.2%), the
outline (56.0% at the floorplan, 61.3% routed), the pin order and 16 scan chains through 4,511
flops. Mutants: 29 of 30 and 19 of 20 caught; the survivors are listed in the review table's
section Surviving mutants.

Run release-1: a clean clone
----------------------------

Run release-1 is ``make signoff`` in a fresh clone of commit a759492 with an empty build
folder and an empty home folder (19 min 6 s), after ``.ci/run`` had passed in another fresh
clone of the commit before it (12 of 12 steps, 4 min 48 s). It rebuilt the block from
synthesis to the GDS and ended in SIGNOFF PASS with 28 checks passed. The lock check had
nothing to judge there, because the clone has no locked limits beside it; in the working
checkout ``signoff lock`` passes. Its figures equal those of pins-2 (setup +64.3 ps, hold
+10.8 ps, port-register window 17.0 ps, ``core_clk`` skew 36.2, 28.2 and 24.8 ps at SS, TT and
FF), and its pin order and Gray table equal the committed hand-off files. The bench had gained
the response port's rate check since pins-2, so the mutants came out at 30 of 30 and 19 of 20.
The own measurements and the four-state run passed. ``make handoff`` then wrote the LEF, the
Liberty and SPEF views at SS, TT and FF and the other hand-off files in 49 s, and its checks
passed.
