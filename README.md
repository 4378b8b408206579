# SMR serial memory requester

The SMR block connects a packet-processor pipeline to one serial-attached counter and table
memory. It takes read, write and counter-add commands on a valid/ready port, packs two commands
for different banks into each CRC-protected 256-bit frame, and sends the frames over four 32-bit
transmit lanes. Response frames come back on four lanes with their own recovered clocks. The
block deskews them on markers, checks CRC and sequence, matches each response to its request
through an in-flight table and returns data, tag and status on the response port. Both link
directions use go-back-N replay. A byte-wide register ring on its own 250 MHz clock holds the
configuration and the error counters. The block is flat, in ASAP7, with 14 SRAM macros, and it
is signed off in a functional and a scan-shift mode. One layout serves two speed grades: the
standard grade runs the core at 1.0625 GHz and the lanes at 800 MHz, and the 1,250 MHz grade
runs both 20/17 faster.

The block comes as two products with the same function and port list:

- The base, releases 2.x: a 2:1 outline (die 184.95 x 94.50 um) with the lanes on the south
  edge. Release 2.0 is its layout, and release 2.1 adds the counter hold bit
  (`CTRL.counters_hold`) to it by a metal-only change. Both are signed off at both grades, and
  both are rebuilt from commit 6fa8405 (section Rebuilding a release).
- The tall derivative: a 1:2 outline (die 94.50 x 184.95 um) for a chip that places four
  blocks in an abutted column beside a PHY on its west die edge. It holds the 2.1 function,
  with the counter hold folded into the RTL of record, and has its own pin plan and a
  floorplan laid out from the data flow. Release 3.0 was its first layout, and release 3.0.1
  mended three faults of its RTL and put the SRAM check margin into the constraints. Release
  3.0.2, at HEAD, bounds the dead-link rule for a lane held in reset and is laid out anew
  (19,096 cells after synthesis). HEAD's `make` and `make signoff` build and sign off this
  product, with the configurations `smr-tall-1250` and `smr-tall`.

Release 3.0.2 is closed but for four items, listed in section Status: the standard-cell power
at the 1,250 MHz grade (13.728 mW against 13.5, pending), the 1 ps bound of the routed stages'
port-budget registers, the proof of mutant 93, and the rebuild of 2.0 and 2.1 away from today's
locked files. Its release runs (run `release-3.0.2`) rebuilt it from synthesis on commit
8f410a9. The standard grade (`smr-tall`) is signed off: SIGNOFF PASS, and SIGNOFF PASS with
`--release`. The 1,250 MHz grade (`smr-tall-1250`) ends in SIGNOFF OPEN on its pending power
goal and fails `--release`, which allows nothing pending. Every figure of the derivative in
this README comes from that run unless another run is named.

![Routed layout of the tall derivative](doc/smr_routed.png)

The picture shows the routed derivative (die 94.50 x 184.95 um) of run `release-3.0.2` with
its 14 SRAM macros named by function: the four lane buffers on the west edge, replay banks 0
and 1 against the south edge and 2 and 3 against the north edge, the in-flight pair at
mid-height, and the response and request queues on the east edge. Standard cells are tinted by
unit, the signal and clock wires are drawn faintly in three layer groups, black rings mark the
43 spare-cell groups, and the marks at the die edge are the signal pins. It was drawn by
`make pnr-picture`. The base's 2.0 picture stands at commit 6fa8405.

## Release 3.0.2

Release 3.0.2 keeps 3.0.1's outline, pins, floorplan, grid and function but one rule, and
changes these, each with its runs in the run record "Release 3.0.2: a dead link with a lane
held in reset, and a new layout":

- **Dead link with a lane in reset.** While draining, an expiry of the response timer counts
  toward a dead link with the lanes locked, or once 16 markers have left since lock was lost,
  with a lane in reset or not. A lane reset of at most 12 marker intervals while draining loses
  no command, and a lane held in reset, with its clock running or stopped, declares the link
  dead within about 16 intervals and four timeouts (specification, Disabling the link). In
  3.0.1 the count held still while a lane was in reset, so such a link drained for good and
  its commands were never answered.
- **Bench of the project's own.** `drain_lane_held_reset` and `drain_lane_held_stopped` at
  WINDOW 16 and 6 fail on the RTL of 3.0.1 (commit 52ccf06) and pass now. The fault bench has
  17 runs, and `make fault-bench-negative` has six cases, among them 3.0.1's rule restored and
  sign-off's survivor 20.
- **Reroute stage.** Hold on the routed wires is repaired by the router's routed repair
  (`tools/routed_hold.tcl`), which takes back a round whose route leaves markers. The stage's
  own repair of 3.0.1, whose plain route of the new buffers' nets left 2,448 markers on this
  netlist, runs at commit 52ccf06. Two nets that the router had given an M1 stub across a
  cell's V0 (sign-off's DRC, V0.M1.AUX.3) are routed anew from the list
  `flow/reroute_nets.txt`.

Release runs (run `release-3.0.2`, commit 8f410a9, a fresh clone beside the locked files with
an empty build folder and an empty home folder):

- `make signoff SIGNOFF_FLAGS=--record RUN_NAME=release-3.0.2` rebuilt the derivative from
  synthesis (46 minutes) and signed it off: `smr-tall-1250` SIGNOFF OPEN (27 checks pass, the
  power goal pending, the record written), `smr-tall` SIGNOFF PASS (28 checks, the record
  written). Every own check passed with its bad input but `make reference-offsets`, which
  failed on its real misses (section Status). `make signoff` ended with exit 2.
- The rows written by `--record` are commit 8a44907. With them,
  `signoff run signoff/smr-tall-1250.toml --release` on that build ended in SIGNOFF FAIL (28
  checks pass, the record check among them; the power goal, pending, is not allowed at a
  release), and `signoff run signoff/smr-tall.toml --release` in SIGNOFF PASS (29 checks).
- An earlier release run on commit 68d7e88 failed sign-off's DRC at both grades on the V0
  marker above, with every other check passed, which led to the list of nets.
- `.ci/run` passed in a fresh clone of commit 8f410a9 with an empty home folder, 27 of 27
  steps in 20 minutes, and again on commit 7e529ba, which adds the bench case for survivor 20,
  the sign-off record, the hand-off tables, the pictures and the documents (27 of 27 steps in
  20 minutes). The commits after it change documents only.

