SMR integration notes
=====================

The SMR block is a flat hard macro in ASAP7, and the chip holds four copies of it, one for each
serial-attached counter and table memory. Each copy takes commands from a packet-processor
pipeline on its north edge, and its south edge faces the PHY with four transmit lanes and four
receive lanes. It joins the register ring on its west edge and has its core reset and test pins
on its east edge. These notes give what the chip needs to place, connect, clock, reset, power,
time and test one copy. The ports and registers are specified in the interface document (SMR
interface), and the specification (SMR serial memory requester) explains how the block works.

Release 1.1 is the signed-off layout. Release 1.2 adds one register (see Register ring) by an
ECO on that layout, which keeps every 1.1 cell and wire in place and adds 242 cells. Its
sign-off has one item open, an equivalence proof that the sign-off tool leaves undecided, so
release 1.2 is not signed off; the README says what stands in for it. At the ports the two
releases differ only in what the register ring returns.

Unless the text names another run, every figure here comes from the ECO layout of release 1.2
in run release-1.2, which is ``make signoff`` in a fresh clone of the release commit. That run
built 1.1 and signed it off again (SIGNOFF PASS in both modes at SS, TT and FF), then built the
ECO and ran its sign-off and every own check. Where a figure of 1.1 differs, it is given in
parentheses. The figures are kept in a few tables, which the next release run will replace.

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
found no access point for 58 pins (run release-1.0, whose abstract is the same file). A
mirrored copy moves its pins and its supply straps, and the drop figures below hold for R0
only.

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

The order of the pins within each group is given in the interface document (SMR interface,
section Pin order). The hand-off file ``doc/handoff/pin_order.csv`` lists every pin of the
routed layout with its edge, place in the order, layer, position and direction. ``make
pin-order`` compares both the layout and that file with the interface's table. The file was
written from run release-1.2, whose pins are those of release 1.0 and 1.1.

Clocks
------

.. list-table:: Clocks in func
   :header-rows: 1
   :widths: 14 24 30 14 18

   * - clock
     - pin
     - driven by
     - period
     - relation
   * - ``core_clk``
     - south, x = 92.700 um, between lanes 1 and 2
     - the chip's core clock, which also clocks the packet-processor pipelines and the PHY
       gearbox's transmit side
     - 941 ps (1.0625 GHz)
     - asynchronous to the other five
   * - ``rx_clk0`` to ``rx_clk3``
     - south, in the middle of lane N's receive pins (x = 32.652, 77.820, 106.908 and
       152.076 um)
     - the PHY, recovered from receive lane N
     - 1249.7 ps (800 MHz plus 200 ppm)
     - asynchronous to every other clock, the other lane clocks included
   * - ``ring_clk``
     - west, y = 49.788 um
     - the chip's register ring
     - 4.0 ns (250 MHz)
     - asynchronous to the other five

``core_clk`` enters on the south edge because it launches ``tx_data`` and ``tx_valid`` into the
PHY gearbox. The north ports run on the same clock, so the packet processor, the gearbox and
the block must all see one ``core_clk``. The lane clocks are constrained at the fast end of
their 200 ppm tolerance. The lane buffers are read at the rate they are written, so they need
no slip at either end (specification, Lane buffers). Every clock is constrained with a 50%
duty cycle.

The block is signed off with a setup uncertainty of 28 ps on ``core_clk`` and the lane clocks
and 100 ps on ``ring_clk``, and a hold uncertainty of 8 ps on every clock. These figures are
the block's allowance for clock jitter, so the clock sources on the chip must stay within them.

No path between two of these clocks is timed. Every signal port is either synchronous to one
clock or the asynchronous reset of one domain (SMR interface, Ports), and ``test_mode`` and
``scan_en`` are static in func. Every crossing inside
the block passes a two-flop synchronizer or a held-data handshake, and the block's own
constraints bound it. The chip can therefore declare the six clocks asynchronous to each other
in func without any exception for the block.

In scan shift, all six clock pins must be driven from the 100 MHz tester clock (10 ns). The
shift constraints give the six clocks one waveform at the pins and time them together. Every
scan chain stays within one domain, so no shift path crosses between two of the pins and the
chains need no lockup latch.

