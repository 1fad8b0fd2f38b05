source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/tech/clock_cells.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

# The ECO repairs what extracted timing still misses on the routed database:
# sizes, buffers and hold buffers, never the clock tree. It legalizes only new
# and resized cells, destroys the wires of the nets on them and routes those
# nets again, in at most two rounds (see ROUNDS in eco_procs.tcl).

set ::clock_tree_built 1
eco_session

# ROUNDS
set from [repair_rounds [file join $flow_dir route.odb]]
file copy -force $from [file join $flow_dir eco.odb]

# RESULT
read_design [file join $flow_dir eco.odb]
time_extracted [file join $flow_dir eco.odb] [file join $flow_dir eco.spef] "after the ECO"
