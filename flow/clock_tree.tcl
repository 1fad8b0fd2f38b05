# Nets that clock no register route on these layers, and their estimate uses them.
set clock_trunk_layers {M6 M7}

proc is_tree_cell {inst} {
  set cell [get_lib_cells -of_objects [get_cells -quiet [$inst getName]]]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The first cell above a pin that is not a buffer or inverter, or "" for a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_tree_cell $inst]} {
      return $inst
    }
    set net [[input_iterm $inst] getNet]
  }
  return ""
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_gate_cells}]
}

proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      lappend found [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  return $found
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins of the registers and memories that a clock reaches, without clock gates.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$cell in $::clock_gate_cells} continue
    lappend sinks $pin
  }
  return $sinks
}

# Latest rising arrival of a clock at a pin in ps, over the loaded corners.
proc latest_arrival {pin clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# Latest arrival at each sink of a clock, by database pin.
proc sink_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    set latest [latest_arrival $pin $clock]
    if {$latest ne ""} {
      dict set arrivals [sta::sta_to_db_pin $pin] $latest
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK TREE BUILDER
# Sinks are split by median bisection into equal groups, every branch to the
# same depth, so that each sink sees the same number of buffers. A leaf buffer
# drives each group, the level above them has a fanout of eight, and each
# level further up a fanout of four, because those nets are long.

proc sink_entries {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_location $iterm] x y
    lappend entries [list $x $y $iterm]
  }
  return $entries
}

proc bisect {entries levels} {
  if {$levels == 0} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set axis 0
  if {[llength $entries] > 1 && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 1
  }
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] [expr {$levels - 1}]] \
    [bisect [lrange $sorted $half end] [expr {$levels - 1}]]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc add_clock_buffer {master_name name location input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

proc bisection_depth {count leaf_size} {
  set depth 0
  while {$count > $leaf_size * (1 << $depth)} {
    incr depth
  }
  return $depth
}

# Sink groups of at most leaf_size, as {x y iterm} lists. A group whose sinks
# spread over more than leaf_span (width plus height, in um) is split again,
# since its leaf net would otherwise set the latest arrival of the whole tree
# (scattered gated registers gave 140 to 176 um nets).

proc entry_span {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  return [dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_wide {cluster leaf_span} {
  if {[llength $cluster] < 2 || [entry_span $cluster] <= $leaf_span} {
    return [list $cluster]
  }
  set halves [bisect $cluster 1]
  return [concat [split_wide [lindex $halves 0] $leaf_span] [split_wide [lindex $halves 1] $leaf_span]]
}

proc leaf_clusters {iterms leaf_size leaf_span} {
  set entries {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend entries [list $x $y $iterm]
  }
  if {![llength $entries]} {
    return {}
  }
  set clusters {}
  foreach cluster [bisect $entries [bisection_depth [llength $entries] $leaf_size]] {
    if {[llength $cluster]} {
      lappend clusters {*}[split_wide $cluster $leaf_span]
    }
  }
  return $clusters
}

proc tree_levels {depth} {
  set levels [list $depth]
  set level [expr {$depth - 3}]
  while {$level > 0} {
    lappend levels $level
    incr level -2
  }
  if {$depth > 0} {
    lappend levels 0
  }
  return [lsort -integer $levels]
}

# Builds the tree below a driven net and returns {level {nets}} from the top.
proc build_clock_tree {root prefix leaf_size} {
  set entries [sink_entries $root]
  set count [llength $entries]
  if {$count == 0} {
    return {}
  }
  set depth [bisection_depth $count $leaf_size]
  set leaves [bisect $entries $depth]
  set levels [tree_levels $depth]
  foreach entry $entries {
    [lindex $entry 2] disconnect
  }

  # Where the first level fans out to four quarters, it is four buffers side by
  # side instead of one, so that each quarter's trunk has a driver of its own.
  set quarters [expr {[llength $levels] > 1 && [lindex $levels 1] == 2}]
  set middle [centroid $entries]

  set built {}
  set parents [list [list $root 0 [expr {[llength $leaves] - 1}]]]
  foreach level $levels {
    set span [expr {1 << ($depth - $level)}]
    if {$level == 0 && $quarters} {
      set span [expr {1 << ($depth - 2)}]
    }
    if {$level == $depth} {
      set master $::clock_sink_buffer
    } elseif {$level >= $depth - 3} {
      set master $::clock_root_buffer
    } else {
      set master [lindex $::clock_tree_buffers end]
    }
    set nodes {}
    set nets {}
    foreach parent $parents {
      lassign $parent parent_net first last
      for {set start $first} {$start <= $last} {incr start $span} {
        set points [concat {*}[lrange $leaves $start [expr {$start + $span - 1}]]]
        if {![llength $points]} continue
        set location [expr {$level == 0 ? $middle : [centroid $points]}]
        set net [add_clock_buffer $master ${prefix}_l${level}_$start $location $parent_net]
        lappend nodes [list $net $start [expr {$start + $span - 1}]]
        lappend nets $net
      }
    }
    lappend built $level $nets
    set parents $nodes
  }

  foreach node $parents {
    lassign $node net first
    foreach entry [lindex $leaves $first] {
      [lindex $entry 2] connect $net
    }
  }
  return $built
}

# GATE COPIES
# A gate is copied to each group of at most gate_leaf_sinks of its registers,
# and each copy is placed at its group's centroid with its clock input on
# clock_net. Placement makes the copies, so that it times and buffers the
# enable nets that the block will have, and the tree stage splits again only
# a group that placement has spread. Returns the number of new copies.
#
# A gate copy drives more slowly than the leaf buffer: on run F1 every clock
# pin over 60 ps at TT sat behind a gate with 17 to 25 registers.
set gate_cell ICGx3_ASAP7_75t_L    ;# drives a leaf group about as fast as the leaf buffer
set gate_leaf_sinks 16
set gate_leaf_span 32.0

proc copy_clock_gate {gate clock_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gate_cell]
  set output [[$gate findITerm GCLK] getNet]
  set gated {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_tree_cell [$iterm getInst]] || [is_clock_gate [$iterm getInst]]} {
      fail "[plain_name [$iterm getInst]] stands between [plain_name $gate] and its registers"
    }
    lappend gated $iterm
  }
  $gate swapMaster $master

  set copies 0
  set number 0
  foreach cluster [leaf_clusters $gated $::gate_leaf_sinks $::gate_leaf_span] {
    lassign [centroid $cluster] x y
    if {$number == 0} {
      set copy $gate
      set net $output
    } else {
      set base [clean_name [plain_name $gate]]_copy
      set index $number
      while {[$block findInst ${base}_$index] ne "NULL"} {
        incr index
      }
      set copy [odb::dbInst_create $block $master ${base}_$index]
      $copy setSourceType TIMING
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $clock_net
      set net [odb::dbNet_create $block ${base}_${index}_clock]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach entry $cluster {
      [lindex $entry 2] disconnect
      [lindex $entry 2] connect $net
    }
    incr number
  }
  return $copies
}

proc clean_name {name} {
  return [regsub -all {[^A-Za-z0-9_]+} $name _]
}

# A buffer right at a clock port, so that the port's driver sees one input pin.
proc buffer_clock_port {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[[ord::get_db] findMaster $master] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[[ord::get_db] findMaster $master] getHeight])}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set output [add_clock_buffer $master ${port}_root [list $x $y] $net]
  foreach iterm $loads {
    $iterm connect $output
  }
  return $output
}

