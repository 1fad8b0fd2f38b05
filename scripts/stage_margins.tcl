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
set final_db [setting FINAL_DB [file join $flow_dir final.odb]]
set final_spef [setting FINAL_SPEF [file join $flow_dir final.spef]]
set endpoint_count 200

# STAGE REPORTS
# Each stage is read as its own report has it (flow/tech/margins.tcl): the
# endpoint slacks that synthesis timing, placement and global routing write.
# The global-route stage writes the tree stage's too, on its first global
# route of the tree stage's database, before it repairs anything.
set stage_reports [list \
  synthesis [setting SYNTHESIS_REPORT build/synth/timing_endpoints.tsv] \
  placement [setting PLACE_REPORT [file join $report_dir place_endpoints.tsv]] \
  clock_tree [setting CTS_REPORT [file join $report_dir cts_groute_endpoints.tsv]] \
  global_route [setting GROUTE_REPORT [file join $report_dir groute_endpoints.tsv]]]
set stages [dict keys $stage_reports]

# ROUTED TIMING
# The final database is timed in a session of its own, which this script
# starts, and the stage reports are then matched to its worst endpoints.
if {[info exists ::env(MARGINS_SESSION)]} {
  # Only the SS corner is read, because the margins are setup margins.
  set timing_corners {ss}
  set ::clock_tree_built 1
  read_db $final_db
  read_libraries
  apply_tech_settings
  set_layers
  read_constraints
  read_spef_strict ss $final_spef
  report_worst_slack -max -digits 1

  # WORST ENDPOINTS
  # One path per endpoint in every group, the worst slack where an endpoint is
  # in more than one group. The paths are read before any other query, because
  # a query for pin slack frees them.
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

foreach file [concat [list $final_db $final_spef] [dict values $stage_reports]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {![info exists ::env(PYTHON_EXE)]} {
  fail "PYTHON_EXE is not set"
}
file mkdir $output_dir
foreach stage [concat final $stages] {
  file delete [file join $output_dir $stage.tsv]
}
file delete [file join $output_dir final.log] [file join $output_dir summary.txt] [file join $output_dir margins.tcl]
set start [clock seconds]
puts "stage reports against $final_db with $final_spef"
set log [file join $output_dir final.log]
if {[catch {exec env MARGINS_SESSION=final openroad -no_init -exit $script > $log 2>@1}]} {
  puts [exec tail -n 20 $log]
  fail "the routed timing session failed, see $log"
}
puts "routed timing: [expr {[clock seconds] - $start}] s, log in $log"

set channel [open [file join $output_dir final.tsv]]
gets $channel
set names {}
while {[gets $channel line] >= 0} {
  lappend names [lindex [split $line \t] 0]
}
close $channel

# STAGE SLACK
# Names are matched without the escapes that a netlist read from Verilog and
# one read from the database write differently. Clock gate copies are made by
# the tree stage, so they are absent from the reports before it, and a copy's
# enable is the net of its original gate's enable, so that gate's pin stands
# in for it.
proc plain {name} {
  return [string map {\\ {}} $name]
}
dict for {stage report} $stage_reports {
  set channel [open $report]
  if {[gets $channel] ne [join {endpoint slack group} \t]} {
    fail "$report has no endpoint table header"
  }
  set slacks {}
  set originals {}
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    lassign $fields name slack
    if {[llength $fields] != 3 || ![string is double -strict $slack]} {
      fail "$report line $line_number is unreadable: $line"
    }
    dict set slacks [plain $name] $slack
    set inst [file dirname [plain $name]]
    dict set originals [clean_name $inst] $inst
  }
  close $channel
  if {![dict size $slacks]} {
    fail "$report lists no endpoint"
  }
  set table [open [file join $output_dir $stage.tsv] w]
  puts $table [join {endpoint slack source} \t]
  set counts {found 0 "stood in by the original gate" 0 absent 0}
  foreach name $names {
    set source [plain $name]
    if {![dict exists $slacks $source] && [regexp {^(.+)_copy_\d+/(\w+)$} $source -> copied port]
        && [dict exists $originals $copied]} {
      set source [dict get $originals $copied]/$port
    }
    if {[dict exists $slacks $source]} {
      set slack [dict get $slacks $source]
      if {$source eq [plain $name]} {
        set source $name
        dict incr counts found
      } else {
        dict incr counts "stood in by the original gate"
      }
    } else {
      set slack absent
      dict incr counts absent
    }
    puts $table [join [list $name $slack $source] \t]
  }
  close $table
  puts "$stage ([file tail $report]): [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]"
}

# FIT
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
