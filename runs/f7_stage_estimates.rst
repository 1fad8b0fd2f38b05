F7 read again: stage estimates that see the causes
==================================================

The third attempt at the stage-margin target changes what each stage's slack
is read with, not the margins (doc/technology.rst, Stage margins, Reading each
stage). Runs F1 to F6 had one margin a stage, and run F7 a margin by endpoint
class (runs/f7_class_margins.rst). On F7 the endpoints that stayed optimistic
lost their slack to the tree's skew (product_sum[10] at placement), to nets
that synthesis has no wire for (the quarter counters), and to long routes that
the tree stage's placement estimate made short (write-data and gate-copy
enables). ``scripts/stage_margins.tcl`` now reads:

- synthesis and placement with the tree's planned sink window, 80 ps, added to
  each clock's setup uncertainty;
- synthesis with a wire load by load count, the median wire capacitance of
  F7's placement estimate (``scripts/wire_load.tcl``, written by
  ``scripts/net_wire_caps.tcl`` and ``scripts/fit_tables.py wire-load`` from
  F7's placement database, 74,747 nets);
- the tree stage on a global route of its database made as ``flow/route.tcl``
  makes it, pin access included.

None of this changes a stage database or a stage's inputs, so the stage
databases of any run stay valid. The table in flow/tech/margins.tcl is
unchanged. The drive swap stage also changed in the same commit (below).

How it was judged
-----------------

Each reading was run as a session of ``scripts/stage_margins.tcl`` on F7's own
databases (commit f5903dd, ``MARGINS_SESSION``, 4 threads), against F7's
routed, extracted slack of its 200 worst endpoints (final slack 36.2 to
71.7 ps), and ``scripts/fit_tables.py margins`` judged them with F7's table.

.. list-table:: Most optimistic endpoint, ps (limit 20), on F7's databases
   :header-rows: 1

   * - stage
     - F7's reading
     - planned skew
     - planned skew, mean wire load
     - planned skew, median wire load
     - global routes, no pin access
     - global routes with pin access
   * - synthesis
     - 124.9
     - 44.9
     - -119.2
     - -88.8
     -
     -
   * - placement
     - 71.6
     - -8.4
     -
     -
     -
     -
   * - clock tree
     - 87.2
     -
     -
     -
     - -14.8
     - 40.8 (wd_in[17] of bank 1)
   * - global route
     - 9.9
     -
     -
     -
     -
     -

The adopted readings are the planned skew, the median wire load and the
global routes with pin access, since the global-route stage starts from
those routes.

- Synthesis: stage slack less routed slack ran from 155 to 556 ps (standard
  deviation 125 ps). With the planned skew and the median wire load it runs
  from -128 to 421 ps (160 ps); with a mean wire load in its place, from -387
  to 406 ps (218 ps). The wire load slows the 76 ``u_proposal.features``
  endpoints from 155 to 197 ps above routed slack to 302 to 387 ps below it
  (mean table), while the quarter counters keep 141 to 161 ps: synthesized
  cells are sized for no wire, and placement's repair upsizes them, so a wire
  load slows the many short arithmetic paths more than the few die-wide
  control nets. The median table was kept, as the typical net (the mean of
  one-load nets is 0.685 fF, seven times the median of 0.099 fF). Nets with
  more than 26 loads made no difference: with the mean table capped at 26
  loads, the worst slack, the spread and the most optimistic endpoint were
  the same.
- Placement: the planned skew alone takes product_sum[10] from 71.6 to -8.4 ps.
- Tree stage: the global route gives -35.4 ps worst slack before repair, as
  the global-route stage's own first route did on F7. Without pin access it
  gives +2.0 ps, and every class meets the target. With pin access the
  write-data input ``wd_in[17]`` of bank 1 reads 225.6 ps and ends at
  69.8 ps, 40.8 ps beyond its 115 ps class margin. Its path passes the wire
  buffers wire10588 and wire10587 that the tree stage's repair placed east of
  banks 4 and 5, whose load pin F7 left at 620 ps of slew. The slew passes at
  global route (commit 9790745) rebuild that net after the tree stage, so
  F7's routed slack on it is no longer the flow's; run F10 is the first whole
  run with both.
- The pin access takes 14 min 38 s at 4 threads (49 min of CPU), so the
  margins check now takes about 25 minutes.

Checks seen to fail
-------------------

- ``fit_tables.py wire-load`` on a net table with a row of -1.0 fF, and on one
  with three nets, stopped with exit code 2 ("net n_bad has 3 loads and -1.0
  fF", "fewer than 20 nets with one or two loads").
- The synthesis session without ``scripts/wire_load.tcl`` stopped with
  "scripts/wire_load.tcl does not exist".
- The placement session with an SDC that adds an inter-clock setup
  uncertainty on clk_core stopped with "planned skew:
  u_classifier.broadcast[16]_reg/D lost 0.0 ps of slack, not 80", since the
  clock's own uncertainty no longer reaches that path.

Drive swap
----------

The drive swap stage took any buffer for a clock-tree cell, so on F7 it left
the four write-data wire buffers over the slew limit without a swap. It now
leaves only buffers and inverters on a clock network (``sta::is_clock`` on
the driver pin). Run on F7's ECO database, it swapped the four drivers
(wire10588, wire10610, wire10590 and wire10586, BUFx6f from R to SL), with
setup (+36.2 ps) and hold (+5.4 ps) unchanged, and the four pins stayed over
the limit: the slew there is the wire's, which a faster flavour of the same
cell does not mend. On the test lines of a clock net, ``sta::is_clock`` read 1
for the root, trunk, pad and memory buffers and a gate's GCLK, and 0 for
wire10587 and a placement buffer.
