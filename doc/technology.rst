Foehn-ROI technology notes
==========================

Foehn-ROI is built on the ASAP7 kit as the OpenROAD flow scripts install it
(``$FLOW_HOME/platforms/asap7``), with the 7.5-track cell library in three
threshold flavours and the kit's fakeram macros. These notes give the choices
that we made on top of the kit, with the figures of the run that backs each
one, so that a later block can start from them. Every figure here names its
run. The latest is run F12, the whole flow of release 1.3 from an empty build
folder (Runs, and F12: gate copies at placement, the margin table checked,
release 1.3). Studies that were not repeated on F12 keep the figures of run
F11, the whole flow of release 1.2. Older figures come from run F6, the
routed layout of release 1.1, or from run F4, whose stages F6 shares up to
detailed routing. A few studies have only been made on run F1, the frozen RTL
routed to GDS without the ECO (Runs, and F1: whole sign-off), and their
figures are marked as F1's.

Kit files and corners
---------------------

``make tech`` runs ``flow/tech/make_tech.tcl``, which writes the technology
setup into ``build/tech`` from the installed kit. No kit file is kept in the
repository. The script does four things:

- it unpacks the kit's compressed Liberty, so that every reader takes the same
  plain files, and copies the rest
- it copies the technology LEF, the cell LEFs of the three flavours and the
  macro LEFs
- it writes plain lists of the Liberty files for each corner, with and without
  SLVT, and of the LEF files
- it writes ``build/tech/tech.tcl``, which every stage sources, with the file
  lists and the layer limits below

The stage is keyed on the content of ``flow/tech`` and on the kit's location,
so it runs again only when one of them changes. The other files of
``flow/tech`` are sourced by the stages on top of the setup: the don't-use
list, the clock tree cells, the layer RC table and the stage margins.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup, power and static IR drop
   * - TT
     - 0.70 V
     - 25 C
     - clock-pin slew
   * - FF
     - 0.77 V
     - 0 C
     - hold sign-off

Each corner reads the kit's AO, OA, INVBUF, SIMPLE and SEQ groups of every
flavour it allows. The kit's SRAM threshold flavour is left out of the setup,
so no stage can use it.

The memories have a single typical Liberty view, which serves every corner.
The constraints derate their cell delays by 10% (0.90 early, 1.10 late)
instead of the 5% of the other cells, and every figure that depends on a
memory's timing or power is an estimate.

The kit has one set of OpenRCX extraction rules (``rcx_patterns.rules``,
model 0), which we use at every corner. The SPEF is therefore the same at SS,
TT and FF, and the corners differ only in their cells.

Layers
------

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1
     - cell pins and supply rails, no routing
   * - M2
     - supply rails along the rows, and signal routing
   * - M3 to M7
     - signal routing
   * - M4 to M7
     - clock routing, with the trunk on M6 and M7
   * - M4
     - pins on the west and east edges
   * - M5
     - pins on the north and south edges
   * - M5 to M7
     - power straps over the core and the macros
   * - M8 and M9
     - supply mesh only, whose M9 straps are the block's supply pins

The core clock's trunk nets carry a rule of 0.16 um width and 0.072 um
spacing on M6 and M7 (``flow/cts.tcl``). The deck forbids a width that is an
even multiple of the minimum on those layers (M6.W.3 and M7.W.3), and 0.16 um
is the narrowest wide width that the layers' width table allows. Run F1 still
drew the trunk at double width and had 87 and 8 markers from it. The ISP and
register clocks have minimum-width roots, since they have hundreds of ps of
port-skew room.

The detailed router, reading a routed database, takes a trunk-rule wire to
be narrower than the 0.16 um that is drawn, so an ECO's route and its check
keep only the narrow-wire spacing of 0.032 um to it, where the LEF's spacing
table asks 0.072 um next to any wire over 0.033 um. Runs F4 to F10 left one
to four such markers, which only the sign-off's routing check found. The ECO
gives every trunk wire a patch of its drawn outline before it routes
(``flow/eco.tcl``), and routes no trunk net again. The routing checks of runs
F11 and F12 pass with no marker, and so do their drc checks on 107 of the
die's 532 windows.

pdngen's default via arrays break the deck's spacing between M6 and M7 and
between M8 and M9. We connect M6 to M7 with a cut pitch of 0.078 um and M8 to
M9 with 0.114 um (``flow/settings.tcl``). With these, the grid of M7 straps
0.544 um wide and M8 and M9 straps 1.6 um wide left no marker in the windows
that F1's deck run checked (107 of the die's 532).