| target | 1,250 MHz grade | measured (1,250 MHz) | standard grade | measured (standard) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending; `--release` PASS | SIGNOFF OPEN (27 checks pass, the power goal pending); `--release` SIGNOFF FAIL on that goal | the same | SIGNOFF PASS (28 checks); `--release` SIGNOFF PASS (29 checks) |
| setup at SS | at least +24 ps | +58.0 ps | at least +47 ps | +144.6 ps |
| hold at SS and FF | at least +8 ps | +12.2 ps | at least +8 ps | +12.2 ps |
| placed setup at SS before the tree (`make pnr-timing`, on the release build) | within 40 ps of 0 | +40.9 ps (no path misses; 0.9 ps outside on the side of slack) | | |
| skew and insertion per domain, SS, TT and FF (`make measure-clocks`) | at most 80 and 350 ps | 74.0 and 257.4 ps worst (`core_clk`, SS) | the same | the same layout |
| port registers from the mean arrival (sign-off) | within 40 ps | 22.7 ps | within 47 ps | 22.7 ps |
| Gray buses at SS and FF (hand-off table) | at most 600 ps, bits within 150 ps | 169.0 ps worst, spread 59.9 ps (`read_gray3`, SS) | the same | the same layout |
| response latency, queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5 | the same | the same |
| throughput (locked goal) | at least 740 | 752 | the same | 752 |
| cell area | at most 3,900 um2 | 3,666.5 um2 | reported | 3,666.5 um2 |
| standard-cell power at the workload, TT | at most 13.5 mW | 13.728 mW (missed, pending) | reported | 11.647 mW |
| hold buffers (`make measure-classes`) | at most 1,850 | 1,420 | the same layout | the same |
| SLVT share (`make measure-slvt`) | at most 32% | 3.6% of 23,717 cells | the same | the same layout |
| static IR drop (sign-off, fed at the worst of four offsets) | at most 3% | 1.98% | at most 3% | 1.68% |
| global-route overflow (`make overflow-check`) | at most 8 after the first extra iteration; 0 at the end of global routing; 0 in the final table | 1, 0 and 0 tracks | the same layout | the same |
| spares (`make spares-check`) | about 2%, each register within about 25 um | 430 cells in 43 groups, every register within 12.8 um | | |
| constraint order (`make reference-offsets`) | routed stages within 1 ps of sign-off's | +1.67 ps worst (`core_clk`, SS), `ring_clk` -1.26 to -1.38 ps: missed, open | | |
| outline and pins | die at most 17,478 um2; the derivative's pin order | die 17,478 um2, 56.3% at the floorplan, 61.0% routed; 513 pins in order | the same | the same |
| coverage and mutants (sign-off) | 90% of lines and branches; 85% of all, 70% of control | 99.2% and 98.9%; 28 of 30 and 19 of 20 (survivors 20, 28 and 93) | the same | the same |
| fault bench (`make fault-bench`) | every run passes; each fails with its mend taken back | 17 runs at WINDOW 16 and 6 pass; 6 cases fail as they must | | |

## Release 3.0.1

Release 3.0.2 keeps everything in this section but the dead-link rule, the reroute stage and
the figures, which are now those of section Release 3.0.2. The figures below are 3.0.1's, from
run `release-3.0.1` on commit 807bbb5.

Release 3.0.1 keeps 3.0's outline, pins, floorplan, grid and flow, and changes these, each
with its runs in the run record "Release 3.0.1: three repairs, the SRAM check margin and a new
layout":

- **Device NAKs after a replay.** A device NAK that names the frame after a replay's copies is
  ignored for 255 slots after the replay starts. In 3.0 each such NAK started another replay
  of copies, and one damaged idle frame under load halved the throughput for as long as the
  load lasted (364 commands per 1000 cycles, 36 device NAKs). Now 2 device NAKs, 1 replay and
  747.
- **Dead link while draining.** An expiry of the response timer counts toward a dead link only
  with the lanes locked, or once four markers have left since lock was lost with no lane in
  reset. In 3.0 a lane reset while draining declared the link dead and answered executed
  commands with status 9. A link whose lanes never lock again is still declared dead.
- **Response port.** A write that is next in line behind the output register's entry, with
  nothing stored, takes the skid register, so no cycle passes without a response while one is
  queued and `resp_ready` is 1.
