SMR integration notes
=====================

The SMR block is a flat hard macro in ASAP7, and the chip holds four copies of it, one for each
serial-attached counter and table memory. Each copy takes commands from a packet-processor
pipeline on its north edge, and its south edge faces the PHY with four transmit lanes and four
receive lanes. It joins the register ring on its west edge and has its core reset and test pins
on its east edge. These notes give what the chip needs to place, connect, clock, reset, power,
time and test one copy. The ports and registers are specified in the interface document (SMR
interface), and the specification (SMR serial memory requester) explains how the block works.
Release 3.0, a tall derivative for a column of four abutted blocks, has its own section at the
end (Tall derivative), and releases 3.0.1 and 3.0.2, its repairs, subsections there.

Release 2.0 is a new layout of the RTL of record, which has the function and register map of
release 1.2. It is built for the 1,250 MHz grade and signed off against the limits of both
speed grades, in the outline, pins and pin order of the standard grade, so one place in the
chip's floorplan takes either grade. The grades differ in their clock periods and port
budgets, and with them in their slacks, their power and their static drop. Everything else
is one layout and holds for both: the cells and wires, the clock trees with their insertion
and skew, the Gray buses, the scan chains, the spare cells and every hand-off view but the
constraints.

Unless the text names another run, every figure here comes from run candidate-2.0. That run
built the layout with the flow of commit c39e9cb in the working build, signed it off against the
limits of each grade and ran the project's own checks on it. Both sign-off runs ended in SIGNOFF
PASS, in func and shift at SS, TT and FF. Run release-2.0 rebuilt that layout byte for byte
from commit 59e86e4 in a fresh clone (the GDS but for its header dates), with the same hand-off
views, and ``signoff run --release`` ended in SIGNOFF PASS for both configurations, so every
figure of candidate-2.0 is the release's. Of the project's own checks, only the global-route
overflow target is missed (32 tracks after the first extra iteration against 8), and the
routed layout has no router marker. Where a figure depends
on the grade, both are given, the 1,250 MHz grade first.

Release 2.1
-----------

