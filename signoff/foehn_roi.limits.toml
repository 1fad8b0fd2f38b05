kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 logic cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                # M8 and M9 carry supplies only
top_supply_layer = "M9"

# MACRO POWER FOR IR DROP
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeram7_64x256 = 2.0, fakeram7_64x28 = 2.0 }

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_isp"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# ISP PORT
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# DETECTION PORT
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# REGISTER PORT
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# EVERY PORT IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS, LOADS AND ANY OTHER PORT
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_candidate_cycles"
max = 2617                      # six candidates in a 15,704-cycle line time

# OUTLINE
# The 3:2 die of 53% starting utilization at RTL freeze: 275.4 x 183.6 um.
[[goal]]
figure = "die_area_um2"
max = 50564
