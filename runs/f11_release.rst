F11: the ECO's spacing marker at its cause, stage margins from the flow's reports, release 1.2
=============================================================================================

F10 ended SIGNOFF OPEN on one M7 spacing marker between the root nets of
``clk_isp`` and ``clk_reg`` (runs/f10_whole_signoff.rst). Its three earlier
attempts all chose which trunk nets the ECO routes again. This record reads
the marker to its cause, gives the fixes that went into one run, and that
run's figures.

The marker
----------

The routing check runs the detailed router's own checker on the sign-off's
DEF of the routed nets, in which every wide trunk segment is written as its
path and a rectangle of its drawn outline. On F10 it fires once:

::

    violation type: Metal Spacing
        srcs: net:clk_isp_root_clock net:clk_reg_root_clock
        bbox = (4.0000, 118.0160) - (4.0320, 120.0320) on Layer M7

The rule is the SPACINGTABLE of M7 in the technology LEF, at a parallel run
length of 0: 0.032 um for wires up to 0.032 um wide and 0.072 um for wires of
0.033 um and more. The LEF58 end-of-line and corner rules do not fire here.

.. list-table:: The two shapes
   :header-rows: 1

   * - net
     - M7 segment
     - width
     - x, um
     - y, um
     - line end in the window
   * - ``clk_reg_root_clock``
     - (3.920, 118.096) to (3.920, 135.056)
     - 0.160
     - 3.840 to 4.000
     - 118.016 to 135.136
     - bottom end, on its VIA67 down to the M6 wire from the root buffer
   * - ``clk_isp_root_clock``
     - (4.112, 78.032) to (4.112, 119.952)
     - 0.160
     - 4.032 to 4.192
     - 77.952 to 120.032
     - top end, on its VIA67 to the M6 wire east at y = 119.952

Both are trunk-rule wires (0.160 um, 0.072 um spacing), side by side over a
parallel run of 2.016 um with a gap of 0.032 um. Their centres are 0.192 um
apart, three M7 pitches, where a gap of 0.072 um needs four.

In F10's first detailed route (route.odb), ``clk_isp_root_clock`` ran at
x = 4.112 up to y = 111.760 and jogged to x = 4.240 for its last 7.2 um, 0.160
um from ``clk_reg_root_clock``. The ECO's first round destroyed its wires (one
of the 19 trunk nets that it routed again beside touched nets) and the router
drew it straight at x = 4.112.

The router's checker, run on the ECO's database as the router wrote it, finds
nothing in that window, nor with every net's dont-touch cleared, the top
routing layer raised and the guides removed. Read from the sign-off's DEF it
finds the marker. Reading the trunk nets back from a DEF that ``write_def``
writes, paths only, still finds nothing. With a rectangle of each trunk
segment's drawn outline added, as the sign-off writes it, it finds the marker.
On F5's final database, whose four M6 markers lay between two ECO nets and
the trunk net ``tree_clk_core_l4_112_clock``, the checker finds none of them
as written and all of them with the outline rectangles.

The router, reading a routed database, therefore takes a trunk-rule path to
be narrower than the 0.16 um that is drawn and streamed, and neither its
route nor its check keeps the 0.072 um of wide wires to it. It allows a
0.16 um wire 0.032 um from a drawn 0.16 um wire (F10), or a minimum-width
wire 0.032 um from it (F3 to F6). The LEF table forbids any gap under
0.072 um next to a wire of 0.033 um or more. The first detailed route draws
the trunk itself and keeps the spacing, which is why it never left a marker.

Fixes in one run
----------------

- The ECO's route sessions give every trunk wire on M6 and M7 a patch of its
  drawn outline, read back from a DEF of the trunk nets, before they route
  (commit e9f7997). The router then sees the trunk as drawn. The ECO no
  longer routes any trunk net again: the tree's cells and nets are held, so no
  trunk net is ever touched.
- Only the core clock's trunk takes the trunk rule. On F10 the ISP and
  register clocks reached their registers at 139.6 and 88.9 ps at SS, with
  port skew of 10.6 and 4.1 ps against 250 and 500 ps allowed, so a
  minimum-width root wire costs them nothing that matters, and their wide
  root wires by the west pins were where F10's marker lay.
- The slew passes at global route repair to 35% below the limit (commit
  5124b9f), so that the detailed route leaves the ECO no slew miss. On F10
  the ECO found 14 pins between 322 and 351 ps, and nothing else, at its
  first round. Their routed slew was 1.27 to 1.44 times their global-route
  slew. Of the 136 pins over 280 ps once routed, the worst ratio was 1.45, on
  nets of 70 to 104 loads behind BUFx24 and BUFx10 drivers, and 1 - 1/1.45 is
  31%. On F10's global routes 1,804 pins on 228 nets lie above 65% of the
  limit, against none above 80%.
