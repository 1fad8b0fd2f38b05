source flow/common.tcl

# TARGETS
set target_utilization 0.53
set target_outline {275.4 183.6}
set target_die_area 50564
set target_chains 8
set target_signal_top M7
set target_supply_layers {M8 M9}
set array_density_limit 0.70

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $flow_dir place.odb]}]
if {![file exists $database]} {
  fail "no placed database at $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {name ok detail} {
  puts [format "%-6s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc area {box} {
  return [expr {[dbu [expr {[$box xMax] - [$box xMin]}]] * [dbu [expr {[$box yMax] - [$box yMin]}]]}]
}

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
  }
}

# OUTLINE AND UTILIZATION
# The floorplan records the synthesized netlist's cell area, since scan, buffers and
# taps have grown the placed one since.
set die_width [dbu [expr {[$die xMax] - [$die xMin]}]]
set die_height [dbu [expr {[$die yMax] - [$die yMin]}]]
lassign $target_outline outline_width outline_height
verdict outline [expr {abs($die_width - $outline_width) < 1e-3 && abs($die_height - $outline_height) < 1e-3 && $die_width * $die_height <= $target_die_area}] \
  [format "die %.3f x %.3f um, %.1f um2 (held %.1f x %.1f, at most %d um2)" $die_width $die_height [expr {$die_width * $die_height}] $outline_width $outline_height $target_die_area]

set recorded [odb::dbDoubleProperty_find $block starting_cell_area]
if {$recorded eq "NULL"} {
  verdict utilization 0 "the database holds no starting cell area"
} else {
  set starting [expr {([$recorded getValue] + $macro_area) / [area $core]}]
  verdict utilization [expr {$core_utilization == $target_utilization && abs($starting - $core_utilization) <= $utilization_tolerance}] \
    [format "starting %.2f%% against %.0f%% +- %.0f" [expr {100 * $starting}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
}

set placed_area $macro_area
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set placed_area [expr {$placed_area + [area [$inst getBBox]]}]
  }
}
puts [format "INFO   placed utilization     %.2f%% (cells, taps and macros over the core)" [expr {100 * $placed_area / [area $core]}]]

# MACROS
set errors [check_macros]
verdict macro_placement [expr {$errors eq {}}] [expr {$errors eq {} ? "[llength $macros] macros legal" : [join $errors {; }]}]

proc overlap {a_low a_high b_low b_high} {
  return [expr {min($a_high, $b_high) - max($a_low, $b_low)}]
}

# The pin edge is found from the pins themselves, so that a rotation or a flip shows.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      return [expr {([$pin xMin] + [$pin xMax]) / 2 < $middle ? "west" : "east"}]
    }
  }
  return none
}

# Mean location of the cells on a macro's signal pins.
proc logic_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![[$cell getMaster] isBlock]} {
        lassign [$cell getLocation] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        incr count
      }
    }
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}

# A pin edge faces its logic when the logic lies on the pin side, or when it faces
# another macro's pin edge across a pin channel, whose open end the nets leave by.
set front [um [expr {$pin_channel - 0.1}]]
foreach inst $macros {
  set name [plain_name $inst]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side eq "none"} {
    verdict pin_edge 0 "$name has no signal pin"
    continue
  }
  if {$side eq "west"} {
    set low [expr {[$box xMin] - $front}]
    set high [$box xMin]
  } else {
    set low [$box xMax]
    set high [expr {[$box xMax] + $front}]
  }
  set blocked {}
  if {$low < [$core xMin] || $high > [$core xMax]} {
    lappend blocked "the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlap $low $high [$other_box xMin] [$other_box xMax]] > 0 \
        && [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] > 0} {
      lappend blocked [plain_name $other]
    }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set logic [logic_centre $inst]
  set toward 0
  set where "no logic"
  if {$logic ne {}} {
    lassign $logic logic_x logic_y
    set where [format "logic at (%.1f, %.1f) um" [dbu [expr {round($logic_x)}]] [dbu [expr {round($logic_y)}]]]
    set toward [expr {$side eq "west" ? $logic_x < $centre : $logic_x > $centre}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
    set facing [expr {$side eq "west" ? "east" : "west"}]
    if {$other ne $inst && [pin_side $other] eq $facing && $gap > 0 && $gap < [um $minimum_row_width] \
        && [overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] > 0} {
      set toward 1
      append where ", channel shared with [plain_name $other]"
    }
  }
  verdict pin_edge [expr {$blocked eq {} && $toward}] [format "%s pins %s (%s), %s%s" \
    $name $side [$inst getOrient] $where \
    [expr {$blocked eq {} ? "" : ", faced by [join $blocked {, }] within $pin_channel um"}]]
}

