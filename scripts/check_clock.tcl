# LIMITS
# The specification's clock targets (Foehn-ROI plan, Clock tree and timing
# budgets). The SLVT cap is the technology setup's own check.
set insertion_limit 350.0
set skew_limit 80.0

# SESSIONS
# Without a corner this script runs itself once for each corner and mode.
if {![info exists ::env(CHECK_CORNER)]} {
  set failed {}
  foreach mode {func shift} {
    foreach corner {ss tt ff} {
      if {[catch {exec env CHECK_CORNER=$corner CHECK_MODE=$mode openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
        lappend failed "$mode/$corner"
      }
    }
  }
  if {[llength $failed]} {
    puts "CLOCK CHECK FAILED: [join $failed {, }]"
    exit 1
  }
  puts "CLOCK CHECK PASSED at every corner and mode"
  exit 0
}

source flow/common.tcl
source flow/clock_tree.tcl
source flow/tech/clock_cells.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
# CHECK_DB and CHECK_SPEF name another database and its parasitics, and
# CHECK_SPEF=placement estimates them from the placement.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $flow_dir final.odb]}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : [file join $flow_dir final.spef]}]
set failures {}
proc miss {message} {
  lappend ::failures $message
  puts "MISS $::mode $::corner: $message"
}

# DESIGN
foreach file [list $database $spef] {
  if {$file ne "placement" && ![file exists $file]} {
    fail "$file does not exist"
  }
}
set timing_corners [list $corner]
set ::env(FLOW_SDC) constraints/foehn_roi_$mode.sdc
set ::clock_tree_built 1
read_db $database
read_libraries
apply_tech_settings
set_layers
read_constraints
if {$spef eq "placement"} {
  set_wire_rc -clock -layers $clock_trunk_layers
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# In shift mode scan_en holds every clock gate open. OpenSTA passes no edge
# through a gate whose enable is held at 1, so the case analysis on scan_en is
# lifted here, and the gates are timed as open gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "note: shift mode measured with the clock gates timed as open"
}

# INSERTION AND SKEW
set sinks [clock_sinks clk_core]
sta::worst_slack_cmd max
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set time [latest_arrival $pin clk_core]
  if {$time eq ""} {
    incr unclocked
  } else {
    lappend arrivals [list [get_full_name $pin] $time]
  }
}
if {$unclocked} {
  miss "$unclocked clk_core sinks have no clock arrival"
}
if {![llength $arrivals]} {
  fail "clk_core reaches no sink"
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set skew [expr {$latest - $earliest}]
set memories 0
foreach pin $sinks {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    incr memories
  }
}
puts [format "clk_core insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps, %d sinks with %d memory pins" \
  $latest $latest_pin $earliest $earliest_pin $skew [llength $arrivals] $memories]
if {$latest > $insertion_limit} {
  miss [format "insertion %.1f ps over %.0f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  miss [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}

# LATENCY BY LEVEL
# Arrival at the input of each level of the core clock's tree, for the
# budget in the plan. The leaf drivers are the cells that drive the sinks.
set levels {}
set leaf_inputs {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {$name eq "clk_core_root"} {
    set level "root buffer"
  } elseif {[regexp {^tree_clk_core_l(\d+)_} $name -> number]} {
    set level "tree level $number"
  } else {
    continue
  }
  dict lappend levels $level [input_iterm $inst]
}
foreach pin $sinks {
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set input [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [input_iterm $inst]}]
  dict set leaf_inputs $input 1
}
puts "clk_core latency by level at $corner, ps:"
foreach level [lsort -dictionary [dict keys $levels]] {
  set times {}
  foreach iterm [dict get $levels $level] {
    set time [latest_arrival [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] clk_core]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times]} {
    puts [format "  %-14s input mean %6.1f max %6.1f over %d cells" $level [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
}
set times {}
foreach iterm [dict keys $leaf_inputs] {
  set time [latest_arrival [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]] clk_core]
  if {$time ne ""} {
    lappend times $time
  }
}
puts [format "  %-14s input mean %6.1f max %6.1f over %d cells" "leaf drivers" [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]]
set times [lmap entry $arrivals {lindex $entry 1}]
puts [format "  %-14s clock mean %6.1f max %6.1f over %d pins" "sinks" [mean $times] [tcl::mathfunc::max {*}$times] [llength $times]]

# GATES PER CLOCK PATH
set stacked 0
foreach clock {clk_core clk_isp clk_reg} {
  foreach pin [clock_sinks $clock] {
    set gates 0
    set source [clock_source [sta::sta_to_db_pin $pin]]
    while {$source ne "" && [is_clock_gate $source]} {
      incr gates
      set source [clock_source [$source findITerm CLK]]
    }
    if {$source ne ""} {
      miss "[get_full_name $pin] is clocked through [plain_name $source], which is neither a buffer nor a clock gate"
    }
    if {$gates > 1} {
      incr stacked
    }
  }
}
if {$stacked} {
  miss "$stacked sinks are clocked through more than one gate"
}

# TREE CELLS AND SLVT SHARE
if {[catch check_clock_cells message]} {
  miss $message
}
if {[catch check_slvt_share message]} {
  miss $message
}

# CLOCK-PATH SLEW
# The limit is read from the mode's constraints and the files they source.
proc sdc_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $text] {
    append text \n [sdc_text $sourced]
  }
  return $text
}
set clock_slew_limit ""
foreach line [split [sdc_text $::env(FLOW_SDC)] \n] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {\s([0-9.]+)(\s|$)} $line -> clock_slew_limit]} {
      fail "unreadable clock-path slew limit: $line"
    }
  }
}
if {$clock_slew_limit eq ""} {
  puts "note: the $mode constraints set no clock-path slew limit, so tree slews are not judged"
} else {
  set pins {}
  set nets {}
  foreach clock {clk_core clk_isp clk_reg} {
    lappend nets [[[ord::get_db_block] findBTerm $clock] getNet]
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_cell $inst] && ![is_clock_gate $inst] && ![string match *MUX* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  set over {}
  set worst 0.0
  foreach iterm [lsort -unique $pins] {
    set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  puts [format "clock-path slew: worst %.1f ps over %d pins, limit %s ps" $worst [llength [lsort -unique $pins]] $clock_slew_limit]
  if {[llength $over]} {
    miss "[llength $over] clock-path pins over $clock_slew_limit ps, first: [join [lrange $over 0 4] {, }]"
  }
}

# VERDICT
if {[llength $failures]} {
  puts "clock check $mode $corner: [llength $failures] misses"
  exit 1
}
puts "clock check $mode $corner: passed"
