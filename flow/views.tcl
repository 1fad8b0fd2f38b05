source [file join [file dirname [info script]] common.tcl]

set design foehn_roi
set views_dir $::env(VIEWS_DIR)
set work_dir [file join $views_dir work]
set database [file join $flow_dir final.odb]
set step $::env(VIEWS_STEP)
if {$step ni {parasitics abstract timing}} {
  fail "VIEWS_STEP must be parasitics, abstract or timing, not $step"
}
if {![file exists $database]} {
  fail "$database does not exist: the views are written from a finished layout"
}
file mkdir $views_dir $work_dir

proc view {name} {
  return [file join $::views_dir $name]
}

# PARASITICS
# The kit has one set of extraction rules, which the flow uses at every
# corner. It is extracted once, and each corner gets a copy under its own
# name, so that a top reads the parasitics by corner.
if {$step eq "parasitics"} {
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
  write_spef [view ${design}_ss.spef]
  foreach corner {tt ff} {
    file copy -force [view ${design}_ss.spef] [view ${design}_$corner.spef]
  }
  puts "parasitics written for ss, tt and ff from $database"
}

# ABSTRACT
# write_abstract_lef blocks every layer that the block uses over its whole
# outline. M9 holds nothing but the supply straps, which are the pins, so its
# blockage is taken out and the top can strap or route between them.
if {$step eq "abstract"} {
  read_db $database
  set raw [file join $work_dir $design.raw.lef]
  write_abstract_lef -bloat_occupied_layers $raw

  set channel [open $raw]
  set text [read $channel]
  close $channel
  set top_layer [lindex $supply_layers end]
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction]} {
    fail "$raw has no obstruction section"
  }
  lassign $obstruction first last
  set section [string range $text $first $last]
  set pattern "\n    LAYER $top_layer ;\n(     RECT \[^\n\]*\n)+"
  if {![regsub $pattern $section "\n" section]} {
    fail "$raw does not block $top_layer"
  }
  set text [string replace $text $first $last $section]

  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $top_layer ;\n" $text]} {
      fail "$raw has no $use pin $net on $top_layer"
    }
  }
  set lef [view $design.lef]
  set channel [open $lef w]
  puts $channel "# Written by flow/views.tcl from $database"
  puts -nonewline $channel $text
  close $channel
  puts "abstract written to $lef"
}

# TIMING MODEL
# One session for each corner. With several corners loaded, the fast model
# takes the slow corner's clock to output, which hides hold misses at the top.
if {$step eq "timing"} {
  set corner $::env(VIEWS_CORNER)
  set timing_corners [list $corner]
  set ::clock_tree_built 1
  set ::env(FLOW_SDC) [file join $work_dir ${design}_func_model.sdc]
  read_db $database
  read_libraries
  read_constraints
  read_spef [view ${design}_$corner.spef]
  set liberty [view ${design}_$corner.lib]
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $liberty
  puts "timing model for mode func at $corner written to $liberty"
}
