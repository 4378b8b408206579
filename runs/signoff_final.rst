Whole sign-off run after the grid and macro fixes
=================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt what had changed, streamed the GDS, ran the whole
sign-off in both modes at SS, TT and FF (sign-off 1.6d, 14 minutes 42 seconds with the own
measurements and the four-state run) and recorded its main figures in ``runs/signoff.csv``. The
layout, netlists and scripts were those of commit a1ba7ff. The verdict was SIGNOFF FAIL: 24
checks passed, gatesim and rtl failed, and two items were open in the pending list.

.. list-table:: Checks that did not pass
   :header-rows: 1
   :widths: 14 48 38

   * - check
     - report line
     - what followed
   * - gatesim
     - ``fail final/test=workload: fails from seed2, seed3: ... response for tag 0000, which is not
       in flight`` (every run, two of three random starts, final netlist only)
     - The scoreboard counted a response at 2 ns, before the core reset had acted on a netlist
       that starts in a random state. It now judges the ports only after the second edge with
       the reset pin low. Rerun ``gs_fix``: gatesim 20 of 20.
   * - rtl
     - ``fail registers: 1 of 4505 registers' next states differ from the RTL:
       u_reqq.remove_below``
     - Synthesis simplified that window register's next state with an invariant of the reachable
       states; the equivalence check proves the synthesized and placed netlists equal to the RTL
       from reset. The register is listed under ``[[retimed]]`` with that reason. Rerun
       ``gs_fix``: rtl 7 of 7.
   * - crossings (open)
     - ``reset/core_rst_n: rx_rst_n0 to u_lane0.lane_hold: stage 1 of 2 ... must feed one
       flip-flop``, the same for every lane
     - Open, as in the first run (runs/signoff_run1.rst).
   * - clocks (open)
     - ``port_skew/func/SS/core_clk: 0.055361 ns (at most 0.04705), u_reqq.req_ready at 0.2783,
       mean 0.223; 18 of 266 port registers over``
     - Open. A resized branch buffer gave 9.5 ps in a trial (runs/route.rst), but that layout's
       routing left one marker.

Passed: lock, placement, size, structure, grid, design, equiv, bench, coverage, macros,
parasitics, electrical, slack, corners, lvs, routing, drc, constrained, exceptions, sdc, power,
mutants, ir and goals. The kit has no antenna rules; frozen, rebuilt, levels and faults had
nothing to judge, and record wrote its first row.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack, worst (SS)
     - +71.9 ps
     - +107.9 ps
   * - hold slack, worst (FF)
     - +8.3 ps
     - +11.7 ps
   * - IR drop VDD / VSS
     - 3.64% / 3.57%
     - 2.07% / 1.76%
   * - mutants caught, first draw / control
     - 23 of 30 / 16 of 20
     - 26 of 30 / 19 of 20
   * - power at the workload
     - 107.7 mW
     - 107.8 mW
   * - wire length
     - 240,264 um
     - 233,159 um

The project's own measurements on the final layout all passed: skew at most 75.4 ps (core_clk,
SS) and insertion at most 299.9 ps, the Gray buses at most 167.0 ps with 48.4 ps of spread, SLVT
4.1% of cells, 61.5% utilization at a 2.001 core aspect ratio, 16 scan chains shifting, and the
four-state run.
