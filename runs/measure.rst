Own measurements of run route-1
===============================

These are the targets that the sign-off command does not measure, taken with the project's
own scripts (``scripts/measure.mk``) on the databases of run route-1. The placed database is
``build/smr/pnr/repair.odb``, read through its DEF (``repair.def``), since the open timer
cannot read the router's database. Its netlist is ``placed.v``, written from the same stage.
Skew and insertion need a clock tree, so they were taken on the tree stage (``cts.def``) of
the same run. The routing of route-1 was done by the time we finished, so a first look at its
routed database closes this record. The hand-off figures are still to come from the routing
that is running now, with ``MEASURE_STAGE`` set to its routed stage.

Timing runs one open timer session per corner: SS (0.63 V, 100 C) and FF, the kit's NLDM
views, the macros' typical view at both corners, and ``constraints/smr_func.sdc`` with its
5% derates. Placement parasitics come from ``estimate_parasitics -placement``. A layout with
routed wires is extracted instead (``extract_parasitics``, then the SPEF read back), and
every loaded net must then carry parasitics, or the run stops.

Gray pointer buses
------------------

Each of the 56 bits is timed from its source flop's clock pin to the D pin of its first
synchronizer flop, at the late derate, so the figure is clock to Q plus wire and leaves the
tree out. The placed layout has no tree, so its clocks are ideal, and the source flops see
an ideal clock edge. All 16 bus corners pass, with the worst at lane 0.

.. list-table::
   :header-rows: 1

   * - bus
     - SS max (ps)
     - SS spread (ps)
     - FF max (ps)
     - FF spread (ps)
   * - ``write_gray0`` (``rx_clk0`` to ``core_clk``)
     - 178.8
     - 68.1
     - 84.9
     - 34.1
   * - the other seven
     - 105.6 to 121.5
     - 3.8 to 14.5
     - 48.3 to 55.8
     - 1.6 to 6.3
   * - limit
     - 600
     - 150
     - 600
     - 150

Bit 5 of ``write_gray0`` is the slow one, about 60 ps behind its neighbours at SS. It stays
well inside both limits, but it is the bit to watch after routing. The full table, with the
slowest bit of every bus, is ``build/smr/measure/gray_repair.rst`` and ``.csv``.

Clock insertion and skew
------------------------

Insertion is the propagated clock arrival at every register clock pin and every SRAM clock
pin that the clock reaches (18 on ``core_clk``, the write clock of the lane buffer on each
``rx_clkN``). Skew is the latest arrival minus the earliest, both at the late derate. On the
placed layout the script stops with "no clock tree yet" (port ``core_clk`` drives 1,187 pins),
as it must. On ``cts.def``:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - ``core_clk``
     - 4,028
     - 210.4 to 328.7
     - **83.0**
     - 120.2 to 221.6
     - **81.9**
   * - ``rx_clk0`` to ``rx_clk3``
     - 105 each
     - 89.5 to 167.0
     - 14.2 to 27.2
     - 50.0 to 102.8
     - 11.0 to 22.0
   * - ``ring_clk``
     - 93
     - 145.4 to 168.8
     - 1.6
     - 101.5 to 117.6
     - 1.8

Insertion stays under 350 ps everywhere, but ``core_clk`` misses the 80 ps skew limit at
both corners. Its latest sink is the clock pin of the in-flight table
(``u_inflight.u_slot0.u_mem/clk``) and its earliest a framer flop (``u_framer.frame[177]``).
This is the tree stage before routing, on placement parasitics, so the miss is listed here
for the tree work and is not a sign-off figure.

A first run of this script gave ``core_clk`` 47.3 ps of skew at SS. That run propagated the
clocks after the parasitics had been estimated, and the estimate skips ideal clock nets, so
the tree's wires carried no load. Now the clocks are propagated first, and the run checks
that no loaded net lacks parasitics.

Cells, outline and pins
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - limit
   * - SLVT share, ``placed.v``
     - 3.4% (716 of 20,861 standard cells)
     - at most 32%
   * - utilization at the floorplan
     - 56.0%
     - 56% (held to +/- 1)
   * - core aspect at the floorplan
     - 2.001 (180.468 x 90.180 um, die 184.788 x 94.500 um)
     - 2:1 (held to +/- 0.1)
   * - utilization after repair
     - 59.1%
     - reported only

