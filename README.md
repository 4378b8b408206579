# SMR serial memory requester

The SMR block connects a packet-processor pipeline to one serial-attached counter and table
memory. It takes read, write and counter-add commands on a valid/ready port, packs two commands
for different banks into each CRC-protected 256-bit frame, and sends the frames over four 32-bit
transmit lanes. Response frames come back on four lanes with their own recovered 800 MHz clocks.
The block deskews them on markers, checks CRC and sequence, matches each response to its request
through an in-flight table and returns data, tag and status on the response port. Both link
directions use go-back-N replay. A byte-wide register ring on its own 250 MHz clock holds the
configuration and the error counters. The block is flat, in ASAP7, with a 1.0625 GHz core clock,
14 SRAM macros and 18,584 standard cells after synthesis, and it is signed off in a functional
and a scan-shift mode.

![Placed layout](doc/smr_placed.png)

The picture shows the placed block (die 184.79 x 94.50 um): the four lane slices with their
elastic buffers and replay banks along the south edge, and the request queue, in-flight table and
response queue along the north edge.

**The block is not signed off.** The last whole sign-off run ended in SIGNOFF FAIL with two
items open in `signoff/pending` (a reset crossing and one port-skew item, below) and two checks
(gatesim and rtl) that failed there and pass after the fixes that followed (run `gs_fix`).

## Targets and results

Layout, timing, drop and sign-off figures come from the whole sign-off run `final`
(`make signoff`, runs/signoff_final.rst) on commit a1ba7ff. The bench, gate-level simulation
and RTL-check figures were repeated on the commit that adds this README (run `gs_fix`), after
a testbench fix. Placed timing comes from `make pnr-timing` on the same layout. Paths through the
SRAMs rest on their typical-only timing views, so those slacks are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput at line rate, uniform banks | at least 740 commands per 1000 cycles | 752 | bench `workload` |
| throughput at `LATENCY` 16, 56, 128, 192 | at least 740 | 752.0, 751.3, 752.2, 752.2 | bench `latency` |
| device and lanes 200 ppm slow, `LATENCY` 192, 300,000 cycles | at least 740, no sequence error | 751.9, none | bench `slow` |
| response latency, response queue empty | at most 7 core cycles | slot 0 in cycle 4, slot 1 in cycle 5; assertion on every run | every bench run |
| cells, `WINDOW` 16 | planned 48,000, corrected to about 18,500 (specification, Planned size) | 18,584 without buffers and ties (18,602 in all) | synthesis, runs/synthesis.rst |
| placed setup at SS, core_clk | WNS within 47 ps of 0 | WNS +44.8 ps, TNS 0 | `make pnr-timing` |
| placed setup at SS, rx_clk0 to rx_clk3 | within 5% | WNS +443.0 to +495.2 ps, TNS 0 | `make pnr-timing` |
| placed setup at SS, ring_clk | within 5% | WNS +1466.1 ps, TNS 0 | `make pnr-timing` |
| routed setup and hold, both modes, SS, TT, FF | 0 or better | setup +107.9 ps, hold +11.7 ps (sign-off slack 45 of 45) | `final` |
| clock skew per domain, every corner | at most 80 ps | core_clk 75.4 ps at SS, 42.9 at FF; other domains at most 8.9 ps | `make measure` on `final` |
| clock insertion per domain | at most 350 ps | at most 299.9 ps (core_clk, SS) | `make measure` on `final` |
| port registers near the mean clock arrival (sign-off) | within 47.05 ps at SS | core_clk 55.4 ps, open | `final` |
| Gray pointer buses, SS and FF | at most 600 ps, bits within 150 ps | worst 167.0 ps, spread 48.4 ps (write_gray1, SS) | doc/handoff/gray_buses.rst |
| utilization and outline | 56% at about 2:1 | 56.0% at the floorplan, 61.5% routed; core 180.47 x 90.18 um | `make measure` |
| static IR drop per rail | at most 3% | VDD 2.07%, VSS 1.76% at the assumed bumps | `final` |
| SLVT share | at most 32% of cells | 4.1% | `make measure` on `final` |
| layers | signals M1 to M7, power M8 and M9 | as specified; DRC and LVS pass | `final` |
| coverage | 90% of lines and branches | 98.9% of lines, 98.0% of branches | `final` |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 19 of 20 | `final` |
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
- RTL freeze: the RTL is frozen at `WINDOW` 16 and 18,584 cells with the outline above
  (specification, Planned size and Outline). Later RTL changes need a reason from a report, a
  review or a failing test.
- Hand-off tables: Gray buses (`doc/handoff/gray_buses.rst`) and pin order
  (`doc/handoff/pin_order.csv`), both generated from the final layout.

Open (each stands in `signoff/pending` with its figure):

- `crossings`: the raw lane reset pins reach two flops of each lane through the test-mode
  bypass gate, which synthesis built with a redundant term that the crossing search does not cut.
- `clocks`, port skew of core_clk at SS: 55.4 ps against 47.05 ps. A clock-tree change that gave
  9.5 ps is known but left a router marker (runs/route.rst).
- The router's own reroute step stops on a marker but has not been shown to repair one.
- Hand-off views (LEF, Liberty, SPEF) are not written by the Makefile yet.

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
