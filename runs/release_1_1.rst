Release 1.1
===========

Release 1.1 is commit e8eea50. It holds the flow changes of runs/hold_recovery.rst, which cut
the hold buffers, tie cells and area of release 1.0 at their causes, the 1.1 targets as goals
in ``signoff/smr.toml`` and in the class measurement, and the documents at the figures of
run recovery-1. RTL, testbench, constraints, outline, pins and limits are those of 1.0. The
fresh clone built the same layout as recovery-1: its final DEF, measurement files, abstract
and timing models are byte for byte equal, and of the 120 figures in the sign-off report only
the bench's simulation time differs (20.0 s against 20.0 s, at the third decimal).

Runs on the commit
------------------

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - time
     - outcome
   * - ``release-1.1``
     - ``make signoff`` in a fresh clone beside the locked limits, with an empty build folder
       and an empty home folder
     - 42 min 5 s
     - SIGNOFF PASS with 29 checks, and every own measurement, negative case, the four-state
       run, the hand-off checks and the trial top passed (exit 0)
   * - ``release-1.1 --release``
     - ``signoff run signoff/smr.toml --release`` on the build of ``release-1.1``
     - 12 min 8 s
     - SIGNOFF PASS with nothing open
   * - ``.ci/run``
     - ``.ci/run`` in a fresh clone of the commit, with an empty home folder
     - 5 min 13 s
     - 12 passed, 0 failed

The sign-off command was version 1.6d, as for release 1.0. ``make signoff`` took 42 min
against 28 min 40 s for release-1.0 and 27 min 18 s for shift-model-1. Part of that is the
three new measurements (SRAM at SS and FF, leakage at SS), each of which extracts the layout
again; the rest was not broken down.

Sign-off report
---------------

The last lines of ``release-1.1``::

    PASS  slack        45 of 45 items passed, 294 s
    PASS  ir           2 of 2 items passed, 584 s
    PASS  mutants      2 of 2 items passed, 673 s
            note: survivor 93 (control): rtl/smr_ring_node.sv:89: '!ring_rst' stuck at 1, in the logic of u_ring.byte_store
    PASS  clocks       40 of 40 items passed, 676 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cmds_per_kcycle=752 synth_cells=18594 die_area_um2=17478 core_area_um2=16289 cell_area_um2=3526.5 wire_length_um=2.2697e+05 power_mw=107.33 period_ns=0.941 setup_slack_ns=0.13319 hold_slack_ns=0.012692 timed_endpoints=20428 exceptions=18 excepted_endpoints=564 max_delays_ns=9.121 standard_cell_power_mw=11.03
    SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` run ended the same way, with ``lock``, ``goals`` and ``record`` passed.

Targets of 1.1
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - target
     - release-1.1
   * - hold buffers in the final layout (``make measure-classes``)
     - 3,699
     - at most 1,850
     - 1,549
   * - standard-cell area (cell_area_um2)
     - 3,715.1 um2
     - at most 3,550 um2
     - 3,526.5 um2
   * - standard-cell power at the workload, TT
     - 11.45 mW
     - at most 11.45 mW
     - 11.03 mW
   * - standard-cell leakage at SS (``make measure-leakage``)
     - 0.130 mW
     - reported
     - 0.123 mW
   * - setup slack at SS
     - +64.3 ps
     - at least +47 ps
     - +133.2 ps
   * - hold slack at SS and FF
     - +28.5 and +10.8 ps
     - at least +8 ps
     - +22.7 and +12.7 ps

Every 1.0 target stays met in the same run, as the README's table shows with its figures.
``make pnr-timing`` in the release clone gave placed setup at SS of +57.4 ps on ``core_clk``.

Hand-off
--------

``make handoff`` in ``release-1.1`` wrote every view and passed every check: 513 of 513
signal pins in the abstract and reached by the router, 1,028 timing arc sets in each func
model and 1,034 in each shift model, the model check within 0.60 ps (func) and 0.62 ps
(shift) of flat timing, and 1,038 clock and port slacks of each written constraint file
equal to those of its source. ``make handoff-negative`` saw each check fail on its case. The
trial top timed the block from the models within 0.93 ps of flat timing. The Gray-bus table
and the pin order in ``doc/handoff`` match this run; the pin order file did not change.

Not run or not shown
--------------------

- ``make test`` was not run in the release clone. ``.ci/run`` ran it in its own clone.
- Release 1.0 was not rebuilt on the same day. Its commit is unchanged, and it was last
  rebuilt in run ``shift-model-1`` (runs/release.rst).
- The commits after e8eea50 change documents and records only.
