source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source flow/tech/clock_cells.tcl
source flow/tech/margins.tcl

set step $::env(ROUTE_STEP)
if {$step ni {global detailed}} {
  fail "ROUTE_STEP must be global or detailed, not $step"
}

proc antenna_rules {} {
  set rules 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      incr rules
    }
  }
  return $rules
}

set ::clock_tree_built 1

if {$step eq "global"} {
  read_stage cts

  # LAYERS
  # Nets that clock no register, the trunk of every tree, route on the trunk
  # layers only. The leaf nets route with the signals.
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock [join $clock_trunk_layers -]

  # The kit's own adjustment of 0.25 on every signal layer, until the
  # congestion map shows a layer that needs another.
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25

  # GLOBAL ROUTE
  pin_access
  global_route -congestion_iterations 100 \
    -congestion_report_file [file join $report_dir groute_congestion.rpt] -verbose
  estimate_parasitics -global_routing
  report_timing_summary "global route before repair:"

  # TREE STAGE ON ITS GLOBAL ROUTES
  # Nothing has changed the tree stage's database yet, so these routes are the
  # ones its report is read on (flow/tech/margins.tcl).
  write_endpoint_slacks [file join $report_dir cts_groute_endpoints.tsv] ss

  # REPAIR
  # Slews and long wires first, then setup and hold with the global-route
  # margins, each followed by legalization and rerouting of the moved nets.
  # Legalization may move a cell up to 100 um across and 60 um up or down,
  # because a wire buffer dropped among the east macros lay farther than the
  # default 27 um from any row (DPL-0036).
  # The functional constraints hold scan_en and scan_mode constant, and
  # repair_design leaves constant nets alone, so they are released for it, as
  # at placement and in the tree stage. On run F3 the global routes of the
  # scan enable nets to the clock-gate copies were longer than the placement
  # estimate that the tree stage repaired, and 171 SE pins were over the
  # 0.32 ns slew limit at global route (408 once routed and extracted).
  set margin [dict get $repair_margins global_route]
  set scan_controls [get_ports {scan_en scan_mode}]
  # The slew margin stands for the extraction's higher wire load, so that the
  # detailed route leaves the ECO no slew to repair. On run F10, of the 136
  # load pins that read over 280 ps once routed and extracted, the worst read
  # 1.45 times their global-route slew, on nets of 70 to 100 loads behind the
  # largest buffers (1.2 to 1.3 on the others). 1 - 1/1.45 is 31%, so the
  # passes repair to 35% below the limit. On F10, with 20%, 14 pins ended
  # between 322 and 351 ps against 320.
  set slew_margin 35
  unset_case_analysis $scan_controls
  repair_design -slew_margin $slew_margin -cap_margin 20
  set_case_analysis 0 $scan_controls
  global_route -start_incremental
  detailed_placement -max_displacement {100 60}
  global_route -end_incremental -congestion_report_file [file join $report_dir groute_congestion_design.rpt]

  estimate_parasitics -global_routing
  apply_class_margins global_route
  repair_timing -setup -setup_margin [dict get $margin setup] -repair_tns 100
  repair_timing -hold -hold_margin [dict get $margin hold] -setup_margin [dict get $margin setup]
  remove_class_margins
  global_route -start_incremental
  detailed_placement -max_displacement {100 60}
  global_route -end_incremental -congestion_report_file [file join $report_dir groute_congestion_timing.rpt]

  # SLEW PASSES ON THE NEW ROUTES
  # On run F7 the first pass and timing repair left 35 pins over the slew limit
  # on the routes above, among them write-data loads of bank 3 at 569 ps, which
  # read 620 ps once routed and extracted. One more pass left 2 of them on run
  # F8. The first pass runs always, since timing repair can leave a pin
  # inside the margin and below the limit, and up to two more while a pin is
  # over the limit. The ECO takes the rest.
  estimate_parasitics -global_routing
  set passes 0
  while {$passes < 3 && ($passes == 0 || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0)} {
    incr passes
    unset_case_analysis $scan_controls
    repair_design -slew_margin $slew_margin -cap_margin 20
    set_case_analysis 0 $scan_controls
    global_route -start_incremental
    detailed_placement -max_displacement {100 60}
    global_route -end_incremental -congestion_report_file [file join $report_dir groute_congestion_slew_$passes.rpt]
    estimate_parasitics -global_routing
  }
  puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left after $passes more passes"
  check_placement -verbose
  check_clock_cells
  check_slvt_share

  # ANTENNAS
  # Checked and repaired only under the technology LEF's own rules. ASAP7's
  # LEF defines none, and on the global routes of the full design the check
  # alone ran for over an hour.
  if {[antenna_rules]} {
    if {[check_antennas -report_file [file join $report_dir groute_antennas.rpt]]} {
      repair_antennas -iterations 5 -ratio_margin 20
      check_placement -verbose
      if {[check_antennas -report_file [file join $report_dir groute_antennas.rpt]]} {
        fail "antenna violations remain after repair"
      }
    }
  } else {
    puts "antennas: the technology LEF defines no antenna rule, so nothing is checked or repaired"
  }

  # REPORTS
  estimate_parasitics -global_routing
  report_timing_summary "global route:"
  write_endpoint_slacks [file join $report_dir groute_endpoints.tsv] ss
  report_clock_skew -setup > [file join $report_dir groute_skew.rpt]
  report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > [file join $report_dir groute_setup_ss.rpt]
  report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > [file join $report_dir groute_hold_ff.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir groute_drv.rpt]
  report_design_area

  # TRUNK LAYERS
  # Guide length of the nets under the trunk rule, by layer. The lower layers
  # carry only the via stacks down to the pins.
  set usage {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr usage [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  puts "trunk guides by layer, um: [dict map {layer length} $usage {format %.0f [dbu $length]}]"

  # CONGESTION MAP
  gui::show [join [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_heatmap Routing rebuild} \
    {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
    {gui::fit} \
    "save_image -width 1200 [file join $report_dir groute_congestion.png]"] "\n"] false

  write_guides [file join $flow_dir route.guide]
  write_stage groute
} else {
  read_stage groute
  if {![grt::have_routes]} {
    fail "groute.odb holds no global routes"
  }

  # DETAILED ROUTE
  detailed_route \
    -output_drc [file join $report_dir route_drc.rpt] \
    -output_maze [file join $flow_dir maze.log] \
    -drc_report_iter_step 5 \
    -verbose 1

  if {[antenna_rules] && [check_antennas -report_file [file join $report_dir route_antennas.rpt]]} {
    fail "antenna violations after detailed routing"
  }
  if {![design_is_routed -verbose]} {
    fail "nets are left unrouted"
  }
  set channel [open [file join $report_dir route_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "router markers: $markers"
  if {$markers} {
    write_db [file join $flow_dir route_markers.odb]
    fail "the router left $markers markers, see route_markers.odb"
  }
  report_design_area
  write_stage route
}
