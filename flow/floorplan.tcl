source [file join [file dirname [info script]] common.tcl]

# DESIGN
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design foehn_roi
apply_tech_settings
read_constraints
check_constraints
set block [ord::get_db_block]

# CORE SIZE
# The outline is held, so a synthesis change moves only the starting
# utilization, which the floorplan check reports.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [tech_site]
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]
lassign $die_size die_width die_height
set m $core_margin
set core_width [expr {$die_width - 2*$m}]
set core_height [expr {$die_height - 2*$m}]
set row_count [expr {$core_height / $row_height}]
set site_count [expr {$core_width / $site_width}]
if {abs($row_count - $height_step_rows * round($row_count / $height_step_rows)) > 1e-6} {
  fail "core height $core_height um is not a multiple of $height_step_rows rows"
}
if {abs($site_count - round($site_count)) > 1e-6} {
  fail "core width $core_width um is not a whole number of sites"
}
puts [format "FLOORPLAN: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

odb::dbDoubleProperty_create $block starting_cell_area $cell_area

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_lx [dbu [$core xMin]]
set core_ly [dbu [$core yMin]]
set core_ux [dbu [$core xMax]]
set core_uy [dbu [$core yMax]]

# MACROS
# The kit's macros have every pin on their west edge in R0, so MY turns the pin edge east.
set proposal_weights [find_macros fakeram7_64x256 {^u_proposal\.weights\.u_macro$}]
set proposal_features [find_macros fakeram_256x128 {^u_proposal\.feature\[(\d+)\]\.u_sram\.u_macro$}]
set row_banks [find_macros fakeram_256x128 {^u_row_buffer\.bank\[(\d+)\]\.u_sram\.u_macro$}]
set classifier_weights [find_macros fakeram_256x128 {^u_classifier\.weights\[(\d+)\]\.u_sram\.u_macro$}]
set classifier_activations [find_macros fakeram_256x64 {^u_classifier\.activation\[(\d+)\]\.u_sram\.u_macro$}]
set queue_store [find_macros fakeram7_64x28 {^u_candidate_queue\.store\.u_macro$}]
foreach {group count} {proposal_weights 1 proposal_features 2 row_banks 6 classifier_weights 2 classifier_activations 2 queue_store 1} {
  if {[llength [set $group]] != $count} {
    fail "$group has [llength [set $group]] macros, expected $count"
  }
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

proc pins_east {orient} {
  return [expr {$orient eq "MY"}]
}

proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# South row, west to east. Pin edges face each other in pairs across a channel, and the
# last bank faces the open south-east corner.
set south_row [list \
  [lindex $proposal_weights 0] MY \
  [lindex $proposal_features 0] R0 \
  [lindex $proposal_features 1] MY \
  [lindex $row_banks 0] R0 \
  [lindex $row_banks 1] MY \
  [lindex $row_banks 2] R0 \
  [lindex $row_banks 3] MY \
  [lindex $row_banks 4] R0 \
  [lindex $row_banks 5] MY]
set x $core_lx
set previous_orient R0
foreach {inst orient} $south_row {
  if {[pins_east $previous_orient] || ![pins_east $orient] && $x > $core_lx} {
    set x [expr {$x + $pin_channel}]
  }
  set x [snap_up $x $core_lx $site_width]
  place_memory $inst $x $core_ly $orient
  set x [expr {$x + [dbu [[$inst getMaster] getWidth]]}]
  set previous_orient $orient
}
set south_row_end $x
set south_row_top [expr {$core_ly + [dbu [[[lindex $row_banks 0] getMaster] getHeight]]}]

# North-east corner, pins west toward the classifier array: activations stacked at the
# east edge, then the two weight banks, each across a channel from the next one's back.
set activation_x [expr {$core_ux - [dbu [[[lindex $classifier_activations 0] getMaster] getWidth]]}]
set activation_x [expr {$core_lx + floor(($activation_x - $core_lx) / $site_width) * $site_width}]
# The stacked activations keep one height step apart, which keeps the lower
# one's pins on M4 tracks. Abutted, the upper one's first read-data pin lay
# 48 nm from the lower one's M4 obstruction, which no route to it could clear.
set stack_gap [expr {$row_height * $height_step_rows}]
set y [expr {$core_uy + $stack_gap}]
foreach inst [lreverse $classifier_activations] {
  set y [expr {$y - $stack_gap - [dbu [[$inst getMaster] getHeight]]}]
  place_memory $inst $activation_x $y R0
}
set x $activation_x
foreach inst [lreverse $classifier_weights] {
  set width [dbu [[$inst getMaster] getWidth]]
  set x [expr {$x - $pin_channel - $width}]
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width) * $site_width}]
  place_memory $inst $x [expr {$core_uy - [dbu [[$inst getMaster] getHeight]]}] R0
}
set north_east_start $x
if {$north_east_start <= $south_row_end} {
  fail [format "classifier weights at x = %.2f um share an x range with the south row ending at %.2f um" \
    $north_east_start $south_row_end]
}