The block's clock trees reach its registers some time after the pin. Port budgets count from
the mean of those arrivals (see Port budgets), so the chip needs these figures.

.. list-table:: Clock figures of run release-1.2, in ps (SS / TT / FF)
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - mean arrival at the registers
     - latest insertion (limit 350)
     - skew (limit 80)
   * - ``core_clk``
     - 214.1 / 155.7 / 122.5 (1.1: 213.9 / 155.5 / 122.3)
     - 245.4 / 183.4 / 148.8 (1.1: 245.3 / 183.3 / 148.7)
     - 63.4 / 52.0 / 46.4 (1.1: 63.5 / 52.2 / 46.6)
   * - ``rx_clk0``
     - 103.1 / 74.1 / 57.9
     - 128.7 / 90.9 / 73.7
     - 60.1 / 42.2 / 36.5
   * - ``rx_clk1``
     - 96.3 / 69.3 / 54.0
     - 123.0 / 87.1 / 66.7
     - 57.1 / 41.1 / 31.9
   * - ``rx_clk2``
     - 100.7 / 72.2 / 56.1
     - 127.5 / 90.0 / 68.6
     - 59.3 / 42.5 / 32.8
   * - ``rx_clk3``
     - 107.8 / 77.7 / 60.7 (1.1: 107.6 / 77.6 / 60.7)
     - 134.3 / 94.3 / 71.8 (1.1: 134.1 / 94.2 / 71.7)
     - 62.9 / 44.1 / 33.6
   * - ``ring_clk``
     - 122.0 / 94.4 / 78.4
     - 131.2 / 101.6 / 84.3
     - 1.3 / 1.3 / 1.3

The mean arrivals come from the sign-off report, and insertion and skew come from ``make
measure`` on the same layout. The SRAM clock pins are among the sinks (18 on ``core_clk`` and
one on each lane clock). The SRAMs are clocked ahead of the mean of their domain's registers,
which saves hold buffers at their inputs (specification, Clocks and test). Twelve of the 14
macros lead by 39 to 50 ps at SS (14 to 30 ps at FF) and the other two by 9 and 18 ps at SS.
An SRAM clock pin is the earliest sink of every clock but ``ring_clk``, so the skew over all
sinks is wider than among the registers alone. Each lane clock is a two-level
tree built by script, with the capture registers on their own buffer beside the receive pins,
and its latest sink at SS is a ``beat0_word`` register. At SS the port registers of
``core_clk`` lie within 13.6 ps of the mean, against the sign-off bound of 47.05 ps, and
those of the lane clocks within 16.4 ps, against 62.485 ps.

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
       its deskew search, and ``STATUS`` shows the lane in reset. The request and transmit
       ports keep working, and responses pause until the lanes lock again.
     - The lanes lock again within two marker intervals plus about 40 frames. Frames lost
       meanwhile come back through a NAK or a timeout and the device's replay, so no command
       is lost.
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

Release 1.2 adds one register, ``RESP_TIMEOUTS`` at 0x17, and changes what ``SEQ_ERRORS`` at 0x11
counts. Nothing else in the register map, the ports or the timing changes. Software sees this:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - access
     - release 1.1
     - release 1.2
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
driver can tell the releases apart by a read of 0x17, which returns status 2 on 1.1 only. A
rising ``RESP_TIMEOUTS`` with a quiet ``SEQ_ERRORS`` and ``CRC_ERRORS`` points at a slow or
stalled device, and rising frame-error counters at the lanes.

Power
-----

