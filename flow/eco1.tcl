source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/tech/clock_cells.tcl
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] scan.tcl]

# FLOW_BUILD is the ECO's own folder, and ECO1_START the release's, whose
# final database the patch step starts from.

# SETUP MARGIN
# The rounds repair setup to 15 ps here, not 2: sign-off reads a port path
# up to 10 ps later than this flow, because it picks the port budgets'
# mean-arrival reference pin with the extracted parasitics read, and this
# flow before them. On F11's database det_ready to detection_stalled_reg
# read +8.7 ps here and -1.2 ps at sign-off, whose reference pin was 9.8 ps
# later.
set eco_setup_margin 15

set ::clock_tree_built 1

# START CELLS IN TIMING REPAIR
# The rounds leave the start loads of touched nets free, because
# repair_design stops on a held load of a net that it buffers, but
# repair_timing then swaps or resizes them (run E4: two NAND2 of the start
# taken to SLVT and moved). They are held around repair_timing alone.
if {[info exists ::env(ECO_ROUND)] && [file exists [file join $flow_dir free_start_cells.txt]]} {
  rename repair_timing repair_timing_unheld
  proc repair_timing {args} {
    set block [ord::get_db_block]
    set held {}
    set channel [open [file join $::flow_dir free_start_cells.txt]]
    foreach name [split [string trim [read $channel]] \n] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    close $channel
    puts "repair_timing: [llength $held] free start cells held"
    set status [catch {repair_timing_unheld {*}$args} result options]
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    return -options $options $result
  }
}

eco_session

set step $::env(ECO1_STEP)
set start_dir $::env(ECO1_START)
set prefix eco1_
set routed_list [file join $flow_dir eco1_routed_nets.txt]

# Names of the database with the escapes of bus brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that have guides and no wires: those that the next detailed route draws.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
      lappend names [$net getName]
    }
  }
  return $names
}

if {[info exists ::env(ECO1_UNROUTED)]} {
  read_db $::env(ECO1_UNROUTED)
  set channel [open $::env(ECO1_LIST) w]
  puts -nonewline $channel [join [unrouted_nets] \n]
  close $channel
  exit 0
}

