# Written by scripts/stage_margins.tcl from build/flow/final.odb and
# build/flow/final.spef.

# STAGE MARGINS
# Setup slack in ps that each stage's report must keep beyond zero, so that it
# is no more than 20 ps optimistic against routed, extracted slack at SS on the
# 200 worst endpoints, fitted to those endpoints by class. Hold values are not
# correlated and stay as they were.
set stage_margins {
    synthesis    {setup 200 hold 0 gate_enable 350 memory_input 200}
    placement    {setup 0   hold 0 gate_enable 285 memory_input 0}
    clock_tree   {setup 15  hold 20 gate_enable 15 memory_input 15}
    global_route {setup 20  hold 10 gate_enable 0 memory_input 20}
}
