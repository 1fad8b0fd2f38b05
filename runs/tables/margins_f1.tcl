# Written by scripts/stage_margins.tcl from build/flow/final.odb and
# build/flow/final.spef.

# STAGE MARGINS
# Slack in ps that each stage must keep beyond zero, so that its report is no
# more than 20 ps optimistic against routed, extracted slack on the 200 worst
# endpoints. Setup values are fitted to those endpoints at SS. Hold values
# are not correlated and stay as they were.
#
# Synthesis has ideal clocks, no wires and no scan mux, placement adds wire
# estimates, the tree adds real skew, and global routing the routed layers.
set stage_margins {
    synthesis    {setup 600 hold 0}
    placement    {setup 455 hold 0}
    clock_tree   {setup 170 hold 20}
    global_route {setup 50  hold 10}
}
