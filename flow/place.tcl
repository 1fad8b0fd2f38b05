source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/tech/clock_cells.tcl
source flow/tech/margins.tcl
source flow/scan.tcl

read_stage pdn

# SCAN FLOPS
swap_scan_flops
global_connect
check_supply_pins

# TIE CELLS
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$pin
}

# GLOBAL PLACEMENT
# Routability mode stays off: it never reached its target here, cost four minutes, and
# global routing of the placed design shows no overflow without it.
# CI places without timing weights to keep its run short, since its checks
# judge halos, taps and chains, not timing.
set ci_stop [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
estimate_parasitics -placement
global_placement {*}[expr {$ci_stop ? {} : {-timing_driven}}] -density $place_density -pad_left 1 -pad_right 1
write_stage global_place

# SCAN CHAINS
# Chains are ordered by placement, so they are stitched only now.
stitch_scan_chains [file join $flow_dir scan_chains.tsv]
global_connect
check_supply_pins
check_constraints

# GATE COPIES
# Each clock gate is copied to its leaf groups now, as the tree stage would,
# so that repair and the stage's timing see every copy's enable pin at its
# place. Before, an enable net drove one gate at placement and about ten
# copies spread over the die after the tree (run F11: the gate enables read
# 285 ps optimistic at placement).
set copies 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_clock_gate $inst]} continue
  incr copies [copy_clock_gate $inst [[$inst findITerm CLK] getNet]]
  incr gates
}
puts "gate copies: $gates gates, $copies copies"
global_connect

# CI STOP
# CI runs the flow through global placement, legalized so that the floorplan
# check can judge the macro halos, and checks that database.
if {$ci_stop} {
  detailed_placement
  check_placement -verbose
  write_stage ci_place
  exit
}

# DESIGN REPAIR
# The functional constraints hold scan_en and scan_mode constant, so buffer_ports and
# repair_design would leave their nets, which reach every scan flop, unbuffered. They
# are released for the repair and held at 0 again after it, as those constraints do.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
set_case_analysis 0 $scan_controls
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
check_slvt_share

# TIMING
estimate_parasitics -placement
set margin [dict get $stage_margins placement]
set summary [open [file join $report_dir place_summary.rpt] w]
foreach {corner delay} {ss max ff min} {
  foreach group [sta::path_group_names] {
    set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {$group eq "unconstrained" || $paths eq {}} {
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts $summary [format "%-3s %-4s %-12s worst %9.1f ps  total %10.1f ps  endpoints %6d  stage margin %d ps" \
      $corner $delay $group $worst $total [llength $paths] [dict get $margin [expr {$delay eq "max" ? "setup" : "hold"}]]]
  }
}
puts $summary [format "utilization %.2f%%" [expr {100 * [rsz::utilization]}]]
close $summary
puts [exec cat [file join $report_dir place_summary.rpt]]
write_endpoint_slacks [file join $report_dir place_endpoints.tsv] ss

report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > [file join $report_dir place_setup_ss.rpt]
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > [file join $report_dir place_hold_ff.rpt]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir place_drv.rpt]

# CHECKPOINT
write_stage place

# PICTURE
set picture [file join $report_dir place.png]
file delete $picture
gui::show [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Layers/M5" visible false} \
  {gui::set_display_controls "Layers/M6" visible false} \
  {gui::set_display_controls "Layers/M7" visible false} \
  {gui::set_display_controls "Layers/M8" visible false} \
  {gui::set_display_controls "Layers/M9" visible false} \
  {gui::fit} \
  "save_image -width 1600 $picture"] "\n"] false
if {![file exists $picture]} {
  fail "no picture written to $picture"
}
