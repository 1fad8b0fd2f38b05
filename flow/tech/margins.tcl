# STAGE MARGINS
# Setup slack in ps that each stage's own report must keep beyond zero, so
# that it is no more than 20 ps optimistic against routed, extracted slack at
# SS on the 200 worst endpoints (scripts/stage_margins.tcl). Each stage is read
# as its reports have it: synthesis with the wire load by load count, synthesis
# and placement with the tree's planned sink window in the setup uncertainty,
# and the tree stage on the global routes of its database. "setup" is the
# margin of register endpoints. Two endpoint classes have margins of their own:
#
#   gate_enable   the ENA pin of a clock gate. The tree stage copies each gate
#                 to its leaves, so before the tree one enable net drives one
#                 gate, and its wire and fan-out are unseen.
#   memory_input  a data, address or enable pin of a memory macro. The macro
#                 inputs take the hold buffers that the tree stage and global
#                 routing add ahead of them (50 ps of hold at every corner).
#
# Values: the fit of run F10 (scripts/fit_tables.py margins, by class, on
# runs/tables/margins_f10.tcl), plus 10 ps for the spread that a new tree and
# route add, as between the fits of runs F4 and F6.
#
#   stage         class          F10 fit  margin
#   synthesis     register         260     270
#                 gate enable      340     350
#                 memory input     400     410
#   placement     register           0      10
#                 gate enable      255     265
#                 memory input     250     260
#   clock_tree    register           5      15
#                 gate enable        0      10
#                 memory input      15      25
#   global_route  register           5      15
#                 gate enable        0      10
#                 memory input      30      40
#
# Hold values are not fitted.
set stage_margins {
    synthesis    {setup 270 hold 0  gate_enable 350 memory_input 410}
    placement    {setup 10  hold 0  gate_enable 265 memory_input 260}
    clock_tree   {setup 15  hold 20 gate_enable 10  memory_input 25}
    global_route {setup 15  hold 10 gate_enable 10  memory_input 40}
}

# REPAIR MARGINS
# The tree and global-route stages repair setup and hold to these margins, on
# the placement estimate and on the global routes. They stay those of run
# F10, which gave +38.9 ps of routed setup at SS, since no run has shown that
# less suffices. A class whose margin is larger than the register margin is
# held to it by extra setup uncertainty on its capture pins during repair
# (apply_class_margins in flow/clock_tree.tcl).
set repair_margins {
    clock_tree   {setup 70 hold 20 gate_enable 30 memory_input 115}
    global_route {setup 55 hold 10 gate_enable 10 memory_input 40}
}