if {$step eq "patch"} {
  read_design [file join $start_dir final.odb]
  set block [ord::get_db_block]

  # The release's own ECO stage holds the tree's nets and cells with the
  # database's dont-touch flag while it repairs, and the flag stays in its
  # final database (run F12: ODB-0373 on the first new gate's clock input).
  # The patch connects new gates, registers and delay pads to tree nets, so
  # the flags are cleared here; the repair rounds below set holds of their own.
  set cleared {net 0 cell 0}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict incr cleared net
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      dict incr cleared cell
    }
  }
  puts "patch: dont-touch cleared on [dict get $cleared net] nets and [dict get $cleared cell] cells of the start"
  remove_fillers
  global_route -start_incremental

  # FUNCTIONAL PATCH
  # eco_patch.py copies the cones of the new and changed registers and of the
  # new gates' enables from the resynthesized netlist, up to register outputs,
  # ports and start nets that it proves equal, and writes them as Tcl lists.
  set start_netlist [file join $flow_dir start.v]
  write_verilog -remove_cells $tap_cell $start_netlist
  set patch_file [file join $flow_dir patch.tcl]
  set registers_file [file join $flow_dir registers.txt]
  file delete $patch_file
  if {[catch {exec python3 [file join [file dirname [info script]] eco_patch.py] --synth $::env(ECO1_SYNTH) \
      --start $start_netlist --liberty [file join $tech_dir liberty_SS.list] --prefix $prefix \
      --patch $patch_file --registers $registers_file --work [file join $flow_dir patch_proof] \
      >@ stdout 2>@ stderr}]} {
    fail "eco_patch.py found no patch"
  }
  source $patch_file

  set start_nets {}
  foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    dict set start_nets $name [expr {[dict exists $start_nets $name] ? "" : $net}]
  }
  proc patch_net {kind name} {
    set block [ord::get_db_block]
    if {$kind eq "new"} {
      set net [$block findNet $name]
    } elseif {[dict exists $::start_nets $name]} {
      set net [dict get $::start_nets $name]
    } else {
      set net ""
    }
    if {$net in {"" NULL}} {
      fail "patch: no single net is named $name"
    }
    return $net
  }

  # OLD CONES
  # The changed registers leave their old next-state nets. The gates that
  # then drive nothing stay where they are, unloaded: the ECO keeps the start's
  # placement, in which no start cell is moved or removed, so the frozen
  # table needs no exception that names one run's cells. dead_cells.txt
  # lists them, found up to the start nets that the patch reads, as a sweep
  # would remove them.
  set read {}
  foreach entry $patch_cells {
    foreach connection [lindex $entry 2] {
      lassign $connection pin kind name
      if {$kind eq "start"} {
        dict set read $name 1
      }
    }
  }
  foreach entry $patch_registers {
    foreach item [lrange $entry 2 3] {
      if {[lindex $item 0] eq "start"} {
        dict set read [lindex $item 1] 1
      }
    }
  }
  foreach entry $patch_rewired {
    lassign $entry name pin kind net
    if {$kind eq "start"} {
      dict set read $net 1
    }
  }
  foreach entry $patch_gates {
    if {[lindex $entry 1 0] eq "start"} {
      dict set read [lindex $entry 1 1] 1
    }
  }
  set pending {}
  foreach entry $patch_rewired {
    lassign $entry name pin kind net
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      fail "patch: no register $name"
    }
    set iterm [$inst findITerm $pin]
    lappend pending [[$iterm getNet] getName]
    $iterm disconnect
  }
  set dead {}
  set released {}
  foreach name $pending {
    dict set released $name 1
  }
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads || [$net getBTermCount] || [dict exists $read [string map {\\ {}} $name]] || $driver eq ""
        || [regexp {^(SDFH|DFF|ICG|fakeram)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $dead [$inst getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} continue
    dict set dead [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pending [[$iterm getNet] getName]
      }
    }
  }
  set channel [open [file join $flow_dir dead_cells.txt] w]
  dict for {name master} $dead {
    puts $channel "$name\t$master"
  }
  close $channel
  puts "patch: [llength $patch_rewired] registers leave their old cones, [dict size $dead] cells left unloaded in place (dead_cells.txt)"

  set kept [snapshot]

  # NEW CELLS
  foreach name $patch_new_nets {
    if {[$block findNet $name] ne "NULL"} {
      fail "patch: net $name exists already"
    }
    odb::dbNet_create $block $name
  }
  set created {}
  foreach entry $patch_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
      fail "patch: cell $name could not be created"
    }
    foreach connection $connections {
      lassign $connection pin kind net
      [$inst findITerm $pin] connect [patch_net $kind $net]
    }
    lappend created $inst
  }

  # NEW REGISTERS
  # Each becomes the scan flop of its drive and flavour, as at placement.
  set new_flops {}
  foreach entry $patch_registers {
    lassign $entry name master data output gate clock
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      fail "patch: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
    [$inst findITerm D] connect [patch_net {*}$data]
    [$inst findITerm QN] connect [patch_net {*}$output]
    lappend created $inst
    lappend new_flops [list $inst $gate $clock]
  }
  foreach entry $patch_rewired {
    lassign $entry name pin kind net
    [[$block findInst [db_name $name]] findITerm $pin] connect [patch_net $kind $net]
  }

  # FIRST PLACES
  # Each new cell goes to the mean of the pins that it shares nets with,
  # repeated so that cells among new cells settle too. A start net counts by
  # its driver alone. The registers of one new gate then gather at their
  # centroid, so that the gate's copies take compact groups as the tree
  # stage's do. Legalization follows.
  set groups {}
  foreach entry $patch_gates {
    dict set groups [lindex $entry 0] [lmap member [lindex $entry 2] {$block findInst [db_name $member]}]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $created {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [net_driver $net]
        if {$driver ne "" && [dict exists $kept [$driver getInst]]} {
          set others [list $driver]
        } elseif {[$net getITermCount] <= 40} {
          set others [$net getITerms]
        } else {
          continue
        }
        foreach other $others {
          if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
          lassign [iterm_location $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $inst setPlacementStatus PLACED
      }
    }
    dict for {gate members} $groups {
      set placed [lmap member $members {expr {[$member isPlaced] ? [$member getLocation] : [continue]}}]
      if {![llength $placed]} continue
      foreach member $members {
        $member setLocation {*}[centroid $placed]
        $member setPlacementStatus PLACED
      }
    }
  }
  foreach inst $created {
    if {![$inst isPlaced]} {
      fail "patch: [$inst getName] shares no net with a placed cell"
    }
  }

  # BRANCH BUFFERS
  # A start net whose new loads lie far from its driver reaches them through
  # a buffer at the driver, so that the start net gains a short stub only and
  # repair has a new net to mend.
  set branch_buffer BUFx4_ASAP7_75t_L
  set branch_distance [um 20]
  set branches 0
  foreach name [dict keys $read] {
    set net [patch_net start $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      fail "patch: start net $name has no driver"
    }
    set source [iterm_location $driver]
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $kept [$iterm getInst]]} continue
      lappend loads $iterm
      if {[distance $source [iterm_location $iterm]] > $branch_distance} {
        set far 1
      }
    }
    if {!$far} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] ${prefix}branch_$branches]
    $buffer setLocation {*}$source
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}branch_${branches}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    lappend created $buffer
    incr branches
  }
  puts "patch: [dict size $read] start nets read, $branches through branch buffers"

  # Scan enable and test enable nets are taken from the nearest start cell of
  # the same kind, so that each stays on its own branch of the scan_en tree.
  set start_flops {}
  set start_gates {}
  dict for {inst entry} $kept {
    if {[string match SDFH* [lindex $entry 0]]} {
      lappend start_flops $inst
    } elseif {[lindex $entry 0] in $clock_gate_cells} {
      lappend start_gates $inst
    }
  }
  proc nearest {location insts} {
    set best ""
    foreach inst $insts {
      set gap [distance $location [instance_center $inst]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $inst]
      }
    }
    return [lindex $best 1]
  }

  # CLOCK GATES
  # As the tree stage builds them: a copy of ICGx3 for every group of up to 16
  # registers, at the group's centroid, its clock from the tree level that
  # feeds the leaf drivers (a bottom buffer drives ten at most).
  set gate_cell ICGx3_ASAP7_75t_L
  set gate_leaf_sinks 16
  set gate_leaf_span 32.0
  set bottom_drivers 10
  set buffer_leaf_sinks 24

  proc bottom_net {clock location} {
    set deepest -1
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^tree_${clock}_l(\\d+)_" [$inst getName] -> level]} {
        lappend buffers [list $level $inst]
        set deepest [expr {max($deepest, $level)}]
      }
    }
    set best ""
    foreach entry $buffers {
      lassign $entry level inst
      if {$level != $deepest} continue
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {$loads >= $::bottom_drivers} continue
      set gap [distance $location [instance_center $inst]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
    if {$best eq ""} {
      fail "clock gates: no bottom buffer of $clock has room"
    }
    if {[[lindex $best 1] getNonDefaultRule] ne "NULL"} {
      fail "clock gates: [[lindex $best 1] getName] is a trunk net"
    }
    return [lindex $best 1]
  }

  set new_gates {}
  foreach entry $patch_gates {
    lassign $entry synth_name enable members clock
    set iterms {}
    foreach member $members {
      lappend iterms [[$block findInst [db_name $member]] findITerm CLK]
    }
    set base $prefix[string trim [clean_name $synth_name] _]
    set number 0
    foreach cluster [leaf_clusters $iterms $gate_leaf_sinks $gate_leaf_span] {
      set name [expr {$number ? "${base}_copy_$number" : $base}]
      set location [centroid $cluster]
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] $name]
      $gate setSourceType TIMING
      $gate setLocation {*}$location
      $gate setPlacementStatus PLACED
      [$gate findITerm ENA] connect [patch_net {*}$enable]
      [$gate findITerm SE] connect [[[nearest $location $start_gates] findITerm SE] getNet]
      [$gate findITerm CLK] connect [bottom_net $clock $location]
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      [$gate findITerm GCLK] connect $output
      foreach item $cluster {
        [lindex $item 2] connect $output
      }
      lappend created $gate
      lappend new_gates [list $gate $clock]
      puts "clock gates: $name drives [llength $cluster] registers from [[[$gate findITerm CLK] getNet] getName]"
      incr number
    }
  }

  # FREE REGISTERS
  # The nearest leaf buffer of their clock with fewer than 24 sinks.
  foreach entry $new_flops {
    lassign $entry flop gate clock
    set location [instance_center $flop]
    [$flop findITerm SE] connect [[[nearest $location $start_flops] findITerm SE] getNet]
    if {$gate ne ""} continue
    set best ""
    foreach inst [$block getInsts] {
      if {![string match leaf_${clock}_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      set gap [distance $location [instance_center $inst]]
      if {$sinks < $buffer_leaf_sinks && ($best eq "" || $gap < [lindex $best 0])} {
        set best [list $gap $net]
      }
    }
    if {$best eq ""} {
      fail "free registers: no leaf buffer of $clock has room"
    }
    [$flop findITerm CLK] connect [lindex $best 1]
    puts "free registers: [$flop getName] on [[lindex $best 1] getName], [dbu [lindex $best 0]] um from its buffer"
  }

  # DELAY PADDING
  # As in the tree stage: a new gate whose registers arrive more than 30 ps
  # before the latest leaf group of its clock gets BUFx4 pads in front of its
  # clock pin, one for each 28 ps of its lead, in the placement estimate.
  set clock_pad_window 30
  set pad_delay 28.0
  set_wire_rc -clock -layers $clock_trunk_layers
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set padded 0
    foreach clock [lsort -unique [lmap entry $new_gates {lindex $entry 1}]] {
      set groups [arrivals_by_driver [sink_arrivals $clock]]
      set latest [tcl::mathfunc::max {*}[lmap {driver times} $groups {mean $times}]]
      foreach entry $new_gates {
        lassign $entry gate gate_clock
        if {$gate_clock ne $clock} continue
        set early [expr {$latest - [mean [dict get $groups $gate]]}]
        set count [expr {int(($early - 2.0) / $pad_delay)}]
        puts [format "delay padding pass %d: %s %.1f ps before the latest group of %s (%.1f ps)" \
          $pass [$gate getName] $early $clock $latest]
        if {$early > $clock_pad_window && $count > 0} {
          pad_clock_pin [$gate findITerm CLK] $count pad_[$gate getName]_$pass
          incr padded
        }
      }
    }
    if {!$padded} break
  }
  foreach inst [$block getInsts] {
    if {![dict exists $kept $inst] && $inst ni $created} {
      lappend created $inst
    }
  }

  # SCAN CHAIN
  # The new registers join the chain of their clock that they lengthen least,
  # each where it adds the least wire.
  set chain_clocks {}
  set chains {}
  set header ""
  set channel [open [file join $start_dir scan_chains.tsv]]
  gets $channel header
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain clock position flop
    dict set chain_clocks $chain $clock
    dict lappend chains $chain $flop
  }
  close $channel

  proc chain_point {chain index flops} {
    set block [ord::get_db_block]
    if {$index < 0} {
      return [iterm_location [lindex [[[$block findBTerm scan_in\[$chain\]] getNet] getITerms] 0]]
    }
    if {$index >= [llength $flops]} {
      return [instance_center [$block findInst scan_out_gate_$chain]]
    }
    return [instance_center [$block findInst [lindex $flops $index]]]
  }

  # Returns the added wire and the place of the best insertion of each flop in turn.
  proc plan_insertion {chain flops inserts} {
    set total 0
    set places {}
    foreach flop $inserts {
      set here [instance_center $flop]
      set best ""
      for {set index 0} {$index <= [llength $flops]} {incr index} {
        set before [chain_point $chain [expr {$index - 1}] $flops]
        set after [chain_point $chain $index $flops]
        set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index]
        }
      }
      set total [expr {$total + [lindex $best 0]}]
      set flops [linsert $flops [lindex $best 1] [$flop getName]]
      lappend places [lindex $best 1]
    }
    return [list $total $places $flops]
  }

  set scan_flops [lmap entry $new_flops {lindex $entry 0}]
  set clock [lindex $new_flops 0 2]
  if {[llength [lsort -unique [lmap entry $new_flops {lindex $entry 2}]]] != 1} {
    fail "scan: the new registers have more than one clock"
  }
  set best ""
  dict for {chain flops} $chains {
    if {[dict get $chain_clocks $chain] ne $clock} continue
    set plan [plan_insertion $chain $flops $scan_flops]
    if {$best eq "" || [lindex $plan 0] < [lindex $best 1 0]} {
      set best [list $chain $plan]
    }
  }
  lassign $best scan_chain plan
  set flops [dict get $chains $scan_chain]
  foreach flop $scan_flops index [lindex $plan 1] {
    if {$index < [llength $flops]} {
      set next [[$block findInst [lindex $flops $index]] findITerm SI]
    } else {
      set next [[$block findInst scan_out_gate_$scan_chain] findITerm A]
    }
    set net [$next getNet]
    [$flop findITerm SI] connect $net
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    dict set released [$net getName] 1
    set flops [linsert $flops $index [$flop getName]]
  }
  dict set chains $scan_chain $flops
  set channel [open [file join $flow_dir scan_chains.tsv] w]
  puts $channel $header
  dict for {chain flops} $chains {
    set length [llength $flops]
    set position 0
    foreach flop $flops {
      puts $channel [join [list $chain [dict get $chain_clocks $chain] $position $flop [expr {$position % 2}] [expr {($length - $position) % 2}]] \t]
      incr position
    }
  }
  close $channel
  puts [format "scan: %d registers join chain %d, now %d flops, %.1f um of added chain wire" \
    [llength $scan_flops] $scan_chain [llength [dict get $chains $scan_chain]] [dbu [lindex $plan 0]]]

  # LEGALIZATION AND ROUTING
  set extra {}
  foreach name [dict keys $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend extra $net
    }
  }
  global_connect
  set count [legalize_and_release $kept $extra]
  puts "patch: [llength $created] cells added, nets to route: $count"
  global_route -end_incremental -congestion_report_file [file join $report_dir eco1_congestion.rpt]
  check_placement -verbose
  check_supply_pins
  check_clock_cells
  check_slvt_share
  set channel [open $routed_list w]
  puts $channel [join [unrouted_nets] \n]
  close $channel

  # HELD CELLS AND NETS
  # What the repair rounds hold: every start net that no new cell is on, and
  # every start cell but the loads of the nets that one is on (the changed
  # registers, the next flop of the chain, the other loads of start nets
  # that new cells read), since repair stops on a held load of a net that it
  # buffers. What is held already stays so.
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $kept $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  set free {}
  foreach net [dict keys $touched] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set free [$iterm getInst] 1
      }
    }
  }
  set channel [open [file join $flow_dir free_start_cells.txt] w]
  foreach inst [dict keys $free] {
    if {[dict exists $kept $inst]} {
      puts $channel [$inst getName]
    }
  }
  close $channel

  set held {}
  set channel [open [file join $flow_dir held.txt] w]
  foreach inst [$block getInsts] {
    if {![dict exists $kept $inst] || [dict exists $free $inst] || [[$inst getMaster] getName] eq $tap_cell
        || [$inst isDoNotTouch]} continue
    puts $channel [list cell [$inst getName]]
    dict incr held cell
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched $net] || [$net isDoNotTouch]} continue
    puts $channel [list net [$net getName]]
    dict incr held net
  }
  close $channel
  puts "patch: [dict get $held cell] start cells and [dict get $held net] start nets held in repair,\
    [dict size $free] loads of [dict size $touched] touched nets free"
  route_changes eco1_patch
  exit 0
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

