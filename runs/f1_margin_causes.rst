F1: causes of the stage-margin misses
=====================================

F1 is the frozen RTL (ca4e0a8) placed, clock-tree built, globally routed and
detail-routed with the flow of commit 666f416 (see F1: first routed layout).
scripts/stage_margins.tcl compared each stage's slack with routed, extracted
slack on F1's 200 worst setup endpoints at SS, which lie between -12.9 and
33.1 ps (160 register D pins, 38 clock-gate enables, two memory write-data
pins). The target is that no stage is more than 20 ps optimistic (Foehn-ROI
plan, Verification plan). Below, optimism is stage slack minus routed slack
before the stage margin. The script's summary subtracts the margins in force
(120, 60, 40 and 20 ps), which gives its 496.3, 413.4, 148.2 and 45.9 ps.

.. code-block:: text

   stage          matched  margin  max optim.    mean  over  fitted  worst endpoint
   synthesis          200     120       496.3   182.3   200     600  u_classifier.lanes[25].u_lane.sum[3]_reg/D
   placement          200      60       413.4   -22.5    38     455  u_classifier_lane_group_2_u_group_gate_u_icg_copy_60/ENA
   clock_tree         200      40       148.2     9.5    41     170  u_row_buffer.bank[1].u_sram.u_macro/wd_in[61]
   global_route       200      20        45.9    -3.1    11      50  u_classifier.lanes[3].u_lane.product_carry[13]_reg/D

Method
------

For every endpoint we read the worst path at each stage and on the routed
layout, and at each stage also the path from the routed path's startpoint.
The difference was split into clock arrival, flop arcs, wire delay with its
load on the driving cells, cells that a later stage added or removed, and the
choice of path. A miss is counted as the summary counts it (optimism above
the stage margin plus 20 ps) and goes to the term that contributes most. We
also read the latest clock arrival at SS at every clk_core clock pin of the
clock-tree, global-route and final databases, the wire capacitance of every
net on the routed paths, and the enable arrival at every clock-gate copy. Each
change below was tried by timing F1's own databases again with the change
applied. No stage was rerun.

Causes
------

.. list-table:: Setup misses of F1 by stage and cause, optimism in ps before the stage margin
   :header-rows: 1

   * - stage
     - cause
     - misses
     - median
     - worst
     - after the changes, median / worst
   * - synthesis
     - path rebuilt by later repair
     - 127
     - 266.1
     - 563.0
     - -102.8 / 512.0
   * - synthesis
     - enable net to the gate copies
     - 37
     - 266.4
     - 598.3
     - -206.6 / 370.9
   * - synthesis
     - no wire model
     - 34
     - 295.8
     - 616.3
     - -60.8 / 456.0
   * - synthesis
     - hold buffer, flop arcs
     - 1 each
     - 225.2, 225.0
     -
     - 54.7, -173.8
   * - placement
     - wire estimate of long nets
     - 18
     - 139.1
     - 207.5
     - 72.5 / 139.0
   * - placement
     - enable net to the gate copies
     - 10
     - 228.1
     - 473.4
     - 167.0 / 416.7
   * - placement
     - ideal clock at the registers
     - 5
     - 91.2
     - 100.1
     - 34.7 / 62.8
   * - placement
     - hold buffers added by the tree stage
     - 3
     - 370.8
     - 379.0
     - 331.1 / 343.9
   * - placement
     - path rebuilt by later repair
     - 2
     - 108.4
     - 108.5
     - 67.8 / 78.9
   * - clock tree
     - wire estimate (resistance, Steiner length)
     - 31
     - 93.2
     - 150.8
     - 33.3 / 97.9
   * - clock tree
     - buffers added at global route
     - 6
     - 66.5
     - 96.8
     - 23.2 / 32.0
   * - clock tree
     - detours (two memory inputs, two registers)
     - 4
     - 154.9
     - 188.2
     - 77.5 / 144.1
   * - global route
     - wire resistance
     - 10
     - 50.9
     - 65.9
     - 25.5 / 33.1
   * - global route
     - propagated clock estimate
     - 1
     - 42.3
     - 42.3
     - 3.5

The ideal clock is smaller than it looked. On F1's routed tree the latest
arrival at SS averaged 315.4 ps at the 13,186 clk_core register pins, 275.5 ps
at the 807 clock-gate CLK pins and 324.1 ps at the 14 memory clock pins (303.4
to 346.5). The tree-stage estimate gave the same gate offset (-40.2 ps against
-39.9), only 10 to 15 ps earlier overall. The clock term at the gate copies'
enables is 47.0 ps typical (43.2 to 92.5), and at register D pins 33 ps, most
of it the 5% OCV on the part of the tree that launch and capture do not share.
No memory-launched path is among the 200, so the memory clock pins' later
arrival helps the two write-data pins and hurts only hold.