set classifier [concat \
  [find_macros fakeram_256x128 {^u_classifier\.weights\[(\d+)\]\.u_sram\.u_macro$}] \
  [find_macros fakeram_256x64 {^u_classifier\.activation\[(\d+)\]\.u_sram\.u_macro$}]]
set wrong {}
foreach inst $classifier {
  if {[pin_side $inst] ne "west"} {
    lappend wrong [plain_name $inst]
  }
}
verdict classifier_pins [expr {[llength $classifier] == 4 && $wrong eq {}}] \
  "[llength $classifier] classifier memories, pins west toward the array[expr {$wrong eq {} ? {} : ", not: $wrong"}]"

# KEEP-OUTS
set halo_x [um $macro_halo_x]
set halo_y [um $macro_halo_y]
set intruders {}
set rows_inside 0
foreach inst $macros {
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] - $halo_x}]
  set high_x [expr {[$box xMax] + $halo_x}]
  set low_y [expr {[$box yMin] - $halo_y}]
  set high_y [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlap $low_x $high_x [$row_box xMin] [$row_box xMax]] > 0 && [overlap $low_y $high_y [$row_box yMin] [$row_box yMax]] > 0} {
      incr rows_inside
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[overlap [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}] [$cell_box xMin] [$cell_box xMax]] > 0 \
        && [overlap [expr {[$box yMin] - $halo_y}] [expr {[$box yMax] + $halo_y}] [$cell_box yMin] [$cell_box yMax]] > 0} {
      lappend intruders [plain_name $inst]
      break
    }
  }
}
verdict halos [expr {$rows_inside == 0 && $intruders eq {}}] [format "%d rows and %d cells within %.2f x %.2f um of a macro%s" \
  $rows_inside [llength $intruders] $macro_halo_x $macro_halo_y [expr {$intruders eq {} ? "" : ", first [lindex $intruders 0]"}]]

set channels 0
set open_channels {}
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
    set top [expr {min([$west_box yMax], [$east_box yMax])}]
    if {$gap <= [um 0.1] || $gap >= [um $minimum_row_width] || $top <= $bottom} {
      continue
    }
    incr channels
    set covered 0
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {![$blockage isSoft] && [$blocked xMin] <= [$west_box xMax] && [$blocked xMax] >= [$east_box xMin] \
          && [$blocked yMin] <= $bottom && [$blocked yMax] >= $top} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_channels "[plain_name $west] | [plain_name $east]"
    }
  }
}
verdict channels [expr {$channels > 0 && $open_channels eq {}}] \
  "$channels channels between macros, [llength $open_channels] without a hard blockage[expr {$open_channels eq {} ? {} : ": [join $open_channels {; }]"}]"

# ARRAY REGION
# The north band from the clock root to the classifier weights holds the array.
set first_weights [lindex $classifier 0]
set south_top 0
foreach inst [find_macros fakeram_256x128 {^u_row_buffer\.bank\[(\d+)\]\.u_sram\.u_macro$}] {
  set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
}
set region_low_x [expr {([$die xMin] + [$die xMax]) / 2}]
set region_high_x [expr {[[$first_weights getBBox] xMin] - $halo_x}]
set region_low_y [expr {$south_top + $halo_y}]
set region_high_y [$core yMax]
set region_area [expr {[dbu [expr {$region_high_x - $region_low_x}]] * [dbu [expr {$region_high_y - $region_low_y}]]}]
set blocked_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set dx [overlap $region_low_x $region_high_x [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]]
  set dy [overlap $region_low_y $region_high_y [expr {[$box yMin] - $halo_y}] [expr {[$box yMax] + $halo_y}]]
  if {$dx > 0 && $dy > 0} {
    set blocked_area [expr {$blocked_area + [dbu $dx] * [dbu $dy]}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set dx [overlap $region_low_x $region_high_x [$box xMin] [$box xMax]]
  set dy [overlap $region_low_y $region_high_y [$box yMin] [$box yMax]]
  if {$dx > 0 && $dy > 0} {
    set cell_area [expr {$cell_area + [dbu $dx] * [dbu $dy]}]
  }
}
set density [expr {$cell_area / ($region_area - $blocked_area)}]
verdict array_density [expr {$density <= $array_density_limit}] [format "%.1f%% placed in the array region (limit %.0f%%)" \
  [expr {100 * $density}] [expr {100 * $array_density_limit}]]

# PINS
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        return [list west $layer [$box yMin]]
      } elseif {[$box xMax] == [$die xMax]} {
        return [list east $layer [$box yMin]]
      } elseif {[$box yMax] == [$die yMax]} {
        return [list north $layer [$box xMin]]
      } elseif {[$box yMin] == [$die yMin]} {
        return [list south $layer [$box xMin]]
      }
      return [list inside $layer 0]
    }
  }
  return [list unplaced none 0]
}

