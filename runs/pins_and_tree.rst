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
