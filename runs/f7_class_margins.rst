F7: stage margins by endpoint class
===================================

On F4 and F6 every stage's report was more optimistic than the 20 ps target,
mostly at the 17 clock-gate copy enables and one memory write-data input,
while the register endpoints missed by less than 8 ps past synthesis
(runs/f6_trunk_neighbours.rst). Commit f5903dd gives each stage a setup margin
for registers, clock-gate enables and memory inputs, set to the larger of the
F4 and F6 fits plus 10 ps (doc/technology.rst, Stage margins). The register
margin is the repair margin of the tree and global-route stages, and during
the tree stage's repair the memory clock pins carry 45 ps of extra setup
uncertainty, so that memory inputs repair to their own 115 ps.

F7 is the whole flow of f5903dd from a clean build folder, ``make signoff
SIGNOFF_ARGS=--record THREADS=12``, with the ECO stage and no stage outputs
taken from another run. Its placement database is byte for byte equal to F4's,
since nothing ahead of the tree stage changed but the table, which placement
only reports.

Figures
-------

Setup at SS with 5% OCV and hold at FF. Tree figures are the placement
estimate in the tree stage and OpenRCX extraction after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - F4 (F6 from the ECO on)
     - F7
   * - tree stage: setup endpoints repaired, cells resized, hold buffers
     - 795, 280, 843
     - 1,210, 1,261, 861
   * - tree stage: setup after repair, ps (margin)
     - +39.0 (40)
     - +67.9 (70)
   * - global route: setup before and after repair, ps (margin)
     - -79.0, +19.1 (20)
     - -35.4, +53.6 (55)
   * - global route: hold buffers
     - 25
     - 96
   * - slew misses left at global route (pins, groute_drv.rpt), worst
     - 14, 370.9 ps
     - 35, 568.6 ps
   * - detailed route
     - 68 min at 10 threads
     - 57 min at 12 threads, 798,887 um
   * - routed, extracted: insertion, skew at SS, ps
     - 318.3, 49.4
     - 306.9, 43.6
   * - routed, extracted: setup, hold, slew misses
     - none, none, 23
     - none, none, 60
   * - ECO round 1: buffers, hold buffers, nets routed, trunk nets by pins
     - 79, 1, 151, 12 (F6: also 6 by guide box)
     - 71, 7, 161, 22
   * - ECO round 2: nets routed, trunk nets by pins
     - 75, 16
     - 18, 10
   * - after the ECO: insertion, skew; slew misses
     - 322.2, 53.1; 1
     - 312.0, 48.6; 4
   * - drive swap
     - 1 flop
     - none (each of the 4 pins is driven by a buffer)
   * - ECO time
     - 110 min at 8 threads, two stops on DRT-1231
     - 62 min at 12 threads, no stop
   * - whole flow to GDS
     - 5 h 25 min at 10 threads, with sign-off (F4)
     - 3 h 7 min at 12 threads

Sign-off
--------

The sign-off run ended with SIGNOFF FAIL, 26 checks passed::

  FAIL  electrical   7 of 13 items passed, 863 s
          fail slew/func/SS: 4 pins over; worst wire10587/A 0.62 ns (at most 0.32), wire10609/A
          0.5015 ns (at most 0.32)
  PASS  slack        42 of 42 items passed, 874 s
  PASS  clocks       22 of 22 items passed, 1703 s
  PASS  ir           2 of 2 items passed, 2383 s
  PASS  gatesim      24 of 24 items passed, 2570 s
  PASS  drc          3 of 3 items passed, 2768 s
  PASS  mutants      2 of 2 items passed, 2953 s
  OPEN  routing      5 of 6 items passed, 3229 s
          fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt: clk_isp_root_clock and
          clk_reg_root_clock at 4.016 119.024 um
  SIGNOFF FAIL foehn_roi (not signed off): 26 passed; failed: electrical; open: routing; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +36.2 ps at SS (F6: +8.5), hold +5.4 ps at FF and +17.0 ps at TT,
the clock-pin slew 51.9 ps at TT, IR drop 2.05% on VDD and 2.23% on VSS, and
power 104.5 mW on the workload. The rtl, equivalence, lvs and the other
checks passed. The figures are in runs/signoff.csv.

