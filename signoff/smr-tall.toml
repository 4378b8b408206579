# Sign-off of the tall derivative (release 3.0) of the SMR block against the standard grade's
# clocks and budgets. The limits are the specification's and stand in the included file.
name = "smr-tall"
include = ["signoff/smr-tall.limits.toml", "signoff/smr_power.toml", "signoff/smr_common.toml"]
design = "design.json"

[files]
synth = "build/smr/synth/smr.v"
def = "build/smr/pnr/final.def"
gds = "build/smr/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smr_func.sdc"]
vars = { SMR_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/smr_shift.sdc"]
vars = { SMR_GRADE = "standard" }

# Release 3.0 targets at the standard clocks that the sign-off report measures. Area and
# power are recorded here and bounded by the 1,250 MHz grade's configuration.
[[goal]]
figure = "setup_slack_ns"
min = 0.047

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "cell_area_um2"

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
