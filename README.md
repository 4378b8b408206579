# SMR serial memory requester

The SMR block connects a packet-processor pipeline to one serial-attached counter and table
memory. It takes read, write and counter-add commands on a valid/ready port, packs two commands
for different banks into each CRC-protected 256-bit frame, and sends the frames over four 32-bit
transmit lanes. Response frames come back on four lanes with their own recovered 800 MHz clocks.
The block deskews them on markers, checks CRC and sequence, matches each response to its request
through an in-flight table and returns data, tag and status on the response port. Both link
directions use go-back-N replay. A byte-wide register ring on its own 250 MHz clock holds the
configuration and the error counters. The block is flat, in ASAP7, with a 1.0625 GHz core clock,
14 SRAM macros and 18,576 standard cells after synthesis, and it is signed off in a functional
and a scan-shift mode. Release 1.1 is the signed-off layout. Release 1.2 adds one error counter
by an ECO on that layout, and its sign-off is open on one equivalence item (below).

![Routed layout](doc/smr_routed.png)

The picture shows the routed block (die 184.95 x 94.50 um) with its 14 SRAM macros named by
function. The four lane slices stand along the south edge, each with its elastic buffer (lane)
and its replay bank, and the request queue, the in-flight table and the response queue stand
along the north edge. Standard cells are tinted by unit, the signal and clock wires are drawn
faintly in three layer groups, and the coloured marks at the die edge are the signal pins. It
was drawn by `make pnr-picture` from the layout of run `recovery-1`, which `release-1.1`
rebuilt byte for byte. It shows the 1.1 layout. The 1.2 ECO keeps every cell and wire of it in
place and adds 242 small cells between the register file and the receive check (x 115 to 176 um,
y 35 to 87 um), 1% of the cells, which would not show at this scale.

## Release 1.2

Release 1.2 counts response timeouts in a register of their own, `RESP_TIMEOUTS` at 0x17, and
`SEQ_ERRORS` at 0x11 then counts only late echoes and unknown types or codes (SMR interface,
section Registers; integration notes, section Register ring). The change is an ECO on the
routed 1.1 database: the RTL and bench patches in `eco/` are applied to a copy of the sources,
the copy is synthesized again, and the cones of the changed and new registers are copied into
the 1.1 layout by a scripted stage that places only the new cells, repairs only what the patch
touched and routes only its nets. rtl/, tb/, constraints/ and flow/ are those of 1.1, and
`make` still builds 1.1 from them. The record is runs/eco_1_2.rst.

Release 1.2 is commit 6a5df38, and it is not signed off. On that commit:

- `make signoff` in a fresh clone beside the locked files, with an empty build folder and an
  empty home folder (run `release-1.2`, 93 min 37 s, exit 0), rebuilt 1.1, which ended in
  SIGNOFF PASS with 29 checks and every own check passing, and then the ECO. The ECO's sign-off
  (`signoff/smr_eco.toml`) ended in SIGNOFF OPEN: 29 checks passed, `[frozen]`, the record and
  the nine 1.2 goals included, and `equiv` left eight unchanged registers of the receive check
  undecided. Every own check of the ECO passed: the measurements and their negative cases, the
  next-state comparison that stands in for `equiv`, the four-state run, the overflow check,
  the hand-off views with the LEF pins compared with 1.1's, and the trial top.
- `signoff run signoff/smr_eco.toml --release` on that build ended in SIGNOFF FAIL (29 passed,
  `equiv` failed), because a release allows nothing open.
- `.ci/run` passed in another fresh clone with an empty home folder (16 of 16 steps, 12 min
  30 s), with the ECO's function checks, the patched bench's failure on the 1.1 RTL and the
  counter bench among them.

The open item stands in `signoff/pending` as a tool row. The eight registers depend on the frame
CRC, a network of XOR gates that the resynthesis grouped otherwise than the 1.1 gates that the
ECO keeps, and the check's prover finds no common point between the two groupings. Three
attempts did not close it (runs/eco_1_2.rst, section Equivalence). `rtl` passes on the same
netlist, and `make eco-next-states` compares every next state with the resynthesized netlist on
random words and on words with good CRCs.

## Release 1.1

Release 1.1 is commit e8eea50. It takes the 1.0 design through the layout again with the hold
buffers and tie cells cut at their causes. RTL, testbench, constraints, outline, pins and
limits are as in 1.0. On that commit:

