Release 3.0: the tall derivative
================================

Release 3.0 lays out the RTL of record, which holds the 2.1 function, in the tall outline of
the column placement: die 94.50 x 184.95 um, core 90.18 x 180.63 um in a 2.16 um margin. The
pin plan and the floorplan follow the data flow (specification, section Tall derivative). Each
layout below was built from synthesis by ``make pnr-route-timing pnr-gds`` at 8 threads for
the 1,250 MHz grade, and judged at global route, on the routed timing and by a whole sign-off
run of ``smr-tall-1250``. The synthesized netlist is the same in all of them (18,971 cells).

Floorplan trials
----------------

Run ``layout-3.0-a`` is the plan's first arrangement as it stands in the specification: lane
buffers on the west edge, replay pairs back to back against the south and north edges, the
in-flight pair at mid-height east of the frame assembly, the queue pairs stacked on the east
edge. The replay pairs stand at x 27.2 to 60.6 um in the core. The first try left 18.50 um in
front of the lane 0 and lane 3 pin edges, and the tap stage removed the row pieces there, so
each channel now keeps 18.32 + 0.5 um (review R23).

Global routing met the overflow target at the first try. The lane read data now runs west to
east at mid-height and crosses no replay pair, which is where 2.0's overflow stood::

   [INFO GRT-9038] Overflow of the first routes: 7053 tracks on 2544 gcell edges, 1138 edges short of tracks.
   [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 0 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (25.1, 101.5) (27.4, 103.7) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The routed layout met setup with +65.3 ps at SS and hold with +12.1 ps at FF (routed timing of
the flow), with 1,062 hold buffers from the repairs after the tree and on global routes. Sign-off failed on five checks, and each failure had its own cause:

::

   fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   error drop/VSS: power.sources: ['M9', 106.76, 2.151] lies on no wire of VSS
   fail slew/func/TT: 61.311 ps (at most 60), u_lane3.u_search_sync.meta$_DFF_P_/CLK; 1 of 4600 pins over
   fail standard_cell_power_mw: 13.704 (at most 13.5)

- The lockup latches are listed in the sign-off configuration with their reason.
- Each ``scan_out`` was driven by the scan_en gate itself. A buffer now drives the port, as on
  every other output.
- The feed points were still the base's. The drop now runs at the four bump offsets and writes
  the feed points of the worst (section Power grid and drop).
- The lane pin buffers stood at the core's south edge, where the base's lane pins were, so
  lanes 2 and 3 reached their west pins across the die (insertion 218 and 262 ps at SS). They
  now stand at the core edge beside their pin. The far synchronizer stages of lane 3 stood at
  both ends of the block on one buffer, which gave the 61 ps slew. They are now grouped by
  place, one buffer a group.

Run ``layout-3.0-b`` has those fixes. Lane insertion fell to 120 to 137 ps at SS and the hold
buffers from 1,062 to 845. Sign-off failed on the drop (VSS 3.26% at
u_respq.u_store_high, section Power grid and drop), on one DRC marker (``V0.M1.AUX.3`` in a
spare XOR2 at (17.79, 47.66) um, where the router widened M1 with a patch beside a via) and on
power (13.639 mW). Sign-off's DRC passed on every later layout.

Power grid and drop
-------------------

The drop runs at the floorplan with the base's method, at the four offsets of a block in the
column (0, 34.95, 19.90 and 4.85 um on the 50 um bump grid, review R24) and at both grades'
macro power. Blocks are counted from the north, and block 0's lower edge lies on a VSS bump
row. On the base's grid the VSS drop missed 3% at every offset (1,250 MHz grade, floorplan
estimate):

.. list-table::
   :header-rows: 1

   * - grid
     - 0.00 um
     - 34.95 um
     - 19.90 um
     - 4.85 um
   * - base grid (VDD / VSS %)
     - 2.96 / 4.74
     - 2.99 / 4.82
     - 2.72 / 4.60
     - 2.86 / 4.67
   * - with the ring
     - 2.93 / 3.51
     - 2.95 / 2.95
     - 2.73 / 2.96
     - 2.84 / 3.46
   * - wider M8 (2.0 um at 6.0 um), with the ring
     - 2.87 / 3.55
     - 2.87 / 2.96
     - 2.68 / 2.84
     - 2.77 / 3.42
   * - M6 and M7 over the macros, with the ring
     - 2.02 / 2.32
     - 2.03 / 2.38
     - 2.15 / 2.08
     - 2.07 / 2.27

