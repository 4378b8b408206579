Release 1.0
===========

Release 1.0 is commit 76f05cb. It adds the completed hand-off to the layout that run
release-1 had signed off: the supply pins on M8 and M9 in the abstract, the netlist with
physical-only cells, plain per-corner constraints, the read-back of every view, the
comparison of the timing models with flat timing, and the integration notes. The RTL,
constraints and layout scripts are those of release-1, so the layout came out the same
(the final DEF is byte for byte equal to that of pins-2 and release-1).

Runs on the commit
------------------

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - time
     - outcome
   * - ``.ci/run``
     - ``.ci/run`` in a fresh clone, with an empty home folder
     - 6 min 21 s
     - 12 passed, 0 failed
   * - ``release-1.0``
     - ``make signoff`` in a fresh clone, with an empty build folder and an empty home folder
     - 28 min 40 s
     - SIGNOFF PASS, and every own measurement, negative case, the four-state run and the
       hand-off checks passed (exit 0)
   * - ``release-1.0 --release``
     - ``signoff run signoff/smr.toml --release`` on the build of ``release-1.0``, from a
       clone of the same commit beside the locked limits
     - 10 min 41 s
     - SIGNOFF PASS with nothing open

The fresh clone of ``release-1.0`` has no locked limits beside it, so its lock check had
nothing to judge. The ``--release`` run was made from a clone that has them, and its lock
check passed, so it counts 29 checks to the 28 of ``release-1.0``.

Sign-off report
---------------

The last lines of ``release-1.0``::

    PASS  slack        45 of 45 items passed, 284 s
    PASS  clocks       40 of 40 items passed, 605 s
    PASS  ir           2 of 2 items passed, 609 s
    PASS  mutants      2 of 2 items passed, 644 s
            note: survivor 93 (control): rtl/smr_ring_node.sv:89: '!ring_rst' stuck at 1, in the logic of u_ring.byte_store
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS smr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and of the ``--release`` run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cmds_per_kcycle=752 synth_cells=18594 die_area_um2=17478 core_area_um2=16289 cell_area_um2=3715.1 wire_length_um=2.3135e+05 power_mw=107.75 period_ns=0.941 setup_slack_ns=0.064337 hold_slack_ns=0.010779 timed_endpoints=20428 exceptions=18 excepted_endpoints=564 max_delays_ns=9.121
    SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against the README
--------------------------

Each figure of the README's table was read from the report and the measurement files of
``release-1.0``, and each equals the table.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
   * - setup slack, SS / TT / FF (func)
     - +64.3 / +213.2 / +290.4 ps
   * - hold slack, SS / TT / FF
     - +28.5 / +16.4 / +10.8 ps
   * - port registers from the mean clock arrival
     - 17.0 ps (bound 47.05 ps)
   * - ``core_clk`` skew, SS / TT / FF
     - 36.2 / 28.2 / 24.8 ps
   * - largest insertion, SS / TT / FF
     - 246.0 / 179.5 / 142.6 ps (``core_clk``)
   * - static drop
     - 2.07% (14.5 mV)
   * - SLVT share
     - 5.2%
   * - utilization at the floorplan and routed
     - 56.0% and 61.3%
   * - lines and branches covered
     - 98.9% and 98.6%
   * - mutants caught, all and control
     - 30 of 30 and 19 of 20
   * - cells after synthesis
     - 18,576 without buffers and ties (18,594 in all)
   * - Gray buses, worst and widest spread
     - 137.3 ps and 16.2 ps (``write_gray3``, SS)
   * - scan
     - 16 chains, 4,511 flops, 16 of 16 pass the shift simulation
   * - placed setup, ``core_clk`` (``make pnr-timing`` on the same build)
     - +42.6 ps

Hand-off
--------

``make handoff`` in ``release-1.0`` wrote every view and passed every check:

- the abstract: 513 of 513 signal pins, supply pins on M8 and M9, blockages on M1 to M7,
  and 513 of 513 pins reached by the router's pin access;
- each model at SS, TT and FF: 513 pins and 1,028 timing arc sets, and the model check
  within 0.57 ps (SS, ``tx_data[95]``), 0.44 ps (TT) and 0.45 ps (FF) of flat timing over
  1,868 arcs a corner, against a tolerance of 2 ps;
- the netlist with each corner's SPEF and each mode's constraints: 461 drivers without
  parasitics, none of them with a load, and 1,038 clock and port slacks equal to those of the
  block's own constraints in each of the six sessions.

``make handoff-negative`` saw each check fail on its case. The abstract, the models and the
constraints equal the files that the working checkout built from the layout of pins-2. The
Gray-bus table and the pin order were written again from this run (doc/handoff), and only
their header lines changed.

Not run or not shown
--------------------

- No top level had read the views at the release. The trial top came after it
  (runs/top_trial.rst).
- ``make test`` was not run in the release clone. ``.ci/run`` ran it in its own clone of the
  same commit.
- The commits between 76f05cb and this record changed documents and records only.

Runs after the release
----------------------

Two more fresh clones were built on the same machine, each beside the locked limits and with
an empty build folder and an empty home folder. The sign-off command was version 1.6d, as it
was for ``release-1.0``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what was run
     - time
     - outcome
   * - ``recheck-1``
     - 4b6fcbb (release 1.0 with the trial top and later documents)
     - ``make signoff``
     - 26 min 23 s
     - SIGNOFF PASS with 29 checks, and every own measurement, negative case, hand-off
       check and the trial top passed (exit 0)
   * - ``recheck-1 --release``
     - 4b6fcbb
     - ``signoff run signoff/smr.toml --release`` on the build of ``recheck-1``
     - 10 min 56 s
     - SIGNOFF PASS with nothing open
   * - ``shift-model-1``
     - 70509d1 (adds the timing models in scan shift)
     - ``make signoff``
     - 27 min 18 s
     - SIGNOFF PASS with 29 checks, and every own check passed (exit 0)

Both builds wrote the same final DEF as ``release-1.0`` (md5 40e32664…). Every figure in
their sign-off reports equals that of ``release-1.0``, except the bench's simulation time
(15.9 s and 18.4 s, against 20.4 s). The verdict of each::

    SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In ``shift-model-1`` the shift models were written at SS, TT and FF, one corner a session, and
read back with 513 pins and 1,034 timing arc sets each. Their model check against flat timing
in shift, over the ``scan_in`` setup and hold and the ``scan_out`` clock-to-output arcs::

    model check: shift ss 128 arcs, worst difference +0.70 ps at scan_out[0] late rise, tolerance 2.0 ps, PASS
    model check: shift tt 128 arcs, worst difference +0.49 ps at scan_out[0] late fall, tolerance 2.0 ps, PASS
    model check: shift ff 128 arcs, worst difference +0.39 ps at scan_out[5] late fall, tolerance 2.0 ps, PASS

With the hold table of ``scan_in[3]`` changed, the check failed on that arc alone
(``MISS shift ss scan_in[3] hold rise``, by 30.74 ps). The func models' checks gave the
figures of ``release-1.0``. ``.ci/run`` passed in a fresh clone of 3c4b9b9, which adds only
these records to 70509d1 (12 of 12 steps, 6 min 26 s).
