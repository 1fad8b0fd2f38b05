# Written by scripts/stage_margins.tcl from run F12's build/flow/final.odb and
# build/flow/final.spef.

# STAGE MARGINS
# Setup slack in ps that each stage's report must keep beyond zero, so that it
# is no more than 20 ps optimistic against routed, extracted slack at SS on the
# 200 worst endpoints, fitted to those endpoints by class. Hold values are not
# correlated and stay as they were.
set stage_margins {
    synthesis    {setup 255 hold 0 gate_enable 315 memory_input 255}
    placement    {setup 65  hold 0 gate_enable 0 memory_input 65}
    clock_tree   {setup 25  hold 20 gate_enable 0 memory_input 25}
    global_route {setup 25  hold 10 gate_enable 0 memory_input 25}
}
