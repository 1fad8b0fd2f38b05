F12: gate copies at placement, the margin table checked, release 1.3
======================================================================

F12 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` on a clean checkout
of commit 6962be5 with an empty build folder. The checkout stayed as it was
until the run ended, and every stage was built in this run. It carries what
trials T1 to T3 decided (runs/t1_gate_copies.rst): placement makes the
clock-gate copies right after global placement, the constraints before the
tree give every gate clock pin a 37 ps lead, and the stage-margin table is the
largest fit of F10, F11 and T1 plus the F10-to-F11 spread. The run also
builds ECO 1 from its final database, and that part stopped (see ECO 1 below).

The flow took 3 h 10 min to the GDS and 3 h 58 min with the sign-off run and
the own checks (synthesis 210 s, placement 1,220 s, tree 858 s, global route
2,067 s, detailed route 3,505 s, ECO 2,911 s, drive swap 197 s, finish 215 s).

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 1150 s
    PASS  clocks       22 of 22 items passed, 2271 s
    PASS  routing      6 of 6 items passed, 2812 s
    PASS  mutants      2 of 2 items passed, 2960 s
    SIGNOFF PASS foehn_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks gave:

::

    floorplan checks passed
    CLOCK CHECK PASSED at every corner and mode
    SCAN SHIFT PASS
    MARGINS MET: no stage is more than 20 ps optimistic
    CORRELATION MISSED: 23.5% of 4158 nets within 10%, target 90%

four-state and formal passed too. ``make signoff`` ended with
``failed: correlate eco1``.

Against F11
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - F11 (d8a1ce0)
     - F12 (6962be5)
   * - placement: worst setup at SS, no repair
     - -129.3 ps
     - -191.3 ps
   * - placement: gate copies
     - made by the tree stage (921)
     - 953 of 108 gates
   * - tree stage: insertion, skew at SS (placement estimate)
     - 315.2, 31.6 ps
     - 316.3, 30.6 ps
   * - tree stage: setup after repair
     - +62.1 ps
     - +68.4 ps
   * - global route: setup before repair
     - -37.2 ps
     - -42.7 ps
   * - global route: setup, hold after repair
     - +46.6, +10.0 ps
     - +54.1, +9.0 ps
   * - detailed route
     - clean
     - clean after 4 iterations
   * - ECO
     - nothing to repair
     - round 1: 10 hold buffers (-0.5 ps at FF before), round 2 clean
   * - sign-off setup at SS, hold at FF
     - +23.2, +6.5 ps
     - +28.5, +6.0 ps
   * - core insertion, skew at SS (extracted)
     - 321.1, 47.5 ps
     - 320.8, 43.4 ps
   * - clock-pin slew at TT
     - 55.5 ps
     - 52.0 ps
   * - worst slew at SS
     - 270.1 ps
     - 285.8 ps (limit 320)
   * - IR drop, VDD and VSS
     - 2.05, 2.23%
     - 2.05, 2.22%
   * - power at SS
     - 105.38 mW
     - 105.39 mW
   * - wire length
     - 808,339 um
     - 792,414 um
   * - SLVT share
     - 0.53%
     - 0.47% (420 of 90,312)
   * - stage margins, most optimistic (limit 20 ps)
     - 19.5, 38.2, 21.2, 21.2 ps
     - -45.1, -96.6, -18.9, +3.8 ps
   * - wire-delay correlation (target 90%)
     - 24.3% (33.1% by latest load)
     - 23.5% (32.5%)

Stage margins
-------------

F12 is the first run that the table of flow/tech/margins.tcl was not fitted
to, and no stage is more than 20 ps optimistic on its 200 worst endpoints:

::

    stage          matched  margin  max optim.    mean  over  fitted  worst endpoint
    synthesis          200     465       -45.1  -449.5     0     315  u_classifier.lane_group[2].u_group_gate.u_icg/ENA
    placement          200     180       -96.6  -234.1     0      65  u_classifier.lanes[1].u_lane.product_carry[13]_reg/D
    clock_tree         200      75       -18.9   -72.0     0      25  u_classifier_lane_group_2_u_group_gate_u_icg_copy_1/ENA
    global_route       200      40         3.8   -30.2     0      25  u_row_buffer.stored_data[32]_reg/D

The target is met with margins that read most endpoints far below their
routed slack (mean -449.5 ps at synthesis, -234.1 ps at placement). F12's own
fit is much smaller than the table (registers 255, 65, 25 and 25 ps), because
T1's classifier broadcast chain and row-buffer write-data paths are not among
F12's 200 worst endpoints, and no memory input is. The table carries T1's
fit, so it predicts F12 but is pessimistic by the difference. F12's fit is in
``runs/tables/margins_f12.tcl``.

Clock tree
----------

T1's routed core clock reached 350.7 ps, from a bottom tree net detoured on
M7 above the row-buffer macros. On F12 the longest bottom net on the global
routes is ``tree_clk_core_l7_127`` at 145.5 um against a median of 35.2 um
over the 152 tree nets, ``tree_clk_core_l7_72`` is not among the ten longest,
and the extracted insertion is 320.8 ps at SS. The cause found on T1 is not
removed (runs/t1_gate_copies.rst), and a later placement can meet it again.

ECO 1
-----

The ECO's patch step stopped on F12's final database:

::

    patch: 32 registers leave their old cones, 251 cells left unloaded in place (dead_cells.txt)
    patch: 329 start nets read, 35 through branch buffers
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net tree_clk_core_l7_43_clock

The block's own ECO stage holds every clock net and tree cell with the
database's dont-touch flag while it repairs, and leaves the flag set. F11's
ECO had nothing to repair, so its database had no such flag, and the ECO's
trial on F11 never met it. Commit dfc6236 clears the flags at the start of
the patch step. ECO 1 on F12's database is recorded as run E4.

Release 1.3
-----------

Release 1.3 is commit 6962be5 and F12's layout. On F12's build folder and
checkout:

- ``signoff run signoff/foehn_roi.toml --release -j 8 --out
  build/signoff/release`` took 4,550 s beside the ECO's working run and
  passed:

  ::

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS foehn_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``make views VIEWS_THREADS=4`` and ``make views-tables RUN_NAME=F12``:
  "VIEWS CHECK PASSED: every view read by its tool, the models compared at
  ss, tt and ff". doc/integration.rst takes its tables from them.

What was not run
----------------

- The correlation target stays missed, as listed in signoff/pending.
- ECO 1 and its sign-off did not run in F12, so release 1.4 is not from this
  run.
- The DRC deck ran on 107 of the die's 532 windows, the sign-off's own sample.
- The CI time was not measured on this commit.
