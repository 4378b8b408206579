First whole sign-off run
========================

The routed layout of run route-2 was signed off whole, in both modes at the SS, TT and FF
corners, with ``signoff run signoff/smr.toml`` (sign-off 1.6d, 15 minutes on this machine). The
layout, netlists and flow scripts were those of commit 9ad8786. The testbench was being changed
at the time, and the bench, coverage, mutant and gate-level runs read it as it then stood, so
their figures are repeated in the final run. The verdict was SIGNOFF FAIL with 25 checks passed
and four failed.

.. list-table:: Checks that failed
   :header-rows: 1
   :widths: 14 50 36

   * - check
     - report line
     - cause
   * - crossings
     - ``fail reset/core_rst_n: rx_rst_n0 to u_lane0.lane_hold: stage 1 of 2 (u_lane0.lane_hold)
       must feed one flip-flop of its own clock and nothing else``, and the same for
       ``reset_history[0]`` of every lane
     - In the lane domains synthesis built the ``test_mode`` reset bypass as an OA222 gate with a
       redundant consensus term, so the raw lane reset pin still reaches the gate's output
       structurally with ``test_mode`` held at 0, although the term is absorbed logically. The
       lanes' reset history takes the functional reset as data, so the search sees a two-stage
       chain fed from the raw pin. The core and ring domains got an AO32 and an AOI21, which the
       search cuts.
   * - ir
     - ``fail drop/VDD: 3.635 % (at most 3), 25.4 mV at u_lane3.u_buffer.u_mem``;
       ``fail drop/VSS: 3.5731 % (at most 3), 25 mV at u_lane1.u_buffer.u_mem``
     - The drop peaks at the lane buffers on the south edge, between the assumed bumps. The
       power check charges each 64x64 and 128x64 register file with its Liberty power at the
       workload's activity, 5.2 to 5.9 mW, where the specification assumes 2 mW; each 256x64 RAM
       is charged 3.0 mW as assumed. The floorplan drop run, which spreads an estimated logic
       power evenly and uses the assumed macro power, predicted 2.33% and 1.80%.
   * - mutants
     - ``fail all: 76.667 % (at least 85), 23 of 30 caught``; the control draw passed with
       16 of 20
     - Seven survivors in the first draw, among them bytes offered to the ring node during its
       reset, the transmit data register loading every cycle, and the link-dead flag after the
       next restart. The bench did not yet test these.
   * - record
     - ``runs/signoff.csv has no row for smr``
     - The first run could not be recorded; the final run is made with ``--record``.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of func and shift, SS
     - +71.9 ps (func), +203.1 ps (shift)
   * - hold slack, worst, FF
     - +8.3 ps
   * - clock skew and latency (sign-off's own figures)
     - 38.6 ps and 215.9 ps
   * - coverage
     - 98.9% of lines, 98.0% of branches
   * - power at the workload
     - 107.7 mW, of which the macros 96.3 mW
   * - die and core area
     - 17,462 um2 and 16,275 um2; utilization 61.9% with taps and macros
   * - cells
     - 18,602 synthesized, 25,062 placed
   * - throughput (bench workload)
     - 752 commands per 1000 cycles

Lock, design, bench, gatesim, size, equiv, rtl, structure, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
coverage and goals passed. The kit has no antenna rules, and frozen, rebuilt, levels and faults
had nothing to judge.