- **SRAM check margin.** The typical-only SRAM views' setup and hold checks take the 10%
  derate too (a cell-delay derate left them at the library's 50 ps), and the hold repair meets
  the 55 ps. The routed stage repairs hold once more on the extracted wires, since sign-off's
  timer read up to 3.7 ps less hold at a register-file address than the flow's.
- **Hand-off tables.** `make handoff` writes the Gray-bus table and a clock table (each clock's
  reference arrival, insertion and skew at SS, TT and FF) of the layout it hands off. The
  release run's copies are `doc/handoff/gray_buses.rst` and `doc/handoff/clocks.rst`.
- **Documents.** The specification, interface and integration notes state the three rules
  above and answer 21 open questions of a reader who verifies from the ports, with four
  statements corrected (the lane-reset flag, the request capacity of 128 + `WINDOW`, the flush
  rate and duplicates near a full window).
- **Bench of the project's own.** `tb/smr_fault_tb.sv` (`make fault-bench`, in CI) has thirteen
  runs at WINDOW 16 and 6. Its seven fault runs fail on the RTL of 3.0 (commit c008e2d), and
  `make fault-bench-negative` takes each mend back and requires its run to fail.

Release runs (run `release-3.0.1`, commit 807bbb5, a fresh clone beside the locked files with
an empty build folder and an empty home folder):

- `make signoff SIGNOFF_FLAGS=--record RUN_NAME=release-3.0.1` rebuilt the derivative from
  synthesis (72 minutes) and signed it off: `smr-tall-1250` SIGNOFF OPEN (27 checks pass, the
  power goal pending, the record written), `smr-tall` SIGNOFF PASS (28 checks, the record
  written). Every own check passed with its bad input but two: `make reference-offsets` failed
  on its real misses (section Status), and `make top-trial-negative` passed a bad model whose
  160 ps setup now lay within the comparison's tolerance of the new layout's table. That bad
  input was raised to 300 ps (commit af50cb8) and passed in the same build afterwards, naming
  each block's `req_valid`. `make signoff` ended with exit 2.
- The rows written by `--record` are commit b848d30. With them,
  `signoff run signoff/smr-tall-1250.toml --release` on that build ended in SIGNOFF FAIL (28
  checks pass, the record check among them; the power goal, pending, is not allowed at a
  release), and `signoff run signoff/smr-tall.toml --release` in SIGNOFF PASS (29 checks).
- The commits after 807bbb5 add the bench run for survivor 28, the bad input above, the
  sign-off record, the hand-off tables, the pictures and the documents. `.ci/run` passed in a
  fresh clone of commit bfa5c51 with an empty home folder, 27 of 27 steps in 34 minutes; the
  commits after it change documents only.

| target | 1,250 MHz grade | measured (1,250 MHz) | standard grade | measured (standard) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending; `--release` PASS | SIGNOFF OPEN (27 checks pass, the power goal pending); `--release` SIGNOFF FAIL on that goal | the same | SIGNOFF PASS (28 checks); `--release` SIGNOFF PASS (29 checks) |
| setup at SS | at least +24 ps | +58.2 ps | at least +47 ps | +144.2 ps |
| hold at SS and FF | at least +8 ps | +10.2 ps | at least +8 ps | +10.2 ps |
| placed setup at SS before the tree (`make pnr-timing`, on the release build) | within 40 ps of 0 | +34.5 ps | | |
| skew and insertion per domain, SS, TT and FF (`make measure-clocks`) | at most 80 and 350 ps | 78.2 and 263.0 ps worst (`core_clk`, SS) | the same | the same layout |
| port registers from the mean arrival (sign-off) | within 40 ps | 27.6 ps | within 47 ps | 27.6 ps |
| Gray buses at SS and FF (hand-off table) | at most 600 ps, bits within 150 ps | 169.8 ps worst, spread 58.2 ps (`read_gray2`, SS) | the same | the same layout |
| response latency, queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5 | the same | the same |
| throughput (locked goal) | at least 740 | 752 | the same | 752 |
| cell area | at most 3,900 um2 | 3,691.3 um2 | reported | 3,691.3 um2 |
| standard-cell power at the workload, TT | at most 13.5 mW | 13.900 mW (missed, pending) | reported | 11.792 mW |
| hold buffers (`make measure-classes`) | at most 1,850 | 1,357 | the same layout | the same |
| SLVT share (`make measure-slvt`) | at most 32% | 6.1% of 23,960 cells | the same | the same layout |
| static IR drop (sign-off, fed at the worst of four offsets) | at most 3% | 1.98% | at most 3% | 1.68% |
| global-route overflow (`make overflow-check`) | at most 8 after the first extra iteration; 0 at the end of global routing; 0 in the final table | 0, 0 and 0 tracks | the same layout | the same |
| spares (`make spares-check`) | about 2%, each register within about 25 um | 440 cells in 44 groups (1.88%), every register within 12.3 um | | |
| constraint order (`make reference-offsets`) | routed stages within 1 ps of sign-off's | +2.47 ps worst (`core_clk`, SS), `ring_clk` -1.16 to -1.40 ps: missed, open | | |
| outline and pins | die at most 17,478 um2; the derivative's pin order | die 17,478 um2, 56.3% at the floorplan, 61.2% routed; 513 pins in order | the same | the same |
| coverage and mutants (sign-off) | 90% of lines and branches; 85% of all, 70% of control | 99.2% and 98.9%; 28 of 30 and 19 of 20 (survivors 20, 28 and 93) | the same | the same |
| fault bench (`make fault-bench`) | every run passes; each fails with its mend taken back | 13 runs at WINDOW 16 and 6 pass; 4 cases fail as they must | | |

## Release 3.0

Releases 3.0.1 and 3.0.2 keep everything in this section but the figures, which are now those
of section Release 3.0.2. The figures below are 3.0's, from run `release-3.0` on commit 1f1b72a, and its
RTL is that of commit c008e2d.

Release 3.0 lays out the RTL of record, which holds the 2.1 function, in the tall outline:
core 90.18 x 180.63 um (1,670 sites by 669 rows) in a 2.16 um margin, 56.2% utilization at
the floorplan. What it holds, each with its reason in the run record "Release 3.0: the tall derivative":

- **Pins by edge.** The lanes stand on the west edge in the PHY's order, lane 0 at the south,
  with `core_clk` and `tx_valid` between lanes 1 and 2. The request port (north part), the
  response port (south part) and the ring clock, resets and test pins between them stand on
  the east edge. The north and south edges carry only the pins passed from block to block,
  `ring_in_*` and `scan_in[15:0]` on the north and their partners on the south at the same x
  (review R22, R26). The order is the interface's section Pin order, which keeps the base's
  beside it.
- **Floorplan from the data flow.** Lane buffers on the west edge, replay banks as back-to-back
  pairs against the south and north edges (x 27.2 to 60.6 um in the core), the in-flight pair
  at mid-height, the queue pairs stacked on the east edge. Every pin edge faces its logic, with
  18.82 um of rows in front where it faces a macro or the core edge (R23), and no lane's read
  data crosses a replay pair.
- **Scan across the abutment.** A lockup latch, a gate with `scan_en` and a buffer stand ahead
  of each `scan_out`, so the next block down can shift on a clock from another pin (R25), and
  `scan_out` stays 0 in func as the RTL ties it. The 16 chains are described in a scan DEF
  among the hand-off views.
- **Power grid for the column.** A ring on M8 and M9 in the margin puts a strap of each rail
  under the bumps over the east edge, and M6 and M7 straps over every macro carry the macros'
  current up. The drop runs at the four offsets of a block on the bump grid (0, 34.95, 19.90
  and 4.85 um, R24) and both grades, and sign-off is fed at the worst offset's points.
- **Clock trees.** Each lane's pin buffer stands beside its west pin, and the lane's far
  synchronizer stages get one buffer for each group of nearby stages, which ended a 61 ps clock
  slew at TT.
- **Spare cells after the tree.** Placed before it, the spare groups changed the tree that the
  tree builder made, and the hold repair moved by several hundred buffers either way (the
  cause of 2.0's 420; run record "Spare cells and hold buffers"). They now stand on the leaves
  of the nearest ungated registers and cost +36 and -26 buffers in the two states built.
- **Constraint order.** Every stage after the tree estimates or extracts its wires before it
  reads its constraints and logs each port budget's reference register with its arrival.
  `make reference-offsets` holds the routed stages within 1 ps of sign-off's at SS, TT and FF
  (R27).
- **Trial top of the column.** `make top-trial` lays out four blocks abutted in one column,
  with the ring and scan passed by abutment and every block input driven, and times the hops
  flat with a stated 80 ps skew between blocks (run record "Top-level trial of the hand-off views").
- **Mutant 93.** Its proof against the RTL of record (`make mutant93-proof`) stays undecided
  and is a listed miss. With `core_clk` stopped while the core leaves reset the mutant does show
  at `ring_out_data`, and a unit bench of the ring reset drives that trace and fails on the
  mutant (`make ring-reset-unit-negative`, in CI; review table, section Surviving mutants).

Release runs (run `release-3.0`, commit 1f1b72a, a fresh clone beside the locked files with an
empty build folder and an empty home folder):

- `.ci/run` passed in a fresh clone with an empty home folder on commit 932359e, 25 of 25
  steps in 27 minutes, and again on commit dd80af9, 25 of 25 steps in 23 minutes. The commits after 1f1b72a change
  a bad input of the spare check, the reference-offset check's bad input, the mutant 93 targets,
  the sign-off record and documents.
- `make signoff SIGNOFF_FLAGS=--record` rebuilt the derivative from synthesis (78 minutes) and
  signed it off: `smr-tall-1250` SIGNOFF OPEN (27 checks pass, the power goal pending, the
  record written), `smr-tall` SIGNOFF PASS (28 checks, the record written). The layout's DEF
  equals that of the working build byte for byte. Every own check passed with its bad input,
  but three: `make reference-offsets` failed on its real misses (section Status), which kept its
  bad input from running, and `make spares-check-negative` failed because one bad input named a
  hold buffer of the base layout. Both bad inputs were mended (commits 9e95918 and dd80af9) and
  passed in that build afterwards, and `make signoff` ended with exit 2.
- The rows written by `--record` are commit 35b7af0. With them,
  `signoff run signoff/smr-tall-1250.toml --release` on that build ended in SIGNOFF FAIL (28
  checks pass, the record check among them; the power goal, pending, is not allowed at a
  release), and `signoff run signoff/smr-tall.toml --release` in SIGNOFF PASS (29 checks).

| target | 1,250 MHz grade | measured (1,250 MHz) | standard grade | measured (standard) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending; `--release` PASS | SIGNOFF OPEN (27 checks pass, the power goal pending); `--release` SIGNOFF FAIL on that goal | the same | SIGNOFF PASS (28 checks); `--release` SIGNOFF PASS (29 checks) |
| setup at SS | at least +24 ps | +64.5 ps | at least +47 ps | +151.6 ps |
| hold at SS and FF | at least +8 ps | +10.2 ps | at least +8 ps | +10.2 ps |
| placed setup at SS before the tree, with scan, clock gates, OCV, uncertainty and the SRAM leads (`make pnr-timing`, on the placed DEF of the release build) | within 40 ps of 0 | +35.1 ps | | |
| skew and insertion per domain, SS, TT and FF (`make measure-clocks`) | at most 80 and 350 ps | 70.0 and 258.8 ps worst (`core_clk`, SS) | the same | the same layout |
| port registers from the mean arrival (sign-off) | within 40 ps | 21.5 ps | within 47 ps | 21.5 ps |
| Gray buses at SS and FF (`make measure-gray`) | at most 600 ps, bits within 150 ps | 182.9 ps worst, spread 70.5 ps (`read_gray0`, SS) | the same | the same layout |
| response latency, queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5, on every bench run | the same | the same |
| throughput (locked goal) | at least 740 | 752 | the same | 752 |
| cell area | at most 3,900 um2 | 3,631.2 um2 | reported | 3,631.2 um2 |
| standard-cell power at the workload, TT | at most 13.5 mW | 13.633 mW (missed, pending) | reported | 11.564 mW |
| hold buffers (`make measure-classes`) | at most 1,850 | 1,426 (256 of them delay cells at the receive inputs) | the same layout | the same |
| SLVT share (`make measure-slvt`) | at most 32% | 3.8% of 23,449 cells | the same | the same layout |
| static IR drop (sign-off, fed at the worst of four offsets) | at most 3% | 1.98% | at most 3% | 1.67% |
| global-route overflow (`make overflow-check`) | at most 8 after the first extra iteration; 0 at the end of global routing; 0 in the final table | 1, 0 and 0 tracks | the same layout | the same |
| spares (`make spares-check`) | about 2%, each register within about 25 um | 430 cells in 43 groups (1.9%), every register within 12.3 um | | |
| spares' hold cost (spare study) | at most 50 hold buffers | +36 and -26 buffers through global route | | |
| constraint order (`make reference-offsets`) | routed stages within 1 ps of sign-off's | +2.03 ps worst (`core_clk`, SS), `ring_clk` -1.11 to -1.34 ps: missed, open | | |
| outline and pins | die at most 17,478 um2; the derivative's pin order; passed pins at their partners' x | die 17,478 um2, 56.2% at the floorplan, 60.8% routed; 513 pins in order; 25 of 25 partners | the same | the same |
| coverage and mutants (sign-off) | 90% of lines and branches; 85% of all, 70% of control | 99.1% and 98.9%; 30 of 30 and 19 of 20 (survivor 93) | the same | the same |
| scan | 16 chains; shift through all; lockup latch ahead of each `scan_out` | 16 chains (4 x 102, 95, 11 x 366 flops), shift simulation passes through all 16 | | |

The items still open stand in section Status.

## Release 2.1

Release 2.1 adds `CTRL.counters_hold` (bit 1), which stops the twelve error counters while it
is 1 (SMR interface, section Registers). It is a metal-only change of the routed 2.0 layout in
its spare cells: 19 spare gates and one spare flop, with no cell added, removed, moved or
resized and the masks from M7 up unchanged. At release 2.1 the RTL of record, bench and model
were still 2.0's, and `make` built 2.0. The change lived in `eco/` as patches applied to a copy
of the sources, with the scripts that compute the substitution patch on the routed netlist,
join the flop to a scan chain and route the changed nets with every other net's wiring held.
Those patches and scripts stand in commit 6fa8405, and the run record "ECO of release 2.1: the
counter hold" describes them.

Release 2.1's release runs passed on commit 6fa8405 (run `release-2.1`, a fresh clone beside the
locked files with an empty build folder and an empty home folder):

- `make signoff` rebuilt 2.0 from synthesis, byte for byte the DEF of `release-2.0`, signed off
  both 2.0 configurations (SIGNOFF PASS each), made the ECO on it, signed off both 2.1
  configurations and ran every own check. `smr-1250-eco` and `smr-eco` ended in SIGNOFF PASS
  with 30 checks each, the record check among them, with the figures of `candidate-2.1`. The
  ECO's DEF, netlist and equivalence reference equal those of the working build byte for byte.
  Every own check of both releases passed, each also on its bad input, but the 2.0 overflow
  check, which fails on its target as in release 2.0, so `make signoff` ended with exit 2
  (145 minutes).
- `signoff run signoff/smr-1250-eco.toml --release` on that build: SIGNOFF PASS (12 min).
- `signoff run signoff/smr-eco.toml --release` on that build: SIGNOFF PASS (13 min).

`.ci/run` passed in a fresh clone of 6fa8405 with an empty home folder (19 of 19 steps, 18
minutes), the 2.1 bench and unit bench with their negative cases among them. The commits after
6fa8405 change documents only.

Run `candidate-2.1` built the ECO on the routed 2.0 layout of the working build, which equals
release 2.0's, and ran both 2.1 configurations with `--record` on it:

- `signoff run signoff/smr-1250-eco.toml`: SIGNOFF PASS, 29 checks, setup +63.5 ps and hold
  +10.0 ps at the 1,250 MHz grade's clocks, 13.31 mW, static drop 2.44%.
- `signoff run signoff/smr-eco.toml`: SIGNOFF PASS, 29 checks, setup +119.5 ps and hold
  +10.0 ps at the standard clocks, 11.29 mW, static drop 2.07%.
- Both hold `[frozen]` against the routed 2.0 DEF: ports, pins, pin order, outline, placement,
  base layers and clock tree, and M7, V7, M8, V8 and M9 unchanged, with no `except`. No cell
  was added, removed, moved or resized, and 51 nets were rerouted (at most 150).
- `equiv`, open in release 1.2, passes with nothing undecided. Its reference is the 2.0
  synthesized netlist with only the 194 changed registers' cones taken from a synthesis of
  the patched RTL, so the CRC parity network is 2.0's on both sides. The equivalence checker
  proves that reference and the ECO netlist equal to the patched RTL, and each proof fails on
  its bad copy (`make eco-equiv` at 6fa8405, with the checker's commands in `tools/`).
- The patched bench passes 12 of 12 runs (752 commands per 1000 cycles, response latency in
  cycles 4 and 5) and fails 3 of 12 on the 2.0 RTL. The register file's unit bench passes with
  the hold cases and fails on a hold that misses one counter. All 29 mutants of the new lines
  are killed, and the new lines, branches and toggles are all covered.
- The hold flop is on scan chain 13 (367 flops, `scan_out` inverted), with FF shift hold of
  +34.0 and +71.1 ps on its two links, and the shift simulation passes through all 16 chains.
- The GDS differs from 2.0's on M1 to M6 and V1 to V5 only (`make eco-layers`).

| figure | 1,250 MHz grade, 2.0 | 1,250 MHz grade, 2.1 | standard grade, 2.0 | standard grade, 2.1 | 2.1 target |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, nothing pending |
| setup at SS | +63.3 ps | +63.5 ps | +119.5 ps | +119.5 ps | at least +24 / +47 ps |
| hold at SS and FF | +10.0 ps | +10.0 ps | +10.0 ps | +10.0 ps | at least +8 ps |
| cells added, removed, moved, resized | | 0, 0, 0, 0 | | the same layout | 0 each |
| nets rerouted | | 51 | | the same | at most 150 |
| spare cells used | | 20 of 420: 2 NAND, 5 NOR, 2 inverters, 6 AO22, 4 AO21, 1 scan flop; 400 left | | the same | every patch cell |
| changed GDS layers | | M1 to M6, V1 to V5 | | the same | none below M1, none from M7 up |
| throughput, latency | 752, cycle 5 | 752, cycle 5 | 752 | 752 | at least 740, at most 7 cycles |
| static IR drop | 2.44% | 2.44% | 2.07% | 2.07% | at most 3% |
| standard-cell area | 3,598.9 um2 | 3,598.9 um2 | | the same | reported |
| standard-cell power, TT | 13.31 mW | 13.31 mW | 11.29 mW | 11.29 mW | reported |
| port registers from the mean arrival | 21.0 ps | 21.2 ps | 21.0 ps | 21.2 ps | reported |
| global-route overflow, final table | 54 tracks | 40 tracks (run `release-2.1`) | | the same | reported (open in 2.0) |

Still open for release 2.1:

- The changed nets were routed again in full from their drivers, with every other net held.
  The plan (review R21) asked that each cut net keep its 2.0 wiring up to the cut and that only
  the new stubs be routed. None of the changed nets used M7 in 2.0 and the new wiring stays on
  M6 and below, so the masks from M7 up are unchanged, but the event nets' long wires are new
  wiring.
- The global-route overflow, the 420 hold buffers around the spares and the stages that read
  their constraints before the wires are estimated stay as in 2.0; only a new base layout can
  mend them.

## Release 2.0

Release 2.0 lays out the RTL of record again for the 1,250 MHz grade (`core_clk` at 0.800 ns,
the lanes at 1.0623 ns). The RTL of record holds the 1.2 function, folded in from the patches
of that release. The one layout is signed off twice: against the grade's limits
(`signoff/smr-1250.toml`, with a design description at the grade's clocks generated from
`design.json`) and against the standard limits (`signoff/smr.toml`). One set of constraints
serves both, with the periods and budgets in one table chosen by `SMR_GRADE` (specification,
section Speed grades). What changed in the layout flow, each with its reason in
runs/release_2_0.rst:

- Placed timing gives each SRAM clock pin the tree's aimed 45 ps lead as clock latency.
- Each receive input gets two delay cells before the hold repair (256 cells, where the repair
  alone put 755 buffers).
- Hold repair keeps each stage's setup margin.
- 42 spare-cell groups (420 cells) stand between repair and the clock tree, each register
  within 13.9 um of a group, with a map of them among the hand-off views.
- The hand-off writes the constraints of both grades, and the abstract's pins are compared
  with release 1.1's (all 515 equal).
- The hand-off constraints and the routed timing report read the parasitics before the
  constraints, so that the port budgets count from the register that sign-off names (within
  0.8 ps of it at every corner). Before, the hand-off files named a register 11.2 ps before
  the mean at SS for `core_clk` (commit 4cf17a3; doc/handoff/views.rst, section Constraints).

No RTL change was needed for timing: the placed layout met the grade with +37.8 ps at SS.
The latency check now counts from the lane-buffer read with the read's cycle carried with the
frame, which changes no gate.

Run `candidate-2.0` was the layout built in the working folder from the flow of commit
c39e9cb, with both configurations run with `--record` on it. Run `release-2.0` made the
release runs on commit 59e86e4, one after the other, on one build:

- `make signoff` in a fresh clone beside the locked files, with an empty build folder and an
  empty home folder, 74 minutes. It rebuilt the layout of `candidate-2.0` from synthesis:
  netlists, DEF, database, abstract, timing models, parasitics and constraints byte for byte,
  and the GDS equal but for the dates in its library and cell headers. Then:
  - `signoff run signoff/smr-1250.toml`: SIGNOFF PASS, 29 checks passed in both modes at SS,
    TT and FF, with setup +63.3 ps and hold +10.0 ps at the grade's clocks, 3,598.9 um2 and
    13.31 mW of standard-cell power.
  - `signoff run signoff/smr.toml`: SIGNOFF PASS, 29 checks passed, with setup +119.5 ps and
    hold +10.0 ps at the standard clocks and 11.29 mW.
  - The own checks: every one passed but `make overflow-check`, which fails on its target
    (32, 1 and 54 tracks), so `make signoff` ends with exit 2. They are the measurements with
    their negative cases (skew, insertion, Gray buses, SLVT share, floorplan, pin order, scan
    shift through all 16 chains, hold-buffer classes, leakage, SRAM leads with the
    placed-against-routed table), the four-state run, `make latency-negative`, the hand-off
    with every read-back and model check and `make handoff-negative`, `make lef-pins`,
    `make spares-check` and the trial top, each with its bad inputs.
- `signoff run signoff/smr-1250.toml --release` on that build: SIGNOFF PASS, 29 checks, the
  record check among them (13 minutes).
- `signoff run signoff/smr.toml --release` on that build: SIGNOFF PASS, 29 checks (15
  minutes).

`.ci/run` passed in a fresh clone of commit bd6f097 beside the locked files with an empty home
folder (17 of 17 steps, 14 minutes), the bench at the grade's clocks and the early check
against both grades among them. The commits after it change documents only.

Still open for release 2.0:

- Global-route overflow: 32 tracks after the first extra iteration (target 8), 1 at the end of
  global routing and 54 in the final table (targets 0), on M6 over replay bank 2's west edge,
  where lanes 1 and 2 send their read data east to the frame assembly. Three attempts to hold
  the frame assembly nearer the lanes made it worse (438 to 936 tracks), because the placer
  then spread the request queue and the lane registers. Detailed routing ends with no marker.
  The row stands in `signoff/pending`.

## Release 1.2

Release 1.2 counts response timeouts in a register of their own, `RESP_TIMEOUTS` at 0x17, and
`SEQ_ERRORS` at 0x11 then counts only late echoes and unknown types or codes (SMR interface,
section Registers; integration notes, section Register ring). The change is an ECO on the
routed 1.1 database: the RTL and bench patches in that commit's `eco/` are applied to a copy
of the sources, the copy is synthesized again, and the cones of the changed and new registers are copied into
the 1.1 layout by a scripted stage that places only the new cells, repairs only what the patch
touched and routes only its nets. At that commit rtl/, tb/, constraints/ and flow/ are those
of 1.1. The record is runs/eco_1_2.rst.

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

The open item stands in that commit's `signoff/pending` as a tool row. The eight registers
depend on the frame CRC, a network of XOR gates that the resynthesis grouped otherwise than
the 1.1 gates that the ECO keeps, and the sign-off command's prover finds no common point
between the two groupings. Since then the ECO netlist of 6a5df38 has been proved equal to the
patched RTL by the project's equivalence check with nothing left open, the eight registers
included (26 s), and equal to the resynthesized netlist by ABC's `cec` at 4,565 matched cut
points (317 s). On a copy with one CRC gate inverted, ABC finds the difference and the
equivalence check gives no answer, which counts as a failure (`tools/eco12_equiv.sh BUILD OUT`
on the build folder of a 1.2 checkout; runs/eco_1_2.rst, section Equivalence by a second
engine). That proof now stands in for the open item, whose verdict stays SIGNOFF OPEN. The
tool row was tried again with the sign-off command as installed on 2026-12-21 (1.6d), by
`signoff run signoff/smr_eco.toml --only equiv` on the build of run `rebuild-1.2`: OPEN, with
the same eight registers undecided. Run
`rebuild-1.2` (section Rebuilding a release) rebuilt both netlists byte for byte.

## Release 1.1

Release 1.1 is commit e8eea50. It takes the 1.0 design through the layout again with the hold
buffers and tie cells cut at their causes. RTL, testbench, constraints, outline, pins and
limits are as in 1.0. On that commit:

- `make signoff` in a fresh clone beside the locked files of that time, with an empty build
  folder and an empty home folder (run `release-1.1`), rebuilt the block from synthesis to the GDS and ended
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
and the release runs in runs/release_1_1.rst.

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

The record, with what was closed and what stayed open at that release, is in
runs/release.rst. The SRAM timing and power rest on the kit's typical-only,
abstract macro views, so those parts are estimates. Chip integration starts from the
integration notes (`doc/integration.rst`) and the hand-off views (`doc/handoff/views.rst`).

## Rebuilding a release

HEAD's `make signoff` builds and signs off the tall derivative of release 3.0.2. Release 3.0.1
is rebuilt from commit 807bbb5 and release 3.0 from commit 1f1b72a, where the locked files
beside them are today's. HEAD no longer
builds the base, whose RTL of record, bench and model were 2.0's, nor the 2.1 ECO, whose
patches and stages stand in commit 6fa8405. Each earlier release is rebuilt and signed off from
its own commit, which holds the bench, model and limits that were locked at its release:

    git clone REPOSITORY smr-2.1
    cd smr-2.1
    git checkout 6fa8405
    make signoff

The sign-off command compares a checkout with the specification's locked files when they
stand beside it. Those files now hold the 2.1 bench and model and the derivative's limits, so
a rebuild of an older release beside them fails its lock check. Clone an older release where
no locked files stand beside it; its sign-off then reports the lock check as not applicable.
The 2.0 and 2.1 row below was run beside the locked files of its own time (run
`release-2.1`). It has not been run again away from today's locked files.

| release | commit | `make signoff` rebuilds and signs off | run once in this form |
|---|---|---|---|
| 2.1 and 2.0 | 6fa8405 | 2.0 from synthesis to the GDS, then the 2.1 ECO on it | yes: run `release-2.1`, all four configurations SIGNOFF PASS |
| 1.2 | 6a5df38 | 1.1 from synthesis to the GDS, then the ECO on it | yes: run `rebuild-1.2`, 154 minutes, exit 0; 1.1 SIGNOFF PASS (28 checks, the lock check not applicable), the ECO SIGNOFF OPEN on its `equiv` row, every own check passing |
| 1.1 | e8eea50 | the 1.1 layout | yes: run `rebuild-1.1`, exit 0; SIGNOFF PASS (28 checks, the lock check not applicable, the record check within 2%), setup +133.2 ps, hold +12.7 ps, 3,526.5 um2, every own check passing |
| 1.0 | 76f05cb | the 1.0 layout | yes: run `rebuild-1.0`, exit 0; SIGNOFF PASS (28 checks, the lock check not applicable, the record check within 2%), setup +64.3 ps, hold +10.8 ps, 3,715.1 um2, every own check passing |

Runs `rebuild-1.1` and `rebuild-1.0` ran in clones with empty home folders and no locked files
beside them. So that one whole sign-off ran at a time, their layout stages were built first by
`make pnr-route-timing pnr-gds pnr-irdrop` (3 to 4 minutes each) while the 2.0 release runs
were going, and `make signoff` ran once those had ended (39 and 26 minutes), finding the
layout up to date. Each gave its release's recorded slacks and area, and 1.1 its 1,549 hold
buffers.


## Targets and results of release 2.0

Every figure in the measured column comes from run `release-2.0` on commit 59e86e4: the two
sign-off runs and the own measurements of `make signoff` in a fresh clone. That build is the
layout of run `candidate-2.0` byte for byte, and every figure equals that run's. The figures of releases 1.0 to 1.2 are in their run records and README
sections at their commits. Paths through the SRAMs rest on their typical-only timing views,
so those slacks are estimates.

| target | 1,250 MHz grade | measured (1,250 MHz) | standard grade | measured (standard) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 29 checks, and with `--release` | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 29 checks, and with `--release` |
| setup at SS | at least +24 ps | +63.3 ps | at least +47 ps | +119.5 ps |
| hold at SS and FF | at least +8 ps | +10.0 ps | at least +8 ps | +10.0 ps |
| placed setup at SS, before the tree, `core_clk` | within 40 ps of 0 | +37.8 ps, with the SRAM leads as latency | | |
| throughput (locked goal) | at least 740 commands per 1000 cycles | 752 | the same | 752 |
| response latency, queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5, on every bench run | the same | the same |
| cell area (cell_area_um2) | at most 3,900 um2 | 3,598.9 um2 | reported | 3,598.9 um2 (the same layout) |
| standard-cell power at the workload, TT | at most 13.5 mW | 13.31 mW | reported | 11.29 mW |
| hold buffers (`make measure-classes`) | at most 1,850 | 1,264 (256 of them delay cells at the receive inputs) | the same layout | the same |
| skew per domain, SS, TT and FF | at most 80 ps | 67.4 ps worst (`core_clk`, SS, SRAM clock pins included) | the same | the same |
| insertion per domain, SS, TT and FF | at most 350 ps | 251.9 ps worst (`core_clk`, SS) | the same | the same |
| port registers from the mean arrival (sign-off) | within 40 ps | 21.0 ps worst (`core_clk`, FF); lanes 17.7 ps against 53.1 | within 47 ps | 21.0 ps worst (`core_clk`, FF); lanes 17.7 ps against 62.5 |
| Gray buses, SS and FF | at most 600 ps, bits within 150 ps | 155.5 ps worst, spread 33.8 ps (`write_gray1`, SS) | the same | the same |
| SLVT share | at most 32% of cells | 6.2% | the same layout | the same |
| static IR drop per rail | at most 3%, with 3.6 and 2.4 mW macros | 2.44% (VDD) | at most 3%, with 3 and 2 mW macros | 2.07% (VDD) |
| outline, pins, pin order | die at most 17,478 um2; LEF pins and pin order equal to 1.1's | die 17,478 um2, 56.2% at the floorplan, 60.6% routed; all 515 LEF pins equal to 1.1's; every pin in the specified order | the same | the same |
| global-route overflow (`make overflow-check`) | at most 8 tracks after the first extra iteration, 0 at the end of global routing and in the final table | 32, 1 and 54 tracks: open, three attempts recorded | | |
| spare cells (`make spares-check`) | about 2%, about 25 um from every register, with their map | 420 cells in 42 groups (2.0% at placement, 1.8% of the routed cells), every register within 13.9 um | | |
| SRAM clock leads at SS (`make measure-sram`) | within 10 ps of the aimed 45 ps | all 22 macro clock pins 36.5 to 51.7 ps ahead of their register mean | | |
| coverage | 90% of lines and branches | 99.1% of lines, 98.9% of branches | | |
| mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 (survivor in `smr_ring_node.sv`, review table) | | |
| scan | 16 chains within their domains | 16 chains, 4,528 scan flops (spare flops kept off), shift simulation passes | | |

## Status

Release 3.0.2 (the tall derivative), at HEAD, closed:

- A lane held in reset while draining, with its clock running or stopped, declares the link
  dead after a bound that the specification states (16 markers since lock was lost, then four
  counted timeouts), and a lane reset of at most 12 marker intervals while draining loses no
  command. Mended in the RTL, the specification, the interface and the integration notes, with
  two runs of the fault bench that fail on 3.0.1's RTL and a bad input that restores 3.0.1's
  rule (`make fault-bench`, `make fault-bench-negative`, both in CI). The link model states no
  dead-link rule.
- New layout and release runs at both grades (section Release 3.0.2), with the hand-off's
  tables, the pictures and the integration notes' figures from run `release-3.0.2`.

Release 3.0.1, closed, and still true of 3.0.2:

- The device-NAK replay chain, the dead link after a lane reset while draining and the
  response port's empty cycle, each mended in the RTL, the specification and (for the NAK
  rule) the link model, with a run of the fault bench that fails on 3.0's RTL and a bad input
  that takes the mend back.
- The SRAM check margin in the constraints, met at both grades, with hold repaired once more
  on the routed wires.
- The hand-off's Gray-bus and clock tables written from the layout handed off.
- The specification's and interface's four corrected statements and 21 answered questions.

Release 3.0, closed, and still true of 3.0.2:

- `CTRL.counters_hold` folded into the RTL of record, bench, model and unit bench, equal to
  the locked bench and model; the bench fails on the 2.0 register file without the hold
  (`make bench-negative-hold`, in CI) and the unit bench on a hold that misses a counter
  (`make counters-unit-negative`, in CI); the configurations `smr-tall` and `smr-tall-1250`
  with their locked limits.
- Outline, pins and pin order of the column placement, with the floorplan check (outline, pin
  sides, macro orientation and channels, rows in front of every pin edge, chains, layers),
  `make pin-order` and `make lef-pins` with its partner check, each with its bad inputs in
  CI or `make signoff`.
- Floorplan from the data flow, judged at global route, and the global-route overflow that
  2.0 missed, now met by the floorplan (section Release 3.0).
- Lockup latches ahead of every `scan_out`, the scan trace and shift simulation through all
  16 chains (in CI on the placed netlist), and the scan DEF among the hand-off views.
- The drop at the four bump offsets and both grades (in CI), with sign-off fed at the worst.
- Spare groups after the tree, with the study of their hold cost (run record "Spare cells and
  hold buffers").
- The constraint order of every stage after the tree: each estimates or extracts its wires
  before it reads its constraints and logs its reference registers (the 1 ps bound is open).
- The column trial top with its hop timing and the inter-block skew stated in the integration
  notes.
- Specification, integration notes, interface and review table (R22 to R27, each with its
  test or run) for the derivative.

Open at HEAD (release 3.0.2):

- Standard-cell power at the 1,250 MHz grade: 13.728 mW at the workload against 13.5 mW (run
  `release-3.0.2`; 13.900 mW in release 3.0.1 and 13.633 mW in release 3.0). Three attempts on
  3.0 missed it, and it stands in `signoff/pending` (run record "Release 3.0: the tall
  derivative", section Spare cells and the clock tree). So `smr-tall-1250` ends in SIGNOFF OPEN,
  not PASS, and fails `--release`, which allows nothing pending.
- Sign-off's mutant draw leaves survivors 20 and 28 alive against the locked bench, since it
  does not run the fault bench. The fault bench catches both: survivor 28 (the replay shadow
  held for good) in `nak_after_shadow`, and survivor 20 (`decide` inverted in the marker count
  of the dead-link rule) in `drain_lane_held_reset`, and `make fault-bench-negative` holds both
  cases.
- The fault bench ran in Verilator only, with time bounds of its own, at one marker interval
  (128), one lane and one LATENCY for the dead-link runs. Its count of expiries follows the
  design's own strobes. No run resets a lane for between 12 and 15 marker intervals, where the
  rule allows either outcome, or keeps a stopped lane clock stopped through its reset's release.
  A request frame lost right after a replay's copies is recovered by the response timer, not by
  the device's NAK, and no run loses that frame.
- Sign-off's DRC draws 38 of the die's 190 windows. The flow's deck was run on the whole GDS for
  the one rule that failed (V0.M1.AUX.3, now clean), and for no other rule.
- The reroute stage's list of nets to route anew (`flow/reroute_nets.txt`) belongs to this
  netlist. A new netlist that lacks a listed net stops the stage, and one with new stubs across
  a V0 would need its own list.
- Placed setup before the tree is +40.9 ps, 0.9 ps outside the table's "within 40 ps of 0" on
  the side of slack (no path misses).
- The proof of mutant 93 stays undecided (`make mutant93-proof`, 1,410 s and 1,112 s, both out
  of budget) and stands in `signoff/pending`. A stopped `core_clk` while the core leaves reset
  shows the mutant, and the unit bench catches that trace. The same stopped clock lets the RTL
  of record run an access that no one requested, from the stale packet register (review table,
  section Surviving mutants). The locked bench cannot show it.
- Release 2.0 and 2.1 were not rebuilt again from commit 6fa8405 away from today's locked files
  before this release (section Rebuilding a release).
- A metal-only change that uses a spare flop puts it on a leaf of the nearest ungated register,
  which the tree did not balance for it (at FF the spare flops' clock arrives at 138.7 to 168.0
  ps against 127.6 to 166.7 ps at the registers, spare study). Only `core_clk` has spare flops.
- The column trial top checked no merged GDS by DRC or LVS across the abutted edges, timed the
  hops at the 1,250 MHz grade only, with one extraction for both corners, and did not time the
  ports at the column's ends, the resets or the test pins. The 80 ps skew between blocks is the
  specification's skew within one domain and needs the chip's agreement.
- The drop figures hold for a column whose block 0 has its lower edge on a VSS bump row and its
  west edge on a VSS pad column. A column at another phase needs its own runs.
- The kit has one set of RC rules, so the SS and FF parasitics are the same extraction, and the
  timing models' clock-to-output arcs carry no on-chip-variation derate (as for the base).
- The routed stages' port-budget registers lie up to +1.67 ps (`core_clk`, SS) and -1.38 ps
  (`ring_clk`, SS) from sign-off's, over the 1 ps bound of review R27 (`make reference-offsets`,
  run `release-3.0.2`; +2.47 and -1.40 ps in 3.0.1, +2.03 and -1.34 ps in 3.0). The flow's
  extraction gives a lane clock net 14% more capacitance than sign-off's, and sign-off's timer
  reads up to 3.7 ps less hold than the flow's on the same wires. The cause was not found (run
  record "Release 3.0: the tall derivative", section Constraint order). One attempt only.

Release 2.1 and earlier, closed (their files and targets as they stand at commit 6fa8405):

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table
  (`doc/design_review.rst`), which names the test or run that covers each review finding,
  R12 to R16 of the 1,250 MHz grade's plan among them.
- Protocol models of the link and the receive pipeline (`make model`, outside CI), with each
  broken rule caught by `make model-negative`.
- RTL of every unit, the reference model and the self-checking testbench with twelve runs. The
  RTL of record holds the 1.2 function (`RESP_TIMEOUTS` at 0x17). The bench fails on the RTL
  with 1.1's timeout count restored (`make bench-negative`, in CI), and a unit bench of the
  register file takes every counter to 0xFFFF and past it (`make counters-unit`, with its
  negative case, in CI).
- Both speed grades from one set of constraints, and a sign-off configuration for each. CI
  runs the bench at both grades' clocks and the early check against both.
- The latency check counts from the lane-buffer read, carried with the frame, and
  `make latency-negative` shows a receive stage added to a copy.
- Release 2.1 (run `candidate-2.1`, runs/eco_2_1.rst): `CTRL.counters_hold` as a metal-only
  change in 20 spare cells of the 2.0 layout, SIGNOFF PASS against both grades' limits with
  `[frozen]` on the routed 2.0 layout and nothing added, removed, moved or resized; `equiv`
  passes with nothing undecided on a reference that keeps 2.0's CRC network; the patched bench,
  its negative case, the unit bench with the hold cases and its negative case in CI; every
  mutant of the new lines killed; the hold flop on chain 13; the GDS changed on M1 to M6 and
  V1 to V5 only; hand-off views of 2.1 for both grades with the used spares marked.
- Release 2.1's release runs on commit 6fa8405 (run `release-2.1`): `make signoff` in a fresh
  clone and `signoff run --release` with `smr-1250-eco` and `smr-eco`, all SIGNOFF PASS.
- Release 2.0 (commit 59e86e4, run `release-2.0`): `make signoff` in a fresh clone and
  `signoff run --release` with each configuration, all SIGNOFF PASS against both grades'
  limits, with every target of the release met but the global-route overflow (Targets and
  results).
  Placed timing with the SRAM leads, the receive-input hold cells, hold repair that keeps the
  setup margin, spare cells with their map and check, and the hand-off views of both grades,
  with the abstract's pins equal to 1.1's.
- Every SRAM clock arrives within 8.5 ps of its aimed lead at SS (in 1.1 two were 27 and 36 ps
  off), and the receive-input hold class is 256 delay cells (736 buffers in 1.1).
- Release 1.2's open equivalence item is proved by the equivalence check and by ABC on its
  netlist (`tools/eco12_equiv.sh`, section Release 1.2). Its sign-off verdict stays SIGNOFF
  OPEN with its tool row at its commit.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement, spare
  cells, clock trees, routing, fill and GDS, all rebuilt by `make signoff` from committed files.
- Frozen outline: the floorplan uses the core and die fixed at RTL freeze, and the floorplan
  checks hold them, with utilization at most 58% (56.2% for the 2.0 netlist).
- Designed pin order: every signal pin is placed by script in the order of the interface's
  table, and `make pin-order` compares the layout and `doc/handoff/pin_order.csv` with it.
- Hand-off (`make handoff`, doc/handoff/views.rst): the GDS; the netlist with and without
  physical-only cells; the abstract; Liberty models in func and shift and SPEF at SS, TT and
  FF; plain constraints for `func` and `shift` at each corner for each grade; the pin order,
  the Gray-bus table and the spare-cell map. Each view is read back by the program that
  consumes it, each model is compared with flat timing of the layout, and each check fails on
  its case in `tests/cases`.
- Integration notes for the chip team (`doc/integration.rst`), for both grades.
- The rebuild commands of releases 1.0 to 1.2, each run once from its own commit (section
  Rebuilding a release).
- Releases 1.0 and 1.1, each with both release runs on one commit, and release 1.2 with its
  runs (sections above).

Release 2.1 and earlier, open:

- Release 2.1's changed nets were routed again in full from their drivers, with every other
  net held, where each cut net should have kept its 2.0 wiring up to the cut (runs/eco_2_1.rst,
  section What failed or went unchecked). The masks from M7 up are unchanged.
- Global-route overflow of 2.0 (32 tracks after the first extra iteration against 8, 1 at the
  end of global routing and 54 in the final table against 0), with three attempts recorded in
  runs/release_2_0.rst. It stands in `signoff/pending`.
- The spare cells cost about 420 hold buffers around the changed clock tree (853 before them,
  1,264 after), and only `core_clk` has spare flops. A change in a lane or ring domain needs a
  spare flop rewired to that clock by metal, on a leaf that was not balanced for it.
- The latency check needs every new receive stage to carry the frame's stamp. A stage that
  carries only valid and data is counted right once, because frames are at least two cycles
  apart, but two such stages would under-count. Two added stages still pass the 7-cycle
  assertion (slot 1 in cycle 7), which only `make latency-negative`'s figure holds to cycle 6.
- The kit has one set of RC rules, so the SS view at maximum RC and the FF view at minimum RC
  cannot be built. The SS and FF SPEF files hold the same extraction, which sign-off also uses
  at every corner, and stand in for them.
- The timing models' clock-to-output arcs carry no on-chip-variation derate, unlike their
  checks. The chip must derate the model's cell delays by 5%, as the hand-off document says.
- A trial top placed, routed, powered and timed one copy from the hand-off views, but no
  merged top GDS was checked by DRC and LVS across the boundary, the drop was not computed at
  a top, and scan shift was not timed at a top. In it the grid generator stopped the top's M8
  and M9 straps at the block's outline, so a chip grid must join them across the block
  (integration notes, Power).
- The reroute stage after detailed routing cleared every marker of the layouts that were
  signed off, but on the first 2.0 layout, before the receive-input cells, it turned 3
  markers at the response queue's east pin edge into 206 and stopped the build
  (runs/release_2_0.rst).
- Mutant 93 (a byte stored during a ring reset) survives. No port can show it, as the review
  table's section Surviving mutants explains.
- The bench's own weaknesses from release 1.2 (runs/eco_1_2.rst, section What failed or went
  unchecked): the clear sweep around a timer expiry runs only while no frame is received, a
  `count_timeout` one cycle late would still pass, and the exact counts were seen over 8 to
  10 seeds only.