Release 2.1 is a metal-only change of the 2.0 layout. It adds ``CTRL.counters_hold`` (bit 1,
reset 0), which stops the twelve error counters while it is 1 (SMR interface, section
Registers). Software that only wants to hold or release the counters writes ``link_enable``
back with its current value, since a write of ``CTRL`` sets both bits. Nothing else changes
for the chip: the ports, pins, abstract, outline, placement, clock trees and port budgets are
those of 2.0, and the hand-off views of 2.1 are written from the changed layout into
``build/smr/eco_handoff/`` by the same rules (Hand-off views). Unless the text names another
run, the 2.1 figures here come from run candidate-2.1 (run record "ECO of release 2.1: the
counter hold").

The change is made of 20 spare cells, with no cell added, removed, moved or resized. The
comparison of the 2.0 and 2.1 GDS, each flattened, layer by layer (``make eco-layers``) finds
differences on M1 to M6 and V1 to V5 only. The chip therefore orders new masks for those
eleven layers and reuses every base layer and every mask from V6 up (V6, M7, V7, M8, V8, M9).

.. list-table:: Layers that differ between the 2.0 and 2.1 GDS
   :header-rows: 1

   * - layers
     - differing polygons
   * - M1, V1
     - 30, 159
   * - M2, V2
     - 256, 380
   * - M3, V3
     - 265, 217
   * - M4, V4
     - 135, 69
   * - M5, V5
     - 43, 20
   * - M6
     - 10

The new register's flop joins scan chain 13, which now holds 367 flops, and its ``scan_out``
gives the shifted pattern inverted, since the flop has only an inverted output. Every other
chain is as in 2.0, and a full load now takes 367 shift cycles (366 in 2.0). The
setup and hold figures of 2.1 at both grades equal those of 2.0 within 0.2 ps (sign-off setup
+63.5 ps at the 1,250 MHz grade and +119.5 ps at the standard grade, hold +10.0 ps).

Spares left after 2.1, by kind and by region (the die in thirds across and halves up, from
``spares_summary.txt``); the used cells are in groups 05, 14, 19, 27, 30 and 40, all in the
north half near the register file:

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - free
     - free north-west, centre, east
     - free south-west, centre, east
   * - NAND
     - 2
     - 82
     - 18, 12, 14
     - 8, 20, 10
   * - NOR
     - 5
     - 37
     - 9, 4, 5
     - 4, 10, 5
   * - inverter
     - 2
     - 82
     - 18, 12, 14
     - 8, 20, 10
   * - XOR
     - 0
     - 42
     - 9, 6, 8
     - 4, 10, 5
   * - AO22 (multiplexer)
     - 6
     - 36
     - 9, 3, 5
     - 4, 10, 5
   * - AO21 (AND-OR)
     - 4
     - 38
     - 9, 5, 5
     - 4, 10, 5
   * - buffer
     - 0
     - 42
     - 9, 6, 8
     - 4, 10, 5
   * - scan flop
     - 1
     - 41
     - 9, 6, 7
     - 4, 10, 5

Outline and pins
----------------

The die is 184.95 by 94.50 um (17,478 um2). It holds a core of 180.63 by 90.18 um inside a
2.16 um margin, and the outline has been fixed since RTL freeze (specification, Outline).
Signals use M1 to M7 and the power grid uses M8 and M9. The abstract blocks M1 to M7 over
the whole outline, so chip signal wiring must go around each copy. M8 and M9 hold only the
block's supply mesh, whose straps are the VDD and VSS pins (see Power).

Each copy is placed in R0 with its origin on a multiple of 0.576 um from the origin of the
chip's routing tracks, which is a multiple of every routing pitch. Its pins then stand on
the chip's tracks, and the router reaches all 513 of them. Placed off that grid, the router
found no access point for 58 pins (run release-1.0, whose pins are those of every later
release). A mirrored copy moves its pins and its supply straps, and the drop figures below
hold for R0 only.

Every signal pin has a fixed place on a routing track, set by the floorplan script.

.. list-table:: Pins by edge (pin centres in the block's own coordinates)
   :header-rows: 1
   :widths: 8 8 8 10 24 42

   * - edge
     - layer
     - pins
     - pitch
     - extent
     - groups, in order
   * - south
     - M5
     - 266
     - 0.24 um
     - x = 21.132 to 163.836 um
     - lanes 0 and 1, then ``tx_valid`` and ``core_clk``, then lanes 2 and 3, in the PHY's lane
       order from west to east
   * - north
     - M5
     - 192
     - 0.288 um
     - x = 18.012 to 170.028 um
     - request pins over the request queue, then response pins over the response queue
   * - west
     - M4
     - 20
     - 0.288 um
     - y = 47.196 to 52.668 um
     - ring input, ``ring_clk``, ``ring_rst_n``, ring output
   * - east
     - M4
     - 35
     - 0.96 um
     - y = 47.196 to 79.836 um
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The pins of release 2.0 are those of release 1.1 in name, direction, layer, shape and order, so
a chip built around 1.1 or 1.2 takes 2.0 without a change to its pin access. In run
candidate-2.0 ``make lef-pins`` found all 515 pins of the abstract (513 signal pins with VDD and
VSS) equal to those of 1.1 in name, direction, use, layer and shape. The order of the pins
within each group is given in the interface document (SMR interface, section Pin order). The
hand-off file ``doc/handoff/pin_order.csv`` lists every pin of the routed layout with its edge,
place in the order, layer, position and direction. ``make pin-order`` compares both the layout
and that file with the interface's table. The file was written from run candidate-2.0, and both
match the table.

Speed grades
------------

The chip's faster bin runs the core at 1.25 GHz and the lanes 20/17 faster, so a frame still
takes 2.66 core cycles and every figure counted in cycles (throughput, response latency, the
``LATENCY`` register, the timers) is the same in both grades. Each port keeps its share of the
period. The ring, scan shift, clock uncertainty, on-chip variation and the drop limit do not
change with the grade.

.. list-table:: Clocks and port budgets of the two grades
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1,250 MHz grade
     - standard grade
   * - ``core_clk`` period
     - 0.800 ns (1.25 GHz)
     - 0.941 ns (1.0625 GHz)
   * - ``rx_clk0`` to ``rx_clk3`` period
     - 1.0623 ns (941.18 MHz plus 200 ppm)
     - 1.2497 ns (800 MHz plus 200 ppm)
   * - ``ring_clk`` period, tester clock in shift
     - 4.0 ns, 10 ns
     - 4.0 ns, 10 ns
   * - south, receive inputs, from the ``rx_clkN`` pin
     - 0 to 425 ps
     - 0 to 500 ps
   * - south, transmit outputs
     - 0 to 400 ps
     - 0 to 470 ps
   * - north inputs, and the reset, test and scan inputs of the core and lane domains
     - 0 to 325 ps
     - 0 to 380 ps
   * - north outputs, and the scan outputs
     - 0 to 360 ps
     - 0 to 425 ps
   * - west, ring inputs and outputs, and ``ring_rst_n``
     - 0 to 2,000 ps
     - 0 to 2,000 ps
   * - power assumed per macro in the drop check
     - 3.6 mW a 256x64 RAM, 2.4 mW a register file
     - 3 mW a 256x64 RAM, 2 mW a register file

Both grades are constrained by one set of files, which read the grade from the variable
``SMR_GRADE`` (``1250`` or ``standard``). The variable has no default, so every run must name
its grade. The hand-off holds one set of constraints for each grade (see Hand-off views).
Every other view is written once, from the layout at the 1,250 MHz grade, and serves both,
because the timing models do not depend on the periods or the budgets. In a trial on an
earlier 2.0 layout (commit 35e73c9), the func models written from the standard grade's
constraints differed only in the minimum periods of the clocks, by less than 0.0001 ps of
rounding, and the shift models did not differ at all.

Clocks
------

.. list-table:: Clocks in func (periods in Speed grades)
   :header-rows: 1
   :widths: 14 28 36 22

   * - clock
     - pin
     - driven by
     - relation
   * - ``core_clk``
     - south, x = 92.700 um, between lanes 1 and 2
     - the chip's core clock, which also clocks the packet-processor pipelines and the PHY
       gearbox's transmit side
     - asynchronous to the other five
   * - ``rx_clk0`` to ``rx_clk3``
     - south, in the middle of lane N's receive pins (x = 32.652, 77.820, 106.908 and
       152.076 um)
     - the PHY, recovered from receive lane N
     - asynchronous to every other clock, the other lane clocks included
   * - ``ring_clk``
     - west, y = 49.788 um
     - the chip's register ring
     - asynchronous to the other five

``core_clk`` enters on the south edge because it launches ``tx_data`` and ``tx_valid`` into the
PHY gearbox. The north ports run on the same clock, so the packet processor, the gearbox and
the block must all see one ``core_clk``. The lane clocks are constrained at the fast end of
their 200 ppm tolerance. The lane buffers are read at the rate they are written, so they need
no slip at either end (specification, Lane buffers). Every clock is constrained with a 50%
duty cycle.

The block is signed off with a setup uncertainty of 28 ps on ``core_clk`` and the lane clocks
and 100 ps on ``ring_clk``, and a hold uncertainty of 8 ps on every clock, in both grades.
These figures are the block's allowance for clock jitter, so the clock sources on the chip
must stay within them.

No path between two of these clocks is timed. Every signal port is either synchronous to one
clock or the asynchronous reset of one domain (SMR interface, Ports), and ``test_mode`` and
``scan_en`` are static in func. Every crossing inside the block passes a two-flop synchronizer
or a held-data handshake, and the block's own constraints bound it. The chip can therefore
declare the six clocks asynchronous to each other in func without any exception for the
block.

In scan shift, all six clock pins must be driven from the 100 MHz tester clock (10 ns). The
shift constraints give the six clocks one waveform at the pins and time them together. Every
scan chain stays within one domain, so no shift path crosses between two of the pins and the
chains need no lockup latch.

The block's clock trees reach its registers some time after the pin. Port budgets count from
the mean of those arrivals (see Port budgets), so the chip needs these figures. They belong to
the layout and hold for both grades.

.. list-table:: Clock figures of run candidate-2.0, in ps (SS / TT / FF)
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - mean arrival at the registers
     - latest insertion (limit 350)
     - skew (limit 80)
   * - ``core_clk``
     - 218.2 / 161.6 / 129.2
     - 251.9 / 192.1 / 157.9
     - 67.4 / 52.6 / 47.3
   * - ``rx_clk0``
     - 101.0 / 72.4 / 56.3
     - 126.8 / 89.5 / 68.4
     - 57.4 / 40.3 / 30.7
   * - ``rx_clk1``
     - 98.6 / 70.7 / 54.9
     - 127.0 / 89.7 / 68.5
     - 60.6 / 42.6 / 32.1
   * - ``rx_clk2``
     - 97.3 / 69.6 / 54.0
     - 125.9 / 88.8 / 67.9
     - 62.5 / 43.2 / 32.5
   * - ``rx_clk3``
     - 104.7 / 75.2 / 58.7
     - 130.5 / 92.0 / 70.2
     - 58.3 / 41.2 / 31.7
   * - ``ring_clk``
     - 118.3 / 91.0 / 75.1
     - 127.4 / 98.0 / 80.8
     - 1.4 / 1.4 / 1.5

The mean arrivals come from the sign-off report, and insertion and skew come from ``make
measure`` on the same layout. The SRAM clock pins are among the sinks (18 on ``core_clk`` and
one on each lane clock). Each is clocked about 45 ps ahead of the mean arrival at its domain's
registers at SS, which saves hold buffers at the macro inputs (specification, Clocks and test).
In run candidate-2.0 the 22 SRAM clock pins of the 14 macros lead by 36.5 to 51.7 ps at SS,
within 8.5 ps of the aim, and by 13.1 to 28.6 ps at FF. An SRAM clock pin is the earliest sink
of every clock but ``ring_clk``, so the skew over all sinks is wider than among the registers
alone. Each lane clock is a two-level tree built by script, with the capture registers on their
own buffer beside the receive pins, and its latest sink at SS is a ``beat0_word`` register.

The sign-off bounds the distance of the port registers from the mean arrival by 5% of the
period, which is tighter in the faster grade. Over the three corners the port registers of
``core_clk`` lie within 21.0 ps of the mean (at FF) and those of the lane clocks within
17.7 ps (``rx_clk1`` at SS). The bounds are 40.0 ps and 53.1 ps in the 1,250 MHz grade and
47.05 ps and 62.5 ps in the standard grade.

Resets
------

Each domain has its own active-low reset pin. ``core_rst_n`` is on the east edge,
``rx_rst_nN`` on the south edge beside ``rx_clkN``, and ``ring_rst_n`` on the west edge beside
``ring_clk``. A pin clears its domain's synchronizer asynchronously, and the release is
synchronized to the domain's clock. The chip can therefore drive each reset from any source
without timing it to the clock, and can reset each domain alone.

The functional flops reset synchronously, so a reset acts only while its domain's clock runs.
The functional reset rises after the second clock edge that follows the pin's fall and falls
after the fourth edge that follows its rise. ``req_ready``, ``resp_valid``, ``tx_valid`` and
``ring_out_valid`` take a port reset one cycle earlier. They are 0 from the second edge after
the fall until the release, so no port offers or takes a transfer while the logic behind it is
in reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - pin
     - during the reset
     - after the release
   * - ``core_rst_n``
     - ``req_ready``, ``resp_valid`` and ``tx_valid`` are 0, and ``tx_data`` is 0 until the
       first beat after the reset. Every queued and outstanding command is discarded and gets
       no response. The registers return to their reset values, and a ring access to this
       node is answered with status 1 (core in reset).
     - ``req_ready`` rises at the fifth ``core_clk`` edge after the pin rises, and a command
       offered in that cycle is taken at the sixth. The lanes deskew and a restart exchange
       runs before any request is sent. The first beat follows within about ten cycles.
   * - ``rx_rst_nN``
     - Lane N's write side clears its pointer and stops writing. The core loses lock and holds
       its deskew search, and ``STATUS`` shows the lane in reset. The reset, and with it the
       ``STATUS`` bit, acts only once the lane clock has run for a few cycles in reset, and
       until then the bit is undefined. The request and transmit ports keep working, and
       responses pause until the lanes lock again.
     - The lanes lock again within two marker intervals plus about 40 frames. Frames lost
       meanwhile come back through a NAK or a timeout and the device's replay, so no command
       is lost while the link is enabled. While draining, a reset of at most 12 marker
       intervals loses none, and a longer one can declare the link dead (interface,
       Registers).
   * - ``ring_rst_n``
     - The ring node clears, an access in progress is dropped without a response, and
       ``ring_out_valid`` is 0. The core registers keep their values.
     - The node takes a ring byte in the first cycle after the release. A packet that the
       reset cut short is dropped by the next node (see Register ring).

With ``test_mode`` at 1, every functional reset comes straight from its pin and the
synchronizers are bypassed.

Register ring
-------------

Each copy is one node of the register ring, with its ring input and output pins both on its
west edge. The chip chooses the order of the nodes. A node takes a request whose hop count is 0
and answers it in place. It forwards any other request with the hop count decreased by one,
and forwards every response unchanged. The node that stands k places after the master,
counting from 0, is therefore addressed with hop count k, and the register map of the chip
must follow the order of the ring. A packet is seven bytes, and the formats, commands and
status codes are in the interface document (SMR interface, section Register ring).

A node stores a whole packet before it sends it on. It sends byte 0 of a forwarded packet 4
cycles after it takes byte 6, and byte 0 of its own response at most 12 cycles after, while
``core_clk`` runs. On a ring of N nodes the response's last byte reaches the master at most
10 N + 8 ``ring_clk`` cycles after the request's last byte. The ring master must keep to these
rules:

- At most one access is outstanding at a time.
- At most 7 invalid cycles separate two bytes of one packet. Sixteen or more invalid cycles in
  a row end any packet, and a node drops the partial packet that it holds at that point.
- The response timeout is at least 10 N + 32 cycles from the request's last byte, so that
  every node has dropped its partial packet before the next request reaches it. A ring of the
  four copies alone needs at least 72 cycles.
- An access stays outstanding until its response arrives or its timeout expires, even when the
  master knows that a reset has dropped it. A write that timed out may or may not have been
  done.
- The master frames the bytes that it receives by the same 16-cycle rule.

These rules let each node be reset alone. A node reset while a packet passes through it cuts
the packet short, a node whose reset ends while a packet arrives sees only its tail, and in
both cases the access gets no response. A core reset alone leaves the node working, and an
access to it is answered with status 1, with nothing read or written.

Release 1.2 added one register, ``RESP_TIMEOUTS`` at 0x17, and changed what ``SEQ_ERRORS`` at
0x11 counts. Release 2.0 keeps the register map of 1.2 exactly, in both grades. Software sees
this:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - access
     - release 1.1
     - releases 1.2 and 2.0
   * - read of 0x17
     - status 2 (no register), data 0
     - status 0, the count of response timeouts
   * - write to 0x17
     - status 2, ignored
     - status 0, clears the count
   * - ``SEQ_ERRORS`` after a response timeout
     - one more
     - unchanged
   * - ``SEQ_ERRORS`` after a late echo or an unknown type or code
     - one more
     - one more

A driver written for 1.1 that adds ``SEQ_ERRORS`` up as its link-error figure now sees only
frame errors there, and should read ``RESP_TIMEOUTS`` as well where it wants the old sum. A
driver can tell 1.1 from the later releases by a read of 0x17, which returns status 2 on 1.1
only. Nothing in the register map tells 1.2 from 2.0 or one grade from the other. A rising
``RESP_TIMEOUTS`` with a quiet ``SEQ_ERRORS`` and ``CRC_ERRORS`` points at a slow or stalled
device, and rising frame-error counters at the lanes.

Power
-----

The block has one supply domain, VDD and VSS, which feeds the standard cells and the SRAM
macros alike. The supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. The grid runs from
the M1 and M2 row rails through straps on M5, M6 and M7 to a mesh on M8 and M9 that carries no
signals. On both top layers VDD and VSS straps alternate, each 1.6 um wide, with each rail at a
5.4 um pitch. M8 runs horizontally (16 VDD and 17 VSS straps). M9 runs vertically from
y = 2.151 to 92.349 um, with 33 VDD straps from x = 5.96 um and 34 VSS straps from x = 3.36 um
(left edges). The straps of both layers are the abstract's VDD and VSS pins and the only way
into the block's supply, so the chip's bumps or its own M8 or M9 straps must land on them. In
a trial top (run record Top-level trial of the hand-off views) the grid generator stopped the
top's M8 and M9 straps at the block's outline and left the block unpowered. The straps were
then joined across the block by script, at the block's own width and pitch, and the grid
check connected both rails.

The block's drop was analysed with assumed bumps, and the same feed points serve the floorplan
drop run and both grades' sign-off (``signoff/smr_power.toml``, written by
``scripts/power_sources.py``). Each rail has a 16 um square pad on M9 every 50 um. The pads are
fed at points 2 um apart along every M9 strap of their rail under the pad. In the block's own
coordinates the pads are centred as follows:

