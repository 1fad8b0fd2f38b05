# STAGE MARGINS
# Setup slack in ps that each stage's own report must keep beyond zero, so
# that it is no more than 20 ps optimistic against routed, extracted slack at
# SS on the 200 worst endpoints (scripts/stage_margins.tcl). Each stage is read
# as its reports have it: synthesis with the wire load by load count, synthesis
# and placement with the tree's planned sink window in the setup uncertainty
# and the gates' lead on their clock pins, and the tree stage on the global
# routes of its database. "setup" is the margin of register endpoints. Two
# endpoint classes have margins of their own:
#
#   gate_enable   the ENA pin of a clock gate. Placement copies each gate to
#                 its leaf groups, so at synthesis one enable net drives one
#                 gate, and its wire and fan-out are unseen.
#   memory_input  a data, address or enable pin of a memory macro. The macro
#                 inputs take the hold buffers that the tree stage and global
#                 routing add ahead of them (50 ps of hold at every corner).
#
# Values: the largest fit of the runs that read a class as the flow now does
# (scripts/fit_tables.py margins on runs/tables/margins_f10.tcl,
# margins_f11.tcl and margins_t1.tcl), plus the largest change of a fit
# between runs F10 and F11 at that stage: 60 ps at synthesis (registers), 0
# at placement (registers), 15 at the tree stage (gate enables) and 15 at
# global route (registers). The gate clock pins' lead before the tree
# (constraints/foehn_roi_common.sdc) lowers every earlier gate-enable fit by
# its 37 ps. Placement now makes the gate copies, so no earlier fit applies
# to its gate enables: their fit is trial run T1's placement against F11's
# routed slack (15 ps; against T1's own routed slack 0), and their allowance
# the tree stage's, because placement now reads the copies' enable nets as
# the tree stage reads them before it repairs. T1's fit on its own final
# layout (runs/tables/margins_t1.tcl) is the largest for registers at
# synthesis, placement, the tree stage and global route, and for memory
# inputs at every stage: a classifier broadcast path that placement and
# later repair buffer in a long chain, and the row-buffer write data that
# take hold buffers after the tree.
#
#   stage         class          F10   F11   T1   allowance  margin
#   synthesis     register       260   200   405      60        465
#                 gate enable    303   313   320      60        380
#                 memory input   400     -   420      60        480
#   placement     register         0     0   180       0        180
#                 gate enable      -     -    15      15         30
#                 memory input   250     -   350       0        350
#   clock_tree    register         5    15    60      15         75
#                 gate enable      0    15     0      15         30
#                 memory input    15     -   195      15        210
#   global_route  register         5    20    25      15         40
#                 gate enable      0     0    10      15         25
#                 memory input    30     -   175      15        190
#
# No memory input was among F11's 200 worst endpoints. Hold values are not
# fitted.
set stage_margins {
    synthesis    {setup 465 hold 0  gate_enable 380 memory_input 480}
    placement    {setup 180 hold 0  gate_enable 30  memory_input 350}
    clock_tree   {setup 75  hold 20 gate_enable 30  memory_input 210}
    global_route {setup 40  hold 10 gate_enable 25  memory_input 190}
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
