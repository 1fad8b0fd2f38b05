# Written by scripts/stage_margins.tcl from build/flow/final.odb and
# build/flow/final.spef.

# STAGE MARGINS
# Setup slack in ps that each stage's report must keep beyond zero, so that it
# is no more than 20 ps optimistic against routed, extracted slack at SS on the
# 200 worst endpoints, fitted to those endpoints by class. Hold values are not
# correlated and stay as they were.
set stage_margins {
    synthesis    {setup 475 hold 0 gate_enable 540 memory_input 510}
    placement    {setup 135 hold 0 gate_enable 340 memory_input 355}
    clock_tree   {setup 80  hold 20 gate_enable 90 memory_input 185}
    global_route {setup 15  hold 10 gate_enable 0 memory_input 30}
}
