set design foehn_roi
set corners {ss tt ff}
set views_dir $::env(VIEWS_DIR)
set session_limit 1800
set threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]

proc view {name} {
  return [file join $::views_dir $name]
}

# Ports of the netlist view from its module header, as {name direction high
# low}, with high and low empty for a single bit.
proc netlist_declarations {netlist} {
  set channel [open $netlist]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
      lappend declarations [list $name $direction $high $low]
    }
  }
  close $channel
  if {![llength $declarations]} { error "$netlist declares no ports" }
  return $declarations
}

# The same, one entry {name direction} for each bit.
proc netlist_ports {netlist} {
  set ports {}
  foreach declaration [netlist_declarations $netlist] {
    lassign $declaration name direction high low
    if {$high eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  return $ports
}

# SESSIONS
if {[info exists ::env(VIEWS_SESSION)]} {
  set session $::env(VIEWS_SESSION)
  set output_dir $::env(VIEWS_OUTPUT)
  proc fail {message} {
    puts "VIEWS-ERROR: $message"
    exit 1
  }

  # Every warning while a view is read stops the session, since OpenSTA only
  # warns for a constraint that names nothing. OpenROAD's own readers report
  # through its logger, which is read instead.
  proc read_strictly {what script} {
    if {[info commands utl::teeStringBegin] ne ""} {
      utl::teeStringBegin
      set status [catch {uplevel #0 $script} message]
      set output [utl::teeStringEnd]
    } else {
      sta::redirect_string_begin
      set status [catch {uplevel #0 $script} message]
      set output [sta::redirect_string_end]
      puts -nonewline $output
    }
    if {$status} { fail "$what: $message" }
    set warnings [regexp -all -inline -line {^(?:Warning \d+:|\[WARNING \S+\]|\[ERROR \S+\]).*$} $output]
    if {[llength $warnings]} { fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]" }
  }

  proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
  }

  # Setup and hold at det_ready and clock to output at the detection outputs,
  # counted from the clk_core edge at its pin, as the timing model gives them.
  proc detection_figures {path ports} {
    set period [get_property [get_clocks clk_core] period]
    set channel [open $path w]
    foreach entry $ports {
      lassign $entry name direction
      if {![string match det_* $name]} continue
      set port [get_ports $name]
      if {$direction eq "input"} {
        set setup [lindex [find_timing_paths -from $port -to [get_clocks clk_core] -path_delay max] 0]
        if {$setup ne ""} {
          set start [ps [[[$setup path] start_path] arrival]]
          puts $channel [format "%s\tsetup\t%.1f" $name [expr {$period - [ps [$setup slack]] - $start}]]
        }
        set hold [lindex [find_timing_paths -from $port -to [get_clocks clk_core] -path_delay min] 0]
        if {$hold ne ""} {
          set start [ps [[[$hold path] start_path] arrival]]
          puts $channel [format "%s\thold\t%.1f" $name [expr {$start - [ps [$hold slack]]}]]
        }
      } else {
        foreach {figure delay} {clock_to_output_max max clock_to_output_min min} {
          set path_end [lindex [find_timing_paths -from [get_clocks clk_core] -to $port -path_delay $delay] 0]
          if {$path_end ne ""} {
            puts $channel [format "%s\t%s\t%.1f" $name $figure [ps [$path_end data_arrival_time]]]
          }
        }
      }
    }
    close $channel
  }

  # Worst setup and hold slack at each port, or none where no path is timed.
  proc port_slacks {path ports} {
    set channel [open $path w]
    foreach entry $ports {
      lassign $entry name direction
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set slacks {}
      foreach delay {max min} {
        set path_end [lindex [find_timing_paths $side [get_ports $name] -path_delay $delay] 0]
        lappend slacks [expr {$path_end eq "" ? "none" : [format %.1f [ps [$path_end slack]]]}]
      }
      puts $channel [join [list $name $direction {*}$slacks] \t]
    }
    close $channel
  }

  # NETLIST, PARASITICS AND CONSTRAINTS
  # Read by sta with the kit's Liberty at one corner. Each corner times the
  # functional mode, and one session reads the shift constraints.
  if {$session in {netlist shift}} {
    source $::env(TECH_SETUP)
    set corner $::env(VIEWS_CORNER)
    set mode [expr {$session eq "shift" ? "shift" : "func"}]
    foreach file $liberty_files([string toupper $corner]) {
      read_liberty $file
    }
    read_strictly "netlist [view $design.v]" [list read_verilog [view $design.v]]
    read_strictly "linking $design" [list link_design $design]

    read_strictly "parasitics [view ${design}_$corner.spef]" [list read_spef [view ${design}_$corner.spef]]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $annotation -> unannotated listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      fail "unreadable parasitic annotation report: $annotation"
    }
    # A driver whose net has no load has no wire, so there is nothing to
    # annotate: ECO 1 leaves the old read-data gates in place, unloaded. Any
    # other unannotated driver fails.
    set unloaded 0
    set missing {}
    set names [regexp -all -inline {\S+} $listed]
    if {[llength $names] != $unannotated} {
      fail "parasitic annotation report lists [llength $names] of $unannotated unannotated drivers"
    }
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_ports -quiet $name] }
      if {$pin eq ""} { fail "unannotated driver $name is neither a pin nor a port" }
      set net [get_nets -quiet -of_objects $pin]
      set loads {}
      if {$net ne ""} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property $other direction] ne "output"} { lappend loads $other }
        }
        foreach port [get_ports -quiet -of_objects $net] {
          if {[get_property $port direction] ne "input"} { lappend loads $port }
        }
      }
      if {[llength $loads]} { lappend missing $name } else { incr unloaded }
    }
    if {[llength $missing] || $partial} {
      fail "[view ${design}_$corner.spef] leaves [llength $missing] loaded drivers unannotated ([join [lrange $missing 0 4] {, }]) and $partial partially annotated"
    }
    if {$unloaded} {
      puts "parasitics: every loaded driver annotated at $corner; $unloaded drivers have no load and no wire"
    } else {
      puts "parasitics: every driver annotated at $corner"
    }

    set ::clock_tree_built 1
    read_strictly "constraints [view ${design}_$mode.sdc]" [list read_sdc [view ${design}_$mode.sdc]]

    # Shift mode is only read here. OpenSTA passes no edge through a clock
    # gate whose enable is held at 1, so most of its registers go untimed, and
    # the sign-off times that mode.
    if {$mode eq "func"} {
      sta::redirect_string_begin
      set complete [check_setup -verbose]
      set setup_report [sta::redirect_string_end]
      if {!$complete} { fail "check_setup in mode func: $setup_report" }
      set ports [netlist_ports [view $design.v]]
      port_slacks [file join $output_dir ports_func_$corner.tsv] $ports
      detection_figures [file join $output_dir own_$corner.tsv] $ports
    }
    puts "netlist, parasitics and $mode constraints read at $corner"
    exit 0
  }

  # TIMING MODEL
  # Read by sta into a wrapper that holds one instance of the block. The
  # clocks and the output load come from the view's own constraints, and the
  # detection port is timed at the edge with no external delay.
  if {$session eq "model"} {
    set corner $::env(VIEWS_CORNER)
    read_strictly "timing model [view ${design}_$corner.lib]" [list read_liberty [view ${design}_$corner.lib]]

    set declarations [netlist_declarations [view $design.v]]
    set wrapper [file join $output_dir wrapper_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join [lmap entry $declarations {lindex $entry 0}] {, }]);"
    foreach entry $declarations {
      lassign $entry name direction high low
      puts $channel "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
    }
    puts $channel "  $design block ([join [lmap entry $declarations {format {.%s(%s)} [lindex $entry 0] [lindex $entry 0]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_strictly "wrapper $wrapper" [list read_verilog $wrapper]
    read_strictly "linking the model" [list link_design ${design}_wrapper]

    set channel [open [view ${design}_func.sdc]]
    set text [read $channel]
    close $channel
    foreach {line name period} [regexp -all -inline -line {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s.*$} $text] {
      create_clock -name $name -period $period [get_ports $name]
    }
    if {![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $text -> load]} {
      fail "[view ${design}_func.sdc] sets no output load"
    }
    if {[llength [all_clocks]] != 3} { fail "[view ${design}_func.sdc] defines [llength [all_clocks]] clocks, not 3" }
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk_core [get_ports det_ready]
    set_output_delay 0 -clock clk_core [get_ports {det_valid det_data[*]}]
    set_load $load [get_ports {det_valid det_data[*]}]
    detection_figures [file join $output_dir model_$corner.tsv] [netlist_ports [view $design.v]]
    puts "timing model read at $corner"
    exit 0
  }

  # ABSTRACT
  # Read by OpenROAD over the kit's technology LEF. Every port of the netlist
  # must be a pin at the block's edge, VDD and VSS pins on the top supply
  # layer alone, and M1 to M8 blocked over the whole outline.
  if {$session eq "abstract"} {
    source $::env(TECH_SETUP)
    set top_layer [lindex $supply_layers end]
    read_lef $tech_lef
    read_strictly "abstract [view $design.lef]" [list read_lef -library [view $design.lef]]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { fail "[view $design.lef] holds no macro $design" }
    if {[$master getType] ne "BLOCK"} { fail "$design is of class [$master getType], not BLOCK" }
    set width [$master getWidth]
    set height [$master getHeight]

    set errors {}
    set pins 0
    foreach entry [netlist_ports [view $design.v]] {
      lassign $entry name direction
      set term [$master findMTerm $name]
      if {$term eq "NULL"} {
        lappend errors "no pin $name"
        continue
      }
      incr pins
      if {[string tolower [$term getIoType]] ne $direction} { lappend errors "$name is [$term getIoType], not $direction" }
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M4 M5}} { lappend errors "$name lies on $layer" }
          if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
            lappend errors "$name does not reach the edge"
          }
        }
      }
    }
    foreach {net type} {VDD POWER VSS GROUND} {
      set term [$master findMTerm $net]
      if {$term eq "NULL" || [$term getSigType] ne $type} {
        lappend errors "no $type pin $net"
        continue
      }
      set shapes 0
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          incr shapes
          if {[[$box getTechLayer] getName] ne $top_layer} { lappend errors "$net has a shape on [[$box getTechLayer] getName]" }
        }
      }
      if {!$shapes} { lappend errors "$net has no shape" }
      puts "$net: $shapes straps on $top_layer"
    }
    set extra [expr {[llength [$master getMTerms]] - $pins - 2}]
    if {$extra} { lappend errors "$extra pins that the netlist does not have" }

    set blocked {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getName] eq $top_layer} { lappend errors "$top_layer is blocked" }
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [$layer getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
      if {$layer ni $blocked} { lappend errors "$layer is not blocked over the whole block" }
    }
    if {[llength $errors]} { fail "[llength $errors] errors in the abstract, first: [join [lrange $errors 0 4] {; }]" }
    puts [format "abstract: %.3f x %.3f um, %d signal pins, M1 to M8 blocked" [expr {$width / 1000.0}] [expr {$height / 1000.0}] $pins]
    exit 0
  }
  fail "unknown session $session"
}

