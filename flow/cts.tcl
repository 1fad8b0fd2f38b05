source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/tech/clock_cells.tcl
source flow/tech/margins.tcl

read_stage place
set block [ord::get_db_block]

# ONE GATE PER CLOCK PATH
set gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set above [clock_source [$inst findITerm CLK]]
  if {$above ne "" && [is_clock_gate $above]} {
    fail "clock gate [plain_name $inst] is driven by clock gate [plain_name $above]"
  }
  lappend gates $inst
}

# MEMORY CLOCK PINS
# The memories are taken off the clock nets and get a leaf buffer each at
# their pin, because a memory clock pin carries as much as fifty register
# clock pins.
set memory_clocks {}
foreach iterm [macro_clock_pins] {
  lappend memory_clocks [clock_of_net [$iterm getNet]] $iterm
  $iterm disconnect
}
puts "memory clock pins off the tree: [expr {[llength $memory_clocks] / 2}]"

# TRUNK WIRES
# Only nets that clock no register take the clock wire values, and route.tcl
# keeps exactly those nets on M6 and M7, so the estimate uses those layers.
set_wire_rc -clock -layers $clock_trunk_layers

# CLOCK TREES
# Every sink group of a clock gets its own leaf driver: a leaf buffer for
# free registers and for each memory, and for gated registers a copy of their
# gate, so that a gated register sees as many cells from the port as a free
# one. The leaf drivers' inputs are then the sinks of one tree from the port.
# Placement has made the gate copies already, and copy_clock_gate only splits
# a group that legalization has spread.

# Leaf groups of free registers (gated groups: flow/clock_tree.tcl)
set buffer_leaf_sinks 24
set buffer_leaf_span 40.0
# Only the core clock's trunk takes the trunk rule. On run F10 the ISP and
# register clocks reached their registers at 140 and 89 ps with port skew of
# 10.6 and 4.1 ps at SS, against 250 and 500 ps allowed, and their wide root
# wires by the west pins gave the ECO's only spacing marker.
set trunk_clocks {clk_core}
set trunk_nets {}
foreach clock {clk_core clk_isp clk_reg} {
  set root [buffer_clock_port $clock [lindex $clock_tree_buffers end]]
  set tree_roots($clock) $root
  set free {}
  set clock_gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend clock_gates $inst
    } elseif {[is_tree_cell $inst]} {
      fail "[plain_name $inst] buffers $clock ahead of the tree"
    } else {
      lappend free $iterm
    }
  }

  set index 0
  foreach cluster [leaf_clusters $free $buffer_leaf_sinks $buffer_leaf_span] {
    set net [add_clock_buffer $clock_sink_buffer leaf_${clock}_$index [centroid $cluster] $root]
    foreach entry $cluster {
      [lindex $entry 2] disconnect
      [lindex $entry 2] connect $net
    }
    incr index
  }

  set copies 0
  foreach gate $clock_gates {
    incr copies [copy_clock_gate $gate $root]
  }

  # A memory clock pin takes the root buffer: with the leaf buffer, the
  # classifier's activation memories were the latest sinks of the tree. The
  # largest buffer found no legal place beside a memory's pins.
  foreach {memory_clock iterm} $memory_clocks {
    if {$memory_clock ne $clock} continue
    set net [add_clock_buffer $clock_root_buffer memory_[clean_name [plain_name [$iterm getInst]]] \
      [iterm_location $iterm] $root]
    $iterm connect $net
  }

  # The tree above the leaf drivers, up to ten drivers to a buffer at the
  # bottom, which keeps the core clock at seven levels with the smaller gated
  # groups.
  set tree_levels($clock) [build_clock_tree $root tree_$clock 10]
  if {$clock in $trunk_clocks} {
    lappend trunk_nets [[$block findBTerm $clock] getNet] $root
    foreach {level nets} [lrange $tree_levels($clock) 0 end-2] {
      lappend trunk_nets {*}$nets
    }
  }
  puts "$clock: [llength $free] free registers, [llength $clock_gates] gates with $copies copies,\
    tree buffers by level [dict map {level nets} $tree_levels($clock) {llength $nets}]"
}
# Legalization may move a cell up to 100 um across and 60 um up or down,
# because the buffer at a classifier memory's clock pin lay farther than the
# default 27 um from any free row (DPL-0036).
global_connect
detailed_placement -max_displacement {100 60}

