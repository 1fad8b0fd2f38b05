# Written by scripts/stage_margins.tcl from build/flow/final.odb and
# build/flow/final.spef.

# STAGE MARGINS
# Setup slack in ps that each stage's report must keep beyond zero, so that it
# is no more than 20 ps optimistic against routed, extracted slack at SS on the
# 200 worst endpoints, fitted to those endpoints by class. Hold values are not
# correlated and stay as they were.
set stage_margins {
    synthesis    {setup 260 hold 0 gate_enable 340 memory_input 400}
    placement    {setup 0   hold 0 gate_enable 255 memory_input 250}
    clock_tree   {setup 5   hold 20 gate_enable 0 memory_input 15}
    global_route {setup 5   hold 10 gate_enable 0 memory_input 30}
}
