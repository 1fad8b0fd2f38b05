# Written by scripts/stage_margins.tcl from trial T1's final.odb and final.spef,
# with T1's placement report read again under the gates' clock-pin lead.

# STAGE MARGINS
# Setup slack in ps that each stage's report must keep beyond zero, so that it
# is no more than 20 ps optimistic against routed, extracted slack at SS on the
# 200 worst endpoints, fitted to those endpoints by class. Hold values are not
# correlated and stay as they were.
set stage_margins {
    synthesis    {setup 405 hold 0 gate_enable 320 memory_input 420}
    placement    {setup 180 hold 0 gate_enable 0 memory_input 350}
    clock_tree   {setup 60  hold 20 gate_enable 0 memory_input 195}
    global_route {setup 25  hold 10 gate_enable 10 memory_input 175}
}
