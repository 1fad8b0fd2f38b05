source [file join [file dirname [info script]] common.tcl]
source flow/tech/wire_load.tcl

# NETLIST
foreach file $::lef_files {
  read_lef $file
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design foehn_roi
read_constraints

# WIRE LOAD
# Every net with loads carries the median wire capacitance of placed nets with
# as many loads (flow/tech/wire_load.tcl), and above the table a straight line.
# The constraints give ideal clocks with the tree's planned sink window in the
# setup uncertainty.
set last 0
foreach {loads capacitance} $wire_load_table {
  dict set wire_loads $loads $capacitance
  set last $loads
}
set loaded 0
set total 0.0
foreach net [get_nets *] {
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  if {$loads == 0} continue
  if {[dict exists $wire_loads $loads]} {
    set capacitance [dict get $wire_loads $loads]
  } else {
    set capacitance [expr {$wire_load_last + $wire_load_slope * ($loads - $last)}]
  }
  set_load $capacitance $net
  set total [expr {$total + $capacitance}]
  incr loaded
  set probe [list $net $capacitance]
}
if {!$loaded} {
  fail "wire load: no net with loads"
}
lassign $probe net capacitance
set read [expr {[$net wire_capacitance [sta::find_scene ss] max] * 1e15}]
if {abs($read - $capacitance) > 1e-3} {
  fail "wire load: [get_full_name $net] reads $read fF, not $capacitance"
}
puts [format "wire load: %d nets, %.0f fF of wire" $loaded $total]

# REPORTS
set synth_dir [file dirname $::env(FLOW_NETLIST)]
set report [file join $synth_dir timing.txt]
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} >> $report
write_endpoint_slacks [file join $synth_dir timing_endpoints.tsv] ss
puts [exec head -n 2 $report]