The block has one supply domain, VDD and VSS, which feeds the standard cells and the SRAM
macros alike. The supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. The grid runs from
the M1 and M2 row rails through straps on M5, M6 and M7 to a mesh on M8 and M9 that carries no
signals. On both top layers VDD and VSS straps alternate, each 1.6 um wide, with each rail at a
5.4 um pitch. M8 runs horizontally (16 VDD and 17 VSS straps). M9
runs vertically from y = 2.151 to 92.349 um, with 33 VDD straps from x = 5.96 um and 34 VSS
straps from x = 3.36 um (left edges). The straps of both layers are the abstract's VDD and
VSS pins and the only way into the block's supply, so the chip's bumps or its own M8 or M9
straps must land on them. In a trial top (runs/top_trial.rst) the grid generator stopped the
top's M8 and M9 straps at the block's outline and left the block unpowered. The straps were
then joined across the block by script, at the block's own width and pitch, and the grid
check connected both rails.

The block's drop was analysed with assumed bumps, and the same feed points serve the floorplan
drop run and sign-off (``signoff/smr_power.toml``, written by ``scripts/power_sources.py``).
Each rail has a 16 um square pad on M9 every 50 um. The pads are fed at points 2 um apart along
every M9 strap of their rail under the pad. In the block's own coordinates the pads are centred
as follows:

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

Power is computed at TT (0.70 V, 25 C) on the final netlist with its extracted parasitics. The
activity comes from the testbench's ``workload`` run, sustained traffic at line rate with
uniform banks (752 commands per 1000 cycles), simulated without cell delays, so glitch power
is not counted. The macros draw their typical Liberty power at that activity, and sign-off adds
the power that the specification assumes for each macro (3 mW per 256x64 RAM and 2 mW per
128x64 or 64x64 register file, 34 mW in all). The drop analysis uses the same power.

.. list-table:: Power and drop of run release-1.2
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - total power, TT, ``workload`` run
     - 107.3 mW
   * - macros: 62.3 mW of typical Liberty power plus the assumed 34.0 mW
     - 96.3 mW
   * - sequential cells
     - 5.2 mW
   * - combinational cells
     - 3.4 mW
   * - clock tree
     - 2.4 mW
   * - leakage, within the figures above
     - 1.8 mW
   * - length and energy of the ``workload`` run
     - 34,338 ns, 3,685 nJ (1.1 bench: 33,989 ns, 3,648 nJ)
   * - static drop, VDD, worst (limit 3%)
     - 2.07% (14.5 mV), at the lane 2 buffer ``u_lane2.u_buffer.u_mem``
   * - static drop, VSS, worst (limit 3%)
     - 1.75% (12.2 mV), at the same macro

The macros' 62.3 mW is the sum of their rows in the power report's instance table. Power was
not measured at SS or FF, and the hand-off timing models carry no power tables.

Port budgets
------------

A port budget is the time the chip's logic may use outside the block. The block's
constraints set it as an input or output delay, with a minimum of 0 everywhere. Every budget
except that of ``rx_data`` counts from the mean arrival of the port's clock at the block's
registers. The receive data counts from the ``rx_clkN`` edge at its pin, because the PHY sends
each lane's data together with its recovered clock.

.. list-table:: Budgets in func, in ps
   :header-rows: 1
   :widths: 14 36 14 9 9 18

   * - interface
     - ports
     - clock
     - input
     - output
     - counted from
   * - south, receive
     - ``rx_data0`` to ``rx_data3``
     - ``rx_clkN``
     - 500
     -
     - the ``rx_clkN`` pin
   * - south, transmit
     - ``tx_data``, ``tx_valid``
     - ``core_clk``
     -
     - 470
     - mean arrival
   * - north, inputs
     - ``req_valid``, ``req_op``, ``req_tag``, ``req_addr``, ``req_data``, ``resp_ready``
     - ``core_clk``
     - 380
     -
     - mean arrival
   * - north, outputs
     - ``req_ready``, ``resp_valid``, ``resp_tag``, ``resp_status``, ``resp_data``
     - ``core_clk``
     -
     - 425
     - mean arrival
   * - west
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2000
     - 2000
     - mean arrival
   * - east, scan
     - ``scan_in[N]``, ``scan_out[N]``
     - clock of chain N
     - 380
     - 425
     - mean arrival
   * - east, test
     - ``test_mode``, ``scan_en`` (held at 0 in func)
     - ``core_clk``
     - 380
     -
     - mean arrival
   * - resets
     - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``
     - own domain
     - 380
     -
     - mean arrival
   * - resets
     - ``ring_rst_n``
     - ``ring_clk``
     - 2000
     -
     - mean arrival

