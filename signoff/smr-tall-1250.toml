# Sign-off of the tall derivative (release 3.0) of the SMR block at the 1,250 MHz grade:
# core_clk at 0.800 ns and the lanes at 1.0623 ns.
# The limits are the specification's and stand in the included file.
name = "smr-tall-1250"
include = ["signoff/smr-tall-1250.limits.toml", "signoff/smr_power.toml", "signoff/smr_common.toml"]
design = "build/grades/design-1250.json"

[files]
synth = "build/smr/synth/smr.v"
def = "build/smr/pnr/final.def"
gds = "build/smr/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smr_func.sdc"]
vars = { SMR_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/smr_shift.sdc"]
vars = { SMR_GRADE = "1250" }

# Release 3.0 targets of the grade that the sign-off report measures. The hold-buffer
# count, skew, Gray buses and SLVT share come from the project's own measurements.
[[goal]]
figure = "setup_slack_ns"
min = 0.024

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "cell_area_um2"
max = 3900

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.5
