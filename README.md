# SMR serial memory requester

The SMR block connects a packet-processor pipeline to one serial-attached counter and table
memory. It takes read, write and counter-add commands on a valid/ready port, packs two commands
for different banks into each CRC-protected 256-bit frame, and sends the frames over four 32-bit
transmit lanes. Response frames come back on four lanes with their own recovered 800 MHz clocks.
The block deskews them on markers, checks CRC and sequence, matches each response to its request
through an in-flight table and returns data, tag and status on the response port. Both link
directions use go-back-N replay. A byte-wide register ring on its own 250 MHz clock holds the
configuration and the error counters. The block is flat, in ASAP7, with a 1.0625 GHz core clock,
14 SRAM macros and 18,636 standard cells after synthesis, and it is signed off in a functional
and a scan-shift mode.

![Placed layout](doc/smr_placed.png)

The picture shows the placed block (die 184.95 x 94.50 um): the four lane slices with their
elastic buffers and replay banks along the south edge, and the request queue, in-flight table and
response queue along the north edge.

**Signed off.** The whole sign-off run `final` (`make signoff`, runs/signoff_final.rst) on
commit 25698f3 ended in SIGNOFF PASS: 29 checks passed in both modes at the SS, TT and FF
corners, nothing is pending, and the project's own measurements all passed. The SRAM timing and
power rest on the kit's typical-only, abstract macro views, so those parts are estimates.

## Targets and results

Every figure comes from the whole sign-off run `final` (`make signoff`) on commit 25698f3 and
the own measurements that it runs, except the placed timing, which comes from `make pnr-timing`
on the same build. Paths through the SRAMs rest on their typical-only timing views, so those
slacks are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput at line rate, uniform banks | at least 740 commands per 1000 cycles | 752 | bench `workload` |
| throughput at `LATENCY` 16, 56, 128, 192 | at least 740 | 752.0, 751.3, 752.2, 752.2 | bench `latency` |
| device and lanes 200 ppm slow, `LATENCY` 192, 300,000 cycles | at least 740, no sequence error | 751.9, none | bench `slow` |
| response latency, response queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5; assertion on every run | every bench run |
| cells, `WINDOW` 16 | planned 48,000, corrected to about 18,600 (specification, Planned size) | 18,636 without buffers and ties (18,654 in all) | `final`; choice in runs/synthesis.rst |
| placed setup at SS, core_clk | WNS within 47 ps of 0 | WNS +43.5 ps, TNS 0 | `make pnr-timing` |
| placed setup at SS, rx_clk0 to rx_clk3 | within 5% | WNS +415.1 to +455.0 ps, TNS 0 | `make pnr-timing` |
| placed setup at SS, ring_clk | within 5% | WNS +1464.8 ps, TNS 0 | `make pnr-timing` |
| routed setup and hold, both modes, SS, TT, FF | 0 or better | setup +59.7 ps (SS), hold +10.6 ps (FF); slack 45 of 45 | `final` |
| clock skew per domain, SS and FF | at most 80 ps | core_clk 71.7 ps at SS, 42.5 at FF; other domains at most 12.6 ps | `make measure` on `final` |
| clock insertion per domain, SS and FF | at most 350 ps | at most 284.9 ps (core_clk, SS) | `make measure` on `final` |
| port registers near the mean clock arrival (sign-off) | within 47.05 ps | 36.3 ps worst | `final` |
| Gray pointer buses, SS and FF | at most 600 ps, bits within 150 ps | worst 179.4 ps, spread 33.7 ps (write_gray1, SS) | doc/handoff/gray_buses.rst |
| utilization and outline | 56% at about 2:1 | 56.0% at the floorplan, 61.3% routed; core 180.63 x 90.18 um (2.003:1) | `make measure` on `final` |
| static IR drop per rail | at most 3% | 2.07% worst, at the assumed bumps | `final` |
| SLVT share | at most 32% of cells | 1.9% | `make measure` on `final` |
| layers | signals M1 to M7, power M8 and M9 | as specified; DRC and LVS pass | `final` |
| coverage | 90% of lines and branches | 98.9% of lines, 98.6% of branches | `final` |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 | `final` |
| scan | 16 chains within their domains | 16 chains, 4,507 flops, shift simulation passes | `make measure` on `final` |

## Status

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and review table
  (`doc/design_review.rst`), which names the test or run that covers each review finding.
- Protocol models of the link and the receive pipeline (`make model`, outside CI), with each broken
  rule caught by `make model-negative`.
- RTL of every unit, the reference model and the self-checking testbench with ten runs.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan, placement, clock
  trees, routing, fill and GDS, all rebuilt by `make signoff` from committed files.
- RTL freeze: the RTL is frozen at `WINDOW` 16 and 18,636 cells with the outline above
  (specification, Planned size and Outline). Later RTL changes need a reason from a report, a
  review or a failing test.
- Hand-off tables: Gray buses (`doc/handoff/gray_buses.rst`) and pin order
  (`doc/handoff/pin_order.csv`), both generated from the final layout.
- Whole sign-off: SIGNOFF PASS, nothing pending. `make signoff` in a fresh clone of commit
  8a25e65 with an empty build folder rebuilt the block to GDS and passed again (SIGNOFF
  PASS with the recorded figures matched, all own measurements passed) in 21 minutes.

Open:

- Hand-off views: the Makefile does not yet write the block's LEF, Liberty and SPEF for chip
  integration (the GDS, netlist and constraints exist).
- The router's reroute step stops the build on a marker but has not been shown to repair one.
- The core_clk skew margin is thin (71.7 ps against 80 at SS), and the port-register window held
  in this layout but failed (55.4 ps) in the one before it, from one loaded branch buffer
  (runs/route.rst).
- Skew and insertion are measured at SS and FF, not at TT.


## Running it

The test command is

    make test

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants),
synthesis, the flow through placement, the drop run at the floorplan, a gate on the placed layout
(constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies)
and its negative case, equivalence of the synthesized and placed netlists with the RTL, early
sign-off on the placed layout and the floorplan checks. It ends with `N passed, M failed`.

Other targets: `make bench` (the testbench runs alone), `make model`, `make xcheck` (four-state
run), `make place`, `make measure` (the project's own figures), and `make signoff`, which builds
the layout through the GDS, runs the whole sign-off, the own measurements and the four-state run.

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