The enable net to the gate copies is the larger part at placement. Before the
tree a copy's enable is timed at its original gate, but flow/cts.tcl connects
every copy to that one enable net, and the tree stage's repair then drives it
through chains of three to eight buffers. In F1 the enable reaches the copies
of 9 of the 79 copied gates 86 to 346 ps later than the original (the four
lane-group gates, the unit gate, the candidate-queue data gate, the proposal
datapath gate and _122951_, _122952_).

Three setup paths carry a hold buffer (HB4xp67, 156 to 176 ps at SS) from the
tree stage's hold repair: hrow_done_data[61]_reg to wd_in[61] of row-buffer
banks 0 and 1, and hrow_done_data[107]_reg to quarter_data[55]_reg. The tree
stage saw 177.1 to 201.2 ps of setup slack on them, and they end at 13.0 to
28.4 ps routed. Most of that room was a detour that the placement estimate cannot
see: the net from place8964 to place8963 was estimated at 19.1 ps and routed
at 137.2 ps (11.7 fF against 34.1 fF).

Before routing, the wire estimate has the right values per length, because
the kit's signal figures equal the layer mix of F1's routed paths (32.1 ohm/um
and 0.173 fF/um). On the 1,265 loads of the routed paths the estimated
capacitance was still 1.18 times low, and on wires over 15 ps the delay 1.5
times low. Twenty-nine of those loads sit on nets routed with at least 1.5
times the estimated capacitance. At
global route the capacitance matched extraction within 3% (median ratio
1.03), while wire delay was 1.24 times short, so the remaining gap there is
resistance.

.. code-block:: text

   F1 routed, u_classifier_lane_group_2_u_group_gate_u_icg_copy_60/ENA (enable chain)
        7    7.80   78.25   62.93  616.97 ^ _120718_/Y (NAND2x2_ASAP7_75t_R)
       10   14.93   47.54   53.15  670.32 ^ load_slew11370/Y (BUFx5_ASAP7_75t_L)
        7   16.28   52.21   50.85 1068.67 ^ wire11348/Y (BUFx6f_ASAP7_75t_R)
                    62.79   12.57 1081.24 ^ u_classifier_lane_group_2_u_group_gate_u_icg_copy_60/ENA (ICGx3_ASAP7_75t_L)
                    18.89    1.80 1161.98 ^ u_classifier_lane_group_2_u_group_gate_u_icg_copy_60/CLK (ICGx3_ASAP7_75t_L)

   F1 clock tree, then routed, u_row_buffer.bank[1].u_sram.u_macro/wd_in[61]
                   125.72   19.14  722.46 ^ place8963/A (BUFx2_ASAP7_75t_L)
                   456.62  137.17  870.41 ^ place8963/A (BUFx2_ASAP7_75t_L)
        2    5.82  113.16  176.10  599.58 v hold12254/Y (HB4xp67_ASAP7_75t_R)

   F1 placement with the latencies below, u_classifier.lane_group[2].u_group_gate.u_icg/ENA
    -40.0  903.0   clock network delay (ideal)

Estimate changes
----------------

The changes are proposed and have not been applied. Each block goes after the
stage's read_stage, and scripts/stage_margins.tcl must carry the same lines
for its correlation to follow. The latency part of the placement block also
goes into flow/synth_timing.tcl after read_sdc, ahead of the wire loads.

flow/place.tcl:

.. code-block:: tcl

   # PRE-TREE CLOCK LATENCY
   # On F1's routed tree the clock-gate CLK pins saw the clock 40 ps before the
   # registers' mean and the memory clock pins 9 ps after it (SS). A pin latency
   # also reaches the registers behind a gate, so the gate outputs are set back
   # to zero.
   set gate_cells [get_cells -filter "ref_name =~ ICGx*"]
   set_clock_latency -40 [get_pins -of_objects $gate_cells -filter "lib_pin_name == CLK"]
   set_clock_latency 0 [get_pins -of_objects $gate_cells -filter "lib_pin_name == GCLK"]
   set_clock_latency 9 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "is_clock == 1"]

   # SIGNAL WIRE ESTIMATE
   # The placement estimate was 1.5 times short of the routed wire delay on F1's
   # worst paths, so resistance is raised by half and capacitance by 15%.
   set_wire_rc -signal -resistance 4.847E-02 -capacitance 1.993E-01

flow/cts.tcl:

.. code-block:: tcl

   # SIGNAL WIRE ESTIMATE
   # As in place.tcl, 1.5 times the resistance and 1.15 times the capacitance of
   # the kit's signal estimate, fitted to F1's routed wire delay.
   set_wire_rc -signal -resistance 4.847E-02 -capacitance 1.993E-01

flow/route.tcl, global step:

.. code-block:: tcl

   # SIGNAL LAYER RESISTANCE
   # The global-route estimate matched F1's extracted wire capacitance within 3%
   # but fell 1.24 times short of its wire delay, so every signal layer takes a
   # quarter more resistance than the kit's value.
   set_layer_rc -layer M2 -resistance 5.779E-02 -capacitance 1.84542E-01
   set_layer_rc -layer M3 -resistance 4.541E-02 -capacitance 1.53955E-01
   set_layer_rc -layer M4 -resistance 2.539E-02 -capacitance 1.89434E-01
   set_layer_rc -layer M5 -resistance 2.413E-02 -capacitance 1.71593E-01
   set_layer_rc -layer M6 -resistance 1.483E-02 -capacitance 1.76146E-01
   set_layer_rc -layer M7 -resistance 1.566E-02 -capacitance 1.47030E-01

