Release 2.0: the 1,250 MHz grade (runs candidate-2.0 and release-2.0)
=====================================================================

Release 2.0 lays out the RTL of record, which now holds the 1.2 function, again for the
1,250 MHz grade (``core_clk`` at 0.800 ns, lanes at 1.0623 ns) in the outline, pins and pin
order of release 1.1, and signs the one layout off against both grades' limits. Run
``candidate-2.0`` is that layout as built in the working folder from the flow of commit
c39e9cb, with both sign-off runs (``--record``) and every own check on it. Run
``release-2.0`` made the release runs on commit 59e86e4 and rebuilt that layout byte for byte
(section Release runs).

RTL of record and the grade's constraints
-----------------------------------------

The counter patches of release 1.2 are folded into ``rtl/``, ``tb/``, ``model/`` and
``design.json`` as they were, and the testbench's lane clocks follow its core clock at 85/64.
The bench passes 12 of 12 runs at 0.941 ns and at 0.800 ns (752 commands per 1000 cycles at
both), and fails on the RTL with 1.1's timeout count restored (``make bench-negative``). The
periods and port budgets of both grades stand in one table (``constraints/grades.sdc``),
chosen by ``SMR_GRADE``, which has no default. No exception was added, and each keeps its
reason.

RTL timing first
----------------

Synthesis at 0.800 ns gave 18,946 cells (18,720 for 1.2's copy at 0.941 ns) and met the clock
by its own estimate with 6 ps to spare. The placed layout, with scan flops, clock gates, OCV
and uncertainty in and each SRAM clock pin at the tree's aimed lead of 45 ps, has a worst
``core_clk`` setup slack of +37.8 ps at SS (+35.4 ps with ideal clocks everywhere), so it was
already within 40 ps of 0 and no path needed a change in the RTL. No stage was added, and the
response latency stays at cycle 4 for slot 0 and cycle 5 for slot 1.

::

   timing: core_clk  period   800.0 ps  WNS    37.8 ps (  4.7%)  TNS       0.0 ps  failing     0
   path: core_clk  slack    37.8 ps  depth 13  u_regs.counter[11][0]$_DFFE_PP_/QN -> u_regs.counter[11][15]$_DFFE_PP_/D
   path: core_clk  slack    40.7 ps  depth 12  u_reqq.window_valid[1]$_DFF_P_/QN -> u_framer.inflight_write_data[91]$_DFF_P_/D

Before any stage could be added, the latency check was changed to count from the lane-buffer
read, with the read's core cycle carried with the frame (review R15). ``make latency-negative``
adds one receive stage to a copy and sees both slots one cycle later (5 and 6).

SRAM clocks in placed timing
----------------------------

Placed timing gives each SRAM clock pin the 45 ps lead as clock latency
(``flow/sram_lead.tcl``, review R14). ``make measure-sram-placed`` puts the placed and routed
slack into and out of each macro side by side (SS, ps; the routed lead is that of the macro's
first clock pin):

::

   sram                                 into placed into routed out placed out routed lead routed
   u_inflight.u_slot0.u_mem                    58.4       113.8      455.4      464.0       -50.8
   u_inflight.u_slot1.u_mem                    66.8       111.5      471.4      474.2       -45.6
   u_lane0.u_buffer.u_mem                     242.6       217.6       70.9       98.0       -40.1
   u_lane1.u_buffer.u_mem                     239.2       286.3       71.9       98.8       -40.8
   u_lane2.u_buffer.u_mem                     286.0       276.9       58.4       87.8       -42.9
   u_lane3.u_buffer.u_mem                     261.0       260.4       72.5      110.4       -41.3
   u_replay.g_bank[0].u_bank.u_mem             57.6        97.8      492.3      468.2       -39.2
   u_replay.g_bank[1].u_bank.u_mem             67.5        91.1      491.2      461.9       -43.1
   u_replay.g_bank[2].u_bank.u_mem             98.6       115.3      438.8      422.8       -37.5
   u_replay.g_bank[3].u_bank.u_mem             61.4        87.4      491.4      472.3       -47.2
   u_reqq.u_store_high.u_mem                  260.7       248.5      244.4      229.2       -51.0
   u_reqq.u_store_low.u_mem                   254.9       245.9      401.5      394.3       -51.7
   u_respq.u_store_high.u_mem                 159.1       109.2      472.9      457.6       -37.2
   u_respq.u_store_low.u_mem                  162.6       108.9      466.5      451.3       -39.9

The placed figures are before the tree's repair, so the paths into the macros gain 20 to
50 ps by routing. All 22 macro clock pins lie 36.5 to 51.7 ps ahead of their register mean at SS, within 8.5 ps
of the aimed 45 ps; in 1.1 two macros were 27 and 36 ps off.

Receive-input hold
------------------

Receive data is timed from the ``rx_clkN`` pin with a minimum delay of 0, and the capture
registers are clocked about 90 ps after the pin at SS through the pin buffer and the capture
buffer, which are both needed. On the first 2.0 layout the repair gave the 128 receive bits
755 buffers. The cells with the most delay for their count are the kit's HB4xp67 (about 70 ps
at SS against 25 for a BUFx2), so ``flow/cts_repair.tcl`` puts as many as each capture
register's hold asks for in front of it before the general repair: two each, 256 cells, after
which the repair added none there.

