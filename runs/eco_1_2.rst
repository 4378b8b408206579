ECO of release 1.2
==================

Release 1.2 counts response timeouts in a register of their own, ``RESP_TIMEOUTS`` at 0x17, and
``SEQ_ERRORS`` no longer counts them (SMR interface, section Registers). The change was made
as an ECO on the routed 1.1 database, not by a new build. The frozen design stays as it was:
``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` are unchanged, and ``make`` still rebuilds
the 1.1 layout from them. This record covers how the ECO was built, the runs that decided it
and what failed or went unchecked.

Unless a figure names another run, it comes from run ``release-1.2``: ``make signoff`` in a
fresh clone of the release commit, which rebuilt 1.1 and then the ECO and signed off both
(section Runs). The ECO's own layout runs are repeatable: at a pinned thread count the ECO
stages gave the same final DEF in every run of this record.

Status in one paragraph
-----------------------

The ECO layout meets every 1.2 target that can be measured, and sign-off of the ECO
configuration ends in SIGNOFF OPEN, not PASS: 29 checks pass, ``[frozen]`` included, and the
equivalence check ``equiv`` leaves eight unchanged registers of the receive check undecided.
That item stands in ``signoff/pending`` as a tool row (section Equivalence). Release 1.2 is
therefore not signed off, and ``signoff run --release`` on the ECO configuration fails on it.

The patch
---------

``eco/counters_rtl.patch`` changes three RTL files. The receive check gets a register
``count_timeout``, set in the cycle after each expiry of the response timer, and its
``count_seq_error`` loses the timer term. The register file gets a twelfth counter at address
0x17, appended after the other eleven so that their registers keep their names; it shares the
counters' logic (16 bits, stops at 0xFFFF, cleared by a write of any value, a clear in the
same cycle as an event leaves 1, reset by a core reset). ``eco/counters_bench.patch`` changes
the testbench and its reference model (section Tests). ``make eco-source`` applies both to a
copy of the sources in ``build/eco/src``, and ``make eco-synth`` synthesizes that copy with
the frozen design's script and settings: 18,720 cells against 18,594 for 1.1.

``eco/patch_netlist.py`` computes the functional patch. It simulates the new netlist and the
routed 1.1 netlist on 65,536 random words, with every register output, macro output and input
port given the same value in both. Registers whose next state differs, or that only the new
netlist has, are the changed ones. The fan-in cone of each is then walked back in the new
netlist until it reaches a net whose value equals that of a net of the routed netlist; where
several routed nets carry that value (a signal and its buffered copies), the one with the
fewest loads is taken, so that no busy net gains loads. Nets whose value is rare (fewer than
64 ones or zeros in the 65,536 words, such as one address's decode) are never matched, so
their logic is copied.

.. list-table:: Cones of the patch (``build/smr/eco/patch.txt``; gates counted in
   ``build/smr/eco/final.v`` by walking back from each register through the patch's gates)
   :header-rows: 1

   * - registers
     - count
     - why
     - patch gates in the cone
   * - ``u_regs.counter[11][15:0]``
     - 16, new
     - the ``RESP_TIMEOUTS`` counter: increment, stop at 0xFFFF, clear
     - 95
   * - ``u_rxchk.count_timeout``
     - 1, new
     - one cycle after each expiry
     - 2
   * - ``u_rxchk.count_seq_error``
     - 1
     - no timer term
     - 2
   * - ``u_regs.access_read_data[15:0]``
     - 16
     - the read multiplexer takes 0x17
     - 122
   * - ``u_regs.access_status[1]``
     - 1
     - 0x17 is mapped, so an access there no longer gets status 2
     - 7

The cones share 10 gates, so the patch is 213 gates and 17 flops, above 277 cut points.
Before the first ECO run the patch was estimated at 236 cells from the resynthesized netlist
(219 gates and 17 flops, matched against the 1.1 synthesized netlist rather than the routed
one). A net's value decides, not its name: a first patch matched nets by the names of their
drivers, and the equivalence check then found the 16 counter bits wrong, because the repair of
1.1 had rebuilt some gates under their synthesized names.

The ECO stage
-------------

``eco/eco_place.tcl`` runs on a copy of the routed 1.1 database (``make eco-place``):

#. The fill is removed, and the patch's edits are made inside an incremental global route.
#. The gates that drive nothing any more are swept, from the changed registers' old next-state
   nets backwards: 107 cells, of which two are repair buffers. Registers, clock gates, ties and
   macros are never swept.
#. Each new cell starts at the mean place of the cells that it connects to by nets of up to 16
   pins, padded by one site, and only the new cells are legalized (largest move 6.9 um); every
   start cell is locked. The sites under the 1.1 router's M1 wiring outside cells are blocked
   during this step (``eco/wire_blockages.py``), so that no new pin lands on an old wire.
#. Each new flop is a scan flop of the same drive and threshold. Its clock comes from the
   ungated core_clk leaf net of the nearest register, at most four new sinks a leaf, and its
   scan enable from that register's scan_en leaf. The 17 flops join the chain of the nearest
   ``u_regs`` register (``u_regs.access_read_data[13]``) just ahead of it, nearest first.
#. Every start cell and net is held (dont_touch) but the nets that the patch touched, and
   setup and hold are repaired with the margins of the 1.1 global-route stage. The estimate
   before repair was -45.9 ps of setup on the new read-multiplexer paths; the repair added 11
   buffers and inverters and one slew buffer, sized 59 patch cells and swapped pins on 19,
   and ended at +96.3 ps of setup and +12.3 ps of hold. No start cell was resized.

Routing. A first ECO layout went through the 1.1 detailed-routing stage and ended with 1,243
router markers, almost all M1 spacing far from the change; the 1.1 reroute stage cleared them
by rerouting 6,360 nets, 28% of the design. The router moves sound wires to make way for new
ones. Two nets that it moved, from hold buffers in the ECO region to the response queue's
SRAM pins, could not reach those pins again, and its restarts then disturbed M1 over the south
half of the die. Holding the start nets as dont_touch did not change that. The ECO therefore
routes its nets in a scratch design in which every other net is special wiring, which the
router leaves in place (``eco/hold_wires.py`` and ``eco/route_held.tcl``), and puts their
wiring back into the full DEF (``eco/load_routed.tcl``). In ``release-1.2`` the first pass
routed 579 nets and left 7 markers, which named three held nets whose M2 wires crossed the
pins of new flops; the second pass released those three, routed 582 nets and left none. The
1.1 reroute stage and fill then run unchanged, and the reroute found no marker.

.. list-table:: What the ECO changed (sign-off's ``frozen`` figures and ``eco_place.txt``)
   :header-rows: 1

   * - figure
     - value
     - target
   * - cells added (``cells_added``)
     - 242: the patch's 213 gates and 17 flops, and 12 from the repair
     - at most 400; estimate before the first run 236
   * - cells removed (``cells_removed``)
     - 107, each named under ``except`` in ``signoff/smr_eco.toml``
     - as the patch requires
   * - start cells resized (``cells_resized``)
     - 0
     -
   * - start cells moved (``cells_moved``)
     - 0
     - 0
   * - nets rerouted (``nets_rerouted``)
     - 689 of 22,587 signal and clock nets of 1.1 (3.1%): 579 whose pins the patch changed,
       3 old nets routed anew because their wires crossed new pins, and 107 removed with the
       swept gates
     - at most 5% (1,129)
   * - new clock sinks
     - 17, on seven core_clk leaf nets (``clock_tree`` except)
     -

Before and after
----------------

Sign-off figures of 1.1 and of the ECO, both from ``release-1.2`` (one run of the same
command version):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2 (ECO)
     - 1.2 target
   * - setup at SS, func (worst path)
     - +133.2 ps
     - +96.2 ps (``u_regs.held_address[1]`` to ``u_regs.access_read_data[0]``, the 0x17 read path)
     - at least +47 ps
   * - setup at TT and FF, func
     - +255.6 / +310.9 ps
     - +257.1 / +311.4 ps
     - 0 or better
   * - hold at SS, TT, FF (func and shift)
     - +22.7 / +16.8 / +12.7 ps
     - +22.7 / +16.8 / +12.7 ps (``scan_in[2]`` to a lane 2 flop, outside the change)
     - at least +8 ps
   * - standard-cell area (``cell_area_um2``)
     - 3,526.5 um2
     - 3,543.6 um2
     - at most 3,600 um2
   * - standard-cell power at the workload, TT
     - 11.03 mW
     - 11.02 mW
     - at most 11.45 mW
   * - hold buffers (``make measure-classes``)
     - 1,549
     - 1,549
     - at most 1,850
   * - core_clk skew at SS / TT / FF (own measurement)
     - 63.5 / 52.2 / 46.6 ps
     - 63.4 / 52.0 / 46.4 ps
     - at most 80 ps
   * - port registers near the mean arrival (sign-off ``port_skew_ns``)
     - 16.4 ps
     - 16.4 ps
     - within 47.05 ps
   * - scan flops on the chains
     - 4,511
     - 4,528 (chain 12: 381 flops)
     - every flop
   * - static IR drop
     - 2.07%
     - 2.07%
     - at most 3%

A few report lines of the ECO's sign-off in ``release-1.2``::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 107 changes
            note: clock_tree: frozen.except allows 17 changes
    PASS  slack        45 of 45 items passed
    OPEN  equiv        5 of 6 items passed
            error registers: 8 of 4540 registers' next states are undecided: u_rxchk.accept_valid,
            u_rxchk.apply_later, u_rxchk.apply_refuse, u_rxchk.apply_unknown, u_rxchk.count_crc_error and 3 more
    PASS  rtl          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF OPEN smr-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Tests
-----

The patched bench (``eco/counters_bench.patch``) adds a run ``counters``, twelve runs in all,
and a counter class to the reference model (``model/smr_ref.sv`` in the copy). The run
provokes response timeouts and late echoes in one run and checks ``RESP_TIMEOUTS`` and
``SEQ_ERRORS`` apart against the model. It checks a clear of ``RESP_TIMEOUTS`` in every cycle
around a timer expiry (the clear in the same cycle leaves 1), reads of both counters in the
first cycle after a core reset ends and after a ring reset ends, and timeouts during a lane
reset in mid-traffic. The faults run now expects exact counts.

No bench run takes a counter to 0xFFFF, in 1.1 or 1.2. ``eco/counters_unit_tb.sv``, a unit
bench of the patched register file driven through its ring access port, shows it on the
counters' shared logic for all twelve, ``RESP_TIMEOUTS`` first: counting one by one, the stop
at 0xFFFF with 300 more events, clears by writes of several values, a clear one cycle before,
in and after the cycle of an event (0, 1, 1), a core reset, and that an event moves no other
counter. ``make eco-counters-unit`` passes it (68,312 checks), and
``make eco-counters-unit-negative`` sees it fail on a copy whose counters wrap (24 misses, two
a counter); both run in CI. It drives the event inputs directly, so whether the receive check
raises ``count_timeout`` at the right time rests on the full bench. It cannot set up a clear
of ``LOCKED_WRITES`` in the cycle of a refused write, since the clearing write is then the only
access, and it times the same-cycle clear from this register file's handshake latency, which
the interface does not give.

- ``make eco-bench`` and sign-off's ``bench`` on the ECO configuration: 12 of 12 runs pass.
- ``make eco-bench-old-rtl`` runs the patched bench on the 1.1 RTL, in CI too: 8 of 12 runs
  fail, each first at::

      %Error: smr_tb_ring.sv:80: Assertion failed in smr_tb.u_ring.fail: ring: status 2 for command 02 at register 17, expected 0

  The same logs go on to the counts themselves (the bench stops at 50 errors), for example
  in ``counters``: "RESP_TIMEOUTS after two timeouts in a lane reset is 0, the model counts
  2" and "SEQ_ERRORS after two timeouts in a lane reset is 5, the model counts 3"; in
  ``faults``: "SEQ_ERRORS after a corrupted device NAK is 1, expected 0 to 0".
- Mutants on the patched RTL (sign-off ``mutants``): 30 of 30 killed, and 19 of 20 in control
  logic. The survivor is mutant 93 in the ring node, outside the change, as in 1.1. Mutant 107,
  which survived an earlier draft of the bench, is killed by a lane-overflow test added to the
  ``counters`` run.
- Coverage of the patched RTL: 99.1% of lines and 98.9% of branches.
- Gate-level simulation of the ECO netlist (sign-off ``gatesim``): 24 of 24 items pass.
- Scan: the shift simulation passes through all 16 chains of the ECO netlist, with 4,528 of
  4,528 scan flops on them, the 17 new ones included (``make measure``).
- The four-state run of the patched copy (``make eco-xcheck``) passes.

Equivalence
-----------

``rtl`` proves the ECO netlist against the patched RTL (PASS; 136 of 15,457 points rest on
random runs, as in 1.1, among them the eight registers below). ``equiv`` compares it with the
resynthesized netlist and leaves eight of 4,540 registers undecided: ``u_rxchk.accept_valid``,
``apply_later``, ``apply_refuse``, ``apply_unknown``, ``count_crc_error``,
``count_nak_received``, ``device_nak_valid`` and ``restart_ack``. The ECO does not change
their next state, and each depends on the frame CRC check: sixteen parities of up to 256 frame
bits, built as one network of XOR gates that share terms. Synthesis grouped that network
differently in the patched copy than in 1.1 (about half of the gates in these cones have a
value that the 1.1 netlist also has), and the check's prover finds no common point inside the
two groupings. The rtl check of 1.1 itself leaves the same eight registers to random runs.

Three attempts, each on its own cause:

#. Copying the top of these cones (20 gates) into the patch, so that the proof has common
   points above the trees: still undecided, with the sign-off command's patience at 4 as well.
   Patience lengthens the time-outs; the prover's conflict limit stays at 50,000 (its command
   line in ``equiv/abc.log.cmd``), and patience 8 on the final ECO netlist left the same eight
   registers undecided.
#. Copying the eight cones whole (908 gates): 974 cells added and 2,697 nets rerouted, over
   the cell and routing targets, and the route ended with 14 markers at the response queue's
   SRAM pins. Abandoned.
#. Resynthesizing the copy with the synthesis tool's option that builds operators as an
   earlier run did: 1.1's synthesis was run again with its choices written (its netlist
   equal to 1.1's byte for byte), and the patched copy built with them followed 32 of 33
   operators but gave the same netlist as before, because the parity network is not among
   the operators that the option carries. Not kept.

Sign-off's version 1.6d was tried again in this session with the same result. The item stays
in ``signoff/pending`` with a reason that starts with ``tool:``. ``make eco-next-states``
stands in for it: it compares every register's next state, every macro input and every output
of the ECO netlist with the resynthesized netlist on 65,536 drawn words, and again with a good
CRC in every other word, since drawn frames almost never carry one. The second pass checks
itself: the reference's ``count_crc_error`` next state must be 0 in every good-CRC word and 1
in some others. Both passes agree on all 6,374 points; the check fails on a netlist with one
patch gate changed and with a wrong CRC polynomial. This is simulation, not proof.

Equivalence by a second engine
------------------------------

The sign-off check's prover leaves eight receive-check registers undecided (section
Equivalence), so we proved the ECO netlist of commit 6a5df38 (``build/smr/eco/final.v``)
against the patched RTL again with the project's equivalence check. It runs the way
``make equiv`` runs for a netlist with scan chains: shift held off (``scan_en`` at 0), the
scan outputs taken off both designs, registers free to be matched, all six clocks listed and
the patched copy's synthesis stages given as hints. It ends EQUIVALENT with no point left
open, so the eight registers are decided as well. The same check proves the resynthesized
netlist (``build/smr/eco_synth/smr.v``) equal to the patched RTL.

As a second route that does not depend on that check, ABC compares the ECO netlist with the
resynthesized netlist. Yosys reads both with the functions of the ASAP7 cells, cuts them at
every register, clock gate and macro, and writes each as AIGER. At the cut, each flop is
replaced by a black box of its next state, and a scan flop keeps its scan multiplexer, so
``scan_en`` at 0 must reach that multiplexer as 0 for the check to pass. Each cut point
becomes inputs and outputs named after its instance. Both netlists have the same 4,565
instance names at the cut (4,540 flops, 11 clock gates and 14 macros), because the routed
database keeps the synthesized names and the ECO's 17 new flops carry the names they have in
the resynthesized netlist. ABC's ``cec`` pairs inputs and outputs by these names and refuses
to compare when they differ (a copy with one flop renamed was refused). All 10,971 outputs are
proved equal, including the next states of the eight registers. This is register-for-register
combinational equivalence, so it assumes equal register states and says nothing about reset or
power-up. Those are covered by the first check. We did not run ``dsec``. With the netlists cut
at matched registers, a sequential comparison would add nothing, and with six clocks and gated
clocks it would need one common clock.

Both checks must fail on a bad input. ``tests/cases/eco12_crc_gate_inverted.sed`` turns one
XOR of the CRC network (instance ``_20038_``, in the cones of all eight registers) into an
XNOR. ABC finds the difference in under a second at ``u_rxchk.apply_unknown`` and
``u_rxchk.count_crc_error``. The RTL check does not pass the bad copy, but it does not find
the difference either. After 11 minutes it ends with no answer (exit 2), which counts as a
failure because only exit 0 passes. This means the RTL check cannot be counted on to show
a fault in this network as a counterexample.

The commands are in ``tools/eco12_equiv.sh``. It takes the build folder of a 1.2 checkout
and an output folder, and it fails on a missing input, when either proof is incomplete, and
when either bad copy passes::

    tools/eco12_equiv.sh BUILD OUT

    ECO netlist against the patched RTL: exit 0, EQUIVALENT
    resynthesized netlist against the patched RTL: exit 0, EQUIVALENT
    bad ECO netlist against the patched RTL: exit 2, INCONCLUSIVE
    ECO netlist against the resynthesized netlist: Networks are equivalent.  Time =   317.05 sec
    bad ECO netlist against the resynthesized netlist: Networks are NOT EQUIVALENT.  Time =     0.81 sec
    eco12 equiv: PASS

.. list-table:: Equivalence of the 1.2 netlists (one run of ``tools/eco12_equiv.sh``, 19 minutes in all)
   :header-rows: 1

   * - compared
     - engine
     - result
     - time
   * - ECO netlist against the patched RTL
     - equivalence check
     - equivalent, 1,867 points, none open
     - 26 s
   * - resynthesized netlist against the patched RTL
     - equivalence check
     - equivalent, 1,867 points, none open
     - 18 s
   * - ECO netlist against the resynthesized netlist
     - ABC ``cec``, cut at 4,565 matched instances
     - equivalent, 10,971 outputs
     - 317 s
   * - bad copy against the patched RTL
     - equivalence check
     - no answer (exit 2), a failure
     - 684 s
   * - bad copy against the resynthesized netlist
     - ABC ``cec``
     - not equivalent
     - 0.8 s

The netlists came from a build of the ECO inputs of 6a5df38 on the same machine (sha256 of
``final.v`` starts ba9bf24265eb, of ``eco_synth/smr.v`` 41696f85ac7d). A later
``make signoff`` of 6a5df38 in a clean clone rebuilt both byte for byte, along with the
patched sources and the synthesis stages (compared with ``cmp`` and ``diff``). The sign-off
command's ``equiv`` item is unchanged by this work. Its prover still leaves the eight
registers undecided, so the ECO configuration still ends in SIGNOFF OPEN and
``signoff/pending`` keeps its row.

The tool row was tried again on 2026-12-21, on the build of run ``rebuild-1.2`` with the
sign-off command as installed then (1.6d): ``signoff run signoff/smr_eco.toml --only equiv``
with an output folder of its own ended OPEN after 133 s, 5 of 6 items passed and the same
eight registers undecided. The row stays.

Global-route overflow
---------------------

1.1's records said that its global routing ends with 107 tracks of overflow. The router's log
shows otherwise: 107 tracks is the count after the first of its extra iterations against
congestion, and its final congestion table has none; 1.0 had 8 tracks at the same point and 1
after the second to fourth iterations. ``make pnr-overflow-map`` measures it again with the
global-route stage's settings, stopped after that first extra iteration
(``tools/overflow_map.tcl``, ``scripts/overflow_where.py``), on the database that entered 1.1's
global route:

- By layer: 105 tracks on M6 and 2 on M2.
- By gcell: 105 horizontal gcell edges in four rows between y = 3.4 and 10.3 um, from x = 120.3
  to 145.9 um, over replay bank 2 (x 120.8 to 137.6) and lane 3's elastic buffer (x 137.6 to
  146.0), where six M6 tracks cross each gcell edge. The two others are single edges at
  (105.5, 2.9) and (108.9, 49.6).
- Cause: the nets at those edges are the read data of the elastic buffers of lanes 0, 1 and 2,
  which run east on M6 over those two macros to the frame-assembly multiplexers beside
  ``u_align.rx_frame`` (x 143 to 176). Of the 72 nets with an M6 guide in that band, 62 are
  lane read-data bits, 2 replay read data, 7 logic and 1 clock (the core_clk branch of the
  transmit data gate); in 1.0 there were 69 (54 lane read-data bits). No net of a receive
  clock tree, of a capture register at the pins or of a tie cell has an M6 guide there, so the
  overflow does not come from those three 1.1 changes. The frame-assembly and receive-check
  registers stand where they stood in 1.0; the lane logic was placed anew in 1.1 (142 cells a
  lane against 206, after the hold-buffer cuts), and more of its read data took M6 over the
  macros. That last step was not split further.

The same measure on the final databases gives 21 tracks for 1.1 and 51 for the ECO, in the
same band over replay bank 2 and lane 3. ``make eco-overflow`` checks the ECO's 51 against
1.1's 107 and finds none of the 242 new cells within 5 um of an overflowing edge and none of
the 582 nets that the ECO routed through one: the difference between 21 and 51 is lane read
data that the global router, a negotiation over the whole die, laid otherwise. Mending the
band needs a new base layout (moving the frame assembly or the lane buffers) and is not part
of this ECO.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - time
     - outcome
   * - ``release-1.2``
     - ``make signoff`` in a fresh clone of commit 6a5df38 beside the locked limits, with an
       empty build folder and an empty home folder
     - 93 min 37 s
     - exit 0. 1.1: SIGNOFF PASS with 29 checks, and every own check passed. ECO: SIGNOFF OPEN
       (29 passed, ``equiv`` open), and every own check of the ECO passed
   * - ``release-1.2 --release``
     - ``signoff run signoff/smr_eco.toml --release`` on the build of ``release-1.2``
     - 15 min 18 s
     - SIGNOFF FAIL: 29 passed, ``equiv`` failed, since a release allows nothing open
   * - ``.ci/run``
     - ``.ci/run`` in a fresh clone of 6a5df38, with an empty home folder
     - 12 min 30 s
     - 16 passed, 0 failed

The final DEFs of 1.1 and of the ECO in ``release-1.2`` are byte for byte those of the work
checkout and of a fresh clone of the earlier commit 774ef8f, and of the sign-off figures only
the bench's simulation time differs. That earlier clone's ``make signoff`` failed in the ECO's
hand-off negative case: its SPEF edit dropped net ``*1``, which the ECO's SPEF numbers
otherwise, so the edit changed nothing and the check stopped there, as it must. Commit 6a5df38
drops the first net of the file instead, which is the same net for 1.1. A ``make signoff`` of
the commit before was stopped when that was found.

The last lines of the ECO's sign-off in ``release-1.2``::

    PASS  rtl          7 of 7 items passed, 774 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cmds_per_kcycle=752 synth_cells=18720 die_area_um2=17478 core_area_um2=16289 cell_area_um2=3543.6 wire_length_um=2.2813e+05 power_mw=107.32 period_ns=0.941 setup_slack_ns=0.096239 hold_slack_ns=0.012692 timed_endpoints=20496 exceptions=18 excepted_endpoints=564 max_delays_ns=9.121 standard_cell_power_mw=11.021
    SIGNOFF OPEN smr-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- ``equiv``: eight registers undecided (section Equivalence); release 1.2 is not signed off.
- The first ECO routing with the full detailed router (1,243 markers, 6,360 nets rerouted) and
  the whole-cone copy (14 markers) failed, as above.
- The bench weaknesses that its author listed: the clear sweep around a timer expiry runs only
  while no frame is received; ``count_timeout`` one cycle later would still pass; in the
  ``counters`` run the ring clock is 212.5 MHz, phase-locked to the core clock, to reach every
  cycle offset; a stopped lane clock lies outside the ±200 ppm of the specification; exact
  counts were seen over 8 to 10 seeds only; ``SEQ_ERRORS`` = 0 after a corrupted NAK rests on
  the drop state's reading.
- The hand-off views of the ECO were built and read back by ``make handoff`` in the ECO's
  folder; the trial top was built from them (``make top-trial``). No merged chip GDS was
  checked.
