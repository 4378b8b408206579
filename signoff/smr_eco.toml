# Sign-off configuration of release 1.2: the routed 1.1 layout with the response-timeout
# counter added by ECO. Same limits as the 1.1 configuration; the sources are the patched
# copy that make builds from eco/, and the layout must keep what [frozen] names.
include = ["signoff/smr.limits.toml", "signoff/smr_power.toml"]
name = "smr-eco"
design = "build/eco/design.json"

[files]
synth = "build/smr/eco_synth/smr.v"
def = "build/smr/eco/final.def"
gds = "build/smr/eco/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/smr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in the layout; the ECO stitches its new flops into a core_clk chain"

# Crossings, as in the 1.1 configuration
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

# As in 1.1: synthesis simplified the next state of this window register with an invariant
# of the reachable states, which the register-by-register proof does not assume.
[[retimed]]
registers = ["u_reqq.remove_below"]
reason = "next state simplified with a reachable-state invariant; the equivalence check proves the netlists equal to the RTL from reset"


# Release 1.2 targets that the sign-off report measures. Hold buffers and the
# global-route overflow come from the project's own measurements.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# 5% of the 22,587 signal and clock nets of the 1.1 layout
[[goal]]
figure = "nets_rerouted"
max = 1129

[[goal]]
figure = "setup_slack_ns"
min = 0.047

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "cell_area_um2"
max = 3600

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.45

# The routed 1.1 layout is the start. Only the gates that the patch's sweep removed (the
# ECO stage's report lists them) and the 17 new flops, which are new sinks of the core_clk
# tree, may differ in placement and clock tree.
[frozen]
start = "build/smr/pnr/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the removed gates drove only the old next states of the registers whose cones the patch replaced; the new flops are the RESP_TIMEOUTS counter and its event register, clocked from existing core_clk leaves"
except = [
  "u_regs.counter[11]*", "u_rxchk.count_timeout*",
  "_20419_", "_22831_", "_22832_", "_22862_", "_22863_", "_22864_", "_22865_", "_22869_",
  "_22870_", "_22873_", "_22874_", "_22875_", "_22878_", "_22879_", "_22880_", "_22881_",
  "_22885_", "_22921_", "_22924_", "_22925_", "_22929_", "_22944_", "_22948_", "_22949_",
  "_22950_", "_22951_", "_22952_", "_22955_", "_22956_", "_22957_", "_22958_", "_22959_",
  "_22960_", "_22963_", "_22964_", "_22965_", "_22966_", "_22967_", "_22968_", "_22971_",
  "_22972_", "_22973_", "_22974_", "_22975_", "_22976_", "_22978_", "_22979_", "_22980_",
  "_22981_", "_22982_", "_22983_", "_22984_", "_22986_", "_22987_", "_22988_", "_22989_",
  "_22990_", "_22991_", "_22993_", "_22994_", "_22995_", "_22996_", "_22997_", "_22999_",
  "_23001_", "_23002_", "_23003_", "_23004_", "_23006_", "_23008_", "_23009_", "_23010_",
  "_23011_", "_23013_", "_23015_", "_23016_", "_23017_", "_23018_", "_23020_", "_23022_",
  "_23023_", "_23024_", "_23025_", "_23028_", "_23029_", "_23030_", "_23031_", "_23032_",
  "_23035_", "_23036_", "_23037_", "_23038_", "_23039_", "_23042_", "_23043_", "_23044_",
  "_23045_", "_23046_", "_23049_", "_23050_", "_23051_", "_23052_", "_23080_", "_23081_",
  "_33478_", "rebuffer296", "rebuffer3278",
]