set sides {
  west  {clk_isp rst_isp_n isp_* clk_reg rst_reg_n reg_*}
  east  {det_*}
  north {clk_core rst_core_n}
  south {scan_*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  lassign [pin_edge $bterm] side layer position
  set expected_layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$side ne $wanted || $layer ne $expected_layer} {
    lappend misplaced "$name on $side $layer"
  }
  if {$name in {clk_core rst_core_n} && abs([dbu $position] - $die_width / 2) > 0.05 * $die_width} {
    lappend misplaced "$name at x = [dbu $position] um, away from mid north"
  }
  incr counted
}
verdict pin_sides [expr {$misplaced eq {}}] "$counted signal pins[expr {$misplaced eq {} ? {} : ", misplaced: [join [lrange $misplaced 0 9] {; }]"}]"

# SCAN CHAINS
# Traced from each scan_in to its scan_out through buffers and inverters, independently
# of the stitching script.
proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan input pin, or the scan_out port, fed by a net through repeaters.
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
      continue
    }
    set output [single_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[is_repeater $inst]} {
      lappend found {*}[next_stage [$output getNet]]
    } else {
      foreach port [ports_behind [$output getNet]] {
        if {[string match scan_out* $port]} {
          lappend found [list port $port]
        }
      }
    }
  }
  return $found
}

proc ports_behind {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set output [single_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend ports {*}[ports_behind [$output getNet]]
      }
    }
  }
  return $ports
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return unknown
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chain_errors {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set end ""
  while {1} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend chain_errors "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    dict set clocks [clock_port [$object findITerm CLK]] 1
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_errors "chain $chain ends at [plain_name $object]"
      break
    }
  }
  incr chained $length
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_errors "chain $chain ends at $end"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_errors "chain $chain mixes [join [dict keys $clocks] {, }]"
  }
  puts [format "INFO   chain %d                %d flops on %s" $chain $length [join [dict keys $clocks] {, }]]
}
verdict scan_chains [expr {$chain_errors eq {} && $chained == $scan_flops && $scan_flops > 0}] \
  "$chained of $scan_flops scan flops in $target_chains chains[expr {$chain_errors eq {} ? {} : ": [join [lrange $chain_errors 0 5] {; }]"}]"

# ROUTING LAYERS
set layer_errors {}
if {$max_signal_layer ne $target_signal_top || $supply_layers ne $target_supply_layers} {
  lappend layer_errors "the setup routes signals up to $max_signal_layer and supplies on $supply_layers"
}
set top_routing [[$tech findLayer $target_signal_top] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $top_routing} {
        lappend layer_errors "[$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
        lappend layer_errors "[$net getName] routes on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne [lindex $target_supply_layers end]} {
        lappend layer_errors "supply pin [$bterm getName] on $layer"
      } elseif {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_routing} {
        lappend layer_errors "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach layer $target_supply_layers {
    set count 0
    set supply_net [$block findNet $net]
    if {$supply_net ne "NULL"} {
      foreach swire [$supply_net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
            incr count
          }
        }
      }
    }
    if {$count == 0} {
      lappend layer_errors "$net has no straps on $layer"
    }
  }
}
verdict routing_layers [expr {$layer_errors eq {}}] \
  "signals on $min_signal_layer to $max_signal_layer, supplies on [join $supply_layers { and }][expr {$layer_errors eq {} ? {} : ": [join [lrange $layer_errors 0 5] {; }]"}]"

if {$failures} {
  fail "$failures floorplan checks failed"
}
puts "floorplan checks passed"
