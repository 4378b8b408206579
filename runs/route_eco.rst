Route ECO on router markers
===========================

The route ECO stage (``flow/route_eco.tcl``, make target ``pnr-route-eco``) sits between
detailed routing and the final stage. It reads the routed database, lists the nets that
the router's markers name, removes their wires, gives them new guides with an incremental
global route, and routes them again with ``detailed_route -first_nets`` and
``finish_route``. The build stops if any marker is left, and a marker that names no net
stops it at once. Until now the stage had only been seen to stop (First clock tree and
route, sections "Router markers (route-4)" and "Port register skew (route-5 trial)").

We ran it on the routed database of an earlier trial layout
(``build/smr/pnr_trial/detail_route.odb``), whose detailed routing had left 12 Corner
Spacing markers on M1, and on the current layout's ``detail_route.odb`` as a guard. Each
run started from an untouched copy of the database, with 4 threads and otherwise the make
rule's command line.

Cause
-----

Every marker names one net, seven nets in all, and every one lies on the B2 pin of an
AOI221x1::

   route_eco: 12 markers, 0 without a net, nets: net1912 net2142 net2194 net3327 net3335 net3966 net3973

   violation type: Corner Spacing
       srcs: net:net2142
       bbox = (47.9340, 57.3390) - (47.9510, 57.3460) on Layer M1

B2 is drawn on M1 as an upright bar (x 0.450 to 0.468 um in the cell), an arm to the
west at y 0.126 to 0.144, and a foot at the bottom (x 0.431 to 0.468, y 0.081 to 0.099).
The arm lies between two M2 tracks. The router put the VIA12 beside the arm at x 0.405,
on the track below it, and joined it to the arm with an M1 stub from y 0.108 to 0.144.
The lower east corner of that stub stands 17 nm in x and 9 nm in y from the upper west
corner of the foot, inside the 18 nm of M1's corner spacing rule. Both shapes belong to
the same net, which is why each marker names only one. The database held 17 such stubs on
these nets. The 12 that run down towards the foot are the 12 markers, and the five that
run up, away from it, are clean.

The router's own summary blamed too few tracks and advised more room, but the fault lies
in the way the pin is entered, and a plain reroute enters it the same way. The stage as it
stood cleared markers and made new ones. Three stayed where they were, seven appeared at
other B2 pins of the same nets, and only ``net1912`` and ``net2194`` came out clean.
``finish_route`` then left all ten::

   route_eco: 10 markers left
   Error: route_eco.tcl, 70 10 router markers left after the reroute

No pin without an access point was reported, so there was no reason to remove the wires
of untouched nets as well. Neither ``detailed_route`` nor ``finish_route`` has an option
that repairs a given area, and ``-drc_report_iter_step`` only writes reports.

Fix
---

``detailed_route`` and ``finish_route`` in the stage now take
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``, which keeps each VIA12 inside
its M1 pin where it can. The B2 pins that we looked at now get their VIA12 on the
upright bar (centre x 0.459), on the same track as before, and none of the seven nets has
M1 wire outside a B2 pin. The option acts only on the nets that are routed again. The router warns that 10,389
vias of the untouched nets stand outside their pins, and leaves them as they are. The stop
on any marker left and the refusal of a marker without a net are unchanged.

Results
-------

.. list-table:: Runs of the stage (4 threads)
   :header-rows: 1

   * - stage
     - database
     - markers before
     - markers after
     - wall time
     - outcome
   * - as it stood
     - trial
     - 12 on 7 nets
     - 10 on 5 nets
     - 93 s
     - stopped
   * - with vias in pins
     - trial, three runs
     - 12 on 7 nets
     - 0
     - 22, 19 and 20 s
     - passed, the same database each time
   * - with vias in pins
     - current
     - 0
     - 0
     - 4 s
     - passed, ``route_eco.odb`` equal to ``detail_route.odb`` byte for byte
   * - with vias in pins
     - trial, ``remap4248`` moved one site onto its neighbour ``_26934_``
     - 35 on 12 nets
     - 3
     - 17 s
     - stopped
   * - with vias in pins
     - trial, ``u_inflight.u_slot1.u_mem`` moved 40 nm east
     - 315, one without a net
     - not rerouted
     - 4 s
     - stopped at once

The last two rows show that the check still fails when it must. We made both damaged
copies with a scratch script outside the project. In the first, the three markers left are
M1 Metal Spacing where the two cells overlap, which no reroute can mend. In the
second, the macro move opens a 40 nm gap between the two in-flight SRAMs' obstructions,
and the marker there (M4 Metal Spacing) names the two macros and no net.

.. list-table:: The trial database before and after the changed stage
   :header-rows: 1

   * - item
     - ``detail_route.odb``
     - ``route_eco.odb``
   * - router markers
     - 12
     - 0
   * - M1 stubs outside the B2 pins of the seven nets
     - 17
     - 0
   * - wiring faults (``check_wiring``)
     - 0
     - 0
   * - markers after fill (final stage)
     - not run
     - 0
   * - wire length (um), vias
     - 233,350, 257,971
     - 233,300, 257,997
   * - ``core_clk`` setup WNS, SS (ps)
     - 53.9
     - 53.9
   * - ``core_clk`` hold WNS, SS (ps)
     - 24.6
     - 24.6
   * - crossing and reset bounds, SS (ps)
     - 241.8
     - 241.7

The timing rows come from ``flow/route_timing.tcl`` at SS on each database before fill,
with the flow's own extraction, so they are estimates.

Not checked
-----------

The make rule runs the stage with 8 threads, and we ran it with 4 only. The make target
itself was not run, because its prerequisites would have rebuilt the trial from global
routing. FF timing, sign-off and the GDS were not run on the repaired trial database. The
main detailed routing stage still runs without the option, and we did not try whether the
option there would keep these stubs out in the first place. Only this one kind of marker
has been seen mended. The M2 marker at the replay bank pin in the route-5 trial was not
tried again, because that database is gone, and any other kind of marker may still stop
the build.