if {$step eq "repair"} {
  file delete {*}[glob -nocomplain [file join $flow_dir eco_*.odb] [file join $flow_dir eco_*.spef]]
  set from [repair_rounds [file join $flow_dir eco1_patch.odb] [file join $flow_dir held.txt]]
  file copy -force $from [file join $flow_dir eco1_repair.odb]

  # Nets that the rounds routed globally join the list.
  set names [read_lines $routed_list]
  foreach database [glob -nocomplain [file join $flow_dir eco_*_unrouted.odb]] {
    set list [file join $flow_dir unrouted.txt]
    exec env ECO1_UNROUTED=$database ECO1_LIST=$list openroad -no_init -exit [info script] >@ stdout 2>@ stderr
    lappend names {*}[read_lines $list]
  }
  set channel [open $routed_list w]
  puts $channel [join [lsort -unique $names] \n]
  close $channel

  # The start cells and nets leave the rounds as they came.
  read_design [file join $flow_dir eco1_repair.odb]
  set block [ord::get_db_block]
  foreach line [read_lines [file join $flow_dir held.txt]] {
    lassign $line kind name
    [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}] setDoNotTouch 0
  }
  write_db [file join $flow_dir eco1_repair.odb]
  time_extracted [file join $flow_dir eco1_repair.odb] [file join $flow_dir eco1_repair.spef] "after the repair"
  exit 0
}