# CLOCKS PROPAGATED
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the clocks are propagated.
set ::clock_tree_built 1
read_constraints

# DELAY PADDING
# Leaf drivers whose sinks arrive more than clock_pad_window before the latest
# group get delay buffers in front of their clock input, never more than
# their lead, because a padded group that overshoots sets the insertion delay.
set clock_pad_window 30
set pad_delay 28.0    ;# one BUFx4 pad at ss in the placement estimate, 27 to 29 ps
foreach clock {clk_core clk_isp clk_reg} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set groups [arrivals_by_driver [sink_arrivals $clock]]
    set latest [tcl::mathfunc::max {*}[lmap {driver times} $groups {mean $times}]]
    set padded 0
    dict for {driver times} $groups {
      set early [expr {$latest - [mean $times]}]
      set count [expr {int(($early - 2.0) / $pad_delay)}]
      if {$early > $clock_pad_window && $count > 0} {
        pad_clock_pin [$driver findITerm [expr {[is_clock_gate $driver] ? "CLK" : "A"}]] $count \
          pad_[clean_name [plain_name $driver]]_$pass
        incr padded
      }
    }
    puts [format "%s delay padding pass %d: latest group %.1f ps, %d leaf drivers padded" $clock $pass $latest $padded]
    if {!$padded} break
  }
}

# TRUNK RULE
# Wide wires on the trunk layers and the default rule on every other layer,
# for the port nets and every tree net above the last level of tree buffers.
# The deck forbids an even multiple of the minimum width on M6 and M7 (M6.W.3,
# M7.W.3), and the width table allows 0.032, 0.16, 0.288 and up, so the trunk
# takes 0.16 um with the 0.072 um spacing that wires over 0.033 um need.
set trunk_width 0.16
set trunk_spacing 0.072
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] in $clock_trunk_layers} {
    lappend widths [$layer getName] $trunk_width
    lappend spacings [$layer getName] $trunk_spacing
  } else {
    lappend widths [$layer getName] [dbu [$layer getWidth]]
    lappend spacings [$layer getName] [dbu [$layer getSpacing]]
  }
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets under clock_trunk: [llength $trunk_nets]"
global_connect
detailed_placement -max_displacement {100 60}

# TREE FIGURES
estimate_parasitics -placement
report_clock_skew -setup > [file join $report_dir cts_skew_before_repair.rpt]
report_worst_slack -max
report_worst_slack -min

# REPAIR
# The gate copies share their original's enable and scan enable nets. The
# functional constraints hold scan_en and scan_mode constant, so repair_design
# would leave those nets unbuffered: they are released for it, as at placement.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design
set_case_analysis 0 $scan_controls
set margin [dict get $repair_margins clock_tree]
apply_class_margins clock_tree
repair_timing -setup -setup_margin [dict get $margin setup] -repair_tns 100
repair_timing -hold -hold_margin [dict get $margin hold] -setup_margin [dict get $margin setup]
remove_class_margins

# LEGALIZATION
detailed_placement -max_displacement {100 60}
check_placement -verbose
check_clock_cells
check_slvt_share

# REPORTS
estimate_parasitics -placement
report_timing_summary "clock tree:"
set arrivals [dict values [sink_arrivals clk_core]]
puts [format "clock tree: clk_core insertion %.1f ps, skew %.1f ps over %d sinks at ss" \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [llength $arrivals]]
report_clock_skew -setup > [file join $report_dir cts_skew.rpt]
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > [file join $report_dir cts_setup_ss.rpt]
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > [file join $report_dir cts_hold_ff.rpt]
report_design_area

# CHECKPOINT
write_stage cts