- VDD at x = 25, 75, 125 and 175 um and y = 25 and 75 um, eight pads with 216 feed points.
- VSS at x = 0, 50, 100 and 150 um and y = 0, 50 and 100 um, twelve pads with 117 feed points.
  The pads on the die edge lie partly outside it.

The drop figures hold only for a copy in R0 with the chip's bumps at these places relative to
its lower-left corner. A mirrored copy, or one placed off this grid, needs a new drop analysis
with the chip's own bumps.

The drop is static, from the bump pads down to the cells, with ideal supplies at the feed
points. The chip's own drop from its supply to those bumps adds to it. The specification gives
the block's share, 3% per rail, so the chip's budget for the drop up to the bumps is its total
budget less that share.

Power is computed at TT (0.70 V, 25 C) on the final netlist with its extracted parasitics, at
the grade's own clocks. The activity comes from the testbench's ``workload`` run, sustained
traffic at line rate with uniform banks (752 commands per 1000 cycles in both grades),
simulated without cell delays, so glitch power is not counted. The macros draw their typical
Liberty power at that activity, and sign-off adds the power assumed for each macro (see Speed
grades), 40.8 mW in all in the faster grade and 34 mW in the standard grade. The drop analysis
uses the same power.

.. list-table:: Power and drop of run candidate-2.0, TT, ``workload`` run
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1,250 MHz grade
     - standard grade
   * - total power
     - 127.0 mW
     - 107.6 mW
   * - macros, typical Liberty power plus the assumed power
     - 113.7 mW (72.9 plus 40.8)
     - 96.3 mW (62.3 plus 34.0)
   * - sequential cells
     - 6.3 mW
     - 5.4 mW
   * - combinational cells
     - 3.9 mW
     - 3.3 mW
   * - clock tree
     - 3.1 mW
     - 2.6 mW
   * - leakage, within the figures above
     - 1.8 mW
     - 1.8 mW
   * - standard cells, the total less the macros
     - 13.3 mW (budget 13.5 mW)
     - 11.3 mW
   * - length and energy of the ``workload`` run
     - 29,651 ns, 3,767 nJ
     - 34,325 ns, 3,692 nJ
   * - static drop, VDD, worst (limit 3%)
     - 2.44% (17.1 mV)
     - 2.07% (14.5 mV)
   * - static drop, VSS, worst (limit 3%)
     - 2.06% (14.4 mV)
     - 1.75% (12.2 mV)