# Candidate queue above the middle of the row buffer. Its pins face west, toward the
# writers, which hold 36 of its 64 signal pins, and it stands east of the middle by
# queue_offset. Facing east, toward the scheduler's head prefetch, left the pins'
# logic centre 7 um west of the macro's centre in the placement of commit 81549ae,
# and the read nets only go round a 14.6 um macro.
set queue_offset 10.8
set queue [lindex $queue_store 0]
set row_buffer_middle [expr {([dbu [[[lindex $row_banks 0] getBBox] xMin]] + $south_row_end) / 2}]
set queue_x [snap_up [expr {$row_buffer_middle + $queue_offset}] $core_lx $site_width]
set queue_y [snap_up [expr {$south_row_top + $queue_clearance}] $core_ly [expr {$row_height * $height_step_rows}]]
place_memory $queue $queue_x $queue_y R0

set errors [check_macros]
if {$errors ne {}} {
  fail "illegal macro placement: [join $errors {; }]"
}

# KEEP-OUTS
# A halo of blocked sites around every macro, and a hard blockage over every gap of less
# than a tap row between two macros: such a gap is a pin channel and keeps no cells.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_lx, [dbu [$box xMin]] - $macro_halo_x)}] [expr {max($core_ly, [dbu [$box yMin]] - $macro_halo_y)}] \
    [expr {min($core_ux, [dbu [$box xMax]] + $macro_halo_x)}] [expr {min($core_uy, [dbu [$box yMax]] + $macro_halo_y)}]]
}
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [dbu [expr {[$east_box xMin] - [$west_box xMax]}]]
    set bottom [dbu [expr {max([$west_box yMin], [$east_box yMin])}]]
    set top [dbu [expr {min([$west_box yMax], [$east_box yMax])}]]
    if {$gap > 0 && $gap < $minimum_row_width && $top > $bottom} {
      create_blockage -region [list [dbu [$west_box xMax]] $bottom [dbu [$east_box xMin]] $top]
    }
  }
}

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $minimum_row_width

# PINS
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_name $port}]
    if {$matched eq {}} {
      fail "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set isp_pins [ports_in_order {clk_isp rst_isp_n isp_valid isp_ready isp_sof isp_eol isp_data*}]
set register_pins [ports_in_order {clk_reg rst_reg_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}]
set detection_pins [ports_in_order {det_valid det_ready det_data*}]
set scan_pins [ports_in_order {scan_en scan_mode scan_in* scan_out*}]
set clock_pins [ports_in_order {clk_core rst_core_n}]
set placed_pins [concat $isp_pins $register_pins $detection_pins $scan_pins $clock_pins]
foreach port [get_ports *] {
  if {[get_name $port] ni $placed_pins} {
    fail "port [get_name $port] has no edge in the floorplan"
  }
}

# ISP above the proposal weights, registers above it, detections below the north-east
# macros, scan east of the south row.
set west_low [expr {[dbu [[[lindex $proposal_weights 0] getBBox] yMax]] + $macro_halo_y}]
set west_middle [expr {$die_height / 2}]
set east_high [expr {[dbu [[[lindex $classifier_activations 0] getBBox] yMin]] - $macro_halo_y}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $west_low $west_middle] -pin_names $isp_pins -group -order
set_io_pin_constraint -region [format "left:%.3f-%.3f" $west_middle [expr {$core_uy - $macro_halo_y}]] -pin_names $register_pins -group -order
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$core_ly + $macro_halo_y}] $east_high] -pin_names $detection_pins -group -order
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$south_row_end + $pin_channel}] [expr {$core_ux - $macro_halo_x}]] -pin_names $scan_pins -group -order

# The core clock enters at mid north with its reset beside it.
set pin_pitch [dbu [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]]
set x [expr {$die_width / 2}]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -pin_size {0.024 0.5} -force_to_die_boundary
  set x [expr {$x + 8 * $pin_pitch}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $io_pin_spacing

# CHECKPOINT
write_stage floorplan
