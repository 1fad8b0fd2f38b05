# STAGE MARGINS
# Setup slack in ps that each stage's report must keep beyond zero, so that it
# is no more than 20 ps optimistic against routed, extracted slack at SS on the
# 200 worst endpoints (scripts/stage_margins.tcl). "setup" is the margin of
# register endpoints, and the repair margin of the stage. Two endpoint classes
# have margins of their own where they need more:
#
#   gate_enable   the ENA pin of a clock gate. The tree stage copies each gate
#                 to its leaves, so before the tree one enable net drives one
#                 gate, and its wire and fan-out are unseen by synthesis and
#                 placement (about 300 ps on runs F4 and F6).
#   memory_input  a data, address or enable pin of a memory macro. The macro
#                 inputs take the hold buffers that the tree stage, global
#                 routing and the ECO add ahead of them (50 ps of hold at every
#                 corner), and each costs setup that the earlier stage did not
#                 see.
#
# Values: the larger of the fits of runs F4 and F6 (scripts/fit_tables.py
# margins, by class), plus 10 ps, rounded up to 5 ps. F4 and F6 share every
# stage database up to detailed routing and differ only in their ECO; their
# fits differ by up to 40 ps for registers at global route (45 and 5) and 15 ps
# at the tree (60 and 45), and by 5 ps at most elsewhere. The 10 ps allow for
# the spread that a new tree and route add.
#
#   stage         class          F4 fit  F6 fit  margin
#   synthesis     register         360     355     370
#                 gate enable      545     545     555
#                 memory input     515     515     525
#   placement     register          70      70      80
#                 gate enable      360     360     370
#                 memory input     305     305     315
#   clock_tree    register          60      45      70
#                 gate enable       20      20      30
#                 memory input     105     105     115
#   global_route  register          45       5      55
#                 gate enable        0       0      10
#                 memory input      30      30      40
#
# Synthesis has ideal clocks, no wires and no scan mux, placement adds wire
# estimates, the tree adds real skew, and global routing the routed layers.
# Synthesis and placement do not repair timing, so their margins only read
# their reports. The tree and global-route stages repair setup to the register
# margin, and a class whose margin is larger is held to it by extra setup
# uncertainty on its capture pins during repair (apply_class_margins in
# flow/clock_tree.tcl). Hold values are not fitted and stay as they were.
set stage_margins {
    synthesis    {setup 370 hold 0  gate_enable 555 memory_input 525}
    placement    {setup 80  hold 0  gate_enable 370 memory_input 315}
    clock_tree   {setup 70  hold 20 gate_enable 30  memory_input 115}
    global_route {setup 55  hold 10 gate_enable 10  memory_input 40}
}
