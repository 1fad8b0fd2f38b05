F10: the whole flow with the slew passes and the new stage readings
===================================================================

F7 failed electrical on four write-data pins of bank 3 that the tree stage's
repair had wired through buffers far east of their loads
(runs/f7_class_margins.rst). Commit 9790745 repeats repair_design at global
route, after the timing repair and its incremental route, up to three times
while a slew or capacitance miss is left. Commit f3421ee reads the stages
with estimates that see the tree's planned skew, synthesis wires and the
global routes (runs/f7_stage_estimates.rst), and lets the drive swap stage
swap buffers that are off the clock network.

F10 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` from a checkout of
85ae639 on an empty build folder. At global route the checkout moved to
f3421ee, which changes no input of a stage before the drive swap stage, and
the swap stage, finish, GDS, the sign-off run and the own checks ran with
f3421ee's files. Every stage from synthesis on was built in this run; no stage
output came from another run. Its placement and tree databases are byte for
byte equal to F7's, and its global-route database differs from F9's in 374
bytes with the same figures.

F9 is the same flow from F7's stage outputs to the tree stage, whose keys
matched (9790745, then f3421ee from the ECO on). It reached sign-off 80
minutes before F10 and is given beside it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - F7
     - F9
     - F10
   * - global route: slew passes, nets; misses left
     - one pass; 35
     - 40, 12; none
     - 40, 12; none
   * - global route: setup, hold after repair, ps
     - +53.6, +10.2
     - +53.6, +10.2
     - +53.6, +10.2
   * - detailed route, min (threads)
     - 57 (12)
     - 60 (12)
     - 74 (12, beside F9)
   * - ECO: slew misses at rounds 1 and 2, nets routed, trunk nets by pins
     - 60, 18; 161 and 18; 22 and 10
     - 14, 13; 80 and 20; 19 and 10
     - 14, 13; 80 and 20; 19 and 10
   * - ECO, min (threads)
     - 62 (12)
     - 80 (12)
     - 88 (12, beside F9's sign-off)
   * - whole flow to GDS
     - 3 h 7 min
     - 
     - 4 h 2 min, most of it beside F9
   * - after the ECO: insertion, skew at SS, ps; slew misses
     - 312.0, 48.6; 4
     - 307.9, 44.3; 0
     - 307.9, 44.3; 0
   * - drive swap
     - none
     - none (no miss)
     - none (no miss)
   * - sign-off setup SS, hold FF, hold TT, ps
     - +36.2, +5.4, +17.0
     - +38.9, +4.5, +15.3
     - +38.9, +4.5, +15.3
   * - clock-pin slew at TT, ps; IR drop VDD, VSS
     - 51.9; 2.05%, 2.23%
     - 51.0; 2.05%, 2.23%
     - 51.0; 2.05%, 2.23%
   * - power, mW; wire length, um
     - 104.5; 798,887
     - 104.5; 799,384
     - 104.5; 799,384
   * - electrical
     - 4 pins over
     - pass, worst _105675_/A1 312.9 ps
     - pass, worst _105675_/A1 312.9 ps
   * - routing markers
     - 1 (M7, clk_isp and clk_reg roots)
     - 1, the same
     - 1, the same
   * - verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF OPEN, 27 passed

Sign-off
--------

The sign-off run ended with SIGNOFF OPEN, 27 checks passed and none failed::

  PASS  electrical   13 of 13 items passed, 1840 s
  PASS  slack        42 of 42 items passed, 1852 s
  PASS  ir           2 of 2 items passed, 2742 s
  PASS  clocks       22 of 22 items passed, 2760 s
  PASS  drc          3 of 3 items passed, 2992 s
  PASS  gatesim      24 of 24 items passed, 3114 s
  PASS  mutants      2 of 2 items passed, 3270 s
  OPEN  routing      5 of 6 items passed, 3551 s
          fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt: clk_isp_root_clock and
          clk_reg_root_clock at 4.016 119.024 um
  SIGNOFF OPEN foehn_roi (not signed off): 27 passed; open: routing; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Setup is +38.9 ps at SS, hold +4.5 ps at FF and +15.3 ps at TT, the
clock-pin slew 51.0 ps at TT, IR drop 2.05% on VDD and 2.23% on VSS, and
power 104.5 mW on the workload. Electrical passes at every corner, with the
worst slew at 312.9 ps against 320 (_105675_/A1 at SS). F9's sign-off gave
the same figures to the last digit. The figures are in runs/signoff.csv.

The routing marker is F7's, between the root nets of clk_isp and clk_reg at
the west edge, both under the trunk rule, which the ECO routed again beside
its new nets. It stays open after the three attempts of signoff/pending.

Own checks
----------

The floorplan check, the clock check (307.9, 242.0 and 204.9 ps insertion, 44.3, 37.2 and 36.4 ps
skew at SS, TT and FF), four-state, the
mutant proofs and the scan shift of all eight chains passed. The stage
margins, with the readings of runs/f7_stage_estimates.rst, met the target::

  stage          matched  margin  max optim.    mean  over  fitted  worst endpoint
  synthesis          200     370       -94.9  -364.4     0     400  quarter_beats[5]_reg/D
  placement          200      80       -48.9  -186.0     0     255  u_row_buffer.bank[1].u_sram.u_macro/wd_in[6]
  clock_tree         200      70       -26.8   -74.7     0      15  u_classifier_lane_group_0_u_group_gate_u_icg_copy_17/ENA
  global_route       200      55         9.3   -43.6     0      30  u_row_buffer.bank[0].u_sram.u_macro/wd_in[6]
  MARGINS MET: no stage is more than 20 ps optimistic

Final slack of the 200 endpoints runs from 38.9 to 72.8 ps. Each reading
makes its stage pessimistic on the mean endpoint (364.4 ps at synthesis,
186.0 at placement, 74.7 at the tree stage), so the table now holds routed
slack safely rather than closely. Bank 1's ``wd_in[17]``, which the tree
stage read 40.8 ps optimistic on F7, is not among F10's 200 worst endpoints:
the slew passes at global route rebuilt its net.

The wire-delay correlation was missed, as before: 23.0% of 4,175 nets over
50 um have every load within 10% of OpenRCX, and 32.3% their latest load
(F7: 24.0% and 33.1%). It stays in signoff/pending after three attempts.

Not done
--------

- The table in flow/tech/margins.tcl was not fitted again under the new
  readings, since that changes every stage's inputs and needs another whole
  run. ``make margins`` wrote the fit in build/flow/margins/margins.tcl, and
  runs/tables/margins_f10.tcl holds it.
- No release run and no ``make views`` were made from F10.
- The 200 worst endpoints were read by class and worst endpoint, not one by
  one.