# DRIVER
# Under tclsh, one session of sta, OpenROAD or KLayout for each reader, in turn.
set negative [expr {[lindex $argv 0] eq "--negative"}]
set output_dir [file join $views_dir work [expr {$negative ? "negative" : "check"}]]
file delete -force $output_dir
file mkdir $output_dir

# Each session's log is kept, and its last lines are shown when it fails.
proc run_session {name tool session corner views output} {
  set log [file join $output $name.log]
  switch $tool {
    sta { set command [list sta -no_init -no_splash -threads $::threads -exit [info script]] }
    openroad { set command [list openroad -no_init -threads $::threads -exit [info script]] }
    klayout {
      set command [list klayout -b -r [file join [file dirname [info script]] check_views_gds.py] \
        -rd gds=[file join $views $::design.gds] -rd lef=[file join $views $::design.lef] -rd design=$::design]
    }
  }
  set start [clock seconds]
  set status [catch {
    exec env VIEWS_SESSION=$session VIEWS_CORNER=$corner VIEWS_DIR=$views VIEWS_OUTPUT=$output \
      timeout $::session_limit {*}$command > $log 2>@1
  } message]
  set seconds [expr {[clock seconds] - $start}]
  if {$status} {
    set tail {}
    if {[file exists $log]} {
      set channel [open $log]
      set lines [split [string trimright [read $channel] \n] \n]
      close $channel
      set tail [lsearch -all -inline $lines VIEWS-ERROR:*]
      if {![llength $tail]} { set tail [lrange $lines end-5 end] }
    }
    puts "FAIL $name after $seconds s, log in $log"
    foreach line $tail { puts "     $line" }
    return 0
  }
  puts "pass $name in $seconds s"
  return 1
}

