source flow/common.tcl
source flow/clock_tree.tcl
source flow/tech/margins.tcl

# Four threads at most, to leave room for other jobs on the machine.
set_thread_count [expr {min($::env(THREADS), 4)}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script [info script]
set output_dir [setting MARGINS_DIR [file join $flow_dir margins]]
# The floorplan database holds the synthesized netlist unchanged, and unlike
# build/synth it is never replaced by a later synthesis.
set synthesis_netlist [setting SYNTHESIS_NETLIST [file join $flow_dir floorplan.odb]]
set place_db [setting PLACE_DB [file join $flow_dir place.odb]]
set cts_db [setting CTS_DB [file join $flow_dir cts.odb]]
set groute_db [setting GROUTE_DB [file join $flow_dir groute.odb]]
set final_db [setting FINAL_DB [file join $flow_dir final.odb]]
set final_spef [setting FINAL_SPEF [file join $flow_dir final.spef]]
set endpoint_count 200
set stages {synthesis placement clock_tree global_route}

# WHAT EACH STAGE IS READ WITH
# Each stage is read with an estimate of what its database cannot show yet.
# Runs F1 to F6 had one margin a stage and run F7 a margin by endpoint class,
# and on F7 the endpoints that stayed optimistic lost their slack to the tree's
# skew, to wires that synthesis does not have, and to long routes that the tree
# stage's placement estimate makes short:
#  - Before the tree the clocks are ideal, and placement was 71.6 ps optimistic
#    on product_sum[10], behind a clock-gate copy that the tree gave 50 ps of
#    skew. Synthesis and placement are read with the tree's planned sink window
#    as extra setup uncertainty: every sink within 40 ps of the 290 ps target,
#    80 ps in all (the Foehn-ROI plan, Clock tree, Latency budget), which is
#    also the skew limit.
#  - Synthesis has no wires, and it was 124.9 ps optimistic on counters whose
#    nets placement spread and buffered (quarter_beats). Each net of the
#    synthesized netlist carries the median wire capacitance that placement
#    gave the nets of its load count (scripts/wire_load.tcl).
#  - The tree stage estimates wires as placement does, and it was 87.2 and
#    78.2 ps optimistic on a write-data net and the enables of clock-gate
#    copies, whose global routes had two to three times the wire delay of that
#    estimate. The tree stage is read on the global routes that the
#    global-route stage starts from, made as flow/route.tcl makes them.
set planned_skew 80
set wire_load_file scripts/wire_load.tcl

# SESSIONS
# Each database is read in a session of its own, which this script starts.
proc run_session {session} {
  set log [file join $::output_dir $session.log]
  set start [clock seconds]
  if {[catch {exec env MARGINS_SESSION=$session openroad -no_init -exit $::script > $log 2>@1}]} {
    puts [exec tail -n 20 $log]
    fail "the $session session failed, see $log"
  }
  puts "$session session: [expr {[clock seconds] - $start}] s, log in $log"
}

if {![info exists ::env(MARGINS_SESSION)]} {
  foreach file [list $synthesis_netlist $place_db $cts_db $groute_db $final_db $final_spef] {
    if {![file exists $file]} {
      fail "$file does not exist"
    }
  }
  if {![info exists ::env(PYTHON_EXE)]} {
    fail "PYTHON_EXE is not set"
  }
  file mkdir $output_dir
  foreach session [concat final $stages] {
    file delete [file join $output_dir $session.tsv] [file join $output_dir $session.log]
  }
  file delete [file join $output_dir summary.txt] [file join $output_dir margins.tcl]
  set start [clock seconds]
  puts "stages against $final_db with $final_spef, synthesis from $synthesis_netlist"

  foreach session [concat final $stages] {
    run_session $session
  }
  set arguments {}
  foreach stage $stages {
    lappend arguments --margin $stage=[dict get $stage_margins $stage setup]:[dict get $stage_margins $stage hold]
    foreach class {gate_enable memory_input} {
      lappend arguments --class-margin $stage:$class=[dict get $stage_margins $stage $class]
    }
  }
  set status [catch {exec $::env(PYTHON_EXE) scripts/fit_tables.py margins $output_dir {*}$arguments \
    --endpoints $endpoint_count --source "$final_db and $final_spef" \
    --proposal [file join $output_dir margins.tcl] >@ stdout 2>@ stderr} message options]
  puts "stage margins: [expr {[clock seconds] - $start}] s, figures in [file join $output_dir summary.txt]"
  if {$status} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 1} {
      exit 1
    }
    fail "fit_tables.py stopped: $message"
  }
  exit 0
}

