F4 and F5: scan enables repaired at global route, two ECO rounds, drive swap
============================================================================

Run F3 ended with setup at -73.0 ps, 104 slew misses and 26 M6 spacing
markers, all three from the ECO stage (runs/f3_clock_tree_rebuild.rst). F4 is
the whole flow of commit 3f7a5a1 (RTL of commit 81549ae, so synthesis ran
again) from a clean build folder, ``make signoff SIGNOFF_ARGS=--record
THREADS=10``. E2 is a trial of F4's ECO script on F3's routed database. F5 is
commit add46dc, which adds the drive swap stage after the ECO: its build
folder held F4's stage outputs from technology setup to the ECO, whose keys
matched, so ``make signoff SIGNOFF_ARGS=--record THREADS=10`` ran the swap,
finish, GDS, the own checks and the sign-off run.

Causes and fixes
----------------

- On F3, 171 SE pins of the clock-gate copies were over the 0.32 ns slew
  limit at global route, and 408 pins once routed and extracted: the functional
  constraints hold ``scan_en`` and ``scan_mode`` at 0, and repair_design leaves
  nets under case analysis alone. The tree stage had repaired them in the
  placement estimate, but their global routes were longer. Global route now
  releases both ports for repair_design, as placement and the tree stage do,
  with a 20% slew and capacitance margin for the extraction's higher wire
  resistance (the same SE pins read 0.55 ns at global route and 0.77 ns
  extracted).
- F3's single ECO round buffered long nets whose new wires had no parasitics
  while it repaired, and setup fell to -73.0 ps once extracted. The ECO now
  runs in rounds of their own, at most two: each extracts its input, repairs,
  legalizes and routes the changes, and the second round sees the first
  round's wires.
- All 26 spacing markers of F3 lay between a net that the ECO routed again and
  an existing 0.16 um trunk wire, at 0.032 um where the LEF's spacing table
  asks 0.072 um; the first detailed route, which draws trunk and neighbours
  together, left none. Each ECO round now routes again every trunk net whose
  pins lie within 1 um of a touched net's pins.
- repair_design judges a net by its driver's slew. On F4 one load pin stayed
  over the limit after both rounds: ``_112283_/C1`` at 323.8 ps, 42 um from
  the QN of a scan flop (driver slew 300 ps, SDFHx1 has no stronger size).
  The drive swap stage (flow/swap.tcl) gives such a driver the SLVT flavour of
  the same cell, whose layout differs only in its implant, with no new
  routing.

Figures
-------

Setup at SS with 5% OCV and hold at FF. Tree figures are the placement
estimate in the tree stage and OpenRCX extraction after routing (the ECO's own
reading).

.. list-table::
   :header-rows: 1

   * - figure
     - F3
     - F4
   * - placement WNS clk_core at SS, ps
     - -43.0
     - -47.3
   * - tree estimate: insertion, skew at SS, ps
     - 318.1, 30.8
     - 308.2, 33.0
   * - global route WNS before and after repair, ps
     - -164.2, +20.1
     - -79.0, +19.1
   * - slew misses left at global route (pins)
     - 171
     - 14
   * - detailed route
     - 79 min at 8 threads, 0 markers
     - 68 min at 10 threads, 0 markers, 801,300 um
   * - routed, extracted: insertion, skew at SS, ps
     - 339.6, 61.3
     - 318.3, 49.4
   * - routed, extracted: setup, hold, slew misses
     - -7.2 ps (1 endpoint), none, 408
     - none, none, 23
   * - ECO round 1: buffers, trunk nets routed again, nets routed, attempts
     - 76 and 2 hold buffers, none, 141, 3
     - 79 and 1 hold buffer, 12, 151, 3
   * - after round 1: insertion, skew; setup, hold, slew misses
     - 339.9, 61.6; -73.0 ps (9), none, 104
     - 327.2, 58.1; -2.4 ps (2), -1.5 ps (1), 11
   * - ECO round 2: buffers, resized, hold buffers, nets routed
     - not run
     - 3, 13, 6, 78 (16 trunk nets)
   * - after the ECO: insertion, skew; setup, hold, slew misses
     - as after round 1
     - 321.2, 52.1; none, none, 1
   * - drive swap
     - not run
     - 1 flop to SLVT; 0 slew misses, setup +2.2 ps, hold +9.4 ps
   * - ECO time
     - about 78 min
     - 106 min at 10 threads

