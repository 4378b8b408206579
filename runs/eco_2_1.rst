ECO of release 2.1: the counter hold
====================================

Release 2.1 adds ``CTRL.counters_hold`` (bit 1), which stops the twelve error counters at 0x10
to 0x1B while it is 1 (SMR interface, section Registers). It was made in metal alone on the
routed 2.0 layout, in that layout's spare cells. At release 2.1 ``rtl/``, ``tb/`` and ``model/``
were still those of 2.0, and ``make`` built 2.0 from them. The change stands in ``eco/`` as
patches that ``make eco-source`` applies to a copy of the sources in ``build/eco/src``. Release
3.0 folds the function into the RTL of record, and the patches, with the scripts and make
targets that serve 2.1 alone, then left HEAD. They stand in commit 6fa8405. The held routing,
the layer compare and the list of changed nets on M7 stay for any later metal-only change.

Unless a figure names another run, it comes from run ``candidate-2.1``: the ECO built by the
stages below on the routed 2.0 database of the working build (which equals release 2.0's),
both 2.1 sign-off configurations run with ``--record`` on it, and the own checks of
``make eco-own-checks``. Run ``release-2.1`` made the release runs on commit 6fa8405 and rebuilt
that ECO byte for byte (section Release runs).

Status in one paragraph
-----------------------

Both 2.1 configurations end in SIGNOFF PASS: ``smr-1250-eco`` at the 1,250 MHz grade's clocks
and ``smr-eco`` at the standard clocks, with ``[frozen]`` holding ports, pins, pin order,
outline, placement, base layers and clock tree, and M7 to M9 with their vias. The equivalence
check ``equiv``, which stayed open in release 1.2, passes with nothing undecided. No cell was
added, removed, moved or resized, and 51 nets were rerouted. The global-route overflow of 2.0
stays open, as it was.

The function
------------

The RTL patch (``eco/counters_hold_rtl.patch``) adds a register ``counters_hold`` to the
register file, reset to 0 by the core reset and written with bit 1 of every ``CTRL`` write.
Each counter's event is ANDed with NOT hold ahead of both of its uses, the clear and the
increment, so a held clear leaves 0 where an unheld one in an event's cycle leaves 1. ``CTRL``
reads ``{30'b0, counters_hold, link_enable}``. The patched copy synthesizes to 18,985 cells
with 4,541 registers (``make eco-synth``, the 2.0 script and settings).

The substitution patch
----------------------

Copying the changed registers' cones, as 1.2 did, does not fit a metal-only change: each of
the 192 counter flops has a new next state, and their cones would take hundreds of gates
(review R17). ``eco/hold_patch.py`` writes the change as a substitution on the routed 2.0
netlist instead:

#. For each counter, every net of the cone of its sixteen D pins is tried with its loads in
   that cone reading net AND NOT hold. The patch takes the net for which all sixteen next
   states equal the patched synthesis's. Eleven counters have exactly one such net, the
   event net as it enters the counter's fan-out. ``LOCKED_WRITES`` has six, factors of the
   locked write that feed only its increment, because a clear and a locked write never meet
   in one cycle. The patch takes the one that has no loads outside the cone.
#. The hold flop's next state and the CTRL read term are built from nets of the routed netlist
   found by value: the complement of a CTRL write, the core reset, ``held_data[1]``, and two
   nets whose AND is a CTRL read in its access cycle.
#. The CTRL read term does not go behind the read multiplexer of ``access_read_data[1]``, one
   of the block's long paths. It enters in place of that path's last inverter, as a NAND of the
   inverter's input and NOT (CTRL read AND hold). A first patch put an AND-OR cell at the D pin
   and left +9.2 ps of setup at SS in sign-off, under the 24 ps target. With the NAND, sign-off
   reads +63.5 ps.
#. Every gate is the nearest free spare of a kind that can serve: AND-OR cells as ANDs with one
   input left on the tie, NORs on an event's complement where an inverter makes the event from
   it, and NANDs and inverters for the hold logic and the read term. The spare flop has no
   reset, so its next state is gated by the reset.
#. The whole patched netlist is simulated against the patched synthesis, next state by next
   state (6,375 of them, registers, macro inputs and outputs), in five draws of 65,536 words:
   uniform, CTRL and the idle-only addresses frequent, the counters' addresses frequent, and
   counters near 0xFFFF.

Every equality must hold in all five draws. A first patch matched nets in one draw only, and
took a net of the lane 0 read path whose value equalled a locked-write term's complement by
chance. Sign-off's ``equiv`` and its gate-level run caught it on ``LOCKED_WRITES``, and the
patch has used all five draws since.

.. list-table:: The patch's cells, before routing (``build/smr/eco/patch.txt``)
   :header-rows: 1

   * - function
     - spare cells
   * - hold flop
     - ``spare_19_sdff``
   * - hold, true polarity; CTRL write, true polarity
     - ``spare_19_inv_0``, ``spare_19_inv_1``
   * - hold kept (NOR of write and reset); next state (AO22 as a multiplexer)
     - ``spare_19_nor2``, ``spare_19_mux2``
   * - CTRL read (AO22 as an AND); NOT (read AND hold); read value OR term
     - ``spare_40_mux2``, ``spare_19_nand2_1``, ``spare_40_nand2_0``
   * - events of counters 0 to 11
     - ``spare_40_nor2``, ``spare_40_ao21``, ``spare_14_ao21``, ``spare_19_ao21``,
       ``spare_05_nor2``, ``spare_30_mux2``, ``spare_05_mux2``, ``spare_05_ao21``,
       ``spare_27_nor2``, ``spare_27_mux2``, ``spare_14_nor2``, ``spare_30_ao21``

That is 19 gates and one flop from six groups near the register file (4 AND-OR, 6 AO22, 5
NOR, 2 NAND, 2 inverters and 1 scan flop), against the estimate of 20 to 30 gates. The
gates stand 2.4 to 27.2 um from their loads. The patch makes 88 pin connections on 20 new
nets. Every net it cuts or joins was listed with its wiring before routing, and none of them
has wiring on M7 or above in 2.0 (``make eco-high-layers``, which fails as it must when a 2.0
net with M7 wiring is added to the list).

Nets cut and joined:

- Each event net loses its loads in the counter's cone to the new ``eco_eventN``, and the
  event, or its complement for a NOR, feeds the gate. Four event nets then have no load left
  and keep their drivers, which a metal-only change cannot remove.
- ``_18977_`` (NOT CTRL write), ``net4027`` (core reset) and ``net2927`` (``held_data[1]``)
  each gain one load, and ``_08584_`` and ``_08598_`` one each for the CTRL read.
- The inverter ``_23134_`` loses its one load, the AO32 that makes ``access_read_data[1]``'s
  next state, to ``eco_read_value1``.
- The tie nets of the six groups lose the inputs that the patch took.
- The scan link described below.

The ECO stage
-------------

``eco/hold_eco.tcl`` runs on a copy of the routed 2.0 database (``make eco-patch-layout``). It
takes ``dont_touch`` off the used spares and the tie nets of their groups only, applies the
patch, and puts the hold flop on a ``core_clk`` chain. The scan-order stage orders each chain
by falling leaf arrival, and no hold buffer can be added, so the flop goes between two
neighbours of its chain whose arrivals at SS are no earlier and no later than its own (within
3 ps), and among those links the one that adds the least wire is taken (review R20). It went
between ``u_regs.counter[11][5]`` and ``u_regs.counter[11][6]`` on its own leaf
``clknet_leaf_36_core_clk`` (all three at 248.4 ps), with 4.3 um more wire. Its scan enable
comes from the next flop's ``scan_en`` net.

Chain 13 now holds 367 flops, and its ``scan_out`` is inverted, since the flop has only QN.

.. list-table:: FF shift hold of the new links
   :header-rows: 1

   * - link
     - before routing (placement estimate)
     - routed (extracted)
   * - ``u_regs.counter[11][5]`` to the hold flop
     - +34.2 ps
     - +34.0 ps
   * - the hold flop to ``u_regs.counter[11][6]``
     - +80.7 ps
     - +71.1 ps

Routing
-------

Only the changed nets are routed (review R21). ``eco/hold_wires.py`` writes every other net of
the patched DEF as special wiring into a scratch DEF, the router routes the changed nets there
with M6 as their top layer (``eco/route_held.tcl``), and their wiring is put back into the
patched DEF. The 2.0 final stage then runs on the ECO's folder. In the candidate run the router
routed 47 nets with no violation, and the final check found no marker.

The plan (review R21) asked that each cut net keep its old wiring up to the cut, with only the
new stubs routed. That was not done: each changed net is routed again in full from its driver,
with every other net's wiring held. None of them used M7 in 2.0, and the new wiring stays on M6
and below, so the masks from M7 up are unchanged, but the long wires of the event nets from
their sources are new wiring on M2 to M6, not the 2.0 wiring.

.. list-table:: What the ECO changed (sign-off's ``frozen`` figures)
   :header-rows: 1

   * - figure
     - 2.1
     - target
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
     - 0 each
   * - ``nets_rerouted``
     - 51
     - at most 150
   * - frozen keys
     - ports, pins, pin order, outline, placement, base layers and clock tree unchanged;
       M7, V7, M8, V8 and M9 unchanged
     - all kept, no ``except``

Timing of the changed paths
---------------------------

``make eco-changed-paths`` times the changed registers on the 2.0 and the 2.1 layout with the
flow's extraction, one corner a session (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup SS, 2.0
     - setup SS, 2.1
     - hold FF, 2.0
     - hold FF, 2.1
   * - 192 counter flops
     - +66.3
     - +62.9 (from the hold flop)
     - +43.0
     - +43.1
   * - ``access_read_data[1]``
     - +93.5
     - +47.6
     - +47.7
     - +47.5
   * - the hold flop's D
     - tied
     - +105.7
     - tied
     - +67.4

Equivalence
-----------

Release 1.2 left ``equiv`` open: two syntheses grouped the CRC parity network differently, and
the command's prover found no common point (run record "ECO of release 1.2", section
Equivalence, with its three attempts). This release takes a fourth way (review R18).
``files.synth`` is the 2.0 synthesized netlist with only the changed registers' fan-in cones
replaced from the synthesis of the patched RTL (``make eco-reference``,
``eco/reference_netlist.py``):

- Both syntheses are simulated with equal register outputs, macro and clock-gate outputs and
  inputs, in three passes of 65,536 words. 194 registers differ or are new: the 192 counter
  bits, ``access_read_data[1]`` and ``counters_hold``.
- Each of their cones is copied from the patched synthesis back to register outputs, ports,
  macros and ties (37 to 81 gates a register, 993 gates in all), and joined to the 2.0 netlist
  by register, port and macro names, since synthesis names its gates anonymously and no unit
  can be swapped whole.
- The 2.0 gates that then drive nothing are swept (855). Every unchanged register keeps its
  2.0 cone, so the CRC parity network is 2.0's on both sides.

With that reference, sign-off's ``equiv`` proves the substitution patch with nothing
undecided on both configurations (48 s alone with ``--only equiv,rtl``), and ``rtl`` passes
against the patched RTL. As in 2.0, 136 of its 15,460 points (write data of replay bank 3)
rest on random cycles rather than on proof, which the check notes.

The equivalence checker proves the reference and the ECO netlist equal to the patched RTL, with
scan held off and the scan outputs removed (``make eco-equiv``, with the checker's commands in
``tools/eco21_equiv.sh``), and each proof fails on its bad copy: a reference whose hold flop
feeds itself (not equivalent, 132 s), and an ECO netlist whose counter 0 gate is a NAND in place
of the NOR (not equivalent, 89 s). The ECO netlist took four attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the ECO netlist as laid out
     - no answer after about 510 s: no relation between the registers was found
   * - with the 2.0 synthesis's stage hints
     - no answer
   * - with the core reset named and held for 4 cycles
     - no answer after 39 minutes
   * - with the spare hold flop named ``u_regs.counters_hold`` in the check's copy
     - equivalent in 15 s

The spare flop keeps its spare name in the layout, because a renamed instance would count as
a removed and an added cell in ``[frozen]``. Instance names carry no function, so the check
renames it in its own copies only. As a control, the routed 2.0 netlist proves equal to the
2.0 RTL in 14 s.

Tests
-----

The patched bench (``eco/counters_hold_bench.patch``) checks ``CTRL.counters_hold`` against the
patched reference model, which holds ``CTRL`` and judges an event in a ``CTRL`` write's own
cycle by the old value:

- ``faults`` repeats a response CRC error, a lost request, an unknown frame type and a refused
  write before, during and after a hold. The six counters that they move keep their counts
  during the hold, while the device shows that the NAKs went out, and a clear during the hold
  leaves 0.
- ``counters`` puts ``CTRL`` writes and held clears at -1, 0 and +1 cycles from a response-timer
  expiry (13 cases), and checks timeouts lost during a hold, a core reset that ends a hold, and
  lane clocks stopped during a hold so that every lane overflows and the lock is lost.
- ``restart`` starts the restart exchange with a write of 0x3 and checks that later writes that
  leave bit 0 at 1 start none.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-bench`` (and sign-off's ``bench``)
     - 12 of 12 runs pass; 752 commands per 1000 cycles; slot 0 in cycle 4, slot 1 in cycle 5
   * - ``make eco-bench-old-rtl`` (patched bench on the 2.0 RTL, in CI)
     - 3 of 12 runs fail, for example ``counters: RESP_TIMEOUTS is 3 after a CTRL write of
       00000003 with CTRL at 00000001, -1 cycles after an expiry; the model counts 2``
   * - ``make eco-counters-unit`` (in CI)
     - PASS, 70,835 checks: every ``CTRL`` bit pattern read back, and for each counter held
       events, held clears with an event one cycle before, in and after, set and release at
       -1, 0 and +1 cycles, and a core reset during a hold
   * - ``make eco-counters-unit-negative`` (in CI)
     - FAIL on a hold that misses ``RESP_TIMEOUTS`` (``tests/cases/hold_misses_counter.sed``),
       25 misses
   * - ``make eco-mutants``
     - 29 of 29 mutants of the new lines killed, by the bench and by the unit bench, in one
       pass of the final script on the patched copy of 6fa8405 (1,764 s)
   * - ``make eco-coverage`` (patched bench, 12 runs)
     - new lines 4 of 4, branches 2 of 2, toggles 26 of 26; expressions 24 of 36, 36 of 36 with
       the unit bench (the 12 missed are the old stop at 0xFFFF, which no bench run reaches)
   * - sign-off ``mutants`` on ``smr-1250-eco``
     - 30 of 30, 19 of 20 in control logic (survivor 93 in the ring node, as in 2.0)

.. list-table:: Mutants of the new lines (``tests/cases/hold_mutants.txt``)
   :header-rows: 1

   * - group
     - count
     - killed
   * - hold register: reset value, lost reset, write bit 0 or 2, inverted, stuck at 0 or 1,
       write lost, written by every write
     - 9
     - 9
   * - event gate: dropped, inverted, OR, one counter unheld, mask a bit short, a cycle early or
       late, vector a bit short
     - 8
     - 8
   * - counter: hold on the increment only or the clear only, clear leaves 0, 1 or the inverted
       event, increment without an event, OR, inverted
     - 8
     - 8
   * - read-back: bits swapped, bit dropped, at bit 2, inverted
     - 4
     - 4

Before and after
----------------

Sign-off figures of 2.0 (run ``release-2.0``) and of 2.1 (run ``candidate-2.1``):

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
     - 2.1 target
   * - sign-off, 1,250 MHz grade
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, nothing pending
   * - setup at SS, 1,250 MHz grade
     - +63.3 ps
     - +63.5 ps
     - at least +24 ps
   * - hold at SS and FF
     - +10.0 ps
     - +10.0 ps
     - at least +8 ps
   * - standard-cell area
     - 3,598.9 um2
     - 3,598.9 um2
     - reported
   * - standard-cell power at the workload, TT, 1,250 MHz grade
     - 13.31 mW
     - 13.31 mW
     - reported
   * - static IR drop, 1,250 MHz grade
     - 2.44%
     - 2.44%
     - at most 3%
   * - port registers from the mean arrival (sign-off)
     - 21.0 ps
     - 21.2 ps
     - reported

What failed or went unchecked
-----------------------------

- The cut nets were not kept up to the cut. Each changed net is routed again in full from its
  driver while every other net is held, so the event nets' long wires from their sources are
  new wiring on M2 to M6. Keeping the 2.0 wiring up to the cut would need the router to treat
  a net's held wiring as part of that net, and the held-wiring scheme gives it only pins to
  join. None of the changed nets had wiring on M7 or above, so the masks from M7 up are
  unchanged all the same.
- The tie nets of the six groups that give cells to the patch lose ``dont_touch`` with the used
  cells, because the patch takes inputs off them. The free cells of those groups stay on those
  nets and keep their own ``dont_touch``.
- Four event nets and the inverter ``_23134_`` drive nothing after the change. A metal-only
  change cannot remove their drivers, and sign-off's structure check passes with them.
- The patch's nets were found by simulation. The first patch matched a net by value in one
  draw and was wrong on ``LOCKED_WRITES``. Five draws have stood since, but they remain a
  search, and the proofs above are what decide.
- The reference's changed registers were found by simulation as well. Random words alone missed
  ten bits of counter 5, which the rule that a register reading a new register has changed
  caught. A register that changes rarely and reads no new register could still be missed, and
  the equivalence checker's proof of the reference would then fail rather than pass. The
  reference script's own checks were not seen failing on a bad input.
- The hold flop's spare name is changed in the equivalence checker's copies only
  (Equivalence).
- The bench can time only ``RESP_TIMEOUTS`` exactly at the top level, since a timer expiry is
  the only counter event whose core cycle the ports show. The exact cycles of the other eleven
  counters are checked in the unit bench only. ``NAKS_SENT`` is re-read, not checked, after the
  hold sweep, because a NAK shows on the lanes a few cycles after it is counted. A clear of
  ``LOCKED_WRITES`` cannot meet a ``CTRL`` write, since only one ring access runs at a time.
- The top bench finds the register file's access cycle from the clear sweep around an expiry,
  and so rests on the specification's statement that a ``CTRL`` write is applied in the same
  cycle as a counter clear.
- The candidate hand-off views were written while the ECO's final database was being written
  again by a rule that a date had set off (the same content). Run ``release-2.1`` wrote them
  anew from a clean build, and its figures are the ones given for the views.
- The hand-off has no scan description file of its own. The chains' lengths and polarities
  stand in the integration notes.

Release runs
------------

Run ``release-2.1`` ran on commit 6fa8405 in a fresh clone beside the locked files, with an
empty build folder and an empty home folder, one whole sign-off at a time:

- ``make signoff`` rebuilt 2.0 from synthesis, with a final DEF equal byte for byte to the
  working build's (and so to release 2.0's), and signed off ``smr-1250`` and ``smr`` (SIGNOFF
  PASS, 29 checks each, setup +63.3 and +119.5 ps). It then built the ECO, whose DEF, netlist
  and equivalence reference equal those of the working build byte for byte (the GDS differs in
  its header dates), and signed off ``smr-1250-eco`` and ``smr-eco``: SIGNOFF PASS with 30
  checks each, the record check among them, setup +63.5 and +119.5 ps, hold +10.0 ps, no cell
  added, removed, moved or resized, 51 nets rerouted. The layer compare and the changed-path
  tables equal those of ``candidate-2.1``.
- The own checks on the ECO all passed, each also on its bad input: the measurements (scan
  shift through all 16 chains, 4,785 cycles), the equivalence proofs, the layer compare, the
  M7 list, the hand-off views of both grades with their read-back and model checks, the lef
  pins, the spare check, the trial top, and the bench and unit-bench negatives. ``make
  signoff`` ended with exit 2 in 145 minutes, and the only failing part was the 2.0 overflow
  check, which fails on its target as in release 2.0 (open). The overflow measured on the
  ECO's final database is 40 tracks (54 for 2.0).
- ``signoff run signoff/smr-1250-eco.toml --release`` on that build: SIGNOFF PASS, 30 checks
  (708 s), run beside the ECO's own checks once both 2.1 sign-off runs of ``make signoff`` had
  ended.
- ``signoff run signoff/smr-eco.toml --release`` on that build: SIGNOFF PASS, 30 checks (774 s).

A few report lines of ``smr-1250-eco --release``::

    PASS  frozen       12 of 12 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        45 of 45 items passed
    SIGNOFF PASS smr-1250-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` passed in a fresh clone of 6fa8405 with an empty home folder: 19 of 19 steps in
1,100 s, the 2.1 bench and unit bench with their negative cases among them.
