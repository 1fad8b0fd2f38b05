source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/tech/clock_cells.tcl

# The ECO runs in two passes on the routed database, each in a session of its
# own: the clock pass splits the core clock's top tree net (eco_clock.odb),
# then the repair pass mends what extracted timing still misses (eco.odb).
# Each pass legalizes only new and resized cells, destroys the wires of the
# nets on them and routes those nets again.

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
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
  write_spef $::env(ECO_SPEF)
  exit 0
}

set ::clock_tree_built 1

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
# route. Returns the number of such nets.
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
# and what it routed before the stop stays behind as shorts. Each attempt
# therefore runs in a session of its own from the database as it was before
# routing. The wires of every net on a cell that stopped an attempt are
# destroyed in the next, at most eight times.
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
    set cells [read $channel]
    close $channel
    puts "$tag pass, route attempt $attempt: DRT-1231 on $cells"
    lappend released {*}$cells
  }
  fail "detailed route of the $tag pass stopped with DRT-1231 eight times"
}

if {[info exists ::env(ECO_ROUTE)]} {
  set tag $::env(ECO_ROUTE)
  read_db [file join $flow_dir ${tag}_unrouted.odb]
  set block [ord::get_db_block]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $clock_trunk_layers -]
  if {![grt::have_routes]} {
    fail "${tag}_unrouted.odb holds no global routes"
  }
  set nets {}
  foreach name $::env(ECO_RELEASE) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name names no instance"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set nets [$net getName] 1
    }
  }
  puts "$tag pass: wires destroyed on [dict size $nets] nets of [llength $::env(ECO_RELEASE)] cells"

  set report [file join $report_dir ${tag}_drc.rpt]
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$status} {
    # The message escapes the brackets of bus bits as the database does.
    set cells {}
    foreach {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend cells [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    if {[string match *DRT-1231* $message] && [llength $cells]} {
      set channel [open $::env(ECO_STOPPED) w]
      puts $channel [lsort -unique $cells]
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
  write_db [file join $flow_dir $tag.odb]
  exit 0
}

# CLOCK PASS
# In the tree builder's first level one buffer drives the four quarter
# buffers over 400 um of trunk. On run F1 that net delayed the farthest
# quarter by 43.8 ps of wire at ss, and the core clock's insertion was
# 352.8 ps against 350. Each further load of that net gets a buffer of its
# own beside the first, so that every quarter has a wire of its own.
if {[info exists ::env(ECO_PASS)]} {
  set timing_corners {tt}
  read_stage route
  set block [ord::get_db_block]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $clock_trunk_layers -]
  set spef [file join $flow_dir eco_routed.spef]
  extract [file join $flow_dir route.odb] $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  clock_insertion "routed, at tt"

  set kept [snapshot]
  set released {}
  global_route -start_incremental
  set first [$block findInst tree_clk_core_l0_0]
  if {$first eq "NULL"} {
    fail "the core clock's tree has no first-level buffer tree_clk_core_l0_0"
  }
  set input [[input_iterm $first] getNet]
  set output [[$first findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set rule [$output getNonDefaultRule]
  set index 0
  foreach iterm [lrange $loads 1 end] {
    incr index
    set net [add_clock_buffer [[$first getMaster] getName] tree_clk_core_l0_split_$index \
      [$first getOrigin] $input]
    $iterm disconnect
    $iterm connect $net
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    lappend released $net
  }
  lappend released $input $output
  puts "clock pass: tree_clk_core_l0_0 drove [llength $loads] loads, $index buffers added beside it"

  # LEAF SLEW
  # Sign-off holds every clock pin to 60 ps at tt, and on run F1 206 pins were
  # over (worst 65.7 ps, which this extraction reads alike), all behind clock
  # gates with 17 to 25 registers. A leaf driver with a sink over 57 ps gets a
  # copy, fed like itself, that takes the half of its sinks on one side.
  set leaf_slew_limit 57.0
  set slow {}
  foreach pin [clock_sinks clk_core] {
    if {[get_property $pin slew_max] > $leaf_slew_limit} {
      set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$driver ne ""} {
        dict set slow [$driver getInst] 1
      }
    }
  }
  set copies 0
  foreach driver [dict keys $slow] {
    set output [[$driver findITerm [expr {[is_clock_gate $driver] ? "GCLK" : "Y"}]] getNet]
    set entries [sink_entries $output]
    if {[llength $entries] < 4} continue
    set half [lindex [bisect $entries 1] 1]
    set copy [odb::dbInst_create $block [$driver getMaster] [clean_name [plain_name $driver]]_leaf_split]
    $copy setSourceType TIMING
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [clean_name [plain_name $driver]]_leaf_split_clock]
    $net setSigType CLOCK
    [$copy findITerm [expr {[is_clock_gate $driver] ? "GCLK" : "Y"}]] connect $net
    foreach entry $half {
      [lindex $entry 2] disconnect
      [lindex $entry 2] connect $net
    }
    $copy setLocation {*}[centroid $half]
    $copy setPlacementStatus PLACED
    lappend released $output
    incr copies
  }
  puts "clock pass: [dict size $slow] leaf drivers with a sink over $leaf_slew_limit ps at tt, $copies split"
  set count [legalize_and_release $kept $released]
  puts "clock pass: nets rerouted: $count"
  global_route -end_incremental -congestion_report_file [file join $report_dir eco_clock_congestion.rpt]
  check_placement -verbose
  check_clock_cells
  route_changes eco_clock
  exit 0
}

file delete -force [file join $flow_dir eco_clock.odb]
if {[catch {exec env ECO_PASS=clock openroad -no_init -exit [info script] >@ stdout 2>@ stderr} message]} {
  fail "the clock pass stopped: $message"
}
if {![file exists [file join $flow_dir eco_clock.odb]]} {
  fail "the clock pass wrote no eco_clock.odb"
}

# REPAIR PASS
read_stage eco_clock
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $clock_trunk_layers -]
set spef [file join $flow_dir eco_clock.spef]
extract [file join $flow_dir eco_clock.odb] $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
clock_insertion "after the clock pass"
set before [violations]

set misses 0
foreach {corner delay count worst} $before {
  incr misses $count
}
if {!$misses} {
  puts "nothing to repair, the database of the clock pass passes unchanged"
  file copy -force [file join $flow_dir eco_clock.odb] [file join $flow_dir eco.odb]
  exit 0
}

set kept [snapshot]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set count [legalize_and_release $kept {}]
puts "nets rerouted: $count"
if {!$count} {
  puts "repair changed nothing, the database of the clock pass passes unchanged"
  file copy -force [file join $flow_dir eco_clock.odb] [file join $flow_dir eco.odb]
  exit 0
}
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]
check_placement -verbose
check_clock_cells
check_slvt_share
route_changes eco

# RESULT
set spef [file join $flow_dir eco.spef]
extract [file join $flow_dir eco.odb] $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
clock_insertion "after the repair pass"
violations