## Running it

The test command is

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
bench at the 1,250 MHz grade's clocks, the bench on the RTL with 1.1's timeout count and on
the 2.0 register file, where it must fail, the register file's counter bench with its
negative cases, the fault bench with each mend taken back, synthesis, the flow through placement of the tall derivative, the drop at the
four bump offsets with its bad inputs, a gate on the placed layout (constraints that match
nothing, unconstrained endpoints, illegal macros, unconnected supplies) and its negative case,
equivalence of the synthesized and placed netlists with the RTL, early sign-off on the placed
layout against both grades, the floorplan check with its bad inputs, the pin order check with
its negative case, the shift simulation through the 16 chains of the placed netlist, the
mutant 93 proof's setup on its control copy and on its bad input, and the ring reset unit bench
with its negative case. It ends with `N passed, M failed`.

Other targets: `make bench` (the testbench runs alone; `BENCH_PERIOD_NS=0.8` runs it at the
faster grade), `make model`, `make xcheck` (four-state run), `make equiv` (equivalence with
the RTL), `make place`, `make pnr-timing` (placed timing), `make measure` (the project's own
figures, `make measure-negative` for their bad inputs), `make overflow-check`,
`make reference-offsets`, `make mutant93-proof` (undecided, a listed miss), `make latency-negative`, `make handoff` (every hand-off view in
build/smr/handoff, read back and checked, with `make handoff-negative`), `make lef-pins`,
`make scan-def`, `make spares-check`, `make top-trial` (the column of four blocks built and
timed from those views), `make pnr-picture` (the layout pictures), and `make signoff`, which
builds the layout through the GDS, runs the whole sign-off against each grade and then all of
the above with their negative cases. The metal-only stages of release 2.1 that serve any
later metal change (held wiring, the layer compare, the spare map and check) stay in `eco/`
and `tools/eco.mk`. The layout is built for the grade that `SMR_GRADE` names (1250 by default
in the Makefile).

The project needs the `signoff` command, which is its sign-off and is required; the synthesis,
placement and routing, simulation and equivalence tools described in `tools/README.rst`;
Verilator, OpenROAD and KLayout; and rumur for the protocol models. `.ci/run` installs the Debian
packages that the checks use and stops if a tool is missing.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | one module per file; `smr.sv` is the top |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/`, `model/` | testbench, unit bench of the counters, fault bench, reference model, protocol models |
| `eco/` | the metal-only stages kept from release 2.1: held wiring and the layer compare |
| `constraints/` | SDC by clock and interface for `func` and `shift`, and the grade table |
| `flow/` | layout stages in OpenROAD commands |
| `scripts/` | own measurements and checks, floorplan checks, date keeping, drop feed points |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
| `signoff/` | sign-off configurations of both grades, the specification's locked limits, open items |
| `tests/` | CI steps, the bench runner, bad inputs of the own checks |
| `runs/` | table of runs (`runs.csv`), sign-off record (`signoff.csv`) and run records |
| `doc/` | specification, interface, review table, integration notes, hand-off tables, layout picture |