The 12 trunk nets that round 1 routed again added 8.9 ps to the insertion
delay (318.3 to 327.2 ps) and moved setup and hold below zero on three
endpoints, which round 2 repaired. Every route attempt that stopped did so
with DRT-1231 on the SE pin of a scan flop whose scan enable net had been
buffered again (F4: ``u_proposal.window[2][16]_reg``,
``u_proposal.lanes[14].partial_sum[13]_reg``), and the third attempt routed.

E2, F4's ECO script on F3's routed database (4 threads, niced): round 1 left
no setup or hold miss and 72 slew misses (from 408), round 2 left 48, at
338.9 ps insertion and 59.5 ps skew. It showed the rounds work and that the
slews belong at global route, where F4 now repairs them.

Sign-off
--------

F4's sign-off ended with SIGNOFF FAIL, 26 checks passed and two failed::

  FAIL  electrical   11 of 13 items passed, 1081 s
          fail slew/func/SS: 1 pins over; worst _112283_/C1 0.3238 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst _112283_/C1 0.3238 ns (at most 0.32)
  FAIL  routing      5 of 6 items passed, 5453 s
          fail rules/Metal_Spacing/M6: 4 in .../routing/violations.txt: net23455 and
          tree_clk_core_l4_112_clock at 186.876 99.888 um, net23475 and
          tree_clk_core_l4_112_clock at 181.495 97.712 um, ... and 1 more
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Slack passed all 42 items (setup +2.2 ps at SS, hold +9.4 ps at FF), clocks all
22 (clock-pin slew 55.5 ps at TT, core port skew 15.8 ps at SS), drc all 3,
gatesim 24 of 24, mutants (93.3% and 90.0% in control), ir (2.05% on VDD and
2.23% on VSS) and power (104.4 mW on the workload at SS, 89.8 mW of it in the
memories). Its figures are in runs/signoff.csv. Routing the trunk nets again
beside touched nets cut the spacing markers from 26 to 4. The four that are
left lie beside ``tree_clk_core_l4_112_clock`` and involve two nets that the
ECO's first round added. The databases of the two rounds show that the
trunk net kept its wires in that round: the rule picks trunk nets by their
pins, which lay more than 1 um from the new nets' pins, while the new nets'
wires ran beside the trunk wire. flow/eco.tcl now also routes again every trunk
net that shares an M6 or M7 guide box with a net that has no wires, after the
incremental global route. Read on F4's first-round database it picks 6 trunk
nets, ``tree_clk_core_l4_112_clock`` among them; no whole flow has run it yet.

F5's sign-off ended with SIGNOFF FAIL, 27 checks passed and routing failed
on the same four markers, since the drive swap changes no wire::

  PASS  electrical   13 of 13 items passed, 1258 s
  PASS  slack        42 of 42 items passed, 1280 s
  FAIL  routing      5 of 6 items passed, 5854 s
  SIGNOFF FAIL foehn_roi (not signed off): 27 passed; failed: routing

Its figures are in runs/signoff.csv (setup +2.2 ps at SS, hold +9.4 ps at FF
and +17.9 ps at TT, 104.4 mW, 4 router violations). Its own checks passed the
clock check (SLVT share 0.37%, 324 of 88,684 instances), the scan shift of
all eight chains and four-state.

The release run, ``signoff run signoff/foehn_roi.toml --release`` at commit
add46dc on F5's build folder, ended the same way::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL foehn_roi (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of F4 passed the clock check (321.2, 253.3 and 214.7 ps
insertion and 52.1, 48.2 and 46.0 ps skew at SS, TT and FF), four-state and
the scan shift of all eight chains. The stage margins stayed missed (441.4 ps
optimistic at synthesis, 318.2 at placement, 80.7 at the clock tree and 43.0
at global route, against 20; F3 had 127.1 at global route), and so did the
wire-delay correlation (23.0% of nets within 10%, 32.3% by the latest load).
