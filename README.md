# Foehn-ROI

Foehn-ROI is the cascaded region-of-interest detector of a surveillance camera
SoC. It takes 1080p60 luma from the ISP as valid/ready beats of four pixels,
scores every tile of a quarter-resolution copy with a 16-lane INT8 proposal
network, queues the tiles that pass, and evaluates the 16x16 half-resolution
patch of each with a 32-lane INT8 classifier. Detections leave as 64-bit
valid/ready records, and weights and thresholds load through a
request/acknowledge register port. It is one flat block on ASAP7 with 14 SRAM
macros, built with our own Yosys and OpenROAD Tcl flow at 943 ps in the core
clock.

![routed floorplan: macros, placed cells, the clock trunk in yellow, pins](runs/final.png)

**The sign-off command gives SIGNOFF PASS on release 1.3 and on ECO 1,
which is release 1.4, and the block is not signed off on one own target.**
Run F14, the whole flow of commit 4b5168b from an empty build folder
(runs/f14_release14.rst), rebuilt release 1.3 (SIGNOFF PASS with 28 checks
passed and the sign-off figures of run F12) and built ECO 1, the
`DETECTION_STALLS` register, on its final database. The ECO's sign-off ended
SIGNOFF PASS with 30 checks passed, and its release run SIGNOFF PASS with
31 checks passed (record 18 of 18 figures); its layout is release 1.4. Every own
check that each layout takes passes but the global-route wire-delay correlation
(23.5% of nets within 10% against 90%, best 35.7% on F1 after three
attempts; 10.0% on the nets that the ECO routed globally), which stays in
signoff/pending, because coupling to neighbouring wires, which a global
route cannot see, is most of the extracted capacitance. The stage margins
meet their target on F12 and F14. The routed layout with its wires is in
runs/final_routing.png, and the ECO's new cells over the placed layout in
runs/eco1_final.png.

## Targets and results

This table is release 1.3's. Its figures come from run F12 and its sign-off,
recorded in runs/signoff.csv, unless another run is named. F12 is commit
6962be5. Run F14 (commit 4b5168b) rebuilt the same layout, and its sign-off
gave the same recorded figures. ECO 1's targets and figures (release 1.4,
F14) are in the ECO's section below. The runs are recorded in
runs/runs.rst.

| target | limit | measured | run |
|---|---|---|---|
| cycles per candidate (`bench_candidate_cycles`) | at most 2,617 | 1,702 | F12 sign-off, bench |
| testbench, 12 runs | all pass | 17 of 17 items | F12 sign-off, bench |
| record latency at the detection port | 1,741 + tx to 1,741 + tx + 8 core cycles (Foehn-ROI interface, Record latency) | 6 of 6 records at 1,741 + tx, at `FRAME_BEATS` 480 and 64 | F12 sign-off, bench (`positions`) |
| testbench on the synthesized and final netlists | all pass | 24 of 24 items | F12 sign-off, gatesim |
| line and branch coverage | 90% | 99.75% and 98.8% | F12 sign-off, coverage |
| mutants caught | 85% of all, 70% in control | 93.3% and 95.0% | F12 sign-off, mutants |
| logic cells | about 50,000 (ceiling 100,000) | 68,019 | F12 sign-off, size |
| final netlist against the RTL | proved | proved, no point left | F12 sign-off, rtl |
| core clock 943 ps, setup at SS | WNS >= 0 | +28.5 ps (42 of 42 slack items pass) | F12 sign-off, slack |
| hold at FF and TT | >= 0 | +6.0 ps at FF, +19.5 ps at TT | F12 sign-off, slack |
| slew and capacitance | Liberty and SDC limits | pass (13 of 13 items), worst slew 285.8 ps against 320 at SS | F12 sign-off, electrical |
| clock-pin slew at TT | at most 60 ps | 52.0 ps (22 of 22 items pass) | F12 sign-off, clocks |
| core insertion delay | at most 350 ps | 320.8 ps at SS, 254.9 at TT, 221.5 at FF | F12, scripts/check_clock.tcl |
| core skew | at most 80 ps | 43.4 ps at SS, 43.8 at TT, 47.9 at FF | F12, scripts/check_clock.tcl |
| 3:2 outline, starting utilization | 275.4 x 183.6 um, 53% | 275.4 x 183.6 um, 53.64% | F12 floorplan |
| SLVT share | at most 35% | 0.47% (420 of 90,312 instances) | F12, drive swap stage |
| static IR drop per rail | at most 3% | 2.22% at worst (VSS) | F12 sign-off, ir |
| DRC | clean | clean on the 107 of 532 windows drawn, 258 rules | F12 sign-off, drc |
| routing | no marker | none (6 of 6 items pass; F3: 26, F4: 4, F6, F7, F9 and F10: 1) | F12 sign-off, routing |
| equivalence, LVS, grid, placement, macros, crossings, power, corners, parasitics, SDC, structure | pass | pass | F12 sign-off |
| global-route vs extracted wire delay | 90% of nets over 50 um within 10% | missed: 23.5% (32.5% by latest load); best 35.7%, three attempts | F12 and F1, scripts/correlate_wires.tcl |
| stage margins | at most 20 ps optimistic | met: -45.1, -96.6, -18.9 and +3.8 ps at synthesis, placement, clock tree and global route (the most optimistic endpoint of each; F11: 19.5, 38.2, 21.2, 21.2) | F12, scripts/stage_margins.tcl |
| scan shift, eight chains | pass | 8 of 8 on the routed netlist | F12 |
| four-state after reset | no unknown control output | none unknown | F12 |