# DESIGN
# Only the SS corner is read, because the margins are setup margins.
set session $::env(MARGINS_SESSION)
set timing_corners {ss}
set ::clock_tree_built [expr {$session in {clock_tree global_route final}}]

proc load_database {database} {
  read_db $database
  read_libraries
  apply_tech_settings
  set_layers
  read_constraints
}

# The clocks' own setup uncertainty is measured at the worst endpoint that
# each captures, as the slack that an uncertainty of zero gives back, and each
# such endpoint is read again to show that it lost exactly the planned skew.
proc add_planned_skew {} {
  set added 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ni [sta::path_group_names]} continue
    set path [find_timing_paths -path_delay max -corner ss -path_group [list $name] -group_path_count 1]
    if {$path eq {}} continue
    set pin [get_property $path endpoint]
    set before [get_property $pin slack_max]
    set_clock_uncertainty -setup 0 $clock
    set uncertainty [expr {[get_property $pin slack_max] - $before}]
    set_clock_uncertainty -setup [expr {$uncertainty + $::planned_skew}] $clock
    set lost [expr {$before - [get_property $pin slack_max]}]
    if {abs($lost - $::planned_skew) > 0.01} {
      fail "planned skew: [get_full_name $pin] lost $lost ps of slack, not $::planned_skew"
    }
    puts [format "planned skew: %s at %.1f ps setup uncertainty (%.1f ps + %d ps)" \
      $name [expr {$uncertainty + $::planned_skew}] $uncertainty $::planned_skew]
    incr added
  }
  if {$added == 0} {
    fail "planned skew: no clock captures a constrained path"
  }
}

# Wire capacitance by load count from scripts/wire_load.tcl on every net of
# the netlist that has loads, and above the table a straight line.
proc apply_wire_load {} {
  if {![file exists $::wire_load_file]} {
    fail "$::wire_load_file does not exist"
  }
  uplevel #0 [list source $::wire_load_file]
  set last 0
  foreach {loads capacitance} $::wire_load_table {
    dict set table $loads $capacitance
    set last $loads
  }
  set scene [sta::find_scene ss]
  set counts {loaded 0 "without loads" 0}
  set total 0.0
  foreach net [get_nets *] {
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    if {$loads == 0} {
      dict incr counts "without loads"
      continue
    }
    if {[dict exists $table $loads]} {
      set capacitance [dict get $table $loads]
    } else {
      set capacitance [expr {$::wire_load_last + $::wire_load_slope * ($loads - $last)}]
    }
    set_load $capacitance $net
    set total [expr {$total + $capacitance}]
    dict incr counts loaded
    set probe [list $net $capacitance]
  }
  if {[dict get $counts loaded] == 0} {
    fail "wire load: no net with loads"
  }
  lassign $probe net capacitance
  set read [expr {[$net wire_capacitance $scene max] * 1e15}]
  if {abs($read - $capacitance) > 1e-3} {
    fail "wire load: [get_full_name $net] reads $read fF, not $capacitance"
  }
  puts [format "wire load: %s nets, %.0f fF of wire in all" \
    [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }] $total]
}