For example, at SS the ``core_clk`` registers see an edge 213.9 ps after it reaches the pin, on
average. A request input may then reach its pin up to 380 ps after that, or 593.9 ps after the
edge at the pin. At FF, the fastest corner for hold, the mean arrival is 122.3 ps,
and the input must not change before that time. For the packet processor and the block to
clock their registers on the same edge, the chip's tree must reach the block's ``core_clk``
pin earlier than the packet processor's registers, by the block's insertion. The Liberty models
hold the block's trees in their arcs, so a top timed with them sees this directly.

The receive data must reach its pin within 500 ps after the ``rx_clkN`` edge reaches the
``rx_clkN`` pin, and must not change before that edge. The PHY must therefore match the delays
of each lane's clock and data up to the block's pins.

A reset pin's path is bounded by a maximum delay from the pin that ignores clock latency. The
bound is 980 ps for ``core_rst_n`` and the lane resets and 2,600 ps for ``ring_rst_n``, which
is the budget plus 600 ps inside the block. The path has no hold requirement, because the release
is synchronized.

In scan shift every port has 3,000 ps in and out against the mean arrival of its domain's
clock, on the 10 ns tester clock. In both modes the block's own constraints drive every input by a
``BUFx2_ASAP7_75t_L`` and load every output with 5 fF. The hand-off constraints leave those
out, since the chip has its real drivers and loads.

.. list-table:: Worst slacks of run release-1.2, in ps (SS / TT / FF)
   :header-rows: 1
   :widths: 40 60

   * - check
     - slack
   * - setup, func
     - +96.2 / +257.1 / +311.4 (1.1: +133.2 / +255.6 / +310.9)
   * - hold, func
     - +22.7 / +16.8 / +12.7
   * - output setup, func
     - +192.7 / +281.3 / +330.9 (1.1: +191.9 / +282.7 / +331.2)
   * - output hold, func
     - +122.7 / +75.5 / +50.1 (1.1: +121.9 / +77.0 / +50.6)
   * - reset recovery, func
     - +249.8 / +348.6 / +405.1 (1.1: +250.8 / +347.3 / +404.8)
   * - setup, shift
     - +337.8 / +429.3 / +478.0
   * - hold, shift
     - +22.7 / +16.8 / +12.7

Scan and test
-------------

The block has full scan. Every flop except the first two of each of the six reset
synchronizers is a scan flop, which makes 4,528 of the 4,540 registers (1.1: 4,511 of 4,523). They are stitched into
16 chains, and each chain stays within one domain. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``.

.. list-table:: Scan chains of run release-1.2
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
   * - 5, 6, 8, 9, 11, 14
     - ``core_clk``
     - 364
     - as shifted in
   * - 7, 10, 13, 15
     - ``core_clk``
     - 365
     - inverted
   * - 12
     - ``core_clk``
     - 381 (1.1: 364, as shifted in)
     - inverted

Chain 12 holds the 17 flops that the 1.2 ECO added. A full load takes 381 shift cycles, which
is 3.81 us at 100 MHz (365 cycles on 1.1). For shift the chip sets
``test_mode`` and ``scan_en`` to 1 and drives all six clock pins from the tester clock.
``test_mode`` is static, and with it at 1 every functional reset comes from its pin.
``scan_en`` also serves as the test enable of every clock gate. In func both pins must be 0.
``scan_out`` toggles in func, because the last flop of each chain is a functional flop.

The shift simulation of run release-1.2 ran the final netlist with the six clock pins on one
100 MHz clock, every reset pin high and the data inputs low. All 16 chains gave a random
pattern back after exactly their traced length, with the polarity above, over 4,784 shift
cycles. That simulation has no delays, so the shift timing rests on sign-off's shift mode.

The shift timing models (Hand-off views) give the scan ports against the clock pin of each
chain's domain. The inputs must hold well after the edge at the pin, because the path from
``scan_in`` to the first flop of a chain is shorter than the clock tree, and ``scan_out``
follows the edge by the tree's insertion and its last flop.