The worst drop of both rails and both grades is at the lane 2 buffer
(``u_lane2.u_buffer.u_mem``).

The macros' typical Liberty power is their figure in the power report less the assumed power.
Power was not measured at SS or FF, and the hand-off timing models carry no power tables.

Port budgets
------------

A port budget is the time the chip's logic may use outside the block. The block's constraints
set it as an input or output delay, with a minimum of 0 everywhere, and each grade's budgets are
given in Speed grades. Every budget except that of ``rx_data`` counts from the mean arrival of
the port's clock at the block's registers. The receive data counts from the ``rx_clkN`` edge at
its pin, because the PHY sends each lane's data together with its recovered clock.

.. list-table:: Budgets in func
   :header-rows: 1
   :widths: 14 36 14 18 18

   * - interface
     - ports
     - clock
     - budget
     - counted from
   * - south, receive
     - ``rx_data0`` to ``rx_data3``
     - ``rx_clkN``
     - receive input
     - the ``rx_clkN`` pin
   * - south, transmit
     - ``tx_data``, ``tx_valid``
     - ``core_clk``
     - transmit output
     - mean arrival
   * - north, inputs
     - ``req_valid``, ``req_op``, ``req_tag``, ``req_addr``, ``req_data``, ``resp_ready``
     - ``core_clk``
     - north input
     - mean arrival
   * - north, outputs
     - ``req_ready``, ``resp_valid``, ``resp_tag``, ``resp_status``, ``resp_data``
     - ``core_clk``
     - north output
     - mean arrival
   * - west
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - ring, in and out
     - mean arrival
   * - east, scan
     - ``scan_in[N]``, ``scan_out[N]``
     - clock of chain N
     - north input, north output
     - mean arrival
   * - east, test
     - ``test_mode``, ``scan_en`` (held at 0 in func)
     - ``core_clk``
     - north input
     - mean arrival
   * - resets
     - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``
     - own domain
     - north input
     - mean arrival
   * - resets
     - ``ring_rst_n``
     - ``ring_clk``
     - ring
     - mean arrival

For example, at SS the ``core_clk`` registers see an edge 218.2 ps after it reaches the pin, on
average. In the 1,250 MHz grade a request input may then reach its pin up to 325 ps after that,
or 543.2 ps after the edge at the pin (598.2 ps in the standard grade). At FF, the fastest
corner for hold, the mean arrival is 129.2 ps, and the input must not change before that time.
For the packet processor and the block to clock their registers on the same edge, the chip's
tree must reach the block's ``core_clk`` pin earlier than the packet processor's registers, by
the block's insertion. The Liberty models hold the block's trees in their arcs, so a top timed
with them sees this directly.

The receive data must reach its pin within its budget after the ``rx_clkN`` edge reaches the
``rx_clkN`` pin, and must not change before that edge. The PHY must therefore match the delays
of each lane's clock and data up to the block's pins.

A reset pin's path is bounded by a maximum delay from the pin that ignores clock latency. The
bound is the budget plus 600 ps inside the block. For ``core_rst_n`` and the lane resets it is
925 ps in the 1,250 MHz grade and 980 ps in the standard grade, and for ``ring_rst_n`` it is
2,600 ps in both. The path has no hold requirement, because the
release is synchronized.

In scan shift every port has 3,000 ps in and out against the mean arrival of its domain's
clock, on the 10 ns tester clock, in both grades. In both modes the block's own constraints
drive every input by a ``BUFx2_ASAP7_75t_L`` and load every output with 5 fF. The hand-off
constraints leave those out, since the chip has its real drivers and loads.