- The trunk rule keeps 0.072 um of spacing. It is the table's entry for wide
  wires, and the router keeps it wherever it draws the trunk itself.

Trial on F10's routed database
------------------------------

E3 is F10's route.odb through the ECO of commit e9f7997 alone, at 4 threads,
before F11 reached its ECO. F10's first round had routed 80 nets again, 19 of
them trunk nets beside touched nets and 2 beside new global routes; E3's
first round routed 61 and no trunk net, with 427 outline patches on the 31
trunk nets of F10.

Both rounds routed without a router marker. The first found F10's 14 slew
misses and no timing miss, the second 13 slew misses and one hold endpoint at
-1.7 ps, and after them nothing was left, with clk_core's insertion at
309.1 ps and skew at 43.9 ps at SS (F10: 307.9 and 44.3 ps, with its trunk
nets routed again). The second round found the first round's patches and
added none. ``signoff run --only routing`` on E3's database passed, 6 of 6
items, where F10's ECO had left one marker:

::

    PASS  routing      6 of 6 items passed, 1196 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Stage margins from the flow's reports
-------------------------------------

Commit 6eb8d01 moves the three readings of f3421ee into the flow. The
constraints before the tree carry 108 ps of setup uncertainty, 28 ps and the
tree's 80 ps sink window (Foehn-ROI plan, Uncertainty and OCV). The synthesis
timing stage (``make synth-timing``, ``flow/synth_timing.tcl``) gives every
net the wire load by load count of ``flow/tech/wire_load.tcl``. Synthesis,
placement and global route write every endpoint's setup slack at SS, and the
global-route stage writes the tree stage's on its first global route, before
it repairs. ``scripts/stage_margins.tcl`` now times only the routed database
and reads those four reports.

The table holds F10's fit under these readings plus 10 ps as the predicting
margins, and F10's repair margins apart. Read on F10's own databases, the
flow's new reports gave the same fit as f3421ee's readings (synthesis 260,
340 and 400 ps by class, placement 0, 255 and 250), and the committed table
left at most 10.0 ps of optimism there. F11 is the first run on which the
table was not fitted.

