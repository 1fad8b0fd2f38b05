source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/tech/clock_cells.tcl

# DRIVE SWAP
# The last slew misses of the routed database are mended without routing. The
# driver of a load pin over its slew limit takes the SLVT flavour of the same
# cell, whose layout differs only in its threshold implant, so every pin and
# wire stays where it is. On run F4 the ECO's two rounds left one load pin
# over the limit at SS, _112283_/C1 at 323.8 ps against 320 ps, 42 um from
# its driver, the QN of a scan flop (SDFHx1, which has no stronger size):
# repair_design had judged the net by its driver's own slew of 300 ps.
# Clock-tree cells, the buffers and inverters on a clock network, are never
# swapped, and the stage fails when a swap leaves setup or hold worse than it
# found them. A buffer off the clock network is swapped like any other driver:
# on run F7 the stage took the wire buffers ahead of four write-data pins of
# bank 3 (up to 620 ps against 320) for tree cells and left them.

set ::clock_tree_built 1
read_stage eco
set spef [file join $flow_dir eco.spef]
if {![file exists $spef]} {
  fail "$spef is missing: the ECO stage writes it from eco.odb"
}
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}

proc slew_misses {} {
  set report [file join $::report_dir swap_slew.rpt]
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line whole pin limit slew slack]} {
      lappend pins $pin $slew $limit
    } elseif {[string match *VIOLATED* $line]} {
      fail "unparsed line in $report: $line"
    }
  }
  if {[llength $pins] / 3 != [sta::max_slew_violation_count]} {
    fail "$report lists [expr {[llength $pins] / 3}] pins, OpenSTA counts [sta::max_slew_violation_count]"
  }
  return $pins
}

proc worst {corner delay} {
  # One path for each path group: the worst is the least of them.
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no $delay path at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set setup_before [worst ss max]
set hold_before [worst ff min]
set misses [slew_misses]
puts [format "before: %d slew misses, setup %.1f ps at ss, hold %.1f ps at ff" \
  [expr {[llength $misses] / 3}] $setup_before $hold_before]

set swapped 0
foreach {name slew limit} $misses {
  # The report prints bus bits plainly, and a pattern reads brackets as a set.
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    fail "$name names [llength $pin] pins"
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    puts "$name: driven by a port, left as it is"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[is_tree_cell $inst] && [sta::is_clock $driver]} {
    puts "$name: driven by the clock-tree cell [$inst getName], left as it is"
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master whole stem flavour]} {
    puts "$name: driver $master has no faster flavour"
    continue
  }
  set faster ${stem}SL
  if {[get_lib_cells -quiet */$faster] eq ""} {
    fail "$faster is not in the loaded libraries"
  }
  replace_cell $cell $faster
  puts [format "%s: %.1f ps against %.1f, driver %s from %s to %s" $name $slew $limit [$inst getName] $master $faster]
  incr swapped
}

set setup_after [worst ss max]
set hold_after [worst ff min]
set left [slew_misses]
puts [format "after %d swaps: %d slew misses, setup %.1f ps at ss, hold %.1f ps at ff" \
  $swapped [expr {[llength $left] / 3}] $setup_after $hold_after]
if {$setup_after < min(0.0, $setup_before) || $hold_after < min(0.0, $hold_before)} {
  fail "the swaps left setup or hold below zero and worse than before"
}
check_clock_cells
check_slvt_share
write_stage swap