- `make signoff` in a fresh clone beside the locked files, with an empty build folder and an
  empty home folder (run `release-1.1`), rebuilt the block from synthesis to the GDS and ended
  in SIGNOFF PASS, with 29 checks passed in both modes at the SS, TT and FF corners and nothing
  pending. The project's own measurements with their negative cases, the four-state run,
  `make handoff` with every read-back check and the model check, `make handoff-negative` and
  the trial top all passed.
- `signoff run signoff/smr.toml --release` on the same build ended in SIGNOFF PASS with
  nothing open.
- `.ci/run` passed in another fresh clone (12 of 12 steps).

The changes are these:

- The SRAMs are clocked about 45 ps ahead of their registers at SS, because an SRAM input's
  hold of 50 ps is longer than a flop's clock-to-output at FF.
- Each lane's receive clock is a two-level tree built by script, with the capture registers
  at the receive pins.
- The scan chains are stitched again after the clock tree in falling order of clock arrival.
- Hold is repaired only at ends that miss the stage's margin, and each margin has its reason.
- The SRAMs' constant pins share one tie cell per 16 pins.

Hold buffers fell from 3,699 to 1,549, standard-cell area from 3,715.1 to 3,526.5 um2 and
standard-cell power at the workload from 11.45 to 11.03 mW, and setup at SS rose from +64.3 to
+133.2 ps. The causes, the trials and the class counts before and after are in
runs/hold_recovery.rst (run `recovery-1`, whose layout `release-1.1` rebuilt byte for byte),
and the release runs in runs/release_1_1.rst. Release 1.0 (below) stays buildable from its
own commit.

## Release 1.0

Release 1.0 is commit 76f05cb. On that commit:

- `make signoff` in a fresh clone with an empty build folder and an empty home folder (run
  `release-1.0`) rebuilt the block from synthesis to the GDS and ended in SIGNOFF PASS, with
  28 checks passed in both modes at the SS, TT and FF corners and nothing pending. The
  project's own measurements, their negative cases, the four-state run, `make handoff` with
  every read-back check and the model check, and `make handoff-negative` all passed.
- `signoff run signoff/smr.toml --release` on the same build ended in SIGNOFF PASS with
  nothing open.
- `.ci/run` passed in another fresh clone (12 of 12 steps).

The record is in runs/release.rst, and what is closed and what stays open at this release
is listed under Status below. The SRAM timing and power rest on the kit's typical-only,
abstract macro views, so those parts are estimates. Chip integration starts from the
integration notes (`doc/integration.rst`) and the hand-off views (`doc/handoff/views.rst`).

## Targets and results

Every figure in the measured column comes from the ECO layout of release 1.2 in run
`release-1.2` (`make signoff` in a fresh clone of commit 6a5df38) and the own
measurements that it runs on that layout, with 1.1's figure from the same run in parentheses
where it differs. The placed timing is that of the 1.1 placement, which the ECO keeps, from
`make pnr-timing` in the same build. Paths through the SRAMs rest on their typical-only timing
views, so those slacks are estimates. The 1.0 and 1.1 results are in runs/release.rst and
runs/release_1_1.rst.

