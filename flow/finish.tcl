source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $::env(FINISH_FROM)

# FILL
# Plain fillers of every flavour, because each gap takes the threshold implant
# of its neighbours. Decaps placed after routing can break spacing to the wires.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supply_pins

# FINAL DATABASE
write_stage final
write_def [file join $flow_dir final.def]

# NETLIST
# Taps and fillers have no function and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $flow_dir final.v]

# PARASITICS
# Written after the database and the DEF, because extraction drops the
# router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
write_spef [file join $flow_dir final.spef]

# PICTURES
# A 50 um ruler below the die stands in for the scale bar, which the GUI draws
# on screen only and leaves out of saved images.
set routing_picture [file join $report_dir final_routing.png]
set floorplan_picture [file join $report_dir final.png]
file delete $routing_picture $floorplan_picture
gui::show [join [list \
  {gui::add_ruler 0 -5 50 -5} \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible true} \
  {gui::set_display_controls "Layers/M8" visible false} \
  {gui::set_display_controls "Layers/M9" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Nets/*" visible true} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Shape Types/*" visible true} \
  {gui::set_display_controls "Rulers" visible true} \
  {gui::fit} \
  "save_image -width 1200 $routing_picture" \
  {gui::set_display_controls "Shape Types/Routing/*" visible false} \
  {gui::set_display_controls "Instances/Physical/Fill cell" visible false} \
  {gui::set_display_controls "Misc/Highlight selected" visible true} \
  {select -type Inst -filter Description=Macro -highlight 2} \
  {gui::clear_selections} \
  {select -type Net -filter "Non-default rule=clock_trunk"} \
  "save_image -width 1200 $floorplan_picture"] "\n"] false
foreach picture [list $routing_picture $floorplan_picture] {
  if {![file exists $picture]} {
    fail "no layout picture written to $picture"
  }
}
