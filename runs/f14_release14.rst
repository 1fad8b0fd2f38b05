F14: release 1.3 rebuilt and ECO 1 on it, release 1.4
======================================================

F14 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` on a clean checkout
of commit 4b5168b with an empty build folder. The checkout stayed as it was
until the run ended, and every stage was built in this run. The run rebuilds
release 1.3's layout, builds ECO 1 (``DETECTION_STALLS``) on its final
database as soon as the GDS exists, and runs both sign-off configurations and
both sets of own checks. The ECO's release run (``signoff run
signoff/foehn_roi_eco1.toml --release -j 10``) followed on the same build
folder and checkout once the ECO's recorded sign-off had passed.

The block took 2 h 39 min to the GDS (synthesis 224 s, floorplan 37 s, power
grid 146 s, placement 962 s, tree 628 s, global route 1,620 s, detailed route
3,055 s, ECO 2,491 s, drive swap 162 s, finish 211 s, GDS 29 s). ECO 1 then
took 2 h 11 min (patch 2,199 s, repair rounds 4,390 s, finish 216 s, GDS
31 s, report 630 s), beside the block's sign-off (4 jobs) and own checks
(4 threads).

Release 1.3 rebuilt
-------------------

The rebuilt layout gives release 1.3's figures: the sign-off's recorded
figures are the same as run F12's, so ``--record`` left runs/signoff.csv's
block rows as they were. The block's ECO stage repaired 10 hold endpoints in
its first round, as on F12.

::

    SIGNOFF PASS foehn_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +28.5 ps at SS, hold +6.0 ps at FF and +19.5 ps at TT; power
105.39 mW; IR drop 2.22%. The block's own checks gave:

::

    floorplan checks passed
    CLOCK CHECK PASSED at every corner and mode
    four-state: PASS (reset, 12 s, logs in build/four_state/reset)
    SCAN SHIFT PASS
    CORRELATION MISSED: 23.5% of 4158 nets within 10%, target 90%
    MARGINS MET: no stage is more than 20 ps optimistic

and formal's 15 tasks ended as they must (7 proofs passed, and the 8 tasks
with a change that reaches the ports failed).

The patch
---------

From the ECO's patch log:

::

    patch: dont-touch cleared on 2962 nets and 1897 cells of the start
    eco_patch: 34 registers new, 32 rewired, 2 gates, 381 cells, 91 start nets read
    patch: 32 registers leave their old cones, 251 cells left unloaded in place (dead_cells.txt)
    clock gates: eco1_126696 drives 9 registers from tree_clk_core_l7_43_clock
    clock gates: eco1_126696_copy_1 drives 8 registers from tree_clk_core_l7_43_clock
    clock gates: eco1_126738 drives 16 registers from tree_clk_core_l7_41_clock
    free registers: detection_stalled_reg on leaf_clk_core_42_clock, 3.251 um from its buffer
    scan: 34 registers join chain 2, now 2294 flops, 32.2 um of added chain wire
    patch: 459 cells added, nets to route: 828

The patch copied 381 cells of the resynthesized netlist (34 new registers:
the 32-bit count, the registered stall pulse ``detection_stalled`` and the
low half's carry flag; and new cones for the 32 read-data registers
``access_rdata``) and added
459 cells with the gate copies and the buffers of the cones. Of the new gates,
the 17 flops of the low half take two copies (9 and 8) and the high half one
(16), each on a bottom tree net, which feeds the leaf drivers. The routed
patch had 23 setup endpoints below zero at SS (worst -209.8 ps, the new
read-data cone) and 237 slew misses. The first repair round added 35
buffers, resized one new cell and took three new cells to a faster flavour
(setup -23.8 to +20.7 ps on the estimate), with the 1,309 free start cells
held; the second added 2 buffers on one slew miss and left none. No setup or
hold miss was left.

.. list-table:: Release 1.3 against ECO 1 on F14 (from the ECO's report), ps
   :header-rows: 1

   * - figure
     - release 1.3 (F14)
     - ECO 1 (F14)
   * - setup at SS, FF, TT
     - 28.5, 196.2, 160.9
     - 29.8, 191.5, 155.3
   * - hold at SS, FF, TT
     - 28.5, 6.0, 19.5
     - 28.5, 6.0, 19.5
   * - clk_core insertion, skew at SS
     - 320.8, 43.4
     - 320.8, 43.4
   * - cells added (goal at most 572)
     -
     - 496 (34 scan flops, 3 clock gates, 83 buffers, 51 inverters, 325 other gates)
   * - new nets; start nets whose wires changed (goal at most 2,288)
     -
     - 496; 611
   * - nets routed globally by the ECO
     -
     - 833
   * - start cells removed, resized, moved (goal 0)
     -
     - 0, 0, 0

Against working run E4 (the same ECO before commit cb4524b), the two start
NAND2 cells that E4's repair took to SLVT and legalization moved stayed as
they were: repair_timing could not buffer their nets (RSZ-0075) and swapped
three new cells instead.

ECO sign-off
------------

``signoff run signoff/foehn_roi_eco1.toml -j 12 --record --out
build/signoff/foehn_roi_eco1``, started by ``make signoff`` once the ECO's
GDS existed:

::

    PASS  equiv        6 of 6 items passed, 355 s
    PASS  frozen       5 of 5 items passed, 682 s
    PASS  rtl          6 of 6 items passed, 778 s
    PASS  electrical   13 of 13 items passed, 1097 s
    PASS  slack        42 of 42 items passed, 1110 s
    PASS  clocks       22 of 22 items passed, 1645 s
    PASS  routing      6 of 6 items passed, 2954 s
    PASS  drc          3 of 3 items passed, 3110 s
    PASS  mutants      2 of 2 items passed, 3284 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 336 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS foehn_roi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals read cells_added 496 (at most 572), nets_rerouted 1,142 (at most
2,288; the ECO's own report counts 496 new nets and 611 start nets whose
wires changed) and cells_moved, cells_removed and cells_resized 0. The frozen
check finds no change of ports, pins, pin order, outline or placement.
Setup is +27.7 ps at SS (``det_ready`` to ``detection_stalled_reg/D``), hold
+6.0 ps at FF and +19.5 ps at TT. The worst slew is 292.4 ps at FF against
320, and the clock-pin slew 52.0 ps at TT against 60. IR drop is 2.05%
(VDD) and 2.22% (VSS), and power 105.42 mW (release 1.3: 105.39 mW).
Coverage is 99.75% of lines and 98.9% of branches, and mutants 93.3% and
95.0% in control, on the patched design.

The run took about 57 min at 12 jobs, beside the ECO's own checks at 4 threads.
``make signoff`` ended at 07:59 UTC after 5 h 49 min with ``failed: correlate
eco1-correlate``: the two wire-delay correlations, the only own checks that
missed.

Release run
-----------

``signoff run signoff/foehn_roi_eco1.toml --release -j 10 --out
build/signoff/eco1_release`` on F14's build folder and checkout, started at
08:00 UTC once the recorded run had passed, and done in 58 min:

::

    PASS  frozen       5 of 5 items passed, 448 s
    PASS  routing      6 of 6 items passed, 2781 s
    PASS  drc          3 of 3 items passed, 3051 s
    PASS  mutants      2 of 2 items passed, 3126 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 348 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS foehn_roi_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's layout is release 1.4, commit 4b5168b.

Views
-----

``make views VIEWS_THREADS=3`` and ``make views-tables RUN_NAME=F14-ECO1``,
with ``FLOW_BUILD`` on the ECO's flow folder, ran beside the ECO's sign-off
and ended ``VIEWS CHECK PASSED: every view read by its tool, the models
compared at ss, tt and ff``. The pin and clock tables equal release 1.3's
(the ECO keeps the pins, and the clock figures are unchanged). At the
detection port the ECO moved the ``det_ready`` and ``det_valid`` rows, since
both now feed the stall pulse register: the setup slack at ``det_ready`` at
SS fell from 62.2 to 28.0 ps and at ``det_valid`` from 108.4 to 100.6 ps.
doc/integration.rst carries the new tables.

Own checks of the ECO
---------------------

::

    CLOCK CHECK PASSED at every corner and mode
    SCAN SHIFT PASS
    SCAN SHIFT NEGATIVE PASS: the check fails on chains 2 and 7 and nowhere else
    four-state: PASS (reset, 13 s, logs in build/eco1/four_state/reset)
    CORRELATION MISSED: 10.0% of 20 nets within 10%, target 90%

The clock check reads clk_core insertion 320.8, 254.9 and 221.5 ps and skew
43.4, 43.8 and 47.9 ps at SS, TT and FF, in both modes, over 13,614 sinks
(34 more than the start). The scan shift passes 8 of 8 chains with 14,230
flops; chain 2 is the one that changed, at 2,294 flops. The correlation
compares the 20 matched nets over 50 um among the 833 that the ECO routed
globally, against the ECO's extraction, and misses its target as the
block's does (45.0% have their latest load within 10%).

The stage margins do not apply to the ECO, since no stage before routing
runs again.

What was not run
----------------

- The block's release run (``signoff run signoff/foehn_roi.toml --release``)
  was not run again on F14: release 1.3 stays cut from run F12.
- The stage margins were not read on the ECO, since no stage before routing
  runs again there.
- The ECO's layout picture shows its new cells over the placed layout
  (runs/eco1_final.png); no routing picture of the ECO was drawn.