- Seen to fail: a missing report stops the check ("../reports/missing.tsv
  does not exist").

Mutant 99
---------

The Foehn-ROI interface (Detection port, Record latency) now gives a record's
latency as exactly 1,741 + tx core cycles after the ``clk_isp`` edge of the
last beat of its tile row, when the tile is its row's only passing tile, tx
is at most ``FRAME_BEATS`` / 8 - 5, every earlier candidate's record has been
taken and ``det_ready`` is high. The ``positions`` run checks every record
that meets these conditions at the ports, six in two 64-beat frames, and
fails if fewer are checked.

- With ``+record_latency=1742`` all six fail ("record frame 4 ty 0 tx 0 valid
  1741 core cycles after the last beat of its tile row, expected 1742 + 0").
- Mutant 99 delays all six by 4 cycles, and ``signoff run --only
  bench,mutants`` at commit 0df3f72 reports it caught by ``test=positions``:
  93.3% of all mutants (28 of 30) and 95.0% in control (19 of 20, was 90.0%).
  Mutant 104 survives with its proof (formal/), and 5 and 26 as before.
- Mutants 91, 97 and 106 were caught on F10 and hang now, and 8 and 110 hung
  and are caught now. Both count as caught.
- The bench's runs took 54 s in all, against the 40 s that the command's note
  asks; ``positions`` grew from about 3.4 to 4.3 s of simulation.

Run F11
-------

F11 is ``make signoff SIGNOFF_ARGS=--record THREADS=12`` on a clean checkout
of commit d8a1ce0 with an empty build folder, and the checkout stayed as it
was until the run ended. Every stage was built in this run. The flow took
2 h 55 min to the GDS and 3 h 53 min with the sign-off run and own checks.
The run from the previous commit 0df3f72 was stopped in synthesis and
started again at d8a1ce0, which takes the routing row out of signoff/pending:
F10's first detailed route had passed the routing check with nothing failing
but that row (``signoff run --only routing`` on F10's route.odb).

.. list-table::
   :header-rows: 1

   * - figure
     - F10
     - F11
   * - trunk nets under the trunk rule
     - 31
     - 26 (clk_core only)
   * - placement, setup at SS, ps (uncertainty)
     - -47.3 (28 ps)
     - -129.3 (108 ps)
   * - tree stage: insertion, skew at SS in the placement estimate, ps
     - 
     - 315.2, 31.6
   * - global route before repair: setup, hold, ps
     - -35.4, -11.9
     - -37.2, -14.0
   * - global route: slew passes, nets
     - 40, 12 (20% margin)
     - 58, 18 (35% margin)
   * - global route: setup, hold after repair, ps
     - +53.6, +10.2
     - +46.6, +10.0
   * - ECO round 1: slew misses, timing misses
     - 14, none
     - none, none ("nothing to repair")
   * - ECO and drive swap
     - 2 rounds, 100 nets routed again
     - routed database written unchanged, no swap
   * - after the ECO: insertion, skew at SS, ps
     - 307.9, 44.3
     - 321.1, 47.5
   * - sign-off
     - OPEN, 27 passed, routing open
     - PASS, 28 passed
   * - routing check
     - 1 M7 marker
     - 6 of 6 items pass, no marker
   * - setup SS, hold FF, hold TT, ps
     - +38.9, +4.5, +15.3
     - +23.2, +6.5, +15.0
   * - worst slew at SS, ps (limit 320); clock-pin slew at TT
     - 312.9; 51.0
     - 270.1; 55.5
   * - IR drop VDD, VSS; power
     - 2.05%, 2.23%; 104.5 mW
     - 2.05%, 2.23%; 105.4 mW
   * - wire length, um; SLVT share
     - 799,384; 1.47%
     - 808,339; 0.53%
   * - mutants, all and control
     - 93.3%, 90.0%
     - 93.3%, 95.0%
   * - wire-delay correlation, every load and latest load within 10%
     - 23.0%, 32.3%
     - 24.3%, 33.1% (4,213 nets)
   * - stage margins, most optimistic, ps
     - -94.9, -48.9, -26.8, 9.3 (older table, script's readings)
     - 19.5, 38.2, 21.2, 21.2 (new table, flow's reports)

The sign-off's last line:

::

    SIGNOFF PASS foehn_roi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` still exits with an error, because two own checks miss
their targets:

::

    CORRELATION MISSED: 24.3% of 4213 nets within 10%, target 90%
    MARGINS MISSED: a stage is more than 20 ps optimistic

Routed setup fell from +38.9 to +23.2 ps with the same repair margins. The
worst path now runs from ``u_proposal.head[16]_reg`` to
``u_proposal.assembly[23]_reg``, and global-route setup was already 7.0 ps
lower than F10's after repair, on a placement made with 108 ps of setup
uncertainty.

Stage margins on F11
~~~~~~~~~~~~~~~~~~~~

F11 is the first run that the table was not fitted to, and three stages miss
the target by 1.2 to 18.2 ps:

::

    stage          matched  margin  max optim.    mean  over  fitted  worst endpoint
    synthesis          200     270        19.5  -239.5     0     350  u_classifier_lane_group_2_u_group_gate_u_icg_copy_48/ENA
    placement          200      10        38.2   -79.1     8     285  u_classifier_lane_group_2_u_group_gate_u_icg_copy_48/ENA
    clock_tree         200      15        21.2   -28.9     1      15  _126452__copy_1/ENA
    global_route       200      15        21.2   -15.4     3      20  u_proposal.assembly[86]_reg/D

- Placement misses on the gate-enable class. The enables of 25 gate copies
  are among the 200 worst endpoints (23 on F10), and F11's own fit for them
  is 285 ps where F10's was 255 ps. Before the tree an enable net drives one
  gate, and the tree stage gives the core clock's 91 gates 921 copies, about
  ten each, with their wires. The
  10 ps allowed for the spread between runs was too little for this class.
- The tree stage and global route miss by 1.2 ps, on a gate-copy enable and
  on a proposal register.
- No memory input is among the 200 worst endpoints on F11 (4 on F10).
- F11's fit is in ``runs/tables/margins_f11.tcl``. The larger of the F10 and
  F11 fits plus 10 ps would give 295 ps for gate enables at placement and
  30 ps for registers at global route. That table has not been run, since it
  changes every stage's inputs and needs another whole run.

Release 1.2
-----------

Release 1.2 is commit d8a1ce0 and F11's layout. On F11's build folder and
checkout:

- ``signoff run signoff/foehn_roi.toml --release -j 14 --out
  build/signoff/release`` took 2,899 s and passed:

  ::

      PASS  record       18 of 18 items passed, 0 s
      SIGNOFF PASS foehn_roi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``make views VIEWS_THREADS=4`` and ``make views-tables RUN_NAME=F11``,
  beside F11's sign-off run: every view was read back by its tool ("VIEWS
  CHECK PASSED: every view read by its tool, the models compared at ss, tt and
  ff"). doc/integration.rst takes its clock, pin, port and model tables from
  them.

What was not run or stays open:

- The release is not signed off on two own targets, the wire-delay
  correlation (24.3%) and the stage margins (38.2 ps at placement), which
  stay in signoff/pending.
- No whole run has routed an ECO change beside the trunk since the outline
  patches, because F11's ECO had nothing to repair. E3 is the only run of the
  patched ECO, on F10's database.
- The margin table that takes the larger of the F10 and F11 fits has not
  been run.
- The DRC deck ran on 107 of the die's 532 windows, the sign-off's own
  sample.

