Whole sign-off runs after the grid and macro fixes
==================================================

Three whole runs followed the first one (runs/signoff_run1.rst). The last, on commit 25698f3,
gave SIGNOFF PASS.

Run final-1 (commit a1ba7ff)
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt what had changed, streamed the GDS, ran the whole
sign-off in both modes at SS, TT and FF (sign-off 1.6d, 14 minutes 42 seconds with the own
measurements and the four-state run) and recorded its main figures in ``runs/signoff.csv``. The
layout, netlists and scripts were those of commit a1ba7ff. The verdict was SIGNOFF FAIL: 24
checks passed, gatesim and rtl failed, and two items were open in the pending list.

.. list-table:: Checks of final-1 that did not pass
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
     - Open in this run; closed in final-2 (below).
   * - clocks (open)
     - ``port_skew/func/SS/core_clk: 0.055361 ns (at most 0.04705), u_reqq.req_ready at 0.2783,
       mean 0.223; 18 of 266 port registers over``
     - Open in this run. A resized branch buffer gave 9.5 ps in a trial (runs/route.rst), but
       that layout's routing left one marker. The layout of final-2 passed without it.

Passed: lock, placement, size, structure, grid, design, equiv, bench, coverage, macros,
parasitics, electrical, slack, corners, lvs, routing, drc, constrained, exceptions, sdc, power,
mutants, ir and goals. The kit has no antenna rules; frozen, rebuilt, levels and faults had
nothing to judge, and record wrote its first row.

.. list-table:: Main figures of final-1
   :header-rows: 1

   * - figure
     - first run
     - final-1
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

Run final-2 (the reset bypass change)
-------------------------------------

The crossing miss came from synthesis mapping the lane domains' ``test_mode`` select as an
OA222 whose redundant consensus term still took the raw pin. Each bypass is now an inverter pair
and an AO22 instantiated in ``smr_reset_bypass``, which synthesis keeps. After resynthesis
(18,636 cells), the equivalence check (EQUIVALENT) and a full rebuild of the layout with no router
marker, ``make signoff SIGNOFF_FLAGS=--record`` ran. Every check passed except that both rows of
the pending list now covered nothing:

::

    FAIL  crossings    9 of 10 items passed
            fail pending/reset/core_rst_n: nothing fails under the pending row ...: remove the row
    FAIL  clocks       40 of 41 items passed
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row

The port-register window passed in this layout (36.3 ps against 47.05 ps), since the rebuilt
tree loaded the west branch differently. Both rows were removed, and ``runs/signoff.csv`` was
recorded from this run.

Run final (commit 25698f3)
--------------------------

``make signoff`` with an empty pending list, 20 minutes with the own measurements:

::

    PASS  crossings    9 of 9 items passed
    PASS  clocks       40 of 40 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Figures of the signed-off run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - +59.7 / +202.0 / +279.4 ps
   * - hold slack, SS / TT / FF (func)
     - +29.6 / +18.9 / +10.6 ps
   * - port registers, worst distance from the mean clock arrival
     - 36.3 ps
   * - IR drop, worst rail
     - 2.07% (14.5 mV)
   * - coverage
     - 98.9% of lines, 98.6% of branches
   * - mutants caught, first draw / control
     - 27 of 30 / 19 of 20
   * - power at the workload
     - 107.4 mW
   * - cells, synthesized / placed
     - 18,654 / 25,115
   * - die and core area
     - 17,478 um2 and 16,289 um2
   * - throughput (bench workload)
     - 752 commands per 1000 cycles

The own measurements on the same layout passed: clock skew at most 71.7 ps (core_clk, SS) and
42.5 ps at FF, insertion at most 284.9 ps, the Gray buses at most 179.4 ps with 33.7 ps of
spread, SLVT 1.9% of cells, 56.0% utilization at the floorplan and 61.3% routed at a 2.003 core
aspect ratio, 16 scan chains shifting through 4,507 flops, and the four-state run. Skew and
insertion were measured at SS and FF only. The SRAM timing and power rest on the kit's
typical-only macro views.
