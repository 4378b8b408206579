Spare cells and hold buffers
============================

Release 2.0 recorded that the spare groups took about 420 more hold buffers (853 after the
tree's repair before them, 1,264 in the routed candidate), and the cause was not found. For
3.0 we built the tall derivative twice, once with and once without the spare groups, with
everything else equal, read the hold paths that differ, and changed the flow at the cause. The
target is at most 50 hold buffers more with the spares than without.

Builds
------

``flow/spares.tcl`` takes ``SMR_SPARES=0``, which writes its input database on unchanged, so
that both builds run the same scripts and settings. Each build ran at 4 threads from the same
synthesized netlist, through ``global_route.odb``. In a frozen copy of the scripts (below) the
pair is::

   make PNR_DIR=$STUDY/with PNR_NETLIST=$SYNTH/smr.v PNR_THREADS=4 $STUDY/with/global_route.odb
   SMR_SPARES=0 make PNR_DIR=$STUDY/without PNR_NETLIST=$SYNTH/smr.v PNR_THREADS=4 \
     $STUDY/without/global_route.odb

with ``STUDY`` the absolute path of ``build/spares_study`` and ``SYNTH`` that of
``build/smr/synth``.

The flow scripts were being edited in the working tree while the builds ran, and the first
pair picked up different script versions in mid-build. It was discarded. Every build below
ran from a frozen copy of the scripts:

- State A is commit 73ceab4 (``build/spares_study/tree``, from ``git archive``), in folders
  ``with``, ``without`` and ``fixed``.
- State B is a copy of the uncommitted working tree taken during the study, with changes to the
  clock tree, scan and port-budget scripts (``build/spares_study/tree_work``, its diff in
  ``tree_work.state``), in folders ``work_with``, ``work_without`` and ``work_fixed``.

Within each state the DEFs of the two builds compare equal from the floorplan to ``repair``,
so the builds part at the spare stage. The ``with`` builds ran the spare stage as in release
2.0, between repair and the tree, with commit 73ceab4's ``flow/spares.tcl`` plus the switch.

Hold buffers are counted from the repair's own count of inserted hold buffers in the stage
logs, summed per stage. The count of instances named ``holdN`` in ``cts_repair.odb`` and
``global_route.odb`` gave the same totals in all six builds. The 256 delay cells that
``flow/cts_repair.tcl`` puts at the receive capture registers are the same in every build and
are not counted.

.. list-table:: Hold buffers, state A (commit 73ceab4)
   :header-rows: 1

   * - stage
     - without
     - with (2.0 order)
     - fixed
   * - tree repair, during the setup repair
     - 8
     - 0
     - 9
   * - tree repair, func hold
     - 988
     - 635
     - 1,011
   * - tree repair, shift hold
     - 12
     - 63
     - 12
   * - after the tree, all
     - 1,008
     - 698
     - 1,032
   * - global route, func and shift
     - 8
     - 12
     - 20
   * - through global route
     - 1,016
     - 710
     - 1,052
   * - spare cost through global route
     -
     - -306
     - +36

.. list-table:: Hold buffers, state B (working tree)
   :header-rows: 1

   * - stage
     - without
     - with (2.0 order)
     - fixed
   * - tree repair, during the setup repair
     - 34
     - 5
     - 32
   * - tree repair, func hold
     - 1,114
     - 694
     - 1,116
   * - tree repair, shift hold
     - 16
     - 17
     - 15
   * - after the tree, all
     - 1,164
     - 716
     - 1,163
   * - global route, func and shift
     - 70
     - 129
     - 45
   * - through global route
     - 1,234
     - 845
     - 1,208
   * - spare cost through global route
     -
     - -389
     - -26

So in both states the spare groups placed before the tree changed the count by 300 to 450
buffers, but downwards, where 2.0 saw 420 upwards.

Which paths differ
------------------

We timed the ``scan_order`` database of each build (the tree as built, before its repair)
with the FF corner alone and compared the hold slack of every endpoint. Endpoints under the
repair's 15 ps margin, with their summed shortfall:

.. list-table:: Endpoints under 15 ps of hold at FF before the tree's repair, state A
   :header-rows: 1

   * - unit
     - without
     - with
   * - ``u_reqq`` (request queue, mostly request data into its SRAMs)
     - 119, 6,218 ps
     - 110, 4,832 ps
   * - ``u_inflight``
     - 166, 1,776 ps
     - 80, 324 ps
   * - ``u_respq``
     - 25, 101 ps
     - 3, 22 ps
   * - ``u_tx``
     - 119, 368 ps
     - 123, 449 ps
   * - receive lanes 0 to 3
     - 159, 9,195 ps
     - 161, 9,186 ps
   * - all
     - 614, 17,841 ps
     - 501, 14,979 ps

The receive lanes, whose clocks carry no spare flop, do not change. The changes lie in
``core_clk`` and go both ways, and they do not follow the spare groups. Of the endpoints whose
capturing register lies within 3 um of a group centre, 156 lost more than 5 ps and 112 gained
more than 5 ps. Between 10 and 25 um, 59 lost and 195 gained. No changed path passes through
a spare cell, and the spare stage displaced no placed cell (0.0 um in its legalizer report).

What moved is the clock. Of the 4,028 ``core_clk`` registers, 2,848 lie behind clock gates and
1,180 do not. Late clock arrival at FF, mean over each class:

.. list-table:: ``core_clk`` registers at FF before the tree's repair, state A
   :header-rows: 1

   * - build
     - gated
     - ungated
     - spare flops
     - tree (sinks, leaf buffers, buffer levels, wire)
   * - without
     - 136.7 ps
     - 147.8 ps
     -
     - 4,028, 176, 4 to 5, 7,117 um
   * - with
     - 150.7 ps
     - 152.8 ps
     - 152.8 ps
     - 4,070, 161, 5 to 6, 7,575 um

The spare flops made 42 more ungated sinks, and the tree builder answered with one more level
on the ungated side and a different tree everywhere. In this draw the gated and ungated
registers ended closer together (2 ps against 11 ps), which the hold repair paid for with
fewer buffers. Two paths from the FF report show it. A framer register on a gated branch
launches into an in-flight register on the ungated tree. Without the spares the ungated leaf
is 46 ps later::

   without:  114.7 ^ u_framer.inflight_write_data[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             166.3   data arrival time
             160.5 ^ u_inflight.held_data[61]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              -2.6   slack (VIOLATED)
   with:     (the held_data[61] loop through its own flop is the worst path)
              33.7   slack (MET)

Request data enters the request queue's SRAMs straight from the port buffer, with its hold
budget counted from the register that sits at the ``core_clk`` mean. That register moved with
the tree, and the SRAM clock buffers, which follow the mean, moved less::

   without:  116.5 ^ u_framer.body[180]$_DFF_P_/CLK   (budget reference)
             145.3   data arrival time at u_reqq.u_store_low.u_mem/wdata_in[16]
             128.4 ^ u_reqq.u_store_low.u_mem/wclk
             -41.1   slack (VIOLATED)
   with:     130.2 ^ u_framer.frame[101]$_DFF_P_/CLK   (budget reference)
             158.7   data arrival time
             132.1 ^ u_reqq.u_store_low.u_mem/wclk
             -31.3   slack (VIOLATED)

Cause
-----

The spare groups were placed before the clock tree, and the tree builder used them twice: the
spare flops as ungated sinks of ``core_clk``, and the firm spare cells as cells in the way of
its buffers. Either one alone gave a different ``core_clk`` tree. We ran the tree stage on
variants of the state A spare database:

.. list-table:: The ``core_clk`` tree against what the spare stage leaves, state A
   :header-rows: 1

   * - spare cells at the tree stage
     - tree buffers, wire
     - hold buffers after the tree
   * - none (``without``)
     - 200, 7,117 um
     - 1,008
   * - flops on ``core_clk``, cells firm (``with``)
     - 201, 7,575 um
     - 698
   * - flops unclocked, cells firm, flops joined to leaves after the tree (``trial_hook``)
     - 201, 7,198 um
     - 1,126
   * - flops unclocked, cells firm, dont_touch cleared (``probe_nodt``)
     - 201, 7,198 um
     - not repaired
   * - flops unclocked, cells placed but not firm (``probe_placed``)
     - 200, 7,117 um, a few leaves grouped differently
     - not repaired
   * - spare cells deleted again (``probe_removed``)
     - 200, 7,117 um, equal to ``without``
     - not repaired

The hold count after the tree is set mostly by how the gated branches, the ungated leaves, the
SRAM clock buffers and the budget reference register land against each other, and any change
of the tree builder's input draws that balance anew. So the spares' cost was a redraw of the
tree, not a set of paths near the spares. It came out at +420 in 2.0, and -306 and -389 here.

Fix
---

The spare groups are now placed after the clock tree. ``flow/spares.tcl`` joins each spare
flop's clock pin to the ungated ``core_clk`` leaf of the register nearest to it (Manhattan,
centre to centre). In state A the 43 flops went to 25 leaves of 13 to 28 registers each. The
script stops with an error when ``core_clk`` has no tree of buffers yet, and it was seen to
do so on the repair database. The stage order in ``tools/pnr.mk`` has to follow, with ``cts``
read from ``repair``, ``spares`` from ``cts`` and ``scan_order`` from ``spares``. The fixed
builds took that order from a patched copy (``build/spares_study/pnr_mk_order.diff``).

With it, the tree stage of ``fixed`` reads the same database as that of ``without``, and the
two ``cts.def`` files are equal, in both states. The spares then cost +24 hold buffers after
the tree and +36 through global route in state A, and -1 and -26 in state B. The remaining
difference lies mostly on the request-data paths into the request queue. Counted by their
first load, the buffers ahead of the request port buffers or the queue number 521 against 505
in state A, and the repair split them between the two places differently. Before the tree's
repair, ``fixed`` has 617 endpoints under the margin against 614 (17,997 ps against
17,841 ps short).

Other figures of ``fixed`` in state A: 43 groups and 430 cells (the cell count now includes
the tree's buffers), farthest register 13.6 um from a group, and the spare check of
``scripts/check_spares.py`` passes on its global-route DEF (1.88% of 22,841 cells). The spare
flops' clock arrives at FF between 138.7 and 168.0 ps, against 127.6 to 166.7 ps at the
registers. The ``core_clk`` hold skew reported before the repair went from 87.4 to 89.5 ps
with the spare flops on the leaves. Setup after the tree's repair is +51.4 ps (+54.4 ps
without).

Note that the fix removes the spares' effect and not the luck of the draw. In both states the
builds with the spares before the tree needed 300 to 450 fewer buffers than ``fixed``, because
their redrawn tree happened to be better balanced. The tree's balance between gated and
ungated registers is where those buffers go, and it is open.

What went unchecked
-------------------

- No build with the fix went past global routing. Detailed routing, the routed timing and
  sign-off were not run, and the stage order change was not run in the main build folder.
- Each state was built once per variant at 4 threads. No other thread count or seed was
  built, so the size of the redraw is known from these pairs alone.
- Release 2.0 was not rebuilt. Its +420 fits the redraw, but its paths were not read.
- The probes ``probe_nodt``, ``probe_placed`` and ``probe_removed`` ran the tree stage alone.
- A metal change that uses a spare flop now finds it on a leaf that was not balanced for it.
  Its hold and setup are for that change's own timing to show.
