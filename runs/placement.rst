First placement of the real netlist
===================================

The synthesized SMR (``WINDOW`` = 16) was taken through floorplan, drop analysis, scan
swap, global placement, scan stitching, detailed placement and repair, and timed at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks and placement parasitics. Every stage
reads the previous stage's database, so ``make -f tools/pnr.mk pnr-timing`` redoes only what
changed. The RTL changed twice while we worked, so the flow ran on three netlists. The figures
below are from run placement-4 unless a table says otherwise.

Size
----

The netlist of placement-4 has 18,480 standard cells (4,485 registers) and the 14 macros. The
floorplan stage sizes the core from the netlist at 56% utilization and 2:1.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, synthesized
     - 2,818.9 um2
   * - macros, by their layout views
     - 6,273.3 um2
   * - core
     - 180.04 x 90.18 um (aspect 2.00)
   * - die, with a 2.16 um margin
     - 184.36 x 94.50 um
   * - utilization at the floorplan
     - 56.0%
   * - utilization after repair, scan flops and buffers included
     - 59.7% (9,669 um2 of design area)

Note that the macros count 6,273.3 um2 here, against 6,146 um2 in the synthesis report, which
takes their Liberty area.

Macro arrangement
-----------------

The plan's arrangement, with every lane slice holding its replay bank at the west end and its
lane buffer at the east end, no longer fits at a core height of 90.18 um. Placement-1 stopped in
the floorplan with this line::

   floorplan: channel of 5.52 um between u_inflight.u_slot1.u_mem and u_replay.g_bank\[2\].u_bank.u_mem

The in-flight table (42 um tall, north) stood over the replay bank of lane 2 (42 um tall,
south). The queue pairs stood over the banks of lanes 1 and 3 with 14.2 um to spare, which any
smaller core would close.

Lanes 2 and 3 are now the mirror image of lanes 0 and 1. The lane buffers of lanes 1 and 2 meet
back to back on the centre line, and the in-flight pair stands above them, 17.4 um clear of the
28 um lane buffers. The request and response queue pairs are centred over the logic of lanes 0
and 3, clear of every replay bank. Every macro's pin edge faces its slice's logic or, on the
north edge, the pins of its port. Where two macros touch, they meet at their pinless backs.

.. list-table::
   :header-rows: 1

   * - slice, west to east
     - west macro (pins east)
     - east macro (pins west)
   * - lane 0
     - replay bank 0
     - lane buffer 0
   * - lane 1
     - replay bank 1
     - lane buffer 1
   * - lane 2
     - lane buffer 2
     - replay bank 2
   * - lane 3
     - lane buffer 3
     - replay bank 3

The floorplan stage now lists every channel under 14 um and stops on one, and the floorplan
check repeats that on the placed layout.

Static drop
-----------