# BROKEN COPIES
# Each reader is given one broken view among good ones, and must fail on it.
if {$negative} {
  proc broken_copy {kind name edit} {
    set folder [file join $::output_dir broken_$kind]
    file mkdir $folder
    foreach path [glob -directory $::views_dir -types f *] {
      file link -symbolic [file join $folder [file tail $path]] [file normalize $path]
    }
    file delete [file join $folder $name]
    set channel [open [view $name] rb]
    set text [read $channel]
    close $channel
    set changed [apply [list text $edit] $text]
    if {$changed eq $text} { error "the edit left $name unchanged" }
    set channel [open [file join $folder $name] wb]
    puts -nonewline $channel $changed
    close $channel
    return $folder
  }
  set half {string range $text 0 [expr {[string length $text] / 2}]}
  # A SPEF without its first net, which has loads: the annotation check must
  # find a loaded driver unannotated.
  set first_net_dropped {
    set from [string first "\n*D_NET " $text]
    set to [string first "\n*END\n" $text $from]
    if {$from < 0 || $to < 0} { error "no net found in the SPEF" }
    string replace $text $from [expr {$to + 5}] ""
  }
  set cases [list \
    abstract openroad abstract $design.lef $half \
    gds klayout gds $design.gds $half \
    model sta model ${design}_tt.lib $half \
    netlist sta netlist $design.v {regsub {\nendmodule} $text "\n"} \
    parasitics sta netlist ${design}_tt.spef $half \
    unannotated sta netlist ${design}_tt.spef $first_net_dropped \
    constraints sta netlist ${design}_func.sdc {string map {{[get_ports det_ready]} {[get_ports det_readyy]}} $text} \
  ]
  set wrong {}
  foreach {kind tool session name edit} $cases {
    set folder [broken_copy $kind $name $edit]
    if {[run_session broken_$kind $tool $session tt $folder $folder]} {
      lappend wrong $kind
    } else {
      puts "     (as expected, with $name broken)"
    }
  }
  if {[llength $wrong]} {
    puts "VIEWS NEGATIVE CHECK FAILED: the readers passed broken copies of [join $wrong {, }]"
    exit 1
  }
  puts "VIEWS NEGATIVE CHECK PASSED: every reader failed on its broken view"
  exit 0
}

