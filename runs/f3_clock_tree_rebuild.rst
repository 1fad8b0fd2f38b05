F2 and F3: clock tree rebuilt in the tree stage, register names kept
=====================================================================

Run F1 left five sign-off checks open, and three of them came from the clock
tree (runs/f1_whole_signoff.rst). The ECO's clock pass on F1 (run E1) showed
that the fixes belong in the tree builder. F2 is a trial of the new tree on
the netlist of commit 4813560, taken to global route. F3 is the whole flow of
commit d21087a, the frozen RTL with the name-keeping synthesis, from a clean
build folder to the sign-off run.

Causes and fixes
----------------

- Synthesis mapped the RTL's unpacked arrays as memories, widened some of them
  (``window_base`` became one 24-bit word) and recoded
  ``u_row_buffer.engine_state`` one-hot, so the rtl check paired unlike flops
  and left 2,131 registers unproved. The arrays are now mapped to flops before
  any memory pass, and FSM recoding is off. That left five registers that hold
  a constant after their first load (the quarter numbers in the classifier's
  best indices), which synthesis removed although the RTL leaves them unknown
  until that load. Every optimization now keeps don't-care bits. On the
  floorplan netlist the rtl check then passed every item with an empty
  points.txt, at 68,002 logic cells against 66,256 (14,211 flops against
  13,831).
