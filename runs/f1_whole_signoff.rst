F1: whole sign-off
==================

The whole sign-off ran on the layout of run F1, the frozen RTL (ca4e0a8)
routed to GDS, with ``make signoff FINISH_FROM=route SIGNOFF_ARGS=--record
THREADS=8`` at commit 4b9fcdd. FINISH_FROM=route streams the routed database,
because the ECO stage had not finished on this layout when the run started.
The sign-off command and the own checks ran side by side. Its figures are in
runs/signoff.csv and the layout picture is runs/final.png.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN foehn_roi (not signed off): 23 passed; open: rtl, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result on F1
   * - lock, design, bench, coverage, mutants, goals
     - pass (mutants 27 of 30 and 18 of 20 in control)
   * - gatesim, size, structure, equiv, crossings
     - pass
   * - placement, macros, grid, routing, lvs, corners, parasitics
     - pass
   * - power, ir
     - pass, 103.9 mW on the workload, 2.23% static drop (14.1 mV)
   * - constrained, exceptions, sdc
     - pass
   * - rtl
     - open, 2,131 registers and 10 macro inputs unproved
   * - drc
     - open, 87 M6.W.3 and 8 M7.W.3 markers
   * - slack
     - open, setup -12.9 ps at SS on 6 endpoints, hold -1.9 ps at FF
   * - clocks
     - open, 206 clock pins over 60 ps at TT (worst 65.7 ps)
   * - electrical
     - open, 608 slew misses at SS (worst 1.48 ns)

The open items have four causes.

- rtl: synthesis recodes the row buffer's write engine state
  (``u_row_buffer.engine_state``) to one-hot, and two of its five flops take
  the names of the decoded wires ``capture`` and ``merge``. The check pairs
  registers by name, so it compares unlike state bits, and everything that the
  state feeds is unproved from there. A yosys proof of that cone with the
  recoding map from the synthesis log passes, and the bench passes on the final
  netlist (gatesim). A ``[[retimed]]`` entry for the state register, tried in
  an rtl-only run, still left 2,129 registers unproved. Synthesis with
  ``-nofsm``, tried on the floorplan netlist of a scratch build, keeps the
  state bits' names and 155 more logic cells, and leaves 1,806 unproved. The
  check then finds no partner for the RTL's ``hrow_done_word`` among the
  netlist's ``hrow_done_word[0]`` to ``[5]``, and ``u_proposal.window_base[0]``
  differs. Neither is understood yet, so the synthesis change is not made.
- drc: the clock trunk's rule draws M6 and M7 at exactly twice the minimum
  width, and the deck forbids a width that is an even multiple of the minimum
  (M6.W.3, M7.W.3). The trunk rule needs another width.
- slack, electrical and clocks are what the ECO stage repairs on the routed
  database. It had not finished when this run started (see below).

.. code-block:: text

   fail rule/M6.W.3: 87 of 'M6 vertical width may not be an even integer multiple of its minimum width'
   fail slew/func/TT: 65.731 ps (at most 60), u_proposal.tree_sum[18]_reg/CLK; 206 of 13831 pins over
   fail registers: 2131 of 14144 registers' next states differ from the RTL: hrow_done_data[0], ...

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - F1
   * - clock insertion, SS, func and shift
     - at most 350 ps
     - 352.8 ps (missed)
   * - clock skew, SS
     - at most 80 ps
     - 61.3 ps
   * - clock insertion and skew, TT and FF
     - 350 and 80 ps
     - 277.0/54.6 and 239.8/57.0 ps
   * - SLVT share
     - at most 35%
     - 0.65%
   * - four-state after reset
     - no unknown control output
     - pass, and each bad input fails
   * - scan shift, routed netlist
     - eight chains
     - 8 of 8, and both broken chains fail
   * - wire delay, global route against OpenRCX
     - 90% of nets over 50 um within 10%
     - 22.9% of 4,264 nets (missed)
   * - stage margins, 200 worst endpoints
     - at most 20 ps optimistic
     - 496.3, 413.4, 148.2 and 45.9 ps (missed)

Wire-delay correlation
----------------------

Three attempts, all on F1:

