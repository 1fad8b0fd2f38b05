T1 to T3: gate copies at placement
===================================

Trial T1 resumes run F11 from its global placement (``global_place.odb``)
with the placement of commit 177d14e, which makes the clock-gate copies right
after global placement from the tree builder's own grouping, and runs the
flow of that branch to the final layout at 8 threads. Every stage after the
tree read the constraints of commit 920a3ad, whose only change after the tree
is that the gates' clock-pin lead is removed again, so those stages time as
before. T1 is a trial: it is not a whole run, and its figures judge the
change, not a release.

Cause
-----

On F11 the tree stage gave the core clock's 91 gates 921 copies. Before the
tree an enable net drove one gate, and after it about ten copies spread over
the die: the lane group gate of the classifier drove 56. Placement read
those enables up to 303.2 ps over their routed slack, which no margin can
predict, and placement's repair never buffered the nets that the block has.

Fix
---

- Placement copies each gate to its leaf groups of at most 16 registers
  within 32 um (``copy_clock_gate`` in ``flow/clock_tree.tcl``, which the
  tree stage also calls). On T1 placement made 975 copies of 108 gates and
  the tree stage one more, where F11's tree stage made 921 of 91. Placement
  still does not repair timing, so the stage reads the enables of the wide
  gates as they are before repair (-216.2 ps on the row buffer's data gate).
- The constraints before the tree give every gate's clock pin a lead of
  37 ps, the median by which a copy's clock pin leads its registers on F11's
  routed layout (19 to 54 ps over 1,012 gates), with the register clock pins
  held at the plain edge, since a gate's ideal latency would otherwise reach
  them. Read again on T1's placement, every gate enable lost exactly 37.0 ps
  and no other endpoint moved.

Results
-------

The 25 gate enables among F11's 200 worst routed endpoints, read at placement
against F11's routed slack (F11's placement reads a copy at its original):

.. list-table::
   :header-rows: 1

   * - reading
     - most optimistic, ps
     - mean, ps
     - fit in 5 ps steps
   * - F11's placement
     - 303.2
     - 172.6
     - 285
   * - T1's placement
     - 69.4
     - -90.6
     - 50
   * - T1's placement with the lead
     - 32.4
     - -127.6
     - 15

The 175 registers among them read at most 12.5 ps optimistic on T1 (10.8 on
F11). The stages after placement, against F11:

.. list-table::
   :header-rows: 1

   * - figure
     - F11
     - T1
   * - placement: worst setup, TNS at SS (no repair)
     - -129.3 ps, -19.2 ns
     - -216.2 ps, -31.4 ns
   * - placement: utilization
     - 56.59%
     - 57.22%
   * - tree stage: insertion and skew at SS, placement estimate
     - 315.2, 31.6 ps
     - 314.9, 33.0 ps
   * - tree stage: setup after repair
     - +62.1 ps
     - +69.2 ps
   * - global route: setup before repair
     - -37.2 ps
     - -79.4 ps
   * - global route: setup and hold after repair
     - +46.6, +10.0 ps
     - +55.0, +10.1 ps
   * - global route: insertion and skew at SS, on the global routes
     - 307.1, 53.8 ps
     - 321.0, 69.1 ps
   * - routed and extracted: insertion and skew at SS
     - 321.1, 47.5 ps
     - 350.7, 78.0 ps

Clock insertion
---------------

T1's routed core clock reached 350.7 ps at SS, over the 350 ps limit. The
latest sinks (``u_proposal.queue_storage`` behind ``_126487__copy_5`` and
``leaf_clk_core_50``) sit on the bottom tree net ``tree_clk_core_l7_72``,
which fed three memory leaf buffers at the row-buffer macros' pin edges and
seven logic drivers. That net took 71.9 ps on T1 and 51.7 ps on F11 with two
memories, while nets without a memory took about 32 to 36 ps. The pads
behind it were slower too, from the worse slew. The placement estimate of
the tree stage does not show it (latest group 314.5 ps on both runs), and the
global routes do (70.6 ps on that net).

