source flow/common.tcl

# Four threads at most, to leave room for other jobs on the machine.
set_thread_count [expr {min($::env(THREADS), 4)}]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script [info script]
set output_dir [setting CORRELATION_DIR [file join $flow_dir correlation]]
set groute_db [setting GROUTE_DB [file join $flow_dir groute.odb]]
set final_db [setting FINAL_DB [file join $flow_dir final.odb]]
set final_spef [setting FINAL_SPEF [file join $flow_dir final.spef]]
set layer_table flow/tech/layer_rc.tcl
set proposal [file join $output_dir layer_rc.tcl]
set minimum_length 50.0
# CORRELATION_NETS names a file of nets, one a line (an ECO's globally routed
# nets): only those are compared, and still only where over the length.
set net_list [setting CORRELATION_NETS ""]

# SESSIONS
# Each database is read in a session of its own, which this script starts.
proc run_session {session} {
  set log [file join $::output_dir $session.log]
  set start [clock seconds]
  if {[catch {exec env CORRELATION_SESSION=$session openroad -no_init -exit $::script > $log 2>@1}]} {
    puts [exec tail -n 20 $log]
    fail "the $session session failed, see $log"
  }
  puts "$session session: [expr {[clock seconds] - $start}] s, log in $log"
}

proc fit_tables {args} {
  if {![catch {exec $::env(PYTHON_EXE) scripts/fit_tables.py {*}$args >@ stdout 2>@ stderr} message options]} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 1} {
    return 1
  }
  fail "fit_tables.py stopped: $message"
}

if {![info exists ::env(CORRELATION_SESSION)]} {
  foreach file [concat [list $groute_db $final_db $final_spef $layer_table] $net_list] {
    if {![file exists $file]} {
      fail "$file does not exist"
    }
  }
  if {![info exists ::env(PYTHON_EXE)]} {
    fail "PYTHON_EXE is not set"
  }
  file mkdir $output_dir
  foreach name {extracted_nets.tsv extracted_loads.tsv estimate_nets.tsv estimate_loads.tsv pairs.tsv
    estimate.spef fitted.spef extracted.log estimate.log fitted.log summary.txt layer_rc.tcl} {
    file delete [file join $output_dir $name]
  }
  set start [clock seconds]
  puts "global route $groute_db against $final_db with $final_spef"
  if {$net_list ne ""} {
    puts "nets: those of $net_list"
  }

  run_session extracted
  run_session estimate
  set arguments [list $output_dir --table $layer_table --extracted-spef $final_spef \
    --estimate-spef [file join $output_dir estimate.spef] --estimate-source $groute_db --proposal $proposal]
  fit_tables wires {*}$arguments --quiet
  run_session fitted
  set status [fit_tables wires {*}$arguments --fitted-spef [file join $output_dir fitted.spef] --judge]

  puts "correlation: [expr {[clock seconds] - $start}] s, figures in [file join $output_dir summary.txt]"
  exit $status
}

# DESIGN
proc load_database {database} {
  set ::timing_corners {ss}
  set ::clock_tree_built 1
  read_db $database
  read_libraries
  apply_tech_settings
  set_layers
  read_constraints
}

# Nets with one driver and no port, their length on each routing layer, and
# the SS capacitance and STA wire delay of each load. Lengths come from the
# command given. A net list, when given, limits the nets, and the length
# threshold applies where threshold is 1.
proc write_nets {side lengths_of wanted threshold} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set layers [$layer getNumber] [$layer getName]
    }
  }
  set nets_file [open [file join $::output_dir ${side}_nets.tsv] w]
  set loads_file [open [file join $::output_dir ${side}_loads.tsv] w]
  puts $nets_file [join [concat net kind driver length [dict values $layers]] \t]
  puts $loads_file [join {net driver load load_cap sta_delay} \t]
  set scene [sta::cmd_scene]
  set counts {written 0 ports 0 drivers 0 "loads without a wire edge" 0}

  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set name [get_full_name $net]
    if {$wanted ne "" && ![dict exists $wanted [string map {\\ {}} $name]]} continue
    set lengths [$lengths_of $db_net]
    if {$lengths eq ""} continue
    set by_layer {}
    set total 0.0
    dict for {number layer} $layers {
      set length [dbu [lindex $lengths $number]]
      lappend by_layer [format %.3f $length]
      set total [expr {$total + $length}]
    }
    if {$threshold && $total <= $::minimum_length} continue
    if {[$db_net getBTermCount]} {
      dict incr counts ports
      continue
    }

    set drivers {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[$pin is_driver]} {
        lappend drivers $pin
      } elseif {[$pin is_load]} {
        lappend loads $pin
      }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} {
      dict incr counts drivers
      continue
    }
    set driver [lindex $drivers 0]
    if {[$db_net getNonDefaultRule] ne "NULL"} {
      set kind trunk
    } elseif {[sta::is_clock $driver]} {
      set kind clock
    } else {
      set kind signal
    }

    set delays {}
    foreach vertex [$driver vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        dict set delays [get_full_name [get_property $edge to_pin]] \
          [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      }
      $edges finish
    }

    puts $nets_file [join [concat [list $name $kind [get_full_name $driver] [format %.3f $total]] $by_layer] \t]
    foreach load $loads {
      set load_name [get_full_name $load]
      if {![dict exists $delays $load_name]} {
        dict incr counts "loads without a wire edge"
        continue
      }
      set port [$load liberty_port]
      set cap [expr {$port eq "NULL" ? 0.0 : 1e15 * [$port capacitance $scene max]}]
      puts $loads_file [join [list $name [get_full_name $driver] $load_name [format %.5f $cap] \
        [format %.5f [dict get $delays $load_name]]] \t]
    }
    dict incr counts written
  }
  close $nets_file
  close $loads_file
  puts "$side nets: [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]"
  if {![dict get $counts written]} {
    fail "no $side net written"
  }
}

proc routed_lengths {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [drt::route_layer_lengths $wire]
}

proc global_route_lengths {db_net} {
  return [grt::route_layer_lengths $db_net]
}

set session $::env(CORRELATION_SESSION)

# EXTRACTED
if {$session eq "extracted"} {
  load_database $final_db
  read_spef_strict ss $final_spef
  report_worst_slack -max -digits 1
  set wanted {}
  if {$net_list ne ""} {
    set channel [open $net_list]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] ne ""} {
        dict set wanted [string map {\\ {}} [string trim $line]] 1
      }
    }
    close $channel
    if {![dict size $wanted]} {
      fail "$net_list names no net"
    }
  }
  write_nets extracted routed_lengths $wanted 1
  exit 0
}

# GLOBAL-ROUTE ESTIMATE
if {$session in {estimate fitted}} {
  load_database $groute_db
  if {![grt::have_routes]} {
    fail "$groute_db holds no global routes"
  }
  if {$session eq "fitted"} {
    source $proposal
    estimate_parasitics -global_routing -spef_file [file join $output_dir fitted.spef]
    exit 0
  }
  estimate_parasitics -global_routing -spef_file [file join $output_dir estimate.spef]
  report_worst_slack -max -digits 1

  set wanted {}
  set channel [open [file join $output_dir extracted_nets.tsv]]
  gets $channel
  while {[gets $channel line] >= 0} {
    dict set wanted [string map {\\ {}} [lindex [split $line \t] 0]] 1
  }
  close $channel
  write_nets estimate global_route_lengths $wanted 0
  exit 0
}

fail "unknown session $session"