| target | specification | measured | run |
|---|---|---|---|
| throughput at line rate, uniform banks | at least 740 commands per 1000 cycles | 752 | bench `workload` of the patched bench in `release-1.2` |
| throughput at `LATENCY` 16, 56, 128, 192 | at least 740 | 752.2 at each (1.1 bench: 752.2, 752.3, 751.5, 751.8) | bench `latency` in `release-1.2` |
| device and lanes 200 ppm slow, `LATENCY` 192, 300,000 cycles | at least 740, no sequence error | 751.9, none | bench `slow` in `release-1.2` |
| response latency, response queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5; assertion on every run | every bench run |
| cells, `WINDOW` 16 | planned 48,000, corrected to about 18,600 (specification, Planned size); limit 37,200 | 18,702 without buffers and ties, 18,720 in all, for the patched copy (1.1: 18,576 and 18,594) | `release-1.2`; choice in runs/synthesis.rst |
| placed setup at SS, core_clk | WNS within 47 ps of 0 | WNS +57.4 ps, TNS 0 (1.1 placement) | `make pnr-timing` in `release-1.2` |
| placed setup at SS, rx_clk0 to rx_clk3 | within 5% | WNS +362.2 to +435.6 ps, TNS 0 (1.1 placement) | `make pnr-timing` in `release-1.2` |
| placed setup at SS, ring_clk | within 5% | WNS +1593.7 ps, TNS 0 (1.1 placement) | `make pnr-timing` in `release-1.2` |
| routed setup and hold, both modes, SS, TT, FF | 0 or better; for 1.1 and 1.2 setup at least +47 ps at SS and hold at least +8 ps | setup +96.2 ps (SS, the new 0x17 read path), hold +12.7 ps (FF) and +22.7 ps (SS); slack 45 of 45 (1.1: setup +133.2 ps) | `release-1.2` |
| hold buffers in the routed layout | 1.1 and 1.2: at most 1,850 | 1,549 | `make measure` in `release-1.2` |
| standard-cell area (cell_area_um2) | 1.1: at most 3,550 um2; 1.2: at most 3,600 um2 | 3,543.6 um2 (1.1: 3,526.5) | `release-1.2` |
| standard-cell power at the workload, TT | 1.1 and 1.2: at most 11.45 mW | 11.02 mW (1.1: 11.03); leakage at SS 0.126 mW (1.1: 0.123) | `release-1.2`; leakage by `make measure` |
| clock skew per domain, SS, TT and FF | at most 80 ps | core_clk 63.4 ps at SS, 52.0 at TT, 46.4 at FF (1.1: 63.5, 52.2, 46.6); lanes at most 62.9 ps; ring 1.3 ps; SRAM clocks included, which are about 45 ps early at SS on purpose | `make measure` in `release-1.2` |
| clock insertion per domain, SS, TT and FF | at most 350 ps | at most 245.4 ps (core_clk, SS), 183.4 at TT, 148.8 at FF | `make measure` in `release-1.2` |
| port registers near the mean clock arrival (sign-off) | within 47.05 ps | 16.4 ps worst | `release-1.2` |
| Gray pointer buses, SS and FF | at most 600 ps, bits within 150 ps | worst 137.4 ps, spread 16.6 ps (write_gray3, SS) | `make measure` in `release-1.2`; doc/handoff/gray_buses.rst |
| pin order | as the interface specifies (Pin order) | every pin in order, hand-off file equal, LEF pins equal to 1.1's | `make measure` and `make eco-lef-pins` in `release-1.2`; doc/handoff/pin_order.csv |
| utilization and outline | 56% at about 2:1, outline frozen | 56.0% at the floorplan, 60.3% routed; core 180.63 x 90.18 um (2.003:1), die 17,478 um2 | `make measure` in `release-1.2` |
| static IR drop per rail | at most 3% | 2.07% worst, at the assumed bumps | `release-1.2` |
| SLVT share | at most 32% of cells | 5.8% (1.1: 5.6%) | `make measure` in `release-1.2` |
| layers | signals M1 to M7, power M8 and M9 | as specified; DRC and LVS pass | `release-1.2` |
| coverage | 90% of lines and branches | 99.1% of lines, 98.9% of branches (patched RTL and bench) | `release-1.2` |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 (patched RTL) | `release-1.2` |
| scan | 16 chains within their domains | 16 chains, 4,528 flops with the 17 new ones, shift simulation passes | `make measure` in `release-1.2` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for both modes | all built from the ECO database and read back, and each model compared with flat timing (doc/handoff/views.rst) | `make handoff` in `release-1.2` |
| sign-off of the ECO configuration | 1.2: SIGNOFF PASS, `[frozen]` included | SIGNOFF OPEN: 29 checks pass, `[frozen]` included; `equiv` leaves 8 registers undecided (tool row) | `release-1.2` |
| equivalence of the ECO netlist | 1.2: equal to the resynthesized netlist (`equiv`) and to the patched RTL (`rtl`) | `rtl` passes; `equiv` open on 8 of 4,540 registers; random comparison of every next state passes | `release-1.2`; `make eco-next-states` |
| start cells moved (cells_moved) | 1.2: 0 | 0 | `release-1.2` |
| cells added (cells_added) | 1.2: at most 400, estimate stated before the first ECO run | 242 (estimate 236: 219 gates and 17 flops); 107 removed, none resized | `release-1.2` |
| nets rerouted (nets_rerouted) | 1.2: at most 5% of the signal nets (1,129) | 689 (3.1%): 579 whose pins the patch changed, 3 old nets around new pins, 107 removed | `release-1.2` |
| global-route overflow after the ECO | 1.2: no more than 1.1's 107 tracks | 51 tracks, none at a new cell or net (1.1 final database by the same measure: 21) | `make eco-overflow` in `release-1.2` |

## Status

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table
  (`doc/design_review.rst`), which names the test or run that covers each review finding.
- Protocol models of the link and the receive pipeline (`make model`, outside CI), with each broken
  rule caught by `make model-negative`.
- RTL of every unit, the reference model and the self-checking testbench with eleven runs.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement, clock
  trees, routing, fill and GDS, all rebuilt by `make signoff` from committed files.
