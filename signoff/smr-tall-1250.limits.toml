# SMR serial memory requester, tall derivative at the 1,250 MHz grade: the specification's
# limits for the flat level smr in the 1:2 outline of the column placement, with the core
# at 1.25 GHz and the lanes at 941.18 MHz, the standard grade's clocks scaled by 20/17 so
# that a frame still takes 2.66 core cycles. The ring clock, scan shift, drivers and loads
# are those of the standard grade.
kind = "block"
kit = "asap7"

# Twice the planned size of about 18,600 cells at WINDOW 16, because synthesis
# settings alone move the count by half.
cells = 37200

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the drop check: the standard grade's, scaled with the clock.
[power.macro_mw]
fakeram_256x64 = 3.6
fakeregfile_128x64 = 2.4
fakeregfile_64x64 = 2.4

# Clocks. Functional periods and uncertainty [hold, setup]; rx_clkN at 941.18 MHz + 200 ppm.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.0623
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

# Ports, functional mode, at the standard grade's shares of the period. Receive data is
# source-synchronous with rx_clkN, so its budget counts from the clock pin.
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 0.425]
against = "pin"

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["req_*", "resp_*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Other ports in functional mode (scan and reset ports) take the pipeline ports' budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.36]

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

# The tall outline of the standard grade, so that either grade fits the same place on the chip.
[[goal]]
figure = "die_area_um2"
max = 17478