The four slew misses are the A pins of wire buffers on write-data nets of
row-buffer bank 3 (``wd_in[15]``, ``[17]``, ``[19]`` and ``[34]``). The tree
stage's repair_design placed their drivers by its Steiner estimate east of
banks 4 and 5 (x = 197 um), while the loads are bank 3's east-facing pins
(x = 154 um) and a buffer above bank 2 (x = 131 um). The routes detour around
the macros. Each net carries 38 to 44 fF of wire, more than twice what its
span needs, and the far buffer sees 383 to 620 ps of slew at SS and nearly as
much at FF, so the wire's resistance sets it.

The misses were already there at global route. That stage's report lists 35
pins over the limit after repair (F4: 14), these four worst at 362 to 569 ps
on the global-route estimate. The stage runs repair_design once, ahead of
timing repair and its incremental route, and does not stop on the slews it
leaves. The ECO's repair_design judges nets with its own wire estimate and
left them too. The drive swap stage skips every pin driven by a buffer or an
inverter, because its test for clock-tree cells takes any buffer for one, and
a stronger driver would not mend a slew set by the wire in any case.

The routing marker lies between the root nets of clk_isp and clk_reg at the
west edge, both under the trunk rule. The ECO routed ``clk_isp_root_clock``
again (its wire differs from the first detailed route's), so this is the same
kind of marker as F6's: a trunk wire that the ECO routed again beside another
one.

Own checks
----------

The floorplan check, the clock check (312.0, 245.8 and 208.5 ps insertion,
48.6, 41.1 and 40.1 ps skew at SS, TT and FF), four-state, the mutant proofs
and the scan shift of all eight chains passed. Two were missed:

- Wire-delay correlation: 24.0% of 4,138 nets within 10%, and 33.1% by the
  latest load.
- Stage margins, with the new table::

    stage         class          count  margin  max optim.  fitted
    synthesis     gate enable       27     555         0.9     540
    synthesis     memory input       6     525         1.0     510
    synthesis     register         167     370       124.9     475
    placement     gate enable       27     370       -13.8     340
    placement     memory input       6     315        58.1     355
    placement     register         167      80        71.6     135
    clock_tree    gate enable       27      30        78.2      90
    clock_tree    memory input       6     115        87.2     185
    clock_tree    register         167      70        29.5      80
    global_route  gate enable       27      10         5.1       0
    global_route  memory input       6      40         9.9      30
    global_route  register         167      55       -22.1      15

Global route now meets the target (9.9 ps). The other stages miss on 24, 6
and 10 endpoints. With the higher repair margins the ECO found no setup miss,
so the 200 worst endpoints are no longer the ones that F4's and F6's ECO
repaired to near zero, but the ones whose slack fell most after each stage:

- ``quarter_beats`` and ``quarter_block_rows`` read 541.6 ps at synthesis
  and end at 46.8 to 55 ps. Their path from ``beat_first_reg`` gains five
  buffers on high-fanout nets after synthesis and sees 37 ps of skew.
- ``u_classifier.lanes[5].u_lane.product_sum[10]_reg`` is captured behind a
  gate copy 50 ps before its launch register is clocked.
- ``wd_in[17]`` of banks 0 and 1 shares the write-data net of the slew misses
  above.
- The enables of the four copies of gate ``_126488_`` pass two wire buffers
  after the tree stage.

So a margin fitted to one run's worst endpoints did not carry over to a run
whose worst endpoints changed. This is the second attempt at the stage
margins, after the single margin per stage of F1 to F6. A third needs
estimates that see the causes (the planned tree skew at placement, the
enable chains, the write-data nets' buffers). F7's fitted table is
runs/tables/margins_f7.tcl, written by scripts/stage_margins.tcl.

Not done
--------

- The slew misses and the routing marker were not repaired in F7, since a
  new run from global route and its sign-off take about three hours. Commit
  fb7fe75 repairs slews a second time at global route, after the timing
  repair and its incremental route, and stopped the stage on any miss left.
  That pass, run in a session on F7's global-route database, took the 35
  misses to none (74 buffers in 40 nets) and left setup and hold at +53.6 and
  +10.2 ps. In the stage itself (run F8, from F7's tree stage) it left 2
  misses, place8217/A at 397 ps and place8177/A at 368 ps, and F8 stopped.
  Commit 9790745 repeats the pass up to three times and leaves the rest to
  the ECO. On run F9 (9790745, from F7's tree stage) two passes repaired 40
  and then 12 nets and left no miss at global route, with setup and hold at
  +53.6 and +10.2 ps. F9 has not reached sign-off.
- ``make views`` was not run on F7. The hand-off views and doc/integration.rst
  stay F6's.
- The paths were read at the worst endpoint of each cause, not one by one.