Spare cells
-----------

``flow/spares.tcl`` places 42 groups between repair and the tree, 420 cells or 2.0% of the
cells at that point, chosen so that every register lies within 13.9 um of a group (Euclidean,
centre to the group's centre; the aim is 25 um). The spare flops' clock pins are on ``core_clk``
and get leaves of the tree. Sign-off takes them without any listing. They cost hold buffers:
the SRAM and flop inputs around the changed tree took about 420 more (853 after the tree's repair
before the spares, 1,264 in the routed candidate).

Global-route overflow
---------------------

``make pnr-overflow-map`` stops global routing after its first extra iteration. The first 2.0
layout gave 11 tracks there and none at the end of global routing, all on M6 over replay bank
2's west edge, where the read data of lanes 1 and 2 run east to the frame assembly, which the
placer put by the receive check and the response queue. Three attempts to hold the frame
assembly where the lanes' read data meet made it worse, because the placer then spread the
request queue and the lane registers over the block:

.. list-table:: Global-route overflow, tracks after the first extra iteration
   :header-rows: 1

   * - trial
     - tracks
   * - first 2.0 layout
     - 11
   * - frame-assembly registers in a region between replay banks 1 and 2
     - 557
   * - that region, and one for the receive check between the in-flight table and the
       response queue
     - 936
   * - frame-assembly registers seeded in that channel and held during global placement
     - 438
   * - candidate-2.0, with the receive-input cells and the spare cells
     - 32 (1 at the end of global routing, 54 in the final table)

The trials were left. The target (8, 0 and 0) stays open in ``signoff/pending``. Detailed
routing of candidate-2.0 left 4 markers, which the reroute stage cleared in one round.

Setup at sign-off
-----------------

The first layout with spare cells ended in SIGNOFF FAIL at the grade with one goal short:
setup +20.3 ps against +24 ps. The worst path ran from ``resp_ready`` to the response queue's
skid clock gate, which is clocked 118 ps before the mean of the registers that the port budget
counts from, and it held two hold buffers that the repair on global routes had put in after
its setup repair (55 ps before, 21 ps after). Hold repair at the tree and on global routes
now keeps the stage's setup margin (50 and 45 ps). Sign-off then read +63.3 ps of setup and
+10.0 ps of hold at the grade. A hold ECO on the routed database was tried for two ends that
the flow's own report put under 12 ps at FF, and was left, since sign-off had them at 10 ps
or more.

Sign-off
--------

Both configurations ran whole with ``--record`` on the candidate layout, one after the other:

::

   SIGNOFF PASS smr-1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3598.9 ... power_mw=127.04 period_ns=0.8 setup_slack_ns=0.06333
            hold_slack_ns=0.010012 ... standard_cell_power_mw=13.306
   SIGNOFF PASS smr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3598.9 ... power_mw=107.56 period_ns=0.941 setup_slack_ns=0.11955
            hold_slack_ns=0.010012 ... standard_cell_power_mw=11.29

The record check was not applicable in these runs, since they wrote ``runs/signoff.csv``. The
grade's drop is 2.44% on VDD with its 3.6 and 2.4 mW macros (2.07% at the standard figures),
the port registers lie within 21.0 ps of the mean (40 ps at the grade, 47 ps standard), and
coverage (99.1% of lines, 98.9% of branches) and mutants (30 of 30, 19 of 20) are those of the
RTL of record. The own checks: every one passed but ``make overflow-check``, which fails on its
target (32, 1 and 54 tracks) and on its nine-track bad input, as it must. The measurements'
negative cases first stopped at the new SRAM-table case, whose check read the script's
standard output while the script wrote its verdict to the error stream; with that mended they
all fail on their bad inputs. The hand-off checks, ``make lef-pins`` (515 of 515 pins equal to
1.1's), ``make spares-check``, ``make latency-negative`` (4 and 5 against 5 and 6) and the
trial top passed, each with its bad inputs.

Release runs
------------

Run ``release-2.0`` took commit 59e86e4 into a fresh clone beside the locked files, with an
empty build folder and an empty home folder, and ran ``make signoff`` there (74 minutes),
then ``signoff run signoff/smr-1250.toml --release`` (13 minutes) and ``signoff run
signoff/smr.toml --release`` (15 minutes) on that build, one after the other.

The build equals that of ``candidate-2.0``, whose hand-off had been written again with the
reading order of commit 4cf17a3: the synthesized and final netlists, the DEF, the database
and all 25 other hand-off files (netlists, abstract, timing models, SPEF, constraints of both
grades and the spare map) compared equal with ``cmp``, and the GDS holds the same records but
for the dates in its library and cell headers (245 records). Every figure of ``candidate-2.0`` is
therefore also the release's. The commits between c39e9cb and 59e86e4 change documents, the
hand-off constraints' and the routed report's reading order (below) and no layout stage.

::

   SIGNOFF PASS smr-1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=3598.9 ... power_mw=127.04 period_ns=0.8 setup_slack_ns=0.06333
            hold_slack_ns=0.010012 ... standard_cell_power_mw=13.306
   SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=107.56 period_ns=0.941 setup_slack_ns=0.11955 hold_slack_ns=0.010012
            ... standard_cell_power_mw=11.29

These four lines stand in each of the four sign-off runs, the two of ``make signoff`` and the
two with ``--release``; the record check passed in each (17 of 17 figures within 2% of
``runs/signoff.csv``), and the lock check passed, since the clone stood beside the locked
files. ``make signoff`` ended with exit 2, because ``make overflow-check`` fails on its
target::

   overflow: FAIL after-the-first-extra-iteration 32 tracks, over 8
   overflow: FAIL end-of-global-routing 1 tracks, over 0
   overflow: FAIL final 54 tracks, over 0

Every other own check passed, each with its bad inputs, as listed in the section Sign-off.

Port budgets in the hand-off constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's routed report at FF read 2.3 ps of hold at ``scan_in[9]`` into
``u_inflight.held_data[47]``, where sign-off reads 13.8 ps on that path. A session on the
candidate's database showed the cause: the extraction writes the SPEF but does not give the
timer its wires, which it gets only when the file is read. The report read its constraints
before the file, so the SDC helper chose the register nearest the mean clock arrival on a
tree without wires, ``u_tx.tx_data[102]``, which routed lies 12.6 ps before the mean at FF.
With the SPEF read first, the same report reads 13.3 ps on the path, and 13.9 ps with
sign-off's register named (sign-off 13.8). Its worst FF hold is now 12.7 ps at
``u_framer.frame[193]/SI`` (sign-off 12.0 ps on it).

The hand-off constraints were written the same way, with no parasitics at all, and named
``u_tx.tx_data[101]`` for ``core_clk`` at SS, 11.2 ps before the mean, so every ``core_clk``
budget given to the chip was 11.2 ps off sign-off's. Since commit 4cf17a3 each file is written
after its corner's SPEF is read, and the registers it names lie within 0.8 ps of sign-off's
at SS, TT and FF (219.3 against 220.1 ps at SS, 128.5 against 127.9 ps at FF, the same at TT,
midway between early and late arrival). The views check reads both its files the same way and
still finds them timing equally, and the model checks still pass within 0.48 ps, since a
timing model holds no port budget. On the 1.1 layout as rebuilt by run ``rebuild-1.1``, the
registers that its hand-off named the old way lie within 1.0 ps of those that its sign-off
names at SS and FF (216.7 against 216.6 ps, 122.2 against 123.2 ps), so 1.1's hand-off
budgets were within 1.0 ps of sign-off's there. On 2.0 the register chosen without wires sits
behind the clock gate of the transmit data (``u_tx.u_data_gate``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it decided
   * - layout-2.0-a
     - first 2.0 layout: placed +37.8 ps; 755 receive-input hold buffers; the reroute after
       detailed routing went from 3 markers at the response queue's pin edge to 206 and
       stopped the build
   * - layout-2.0-b
     - receive-input delay cells: 853 hold buffers after the tree's repair, no marker after
       the reroute, sign-off
       (timing groups only) setup +77.1 ps and hold +9.7 ps at the grade
   * - layout-2.0-c
     - spare cells: SIGNOFF FAIL at the grade on setup +20.3 ps, everything else passing
   * - candidate-2.0
     - hold repair keeps the setup margin: SIGNOFF PASS against both grades; overflow 32, 1
       and 54 tracks

What failed or went unchecked
-----------------------------

- The overflow target (8, 0 and 0) is missed: 32, 1 and 54 tracks. The trials above were left.
- On layout-2.0-a the reroute stage after detailed routing turned 3 markers at the response
  queue's east pin edge (``rdata_out`` pins of the low store) into 19, 11 and then 206, and a
  second detailed route started from the routed wires ended with the same 3 markers. The next
  layouts had no marker there, so the stage was not changed.
- The layout stages after the clock tree (tree repair, global and detailed routing) read
  their constraints before their wires are estimated, as the routed report did, so their
  repairs counted the port budgets from registers chosen on a tree without wires. Sign-off
  passes on the result, and those stages were not changed.
- The spare cells took about 420 hold buffers more, and only ``core_clk`` has spare flops.
- The rebuild commands of releases 1.0 and 1.1 were run with their layout stages built first
  (``make pnr-route-timing pnr-gds pnr-irdrop``) and ``make signoff`` after the 2.0 release
  runs, so that one whole sign-off ran at a time; both ended with exit 0 and SIGNOFF PASS
  (runs ``rebuild-1.1`` and ``rebuild-1.0``, README section Rebuilding a release). That of
  1.2 ran in one go (run ``rebuild-1.2``, 154 minutes, exit 0).