- Gated leaves take at most 16 registers and span at most 32 um, since every
  clock pin over 60 ps at TT on F1 sat behind a gate copy with 17 to 25. The
  bottom tree level takes up to ten leaf drivers, which keeps seven levels with
  the smaller groups (eight drivers to a buffer gave eight levels and a
  two-way first level in a trial on F1's placement).
- The first level is four buffers in the middle of the core, one for each
  quarter, fed by the root buffer.
- Pads are ``BUFx4`` cells of about 28 ps and never exceed a group's lead. On
  F1 the routed tree's latest group sat behind a 37 ps pad, and the first
  padding pass padded 860 leaf drivers.
- Memory clock pins take a ``BUFx16f``. With the ``BUFx12f`` the classifier's
  activation memories were the latest sinks (314.5 ps in the trial on F1's
  placement). A ``BUFx24`` found no legal place beside a memory's pins
  (DPL-0036), and legalization in the tree stage may now move a cell 100 by
  60 um.
- The trunk rule is 0.16 um wide with 0.072 um spacing on M6 and M7. Double
  width is an even multiple of the minimum, which M6.W.3 and M7.W.3 forbid.
- repair_design in the tree stage runs with scan_en and scan_mode released,
  so the gate copies' scan enables are buffered there.
- The ECO no longer changes the tree. It holds every clock net and tree cell,
  and a route that stops with DRT-0206 is retried with that net's wires
  destroyed, as one that stops with DRT-1231 is retried with the stopping
  cell's nets destroyed.

Figures
-------

Setup at SS and hold at FF. Tree figures are the placement estimate at the
tree stage and OpenRCX extraction after routing (the ECO's own reading).

.. list-table::
   :header-rows: 1

   * - figure
     - F1
     - F2 (trial)
     - F3
   * - leaf drivers of clk_core
     - 876
     - 1,070
     - 1,092
   * - tree estimate: insertion, skew at SS, ps
     - 324.0, 37.1
     - 302.8, 33.3
     - 318.1, 30.8
   * - hold buffers in the tree stage
     - 5,365
     - not counted
     - 654
   * - global route WNS before and after repair, ps
     - -143.3, +20.1
     - -65.8, +20.3
     - -164.2, +20.1
   * - global route hold after repair, ps
     - +11.0
     - +12.3
     - +10.1
   * - global route overflow
     - 0
     - 0
     - 0
   * - detailed route
     - 79 min, 0 markers
     - stopped by hand
     - 79 min, 0 markers
   * - routed insertion, skew at SS, ps
     - 352.8, 61.3
     -
     - 339.6, 61.3
   * - routed setup at SS, ps
     - -12.9 on 6 endpoints
     -
     - -7.2 on 1 endpoint
   * - routed hold at FF, ps
     - -5.3 on 2 endpoints
     -
     - 0 endpoints below zero
   * - slew misses on the routed layout
     - 616
     -
     - 408
   * - after the ECO: setup at SS, slew misses
     - no ECO database
     -
     - -73.0 ps on 9 endpoints, 104

ECO on F3
---------

The ECO read one setup endpoint below zero and 408 slew misses, inserted 76
buffers in 76 slew nets, resized one cell and added two hold buffers. Its
detailed route stopped twice with DRT-1231 on scan-enable pins of cells that
it had not touched (``u_classifier.lanes[5].u_lane.bias[3]_reg``, then
``hrow_write_data[35]_reg``) and routed on the third attempt, in 78 minutes
in all. Extracted again, setup had become worse:

::

    after the repair pass: clk_core insertion 339.9 ps, skew 61.6 ps over 13580 sinks
    ss max: 9 endpoints below zero, worst -73.0 ps
    ff min: 0 endpoints below zero, worst 0.0 ps
    slew limit misses: 104

The worst paths run through buffers that repair_design put on long nets, 13 of
them ``HB1xp67`` delay cells, such as ``wire23307`` with 205 ps of delay and
462 ps of slew into 24.5 fF. The new nets have no parasitics while the ECO
repairs, since their wires exist only after the route, so repair_design and
repair_timing saw them without load. The next ECO must keep the delay cells
out of repair_design and time the new nets with an estimate before
repair_timing.

The trial's tree levels (``scripts/check_clock.tcl`` on the tree database)
are in the Foehn-ROI plan, Clock tree and timing budgets. F3's tree estimate
was 15 ps later than F2's. Up to the bottom tree level both agree within
3 ps. The latest sinks of F3 sit behind a clock gate whose single pad took
34.5 ps where the padding assumes 28, since a pad that drives a gate copy's
clock pin is slower than one that drives a leaf buffer, and the latest group
before padding was already at 319.6 ps.

::

    clock tree: clk_core insertion 318.1 ps, skew 30.8 ps over 13580 sinks at ss
    routed: clk_core insertion 339.6 ps, skew 61.3 ps over 13580 sinks
    ss max: 1 endpoints below zero, worst -7.2 ps
    ff min: 0 endpoints below zero, worst 0.0 ps
    slew limit misses: 408

Sign-off of F3
--------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on F3. When this record was
written the command had finished every check but mutants:

- Passed: lock, size, design, placement, grid, equiv, crossings, coverage,
  bench (17 of 17), lvs, parasitics, corners, power, exceptions, constrained,
  sdc, ir, macros and gatesim (24 of 24). clocks, rtl and drc passed every
  item of their own and failed only because the pending list still held their
  F1 rows, which are now removed. drc ran on 107 of the die's 532 windows.
- routing: 26 M6 spacing markers between ``net23242``, which the ECO routed
  again, and the trunk net ``tree_clk_core_l0_64_clock``. The check holds a
  net with a non-default rule to the LEF's spacing table.
- structure failed on five det_data bits that the configuration listed as
  constant outputs. Synthesis now keeps them as flops, and the list has been
  corrected.
- slack: hold passes at every corner, setup at SS misses by 73.0 ps on nine
  endpoints (the ECO above).
- electrical: 104 slew misses at SS, worst 0.79 ns at ``scan_out_gate_0/B``,
  then the ECO's wire buffers, and 2 to 3 capacitance misses on those buffers.

The own checks on F3:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scripts/check_clock.tcl, func
     - insertion 339.9, 269.4 and 229.2 ps and skew 61.6, 56.6 and 54.3 ps at
       SS, TT and FF, passed
   * - scripts/four_state.py
     - passed, and failed on every bad input
   * - scripts/scan_shift.py
     - 8 of 8 chains of the routed netlist, and the broken copy failed on
       exactly its two chains
   * - scripts/correlate_wires.tcl
     - 23.3% of 4,259 nets with every load within 10%, 32.3% by latest load
       (target 90%)
   * - scripts/stage_margins.tcl
     - most optimistic 311.9, 262.1, 129.5 and 127.1 ps at synthesis,
       placement, clock tree and global route (limit 20)

What went wrong or was not checked
----------------------------------

- F3's make was stopped by hand during detailed routing, by a kill meant for
  the trial run's route. The routing process itself ran on and ended with no
  marker. Its stage key was then written as the Makefile writes it, and
  ``make signoff SIGNOFF_ARGS=--record THREADS=8`` was started again, which
  found every stage up to the route current and went on from the ECO.
- F2's detailed route was stopped, since F3 followed it by 35 minutes.
- F3 holds the RTL of commit ca4e0a8. The RTL change of commit 81549ae (a
  frame abandoned in the cycle that a pass starts) came during the run, so the
  next whole run rebuilds from synthesis. The rtl check of that RTL's
  synthesis passed on its floorplan netlist.
- The ECO's DRT-0206 retry has not been exercised, since no route has stopped
  with it since run E1.
