First synthesis and the choice of WINDOW
========================================

The whole design was synthesized at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, once for each look-ahead size, by ``make synth WINDOW=N SYNTH_DIR=build/smr/synth_wN``
(``build/smr/synth`` for 16). All four builds read the same RTL. Cells are standard cells without
the 14 SRAM macros, and the column without buffers and ties is the count that the sign-off size
check takes. Area includes the macros, which take 6,146 um2 of it.

.. list-table:: Cells against WINDOW
   :header-rows: 1

   * - WINDOW
     - cells
     - cells without buffers and ties
     - registers
     - area (um2)
     - SLVT share
     - setup at 941 ps, layout estimate
   * - 6
     - 13,413
     - 13,395
     - 3,416
     - 8,231
     - 1.3%
     - met, 5 ps to spare
   * - 8
     - 14,557
     - 14,539
     - 3,630
     - 8,385
     - 1.5%
     - met, 1 ps to spare
   * - 12
     - 16,614
     - 16,596
     - 4,058
     - 8,681
     - 1.6%
     - met, 4 ps to spare
   * - 16
     - 18,434
     - 18,416
     - 4,486
     - 8,962
     - 1.3%
     - met, 2 ps to spare

Each step of four window entries adds about 1,000 cells, so no allowed value comes near the
planned 48,000. We chose ``WINDOW`` = 16, the largest allowed and the nearest to the plan. The
planned size of the specification has to come down to about 19,000 cells instead, and the outline
with it, since nothing is added to reach a size. The sign-off size check sets only a ceiling
(144,000 cells), far above this.

Cause and fix
-------------

A build without tree rebuilding missed the clock by 1,206 ps. Its latest path ran from the
framer's ``body[237]`` through 59 cells, 55 of them XOR gates, into ``frame[151]``, because the CRC
function is written as a bit-serial loop and synthesis kept the chain as written. Synthesis now
rebuilds XOR networks and long single-bit chains as trees (a design rule in
``tools/synth.tcl``), with no change to the RTL. Both builds below read the same RTL at ``WINDOW`` = 8.

.. list-table:: The CRC chain
   :header-rows: 1

   * - build
     - cells without buffers and ties
     - SLVT share
     - setup at 941 ps, layout estimate
   * - chains as written
     - 14,550
     - 6.1%
     - missed by 1,206 ps
   * - XOR chains rebuilt as trees
     - 14,539
     - 1.5%
     - met, 1 ps to spare

A check of the netlist in OpenSTA showed each reset pin reaching functional flops through
gates that mixed the ``test_mode`` bypass with the logic behind it, where case analysis could not
cut the path. The functional reset nets of ``u_rst`` are now kept whole in synthesis, so the
bypass stays one gate in front of them.

Timing at WINDOW 16
-------------------

The synthesis timer (ideal clocks, wires by fan-out, no buffering of large nets) reports these
worst setup slacks in ``func``:

.. list-table::
   :header-rows: 1

   * - clock
     - worst slack (ps)
     - endpoint
   * - ``core_clk``
     - -100.6
     - ``u_respq.out_valid``, from ``resp_ready`` through an unbuffered net of high fan-out
   * - ``rx_clk0`` to ``rx_clk3``
     - 334.7 to 402.5
     - ``u_laneN.write_gray``
   * - ``ring_clk``
     - 442.8
     - ``u_ring.u_access_sync.meta[1]``, the 600 ps crossing bound

The layout estimate, which buffers those nets, meets 941 ps with 2 ps to spare, so the margin is
thin and the ``resp_ready`` fan-out is the first path to watch in placement. Paths into and out of
the SRAMs rest on their typical-only models, so every slack here is an estimate. No endpoint is
unconstrained apart from pins tied to constants, and no SDC line failed. The OpenSTA run on the
same netlist found every path between two clocks under a ``set_max_delay`` bound and
``check_setup`` clean in ``func``.

The synthesized netlist at WINDOW 16 was proved equal to the RTL by ``make equiv`` (exit 0, 14
macros compared at their pins). The same job with one AND gate of the netlist changed to an OR
gate ended in exit 1.

Not checked here
----------------

Synthesis times setup only. An OpenSTA check with ideal clocks shows hold misses of up to 47 ps
at the SRAM data pins and 21 ps at the receive input flops, which layout has to repair. In
``shift``, OpenSTA leaves the registers behind clock gates untimed, because a gate whose test
enable is held at 1 passes no edge there, while the sign-off timer times them. The netlist with
scan chains has not been checked for equivalence, because it does not exist yet.
