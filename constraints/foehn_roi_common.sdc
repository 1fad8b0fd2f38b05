# CLOCK UNCERTAINTY
# Until the tree is built, setup also carries its planned 80 ps sink window,
# which ideal clocks cannot show (Foehn-ROI plan, Uncertainty and OCV).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_uncertainty -setup 28 [all_clocks]
} else {
    set_clock_uncertainty -setup 108 [all_clocks]
}
set_clock_uncertainty -hold 10 [all_clocks]

# GATE CLOCK PINS
# Each gate copy drives a leaf group, so the tree reaches its clock pin one
# leaf stage before its registers: 36.8 ps at SS on run F11's routed layout
# (median of 1,012 gates, 19 to 54 ps). Until the tree is built, the gates'
# clock pins get that lead. The register clock pins are set to the plain edge
# first, because a gate's ideal latency would otherwise pass on to them. A pin
# latency also stops propagation at the pin, so these are removed again when
# the constraints are read after the tree.
set register_clock_pins [all_registers -clock_pins]
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $register_clock_pins
    unset_clock_latency $gate_clock_pins
} else {
    set_clock_latency 0 $register_clock_pins
    set_clock_latency -37 $gate_clock_pins
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so their own delays take 10%.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ISP RECEIVER CROSSING
# The Gray write pointer and the FIFO words of isp_rx reach the core within one
# core period, so the pointer moves by at most one bit between sampling edges
# and a word is settled before its pointer has passed two core flops.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_isp] -to [get_clocks clk_core]
# The Gray read pointer and the core's reset gates reach the ISP side within
# one core period, the period of their source.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_isp]
# The ISP and core clocks have no phase relation, so a hold check between them
# has no meaning. Synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk_isp] -to [get_clocks clk_core]
# Hold from core to ISP is void for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_isp]

# REGISTER PORT CROSSING
# The request bit and the held address, direction and write data reach the
# core within one core period. The data are stable from before the request
# toggles until after the acknowledge returns.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge bit, the held read data and the core's reset gates reach the
# register side within one core period, the period of their source.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The register and core clocks have no phase relation, so a hold check between
# them has no meaning. Synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold from core to register side is void for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which is the
# plain clock edge before the tree is built.
source /opt/signoff/sdc.tcl
