# REPAIR MARGINS
# Slack in ps kept beyond zero. On run F1 the sign-off run read setup as this
# flow's OpenRCX view did (-12.9 ps on the same 6 endpoints), but hold 3.4 ps
# apart on the memory address inputs, so hold keeps 5 ps.
set eco_setup_margin 2
set eco_hold_margin 5

# EXTRACTION SESSION
# Extraction drops the router's patches from the database in memory, so each
# database is extracted in a session of its own, which this script starts.
proc extract {database spef} {
  exec env ECO_EXTRACT=$database ECO_SPEF=$spef openroad -no_init -exit [info script] >@ stdout 2>@ stderr
}

proc extract_session {} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
  write_spef $::env(ECO_SPEF)
}

proc violations {} {
  set found {}
  foreach {corner delay} {ss max ff min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
    lappend found $corner $delay [llength $paths] $worst
    puts [format "%s %s: %d endpoints below zero, worst %.1f ps" $corner $delay [llength $paths] $worst]
  }
  set slews [sta::max_slew_violation_count]
  puts "slew limit misses: $slews"
  lappend found slew max $slews 0
  return $found
}

proc clock_insertion {tag} {
  set arrivals [dict values [sink_arrivals clk_core]]
  puts [format "%s: clk_core insertion %.1f ps, skew %.1f ps over %d sinks" $tag \
    [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
}

# Every instance with its master, to tell new and resized cells afterwards.
proc snapshot {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set kept $inst [list [[$inst getMaster] getName] [$inst getOrigin]]
  }
  return $kept
}

# LEGALIZATION
# Cells that exist unchanged keep their place: only new and resized cells
# move. Every net on a new, resized or moved cell, and every net in extra,
# loses its wires, so the router draws it again from the incremental global
# route. Trunk nets are never among them, since their cells are held. Returns
# the number of such nets.
proc legalize_and_release {kept extra} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $kept $inst] && [lindex [dict get $kept $inst] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 60}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach net $extra {
    dict set touched $net 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $kept $inst] && [dict get $kept $inst] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# DETAILED ROUTE
# An ECO's detailed route can stop with DRT-1231 on a pin that no access
# point of its routing window reaches, also on nets that were not touched,
# and what it routed before the stop stays behind as shorts. It can also stop
# with DRT-0206 when a net that it ripped up and routed again leaves a pin
# unvisited (run E1: a trunk net beside new hold buffers). Each attempt
# therefore runs in a session of its own from the database as it was before
# routing, and the next attempt destroys the wires of every net on a cell
# that stopped the last one, or of the net itself, at most eight times.
proc route_changes {tag} {
  set unrouted [file join $::flow_dir ${tag}_unrouted.odb]
  set stopped [file join $::flow_dir ${tag}_stopped.txt]
  write_db $unrouted
  set released {}
  file delete -force [file join $::flow_dir $tag.odb]
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    file delete -force $stopped
    set status [catch {exec env ECO_ROUTE=$tag ECO_RELEASE=$released ECO_STOPPED=$stopped \
      openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]
    if {!$status} {
      return
    }
    if {![file exists $stopped]} {
      fail "detailed route of the $tag pass stopped, see the log above"
    }
    set channel [open $stopped]
    set objects [read $channel]
    close $channel
    puts "$tag pass, route attempt $attempt stopped on: $objects"
    lappend released {*}$objects
  }
  fail "detailed route of the $tag pass stopped eight times"
}

