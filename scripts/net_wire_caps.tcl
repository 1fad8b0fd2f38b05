source flow/common.tcl

# NET WIRE CAPACITANCE AT PLACEMENT
# Writes, for every net with one driver and at least one load, its load count
# and the wire capacitance that the placement estimate gives it at SS. The
# table feeds scripts/fit_tables.py wire-load, which fits the wire load that
# synthesis timing gives the synthesized netlist (flow/tech/wire_load.tcl).
#
#   PLACE_DB   placement database (default build/flow/place.odb)
#   WIRE_CAPS  output table (default build/flow/margins/net_wire_caps.tsv)

set_thread_count [expr {min($::env(THREADS), 4)}]
set timing_corners {ss}
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : [file join $flow_dir place.odb]}]
set output [expr {[info exists ::env(WIRE_CAPS)] ? $::env(WIRE_CAPS) : [file join $flow_dir margins net_wire_caps.tsv]}]
if {![file exists $place_db]} {
  fail "$place_db does not exist"
}
read_db $place_db
read_libraries
apply_tech_settings
set_layers
read_constraints
estimate_parasitics -placement

set scene [sta::find_scene ss]
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join {net loads wire_ff} \t]
set counts {written 0 "clock or undriven" 0}
foreach net [get_nets *] {
  set loads 0
  set drivers 0
  set clock 0
  foreach pin [get_pins -of_objects $net] {
    switch [get_property $pin direction] {
      input {
        incr loads
        if {[get_property $pin is_clock]} {
          set clock 1
        }
      }
      output {
        incr drivers
      }
    }
  }
  if {$drivers != 1 || $loads == 0 || $clock} {
    dict incr counts "clock or undriven"
    continue
  }
  puts $channel [join [list [get_full_name $net] $loads [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]] \t]
  dict incr counts written
}
close $channel
if {[dict get $counts written] == 0} {
  fail "no net written from $place_db"
}
puts "net wire caps: [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }] nets, table in $output"