The wire-delay target is missed after three attempts, and stays open with its
best figure: coupling to neighbouring wires is 59% of the extracted
capacitance, and even a factor fitted to each net alone brings only 70.1% of
the nets within 10%. The stage margins are met on F12 with a table that
carries trial T1's fit, so the stages read most endpoints well below their
routed slack (mean 449.5 ps below at synthesis and 234.1 ps at placement).
F12's own fit, which is smaller, is in runs/tables/margins_f12.tcl.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | add46dc | F5 (`make signoff SIGNOFF_ARGS=--record THREADS=10` on F4's stage outputs) | `signoff run signoff/foehn_roi.toml --release`: SIGNOFF FAIL, 28 checks passed (record 18 of 18 figures against runs/signoff.csv), routing failed on the four M6 spacing markers |
| 1.1 | 2998167 | F6 (`make signoff SIGNOFF_ARGS=--record THREADS=8` on F4's stage outputs to detailed routing) | `signoff run signoff/foehn_roi.toml --release -j 6`: SIGNOFF FAIL, 28 checks passed (record 18 of 18), routing failed on one M6 spacing marker |
| 1.2 | d8a1ce0 | F11 (`make signoff SIGNOFF_ARGS=--record THREADS=12`, the whole flow from an empty build folder) | `signoff run signoff/foehn_roi.toml --release -j 14`: SIGNOFF PASS, 29 checks passed (record 18 of 18 figures against runs/signoff.csv) |
| 1.3 | 6962be5 | F12 (`make signoff SIGNOFF_ARGS=--record THREADS=12`, the whole flow from an empty build folder) | `signoff run signoff/foehn_roi.toml --release -j 8`: SIGNOFF PASS, 29 checks passed (record 18 of 18 figures against runs/signoff.csv) |
| 1.4 | 4b5168b | ECO 1 of F14 (`make signoff SIGNOFF_ARGS=--record THREADS=12`, release 1.3's whole flow and then ECO 1 from an empty build folder) | `signoff run signoff/foehn_roi_eco1.toml --release -j 10`: SIGNOFF PASS, 31 checks passed (record 18 of 18 figures against runs/signoff.csv), after the recorded run's SIGNOFF PASS with 30 checks passed |

Release 1.4 is release 1.3 with ECO 1, the `DETECTION_STALLS` register,
added on its routed database; its own sign-off configuration is
signoff/foehn_roi_eco1.toml, and its views (`make views` on the ECO's flow
folder, `make views-tables RUN_NAME=F14-ECO1`) were read back by their tools
and passed. doc/integration.rst takes its figures from them and from the
ECO's sign-off. Release 1.3 is signed off by the command and passes every
own check but the wire-delay correlation above; the hand-off views of F12
(`make views`, `make views-tables RUN_NAME=F12`) were read back by their
tools and passed. Against 1.2, release 1.3 makes the clock-gate copies at placement, gives
the gates' clock pins their lead in the constraints before the tree, and
carries a stage-margin table that meets its target on a run it was not
fitted to. Release 1.2 was the first whose sign-off run passed.

## ECO 1 and release 1.4

ECO 1 adds `DETECTION_STALLS` at 0x018 (doc/interface.rst) to release 1.3 as
a patch in eco/ (`make eco1-source`, `make eco1-synth`) and a script on
release 1.3's final database (`make eco1`), with its own sign-off
configuration (signoff/foehn_roi_eco1.toml). The patched testbench passes 17
of 17 items, each of the five faults of the ECO's configuration fails it,
and coverage and mutants pass on the patched design. CI runs the patched
testbench.

Release 1.4 is ECO 1 of run F14 (runs/f14_release14.rst): `make signoff
SIGNOFF_ARGS=--record THREADS=12` on a clean checkout of commit 4b5168b with
an empty build folder, which rebuilt release 1.3 (the same sign-off figures
as F12) and then built the ECO on its final database.
The ECO's recorded sign-off gave SIGNOFF PASS with 30 checks passed, and
its release run (`signoff run signoff/foehn_roi_eco1.toml --release -j 10`
on the same build folder and checkout) SIGNOFF PASS with 31 checks passed,
its record matching all 18 figures.

The ECO's goals are set in signoff/foehn_roi_eco1.toml from the patch's
synthesized size (a 381-cell cone) before the ECO ran on release 1.3, with
their derivation there. Its other targets are the block's limits.

| ECO target | limit | F14 | run |
|---|---|---|---|
| cells added (`cells_added`) | at most 572 (1.5 x the 381-cell cone) | 496 (34 scan flops, 3 clock gates, 83 buffers, 51 inverters, 325 other gates) | F14 ECO sign-off, goals |
| nets rerouted (`nets_rerouted`) | at most 2,288 (4 for each cell allowed) | 1,142 (the ECO's own report counts otherwise: 496 new nets, and 611 start nets whose wires changed) | F14 ECO sign-off, goals |
| start cells moved, removed, resized | 0 | 0, 0, 0 | F14 ECO sign-off, goals and frozen |
| ports, pins, pin order, outline, placement | unchanged from release 1.3 | unchanged | F14 ECO sign-off, frozen |
| setup at SS, hold at FF and TT | >= 0 | +27.7 ps (`det_ready` to the stall pulse register), +6.0 ps at FF, +19.5 ps at TT | F14 ECO sign-off, slack |
| core insertion delay, every corner and mode | at most 350 ps | 320.8 ps at SS, 254.9 at TT, 221.5 at FF | F14 ECO, scripts/check_clock.tcl |
| core skew, every corner and mode | at most 80 ps | 43.4 ps at SS, 43.8 at TT, 47.9 at FF | F14 ECO, scripts/check_clock.tcl |
| clock-pin slew at TT | at most 60 ps | 52.0 ps (22 of 22 items pass) | F14 ECO sign-off, clocks |
| slew and capacitance | Liberty and SDC limits | pass, worst slew 292.4 ps against 320 at FF | F14 ECO sign-off, electrical |
| static IR drop per rail | at most 3% | 2.22% at worst (VSS), on 105.4 mW | F14 ECO sign-off, ir and power |
| scan shift through every chain | pass | 8 of 8, chain 2 changed (2,294 flops) | F14 ECO, scripts/scan_shift.py |
| four-state after reset, patched RTL | no unknown control output | none unknown | F14 ECO |
| wire-delay correlation on the nets the ECO routed globally | 90% within 10% | missed: 10.0% of 20 nets over 50 um (45.0% by latest load) | F14 ECO, scripts/correlate_wires.tcl |

- `make signoff` builds the ECO as soon as the release's final database
  exists, beside the release's sign-off (4 jobs, `SIGNOFF_JOBS`) and own
  checks (4 threads, `CHECK_THREADS`), and then runs its configuration and
  its own checks: the clock check on its layout, the scan
  shift through its chains, four-state on the patched RTL, and the wire-delay
  correlation on the nets that the ECO routes globally (`make
  eco1-correlate`). The stage margins do not apply to the ECO, since no
  stage before routing runs again, and they were not read on it.
- The ECO leaves the old read-data gates in place, unloaded
  (build/eco1/flow/dead_cells.txt, 251 cells on F14), so that its frozen
  table keeps the placement with no exception naming one run's cells. Its
  repair rounds hold every start cell but the loads of the nets that they
  buffer, and hold those loads too around repair_timing.
- The new gates follow the tree builder's rules: the 17 flops of the
  count's low half take two gate copies (9 and 8 registers) and the high half
  one (16), each on a bottom tree net that feeds the leaf drivers, with its
  test enable on `scan_en`; the stall pulse register hangs on a leaf buffer.
- The wire-delay correlation on the ECO's nets misses as the block's does,
  and is part of the correlation row in signoff/pending.
- The ECO's hand-off views (`make views` and `make views-tables
  RUN_NAME=F14-ECO1` on its flow folder) were read back by their tools and
  passed; doc/integration.rst takes its figures from them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| models/ | behavioural models of the two kit macros that ship none (fakeram7_64x256, fakeram7_64x28) |
| tb/ | top-level testbench and reference model, written from the specification |
| formal/ | SBY proofs that the mutants no run can catch leave the ports unchanged |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | technology setup (flow/tech), one Tcl script per stage, back.mk |
| scripts/ | own checks: floorplan and scan targets, clock insertion and skew, queue model |
| signoff/ | sign-off configuration, locked limits, open items (pending) |
| doc/ | plan (the specification), interface, integration notes, technology notes, design review |
| runs/ | runs table and run records |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
this block: only its SIGNOFF PASS counts. It also needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. No kit file is copied into the
repository; `make tech` writes run-time copies into build/.

## Use

    bash .ci/run            # the test command: function checks, four-state, mutant proofs, flow through global placement, scan shift
    make place              # technology setup, synthesis, floorplan, power grid, placement
    make signoff            # the whole flow, ECO 1, synthesis timing, both sign-off runs and the own checks (5 h 49 min at 12 threads on F14)
    make views              # hand-off views from the final database, each read back by its tool

CI runs the flow through global placement, legalized without repair and
placed without timing weights (`make ci-place`), and the floorplan check,
`signoff run --early` and the scan shift on that database, with the ECO's
patched testbench beside the function checks. A dry run of .ci/run at commit
5ad7db2, on a fresh clone with an empty HOME and on an otherwise idle
machine, passed in 676 s (11 min 16 s). Its parts, some of which run side by side,
printed ci-flow 167 s, ci-signoff (the function checks) 601 s,
ci-eco1-bench 89 s, four-state 39 s and formal 73 s. An earlier dry run at fbf2cb8,
on a machine that also ran a trial flow, took 1,572 s.

Stages key on the content of their inputs, save a database in build/flow, and
restart from the stage that changed. THREADS pins the thread count (default 8).
FINISH_FROM=route fills and streams the routed database and leaves the ECO
stage out; FINISH_FROM=eco leaves out the drive swap that follows the ECO.

## Own checks

Each of these has been seen to fail on a bad input. `make signoff` runs the
ones marked with a star after the GDS, beside the sign-off command.

- scripts/check_floorplan.tcl (*) holds the placed design and the flow's settings to
  the floorplan and scan targets (3:2 outline and 53% starting utilization,
  keep-outs, pin sides, macro orientation, chains, routing layers, placed
  density of the classifier array).
- scripts/check_clock.tcl (*) reads insertion delay, skew and the SLVT share
  at every corner and mode on the final layout with its extracted parasitics.
- scripts/four_state.py (*) simulates the elaborated RTL in Icarus from an
  all-unknown start and fails if a control output, a clock-gate enable or an
  enabled memory control is unknown after reset.
- scripts/scan_shift.py (*) shifts a pattern through each of the eight scan
  chains of a netlist (the routed one at sign-off, the globally placed one
  in CI).
- scripts/correlate_wires.tcl (*) compares the global-route wire delay with the
  OpenRCX extraction on nets over 50 um and fits per-layer R and C factors.
  With CORRELATION_NETS it compares only the nets of a list: `make
  eco1-correlate` gives it the nets that ECO 1 routed globally, against the
  ECO's extraction (a list file that is missing or names no net fails it).
  scripts/correlation_study.py splits the difference into its terms and tries
  coupling from global-route congestion.
- scripts/stage_margins.tcl (*) compares each stage's own report of setup
  slack, after its margin, with the routed, extracted slack on the 200 worst
  endpoints (doc/technology.rst, Stage margins).
- scripts/layer_rc_compare.tcl (make layer-rc) times the same 200 endpoints on
  the global-route database with the kit's layer RC table and with a fitted
  one, and gives each table's optimism against routed, extracted slack and the
  margin it would need, by endpoint class.
- formal/ (*, make formal) proves that mutants 5 (for the allowed FRAME_BEATS
  values), 26 and 104 of the sign-off draw, and mutants 2, 11, 26 and 111 of the
  draw with seed 2, leave the ports unchanged; each proof has tasks with a
  change that reaches the ports, which must fail.
- scripts/check_views.tcl (make views) reads every hand-off view back with
  the tool that consumes it.
- The flow stops on an unconstrained endpoint, an SDC warning (a constraint that
  matches nothing), an illegal macro, an unconnected supply or a marker left
  by the detailed router.

## RTL freeze

The RTL is frozen at commit ca4e0a8. After the freeze an RTL change needs a
reason from a report, a review or a failing test (Foehn-ROI plan, RTL freeze).
One such change has landed, at commit 81549ae: a frame abandoned in the cycle
that a pass starts on its row had that tile row scored, which the run frames
now shows.

## Known issues

See signoff/pending for every open item with its figure.

- The bench checks the record latency on six records at `FRAME_BEATS` 480
  and 64, where `FRAME_BEATS` / 8 is even, and holds them to 1,741 + tx, the
  low end of the range in the Foehn-ROI interface (Record latency). No run
  checks a width where `FRAME_BEATS` / 8 is odd, where the range is
  1,741 + tx + 4 to 1,741 + tx + 8, or the high end of either range.

- The detailed router, reading a routed database, takes a wire of the trunk
  rule narrower than the 0.16 um that is drawn, so an ECO's route and its
  check keep no wide-wire spacing to it. That left F6's M6 marker, F5's four
  and the M7 marker of F7, F9 and F10. The ECO now gives every trunk wire a
  patch of its drawn outline before it routes (runs/f11_release.rst), and on
  F10's routed database that ECO passed the routing check. In F12 and F14
  the block's ECO stage routed 10 hold buffers, and ECO 1 on F14 routed its
  new cells with the outlines in place, and both passed the routing check.
- The slew passes at global route repair to 35% below the limit, from F10's
  worst ratio of routed to global-route slew (1.45). A net whose ratio is
  higher would still end over the limit, and the ECO and the drive swap
  stage take such pins.
- repair_design judges a net by its driver's slew, so a long net from a weak
  driver can stay over the limit at a far load. The drive swap stage mends
  such pins without routing where a faster flavour of the driver is enough,
  and leaves a slew that the wire sets, as on F7's write-data nets.
- The stage margins meet their target on F12 because the table carries trial
  T1's fit on classifier and row-buffer paths that are not among F12's worst
  endpoints, so each stage reads most endpoints far below routed slack. F12's
  own fit is 255, 65, 25 and 25 ps for registers (runs/tables/margins_f12.tcl).
- A second draw of mutants (`signoff run ... --only mutants --seed 2`), which
  the sign-off does not judge, catches 24 of 30 against the bar of 26 (19 of
  20 in control). Of its 13 first survivors, 6 are now caught by new checks,
  4 are proved to leave the ports unchanged (formal/), and 4 cannot be caught
  for the reasons in the plan (Mutants that no run can catch).
- On trial run T1 the routed core clock reached 350.7 ps at SS, over the
  350 ps limit, where F11 reached 321.1 ps: a bottom tree net that fed three
  memory leaf buffers at the macros' pin edges took 71.9 ps against about
  35 ps for the others. Trial T2 gave those memory buffers a bottom buffer of
  their own, and the net still took 66.2 ps on its global routes, so that
  change was dropped. Read on T1's routed layout, the net
  (`tree_clk_core_l7_72`, its loads along the top edge of the row-buffer
  macros, 48 um across) has 196.5 um of wire, 132.9 um of it on M7, against
  a median of 33.2 um for the 128 bottom nets: nets that clock no register
  route on the trunk layers M6 and M7 only, and in the strip above the
  macros signal wires take 42 to 56% of M6's track length (up to 94% of single tracks), so the router
  detours the net up to 37 um away. A second net at the classifier's
  memories (`tree_clk_core_l7_127`, 142.7 um) is the same case. On F12 the
  tree met the limit (320.8 ps), and `tree_clk_core_l7_127` was again the
  longest bottom net on the global routes (145.5 um). Trial T3
  allowed the tree's non-leaf nets M4 to M7: the detour went (107.1 um), but
  the router moved the whole tree down to M4 and M5 and the insertion on the
  first global routes rose from 321.0 to 385.7 ps, so it was dropped
  (runs/t1_gate_copies.rst). A whole run whose tree has such a net can miss
  the insertion limit.
- The readings make each stage pessimistic on most endpoints: on F11 the
  mean endpoint of synthesis reads 239.5 ps below routed slack after its
  margin.