# TRUNK OUTLINES
# The detailed router, reading a routed database, takes a wire of the trunk
# rule narrower than the 0.16 um that is drawn, so against it neither its
# route nor its check keeps the 0.072 um that the LEF's spacing table asks of
# wires over 0.033 um (run F10: a root net routed again 0.032 um from
# another). The first detailed route draws the trunk itself and keeps it.
# Every trunk wire on the trunk layers therefore gets a patch of its drawn
# outline, read back from a DEF of the trunk nets, before the ECO routes.
proc draw_trunk_outlines {} {
  set block [ord::get_db_block]
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set trunks [$net getName] {}
    }
  }
  if {![dict size $trunks]} {
    puts "trunk outlines: no routed trunk net"
    return
  }
  set full [file join $::flow_dir trunk_outlines_full.def]
  write_def $full
  set channel [open $full]
  set section 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$section} {
      set section [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      set name [expr {[dict exists $trunks $found] ? $found : ""}]
    }
    if {$name ne ""} {
      dict lappend trunks $name $line
    }
  }
  close $channel
  file delete $full

  set segments 0
  set patches 0
  set text {}
  dict for {name lines} $trunks {
    set patch {}
    foreach line $lines {
      if {[regexp {(?:ROUTED|NEW) (M\d) \([^)]*\) \(} $line -> layer] && $layer in $::clock_trunk_layers} {
        incr segments
      }
      if {![regexp {(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) (\d+) \) \( (\S+) (\S+) (\d+) \)} $line -> \
          layer x1 y1 begin x2 y2 end] || $layer ni $::clock_trunk_layers} continue
      if {$x2 eq "*"} { set x2 $x1 }
      if {$y2 eq "*"} { set y2 $y1 }
      # The extension of a trunk path is its half width.
      if {$y1 == $y2} {
        set rect [list [expr {min($x1, $x2) - $x1 - $begin}] -$begin [expr {max($x1, $x2) - $x1 + $end}] $begin]
      } else {
        set rect [list -$begin [expr {min($y1, $y2) - $y1 - $begin}] $begin [expr {max($y1, $y2) - $y1 + $end}]]
      }
      # A later round finds the patches of the earlier one.
      set outline "NEW $layer ( $x1 $y1 ) RECT ( $rect )"
      if {$outline ni [lmap entry $lines {string trim $entry}]} {
        lappend patch "      $outline"
      }
      incr patches
    }
    set body [string trimright [join $lines \n]]
    if {[string index $body end] ne ";"} {
      fail "trunk outlines: the DEF entry of $name does not end"
    }
    append text [string range $body 0 end-1] \n [join $patch \n] " ;\n"
  }
  if {$patches != $segments} {
    fail "trunk outlines: $patches patches for $segments trunk-layer segments"
  }

  set nets_def [file join $::flow_dir trunk_outlines.def]
  set channel [open $nets_def w]
  puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $channel "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS [dict size $trunks] ;"
  puts -nonewline $channel $text
  puts $channel "END NETS\nEND DESIGN"
  close $channel

  set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
  dict for {name lines} $trunks {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  read_def -floorplan_initialize $nets_def
  set routed 0
  dict for {name lines} $trunks {
    if {[[$block findNet $name] getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed != [dict size $trunks]} {
    fail "trunk outlines: $routed of [dict size $trunks] trunk nets read back"
  }
  if {$counts ne [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]} {
    fail "trunk outlines: reading the trunk nets changed the design's cells, nets or ports"
  }
  puts "trunk outlines: $patches patches on [dict size $trunks] trunk nets"
}

proc route_session {} {
  set tag $::env(ECO_ROUTE)
  read_db [file join $::flow_dir ${tag}_unrouted.odb]
  set block [ord::get_db_block]
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock [join $::clock_trunk_layers -]
  if {![grt::have_routes]} {
    fail "${tag}_unrouted.odb holds no global routes"
  }
  set nets {}
  foreach {kind name} $::env(ECO_RELEASE) {
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "$name names no net"
      }
      set released [list $net]
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "$name names no instance"
      }
      set released [lmap iterm [$inst getITerms] {$iterm getNet}]
    }
    foreach net $released {
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set nets [$net getName] 1
    }
  }
  puts "$tag pass: wires destroyed on [dict size $nets] nets of [expr {[llength $::env(ECO_RELEASE)] / 2}] cells and nets"
  draw_trunk_outlines

  set report [file join $::report_dir ${tag}_drc.rpt]
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$status} {
    # The message escapes the brackets of bus bits as the database does.
    set objects {}
    if {[string match *DRT-1231* $message]} {
      foreach {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        dict set objects [string range $pin 0 [expr {[string last / $pin] - 1}]] cell
      }
    } elseif {[string match *DRT-0206* $message]} {
      foreach {whole net} [regexp -all -inline {checkConnectivity break, net (\S+)} $output] {
        dict set objects $net net
      }
    }
    if {[dict size $objects]} {
      set channel [open $::env(ECO_STOPPED) w]
      dict for {name kind} $objects {
        puts $channel [list $kind $name]
      }
      close $channel
    }
    fail "detailed route stopped: $message"
  }
  if {![design_is_routed -verbose]} {
    fail "nets are left unrouted after the $tag pass"
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$markers} {
    fail "the router left $markers markers after the $tag pass"
  }
  write_db [file join $::flow_dir $tag.odb]
}