.. list-table:: Worst slacks of run candidate-2.0, in ps (SS / TT / FF)
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - 1,250 MHz grade
     - standard grade
   * - setup, func
     - +63.3 / +176.7 / +238.7
     - +119.5 / +262.7 / +324.7
   * - hold, func
     - +29.0 / +18.5 / +10.0
     - the same
   * - output setup, func
     - +152.1 / +222.7 / +257.3
     - +228.1 / +293.7 / +328.3
   * - output hold, func
     - +80.5 / +46.3 / +27.5
     - the same
   * - reset recovery, func
     - +213.6 / +318.6 / +381.3
     - the same
   * - setup, shift
     - +380.8 / +455.4 / +495.8
     - the same
   * - hold, shift
     - +29.0 / +18.5 / +10.0
     - the same

The release targets are at least +24 ps of setup at SS in the 1,250 MHz grade, +47 ps in the
standard grade and +8 ps of hold in both. Hold depends on neither the periods nor the maximum
budgets, so it is the same in both grades, and so is every shift figure. Reset recovery is the
same as well, because each reset pin's bound leaves 600 ps inside the block in both grades. The
worst setup path at SS runs from ``resp_ready`` to the clock gate of the response queue in the
faster grade and from ``core_rst_n`` to the test bypass of its synchronizer in the standard
grade.

Scan and test
-------------

The block has full scan. Every flop except the first two of each of the six reset
synchronizers and the 42 spare flops is a scan flop, which makes 4,528 of the 4,582 flops.
They are stitched into 16 chains, and each chain stays within one domain. Chain N runs from
``scan_in[N]`` to ``scan_out[N]``. The spare flops stay off the chains because their inputs
are tied until a metal-only change puts one to use (see Spare cells).

.. list-table:: Scan chains of run candidate-2.0
   :header-rows: 1
   :widths: 28 22 16 34

   * - chains
     - clock
     - flops each
     - ``scan_out`` gives the pattern
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 102
     - as shifted in
   * - 4
     - ``ring_clk``
     - 95
     - inverted
   * - 5
     - ``core_clk``
     - 365
     - inverted
   * - 6 to 15
     - ``core_clk``
     - 366
     - as shifted in

A full load takes 366 shift cycles, which is 3.66 us at 100 MHz (381 cycles on 1.2). The
chains were stitched anew for this layout, so their lengths and polarities differ from those
of 1.2.

For shift the chip sets ``test_mode`` and ``scan_en`` to 1 and drives all six clock pins from
the tester clock. ``test_mode`` is static, and with it at 1 every functional reset comes from
its pin. ``scan_en`` also serves as the test enable of every clock gate. In func both pins must
be 0. ``scan_out`` toggles in func, because the last flop of each chain is a functional flop.

The shift simulation of run candidate-2.0 ran the final netlist with the six clock pins on one
100 MHz clock, every reset pin high and the data inputs low. All 16 chains gave a random
pattern back after exactly their traced length, with the polarity above, over 4,784 shift
cycles. That simulation has no delays, so the shift timing rests on sign-off's shift mode.

The shift timing models (Hand-off views) give the scan ports against the clock pin of each
chain's domain. The inputs must hold well after the edge at the pin, because the path from
``scan_in`` to the first flop of a chain is shorter than the clock tree, and ``scan_out``
follows the edge by the tree's insertion and its last flop.

.. list-table:: Scan ports in the shift models of run candidate-2.0, in ps after the clock edge at the pin
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``scan_in`` must not change before (worst port)
     - 131.6
     - 110.8
     - 100.2
   * - ``scan_out`` changes at the earliest
     - 266.6
     - 184.8
     - 137.1
   * - ``scan_out`` settles at the latest
     - 479.3
     - 346.0
     - 268.6

The figures are the worst hold slack of the ``scan_in`` ports and the earliest and latest
``scan_out`` arrivals in the model check of ``make handoff``, with each port at a delay of 0.
They hold for both grades. A ``scan_out`` pin that drives a ``scan_in`` pin of another copy on
the same tester clock therefore meets hold with at least 36.9 ps to spare (at FF), before the
chip's own skew between the two clock pins. The worst input is ``scan_in[9]`` at every corner.

The block is signed off in func and shift only. No capture mode was constrained or timed, and
no test patterns or fault coverage have been produced.

Spare cells
-----------

The layout holds 42 groups of spare cells for metal-only changes, 420 cells in all (2.0% of
the cells at placement). Every group contains the same cells, all RVT:

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 12 58

   * - cell
     - count
     - use
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     -
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     -
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - one of them gives the multiplexer its inverted select
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     -
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - the multiplexer, since the kit has no 2:1 multiplexer
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - the AND-OR
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     -
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a scan flop with an inverted output (QN) only
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds the group's inputs low

Each instance is named ``spare_NN_kind`` after its group ``NN``. Every input of a group is tied
low to the net ``spare_NN_low`` of the group's own tie cell, and every output is left open. The
flop's clock pin is on ``core_clk``, where the tree builder gave it a leaf like any other
register, so a change can use it at once. Its data, scan input and scan enable are tied low
like the other inputs, and it is on no scan chain.

The groups were spread by placement over the standard-cell rows so that every register lies
within 13.9 um of a group's centre (Euclidean, from the register's centre to the mean of the
group's cell centres). They are placed FIRM so that later stages keep them where their reach
was measured. The gates and tie cells are also marked don't-touch, so that repair and the
tree builder leave them alone. The flops are not, because the tree builder must connect them.
``make spares-check`` found every group complete, every spare input tied and every output
open in the final layout, where the 420 spare cells are 1.85% of the 22,736 other cells. The
farthest register (``u_framer.frame[111]``) lies 13.9 um from a group centre, against an aim of
25 um.

The hand-off view ``spares.csv`` maps the 462 cells of the groups, tie cells included. It gives
each cell's instance, cell, place (the lower-left corner in the block's coordinates, in um),
orientation and group.

A metal-only change uses the spare cells as follows. Each input that the change needs is
disconnected from its group's tie net and connected by metal to its new driver, and the
output is connected by metal to its loads. Inputs that the change does not need stay on the
tie net. Every base layer stays as it is. The sign-off of such a change must list a frozen
table against the released database, which keeps the cells, their places and the base
layers, with the ``spare_*`` cells as the only exception and the reason written beside it.

Only ``core_clk`` has spare flops. A change in a lane domain or the ring domain needs a spare
flop rewired to that clock, and such a flop hangs on no balanced leaf of its new tree, so its
clock arrival must be timed and its skew against that domain's registers accepted or mended
in the change.

Left to the chip
----------------

The interface and the specification do not cover these cases, and no test runs them. The
chip should keep the block out of them, as follows.

