First clock tree and route
==========================

The placed SMR database (``repair.odb``, 20,861 standard cells from a netlist of 18,602, and 2,692 taps on the
14 macros, core 180.468 x 90.180 um) was taken through clock tree synthesis, timing
repair at two corners, global and detailed routing, fill and the GDS, and timed on
extracted parasitics at SS and FF. This is run route-1. Every stage reads the previous
stage's database and saves its own, so ``make -f tools/pnr.mk pnr-route-timing pnr-gds``
redoes only what changed.

.. list-table:: Stages of route-1 (8 threads)
   :header-rows: 1

   * - stage
     - make target or file
     - wall time
   * - clock trees, SRAM clock buffers
     - ``cts.odb``
     - 8 s
   * - setup and hold repair, SS and FF
     - ``cts_repair.odb``
     - 26 s
   * - global route and repair
     - ``global_route.odb``
     - 25 s
   * - detailed route, M1 to M7
     - ``detail_route.odb``
     - 37 s
   * - antenna check, fill, final DEF and netlist
     - ``final.odb``, ``final.def``, ``final.v``
     - 4 s
   * - routed timing, one corner a session
     - ``route_timing_ss.rpt``, ``route_timing_ff.rpt``
     - 9 s and 8 s
   * - GDS (KLayout)
     - ``final.gds``
     - 34 s

Clock trees
-----------

There are six trees, built from BUFx12, BUFx8 and BUFx4 (LVT) with a skew bound of
50 ps and clock wires estimated on M5. The SRAM clock pins are taken off their nets
before the trees are built. The first try hung each of them on the nearest leaf net of
its register tree. That put four 25 fF pins of the request queue on one BUFx4 leaf,
whose slew went to 368 ps, and the queue's ``rclk`` arrived at 415 ps against 227 to
238 ps at the flops::

   15  111.0  368.3  166.5  357.2 ^ clkbuf_leaf_2_core_clk/Y (BUFx4_ASAP7_75t_L)
                298.5   58.2  415.5 ^ u_reqq.u_store_high.u_mem/rclk (fakeregfile_128x64)

Each SRAM now gets a BUFx8 of its own (18 of them, one per SRAM and clock), fed from
the net that drives the nearest leaf buffer, so its pins sit at the depth of the flops
around it. Clock gates are not crossed, so no SRAM lands behind a gate that its flops
do not share.

The table gives the routed latencies at every register and SRAM clock pin of each
clock (the mean of early and late arrival), the spread of those means, the spread
with the 5% derates as ``report_clock_latency`` gives it, and the latest late arrival
(insertion).

.. list-table:: Routed clock trees, route-1 (ps)
   :header-rows: 1

   * - clock
     - pins
     - SS latency
     - SS skew
     - SS skew, derated
     - SS insertion
     - FF skew
     - FF skew, derated
     - FF insertion
   * - ``core_clk``
     - 4,024
     - 208.9 to 257.8
     - 48.9
     - 82.0
     - 275.0
     - 28.3
     - 45.9
     - 151.6
   * - ``rx_clk0``
     - 104
     - 114.0 to 119.2
     - 5.2
     - 22.9
     - 128.1
     - 5.1
     - 15.0
     - 73.5
   * - ``rx_clk1``
     - 104
     - 104.8 to 107.1
     - 2.3
     - 19.9
     - 115.4
     - 4.1
     - 13.3
     - 66.3
   * - ``rx_clk2``
     - 104
     - 97.4 to 99.3
     - 1.9
     - 18.3
     - 106.9
     - 4.6
     - 13.2
     - 62.3
   * - ``rx_clk3``
     - 104
     - 126.2 to 132.3
     - 6.2
     - 25.3
     - 143.2
     - 3.5
     - 14.0
     - 79.4
   * - ``ring_clk``
     - 93
     - 105.8 to 107.4
     - 1.6
     - 17.3
     - 115.4
     - 1.1
     - 10.2
     - 71.4

Insertion is under 350 ps on every clock at both corners, and the spread of mean
arrivals is under 80 ps everywhere. With the derates the ``core_clk`` spread at SS is
82.0 ps, from ``u_tx.tx_data[2]`` (193.0 ps early) to the request queue's ``rclk``
(275.0 ps late), so the SRAM buffers still run about 20 ps late. The tree builder also
warns that ``core_clk`` reaches its clock gates 166 ps before the last register
(CTS-0927). The ``report_clock_skew`` figures in ``route_skew_*.rpt`` pair a register
with a clock gate and add the uncertainty, so they read 100 to 210 ps and are not the
skew between registers.

