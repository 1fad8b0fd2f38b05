# FLOORPLAN
set place_site asap7sc7p5t
set die_size {275.4 183.6}      ;# held since RTL freeze: 3:2, wide side north and south
set core_utilization 0.53       ;# planned start, cells of the synthesized netlist and macros over the core
set utilization_tolerance 0.01
set core_margin 2.16            ;# eight rows, so that core edges lie on the row and M4 grids
set height_step_rows 8          ;# 2.16 um keeps north-flush macro pins on M4 tracks
set pin_channel 6.0             ;# between facing macro pin edges, blocked for cells
set macro_halo_x 3.0            ;# half a channel, so that no row survives inside one
set macro_halo_y 1.08
set minimum_row_width 14.0      ;# a shorter row gets no tap
set queue_clearance 10.8        ;# above the south row, for the registers at the channel mouths
set tap_distance 25             ;# checkerboard half pitch; the kit allows 30 um along each well
set io_pin_spacing 0.384

set tap_cell TAPCELL_ASAP7_75t_R
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
# Pitches from drop estimates on the placed design (105 mW, ideal clocks): 6.8% with
# M5 and M6 at 10.8 um and the rest at 21.6 um, 2.5% with M5 at 5.4 um, 1.8% as here.
set strap_m5 {width 0.12 spacing 0.6 pitch 2.7 offset 1.0}
set strap_m6 {width 0.288 spacing 0.6 pitch 5.4 offset 2.0}
set strap_m7 {width 0.544 spacing 1.0 pitch 10.8 offset 3.0}
set strap_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 5.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
set timing_corners {ss ff}
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L