The drop run feeds each rail from 16 um pads on a 50 um grid, staggered between VDD and VSS,
at points every 2 um along the M9 straps under each pad. The macros draw 34.0 mW as the
specification assumes. The logic is not placed at that stage, so 16.2 mW (1 W/mm2 of core,
larger than the library's 8.0 mW at 20% activity) is spread over the 276 tap cells.

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - feed points
     - worst drop
   * - VDD
     - 8
     - 126
     - 15.90 mV (2.27%)
   * - VSS
     - 12
     - 65
     - 12.86 mV (1.84%)

Both rails are under the 3% limit with the straps of the grid as written.

Scan
----

All 4,473 plain flops became SDFH scan flops. The 12 asynchronous-reset flops of the reset
synchronizers stay out of scan. Chains are stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 102
   * - 4
     - ``ring_clk``
     - 82
   * - 5 to 15
     - ``core_clk``
     - 362 or 363

The first stitch of placement-2 ended chains 0 to 3 on synchronizer first stages (for example
``u_lane0.u_read_gray_sync.meta[6]``). The rule that moves such a flop away from the chain end
compared names that still carried the escaped bracket (``meta\[6\]``) and never matched. Both
the stitch and the floorplan check now drop the backslashes before the match, and the chains
of placement-2 to placement-4 end on other flops. ``scan_en`` is buffered by the placement's
own repair, as an inverter tree nine levels deep with at most 44 loads a stage, and the port
drives four pins.

Timing
------

.. list-table:: Placed timing at SS, placement-4
   :header-rows: 1

   * - clock
     - period (ps)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - ``core_clk``
     - 941.0
     - +53.7
     - 0
     - -37.5
   * - ``rx_clk0``
     - 1249.7
     - +453.0
     - 0
     - -5.4
   * - ``rx_clk1``
     - 1249.7
     - +430.2
     - 0
     - -5.4
   * - ``rx_clk2``
     - 1249.7
     - +474.3
     - 0
     - -5.1
   * - ``rx_clk3``
     - 1249.7
     - +468.4
     - 0
     - -2.6
   * - ``ring_clk``
     - 4000.0
     - +1019.3
     - 0
     - +51.7

The crossing and reset bounds keep at least 292.5 ps (``u_lane0.u_overflow_sync.meta``). The
worst ``core_clk`` paths are the framer's CRC generation, from the frame body registers into
``frame``, ten to twelve cells deep::

   path: core_clk  slack    53.7 ps  depth 10  u_framer.body[97]$_DFF_P_/QN -> u_framer.frame[219]$_DFF_P_/D
   path: core_clk  slack    72.9 ps  depth 11  u_framer.body[97]$_DFF_P_/QN -> u_framer.frame[155]$_DFF_P_/D
   path: core_clk  slack    79.0 ps  depth 12  u_framer.body[53]$_DFF_P_/QN -> u_framer.frame[242]$_DFF_P_/D

On the netlists of placement-2 and placement-3 the worst paths were the receive CRC and
sequence check (``u_align.rx_frame`` into ``u_rxchk.apply_refuse``, 14 cells) and the
framer's CRC (12 cells). None of them points at the RTL. The lane clocks' worst paths run from
the captured word to the Gray write pointer inside each slice, 14 to 16 cells with 30% of the
period to spare. Clocks are ideal here, so the tree's skew and the hold repair are still to
come. The hold misses are those expected before the tree: the SRAM data pins of the request
queue (the macros need about 50 ps of hold) and the receive inputs, whose budget counts from
the ``rx_clkN`` pin.

Runs
----

.. list-table:: Runs that decided something (all at SS, ideal clocks)
   :header-rows: 1

   * - run
     - netlist cells
     - reached
     - ``core_clk`` WNS (ps)
     - hold WNS (ps)
     - cause and change
   * - placement-1
     - 18,434
     - floorplan, stopped
     - not timed
     - not timed
     - plan's arrangement, channel of 5.52 um under the in-flight table
   * - placement-2
     - 18,434
     - repair
     - +85.4
     - -37.5
     - mirrored east slices, queues over lane logic, chain-end rule mended
   * - placement-3
     - 18,369
     - repair
     - +45.4
     - -37.5
     - framer RTL changed, same flow
   * - placement-4
     - 18,480
     - repair
     - +53.7
     - -37.5
     - register and ring node RTL changed, same flow

Checks
------

The floorplan check (``make -f tools/pnr.mk pnr-check``) passed all 34 of its checks on
placement-4: utilization, outline, macro edges, pin edges and the facing of every pin edge,
macro channels, keep-outs, pins on their edges and layers in lane order, layers, all 16 chains
and the ``scan_en`` fan-out. It was seen to fail (exit 1, three misses) on a copy of the placed
layout with one in-flight macro moved 9 um south and lane buffer 1 mirrored.

The early sign-off run on the placed layout of placement-4 gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passing in both modes, and no failing item.
It notes that the flow's constraint list names the shift file, which the main mode does not
list.

Not checked
-----------

* Hold is not repaired at this stage, and the fast corner is not loaded. Both wait for the
  clock tree.
* The ``shift`` mode is not timed in the flow. Its constraints are judged only by the early
  sign-off run.
* No clock tree, routing, DRC or routed drop run was made. The drop figures rest on an even
  spread of the logic's power, and the macros' figures are the specification's assumption.
* One M5 strap at the east edge of replay bank 0 (x = 18.79 um) gets no vias to the bank's M4
  supply pins, because the strap only grazes the macro. The bank is fed by the other straps
  over it, and the drop run includes that.
* Every slack into or out of the SRAMs rests on their typical-only models and is an estimate.
* The chain-end rule was seen to fail only on names of the real netlist, not on a test input.