Timing
------

.. list-table:: Timing through the stages, worst over all clocks (ps)
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS
     - hold WNS
   * - placed (run placement, ideal clocks, SS)
     - placement estimate
     - +64.0
     - -37.5
   * - after the tree, before repair (SS and FF)
     - placement estimate
     - +50.1
     - -153.1
   * - after repair (SS and FF)
     - placement estimate
     - +14.0
     - +10.2
   * - global route, before repair
     - global routes
     - -1.9
     - -1.2
   * - global route, after repair
     - global routes
     - +59.9
     - +11.4
   * - routed, SS
     - extracted
     - +79.9
     - +25.7
   * - routed, FF
     - extracted
     - +315.3
     - +8.4

Hold is repaired with a 10 ps margin after the tree and 5 ps after global route. That
took 3,377 and then 786 buffers (4,166 in the final netlist), most of them on SRAM
inputs, the ``rx_data`` inputs and scan paths. The final netlist has 25,215 standard
cells without taps and fill (62.1% utilization with the macros).

.. list-table:: Routed timing per clock, route-1 (ps; TNS 0 everywhere)
   :header-rows: 1

   * - clock
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
   * - ``core_clk``
     - +79.9
     - +30.0
     - +315.3
     - +8.4
   * - ``rx_clk0``
     - +398.2
     - +52.6
     - +627.7
     - +13.8
   * - ``rx_clk1``
     - +351.8
     - +52.1
     - +638.6
     - +13.8
   * - ``rx_clk2``
     - +342.5
     - +42.5
     - +639.0
     - +14.1
   * - ``rx_clk3``
     - +329.9
     - +25.7
     - +615.4
     - +10.5
   * - ``ring_clk``
     - +1541.7
     - +34.0
     - +1738.7
     - +11.7

The crossing and reset bounds keep 232.2 ps at SS (``u_lane0.u_hold_sync.meta``) and
422.7 ps at FF. These figures come from the flow's own extraction with the platform's
rules, in the ``func`` mode only, and every path into or out of an SRAM rests on its
typical-only model, so they are estimates.

Routing
-------

Global routing on M2 to M7 with a 0.25 layer adjustment ended with one track of
overflow on one gcell edge (tightest area 103% at 155.0, 10.3 um). Detailed routing on
M1 to M7 stopped after five rounds with 315 violations, all on M4 at the east edge of
``u_respq.u_store_low.u_mem`` (x = 160.04 um)::

   Violations left: 105 Lef58SpacingEndOfLine on M4, 105 Metal Spacing on M4,
   53 Corner Spacing on M4, 51 Lef58EolKeepOut on M4, 1 Cut Spacing on V4.

The macro is mirrored, so its pins face east, and no M5 track crosses its pins (the
nearest runs along their outer edge, since the tracks lie 12 nm past each multiple of
48 nm). The router drops a V4 on that edge, and its M4 ends about 23 nm from the ends of
the macro's own supply stripes. The request queue has the same pins on a track and routes clean. A
trial of the whole flow in a separate folder with the response queue pair moved two
sites (0.108 um) west left 12 Corner Spacing markers on M1, spread over the logic.
That floorplan change is not in the flow yet. ``finish_route`` removed one of the 315.

ASAP7's technology LEF has no antenna rules, so ``check_antennas`` found 0 net and
0 pin violations without checking anything. ``check_wiring`` found no faults. Fill is
``FILLER`` and ``FILLERxp5`` of every Vt (160,708 cells) and no decap cells, placed
after routing.

GDS
---

``flow/stream_gds.py`` reads ``final.def`` in KLayout with the platform's layer map and
absolute LEF paths, and replaces the cells with the kit's R, L and SL layouts as
instances. The kit has no layout for the SRAMs, so ``fakeram_256x64``,
``fakeregfile_128x64`` and ``fakeregfile_64x64`` stay empty cells (black boxes), and
any other empty cell stops the stream. That check was seen to fail on the same DEF
with the SRAM exception taken out. Pins are written on datatype 251 with labels on
datatype 2 (M4 and M5, as the layer map gives them). KLayout warns that the DEF's
1,000 units per micron differ from its 0.25 nm grid, which is finer, so no point moves.

Sign-off
--------

``signoff run signoff/smr.toml --only slack,electrical,clocks`` on ``final.def`` took
8 min 50 s and ended in SIGNOFF FAIL, with these figures::

   figures: period_ns=0.941 setup_slack_ns=0.090263 hold_slack_ns=-0.072973