The pin order file ``build/smr/measure/pin_order.csv`` lists the 513 signal pins of
``repair.def`` by edge, in order along it (south 266, east 35, north 192, west 20), with layer
and position.

Scan shift
----------

The shift simulation runs ``placed.v`` in Verilator with cell models from the SS Liberty, the
testbench's clock gate model and the macros' models. All six clock pins take one 100 MHz tester
clock, and ``scan_en`` and ``test_mode`` are 1. A random pattern of 4,763 cycles goes into all
16 chains at once, and each chain must give it back after exactly its traced length, with the
polarity that the traced QN links and inverters give. All 16 chains pass, and they hold all
4,507 scan flops.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
     - output
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 102 each
     - as shifted in
   * - 4
     - ``ring_clk``
     - 91
     - inverted
   * - 5, 6, 8, 9, 11, 12, 14
     - ``core_clk``
     - 364 each
     - as shifted in
   * - 7, 10, 13, 15
     - ``core_clk``
     - 365 each
     - inverted

Bad inputs
----------

``measure-negative`` feeds every script an input that must fail, and checks the reason. The
cases are in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - Gray table
     - ``gray_slow_bit_ss.csv``, one bit at 640 ps
     - fails on ``read_gray2`` at SS
   * - clock skew
     - the floorplan stage
     - fails with "no clock tree yet"
   * - SLVT share
     - ``slvt_heavy.v``
     - fails at 66.7%
   * - outline
     - ``floorplan_square.def``
     - fails on utilization and aspect
   * - pin order
     - ``pin_off_edge.def``
     - fails on a pin inside the die and an unplaced pin
   * - scan shift
     - ``scan_broken_link.sed`` on ``placed.v``
     - chain 2 fails in the trace and in the simulation
   * - scan shift
     - ``scan_enable_cut.sed`` on ``placed.v``
     - chain 1 traces whole but fails in the simulation

First routed figures
--------------------

The same scripts ran on the routed database of route-1 (``final.def``, with its netlist
``final.v``). Its 26,283 routed nets were extracted with the kit's RC rules, and the clocks were
propagated through the built tree. Every target passes.

.. list-table::
   :header-rows: 1

   * - target
     - SS
     - FF
     - limit
   * - Gray bus, worst (``write_gray0``)
     - 180.4 ps, spread 61.2 ps
     - 84.3 ps, spread 29.7 ps
     - 600 ps, 150 ps spread
   * - Gray bus, other seven
     - 116.9 to 128.7 ps, spread at most 12.8 ps
     - 53.9 to 58.9 ps, spread at most 5.5 ps
     - 600 ps, 150 ps spread
   * - ``core_clk`` insertion and skew
     - 190.2 to 273.8 ps, 51.9 ps
     - 104.6 to 151.3 ps, 30.4 ps
     - 350 ps, 80 ps
   * - ``rx_clkN`` insertion and skew
     - 87.5 to 148.4 ps, at most 18.5 ps
     - 48.6 to 82.2 ps, at most 11.7 ps
     - 350 ps, 80 ps
   * - ``ring_clk`` insertion and skew
     - 99.5 to 116.8 ps, 1.9 ps
     - 62.5 to 72.9 ps, 1.3 ps
     - 350 ps, 80 ps
   * - SLVT share of ``final.v``
     - 4.4% (1,102 of 25,215 standard cells)
     -
     - at most 32%
   * - scan shift through ``final.v``
     - 16 of 16 chains, same lengths and polarity as above
     -
     -

The ``core_clk`` skew is 31 ps lower here than at the tree stage. Timing repair ran between the
two stages, and the tree stage carries estimated wire loads, so we take the routed figure as the
one that counts and keep the tree-stage miss as a warning to recheck after every tree change.

Not yet measured
----------------

The hand-off Gray table and skew figures must come from the routing that is running now.
Insertion and skew are taken at SS and FF only, since the timer has no typical corner set up
here. The Gray spread uses late arrivals for every bit and ignores any skew between the source
flops' clocks, as the target defines it from the source clock pin. The scan shift simulation
has no delays, so it proves the chain connections and the shift controls, not shift timing,
which sign-off checks in the ``shift`` mode.
