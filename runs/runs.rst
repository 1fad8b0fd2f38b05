Runs
====

Each row is one run of the flow that decided something. Setup is at SS with 5%
OCV and hold at FF. The figures are plain slack; the stage margins of
flow/tech/margins.tcl are what repair keeps above zero at each stage.
Synthesis rows use ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS clk_core (ps)
     - TNS clk_core (ns)
     - hold FF (ps)
     - overflow
     - DRC
     - area
   * - S1
     - 96b2060
     - synthesis
     - -223.5
     - -88.2
     - not timed
     - 
     - 
     - 63,972 logic cells, 8,050 um2 of cells
   * - P1
     - 96b2060
     - placement
     - -525.6
     - -329.8
     - -12.6
     - not routed
     - 
     - 56.97% utilization
   * - C1
     - 96b2060
     - clock tree
     - -196.9
     - -122.0
     - -5.7
     - 
     - 
     - 60% utilization
   * - S2
     - d8895ac
     - synthesis
     - +176.5
     - 0
     - not timed
     - 
     - 
     - 65,514 logic cells
   * - S3
     - d8895ac + part-select rewrite
     - synthesis
     - not timed
     - 
     - not timed
     - 
     - 
     - 65,313 logic cells, 13,626 flops
   * - P2
     - d8895ac + part-select rewrite
     - placement
     - -161.4
     - -8.2
     - -13.3
     - not routed
     - 
     - 55.90% utilization, 52.95% at the start
   * - P3
     - as P2, grid pitches narrowed, scan enables buffered
     - placement, global-route estimate
     - -152.3
     - -8.2
     - -13.2
     - 0
     - 
     - 55.9% utilization; estimated static drop 1.24% VDD, 1.36% VSS
   * - S4
     - ca4e0a8
     - synthesis
     - not timed
     - 
     - not timed
     - 
     - 
     - 66,256 logic cells, 13,831 flops
   * - P4
     - ca4e0a8
     - placement
     - -90.7
     - -0.55
     - -13.3
     - not routed
     - 
     - 56.03% utilization
   * - C2
     - ca4e0a8
     - clock tree
     - +37.6
     - 0
     - -5.5
     - 
     - 
     - insertion 321.1 ps, skew 36.4 ps at SS (estimate)
   * - G2
     - ca4e0a8
     - global route
     - +20.1
     - 0
     - +10.0
     - 0
     - 
     - SLVT 0.43% of instances; detailed routing stopped for the floorplan change
   * - P5
     - 9ea28ee
     - placement
     - -124.0
     - -6.3
     - -14.5
     - not routed
     - 
     - 56.06% utilization, 53.14% at the start
   * - C3
     - 9ea28ee
     - clock tree
     - +14.9
     - 0
     - +12.7
     - 
     - 
     - insertion 324.0 ps, skew 37.1 ps at SS (estimate)
   * - G3
     - 9ea28ee (flow 666f416)
     - global route
     - +20.1
     - 0
     - +11.0
     - 0
     - 
     - SLVT 0.65% of instances
   * - F1
     - 9ea28ee (flow 666f416)
     - detailed route, fill, GDS (no ECO)
     - -12.9 (extracted)
     - 
     - -5.3 (extracted)
     - 
     - 0 router markers
     - insertion 352.8 ps, skew 61.3 ps at SS; 616 slew misses
   * - E1
     - ca4e0a8 (flow 4183bb6 to 0a7cb6c)
     - ECO clock pass on F1's routed database
     - -33.5 (extracted)
     - 
     - -15.3 (extracted)
     - 
     - 0 router markers after three attempts
     - insertion 354.2 ps, skew 95.4 ps at SS; 700 slew misses
   * - F2
     - ca4e0a8 (flow 4813560, tree of d21087a)
     - global route (trial of the new tree)
     - +20.3
     - 0
     - +12.3
     - 0
     - 
     - tree estimate 302.8 ps insertion, 33.3 ps skew at SS; 60% utilization
   * - F3
     - ca4e0a8 (flow d21087a)
     - detailed route, ECO
     - -7.2 (extracted, before the ECO)
     - 
     - 0 below zero (extracted, before the ECO)
     - 0
     - 0 router markers
     - insertion 339.6 ps, skew 61.3 ps at SS; 68,002 logic cells
   * - F4
     - 81549ae (flow 3f7a5a1)
     - ECO, GDS, sign-off
     - +2.2 (extracted, after the ECO)
     - 0
     - +9.4 (extracted, after the ECO)
     - 0
     - 0 router markers
     - insertion 321.2 ps, skew 52.1 ps at SS after the ECO; 68,033 logic cells; sign-off FAIL on one slew miss and 4 M6 spacing markers
   * - F5
     - 81549ae (flow add46dc)
     - drive swap, GDS, sign-off (F4's stages to the ECO)
     - +2.2
     - 0
     - +9.4
     - 0
     - 
     - one flop swapped to SLVT; sign-off FAIL on routing alone (4 M6 spacing markers)
   * - F6
     - 81549ae (flow 2998167)
     - ECO, drive swap, GDS, sign-off (F4's stages to detailed route)
     - +8.5
     - 0
     - +9.4
     - 0
     - 1 spacing marker (sign-off routing)
     - insertion 322.2 ps, skew 53.1 ps at SS after the ECO; sign-off OPEN on routing alone (1 M6 spacing marker between two trunk nets)
   * - F7
     - 81549ae (flow f5903dd)
     - whole flow from a clean build folder, ECO, GDS, sign-off
     - +36.2
     - 0
     - +5.4
     - 0
     - 1 spacing marker (sign-off routing)
     - insertion 312.0 ps, skew 48.6 ps at SS after the ECO; class stage margins; sign-off FAIL on 4 slew pins (electrical), routing open on 1 M7 marker
   * - F8
     - 81549ae (flow fb7fe75)
     - global route, from F7's stage outputs to the clock tree
     - stopped
     - 
     - 
     - 
     - 
     - a second slew pass after timing repair left 2 of 35 slew misses (397 and 368 ps), and the stage stopped on them
   * - F9
     - 81549ae (flow 9790745, f3421ee from the drive swap on)
     - global route to sign-off, from F7's stage outputs to the clock tree
     - +38.9
     - 0
     - +4.5
     - 0
     - 1 spacing marker (sign-off routing)
     - two slew passes at global route (40, then 12 nets) left no miss, nor did the ECO; insertion 307.9 ps, skew 44.3 ps at SS; sign-off OPEN on routing alone (1 M7 marker, as F7); stage margins met with the new readings
   * - F10
     - 81549ae (flow 85ae639, f3421ee from the drive swap on)
     - whole flow from an empty build folder, ECO, GDS, sign-off
     - +38.9
     - 0
     - +4.5
     - 0
     - 1 spacing marker (sign-off routing)
     - every stage built in this run; insertion 307.9 ps, skew 44.3 ps at SS; electrical passes; sign-off OPEN on routing alone (1 M7 marker, as F7 and F9); stage margins met (-94.9, -48.9, -26.8, 9.3 ps)
   * - E3
     - 81549ae (flow e9f7997)
     - F10's routed database through the new ECO alone
     - 
     - 
     - 
     - 
     - none (sign-off routing, 6 of 6)
     - two rounds, 61 and 13 nets routed again, no trunk net, 427 outline patches; F10's 14 slew misses mended
   * - F11
     - 81549ae (flow d8a1ce0)
     - whole flow from an empty build folder, GDS, sign-off; release 1.2
     - +23.2
     - 0
     - +6.5
     - 0
     - none (sign-off routing, 6 of 6)
     - the ECO had nothing to repair; insertion 321.1 ps, skew 47.5 ps at SS; SIGNOFF PASS with 28 checks passed, and the release run SIGNOFF PASS with 29 (record 18 of 18); stage margins missed (19.5, 38.2, 21.2, 21.2 ps) and wire-delay correlation missed (24.3%)
   * - T1
     - 81549ae (flow 177d14e from F11's global placement)
     - final layout, ECO
     - +55.0 at global route; ECO: no miss
     - 0
     - +10.1 at global route; ECO: no miss
     - none
     - not judged
     - 57.22% after placement; insertion 350.4 ps, skew 77.7 ps at SS after the ECO
   * - T2
     - 81549ae (T1's placement, memory leaf buffers apart)
     - tree stage, first global route
     - -175.1 before repair
     - not repaired
     - +14.4 before repair
     - not read
     - 
     - insertion 320.5 ps, skew 71.7 ps on the global routes
   * - T3
     - 6962be5 (T1's tree stage database, tree nets on M4 to M7)
     - first global route
     - -57.6 before repair
     - not repaired
     - not read
     - 0
     - 
     - insertion 385.7 ps, skew 67.8 ps on the global routes (same reading of T1: 321.0, 69.1)
   * - F12
     - 81549ae (flow 6962be5)
     - whole flow from an empty build folder, GDS, sign-off; release 1.3
     - +28.5
     - 0
     - +6.0
     - 0
     - none (sign-off routing, 6 of 6)
     - gate copies at placement (953); the ECO added 10 hold buffers; insertion 320.8 ps, skew 43.4 ps at SS; SIGNOFF PASS with 28 checks passed; stage margins met (-45.1, -96.6, -18.9, +3.8 ps), wire-delay correlation missed (23.5%); ECO 1 stopped in its patch step (ODB-0373) (runs/f12_release.rst)
   * - E4
     - 81549ae (ECO 1 of dfc6236 on F12)
     - ECO 1 on release 1.3's final database, its sign-off and own checks (working run)
     - +29.8
     - 0
     - +6.0
     - 0
     - 
     - 494 cells added, 605 start nets rerouted; insertion 320.8 ps, skew 43.4 ps; SIGNOFF FAIL with 28 checks passed: frozen placement and the cells_moved and cells_resized goals failed on two start cells that repair_timing swapped and legalization moved, and record has no row for the ECO (runs/e4_eco1_on_f12.rst)
   * - F14
     - 81549ae (flow 4b5168b)
     - whole flow from an empty build folder, GDS, sign-off: release 1.3 rebuilt
     - +28.5
     - 0
     - +6.0
     - 0
     - none (sign-off routing, 6 of 6)
     - the same sign-off figures as F12; SIGNOFF PASS with 28 checks passed; stage margins met, wire-delay correlation missed (23.5%) (runs/f14_release14.rst)
   * - F14 ECO 1
     - 81549ae with eco/eco1.patch (flow 4b5168b)
     - ECO 1 on F14's final database, its sign-off, own checks and release run; release 1.4
     - +27.7
     - 0
     - +6.0
     - not reported by the incremental route
     - none (sign-off routing, 6 of 6)
     - 496 cells added, 1,142 nets rerouted, none moved, removed or resized; insertion 320.8 ps, skew 43.4 ps at SS; SIGNOFF PASS with 30 checks passed; release run SIGNOFF PASS with 31 checks passed (record 18 of 18); wire-delay correlation on the ECO's nets missed (10.0% of 20) (runs/f14_release14.rst)

G1 is the clock tree and global route of the P1 netlist (first RTL) with the
project's own tree (flow/cts.tcl): insertion and skew in the placement estimate
337.7/36.0 ps at SS, 258.9/30.6 at TT, 218.9/33.6 at FF; after repair at global
route WNS -236.0 ps, TNS -160.8 ns at SS, hold +10.5 ps at FF, no overflow
(M2 39%, M3 32%, M4 31%), SLVT 8.0% of instances, utilization 60%. It ran on
a stale netlist and is kept as the first test of the tree and routing set-up;
detailed routing was not started, since timing is far from met.

P3 narrowed the strap pitches after a drop estimate of 6.8% at 10.8 and
21.6 um, and releases scan_en and scan_mode during port buffering and design
repair, which had left the scan enable net unbuffered (195 ns slew on 11,000
pins). Its drop figures are estimates with default activity and no clock tree.

S4 to C3 are the netlist after the two RTL changes of commit ca4e0a8 (the
proposal queue head register and the split requantization). P4 had 16 failing
endpoints where P3 had 136. Detailed routing of the P3 netlist (run A, 8
threads) left one M4 spacing marker after 45 iterations, at the first read-data
pin of the upper activation memory, 48 nm from the lower one's obstruction; the
stacked memories now keep 2.16 um apart (P5 on). P5 placed the same netlist
worse than P4 (212 failing endpoints, mostly from candidate_ready through the
issue decision into the row buffer's write data), which repair at global route
is expected to recover as it did in G2 (-224.1 to +20.1 ps). The first repair
at global route of P5 stopped when legalization could not place two wire
buffers within 27 um (DPL-0036); it now allows 100 by 60 um.

F1 is the first routed layout of the frozen RTL. Detailed routing took 79
minutes at 8 threads and ended with no marker. The ECO stage then read 6 setup
endpoints below zero at SS (worst -12.9 ps), 2 hold endpoints at FF (worst
-5.3 ps) and 616 slew misses on the extracted layout, repaired them and
stopped in its detailed route with DRT-1231 (no access point on the scan
enable pin of u_classifier.lanes[11].u_lane.product_sum[13]_reg). The final
database was therefore filled and streamed from the routed one
(FINISH_FROM=route). On it scripts/check_clock.tcl read, in func mode,
352.8 ps insertion and 61.3 ps skew at SS (limit 350 and 80) and 277.0 and
54.6 ps at TT; the SLVT share is 0.65%. scripts/scan_shift.py passed all
eight chains of the routed netlist. A sign-off run of the logic, layout,
decks and timing groups on F1 passed size, equiv, placement, grid, antenna
(the kit has no antenna rules) and lvs (metal traced to the cell pins, since
the kit has no LVS deck), and left structure (29 constant det_data outputs
not listed) and crossings (646 crossings not listed) open. The layout picture
is runs/final.png.

Records of the runs that decided something are in this folder, one file each.

The whole sign-off of F1 (runs/f1_whole_signoff.rst) left rtl, drc, slack,
clocks and electrical open. E1 is the first clock pass of the two-pass ECO.
Its routes stopped twice with DRT-1231 on scan-enable pins of cells the ECO
never touched, and routed clean on the third attempt, each from the unrouted
database. The pass gave each quarter of the tree its own first-level buffer
and split 21 leaf drivers, but the port buffer's wire to the four new buffers
lost what the quarters gained, and the split leaves raised the skew, so these
fixes move into the tree builder.

F2 and F3 rebuild the clock tree in the tree stage and keep register names in
synthesis (runs/f3_clock_tree_rebuild.rst). F2 took the new tree to global
route as a trial. F3 is the whole flow of commit d21087a from a clean build
folder: its routed tree reads 339.6 ps insertion at SS, against 352.8 ps on
F1.

F4 is the whole flow of commit 3f7a5a1 from a clean build folder, with the
RTL fix of commit 81549ae. Global route now repairs the scan enable nets, and
the ECO runs two rounds (runs/f4_scan_enables_and_eco_rounds.rst). Its
sign-off failed only on one load pin at 323.8 ps against the 320 ps slew
limit. F5 adds the drive swap stage after the ECO and ran it, finish, GDS and
the sign-off on F4's stage outputs.

F6 is commit 2998167 on F4's stage outputs to detailed routing. Its ECO also
routes again the trunk nets that share an M6 or M7 guide box with a new net
(runs/f6_trunk_neighbours.rst). The sign-off run left one M6 spacing marker,
between two trunk nets that the ECO had routed again side by side, against
four on F4 and F5.

F7 is the whole flow of commit f5903dd from a clean build folder, with a
setup margin for each endpoint class at every stage
(runs/f7_class_margins.rst). The higher repair margins lifted setup to
+36.2 ps, and global route now meets its margin target, but the other stages
still miss it. Four write-data nets of bank 3 end over the slew limit, and
one M7 marker lies between two root clock nets that the ECO routed again.

F8 is commit fb7fe75 from F7's stage outputs to the clock tree, whose keys
matched. Its global-route stage repaired slews a second time after the
timing repair, which left 2 of F7's 35 misses, and stopped on them. F9 is commit 9790745 from the same
stage outputs. Its global-route stage repeats the slew pass, and two passes
left no miss.

F9 went on from its global route to sign-off, with the stage readings and
drive swap of commit f3421ee from the drive swap stage on. F10 is the whole
flow from an empty build folder (runs/f10_whole_signoff.rst). Both passed
every sign-off check but routing, which stays open on F7's M7 marker, and
both met the stage-margin target with the readings of
runs/f7_stage_estimates.rst.

E3 runs F10's routed database through the ECO of commit e9f7997, which gives
the trunk wires a patch of their drawn outline before it routes and routes no
trunk net again. F11 is the whole flow of commit d8a1ce0 from an empty build
folder, with that ECO, slew passes to 35% below the limit at global route,
the trunk rule on the core clock alone and the stage reports that the stage
margins are read from (runs/f11_release.rst). Its sign-off passes, and the
two own targets that it misses stay in signoff/pending.

T1 resumes F11 from its global placement with the clock-gate copies made at
placement, and runs to the final layout; T2 builds T1's tree again with each
bottom group's memory leaf buffers on a buffer of their own and stops at the
first global route (runs/t1_gate_copies.rst). T1's routed core clock read
350.4 ps of insertion after the ECO, over the limit. T3 routes T1's tree
stage database globally with the tree's non-leaf nets allowed on M4 to M7
instead of M6 and M7; it shortens the detoured bottom net and lengthens the
tree, and was dropped.

F14 is the whole flow of commit 4b5168b from an empty build folder, which
rebuilt release 1.3 with F12's sign-off figures and then built ECO 1 on its
final database as soon as its GDS existed (runs/f14_release14.rst). The
ECO's sign-off passes with no start cell moved, removed or resized, and its
layout is release 1.4.