# ROUNDS
# A round repairs one database in a session of its own: it extracts it, times
# it, repairs, legalizes and routes the changes. Its new nets have no
# parasitics while it repairs, so the next round extracts its result and
# repairs what that still misses. On run F3 a single round left setup at
# -73.0 ps on the wire buffers that it had added.
set eco_rounds 2

proc read_design {path} {
  read_db $path
  read_libraries
  apply_tech_settings
  set_layers
  read_constraints
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock [join $::clock_trunk_layers -]
}

proc time_extracted {database spef tag} {
  extract $database $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
  clock_insertion $tag
  return [violations]
}

proc write_status {status} {
  set channel [open $::env(ECO_STATUS) w]
  puts $channel $status
  close $channel
}

proc repair_round {} {
  set round $::env(ECO_ROUND)
  read_design $::env(ECO_FROM)
  set block [ord::get_db_block]
  set before [time_extracted $::env(ECO_FROM) [file join $::flow_dir eco_${round}_input.spef] "round $round, routed"]

  set misses 0
  foreach {corner delay count worst} $before {
    incr misses $count
  }
  if {!$misses} {
    puts "round $round: nothing to repair"
    write_status clean
    return
  }

  # REPAIR
  # The tree's cells and nets are held, so that repair never changes the tree.
  # Scan enable nets are released for repair_design, as at placement.
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    set driver [net_driver $net]
    if {$driver ne "" && [is_tree_cell [$driver getInst]]} {
      set_dont_touch [get_cells [[$driver getInst] getName]]
    }
    incr held
  }
  puts "clock nets held: $held"

  # An ECO on a released layout holds the cells and nets that it started
  # from, each line of the file ECO_HELD a kind (cell or net) and a name, so
  # that repair adds cells and never resizes, moves or buffers a released
  # one. The flag is the database's own, which repair reads.
  if {$::env(ECO_HELD) ne ""} {
    set channel [open $::env(ECO_HELD)]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set counts {}
    foreach line $lines {
      lassign $line kind name
      set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
      if {$object eq "NULL"} {
        fail "held $kind $name is not in the database"
      }
      $object setDoNotTouch 1
      dict incr counts $kind
    }
    puts "start cells and nets held: $counts"
  }

  set kept [snapshot]
  global_route -start_incremental
  # The delay cells are kept for hold alone: on run F3 repair_design put 13 of
  # them on long nets, whose wires exist only after the route, so neither it nor
  # repair_timing saw their load, and setup fell to -73.0 ps once extracted.
  set delay_cells [get_lib_cells */HB*]
  set_dont_use $delay_cells
  set scan_controls [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_controls
  repair_design
  set_case_analysis 0 $scan_controls
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::eco_setup_margin
  set count [legalize_and_release $kept {}]
  puts "round $round: nets rerouted: $count"
  if {!$count} {
    puts "round $round: repair changed nothing"
    write_status unchanged
    return
  }
  global_route -end_incremental -congestion_report_file [file join $::report_dir eco_${round}_congestion.rpt]
  check_placement -verbose
  check_clock_cells
  check_slvt_share
  route_changes eco_$round
  write_status routed
}

# DRIVER
# Rounds from a routed database, with the cells and nets named in the file
# held, if one is given. Returns the last database that they wrote.
proc repair_rounds {from {held ""}} {
  set status [file join $::flow_dir eco_status.txt]
  for {set round 1} {$round <= $::eco_rounds} {incr round} {
    file delete -force $status
    if {[catch {exec env ECO_ROUND=$round ECO_FROM=$from ECO_STATUS=$status ECO_HELD=$held \
        openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      fail "ECO round $round failed, see the log above"
    }
    if {![file exists $status]} {
      fail "ECO round $round wrote no status"
    }
    set channel [open $status]
    set result [string trim [read $channel]]
    close $channel
    puts "ECO round $round: $result"
    if {$result ne "routed"} break
    set from [file join $::flow_dir eco_$round.odb]
  }
  return $from
}

# SESSIONS
# The procs above start the top script again with one of these settings.
proc eco_session {} {
  foreach {setting session} {ECO_EXTRACT extract_session ECO_ROUTE route_session ECO_ROUND repair_round} {
    if {[info exists ::env($setting)]} {
      $session
      exit 0
    }
  }
}
