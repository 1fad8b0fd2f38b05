source flow/common.tcl
source flow/clock_tree.tcl
source flow/tech/clock_cells.tcl

# Four threads at most, to leave room for other jobs on the machine.
set_thread_count [expr {min($::env(THREADS), 4)}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script [info script]
set output_dir [setting LAYER_RC_DIR [file join $flow_dir layer_rc]]
set groute_db [setting GROUTE_DB [file join $flow_dir groute.odb]]
set final_db [setting FINAL_DB [file join $flow_dir final.odb]]
set final_spef [setting FINAL_SPEF [file join $flow_dir final.spef]]
set groute_report [setting GROUTE_REPORT [file join $report_dir groute_endpoints.tsv]]
set kit_table flow/tech/layer_rc.tcl
set fitted_table [setting FITTED_TABLE [file join $flow_dir correlation layer_rc.tcl]]
set endpoint_count 200

# SESSIONS
# The routed database with its SPEF, and the global-route database once with
# each table, are timed in sessions of their own, which this script starts.
if {[info exists ::env(LAYER_RC_SESSION)]} {
  set session $::env(LAYER_RC_SESSION)
  set timing_corners {ss}
  set ::clock_tree_built 1
  if {$session eq "routed"} {
    read_db $final_db
    read_libraries
    apply_tech_settings
    set_layers
    read_constraints
    read_spef_strict ss $final_spef
  } elseif {$session in {kit fitted}} {
    read_db $groute_db
    read_libraries
    apply_tech_settings
    if {$session eq "fitted"} {
      source $fitted_table
    }
    set_layers
    read_constraints

    # The global-route stage times its routes with the clock trunk on the
    # trunk layers, and the next stage reloads them from the database's guides.
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $clock_trunk_layers -]
    if {![grt::have_routes]} {
      fail "$groute_db holds no global routes"
    }
    estimate_parasitics -global_routing
  } else {
    fail "unknown session $session"
  }
  report_worst_slack -max -digits 1
  write_endpoint_slacks [file join $output_dir $session.tsv] ss
  if {$session ne "routed"} {
    exit 0
  }

  # WORST ENDPOINTS
  # Classed by the cell that each pin belongs to: the enable of a clock gate,
  # an input of a memory macro, or a register.
  set channel [open [file join $output_dir routed.tsv]]
  gets $channel
  set entries {}
  while {[gets $channel line] >= 0} {
    lappend entries [split $line \t]
  }
  close $channel
  set entries [lrange [lsort -real -index 1 $entries] 0 $endpoint_count-1]
  if {[llength $entries] < $endpoint_count} {
    fail "only [llength $entries] constrained endpoints"
  }
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set channel [open [file join $output_dir worst.tsv] w]
  puts $channel [join {endpoint slack group class cell} \t]
  foreach entry $entries {
    lassign $entry name slack group
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      fail "$name is not a pin of a cell"
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $clock_gate_cells && [get_property $pin lib_pin_name] eq "ENA"} {
      set class gate_enable
    } elseif {[string match fakeram* $master]} {
      set class memory_input
    } elseif {[dict exists $registers [get_full_name $cell]]} {
      set class register
    } else {
      fail "$name on $master is no register, clock gate enable or memory input"
    }
    puts $channel [join [list $name $slack $group $class $master] \t]
  }
  close $channel
  puts "worst: $endpoint_count endpoints, slack [lindex $entries 0 1] to [lindex $entries end 1] ps"
  exit 0
}

# INPUTS
foreach file [list $groute_db $final_db $final_spef $groute_report $kit_table $fitted_table] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
if {![info exists ::env(PYTHON_EXE)]} {
  fail "PYTHON_EXE is not set"
}

# A layer or via that the fitted table leaves out would keep the kit's value
# without notice, so the fitted table must set every one that the kit sets.
proc table_entries {file} {
  set channel [open $file]
  set entries [regexp -all -inline -line {^set_layer_rc -(?:layer|via) \S+} [read $channel]]
  close $channel
  return [lsort -unique $entries]
}
set kit_entries [table_entries $kit_table]
set fitted_entries [table_entries $fitted_table]
if {![llength $kit_entries]} {
  fail "$kit_table has no set_layer_rc line"
}
set missing {}
foreach entry $kit_entries {
  if {$entry ni $fitted_entries} {
    lappend missing [lindex $entry end]
  }
}
if {$missing ne {}} {
  fail "$fitted_table does not set [join $missing {, }]"
}

file mkdir $output_dir
foreach name {routed kit fitted} {
  file delete [file join $output_dir $name.tsv] [file join $output_dir $name.log]
}
file delete [file join $output_dir worst.tsv] [file join $output_dir endpoints.tsv] [file join $output_dir summary.txt]

proc run_session {session} {
  set log [file join $::output_dir $session.log]
  set start [clock seconds]
  if {[catch {exec env LAYER_RC_SESSION=$session openroad -no_init -exit $::script > $log 2>@1}]} {
    puts [exec tail -n 20 $log]
    fail "the $session session failed, see $log"
  }
  puts "$session session: [expr {[clock seconds] - $start}] s, log in $log"
}

set start [clock seconds]
puts "global route $groute_db with $kit_table and with $fitted_table against $final_db with $final_spef"
foreach session {routed kit fitted} {
  run_session $session
}

# COMPARISON
set status [catch {exec $::env(PYTHON_EXE) scripts/fit_tables.py layer-rc $output_dir \
  --endpoints $endpoint_count --stage-report $groute_report \
  --source "$groute_db with $kit_table and with $fitted_table, against $final_db with $final_spef" \
  >@ stdout 2>@ stderr} message]
puts "layer table comparison: [expr {[clock seconds] - $start}] s, figures in [file join $output_dir summary.txt]"
if {$status} {
  fail "fit_tables.py stopped: $message"
}
