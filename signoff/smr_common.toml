# What every sign-off configuration of the SMR block shares: macro models, inserted scan
# ports, crossings and retimed registers.

# Our own models, because the kit's have other ports than the LEF and Liberty views
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again in clock order after the tree"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray", "u_lane*.read_gray"]
reason = "Gray pointers of the lane elastic buffers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_toggle", "u_lane*.lane_hold", "u_align.align_search"]
reason = "lane overflow toggle, lane-in-reset flag and the core's search flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_toggle", "u_regs.access_ack_toggle"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_in_reset", "u_ring.ring_in_reset"]
reason = "each side of the register handshake sees the other's reset through a synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "one asynchronous-assert, synchronous-release synchronizer per domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.packet_address", "u_ring.packet_data", "u_ring.packet_command*"]
to = ["u_regs.held_*"]
reason = "held from the request toggle until the acknowledge and taken after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_status"]
to = ["u_ring.packet_*"]
reason = "held from the acknowledge toggle and taken after the synchronized acknowledge"

# Synthesis simplified the next state of this window register with an invariant of the
# reachable states, which the register-by-register proof does not assume. The equivalence
# check proves the synthesized and placed netlists equal to the RTL from reset (make equiv).
[[retimed]]
registers = ["u_reqq.remove_below"]
reason = "next state simplified with a reachable-state invariant; the equivalence check proves the netlists equal to the RTL from reset"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch ahead of each scan_out, since the block below in the column shifts its chain on a clock from another pin"