The worst node was always the response queue's upper macro in the south-east corner. The die
is 94.5 um wide, so the VSS bumps over the east edge (x = 100 um) cover only the margin, where
the core's straps end, and that corner drew VSS from the bumps at x = 50 um. A core ring on M8
and M9 in the margin puts a strap of each rail under those bumps. Wider M8 straps changed
little, so the lateral run was not what held the rest. Straps of M6 at 2.7 um and M7 at
5.4 um over every macro did: each macro's current had risen through the few M5 to M6 vias of
the core's 5.4 um M6 straps. The ring alone without those straps gave 3.60% and the straps
alone without the ring 3.66%. Run ``layout-3.0-c`` is the layout with both. Sign-off's drop
check on it, fed at the worst offset's points, gave 1.98% (13.8 mV), against 3.26% on
``layout-3.0-b``.

Spare cells and the clock tree
------------------------------

The spare-cell study (run record "Spare cells and hold buffers") found that the spare groups,
placed before the tree, changed the tree that the tree builder made, so the hold repair after
the tree moved by several hundred buffers either way. They are now placed after the tree, on
the leaf of the nearest ungated register, and cost +36 and -26 hold buffers through global
route in the two states built. Run ``layout-3.0-d`` is ``layout-3.0-c`` with that change. The
hold repair after the tree and on global routes put 1,191 buffers where ``layout-3.0-c``
had put 596, and sign-off gave 13.675 mW against 13.503 mW, over the 13.5 mW target.

The spare study named the balance between the registers behind clock gates and the ungated
ones as what moves the hold count. The tree builder had a skew bound of 50 ps. With 20 ps the
repair after the tree put 800 hold buffers where it had put 1,106, and the tree had 33 fewer
buffers. Run ``layout-3.0-e`` is ``layout-3.0-d`` with the 20 ps bound.

The 20 ps bound took the hold buffers down by 305, but it raised the power to 13.733 mW and
cost 11.8 ps of setup and 1.9 ps of hold at sign-off, so it was not kept. Two other tries did
not change the layout:

- Power recovery after the placement repair (``repair_timing -recover_power 100``) took back
  every move under the flow's ban on the kit's smallest sizes (``*xp*``), in the same session
  as the setup repair and in a session of its own. Without the ban it turned 35.1 ps of placed
  setup slack into 15.2 ps, but with cells that synthesis and every stage keep out for their
  pin access. It was not kept.
- The tree builder's level balancing left the tree as it was (1,106 hold buffers both ways).

DRC in the spare cells
----------------------

Sign-off's DRC deck found rule ``V0.M1.AUX.3`` ("V0 must exactly be the same width as M1
along the direction perpendicular to the M1 length") once in ``layout-3.0-b`` and twice in
``layout-3.0-f``, each time inside a spare XOR2 (``spare_21_xor2``, ``spare_04_xor2``,
``spare_26_xor2``). Both inputs of the XOR stood on the group's tie-low net, and the router
joined the two pins inside the cell with an M1 patch beside a V0::

   - spare_21_low ( spare_21_tielo L ) ... ( spare_21_xor2 A ) ( spare_21_xor2 B ) ...
      NEW M1 ( 17793 47637 ) RECT ( 9 27 17 46 )

Each group now has a tie-high cell as well, and the XOR's second input stands on it, so no
net joins two pins of one spare XOR. The spare check takes either tie of the group as the tie
of a free spare.

Constraint order
----------------

Every stage after the tree now estimates its wires before it reads its constraints, and logs
each port budget's reference register and its clock arrival at each corner. The routed timing
runs one corner a session at SS, TT and FF, as sign-off does. ``make reference-offsets``
compares each stage's registers and arrivals with those of sign-off's timing tables, and holds
the routed stages within 1 ps for ``core_clk`` and ``ring_clk``. Before the change, a stage
after the tree read its constraints on bare clock nets.

In the release build the routed stages missed that bound (``make reference-offsets``)::

   reference offsets: MISS route_timing_ss core_clk ss: +2.03 ps from sign-off's (at most 1.0 ps)
   reference offsets: MISS route_timing_ss ring_clk ss: -1.34 ps from sign-off's (at most 1.0 ps)
   reference offsets: MISS route_timing_tt core_clk tt: +1.21 ps from sign-off's (at most 1.0 ps)
   reference offsets: MISS route_timing_tt ring_clk tt: -1.20 ps from sign-off's (at most 1.0 ps)
   reference offsets: MISS route_timing_ff ring_clk ff: -1.11 ps from sign-off's (at most 1.0 ps)

