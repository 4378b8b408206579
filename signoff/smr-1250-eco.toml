# Sign-off of release 2.1 at the 1,250 MHz grade's clocks: core_clk at 0.800 ns and the lanes at 1.0623 ns. The layout is the routed 2.0
# layout with CTRL.counters_hold made in its spare cells by metal alone.
# The limits are the specification's and stand in the included file.
name = "smr-1250-eco"
include = ["signoff/smr-1250.limits.toml", "signoff/smr_power.toml", "signoff/smr_common.toml"]
design = "build/eco/design-1250.json"

# The reference is the 2.0 synthesized netlist with the fan-in cones of the changed
# registers taken from a synthesis of the patched sources (make eco-reference), so that
# the logic which the change does not reach is the same netlist on both sides.
[files]
synth = "build/smr/eco_ref/smr.v"
def = "build/smr/eco/final.def"
gds = "build/smr/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smr_func.sdc"]
vars = { SMR_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/smr_shift.sdc"]
vars = { SMR_GRADE = "1250" }

# The start is the routed 2.0 layout. Every cell of the patch is a 2.0 spare, so no cell
# is added, removed, moved or resized, and the masks from M7 up are those of 2.0.
[frozen]
start = "build/smr/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "V7", "M8", "V8", "M9"]
reason = "metal-only change in the spare cells of release 2.0"

# Release 2.1 targets that the sign-off report measures
[[goal]]
figure = "setup_slack_ns"
min = 0.024

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

[[goal]]
figure = "cell_area_um2"
max = 3900

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.5