# READERS
foreach name [list $design.lef $design.gds $design.v ${design}_func.sdc ${design}_shift.sdc] {
  if {![file exists [view $name]]} {
    puts "FAIL [view $name] does not exist"
    exit 1
  }
}
set failed {}
if {![run_session abstract openroad abstract tt $views_dir $output_dir]} { lappend failed abstract }
if {![run_session gds klayout gds tt $views_dir $output_dir]} { lappend failed gds }
foreach corner $corners {
  if {![run_session model_$corner sta model $corner $views_dir $output_dir]} { lappend failed model_$corner }
  if {![run_session netlist_$corner sta netlist $corner $views_dir $output_dir]} { lappend failed netlist_$corner }
}
if {![run_session shift_ss sta shift ss $views_dir $output_dir]} { lappend failed shift_ss }

# MODEL AGAINST THE BLOCK
# The model holds no clock uncertainty, no derating and no port driver, and
# its clock to output is one table for early and late alike.
proc read_figures {path} {
  set figures {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\t(\S+)\t(-?[0-9.]+)$} $line -> port figure value]} {
      close $channel
      error "unparsed line in $path: $line"
    }
    dict set figures $port $figure $value
  }
  close $channel
  return $figures
}

set table {}
foreach corner $corners {
  set model_file [file join $output_dir model_$corner.tsv]
  set own_file [file join $output_dir own_$corner.tsv]
  if {![file exists $model_file] || ![file exists $own_file]} {
    lappend failed compare_$corner
    continue
  }
  set model [read_figures $model_file]
  set own [read_figures $own_file]
  set ports [lsort -unique [concat [dict keys $model] [dict keys $own]]]
  set groups {}
  foreach port $ports {
    foreach figure {setup hold clock_to_output_max clock_to_output_min} {
      set in_model [dict exists $model $port $figure]
      set in_own [dict exists $own $port $figure]
      if {$in_model != $in_own} {
        puts "FAIL $corner $port $figure: [expr {$in_model ? "the block has no such path" : "the model has no such arc"}]"
        lappend failed compare_$corner
        continue
      }
      if {!$in_model} continue
      set group [regsub {\[\d+\]$} $port {}]
      set modelled [dict get $model $port $figure]
      set timed [dict get $own $port $figure]
      set difference [expr {$modelled - $timed}]
      # A bus shows its worst bit: the largest setup, hold and late clock to
      # output, and the smallest early one.
      set key [list $group $figure]
      if {[dict exists $groups $key]} {
        set worst [lindex [dict get $groups $key] 1]
        if {$figure eq "clock_to_output_min" ? $timed >= $worst : $timed <= $worst} continue
      }
      dict set groups $key [list $port $timed $modelled $difference]
    }
  }
  dict for {key entry} $groups {
    lassign $key group figure
    lassign $entry port timed modelled difference
    lappend table [list $corner $port $figure $modelled $timed $difference]
  }
}
puts ""
puts "DETECTION PORT, MODEL AGAINST THE BLOCK (ps, from the clk_core edge at the pin; bus rows give the worst bit)"
puts [format "%-6s %-14s %-20s %9s %9s %11s" corner port figure model block model-block]
foreach row $table {
  puts [format "%-6s %-14s %-20s %9.1f %9.1f %+11.1f" {*}$row]
}
set channel [open [file join $output_dir comparison.tsv] w]
puts $channel [join {corner port figure model block difference} \t]
foreach row $table { puts $channel [join $row \t] }
close $channel