At the lane clocks both pick the same register, and the routed timing's arrival there is 0.1
to 1.9 ps later than sign-off's, so the two differ in their parasitics or in how they take the
arrival, not only in the register. Both extract with the kit's rules and the same cut
resistances (17.2 ohm on V1), yet the flow's extraction gives the lane 2 slice clock net
``clknet_rx2_slice`` 6.74 fF where sign-off's gives 5.90 fF. The router's older extraction
versions give 6.35 fF, so the engine is not the whole difference either, and the cause was not
found. The stages before
routing lie 1.8 to 14.3 ps from sign-off's (global route, ``core_clk``, SS), without a bound, since the
tree is still resized after them.

.. list-table:: Layouts of the release, 1,250 MHz grade
   :header-rows: 1

   * - run
     - change
     - overflow after the first extra iteration
     - hold buffers (after the tree and on global routes)
     - routed setup SS (flow)
     - sign-off setup / hold
     - standard-cell power
     - sign-off
   * - layout-3.0-a
     - first arrangement
     - 1
     - 1,062
     - +65.3 ps
     - +69.5 / +10.3 ps
     - 13.704 mW
     - FAIL (5 checks)
   * - layout-3.0-b
     - latch list, port buffer, lane pin buffers, far groups
     - 1
     - 845
     - +57.3 ps
     - +64.2 / +10.1 ps
     - 13.639 mW
     - FAIL (drop, DRC, power)
   * - layout-3.0-c
     - ring, M6 and M7 over the macros
     - 1
     - 596
     - +62.7 ps
     - +68.3 / +9.9 ps
     - 13.503 mW
     - FAIL (power; the drop with fresh feed points: 1.98%)
   * - layout-3.0-d
     - spares after the tree
     - 1
     - 1,191
     - +48.6 ps
     - +52.8 / +10.4 ps
     - 13.675 mW
     - FAIL (power)
   * - layout-3.0-e
     - tree skew bound 20 ps
     - 7 before it, none reported after it
     - 886
     - +38.3 ps
     - +41.0 / +8.5 ps
     - 13.733 mW
     - FAIL (power)
   * - layout-3.0-f
     - layout-3.0-d rebuilt from the placement repair with the committed scripts
     - not read
     - 1,206
     - +37.6 ps
     - +41.5 / +9.5 ps
     - 13.657 mW
     - FAIL (DRC, power)
   * - release-3.0
     - spare XOR's second input on a tie-high cell
     - 1 (0 at the end of global routing and in the final table)
     - 1,170
     - +59.3 ps
     - +64.5 / +10.2 ps
     - 13.633 mW
     - OPEN (power, pending)

Release runs
------------

Run ``release-3.0`` cloned commit 1f1b72a beside the locked files, with an empty build folder
and an empty home folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` (78 minutes, exit 2).
It rebuilt the layout from synthesis, with a DEF equal to the working build's byte for byte,
and signed it off::

   SIGNOFF OPEN smr-tall-1250 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS smr-tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed with its bad input but three. ``make reference-offsets`` failed on the
routed stages' misses (section Constraint order), and its bad input did not run, because it
followed in the same make call. ``make spares-check-negative`` failed because its case of a
used spare named a hold buffer of the base layout (``hold5564`` on net ``_03427_``), which the
tall layout does not have, so the spare's input was left open and the check failed for that
reason. The case now takes the port buffer of ``scan_out[3]``, and the reference check's bad
input looks for its own miss. On that build, at commit dd80af9, both bad inputs then failed
the checks as they must.

The rows that ``--record`` wrote are commit 35b7af0. With them, on the same build::

   signoff run signoff/smr-tall-1250.toml --release
   SIGNOFF FAIL smr-tall-1250 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/smr-tall.toml --release
   SIGNOFF PASS smr-tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Release figures (run ``release-3.0``)
   :header-rows: 1

   * - figure
     - 1,250 MHz grade
     - standard grade
   * - setup at SS / hold
     - +64.5 / +10.2 ps
     - +151.6 / +10.2 ps
   * - standard-cell power, TT
     - 13.633 mW (target 13.5)
     - 11.564 mW
   * - static drop
     - 1.98%
     - 1.67%
   * - cell area
     - 3,631.2 um2
     - the same layout
   * - hold buffers and delay cells
     - 1,426
     - the same layout
   * - overflow after the first extra iteration, end, final
     - 1, 0, 0 tracks
     - the same layout

What failed or went unchecked
-----------------------------

- Every trial was one build. No seed or thread count was varied.
- Runs ``layout-3.0-c`` and ``layout-3.0-e`` were built in copies of the working tree, from the
  placed database of the run before them. Run ``layout-3.0-c`` kept the spare groups before the
  tree, with the scripts of that time. The release runs rebuilt the layout from synthesis
  (section Release runs).