Its setup slack (90.3 ps) is 10 ps better than the flow's at SS. The hold figure is the
removal miss below.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - failing items
   * - slack
     - 42 of 45 passed
     - removal in ``shift`` at SS, TT and FF, worst -73.0 ps from ``core_rst_n`` to
       ``u_rst.g_domain[0].release_sync[1]`` (8 of 12 endpoints at SS)
   * - electrical
     - 10 of 13 passed
     - slew in ``func`` and ``shift`` at SS, 95 pins over 0.32 ns on the ``scan_en``
       tree (``rebuffer254/A`` 0.363 ns); port buffers, 8 ports with no buffer
       (``core_rst_n``, ``resp_ready``, ``rx_rst_n0`` to ``rx_rst_n2`` and 3 more)
   * - clocks
     - 40 of 40 passed
     - none

The flow times the ``func`` constraints only, where ``scan_en`` and ``test_mode`` are
held at 0, so no stage sees the ``scan_en`` tree's slew or the reset removal in
``shift``. Repair with those two inputs left free, as one flow SDC, would cover both.
The port buffers belong to the placement stages.

Second route (route-2)
----------------------

Route-2 reruns the whole chain from the floorplan, with five changes that answer the
misses of route-1. Every figure here is from ``make pnr-route-timing pnr-gds`` on the
same synthesized netlist and from ``signoff run signoff/smr.toml --only
slack,electrical,clocks,placement,routing,macros,grid`` on its ``final.def``
(``build/signoff/post_route2``, 9 min 5 s).

The router violations at the response queue came from where the pins sit against the
M5 tracks. An SRAM pin is a 24 nm square on the macro edge, 24 nm short of the ends of
the macro's own M4 supply stripes, and a V4 has 23 nm of M4 on each side. A via on a
track near the pin centre therefore reaches within the 40 nm end-to-end and corner
spacing of those stripe ends. We tried centring every pin column on an M5 track first,
in a scratch folder, and that made it worse (1,407 violations at all four queue
macros). The floorplan now moves each macro, by less than one M5 pitch and towards
its pin edge, until its pin column lies halfway between two M5 tracks, so the via
lands on the track just outside the pin. Each move is checked by query, and the stage
stops if a pin is left off its tracks. The moves are 2 to 46 nm. Backs that were
abutted now stand up to 56 nm apart, which the floorplan and its check count as closed.
Detailed routing ended with one M4 spacing marker, which ``finish_route`` removed.

Removal in ``shift`` and the ``scan_en`` slew were never seen by the flow, because it
timed ``func`` only, where the reset pins have no early checks and ``scan_en`` is held
at 0. The timer also gives a net under case analysis no slew, so ``scan_en`` has to be
free for its tree to be repaired. After the ``func`` repair, the tree repair and the
global-route repair now switch the session to ``shift`` (``flow/smr_shift_flow.sdc``,
the real shift constraints with ``scan_en`` freed), and run ``repair_design`` and hold
repair again. At global route that pass took the worst shift hold from -0.4 ps to
+9.5 ps with 207 buffers. After the tree it found the worst early check in shift at -52.4 ps and 1 slew
violation.