# PORT SLACK
# Each interface's worst port in func mode, setup and hold at every corner.
proc port_group {name direction} {
  set base [regsub {\[\d+\]$} $name {}]
  if {$base in {isp_ready det_ready} || [string match scan_* $base]} { return $base }
  if {[string match rst_* $base]} { return "rst_*" }
  regexp {^([a-z]+)_} $base -> prefix
  return "${prefix}_* [expr {$direction eq "input" ? "in" : "out"}]"
}

puts ""
puts "PORT SLACK (ps, worst port of each interface)"
puts [format "%-6s %-6s %-14s %-9s %-24s %-9s %s" mode corner interface setup "" hold ""]
foreach mode func {
  foreach corner $corners {
    set path [file join $output_dir ports_${mode}_$corner.tsv]
    if {![file exists $path]} {
      lappend failed ports_${mode}_$corner
      continue
    }
    set worst {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\S+)\t(input|output)\t(none|-?[0-9.]+)\t(none|-?[0-9.]+)$} $line -> name direction setup hold]} {
        puts "FAIL unparsed line in $path: $line"
        lappend failed ports_${mode}_$corner
        continue
      }
      set group [port_group $name $direction]
      foreach {index slack} [list 0 $setup 2 $hold] {
        if {$slack eq "none"} continue
        if {![dict exists $worst $group]} { dict set worst $group {none {} none {}} }
        set entry [dict get $worst $group]
        if {[lindex $entry $index] eq "none" || $slack < [lindex $entry $index]} {
          dict set worst $group [lreplace $entry $index [expr {$index + 1}] $slack $name]
        }
      }
    }
    close $channel
    foreach group [lsort [dict keys $worst]] {
      lassign [dict get $worst $group] setup setup_port hold hold_port
      puts [format "%-6s %-6s %-14s %-9s %-24s %-9s %s" $mode $corner $group $setup $setup_port $hold $hold_port]
    }
  }
}

puts ""
if {[llength $failed]} {
  puts "VIEWS CHECK FAILED: [join [lsort -unique $failed] {, }]"
  exit 1
}
puts "VIEWS CHECK PASSED: every view read by its tool, the models compared at ss, tt and ff"