# TIMING SESSION
# Worst setup and hold slack at every corner, and the core clock's insertion
# and skew over them, of one database with its parasitics.
if {[info exists ::env(ECO1_TIMING)]} {
  set timing_corners {ss ff tt}
  read_design $::env(ECO1_TIMING)
  foreach corner $timing_corners {
    read_spef_strict $corner $::env(ECO1_SPEF)
  }
  set channel [open $::env(ECO1_LIST) w]
  foreach corner $timing_corners {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
      puts $channel [list $corner $delay [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
    }
  }
  set arrivals [dict values [sink_arrivals clk_core]]
  puts $channel [list clk_core insertion [tcl::mathfunc::max {*}$arrivals]]
  puts $channel [list clk_core skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  close $channel
  exit 0
}

if {$step eq "report"} {
  set report [file join $report_dir eco1.rpt]
  file delete $report
  set lines {}

  # TIMING
  set figures {}
  foreach {tag database spef} [list start [file join $start_dir final.odb] [file join $start_dir final.spef] \
      eco [file join $flow_dir final.odb] [file join $flow_dir final.spef]] {
    set list [file join $flow_dir timing_$tag.txt]
    exec env ECO1_TIMING=$database ECO1_SPEF=$spef ECO1_LIST=$list openroad -no_init -exit [info script] >@ stdout 2>@ stderr
    foreach line [read_lines $list] {
      dict set figures $tag [lrange $line 0 1] [lindex $line 2]
    }
  }
  lappend lines "timing, ps           start    ECO"
  foreach {corner delay label} {ss max "setup SS" ff max "setup FF" tt max "setup TT" ss min "hold SS" ff min "hold FF"
      tt min "hold TT" clk_core insertion "clk_core insertion" clk_core skew "clk_core skew"} {
    lappend lines [format "%-18s %8.1f %8.1f" $label [dict get $figures start [list $corner $delay]] \
      [dict get $figures eco [list $corner $delay]]]
  }

  # CELLS AND NETS
  # Fill, taps and pads of the power grid aside.
  read_db [file join $flow_dir final.odb]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db [file join $start_dir final.odb]
  proc cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    return $cells
  }
  proc wires {block} {
    set wires {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      dict set wires [$net getName] [list [$wire length] [$wire count]]
    }
    return $wires
  }
  set start_cells [cells [[$start_db getChip] getBlock]]
  set final_cells [cells [ord::get_db_block]]
  set added {}
  set resized {}
  set moved {}
  dict for {name entry} $final_cells {
    if {![dict exists $start_cells $name]} {
      dict incr added [regsub {x[\dp]+.*$} [lindex $entry 0] {}]
      continue
    }
    set before [dict get $start_cells $name]
    if {[lindex $before 0] ne [lindex $entry 0]} {
      lappend resized $name
    }
    if {[lrange $before 1 2] ne [lrange $entry 1 2]} {
      lappend moved $name
    }
  }
  set removed [lmap name [dict keys $start_cells] {expr {[dict exists $final_cells $name] ? [continue] : $name}}]
  set start_wires [wires [[$start_db getChip] getBlock]]
  set final_wires [wires [ord::get_db_block]]
  set new_nets 0
  set rerouted 0
  dict for {name entry} $final_wires {
    if {![dict exists $start_wires $name]} {
      incr new_nets
    } elseif {[dict get $start_wires $name] ne $entry} {
      incr rerouted
    }
  }
  lappend lines "" "cells added: [tcl::mathop::+ {*}[dict values $added]] ([join [lmap {kind count} $added {list $kind $count}] {, }])"
  lappend lines "cells removed: [llength $removed], resized: [llength $resized], moved: [llength $moved]"
  lappend lines "nets routed: $new_nets new, $rerouted start nets whose wires changed;\
    [llength [read_lines $routed_list]] routed globally by the ECO (eco1_routed_nets.txt)"
  foreach name [concat $resized $moved] {
    lappend lines "  changed in place: $name"
  }

  # SCAN
  set start_chains [read_lines [file join $start_dir scan_chains.tsv]]
  set final_chains [read_lines [file join $flow_dir scan_chains.tsv]]
  set changed {}
  foreach line $final_chains {
    if {[lsearch -exact $start_chains $line] < 0} {
      dict set changed [lindex [split $line \t] 0] 1
    }
  }
  lappend lines "scan chains changed: [join [dict keys $changed] {, }]"

  # EQUIVALENCE
  # The new and changed registers of the final netlist against the synthesized ones.
  if {[catch {exec python3 [file join [file dirname [info script]] eco_patch.py] --check --synth $::env(ECO1_SYNTH) \
      --start [file join $flow_dir final.v] --liberty [file join $tech_dir liberty_SS.list] \
      --registers [file join $flow_dir registers.txt] --work [file join $flow_dir check_proof]} result]} {
    fail "the final netlist's patch does not match the synthesized netlist: $result"
  }
  lappend lines $result

  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]

  # PICTURE
  # The ECO's new cells over the layout.
  set picture [file join $flow_dir final.png]
  file delete $picture
  set commands {{gui::set_display_controls "*" visible false} {gui::set_display_controls "Instances/*" visible true}
    {gui::set_display_controls "Instances/Physical/Fill cell" visible false}
    {gui::set_display_controls "Misc/Highlight selected" visible true}}
  foreach layer {M1 M2 M3 M4} {
    lappend commands "gui::set_display_controls Layers/$layer visible true"
  }
  foreach pattern [list ${prefix}* pad_${prefix}*] {
    lappend commands "select -type Inst -name $pattern -highlight 0"
  }
  lappend commands gui::fit "save_image -width 1600 $picture"
  gui::show [join $commands \n] false
  if {![file exists $picture]} {
    fail "no picture written to $picture"
  }
  exit 0
}

fail "ECO1_STEP must be patch, repair or report, not $step"
