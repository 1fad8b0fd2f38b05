set views_dir [lindex $argv 0]
set work_dir [lindex $argv 1]
if {$views_dir eq "" || $work_dir eq ""} { error "usage: tclsh flow/views_sdc.tcl VIEWS_DIR WORK_DIR" }
file mkdir $views_dir $work_dir

# Each sourced file is put in place of its source line, so that the view reads
# alone from any folder. The sign-off's clock-arrival procedures go in too.
proc inlined {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            lappend text "# SOURCED FROM $sourced" [inlined $sourced] "# END OF $sourced"
        } else {
            lappend text $line
        }
    }
    return [join $text \n]
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# SIGNED-OFF MODES
foreach mode {func shift} {
    write_text [file join $views_dir foehn_roi_$mode.sdc] [inlined constraints/foehn_roi_$mode.sdc]
}

# TIMING MODEL CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written without any set_driving_cell. The top puts its own
# drivers on the model's pins.
set kept {}
set removed 0
foreach line [split [inlined constraints/foehn_roi_func.sdc] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {!$removed} { error "constraints/foehn_roi_func.sdc sets no driving cell, so the model constraints are not what the views expect" }
write_text [file join $work_dir foehn_roi_func_model.sdc] [join $kept \n]
puts "constraints written: [file join $views_dir foehn_roi_func.sdc], [file join $views_dir foehn_roi_shift.sdc], and for the models [file join $work_dir foehn_roi_func_model.sdc] without $removed set_driving_cell lines"
