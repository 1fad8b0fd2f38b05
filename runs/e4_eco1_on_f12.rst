E4: ECO 1 on release 1.3's database
====================================

E4 is ``make eco1 THREADS=12`` at commit dfc6236 on a copy of run F12's
flow folder (release 1.3), followed by ``signoff run
signoff/foehn_roi_eco1.toml -j 12`` and the ECO's own checks. It is a working
run on a kept build folder, so it cannot give release 1.4. F12's own
``make signoff`` had stopped in the ECO's patch step on the release
database's dont-touch flags (runs/f12_release.rst), which dfc6236 clears.

The patch
---------

::

    patch: dont-touch cleared on 2962 nets and 1897 cells of the start
    patch: 32 registers leave their old cones, 251 cells left unloaded in place (dead_cells.txt)
    clock gates: eco1_126696 drives 9 registers from tree_clk_core_l7_43_clock
    clock gates: eco1_126696_copy_1 drives 8 registers from tree_clk_core_l7_43_clock
    clock gates: eco1_126738 drives 16 registers from tree_clk_core_l7_41_clock
    free registers: detection_stalled_reg on leaf_clk_core_42_clock, 3.251 um from its buffer
    scan: 34 registers join chain 2, now 2294 flops, 32.2 um of added chain wire
    eco_patch: 131 points of 66 registers proved equal

The patch copied 381 cells of the resynthesized netlist and added 459 cells
in all. Before repair its routed database had 23 setup endpoints below zero
at SS (worst -209.8 ps, the new read-data cone) and 237 slew misses. The first
repair round added 35 buffers, resized one cell and swapped 4 to a faster
flavour, and
the second found nothing to repair. The patch step took 2,001 s.

.. list-table:: Release 1.3 (F12) against the ECO, ps
   :header-rows: 1

   * - figure
     - start
     - ECO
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
     - 494 (34 scan flops, 3 clock gates, 81 buffers)
   * - start nets whose wires changed (goal at most 2,288)
     -
     - 605
   * - start cells removed, resized, moved (goal 0)
     -
     - 0, 2, 2

Sign-off
--------

::

    FAIL  frozen       4 of 5 items passed, 541 s
    FAIL  goals        5 of 7 items passed, 0 s
            fail cells_moved: 2 (at most 0)
            fail cells_resized: 2 (at most 0)
    PASS  faults       5 of 5 items passed, 346 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for foehn_roi_eco1: run once with --record, and commit it
    SIGNOFF FAIL foehn_roi_eco1 (not signed off): 28 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt, levels

Equiv, rtl, slack (setup +27.7 ps at SS, hold +6.0 ps at FF), electrical,
clocks, lvs, drc, routing, gatesim, mutants and faults pass. The record
check has no row for the ECO's configuration, because a working run is not
recorded; the whole run of release 1.4 records it.

Frozen placement
----------------

Sign-off's frozen check fails on two start cells:

::

    FAIL  frozen       4 of 5 items passed, 541 s
            fail placement: 2 changes: _117844_ (was 54.81 134.46 R0, is 54.756 133.65 MX), _117849_ (was 55.188 134.46 R0, is 54.54 134.19 MX)

Both are NAND2 loads of start nets that the new cells read. The repair
rounds leave such loads free, since repair_design stops on a held load of a
net that it buffers, and repair_timing took both to SLVT, after which
legalization moved them. Commit cb4524b holds the free start cells around
repair_timing alone. E4's first repair round run again with it held 1,309
such cells, swapped 3 new cells and no start cell, and reached +20.7 ps on
the estimate; that database was not routed.

Own checks
----------

::

    CLOCK CHECK PASSED at every corner and mode
    SCAN SHIFT PASS
    four-state: PASS (reset, 8 s, logs in build/eco1/four_state/reset)
    CORRELATION MISSED: 10.0% of 20 nets within 10%, target 90%

The clock check reads 320.8 ps of insertion and 43.4 ps of skew at SS over
13,614 sinks (34 more than the start). The correlation compares the 21 nets
over 50 um among the 833 that the ECO routed globally, 20 of them matched,
and 45.0% have their latest load within 10%.

What was not run
----------------

- ECO 1 has not been run with commit cb4524b to the end, and no whole
  ``make signoff`` has built it, so release 1.4 is not cut.
- The views of the ECO's layout were not written.