- The kit's layer table: 22.9% of nets within 10%.
- Per-layer R and C factors fitted to the routed totals (runs/tables/layer_rc_f1.tcl):
  19.6%. The totals agree within a few percent on every layer, so the spread
  lies inside the nets.
- Coupling capacitance from the global-route congestion of each net's route,
  lumped at the far end of each segment as OpenRCX does
  (scripts/correlation_study.py): 35.7%.

Coupling is 59% of the extracted capacitance and ranges from 0.050 to
0.157 fF/um with the neighbouring wires, which a global route cannot see, and
on nets with ten loads or more the routed tree differs from the Steiner tree.
Even a factor fitted to each net alone puts only 70.1% of the nets within 10%,
so no RC table can meet the target from global routes. The target stays open
with 35.7% as its best figure.

Stage margins
-------------

.. code-block:: text

   stage          matched  margin  max optim.    mean  over  fitted  worst endpoint
   synthesis          200     120       496.3   182.3   200     600  u_classifier.lanes[25].u_lane.sum[3]_reg/D
   placement          200      60       413.4   -22.5    38     455  u_classifier_lane_group_2_u_group_gate_u_icg_copy_60/ENA
   clock_tree         200      40       148.2     9.5    41     170  u_row_buffer.bank[1].u_sram.u_macro/wd_in[61]
   global_route       200      20        45.9    -3.1    11      50  u_classifier.lanes[3].u_lane.product_carry[13]_reg/D

The fitted table is runs/tables/margins_f1.tcl. It is not adopted. Placement
is 22.5 ps pessimistic on average, and its largest misses are the enables of
clock-gate copies, which do not exist before the tree. Margins sized for those
few paths would make every stage repair hundreds of picoseconds that routing
never asks for. The clock-gate enables need the tree's latency at placement
instead, and the memory inputs a margin of their own.

ECO on the routed database
--------------------------

flow/eco.tcl now works in two passes, each routed in sessions of its own. The
first (clock pass) gave each quarter of the core tree its own first-level
buffer and split the 21 leaf drivers with a sink over 57 ps at TT. The second
repairs slews, setup and hold on the extracted result. Each detailed route
that stops with DRT-1231 (no access point on an SE pin, on nets the ECO never
touched) starts again from the unrouted database with the wires of that cell
destroyed. In one session the retries left the aborted attempts' wires
behind as 1,169 shorts that no iteration cleared.

The clock pass routed after three attempts with no marker, but did not help:

.. code-block:: text

   F1 as routed (clock check):  clk_core insertion 352.8 ps, skew 61.3 ps at SS
   after the clock pass:        clk_core insertion 354.2 ps, skew 95.4 ps at SS
   ss max: 40 endpoints below zero, worst -33.5 ps
   ff min: 38 endpoints below zero, worst -15.3 ps

The clock port's buffer now drives four first-level buffers, and its wire to
them is 15 ps slower, which takes back what the quarters gained. The split
leaves arrive about 33 ps earlier, which raises the skew. The latest group
(``u_proposal.queue_storage[281]_reg``) sits behind a 37 ps delay pad that
the tree builder added from placement estimates. The clock fixes belong in the
tree builder (flow/cts.tcl), where pads can be set after the leaves are
split: at most 16 registers to a gated leaf, pads from the tree's own
arrivals, a first level that drives each quarter on its own wire, scan-enable
buffers for the gate copies, and a trunk width that is no even multiple of
the minimum.

The repair pass then read 40 setup endpoints below zero at SS (worst
-33.5 ps), 38 hold endpoints at FF (worst -15.3 ps) and 700 slew misses,
inserted 61 buffers on 59 slew nets, resized 37 cells for setup and added 35
hold buffers. Its route met no DRT-1231 and went from 2,939 markers to 5 in
four iterations, but then stopped in post-processing with DRT-0206 (a
connectivity error on ``tree_clk_core_l4_40_clock`` at the input of
``tree_clk_core_l7_43``). No eco.odb was written, so no repaired layout exists
yet.

Not run or not judged
---------------------

- No layout with the ECO's repairs has been through sign-off.
- The drc check ran on 107 of the die's 532 windows, as the command draws
  them.
