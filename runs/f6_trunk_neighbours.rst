F6: trunk nets routed again beside new global routes
====================================================

F4 and F5 ended with four M6 spacing markers between two nets from the ECO's
first round and the trunk net ``tree_clk_core_l4_112_clock``
(runs/f4_scan_enables_and_eco_rounds.rst). That trunk net kept its wires,
because the ECO picked trunk nets by the distance of their pins from a touched
net's pins. Commit 905ffa2 also routes again every trunk net that shares an M6
or M7 guide box with a net that has no wires, after the incremental global
route of each round.

F6 is commit 2998167. Its build folder held F4's stage outputs from the
technology setup to detailed routing, whose keys matched, so ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` ran the ECO, the drive swap, finish, GDS, the
own checks and the sign-off run. The placement stage of a later commit
(aba9a29), run again from F4's power grid at 4 threads, wrote a database
byte for byte equal to F4's.

Figures
-------

Setup at SS with 5% OCV and hold at FF, on OpenRCX parasitics as the ECO
reads them.

.. list-table::
   :header-rows: 1

   * - figure
     - F4 and F5
     - F6
   * - routed, extracted: insertion, skew at SS, ps
     - 318.3, 49.4
     - 318.3, 49.4
   * - ECO round 1: trunk nets routed again by pins, by guide box
     - 12, none
     - 12, 6
   * - after round 1: insertion, skew; setup, hold, slew misses
     - 327.2, 58.1; -2.4 ps (2), -1.5 ps (1), 11
     - 327.0, 57.9; -2.4 ps (2), -1.1 ps (1), 11
   * - ECO round 2: nets routed, trunk nets by pins, by guide box
     - 78, 16, (not in the flow)
     - 75, 16, none
   * - after the ECO: insertion, skew; setup, hold, slew misses
     - 321.2, 52.1; none, none, 1
     - 322.2, 53.1; none, none, 1
   * - drive swap, then setup at SS and hold at FF
     - 1 flop; +2.2 ps, +9.4 ps
     - 1 flop (the same); +8.5 ps, +9.4 ps
   * - ECO time
     - 106 min at 10 threads
     - 110 min at 8 threads
   * - sign-off routing markers
     - 4 (M6, beside ``tree_clk_core_l4_112_clock``)
     - 1 (M6, between two trunk nets)

Round 1 of both runs stopped twice on DRT-1231 at the SE pins of
``u_proposal.window[2][16]_reg`` and
``u_proposal.lanes[14].partial_sum[13]_reg`` and routed on the third attempt.
Round 2 routed on its first attempt in both runs. Earlier records said that
every round stops twice, which was wrong.

Sign-off
--------

The sign-off run ended with SIGNOFF OPEN, 27 checks passed and routing open,
since signoff/pending lists it::

  PASS  electrical   13 of 13 items passed, 889 s
  PASS  slack        42 of 42 items passed, 894 s
  PASS  clocks       22 of 22 items passed, 1637 s
  PASS  ir           2 of 2 items passed, 3299 s
  PASS  gatesim      24 of 24 items passed, 3870 s
  PASS  drc          3 of 3 items passed, 4164 s
  PASS  mutants      2 of 2 items passed, 4434 s
  OPEN  routing      5 of 6 items passed, 4105 s
          fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: tree_clk_core_l0_96_clock
          and tree_clk_core_l2_96_clock at 174.822 130.672 um
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  SIGNOFF OPEN foehn_roi (not signed off): 27 passed; open: routing; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Setup is +8.5 ps at SS, hold +9.4 ps at FF and +17.9 ps at TT, the clock-pin
slew 55.5 ps at TT, the worst load-pin slew 317.2 ps against 320, IR drop
2.05% on VDD and 2.23% on VSS, and power 104.4 mW on the workload. The
figures are in runs/signoff.csv.

F6 is release 1.1. Its release run, ``signoff run signoff/foehn_roi.toml
--release -j 6`` on F6's build folder, failed on the same marker::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL foehn_roi (not signed off): 28 passed; failed: routing; not applicable: frozen,
  antenna, rebuilt, levels, faults

``make views`` on F6's final layout read every view back with its tool and
passed. The detection-port model differs from the block by 42 to 51 ps of
setup and 28 to 42 ps of hold, as on F5.

The marker left
---------------

Both nets of the marker are trunk nets, and the ECO routed both again in each
round. In the final DEF, ``tree_clk_core_l0_96_clock`` starts an M6 segment at
a VIA67 at (174.672, 130.576) um and ``tree_clk_core_l2_96_clock`` ends one at
(174.972, 130.768) um, both 0.16 um wide. Their edges stand 0.032 um apart over
0.46 um with the line-end extensions, where the LEF's spacing table asks
0.072 um. The router's own check reported no marker in that round, and the
first detailed route, which drew both nets at other tracks, left none. So
the ECO's route of two wide wires side by side breaks the spacing table at
a line end that the router does not judge.

This is the third different attempt at the ECO's spacing markers: F3 routed
the ECO's nets beside fixed trunk wires (26 markers), F4 routed trunk nets
again by pin distance (4), and F6 also by shared guide boxes (1). Routing stays
in signoff/pending with 1 marker as its best figure and this cause.

Own checks
----------

The clock check passed (322.2, 254.2 and 215.6 ps insertion, 53.1, 49.1 and
46.9 ps skew at SS, TT and FF), and so did the scan shift of all eight chains,
four-state and the mutant proofs. Two stayed missed, so ``make signoff``
ended with ``failed: correlate margins``:

- Wire-delay correlation: 23.0% of 4,166 nets within 10% and 32.3% by the
  latest load, as on F4, since the global routes are F4's.
- Stage margins: 440.3 ps optimistic at synthesis, 317.1 at placement, 80.7
  at the clock tree and 29.7 at global route (F4: 43.0). By endpoint class
  (scripts/fit_tables.py of commit d9c9c8d on F6's tables)::

    stage         class          count  max optim.  fitted
    synthesis     gate enable       17       440.3     545
    synthesis     memory input       1       415.0     515
    synthesis     register         182       254.4     355
    placement     gate enable       17       317.1     360
    placement     memory input       1       263.8     305
    placement     register         182        27.3      70
    clock_tree    gate enable       17        -1.0      20
    clock_tree    memory input       1        80.7     105
    clock_tree    register         182        24.8      45
    global_route  gate enable       17        -8.0       0
    global_route  memory input       1        29.7      30
    global_route  register         182         4.6       5

  Past synthesis, the registers miss by 7.3 ps at placement and 4.8 ps at
  the clock tree. The rest comes from the 17 gate-copy enables, whose enable
  net fans out to the copies only in the tree stage, and from one memory
  write-data input (``u_row_buffer.bank[0]`` ``wd_in[31]``). On F1 such
  inputs read optimistic at placement because of the hold buffers that the
  tree stage adds, and at the clock tree because of detours
  (runs/f1_margin_causes.rst); F6's paths were not read one by one. Those two
  classes need margins of their own or an estimate that sees the copies and
  the hold buffers, and neither is in the flow yet.

``scripts/check_floorplan.tcl`` was not part of ``make signoff`` at commit
2998167. It was run by hand on F4's placed database, which is F6's, and passed
its 24 items (placed utilization 56.43%, 43.6% in the array region).
