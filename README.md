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
and a scan-shift mode.

![Routed layout](doc/smr_routed.png)

The picture shows the routed block (die 184.95 x 94.50 um) with its 14 SRAM macros outlined
and named by function. The four lane slices stand along the south edge, each with its elastic
buffer (lane) and its replay bank, and the request queue, the in-flight table and the response
queue stand along the north edge. Standard cells are tinted by unit as in the legend. The
signal and clock wires are drawn faintly in three layer groups (M1 to M3, M4 and M5, M6 and
M7), and the supply nets are left out. The coloured marks at the die edge are the signal pins.
Each lane's transmit (tx) and receive (rx) pins sit on the south edge, with the core clock and
the transmit valid in the middle. The request and response ports are on the north edge, the
register ring on the west edge, and the scan pins and the core reset on the east edge. The
picture was drawn by `make pnr-picture` from the release-1.0 layout.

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

Every figure comes from run `release-1.0` (`make signoff` on commit 76f05cb) and the own
measurements that it runs, except the placed timing, which comes from `make pnr-timing` on the
placed layout of the same build. Paths through the SRAMs rest on their typical-only timing
views, so those slacks are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput at line rate, uniform banks | at least 740 commands per 1000 cycles | 752 | bench `workload` in `release-1.0` |
| throughput at `LATENCY` 16, 56, 128, 192 | at least 740 | 752.2, 752.3, 751.5, 751.8 | bench `latency` in `release-1.0` |
| device and lanes 200 ppm slow, `LATENCY` 192, 300,000 cycles | at least 740, no sequence error | 751.9, none | bench `slow` in `release-1.0` |
| response latency, response queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5; assertion on every run | every bench run |
| cells, `WINDOW` 16 | planned 48,000, corrected to about 18,600 (specification, Planned size); limit 37,200 | 18,576 without buffers and ties (18,594 in all) | `release-1.0`; choice in runs/synthesis.rst |
| placed setup at SS, core_clk | WNS within 47 ps of 0 | WNS +42.6 ps, TNS 0 | `make pnr-timing` on `release-1.0` |
| placed setup at SS, rx_clk0 to rx_clk3 | within 5% | WNS +397.2 to +435.6 ps, TNS 0 | `make pnr-timing` on `release-1.0` |
| placed setup at SS, ring_clk | within 5% | WNS +1429.5 ps, TNS 0 | `make pnr-timing` on `release-1.0` |
| routed setup and hold, both modes, SS, TT, FF | 0 or better | setup +64.3 ps (SS), hold +10.8 ps (FF); slack 45 of 45 | `release-1.0` |
| clock skew per domain, SS, TT and FF | at most 80 ps | core_clk 36.2 ps at SS, 28.2 at TT, 24.8 at FF; other domains at most 6.5 ps | `make measure` on `release-1.0` |
| clock insertion per domain, SS, TT and FF | at most 350 ps | at most 246.0 ps (core_clk, SS), 179.5 at TT, 142.6 at FF | `make measure` on `release-1.0` |
| port registers near the mean clock arrival (sign-off) | within 47.05 ps | 17.0 ps worst | `release-1.0` |
| Gray pointer buses, SS and FF | at most 600 ps, bits within 150 ps | worst 137.3 ps, spread 16.2 ps (write_gray3, SS) | `make measure` on `release-1.0`; doc/handoff/gray_buses.rst |
| pin order | as the interface specifies (Pin order) | every pin in order, hand-off file equal | `make measure` on `release-1.0`; doc/handoff/pin_order.csv |
| utilization and outline | 56% at about 2:1, outline frozen | 56.0% at the floorplan, 61.3% routed; core 180.63 x 90.18 um (2.003:1), die 17,478 um2 | `make measure` on `release-1.0` |
| static IR drop per rail | at most 3% | 2.07% worst, at the assumed bumps | `release-1.0` |
| SLVT share | at most 32% of cells | 5.2% | `make measure` on `release-1.0` |
| layers | signals M1 to M7, power M8 and M9 | as specified; DRC and LVS pass | `release-1.0` |
| coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | `release-1.0` |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | `release-1.0` |
| scan | 16 chains within their domains | 16 chains, 4,511 flops, shift simulation passes | `make measure` on `release-1.0` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC for both modes | all built and read back; models within 0.57 ps of flat timing; SS and FF SPEF from the kit's one RC set | `make handoff` on `release-1.0` |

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
  (runs/pins_and_tree.rst).
- Three RTL changes after freeze, each with its reason in the review table: the ring's 16-cycle
  framing rule after one node's reset (D1, reviewed before it was built), the port reset
  clearing `tx_data` (D8) and a restart begun in the cycle its answer is taken (D9).
- The reroute stage after detailed routing has mended router markers of one kind (M1 corner
  spacing at cell pins) on a trial layout (runs/route_eco.rst).
- Hand-off (`make handoff`, doc/handoff/views.rst): the GDS; the netlist with and without
  physical-only cells; the abstract with supply pins on M8 and M9; a Liberty model and SPEF at
  SS, TT and FF; plain constraints for `func` and `shift` at each corner; the pin order and
  the Gray-bus table. Each view is read back by the program that consumes it, each model is
  compared with flat timing of the layout, and each check fails on its case in `tests/cases`.
- Integration notes for the chip team (`doc/integration.rst`).
- Release 1.0 (above), with both release runs on one commit.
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
- The reroute stage does not mend a marker at an SRAM's pin edge: twice, at the east pin edge of
  the response queue, it left the net open and stopped the build (runs/pins_and_tree.rst). The
  layouts that were signed off had no marker.
- Mutant 93 (a byte stored during a ring reset) survives. No port can show it, as the review
  table's section Surviving mutants explains.

## Running it

The test command is

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants),
synthesis, the flow through placement, the drop run at the floorplan, a gate on the placed layout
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
run, the hand-off with its checks, and the trial top.

The project needs the `signoff` command, which is its sign-off and is required; the synthesis,
placement and routing, simulation and equivalence tools described in `tools/README.rst`;
Verilator, OpenROAD and KLayout; and rumur for the protocol models. `.ci/run` installs the Debian
packages that the checks use and stops if a tool is missing.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | one module per file; `smr.sv` is the top |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/`, `model/` | testbench, reference model, protocol models |
| `constraints/` | SDC by clock and interface for `func` and `shift` |
| `flow/` | layout stages in OpenROAD commands |
| `scripts/` | own measurements, floorplan checks, date keeping, drop feed points |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | table of runs (`runs.csv`), sign-off record (`signoff.csv`) and run records |
| `doc/` | specification, interface, review table, hand-off tables, layout picture |