Threshold voltage
-----------------

Synthesis maps to LVT and RVT only. SLVT enters through timing repair alone,
and its share must stay at or below 35% of the standard-cell instances.
Taps, fillers, decaps and macros are not counted, since none of them has a
flavour choice. Every stage that repairs timing checks the share
(``check_slvt_share``) and stops above the limit.

Run F12 uses SLVT for 0.47% of its instances (420 of 90,312), read by the
drive swap stage on the final netlist, which swapped none (F11: 0.53%, F6:
0.37%).

Clock tree cells
----------------

The tree is built from LVT buffers alone, with ``BUFx16f_ASAP7_75t_L`` at the
root and ``BUFx12f_ASAP7_75t_L`` at the leaves:

- tree buffers: ``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` and
  ``BUFx24``, LVT
- also allowed on clock nets, for repair and hand edits: the same buffers in
  RVT, ``INVx4``, ``INVx8``, ``INVx13``, ``CKINVDCx8``, ``CKINVDCx12`` and
  ``CKINVDCx20``, LVT and RVT
- clock gates: ``ICGx1``, ``ICGx2`` and ``ICGx3``, LVT and RVT, which are
  gates and not tree cells

The tree builder draws its balancing loads from any inverter, SLVT ones too,
so it runs with ``-dont_use_dummy_load``. The clock check fails any buffer or
inverter on a clock net outside this list.

Don't-use list
--------------

Every stage keeps these cells out (``flow/tech/dont_use.tcl``):

.. list-table::
   :header-rows: 1

   * - cells
     - reason
   * - ``DFFHQx4_ASAP7_75t_*``
     - It has Q but no scan twin, and every functional flop is swapped for an
       SDFH cell in the layout.
   * - ``DFFLQ*_ASAP7_75t_*``
     - Falling-edge flop. Every register of the design is rising-edge, so a
       mapped one would make a half-cycle path.
   * - ``SDFL*_ASAP7_75t_*``
     - Falling-edge scan flop, barred for the same reason.
   * - ``DHL*_ASAP7_75t_*``, ``DLL*_ASAP7_75t_*``
     - Latches. The RTL has none, and no chain mixes clocks, so no lockup
       latch is needed either.
   * - ``*xp33_ASAP7_75t_*``, ``*xp25_ASAP7_75t_*``
     - A third and a quarter of the unit drive, whose slew grows fast with
       load at SS. The kit's own flow bars them too.
   * - ``*xp2_ASAP7_75t_*``
     - ``NAND5xp2`` and ``NOR5xp2``, five stacked inputs at a fifth of the
       unit drive.
   * - ``*x1p*_ASAP7_75t_*``
     - ``NAND2x1p5`` and ``NOR2x1p5``, which the kit's flow bars to ease
       congestion. The x1 and x2 sizes cover their range.
   * - ``FAx1_ASAP7_75t_*``, ``HAxp5_ASAP7_75t_*``
     - Full and half adder of the kit's adder map, which synthesis leaves out.

Synthesis also keeps these out, and later stages may use them:

.. list-table::
   :header-rows: 1

   * - cells
     - reason
   * - ``*_ASAP7_75t_SL``
     - SLVT enters only through timing repair, within its 35% share.
   * - ``SDFH*_ASAP7_75t_*``
     - Scan flops come in by the swap after the floorplan, which keeps each
       register's name.
   * - ``ICG*_ASAP7_75t_*``
     - Clock gates come only from the RTL's ``clock_gate`` and from the
       clock-gating pass, never from mapping.
   * - ``HB*_ASAP7_75t_*``
     - Delay cells, kept for hold repair.
   * - ``CKINVDC*_ASAP7_75t_*``
     - Wide clock inverters, kept for clock nets.
   * - ``DFFHQNx3_ASAP7_75t_*``
     - Flops are mapped at x1, and repair may size them once they are SDFH.

Wire RC before extraction
-------------------------

Placement and global routing estimate wires from the per-layer table of
``flow/tech/layer_rc.tcl``, in the Liberty units (kohm/um and fF/um). M1 to
M7 take the kit's own fit. The kit gives M1 a negative capacitance, so a
minute positive value stands in, and it gives M8 and M9 no resistance, which
stops the drop analysis, so those two take the minimum-width sheet values of
the extraction rules.

.. list-table:: Layer RC
   :header-rows: 1

   * - layer
     - resistance, kohm/um
     - capacitance, fF/um
   * - M1
     - 7.04175e-2
     - 1e-10
   * - M2
     - 4.62311e-2
     - 1.84542e-1
   * - M3
     - 3.63251e-2
     - 1.53955e-1
   * - M4
     - 2.03083e-2
     - 1.89434e-1
   * - M5
     - 1.93005e-2
     - 1.71593e-1
   * - M6
     - 1.18619e-2
     - 1.76146e-1
   * - M7
     - 1.25311e-2
     - 1.47030e-1
   * - M8
     - 8.4e-3
     - 1.47030e-1
   * - M9
     - 8.9e-3
     - 1.47030e-1

Vias V1 to V3 take 1.72e-2 kohm, V4 and V5 1.18e-2, V6 and V7 8.20e-3 and V8
6.30e-3. Before routing, signal wires are estimated at 3.23151e-2 kohm/um and
1.73323e-1 fF/um. Clock wires take M5's values, since the trunk runs on M5 to
M7, where the kit's clock figure (51 ohm/um) is a lower-layer average.

The table is chosen by the slack that closure depends on. On run F11's
global-route database we timed the 200 worst routed endpoints at SS with this
table and with one whose per-layer R and C are fitted to F11's extracted
totals, and compared each with F11's routed, extracted slack
(``scripts/layer_rc_compare.tcl``, ``make layer-rc``). With this table the
session reproduces the global-route stage's own report exactly, which the
script checks.

.. list-table:: Global-route slack against routed slack, run F11, 200 endpoints, ps
   :header-rows: 1

   * - table
     - mean optimism
     - std dev
     - most optimistic
     - margin needed (registers, gate enables)
   * - kit's fit (this table)
     - -1.0
     - 13.5
     - 36.2
     - 20, 0
   * - fitted to F11's totals
     - +15.1
     - 15.2
     - 53.0
     - 35, 10

The fitted table predicts worse, so the kit's fit stays. The margin needed is
the least one, in 5 ps steps, that leaves no endpoint more than 20 ps
optimistic. No memory input was among the 200 endpoints. The fit brings total
R and C to extraction, not delay. Its largest change, M2 resistance at 0.59
times the kit's on F11, comes from layer assignment: the global routes put
61,389 um on M2 and the detailed router 34,759 um, so the factor corrects a
length and not a resistance. M7 capacitance (1.14 times) is the one factor
with equal lengths on both sides. The per-net figure below also falls with the
fitted table (24.3% to 20.3% on F11).

Correlation with extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compare the Elmore delay from driver to each load after global routing
with the OpenRCX extraction of the routed layout, on the nets over 50 um. The
target is 90% of those nets with every load within 10%. Run F12 has 4,158
matched nets of its 4,164, run F11 4,213, run F6 4,166 of its 4,232, and run
F1 4,264, all matched.

.. list-table:: Nets with every load within 10%
   :header-rows: 1

   * - estimate
     - run F1
     - run F6
     - run F11
     - run F12
   * - the table above
     - 22.9%
     - 23.0%
     - 24.3%
     - 23.5%
   * - per-layer R and C fitted to the routed totals
     - 19.6%
     - 18.4%
     - 20.3%
     - 19.8%
   * - coupling taken from each route's global-route congestion
     - 35.7%
     - not run
     - not run
     - not run
   * - a factor fitted to each net alone (bound)
     - 70.1%
     - not run
     - not run
     - not run

The target is still missed. Run F12 puts 23.5% of the nets within 10% with
the table above (32.5% by the latest load; F11 24.3% and 33.1%), and the best figure so far is the 35.7% of the coupling estimate
on run F1. The fitted totals agree with extraction within a few percent on
every layer, so the spread lies inside the nets. On run F1 coupling was 59% of
the extracted capacitance, and it depends on the neighbouring wires, which a
global route does not see. Nets with ten loads or more are routed as trees
that differ from the Steiner tree. No per-layer table can meet the target. The
table above is kept (see above for the reason), and F1's fit is recorded in
``runs/tables/layer_rc_f1.tcl``.

.. list-table:: Layer fit (estimate factors that bring total R and C to extraction)
   :header-rows: 1

   * - layer
     - R factor, run F1
     - C factor, run F1
     - R factor, run F6
     - C factor, run F6
     - R factor, run F11
     - C factor, run F11
   * - M2
     - 0.615
     - 0.836
     - 0.598
     - 0.828
     - 0.589
     - 0.819
   * - M3
     - 0.987
     - 1.057
     - 0.985
     - 1.027
     - 0.985
     - 1.022
   * - M4
     - 1.068
     - 1.105
     - 1.049
     - 1.088
     - 1.067
     - 1.113
   * - M5
     - 0.978
     - 0.936
     - 0.960
     - 0.899
     - 0.983
     - 0.927
   * - M6
     - 0.962
     - 0.950
     - 0.958
     - 0.966
     - 0.964
     - 0.967
   * - M7
     - 0.987
     - 1.163
     - 0.992
     - 1.136
     - 0.988
     - 1.143

Stage margins
-------------

Each stage's own setup report must keep a margin above zero
(``flow/tech/margins.tcl``), so that it is no more than 20 ps optimistic
against routed, extracted slack on the 200 worst endpoints at SS. A later
block reads each stage from the reports that the flow writes, subtracts the
margin of the endpoint's class, and has its routed slack within 20 ps above
that. The reports are tables of every constrained endpoint's worst setup
slack at SS:

.. list-table:: Stage reports and what they see
   :header-rows: 1

   * - stage
     - report
     - what the stage is timed with
   * - synthesis
     - ``build/synth/timing_endpoints.tsv``
     - ideal clocks with the tree's planned sink window in the setup
       uncertainty, and a wire load by load count
   * - placement
     - ``reports/place_endpoints.tsv``
     - ideal clocks with the planned sink window, and the placement estimate
   * - clock tree
     - ``reports/cts_groute_endpoints.tsv``
     - propagated clocks on a global route of the tree stage's database
   * - global route
     - ``reports/groute_endpoints.tsv``
     - propagated clocks on the global routes after repair

- Before the tree is built, the constraints add the tree's planned sink window
  of 80 ps to the 28 ps of setup uncertainty (Foehn-ROI plan, Uncertainty and
  OCV), because ideal clocks cannot show the skew that the tree will have.
- Before the tree is built, every clock gate's clock pin also leads the plain
  edge by 37 ps, the median lead of a gate copy's clock pin on its registers in
  run F11's routed layout (19 to 54 ps over 1,012 gates), and the register
  clock pins are held at the plain edge. Both are removed when the tree is
  built, since a pin latency would stop propagation.
- Placement makes the gate copies right after global placement, from the tree
  builder's own grouping (Foehn-ROI plan, Tree levels), so its repair and
  report see every copy's enable pin at its place.
- Synthesis timing (``flow/synth_timing.tcl``) gives every net with loads the
  median wire capacitance of placed nets with as many loads
  (``flow/tech/wire_load.tcl``): 0.10 fF at one load, 1.0 fF at three, 3.1 fF
  at ten and 9.5 fF at 26, and a straight line above 26 loads. The table is
  the fit of run F7's placement (``scripts/net_wire_caps.tcl`` writes the nets,
  ``scripts/fit_tables.py wire-load`` fits them).
- The tree stage is read on the global routes that the global-route stage
  makes first from its database, before it repairs anything. The tree stage
  itself repairs on the placement estimate.

Two endpoint classes have margins of their own. At synthesis a gate's enable
is one short net to one gate, which placement replaces with about ten copies,
and the memory write-data inputs take the tree stage's hold buffers and
detoured routes into the macros' pin edges (runs/f1_margin_causes.rst).

The predicting margins for the next whole run are the largest fit of the runs
that read a class as the flow now does (F10, F11 and trial T1), plus the largest change of a fit
between runs F10 and F11 at that stage, which is the spread between two whole
runs, rounded up to 5 ps: 60 ps at synthesis (registers), 0 at placement (registers), 15 ps at
the tree stage (gate enables) and 15 ps at global route (registers). The
gates' lead lowers the earlier gate-enable fits at synthesis by exactly 37 ps.
No earlier fit applies to the gate enables at placement, since the copies
change what placement reads, so their fit comes from trial run T1 (F11's
global placement with the copies made at placement) against F11's routed
slack, and their allowance is the tree stage's, because placement now reads
the copies' enable nets as the tree stage reads them before it repairs. T1's
most optimistic gate enable at placement read 32.4 ps over F11's routed slack
with the lead (69.4 ps without it), where F11's own placement read 303.2 ps.
The tree and global-route stages repair to margins of
their own, those of run F10, which gave +38.9 ps of routed setup. Where a
class's repair margin exceeds the register margin, the difference is set as
extra setup uncertainty on the memory clock pins during repair. A gate's clock
pin uncertainty would also reach its registers, so the flow stops if a
gate-enable repair margin exceeds the register margin.

.. list-table:: Setup margins by class, ps
   :header-rows: 1

   * - stage
     - registers
     - gate enables
     - memory inputs
     - repair (registers, gates, memories)
   * - synthesis
     - 465 (T1 405, +60)
     - 380 (T1 320 with the lead, +60)
     - 480 (T1 420, +60)
     - no repair
   * - placement
     - 180 (T1 180, +0)
     - 30 (T1 15, +15)
     - 350 (T1 350, +0)
     - no repair
   * - clock tree
     - 75 (T1 60, +15)
     - 30 (F11 15, +15)
     - 210 (T1 195, +15)
     - 70, 30, 115
   * - global route
     - 40 (T1 25, +15)
     - 25 (T1 10, +15)
     - 190 (T1 175, +15)
     - 55, 10, 40

The margins of release 1.2 were F10's fit plus 10 ps, and run F11, the first
that they were not fitted to, gave the figures below. Synthesis stays
within the target, at 19.5 ps, and three stages miss it: placement by 18.2 ps
on the enables of clock-gate copies, whose fit rose from 255 ps on F10 to
285 ps, and the tree stage and global route by 1.2 ps. The 10 ps allowed for
the spread between runs was too little for the gate enables before the tree,
where one enable net drives one gate that the tree stage replaces with about
ten copies. F11's fit is in ``runs/tables/margins_f11.tcl``.

Trial T1 (runs/t1_gate_copies.rst), read with the table above, keeps every
gate enable within the target (at most -39.2, -57.5, -10.0 and 11.9 ps at
synthesis, placement, the tree stage and global route), and misses it on
registers and memory inputs: 100.7 and 198.4 ps at synthesis and placement
on ``u_classifier.lanes[19].u_lane.sum[6]_reg/D``, whose path from
``u_classifier.carry_last_reg`` crosses the classifier through a chain of
repair buffers (``place*`` from placement, ``wire*`` from later repair), and 182.6 and 146.3 ps at the tree stage and global route
on ``u_row_buffer.bank[1].u_sram.u_macro/wd_in[120]``. T1 also has the clock
tree of 350.4 ps and 77.7 ps of skew described there, and its own fit is in
``runs/tables/margins_t1.tcl``. That fit is the largest of the three runs for
registers at every stage after synthesis's and for memory inputs at every
stage, so the table above takes it, with the same allowances.

Run F12 (runs/f12_release.rst), the first whole run that the table above was
not fitted to, meets the target at every stage. Its most optimistic
endpoints read -45.1, -96.6, -18.9 and +3.8 ps at synthesis, placement, the
tree stage and global route, and its own fit is 255, 65, 25 and 25 ps for
registers and 315, 0, 0 and 0 ps for gate enables
(``runs/tables/margins_f12.tcl``). No memory input is among F12's 200 worst
endpoints. The table is therefore pessimistic by the difference between
T1's fit and F12's, which a later block can take as the spread between two
placements of the same design.

.. list-table:: Most optimistic endpoint, ps, on F11 (limit 20)
   :header-rows: 1

   * - stage
     - registers
     - gate enables
     - F11 fit (registers, gates)
   * - synthesis
     - -51.6
     - 19.5
     - 200, 350
   * - placement
     - 0.8
     - 38.2
     - 0, 285
   * - clock tree
     - 19.6
     - 21.2
     - 15, 15
   * - global route
     - 21.2
     - 5.6
     - 20, 0

No memory input was among F11's 200 worst endpoints.

The readings make each stage pessimistic on most endpoints. At synthesis, a
wire load slows the many short arithmetic paths more than the few die-wide
control nets that it is meant for, because synthesized cells are sized for no
wire and placement's repair upsizes them. On F11 the mean endpoint of
synthesis reads 239.5 ps below routed slack after its margin.

Earlier readings
~~~~~~~~~~~~~~~~

Runs F1 to F6 read each stage with ideal clocks, no wires at synthesis and the
placement estimate at the tree stage, and F7 added a margin by endpoint
class. On F7 synthesis stayed 124.9 ps optimistic on counters whose nets
placement spread and buffered, placement 71.6 ps on a register behind a
clock-gate copy that the tree gave 50 ps of skew, and the tree stage 87.2 ps
on a write-data net whose global route had three times the wire delay of the
placement estimate (runs/f7_stage_estimates.rst). Commit f3421ee added the
three readings above to ``scripts/stage_margins.tcl`` alone, and F10 met the
target with them (-94.9, -48.9, -26.8 and 9.3 ps at synthesis, placement, the
tree stage and global route). From run F11 on the flow's own reports
carry them, and the script reads those reports.
