# SMR serial memory requester, tall derivative: the specification's limits for the flat
# level smr in the 1:2 outline of the column placement, at the standard grade's clocks.
kind = "block"
kit = "asap7"

# Planned size about 18,600 cells, as corrected after the first synthesis at
# WINDOW 16 (the largest allowed); the ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 37200

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the drop check.
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

# Clocks. Functional periods and uncertainty [hold, setup]; rx_clkN at 800 MHz + 200 ppm.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.2497
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# Scan shift: all six clock pins carry the 100 MHz tester clock.
[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ports, functional mode. Receive data is source-synchronous with rx_clkN,
# so its budget counts from the clock pin.
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["req_*", "resp_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Other ports in functional mode (scan and reset ports) take the pipeline ports' budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

# Ports in scan shift, against the tester clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every port and mode.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput at line rate (753 at best), from the workload run's FIGURE line.
[[goal]]
figure = "bench_cmds_per_kcycle"
min = 740

# Outline of the column placement: the base's area at 1:2, a core of 90.18 x 180.63 um
# and a die of 94.50 x 184.95 um, 56% starting utilization as in the base.
[[goal]]
figure = "die_area_um2"
max = 17478