switch $session {
  synthesis {
    # Ideal clocks as the synthesis report has them, with the planned skew and
    # the wire load above.
    if {[file extension $synthesis_netlist] eq ".odb"} {
      read_db $synthesis_netlist
      read_libraries
    } else {
      foreach file $::lef_files {
        read_lef $file
      }
      read_libraries
      read_verilog $synthesis_netlist
      link_design foehn_roi
    }
    read_constraints
    apply_wire_load
    add_planned_skew
  }
  placement {
    load_database $place_db
    estimate_parasitics -placement
    add_planned_skew
  }
  clock_tree {
    # The global routes that flow/route.tcl starts from: the trunk layers for
    # nets that clock no register, the same layer adjustment, pin access and
    # congestion iterations.
    load_database $cts_db
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $clock_trunk_layers -]
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
    pin_access
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  global_route {
    load_database $groute_db
    if {![grt::have_routes]} {
      fail "$groute_db holds no global routes"
    }
    estimate_parasitics -global_routing
  }
  final {
    # A SPEF that names a pin or net the database lacks only warns, so every
    # warning while it is read stops the session.
    load_database $final_db
    utl::teeStringBegin
    set status [catch {read_spef -corner ss $final_spef} message]
    set output [utl::teeStringEnd]
    if {$status} {
      fail "SPEF: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $output]
    if {$warnings ne {}} {
      fail "SPEF: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
  }
  default {
    fail "unknown session $session"
  }
}
report_worst_slack -max -digits 1

# WORST ENDPOINTS
# One path per endpoint in every group, the worst slack where an endpoint is
# in more than one group. The paths are read before any other query, because
# a query for pin slack frees them.
if {$session eq "final"} {
  set worst {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach path [find_timing_paths -path_delay max -corner ss -path_group [list $group] \
      -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $group]
      }
    }
  }
  set endpoints [lrange [lsort -real -index 1 [lmap {name entry} $worst {list $name {*}$entry}]] 0 $endpoint_count-1]
  if {[llength $endpoints] < $endpoint_count} {
    fail "only [llength $endpoints] constrained endpoints"
  }
  foreach entry $endpoints {
    lassign $entry name slack
    set pin_slack [get_property [sta::find_pin $name] slack_max]
    if {abs($slack - $pin_slack) > 0.01} {
      fail "$name: path slack $slack ps against pin slack $pin_slack ps"
    }
  }
  set channel [open [file join $output_dir final.tsv] w]
  puts $channel [join {endpoint slack group} \t]
  foreach entry $endpoints {
    puts $channel [join $entry \t]
  }
  close $channel
  puts "final: $endpoint_count endpoints, slack [lindex $endpoints 0 1] to [lindex $endpoints end 1] ps"
  exit 0
}

# STAGE SLACK
set channel [open [file join $output_dir final.tsv]]
gets $channel
set names {}
while {[gets $channel line] >= 0} {
  lappend names [lindex [split $line \t] 0]
}
close $channel

# Clock gate copies are made by cts.tcl, so they are absent before the tree.
# A copy's enable is the net of its original gate's enable, so that gate's
# pin stands in for it.
set originals {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set originals [clean_name [plain_name $inst]] [plain_name $inst]
}

set table [open [file join $output_dir $session.tsv] w]
puts $table [join {endpoint slack source} \t]
set counts {found 0 "stood in by the original gate" 0 absent 0 unconstrained 0}
foreach name $names {
  set source $name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" && [regexp {^(.+)_copy_\d+/(\w+)$} $name -> copied port] && [dict exists $originals $copied]} {
    set source [dict get $originals $copied]/$port
    set pin [sta::find_pin $source]
  }
  if {$pin eq "NULL"} {
    set slack absent
  } else {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      set slack unconstrained
    }
  }
  if {![string is double -strict $slack]} {
    dict incr counts $slack
  } elseif {$source ne $name} {
    dict incr counts "stood in by the original gate"
  } else {
    dict incr counts found
  }
  puts $table [join [list $name $slack $source] \t]
}
close $table
puts "$session: [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]"