- Frozen outline: the floorplan uses the core and die fixed at RTL freeze (specification,
  Outline), and the floorplan checks hold them.
- Designed pin order: every signal pin is placed by script in the order of the interface's
  table, and `make pin-order` compares the layout and `doc/handoff/pin_order.csv` with it.
- Clock trees: the tree buffers that feed SRAM clock buffers are sized back to their clock's
  mean. Four rebuilds kept skew at least 22.7 ps under 80 ps in every domain and the three
  signed runs kept the port-register window at least 26.4 ps under its bound
  (runs/pins_and_tree.rst). Since 1.1 the SRAMs are clocked ahead of that mean on purpose and
  each lane's receive clock is a two-level tree built by script (specification, Clocks and
  test).
- Hold buffers and cells of 1.1 (runs/hold_recovery.rst): each class of hold buffer counted
  by `make measure-classes` and cut at its cause, from 3,699 to 1,549, with the area, power
  and slack targets of 1.1 held as goals in `signoff/smr.toml`.
- Three RTL changes after freeze, each with its reason in the review table: the ring's 16-cycle
  framing rule after one node's reset (D1, reviewed before it was built), the port reset
  clearing `tx_data` (D8) and a restart begun in the cycle its answer is taken (D9).
- The reroute stage after detailed routing has mended router markers of one kind (M1 corner
  spacing at cell pins) on a trial layout (runs/route_eco.rst). Since 1.1 it reroutes the nets
  of every pin within 1.5 um of a marker too, and on a trial layout it so mended two markers at
  the request queue's pin edge in one round (runs/hold_recovery.rst).
- Hand-off (`make handoff`, doc/handoff/views.rst): the GDS; the netlist with and without
  physical-only cells; the abstract with supply pins on M8 and M9; a Liberty model and SPEF at
  SS, TT and FF; plain constraints for `func` and `shift` at each corner; the pin order and
  the Gray-bus table. Each view is read back by the program that consumes it, each model is
  compared with flat timing of the layout, and each check fails on its case in `tests/cases`.
- Integration notes for the chip team (`doc/integration.rst`).
- Release 1.0 (below), with both release runs on one commit.
- Release 1.1 (above), with both release runs on one commit, and signed off again in the same
  `make signoff` as release 1.2.
- The 1.2 function change (`RESP_TIMEOUTS` at 0x17, `SEQ_ERRORS` without timeouts) as patches
  in `eco/` on a copy of the sources, with a twelfth bench run that checks both counters apart
  against the reference model, at a clear in the cycle of a timeout, after core and ring resets
  and during a lane reset. The patched bench fails on the 1.1 RTL (`make eco-bench-old-rtl`,
  in CI). A unit bench of the register file takes every counter to 0xFFFF and past it, which
  no test had done before (`make eco-counters-unit`, with its negative case, in CI). The interface, the specification and the integration notes describe the 1.2
  registers and what 1.1 did.
- The 1.2 ECO stage on the routed 1.1 database (runs/eco_1_2.rst): the patch computed from the
  resynthesized netlist by value, the dead gates swept, the new flops clocked from the nearest
  core_clk leaf and stitched into a scan chain, repair limited to the patch, and the patch's
  nets routed with every other net held in place. Every 1.2 target but sign-off's `equiv`
  is met on it, and the hand-off views are built from it.
- The global-route overflow of 1.1 is located (runs/eco_1_2.rst, section Global-route
  overflow) by `make pnr-overflow-map`.
- After the release, a trial top (`make top-trial`, runs/top_trial.rst, run `top-trial-1`):
  one copy placed in R0 on the track grid, routed with no router marker, its supply joined on
  M8 and M9, and its interface timed from the models within 1.5 ps of flat timing across the
  hierarchy at SS and FF over all 467 data ports. `make signoff` in a fresh clone of commit
  9c8b3ee, which adds the trial to it (run `top-trial-2`), again ended in SIGNOFF PASS on the
  same layout, with every own check and the trial passing.
- After the release, timing models in scan shift at SS, TT and FF (`smr_shift_*.lib`), read
  back by the timer and within 0.70 ps of flat timing on every `scan_in` and `scan_out` arc.
  `make signoff` in a fresh clone of commit 70509d1, which adds them (run `shift-model-1`),
  ended in SIGNOFF PASS on the same layout, with every own check passing
  (runs/release.rst, Runs after the release).

Open:

