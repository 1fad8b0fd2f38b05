source [file join [file dirname [info script]] settings.tcl]
source $::env(TECH_SETUP)
source flow/tech/dont_use.tcl

set flow_dir $::env(FLOW_BUILD)
set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc fail {message} {
  puts stderr "FLOW-ERROR: $message"
  exit 1
}

proc read_libraries {} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach file $::liberty_files([string toupper $corner]) {
      read_liberty -corner $corner $file
    }
  }
}

proc apply_tech_settings {} {
  source flow/tech/layer_rc.tcl
  set_dont_use $::dont_use_cells
}

proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_clock_layer
}

# A constraint that names nothing only warns in OpenSTA, so every warning while the SDC
# is read stops the flow.
proc read_constraints {} {
  utl::teeStringBegin
  set status [catch {read_sdc $::env(FLOW_SDC)} message]
  set output [utl::teeStringEnd]
  if {$status} {
    fail "SDC: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $output]
  if {$warnings ne {}} {
    fail "SDC: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    fail "check_setup found unconstrained or unclocked logic"
  }
}

proc read_stage {stage} {
  read_db [file join $::flow_dir $stage.odb]
  read_libraries
  apply_tech_settings
  set_layers
  read_constraints
}

proc write_stage {stage} {
  write_db [file join $::flow_dir $stage.odb]
}

proc tech_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::place_site]
    if {$site ne "NULL"} {
      return $site
    }
  }
  fail "site $::place_site not found"
}

# Instance names as Yosys writes them, with the escapes that OpenDB keeps removed.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set index {}
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [plain_name $inst] -> index]} {
      lappend found [list [expr {$index eq {} ? 0 : $index}] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Inside the core, turned only by flips, on the site grid in x and the M4 track grid in
# y, overlapping no other macro. Two macros taller than a third of the core never share
# an x range, since the band between them could not hold the logic of both.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[tech_site] getWidth]
  set track_pitch [[[ord::get_db_tech] findLayer $::pin_layer_horizontal] getPitch]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors {}
  foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend errors "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend errors "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $track_pitch} {
      lappend errors "$name at ([dbu [$box xMin]], [dbu [$box yMin]]) is off the placement grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$x_overlap > 0 && $y_overlap > 0} {
        lappend errors "[plain_name $first] overlaps [plain_name $second]"
      }
      set third [expr {([$core yMax] - [$core yMin]) / 3}]
      set tall [expr {[$a getDY] > $third && [$b getDY] > $third}]
      if {$tall && $x_overlap > 0 && $y_overlap <= 0} {
        lappend errors "[plain_name $first] and [plain_name $second] share an x range"
      }
    }
  }
  return $errors
}

# Every instance's supply pins must sit on VDD or VSS.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [plain_name $inst]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    fail "$open supply pins are not connected"
  }
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Setup slack of every constrained endpoint at one corner, the worst where an
# endpoint is in more than one path group, for scripts/stage_margins.tcl.
proc write_endpoint_slacks {file corner} {
  set worst {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    foreach path [find_timing_paths -path_delay max -corner $corner -path_group [list $group] \
      -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $group]
      }
    }
  }
  if {![dict size $worst]} {
    fail "no constrained endpoint for $file"
  }
  set channel [open $file w]
  puts $channel [join {endpoint slack group} \t]
  dict for {name entry} $worst {
    puts $channel [join [list $name [format %.2f [lindex $entry 0]] [lindex $entry 1]] \t]
  }
  close $channel
  puts "endpoint slacks: [dict size $worst] endpoints at $corner in $file"
}

# A SPEF that names a pin or net the database lacks only warns, so every
# warning while it is read stops the flow.
proc read_spef_strict {corner spef} {
  utl::teeStringBegin
  set status [catch {read_spef -corner $corner $spef} message]
  set output [utl::teeStringEnd]
  if {$status} {
    fail "SPEF: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $output]
  if {$warnings ne {}} {
    fail "SPEF: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}