Port buffers are put on every switching port in the placement's repair stage
(``buffer_ports``, 262 input and 240 output buffers). The SRAM clock buffers are now
chosen per SRAM by estimate after the tree. Each takes the size (BUFx4 to BUFx16f) and
the feed (the leaf's input net or the net one tree level above) whose mean arrival at
its SRAM pins lies nearest the mean of its clock's registers. Seventeen of the 18 came
within 8.5 ps. The lane 0 read clock (``clkbuf_sram_3``) stayed 22.7 ps late.

.. list-table:: Route-1 and route-2
   :header-rows: 1

   * - item
     - route-1
     - route-2
   * - router violations after detailed route
     - 315
     - 0 (1 before ``finish_route``)
   * - sign-off removal in ``shift``, SS / TT / FF (ps)
     - -73.0 / -54.4 / -42.8
     - +39.2 / +21.5 / +13.3
   * - sign-off slew at SS, pins over 0.32 ns
     - 95 (worst 0.363 ns)
     - 0 (worst 0.255 ns)
   * - ports with no buffer
     - 8
     - 0
   * - ``core_clk`` derated skew at SS, flow (ps)
     - 82.0
     - 75.5
   * - sign-off setup slack, worst (ps)
     - +90.3
     - +71.9
   * - sign-off hold slack, worst (ps)
     - -73.0
     - +8.3
   * - flow setup WNS, routed SS (ps)
     - +79.9
     - +60.8
   * - flow hold WNS, routed FF (ps)
     - +8.4
     - +9.6
   * - crossing and reset bounds, routed SS (ps)
     - +232.2
     - +80.8
   * - standard cells in ``final.v``
     - 25,215
     - 25,062

All seven checks that ran passed, with 45 of 45 slack items, 13 of 13 electrical, 40
of 40 clocks, 6 of 6 routing, 15 of 15 macros, 7 of 7 grid and 4 of 4 placement::

   figures: setup_slack_ns=0.071894 hold_slack_ns=0.008291 clock_skew_ns=0.03855
   removal/shift/SS 0.03922 ns, rx_rst_n2 to u_rst.g_domain[3].release_sync[1]

The ``core_clk`` skew with derates is under 80 ps by only 4.5 ps. Its early end is now
an SRAM (``u_reqq.u_store_low.u_mem/rclk`` at 185.2 ps) and its late end a register
(``u_reqq.window_valid[10]`` at 260.7 ps), so the register tree itself now sets most
of it. The bound on the reset pins dropped to +80.8 ps at SS, since each reset pin now
passes a port buffer and the shift hold buffers.

Not checked
-----------

* No DRC or LVS run (``signoff`` drc and lvs) was made on either GDS.
* ``repair_routed_timing`` was not run, since setup and hold were met after routing.
* The flow's own check of the routed database (``final_drc.rpt``) still shows one M4
  spacing marker between the backs of the in-flight pair, which the snap left 40 nm
  apart. Sign-off's routing check did not count it. Moving one macro of such a pair a
  further M5 pitch would open the gap to 88 nm, but that change was not run.
* The flow's routed timing report covers ``func`` only. The ``shift`` figures above are
  sign-off's.
* The placed database came from the current synthesized netlist (2,840.4 um2 of cells
  at the floorplan), not the netlist of run placement-4.

Supply drop (route-3)
---------------------

The sign-off run on route-2 (``build/signoff/smr``) passed every check but the static
drop, which missed the specification's 3% on both rails at the lane buffers on the
south edge::

   fail drop/VDD: 3.635 % (at most 3), 25.4 mV at u_lane3.u_buffer.u_mem (141.692, 16.08)
   fail drop/VSS: 3.5731 % (at most 3), 25 mV at u_lane1.u_buffer.u_mem (88.204, 16.08)

Sign-off draws 107.7 mW in the workload, 96.3 mW of it in the macros. Each macro gets
its Liberty power (2.9 to 5.7 mW, nearly all internal and clock driven) plus the 2 or
3 mW that the specification adds. A lane buffer (``fakeregfile_64x64``, 8.36 x 28 um)
draws 7.2 mW, the most of any macro for its size. The floorplan drop run gave the
macros only the added 34 mW, which is why it predicted 2.33% and 1.80%.

We located the drop by rerunning sign-off's solver on its own database with the same
powers, resistances and feed points (a scratch script, which reproduced 3.63% on VDD)
and cutting one layer's resistance to a thousandth at a time. The worst VDD drop fell
from 25.4 mV by this much:

.. list-table:: VDD drop carried by each layer, route-2 (mV of 25.4)
   :header-rows: 1

   * - layer
     - M4
     - V4
     - M5
     - V5
     - M6
     - M7
     - M8
     - M9
     - V6 to V8
   * - share
     - 3.6
     - 3.6
     - 6.6
     - 1.3
     - 9.0
     - 2.3
     - 6.4
     - 2.0
     - 0.2 to 0.4

The current of a lane buffer left through its M4 supply stripes and the M5 straps
above them. At the core's 5.4 um M5 pitch an 8.36 um wide lane buffer lies under one
strap of each rail, or two where the second one sits on its edge. At lane 3 the grid
generator dropped all 18 M4 to M5 vias of the edge strap (PDN-0195), and the VSS strap
on its west edge overlapped it by 8 nm and got none (PDN-0110). So each lane buffer's 10
mA went up one 0.12 um strap, along the 0.288 um M6 straps to the M7 straps 10.8 um
apart, and then along M8 to an M9 strap under a bump. The nearest bumps are 10 to 17 um
away (VDD at x = 125 um, y = 25 um for lane 3, VSS at 100, 0 for lane 1), and at a 10.8
um M9 pitch some pads covered one strap of their rail only.

The grid in ``flow/pdn.tcl`` now has these changes:

* Every macro has its own M5 straps at a 2.16 um pitch (0.12 um wide), with vias down
  to its M4 pins and up to M6. These replace the core's M5 over the macro. In
  ``final.def`` the lane 3 buffer has three straps of each rail, since the generator
  left out the first one of each near its west edge.
* The macro grid's halo is 1.08 um instead of 2.16 um. The core straps stop at that
  halo, and with 2.16 um the M2 rails on the edge of the row cut below the north
  macros got no via up (PDN-0257). At the floorplan stage a tap on such a rail
  dropped 31 mV.
* M8 and M9 run at a 5.4 um pitch instead of 10.8 um. They carry no signals, and every
  16 um pad now covers two or three straps of its rail. The bumps did not move, and
  ``signoff/smr_power.toml`` was written again by ``scripts/power_sources.py`` from
  the new feed points (216 on VDD and 117 on VSS, from 126 and 65).

M5 to M7 keep their pitch and width in the core. In the scratch runs on route-2's
database, the M8 and M9 pitch alone gave 2.91% and 2.62%, and with the macro straps
2.03% and 1.90%.

The floorplan drop run (``flow/irdrop.tcl``) now gives each macro its Liberty power at
the flow's activity plus the added figure, 96.0 mW in all. Its logic estimate is
unchanged (16.3 mW, against 11.5 mW in the workload) and still spread over the taps.

.. list-table:: Static drop before and after (% of 0.7 V, worst mV in brackets)
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
   * - floorplan drop run, 34 mW of macros
     - route-2
     - 2.33 (16.30)
     - 1.80 (12.61)
   * - floorplan drop run, 96.0 mW of macros
     - route-3
     - 2.23 (15.62)
     - 1.98 (13.88)
   * - sign-off, ``build/signoff/smr``
     - route-2
     - 3.635 (25.4)
     - 3.573 (25.0)
   * - sign-off, ``build/signoff/ir_fix``
     - route-3
     - 2.074 (14.5)
     - 1.756 (12.3)

Route-3 reran the whole chain from the floorplan (``make pnr-route-timing pnr-gds
pnr-irdrop``, 3 min 37 s). Detailed routing ended with two markers, the M4 spacing
between the backs of the in-flight pair that route-2 also left in ``final_drc.rpt``,
and a new M2 spacing marker between net ``_07910_`` and the edge of
``u_replay.g_bank[2].u_bank.u_mem`` at (120.73, 39.73)::

   Violations left: 1 Metal Spacing on M2, 1 Metal Spacing on M4.

With the chain placed and routed again, the flow's routed setup WNS at SS fell from
+60.8 to +34.2 ps (``core_clk``). Hold at FF is +9.1 ps (``ring_clk``), and the
crossing and reset bounds keep +48.7 ps at SS.

``signoff run signoff/smr.toml --only power,ir,routing,grid,slack --out
build/signoff/ir_fix`` on route-3 took 7 min 8 s and ended in SIGNOFF FAIL, on routing
alone::

   pass drop/VDD: 2.0737 % (at most 3), 14.5 mV at u_lane2.u_buffer.u_mem (96.62, 16.08)
   pass drop/VSS: 1.7557 % (at most 3), 12.3 mV at u_lane2.u_buffer.u_mem (96.62, 16.08)
   fail rules/Metal_Spacing/M2: 1 ... _07910_ and inst:u_replay.g_bank[2].u_bank.u_mem at 120.737 39.735 um

.. list-table:: Sign-off checks on route-3
   :header-rows: 1

   * - check
     - result
   * - power
     - 8 of 8 passed, 107.7 mW (96.3 mW in the macros)
   * - ir
     - 2 of 2 passed
   * - grid
     - 7 of 7 passed
   * - slack
     - 45 of 45 passed, setup +43.0 ps, hold +8.2 ps
   * - routing
     - 5 of 6 passed, the M2 marker above

The M4 marker between the in-flight backs is not counted by sign-off, as in route-2.

Not done
--------

* The M2 spacing marker at ``u_replay.g_bank[2].u_bank.u_mem`` is not mended, so the
  routing check fails. It lies between a signal wire on M2 and the macro's edge, and
  route-2 did not have it. No fix was tried.
* Only power, ir, routing, grid and slack were run on route-3. DRC, LVS, clocks and
  electrical were not, and the denser M8 and M9 vias and the macro straps have not
  been through the drc check.
* Current density was not judged (ASAP7 has no limits).
* The layer shares above and the scratch figures for the intermediate grids come
  from a scratch script on route-2's database, not from a flow or sign-off run.
* The floorplan drop run still spreads its logic power over the taps, so it reads
  the lane 2 buffer at 2.23% and 1.98%, where sign-off finds 2.07% and 1.76% at the
  same macro.

Router markers (route-4)
------------------------

Route-3 left two markers in ``final_drc.rpt``::

   violation type: Metal Spacing
       srcs: inst:u_inflight.u_slot0.u_mem inst:u_inflight.u_slot1.u_mem
       bbox = (92.3920, 49.6800) - (92.4320, 91.6800) on Layer M4
   violation type: Metal Spacing
       srcs: net:_07910_ inst:u_replay.g_bank\[2\].u_bank.u_mem
       bbox = (120.7310, 39.7260) - (120.7440, 39.7440) on Layer M2

The M4 marker lies between the backs of the in-flight pair. Each SRAM's LEF
obstructs M1 to M4 over the whole macro, and the track snap had moved the pair's
west macro 2 nm west and its east macro 38 nm east, so the two obstructions stood
40 nm apart over their full 42 um height. No router can mend a marker between two
obstructions. The other abutted backs came out 48 or 56 nm apart and were clean.

The floorplan now moves the east macro of any pair whose backs stand less than one
M5 pitch (48 nm) apart a further pitch east. A whole pitch keeps its pins halfway
between two M5 tracks, which is checked again after the move, and the stage stops
if a macro leaves the core. Only the in-flight pair was that close::

   floorplan: u_inflight.u_slot1.u_mem moved +0.048 um more, back 0.088 um from u_inflight.u_slot0.u_mem

The M2 marker came from a VIA12 that the router dropped 27 nm west of the replay
bank's pin edge on the way to ``wd_in[63]``. Its M2 enclosure ended 13 nm from the
macro's M2 obstruction. With the in-flight move the whole chain was placed and
routed again, and this via is gone, so the marker disappeared with the new route.
We did not find a floorplan or grid cause for it, and it was not fixed at its cause.

For a marker like it in a later run, a new stage (``route_eco.odb``, make target
``pnr-route-eco``) sits between detailed routing and ``final.odb``. It checks the
routed database, removes the wires of every net that a marker names, gives them
new guides with an incremental global route, routes them again with
``detailed_route`` and ``finish_route``, and stops if any marker is left. A marker
that names no net (two obstructions, as above) stops it at once. Fill and the
supply connections follow in the final stage as before. In route-4 the stage found
no marker and rerouted nothing::

   route_eco: 0 markers, 0 without a net, nets:
   route_eco: 0 markers left

We tried the stage on three scratch copies of route-4's ``detail_route.odb``:

.. list-table:: Trials of the reroute stage (scratch copies)
   :header-rows: 1

   * - change to the copy
     - markers before
     - result
   * - in-flight east macro moved 48 nm back west
     - 1,248, one without a net
     - stopped on the marker without a net
   * - a cell of ``_07910_`` moved one site onto its neighbour
     - 18 on 5 nets
     - 7 left after the reroute, stopped
   * - wires of ``_07910_``, ``_07909_`` and ``net1805`` removed
     - 3 opens
     - 3 opens left after the reroute, stopped

The stop works, but the reroute itself has not been seen to mend anything. In the
third trial the router reported "more nets than tracks" at the three nets' pins and
left them open, with and without the incremental global route and with the nets
routed first. The reroute is therefore unproven, and a marker in a later run will
stop the build rather than be mended.

.. list-table:: Route-3 and route-4
   :header-rows: 1

   * - item
     - route-3
     - route-4
   * - markers in ``final_drc.rpt``
     - 2 (M2 and M4)
     - 0
   * - violations at the end of ``detailed_route``
     - 2
     - 0 (337 before its last solver pass)
   * - in-flight backs apart (nm)
     - 40
     - 88
   * - flow setup WNS, routed SS (ps)
     - +34.2
     - +100.1
   * - flow hold WNS, routed SS / FF (ps)
     - +23.8 / +9.1
     - +21.8 / +12.6
   * - crossing and reset bounds, routed SS (ps)
     - +48.7
     - +114.2
   * - ``core_clk`` skew, routed SS (ps)
     - 40.8
     - 68.2
   * - ``core_clk`` insertion, routed SS (ps)
     - 252.8
     - 302.7

Route-4 reran the chain from the floorplan (``make pnr-route-timing pnr-gds``, 3 min
50 s). Setup improved and the ``core_clk`` skew grew. The 48 nm move and the run's new
placement, tree and route were not separated, so we cannot say which one did it. The bump feed points did not change
(``irdrop_VDD.src`` and ``irdrop_VSS.src`` are equal to route-3's), so
``signoff/smr_power.toml`` stays as it is. The floorplan drop run still reads 2.23% and
1.98%.

``signoff run signoff/smr.toml --only
routing,drc,lvs,slack,electrical,clocks,grid,ir,power,placement,macros --out
build/signoff/eco`` on route-4 took 10 min 10 s and ended in SIGNOFF FAIL, on the
clocks check alone::

   fail port_skew/func/SS/core_clk: 0.055361 ns (at most 0.04705), u_reqq.req_ready$_DFF_P_/CLK at 0.2783, mean 0.223; 18 of 266 port registers over
   figures: period_ns=0.941 setup_slack_ns=0.10792 hold_slack_ns=0.011685 power_mw=107.83

.. list-table:: Sign-off checks on route-4
   :header-rows: 1

   * - check
     - result
   * - routing
     - 6 of 6 passed
   * - drc
     - 3 of 3 passed
   * - lvs
     - 7 of 7 passed (SRAMs as black boxes, no devices extracted)
   * - slack
     - 45 of 45 passed, setup +107.9 ps, hold +11.7 ps
   * - electrical
     - 13 of 13 passed
   * - clocks
     - 39 of 40 passed, the port skew above
   * - grid, macros, placement, power
     - 7 of 7, 15 of 15, 4 of 4 and 8 of 8 passed
   * - ir
     - 2 of 2 passed, VDD 2.073% and VSS 1.755% at ``u_lane2.u_buffer.u_mem``

The port skew of ``core_clk`` passes at TT (37.8 ps) and in ``shift``, and fails in
``func`` at SS, where the request queue's ``req_ready`` register is clocked 55.4 ps
after the mean of the 266 port registers. It follows the larger ``core_clk`` tree
spread of this run (68.2 ps at SS in the flow, from 40.8 ps). Route-2 passed the same
item, and route-3 did not run the clocks check.

Not done
--------

* The ``core_clk`` port skew at SS fails sign-off and is not mended.
* The M2 marker of route-3 was not fixed at its cause. It disappeared with the
  new route after the in-flight move.
* The reroute in ``route_eco.tcl`` has not mended a marker in any trial. Only its
  stop was seen to work.
* The sign-off ran on ``final.def`` before ``route_eco.tcl`` got its incremental
  global route and ``-first_nets``. The stage was rerun with those changes, found no
  marker, and ``final.def`` came out unchanged apart from its header.

Port register skew (route-5 trial)
----------------------------------

We read route-4's routed tree at SS to find the late port registers. All of them hang
on six leaf buffers (``clkbuf_leaf_4_core_clk`` to ``clkbuf_leaf_9_core_clk``, BUFx8
and BUFx12) below one branch, five levels from the clock port::

   clkbuf_0_core_clk (BUFx12) > clkbuf_leaf_0_core_clk (BUFx12) > clkbuf_2_0_0_core_clk (BUFx4)
     > clkbuf_3_0__f_core_clk (BUFx8) > clkbuf_leaf_7_core_clk (BUFx12, 25 registers at 52.8, 85.3 um)

``clkbuf_leaf_7_core_clk`` clocks ``u_reqq.req_ready`` with the queue's counters and
pointers, and ``clkbuf_leaf_9_core_clk`` clocks ``u_inflight.held_data``, all at a late
arrival of about 301 ps. The leaves themselves are as deep and as strong as their
neighbours. The delay comes from the BUFx4 above them. The tree builder sized it for
one load, and the SRAM clock step then hung six SRAM buffers on its output (in-flight
slot 0, the ``core_clk`` side of the lane 0 buffer, replay banks 0 and 1 and both
request queue stores, all on feed level 1). Their net runs to the macro clock pins across the west half of the core::

   NET clknet_2_0_0_core_clk drv clkbuf_2_0_0_core_clk:BUFx4 out_arrival 188.3 loads 7
   NET clknet_2_1_0_core_clk drv clkbuf_2_1_0_core_clk:BUFx4 out_arrival 146.7 loads 1
   NET clknet_3_0__f_core_clk drv clkbuf_3_0__f_core_clk:BUFx8 out_arrival 250.9 loads 6

The other level-3 nets of ``core_clk`` reach 187.9 to 208.4 ps, so that branch runs
42 to 63 ps late. The SRAM buffers are chosen against their own pins only, so the
chooser never saw what its feed choice did to the registers below. Which branch gets
loaded depends on where the SRAMs lie against the tree, and that is why a 48 nm macro
move could turn a 40.8 ps tree into a 68.2 ps one.

The trial fix was a step in the tree stage after the SRAM buffer choice. Every tree
buffer that drives an SRAM buffer and lies more than 10 ps off its clock's mean
(judged by the mean arrival of the registers below it) takes the size that brings that
mean nearest, and the SRAM buffers are then sized again on their feeds. In the trial
only two buffers changed::

   cts: clkbuf_2_2_0_core_clk BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 328 registers below 0.2 ps from the core_clk mean
   cts: clkbuf_2_0_0_core_clk BUFx4_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 146 registers below 11.1 ps from the core_clk mean

Every SRAM buffer then came within 10.2 ps of its register mean. An earlier version
that also resized the rx clock roots and four level-3 buffers was dropped, because a
root's registers follow their clock's mean at any size. We also tried
``repair_clock_tree -no_timing`` on route-4's ``cts.odb``. It left the BUFx4 as it was
and moved the largest port register deviation, placement estimate, only from 62.2 to
55.7 ps. Sizing that one buffer to BUFx16f gave 28.1 ps.

The trial ran the chain from the tree on (``make pnr-route-timing pnr-gds``).
Detailed routing then left the M2 marker of route-3 again, at the same place
(``_07910_`` at the ``wd_in[63]`` pin of ``u_replay.g_bank[2].u_bank.u_mem``), and
``route_eco.tcl`` stopped the build::

   route_eco: 1 markers, 0 without a net, nets: _07910_
   route_eco: 1 markers left

Two more reroutes of that net on a scratch copy, one with the wire kept and one with
vias kept inside pins from M1 to M4, left the marker or an open. The router reports
that the pin needs more room. For the figures below we took the trial's
``detail_route.odb`` through ``final.tcl`` and ``route_timing.tcl`` in a scratch folder,
without the reroute stage, and ran ``signoff run --only
clocks,slack,routing,electrical --out build/signoff/port_skew`` on that ``final.def``
(through a copy of the sign-off configuration that names it, 8 min)::

   pass port_skew/func/SS/core_clk: 0.0094789 ns (at most 0.04705), u_framer.frame[218]$_DFF_P_/CLK at 0.2103, mean 0.2198; 0 of 266 port registers over
   fail rules/Metal_Spacing/M2: 1 ... _07910_ and inst:u_replay.g_bank[2].u_bank.u_mem at 120.737 39.735 um
   figures: period_ns=0.941 setup_slack_ns=0.042773 hold_slack_ns=0.008913

.. list-table:: Route-4 and the route-5 trial (SS unless marked)
   :header-rows: 1

   * - item
     - route-4
     - route-5 trial
   * - sign-off port skew, ``core_clk`` (ps, limit 47.05)
     - 55.4, 18 of 266 over
     - 9.5, 0 over
   * - ``core_clk`` skew, flow (ps)
     - 68.2
     - 26.6
   * - ``core_clk`` skew, FF, flow (ps)
     - 39.1
     - 17.6
   * - ``core_clk`` insertion (ps)
     - 302.7
     - 253.7
   * - flow setup WNS (ps)
     - +100.1
     - +39.4
   * - flow hold WNS, SS / FF (ps)
     - +21.8 / +12.6
     - +15.7 / +12.2
   * - crossing and reset bounds (ps)
     - +114.2
     - +77.0
   * - sign-off setup / hold slack (ps)
     - +107.9 / +11.7
     - +42.8 / +8.9
   * - router markers
     - 0
     - 1 (M2, ``_07910_``)
   * - sign-off clocks, slack, electrical, routing
     - 39, 45, 13, 6 passed
     - 40, 45, 13, 5 passed

Because the build must end with no markers, ``flow/cts.tcl`` was put back as route-4
had it, and the chain was run again from the tree. It gave route-4's figures
(``core_clk`` skew 68.2 ps at SS, 0 markers), so the build in the folder is route-4's
and the port skew still fails there.

Not done
--------

* The tree buffer sizing step is not in the flow. It mends the port skew, but the
  route behind it hits the ``wd_in[63]`` marker of replay bank 2. That marker has to
  be mended at the macro's pin access (floorplan or pin room) before the step can go in.
* The trial's sign-off ran on a ``final.def`` that skipped the reroute stage and had no
  GDS of its own. DRC, LVS and the other checks were not run on it.
* Setup WNS at SS fell from +100.1 to +39.4 ps in the trial. We did not look into
  which paths moved.