# Delay buffers in front of a clock pin, next to it.
proc pad_clock_pin {iterm count prefix} {
  set net [$iterm getNet]
  set location [iterm_location $iterm]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set net [add_clock_buffer [lindex $::clock_tree_buffers 0] ${prefix}_$index $location $net]
  }
  $iterm connect $net
}

# Sink arrivals grouped by the cell that drives the sink's clock pin.
proc arrivals_by_driver {arrivals} {
  set groups {}
  dict for {iterm time} $arrivals {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} continue
    dict lappend groups [$driver getInst] $time
  }
  return $groups
}

# The clock port whose free tree a net belongs to.
proc clock_of_net {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
      error "net [$net getName] is not on the free tree of a clock port"
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
}

# TIMING SUMMARY
# Worst and total negative slack, setup at ss and hold at ff.
proc report_timing_summary {tag} {
  foreach {corner delay} {ss max ff min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "%s %s %s: worst %.1f ps, total %.1f ps over %d endpoints" $tag $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total [llength $failing]]
  }
}

# CLASS MARGINS
# An endpoint class whose repair margin (flow/tech/margins.tcl) is larger than
# the register margin, which is the stage's repair margin, is held to it by
# extra setup uncertainty on its capture clock pins while the stage repairs.
# Only memory inputs can be held so: a clock gate's clock pin uncertainty
# would reach the registers behind the gate too.
#
# A pin's uncertainty replaces its clock's, so the clock's own is measured
# first, as the slack that a pin uncertainty of zero gives back at a memory
# input, and every macro's slack is read again to show that it lost exactly
# the extra margin.
proc constrained_input {inst_name} {
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      return [list $pin $slack]
    }
  }
  fail "class margins: $inst_name has no constrained data input"
}

proc apply_class_margins {stage} {
  set margin [dict get $::repair_margins $stage]
  set setup [dict get $margin setup]
  if {[dict get $margin gate_enable] > $setup} {
    fail "class margins: the $stage gate enable margin exceeds the register margin, which repair cannot hold"
  }
  set extra [expr {[dict get $margin memory_input] - $setup}]
  set ::class_margin_pins {}
  if {$extra <= 0} {
    puts "class margins: $stage repairs every class to the register margin of $setup ps"
    return
  }
  set probes {}
  foreach iterm [macro_clock_pins] {
    set inst_name [[$iterm getInst] getName]
    lappend ::class_margin_pins [sta::find_pin "$inst_name/[[$iterm getMTerm] getName]"]
    lappend probes {*}[constrained_input $inst_name]
  }
  if {$::class_margin_pins eq {}} {
    fail "class margins: no memory clock pins"
  }
  lassign $probes probe slack
  set_clock_uncertainty -setup 0 [lindex $::class_margin_pins 0]
  set clock_uncertainty [expr {[get_property $probe slack_max] - $slack}]
  unset_clock_uncertainty -setup [lindex $::class_margin_pins 0]
  set_clock_uncertainty -setup [expr {$clock_uncertainty + $extra}] $::class_margin_pins
  foreach {pin before} $probes {
    set lost [expr {$before - [get_property $pin slack_max]}]
    if {abs($lost - $extra) > 0.01} {
      fail "class margins: [get_full_name $pin] lost $lost ps of slack, not $extra"
    }
  }
  puts [format "class margins: %d memory clock pins at %.1f ps setup uncertainty (clock %.1f ps + %d ps), so memory inputs repair to %d ps" \
    [llength $::class_margin_pins] [expr {$clock_uncertainty + $extra}] $clock_uncertainty $extra [dict get $margin memory_input]]
}

proc remove_class_margins {} {
  if {$::class_margin_pins ne {}} {
    unset_clock_uncertainty -setup $::class_margin_pins
    set ::class_margin_pins {}
  }
}