- The kit has one set of RC rules, so the SS view at maximum RC and the FF view at minimum RC
  cannot be built. The SS and FF SPEF files hold the same extraction, which sign-off also
  uses at every corner, and stand in for them.
- The timing models' clock-to-output arcs carry no on-chip-variation derate, unlike their
  checks. The chip must derate the model's cell delays by 5%, as the hand-off document says.
- A trial top placed, routed, powered and timed one copy from the hand-off views (below), but
  no merged top GDS was checked by DRC and LVS across the boundary, the drop was not computed
  at a top, and scan shift was not timed at a top.
- In the trial top the grid generator stopped the top's M8 and M9 straps at the block's
  outline, so the block was unpowered until a script joined them across it. A chip grid must
  do the same (integration notes, Power).
- Before 1.1 the reroute stage twice left a net open at the response queue's east pin edge and
  stopped the build (runs/pins_and_tree.rst). That layout was not tried again with the 1.1
  reroute, which mended one such case at the request queue. The layouts that were signed off
  had no marker left.
- The receive inputs keep 736 hold buffers, the largest class in 1.1, and two SRAMs (in-flight
  slot 1, response queue high) came out 18 and 9 ps ahead of their register mean at SS rather
  than 45 (runs/hold_recovery.rst).
- Release 1.2 is not signed off. Sign-off's `equiv` leaves eight registers of the receive check
  undecided on the ECO netlist, a tool row in `signoff/pending`, so `signoff run --release` on
  the ECO configuration fails. `make eco-next-states` stands in, by simulation and not by proof.
- Global routing of 1.1 overflows by 107 tracks after its first extra iteration (1.0: 8), over
  replay bank 2 and lane 3's elastic buffer on M6, where lanes 0 to 2 send their read data to
  the frame assembly. It ends with none, and detailed routing left no marker. Earlier records
  read the 107 tracks as the final count. Mending it needs a new base layout, so the ECO kept
  out of the band instead.
- Mutant 93 (a byte stored during a ring reset) survives. No port can show it, as the review
  table's section Surviving mutants explains.
- The 1.2 bench's own weaknesses (runs/eco_1_2.rst, section What failed or went unchecked):
  the clear sweep around a timer expiry runs only while no frame is received, a
  `count_timeout` one cycle late would still pass, and the exact counts were seen over 8 to
  10 seeds only.

## Running it

The test command is

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
same checks on the 1.2 patched copy (lock, design, bench), the patched bench on the 1.1 RTL,
where it must fail, the register file's counter bench with its negative case, synthesis, the flow through placement, the drop run at the floorplan, a gate on the placed layout
(constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies)
and its negative case, equivalence of the synthesized and placed netlists with the RTL, early
sign-off on the placed layout, the floorplan checks, and the pin order check with its negative
case. It ends with `N passed, M failed`.

Other targets: `make bench` (the testbench runs alone), `make model`, `make xcheck` (four-state
run), `make equiv` (equivalence with the RTL), `make place`, `make measure` (the project's own
figures), `make handoff` (every hand-off view in build/smr/handoff, read back and checked,
with `make handoff-negative` for the checks' bad inputs), `make top-trial` (a small top
built and timed from those views, with `make top-trial-negative`), `make pnr-picture` (the layout
pictures), and `make signoff`, which builds the layout through the
GDS, runs the whole sign-off, the own measurements with their negative cases, the four-state
run, the hand-off with its checks, and the trial top, for 1.1 and then for the 1.2 ECO
(`make eco-signoff` alone). The ECO's parts can also run one by one: `make eco-source`,
`make eco-bench`, `make eco-bench-old-rtl`, `make eco-synth`, `make eco-layout`,
`make eco-counters-unit`, `make eco-next-states`, `make eco-overflow` and `make eco-lef-pins`.

The project needs the `signoff` command, which is its sign-off and is required; the synthesis,
placement and routing, simulation and equivalence tools described in `tools/README.rst`;
Verilator, OpenROAD and KLayout; and rumur for the protocol models. `.ci/run` installs the Debian
packages that the checks use and stops if a tool is missing.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | one module per file; `smr.sv` is the top |
| `eco/` | the 1.2 patches to the sources, and the scripts that compute, place and route the ECO |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/`, `model/` | testbench, reference model, protocol models |
| `constraints/` | SDC by clock and interface for `func` and `shift` |
| `flow/` | layout stages in OpenROAD commands |
| `scripts/` | own measurements, floorplan checks, date keeping, drop feed points |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs (`runs.csv`), sign-off record (`signoff.csv`) and run records |
| `doc/` | specification, interface, review table, hand-off tables, layout picture |