- A lane clock that stops, or a PHY that loses lock, while ``rx_rst_nN`` is high. The lane
  buffer then stops being written while the core keeps reading it. The PHY should hold
  ``rx_rst_nN`` low while its lane is not locked.
- A stopped ``core_clk`` while ``core_rst_n`` is high. The ring node then answers no access
  to this copy, and the ring master sees a timeout. The node's answer is bounded only while
  ``core_clk`` runs.
- Clocks other than a 50% duty cycle, or jitter beyond the uncertainties above.
- Clocks of one grade with the port budgets of the other. Each grade is signed off only with
  its own periods and budgets.
- Ring nodes that are not SMR copies. The timeout rule (at least 10 N + 32 cycles) counts N
  nodes that each store a whole packet and answer within 12 cycles, as an SMR node does. A
  slower node needs a longer timeout.

Estimates
---------

The kit's SRAM macros have abstract views with a typical corner only. Their timing serves SS
and FF with a 10% derate on the macro delays, and their power is the typical Liberty power.
These figures therefore are estimates:

- every slack of a path through an SRAM, such as the worst register path into or out of one at
  SS in the 1,250 MHz grade, +87.4 ps into replay bank 3 (the worst setup slack of the block,
  +63.3 ps at SS, runs from ``resp_ready`` to the response queue's clock gate and meets no
  SRAM)
- the arcs of the hand-off timing models that pass through an SRAM, at SS and FF
- the macros' power, of which 72.9 mW (62.3 mW in the standard grade) comes from their
  typical view and 40.8 mW (34.0 mW) is assumed, and with it the totals and the static drop
  that rest on them

The GDS, DRC and LVS see the SRAMs as black boxes, with their LEF pins only, because the kit has
no layout for them.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database into ``build/smr/handoff/``:
the GDS, the routed netlist with and without its physical-only cells, the abstract
(``smr.lef``), a Liberty model in func and one in shift and SPEF at SS, TT and FF, the spare
map (``spares.csv``), and the func and shift constraints for each corner and grade. It reads
each view back into the program that consumes it. The hand-off document (Hand-off views)
describes each view and its checks. For the chip, the main points are these:

- The constraints of the 1,250 MHz grade are ``smr_func_ss.sdc`` to ``smr_shift_ff.sdc``,
  and those of the standard grade carry the grade in their name (``smr_func_ss_standard.sdc``
  to ``smr_shift_ff_standard.sdc``). Inside a file the grade shows only in its clock periods
  (``core_clk`` at 800 or 941 ps), so a file copied out of the folder should keep its name.
- The constraints are plain SDC, one file for each mode, corner and grade, because the
  register that the port budgets count from is chosen at each corner. They name that
  register's clock pin and need no other file.
- The Liberty models serve both grades. They hold the 5% on-chip variation in their setup and
  hold checks but not in their clock-to-output arcs, so the chip must derate the model's cell
  delays by 5%, as it does its own cells.
- The kit has one set of RC rules, so the SS and FF SPEF files hold the same parasitics.
- The shift models serve the chip's scan paths through ``scan_in`` and ``scan_out``. Their
  clock-to-output arcs need the same 5% derate as the func models'.
- The reset pins' bounds cannot be written into Liberty, so the chip's constraints must carry
  them (see Port budgets).
- The three SRAM cells are empty in ``smr.gds``, and the stream-out of the chip must fill them.

In run candidate-2.0 every read-back check of ``make handoff`` passed. Each Liberty model has
513 ports and 1,028 timing arc sets (1,034 in shift), each SPEF holds 23,843 nets (98.5% of the
netlist's 24,202, the others drive no load), and each of the twelve constraint files times the
same 1,038 clock and port slacks as its source. Compared with flat timing at the 1,250 MHz
grade's constraints, the func models agree within 0.44 ps over 1,868 arcs and the shift models
within 0.48 ps over 128 arcs, at every corner.

A trial top (run record Top-level trial of the hand-off views) placed, routed and powered one
copy from the views of run candidate-2.0 with no router marker, and timed it from the models
within 0.76 ps of flat timing across the hierarchy at SS (``resp_data[1]`` setup) and 0.53 ps
at FF over all 467 data ports. The trial ran at one grade only. A merged top GDS with DRC and
LVS across the boundary, IR drop at the top and shift timing at the top were not tried.

The Gray-bus table of run candidate-2.0 stands with the base at commit 6fa8405. All eight buses
met their bounds at SS and FF, the worst at 155.5 ps with a spread of 33.8 ps (``write_gray1``
at SS). The table in today's hand-off is the derivative's (Release 3.0.2).

What changed since 1.2
----------------------

Release 1.2 was an ECO on the layout of 1.1. Release 2.0 replaces both with a new layout of the
same function, and the chip sees these differences:

- A new layout, built for the 1,250 MHz grade and signed off against both grades, in the same
  outline. Every figure of the layout (slacks, clock arrivals, power, drop, the timing models
  and parasitics) is new, and 1.2's views must not be mixed with 2.0's.
- The 1,250 MHz grade, with its own periods, port budgets and hand-off constraints (see Speed
  grades). The standard grade keeps the budgets of 1.1 and 1.2.
- Hold delay at the receive inputs. Each receive bit passes two ``HB4xp67`` delay cells in
  front of its capture register, placed before the general hold repair, where the repair
  alone had put about six buffers a bit. The receive budgets count from the ``rx_clkN`` pin
  as before.
- Spare cells for metal-only changes, with their map as a new hand-off view (see Spare
  cells).
- The SRAM clock leads are given to placement and its timing as clock latency, so the paths
  into and out of the macros are placed as the tree will clock them. All 14 macros now end
  near the aimed lead (see Clocks), where in 1.2 two of them led by only 9 and 18 ps.
- The design's response-latency check now counts from the lane-buffer read of each frame
  through every receive stage. It adds registers that nothing in the logic reads, so it has no
  effect on the ports or the netlist.
- The hand-off constraints name, for each clock and corner, the register that lies nearest the
  mean clock arrival on the routed wires, within 0.8 ps of the one that sign-off names. The
  files are written after the corner's parasitics are read; written before, as a first 2.0
  hand-off was, they counted the ``core_clk`` budgets from a register 11.2 ps before the mean
  at SS (hand-off views, section Constraints).
- The pins, their order, the function and the register map are those of 1.2.

Tall derivative (release 3.0)
-----------------------------

Release 3.0 is a new layout of the 2.1 function for a chip that stands four SMR blocks in a
column beside its PHY on the west die edge, with the packet processor east of the column.
``CTRL.counters_hold`` is ordinary logic of the RTL of record, so the register map is 2.1's.
The die is 94.50 um wide and 184.95 um tall, with the base's area of 17,478 um2, and the
specification derives its floorplan, power grid and scan ends (SMR serial memory requester,
section Floorplan and power, Tall derivative). It is signed off at both grades by the
configurations ``smr-tall`` (standard grade) and ``smr-tall-1250``, whose limits are the
base's. Port names, budgets, drivers and loads, the clocks and their periods, the resets, the
ring protocol and the layers are those of the sections above. Unless the text names another
run, the figures of this section come from run ``release-3.0``.

Column placement
~~~~~~~~~~~~~~~~

The four blocks stand in R0, one above the other, with their west edges on one line facing the
PHY and their east edges facing the packet processor. The north edge of each block abuts the
south edge of the block above, so the blocks repeat every 184.95 um. We number them from the
north, block 0 at the top. The ``ring_out`` and ``scan_out`` pins of block k meet the
``ring_in`` and ``scan_in`` pins of block k+1 across the abutted edge, at the same x on M5,
with no wire or cell between. No other pin stands on the north or south edge, so the chip
routes only to block 0's north pins, block 3's south pins and the west and east edges of all
four.

The rows of the four blocks line up, since 184.95 um is 685 rows of 0.27 um. The routing
pitches (36, 48 and 64 nm) do not divide 184.95 um, however. With block 0's origin on the
0.576 um grid of Outline and pins, the origins of blocks 1 to 3 lie 0.054, 0.108 and 0.162 um
off it, and their west and east M4 pins lie 6, 12 and 18 nm off the chip's M4 tracks. In the
base's access check an instance placed off that grid lost access to all of its M4 pins. In the
trial top of the four abutted blocks (run ``top-trial-3``, with block 3 on the grid and blocks
0 to 2 off it), one set of M4 tracks for the whole die left 1,389 west and east pins of the
three blocks off the grid with no access, and the router reached every pin once each block had
M4 tracks of its own. The chip must therefore lay its horizontal routing tracks over each block
that stands off the grid to match that block's own.

Pins
~~~~

Every signal pin moves from the base, and the base's pin order no longer applies. The
interface gives the order of the derivative's pins along each edge (SMR interface, section Pin
order). ``make pin-order`` compares the routed layout and the hand-off file
``doc/handoff/pin_order.csv`` with that order, and ``make lef-pins`` compares the abstract
with it. Each pin stands on a track of its layer, clear of any macro at its edge.