.. list-table:: Scan ports in the shift models of run release-1.2, in ps after the clock edge at the pin (1.1 in parentheses)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``scan_in`` must not change before (worst port)
     - 134.3 (131.4)
     - 106.6 (104.1)
     - 94.6 (89.5)
   * - ``scan_out`` changes at the earliest
     - 260.2 (258.3)
     - 181.6 (179.8)
     - 136.1 (134.2)
   * - ``scan_out`` settles at the latest
     - 495.9 (491.3)
     - 347.2 (342.8)
     - 261.9 (257.5)

The figures are the worst hold slack of the ``scan_in`` ports and the earliest and latest
``scan_out`` arrivals in the model check (``model_check/model_shift_*.txt``), with each port
at a delay of 0. A ``scan_out`` pin that drives a ``scan_in`` pin of another copy on the same
tester clock therefore meets hold with at least 41 ps to spare at each corner (44 ps on 1.1),
before the chip's own skew between the two clock pins. The worst input is ``scan_in[14]`` at SS and TT and
``scan_in[10]`` at FF.

The block is signed off in func and shift only. No capture mode was constrained or timed, and
no test patterns or fault coverage have been produced.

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
- Ring nodes that are not SMR copies. The timeout rule (at least 10 N + 32 cycles) counts N
  nodes that each store a whole packet and answer within 12 cycles, as an SMR node does. A
  slower node needs a longer timeout.

Estimates
---------

The kit's SRAM macros have abstract views with a typical corner only. Their timing serves SS
and FF with a 10% derate on the macro delays, and their power is the typical Liberty power.
These figures therefore are estimates:

- every slack of a path through an SRAM, such as the worst of them at SS, +139.8 ps from
  ``u_framer.body`` to the write data of replay bank 3 (the worst setup slack of the block,
  +133.2 ps at SS, runs from ``req_valid`` to the request queue's count and meets no SRAM)
- the arcs of the hand-off timing models that pass through an SRAM, at SS and FF
- the macros' power, of which 62.3 mW comes from their typical view and 34.0 mW is assumed,
  and with it the total of 107.3 mW and the static drop that rests on it

The GDS, DRC and LVS see the SRAMs as black boxes, with their LEF pins only, because the kit has
no layout for them.

Hand-off views
--------------

``make handoff`` writes the views from the final routed database into ``build/smr/handoff/``:
the GDS, the routed netlist with and without its physical-only cells, the abstract
(``smr.lef``), a Liberty model in func and one in shift and SPEF at SS, TT and FF, and the
func and shift constraints for each corner. It reads each view back into the program that consumes it. The hand-off
document (Hand-off views) describes each view and its checks. For the chip, the main points
are these:

- The Liberty models hold the 5% on-chip variation in their setup and hold checks but not in
  their clock-to-output arcs. The chip must derate the model's cell delays by 5%, as it does
  its own cells.
- The kit has one set of RC rules, so the SS and FF SPEF files hold the same parasitics.
- The constraints are plain SDC, one file for each mode and corner, because the register
  that the port budgets count from is chosen at each corner. They name that register's
  clock pin and need no other file.
- The shift models serve the chip's scan paths through ``scan_in`` and ``scan_out``. Their
  clock-to-output arcs need the same 5% derate as the func models'.
- The reset pins' bounds cannot be written into Liberty, so the chip's constraints must carry
  them (see Port budgets).
- The three SRAM cells are empty in ``smr.gds``, and the stream-out of the chip must fill them.
- A trial top (runs/top_trial.rst) placed, routed and powered one copy from the abstract
  with no router marker, and timed it from the models within 0.93 ps of flat timing across
  the hierarchy at SS and FF. A merged top GDS with DRC and LVS across the boundary, IR drop
  at the top and shift timing at the top were not tried.

The Gray-bus table of the hand-off (Gray pointer buses, final layout) was written from the ECO
layout in run release-1.2, with the worst bus at 137.4 ps and a spread of 16.6 ps (``write_gray3`` at SS).