Trial T2 built the tree again on T1's placed database with the memory leaf
buffers of each bottom group on a bottom buffer of their own, and was judged
on its first global routes. The memories' own nets took 45.9 and 56.4 ps, but
``tree_clk_core_l7_72`` without them still took 66.2 ps against 39.7 ps for
the next net, and the tree reached 320.5 ps with 71.7 ps of skew on the
global routes (T1 after its global-route repair: 321.0 and 69.1 ps). The
memories are therefore not the cause, and the change was dropped.

The net's wire is the cause. Read from T1's routed DEF, ``tree_clk_core_l7_72``
has 196.5 um of wire (54.8 um on M6, 132.9 um on M7) for loads that lie along
the top edge of the row-buffer macros between x = 144.9 and 193.3 um and
y = 87.5 and 89.6 um, and its wires reach y = 125.5 um; the median of the
128 bottom nets is 33.2 um. Its global route on T1's database already has
212.6 um (58 um on M6, 150 um on M7), and the next, ``tree_clk_core_l7_127``
at the classifier's memories, 144.5 um, against a median of 36.9 um for the
152 tree nets. Nets that clock no register route on the trunk layers M6 and
M7 only (flow/route.tcl), and between the row-buffer macros and the
candidate queue (x = 145 to 193 um, y = 88 to 128 um) the routed signal
wires take 42 to 56% of M6's track length in every 4 um band, which with the
power straps and the global router's adjustment leaves the horizontal layer
of the trunk little room there, so the router takes the net up and down M7.
The placement estimate, a Steiner tree, does not see the detour.

Trial T3 routed T1's tree stage database globally (3 threads, commit
6962be5's scripts) twice, once as the flow does and once with the tree's
non-leaf nets allowed on M4 to M7, and read the tree on the global routes
before any repair:

.. list-table:: T1's tree stage database, first global route
   :header-rows: 1

   * - non-leaf tree nets on
     - ``tree_clk_core_l7_72``
     - median tree net
     - core clock insertion, skew at SS
     - worst setup at SS
   * - M6 and M7 (the flow)
     - 212.6 um (58 M6, 150 M7)
     - 36.9 um
     - 321.0, 69.1 ps
     - -79.4 ps
   * - M4 to M7
     - 107.1 um (47 M4, 55 M5)
     - not read
     - 385.7, 67.8 ps
     - -57.6 ps

With M4 and M5 open, the global router moves the whole tree down to them
(the root net ``tree_clk_core_l0_0`` 104 um on M4), whose resistance is
higher, and the insertion rises by 65 ps although the detour is gone. The
change was dropped. A remedy has to act on the bottom nets alone (OpenROAD
sets one layer range for all clock nets) or on the signal wiring in that
strip; none was in the next whole run, and a whole run whose tree has such a
net can miss the 350 ps limit.

After the ECO, T1 had no setup or hold miss at SS and FF on its extracted
layout (round 2: nothing to repair), and its core clock read 350.4 ps of
insertion and 77.7 ps of skew.

Stage margins on T1
-------------------

``scripts/stage_margins.tcl`` on T1's final layout, with the margins of the
next whole run and T1's placement read again with the gates' lead:

.. list-table:: Most optimistic endpoint, ps (limit 20)
   :header-rows: 1

   * - stage
     - registers
     - gate enables
     - memory inputs
   * - synthesis
     - 100.7
     - -39.2
     - -25.0
   * - placement
     - 198.4
     - -57.5
     - 116.3
   * - clock tree
     - 48.7
     - -10.0
     - 182.6
   * - global route
     - 7.2
     - 11.9
     - 146.3

The gate enables are within the target at every stage. The registers miss at
synthesis and placement on ``u_classifier.lanes[19].u_lane.sum[6]_reg/D``
(routed slack 76.1 ps), whose path from ``u_classifier.carry_last_reg``
crosses the classifier through a chain of
repair buffers (``place*`` from placement, ``wire*`` from later repair), and the
memory inputs at the tree stage and global route on
``u_row_buffer.bank[1].u_sram.u_macro/wd_in[120]``. T1's fit is in
``runs/tables/margins_t1.tcl``.

What was not run
----------------

- T1 shares F11's global placement, so it shows the effect of the copies and
  not the spread of a new global placement.
- T2 was not routed.
- Neither trial was given to the sign-off command.