flow/synth_timing.tcl, after the latencies:

.. code-block:: tcl

   # WIRE LOADS
   # Mean extracted wire capacitance of F1's routed nets in fF, by fanout up to
   # the listed count. Larger nets take 0.1 fF per further load, at most 15 fF.
   set wire_caps {1 0.81 2 2.04 3 1.90 4 3.51 6 4.53 9 5.38 15 5.50 31 8.67}
   set nets_by_cap {}
   foreach net [get_nets *] {
     set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
     set cap [expr {min(15.0, 8.67 + 0.1 * ($fanout - 31))}]
     foreach {limit value} $wire_caps {
       if {$fanout <= $limit} {
         set cap $value
         break
       }
     }
     dict lappend nets_by_cap $cap $net
   }
   dict for {cap nets} $nets_by_cap {
     set_load $cap $nets
   }

Every block was sourced on its stage's F1 database without a warning. The
factors were chosen from trials on the same 200 endpoints. Factors of 1.25
and 1.1 left the clock-tree stage at 160.6 ps worst, and the per-layer table
fitted from F1's wire totals raised the global-route worst to 101.5 ps,
because it lowers M2's resistance. Wire loads at the routed
median per fanout left synthesis 129.6 ps optimistic at the median.

.. list-table:: Setup optimism of F1 in ps on the 200 endpoints, before and after the changes
   :header-rows: 1

   * - stage
     - change
     - worst before
     - worst after
     - median after
     - above 20 ps after
   * - synthesis
     - latencies, wire loads
     - 616.3
     - 512.0
     - -126.2
     - 50
   * - placement
     - latencies, signal wire estimate
     - 473.4
     - 416.7
     - -31.2
     - 45
   * - clock tree
     - signal wire estimate
     - 188.2
     - 144.1
     - -18.8
     - 28
   * - global route
     - layer resistance
     - 65.9
     - 33.1
     - -4.9
     - 10

The changes leave two causes that no estimate of its stage can see, the
copies' enable net and the hold buffers, and both come from the tree stage.
Their fix belongs there (a buffer tree for a copied gate's enable, and hold
repair that does not spend a 160 ps buffer on a path with detoured wires).

Margins
-------

A margin is the worst optimism after the changes less 20 ps, rounded up to
5 ps. Hold is read the same way on F1's 200 worst hold endpoints at FF
(-5.3 to 18.6 ps extracted). The stage margin covers the registers, and a
class gets its own figure only where it needs more.

.. list-table:: Fitted margins in ps from F1, with the worst optimism behind each
   :header-rows: 1

   * - stage
     - setup, registers
     - memory inputs
     - gate enables
     - hold
     - now (setup, hold)
   * - synthesis
     - 440 (456.0)
     - 495 (512.0)
     - covered (370.9)
     - 30 (49.8)
     - 120, 0
   * - placement
     - 215 (234.1)
     - 325 (343.9)
     - 400 (416.7)
     - 45 (62.0)
     - 60, 0
   * - clock tree
     - 80 (97.9)
     - 125 (144.1)
     - 0 (-12.6)
     - 30 (49.1, memory inputs), 10 (28.1, registers)
     - 40, 20
   * - global route
     - 15 (33.1)
     - 0 (16.5)
     - 0 (-1.1)
     - 5 (21.1)
     - 20, 10

Without the 13 endpoints that carry a tree-stage hold buffer or a copied
enable, the placement figure for registers would be 120 ps (139.0) and the
gate enables would need none. Synthesis stays above 400 ps whatever is done
to its estimate, because repair rebuilds most of its worst paths. The higher
signal estimate at the tree stage also makes hold at the memory address pins
look better, which is why its hold figure rises from 20 to 30 ps. The memory
latency of 9 ps takes 9 ps of hold optimism off the memory inputs at
placement and adds 9 ps of setup optimism to the two write-data pins.

flow/tech/margins.tcl holds one setup figure per stage. The class figures
need an entry of their own there, or extra setup uncertainty on those clock
pins, and neither was tried.

Not checked
-----------

- The figures come from F1's databases timed again, not from a run with the
  changes. With a higher wire estimate, repair and timing-driven placement
  would change the netlist, and the fit uses the same 200 endpoints that judge
  it.
- The latency figures are clk_core's. The 35 gates of clk_isp and clk_reg get
  the same values, unmeasured.
- Only setup at SS and hold at FF in functional mode were read. Shift mode, TT
  and the endpoints outside the 200 were not.
- Hold buffers at synthesis and placement were not studied, since neither
  stage repairs hold.
- The tree-stage fixes for the enable chains and the hold buffers were not
  tried.