.. list-table:: Pins of the tall derivative
   :header-rows: 1
   :widths: 8 8 8 76

   * - edge
     - layer
     - pins
     - groups, south to north or west to east
   * - west
     - M4
     - 266
     - lanes 0 to 3 in the PHY's order, each in its 45.16 um slice, with ``tx_valid`` and
       ``core_clk`` at mid-height between lanes 1 and 2
   * - east
     - M4
     - 197
     - in the 46 um between the queue pairs: the response port, the five shared inputs
       (``core_rst_n``, ``test_mode``, ``scan_en``, ``ring_clk``, ``ring_rst_n``), the request
       port
   * - north
     - M5
     - 25
     - ``scan_in[15:0]``, ``ring_in_valid``, ``ring_in_data[7:0]``
   * - south
     - M5
     - 25
     - ``scan_out[15:0]``, ``ring_out_valid``, ``ring_out_data[7:0]``, each at its partner's x

``core_clk`` enters on the west edge because it still launches ``tx_data`` and ``tx_valid``
into the PHY gearbox. The request and response ports on the east edge run on the same clock,
so the chip's ``core_clk`` tree must reach the block's west pin, the gearbox and the packet
processor's pipelines as one clock, as before. Each ``rx_clkN`` stands in the middle of its
lane's receive bits, with ``rx_rst_nN`` beside it. The shared inputs reach every block on its
own east pins, so the chip drives ``ring_clk``, the resets and the test pins of all four
blocks itself, and its ``ring_clk`` tree must balance the four pins.

Ring and scan down the column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring enters block 0 and leaves block 3. If block 0 is the first node after the master,
block k is addressed with hop count k (see Register ring). A ring hop has no wire of its own,
and each block bounds its ring ports against its own clock with a minimum delay of 0. Any
``ring_clk`` skew between two blocks therefore comes straight off the hold margin of the hop,
and the chip must keep that skew within the figure below. Setup across a hop keeps the slack
of both blocks at their ring ports, because the output budget of one and the input budget of
the next (2,000 ps each) make up the 4.0 ns period.

Chain N of block k feeds chain N of block k+1, so the column forms 16 chains of four segments,
loaded at block 0's ``scan_in`` and read at block 3's ``scan_out``. In shift the chip drives
all six clock pins of every block from the tester clock, as for the base, but through its own
distribution, so neighbouring blocks shift on clocks from different pins. A lockup latch on
the clock of the chain's last flop therefore stands ahead of each ``scan_out``, followed by an
AND with ``scan_en`` and a port buffer. The latch holds the last bit until half a shift cycle
after the rising edge, and the next block takes it on its own rising edge. Unlike the base,
``scan_out`` is low in func.

.. list-table:: Hops between abutted blocks
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ring, ``ring_out`` to ``ring_in``
     - scan, ``scan_out`` to ``scan_in``
   * - clock skew allowed between two blocks, capturing block late
     - 109.6 ps
     - 5.09 ns
   * - clock skew allowed, capturing block early
     - 3.42 ns
     - 4.38 ns
   * - worst hold slack of a hop at FF with 80 ps of skew
     - +28.4 ps
     - +5,016.1 ps
   * - worst setup slack of a hop at SS with 80 ps of skew
     - +3,342.1 ps
     - +4,294.9 ps

The hop figures come from the trial top of the four abutted blocks in run ``release-3.0``,
timed flat at SS and FF with every block's netlist and parasitics. A hop has no wire, so the
skew between two blocks' clock pins comes straight off the hop's hold when the capturing block
is late and off its setup when it is early. The ring's limit is the hold of ``ring_in_valid``
at FF, +108.4 ps at a measured skew of +1.2 ps. Without the lockup latches the scan hops would
allow about 110 ps of lag (an estimate from the latch's arrivals, not a timing run). The chip
must keep the ``ring_clk`` pins, and each chain's shift clock pins, of neighbouring blocks
within 80 ps of each other, the specification's skew within one domain. The slacks include
the 8 ps hold and the setup uncertainty.

.. list-table:: Scan chains of one block
   :header-rows: 1
   :widths: 28 22 16 34

   * - chains
     - clock
     - flops each
     - ``scan_out`` gives the pattern
   * - 0 to 3
     - ``rx_clk0`` to ``rx_clk3``
     - 102
     - as shifted in
   * - 4
     - ``ring_clk``
     - 95
     - inverted
   * - 5 to 15
     - ``core_clk``
     - 366
     - as shifted in

The polarities come from the scan trace of the routed layout. The latch adds no bit, so one
block loads in 366 shift cycles and the column in 1,464. Chain 4 inverts in every block, so
the column's chain 4 gives its pattern back as shifted in after four inversions. The hand-off
adds a DEF scan description of the 16 chains with their order, lengths and polarities
(Hand-off views).

Power
~~~~~

The grid is the base's (see Power) with a core ring in the margin and denser M6 and M7 over
the macros. M8 runs horizontally and M9 vertically, with VDD and VSS straps 1.6 um wide and
1.0 um apart, each rail at a 5.4 um pitch. The ring's wires on M8 and M9 are 0.6 um wide, with
VDD outside (0.36 to 0.96 um inside the die edge) and VSS inside (1.46 to 2.06 um). The M8
and M9 straps of each rail run out to that rail's ring. Across an abutted edge the VDD rings
of two blocks therefore stand 0.72 um apart, and the M9 straps of each rail stand at the same
x in both blocks. The straps and the ring are the only way into the block's supply. The chip
must join the blocks' rings or straps across each abutted edge, and land its bumps or its own
mesh on them. In the base's trial top the grid generator stopped the top's straps at the
block's outline, so those joins must be made by script.

The drop was analysed with the base's assumed bumps. Each rail has a 16 um pad on M9 every
50 um, with VSS pads at x = 0, 50 and 100 um and VDD pads 25 um further in both directions.
The blocks repeat every 184.95 um, so each sits at its own phase to that grid. With block 0's
lower edge on a VSS bump row, the VSS rows lie 0, 34.95, 19.90 and 4.85 um above the lower
edges of blocks 0 to 3. The drop was run at the floorplan stage at all four offsets and both
grades, and sign-off feeds each rail from the points of the offset where it drops most. The
worst drop of each rail at each offset and grade, as the floorplan estimate gives it (SS
Liberty, 20% activity, limit 3% per rail):

.. list-table:: Worst drop per rail at the floorplan (CI on commit 9db5283)
   :header-rows: 1

   * - offset
     - standard, VDD
     - standard, VSS
     - 1,250 MHz, VDD
     - 1,250 MHz, VSS
   * - 0.00 um
     - 1.99%
     - 2.14%
     - 2.02%
     - 2.32%
   * - 34.95 um
     - 2.00%
     - 2.12%
     - 2.03%
     - 2.38%
   * - 19.90 um
     - 2.10%
     - 2.04%
     - 2.15%
     - 2.08%
   * - 4.85 um
     - 2.03%
     - 2.10%
     - 2.07%
     - 2.27%

The worst is VSS at 34.95 um at the 1,250 MHz grade, and
sign-off is fed from that offset's points.

On the routed layout with those feed points, sign-off's drop check gave 1.98% at the
1,250 MHz grade and 1.67% at the standard grade.
The figures hold for a column in R0 whose block 0 has its lower edge on a VSS bump row and its
west edge on a VSS pad column. A column at another phase to the bump grid gives four other
offsets and needs its own drop runs.

What differs from the base
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the chip team, the derivative differs from releases 2.0 and 2.1 in these points:

- The outline is 94.50 by 184.95 um (width by height), the base's area on its side, and the
  layout is new. No figure of the base layout (slacks, clock arrivals, power, drop, timing
  models, parasitics, Gray-bus table, spare map) carries over.
- Every signal pin moves (Pins). The lanes and ``core_clk`` are on the west edge, the
  pipelines and the five shared inputs on the east edge, and the ring and scan pass north to
  south. Each port keeps its budget, although the tables above name the base's edges. The
  abstract is checked against the derivative's own pin order, not against the pins of 1.1.
- The ring and the scan chains pass through the column by abutment, with a lockup latch
  ahead of each ``scan_out``, and ``scan_out`` is low in func.
- The west and east pins of blocks 1 to 3 lie off the chip's routing tracks unless the chip
  offsets its tracks per block (Column placement).
- The supply has a ring in the margin, and the chip joins the rings or straps of neighbouring
  blocks across each abutted edge.
- The drop is analysed at the column's four bump offsets and both grades, not at one offset.
- The 43 spare groups are placed after the clock tree, and each spare flop's clock pin hangs
  on the leaf of the nearest register that no clock gate drives. The spare map stays a
  hand-off view.
- ``CTRL.counters_hold`` is ordinary logic. Nothing of 2.1's metal-only change (its spare
  cells, its chain 13 link, its layer list) applies.

Release 3.0.1
~~~~~~~~~~~~~

Release 3.0.1 replaces the layout of 3.0 with a new one of the same outline, pins, floorplan and
grid. Its RTL mends three faults, which change what the chip sees in these points
(specification, sections Receiving responses, Sending and replay and Disabling the link):

- A device NAK that names the frame after a replay's copies is ignored for 255 slots after the
  replay starts, so one damaged idle frame or one response timeout under load costs one device
  NAK and one replay, and line rate returns (747 commands per 1000 cycles at a marker interval
  of 128).
- A lane reset while draining no longer declares the link dead. Release 3.0.2 bounds how long
  it may last (below).
- A queued response is on the response port in the cycle after the one before it is taken,
  whenever ``resp_ready`` is 1.

Every SRAM input now holds 55 ps in the timing of the block (the derate of its typical-only
view on the check as well as on the delays), and the hold repair meets it.

Release 3.0.2
~~~~~~~~~~~~~

Release 3.0.2 replaces the layout of 3.0.1 with a new one of the same outline, pins, floorplan
and grid. Its RTL changes one rule (specification, Disabling the link). While draining, a
response-timer expiry counts toward a dead link with the receive lanes locked, or once 16 of
the block's markers have left since lock was lost, with a lane in reset or not. A lane reset of
at most 12 marker intervals while draining loses no command. A lane that the PHY keeps in
reset, with its clock running or stopped, declares the link dead within about 16 intervals and
four timeouts of the loss of lock, and every outstanding command is then answered with status
9. No figure of an earlier layout carries over. The figures of run ``release-3.0.2`` that the
chip uses are these:

- The clock arrivals from which every port budget counts, with each clock's insertion and skew
  at SS, TT and FF, stand in the hand-off table Clock arrivals, final layout. ``core_clk``'s
  reference register is reached at 214.3, 155.2 and 121.8 ps, and the lane clocks' at 93.5 to
  103.8 ps at SS.
- The Gray-bus table of the hand-off (Gray pointer buses, final layout) gives all eight buses
  within their bounds at SS and FF, the worst at 169.0 ps with a spread of 59.9 ps
  (``read_gray3`` at SS).
- Sign-off: setup +58.0 ps at the 1,250 MHz grade and +144.6 ps at the standard grade, hold
  +12.2 ps, cell area 3,666.5 um2, standard-cell power at the workload 13.728 and 11.647 mW,
  static drop 1.98% and 1.68%, port registers within 22.7 ps of the mean arrival.
- The hand-off adds a DEF scan description of the 16 chains, and the trial top is the column
  of four abutted blocks with the ring and scan passed through, timed flat.
