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

![routed layout](runs/final.png)

**The block is not signed off.** Run F10, the whole flow from an empty build
folder with the ECO stage (runs/f10_whole_signoff.rst), ended SIGNOFF OPEN
with 27 checks passed and none failed. Routing stays open on one M7 spacing marker between
the root nets of clk_isp and clk_reg, which the ECO routed again. It has had
three different attempts (26, 4 and 1 markers) and stays in signoff/pending
with its best figure, as does the own target for the global-route wire-delay
correlation. Every other own check passes, the stage margins among them.

## Targets and results

Figures come from run F10 and its sign-off, recorded in runs/signoff.csv,
unless another run is named. F10 built every stage; its flow inputs up to
detailed routing are those of commit 85ae639, and the drive swap stage,
finish, GDS, sign-off and own checks ran at commit f3421ee. F5 is release 1.0
and F6 release 1.1. The runs are recorded in runs/runs.rst.

| target | limit | measured | run |
|---|---|---|---|
| cycles per candidate (`bench_candidate_cycles`) | at most 2,617 | 1,702 | F10 sign-off, bench |
| testbench, 12 runs | all pass | 17 of 17 items | F10 sign-off, bench |
| testbench on the synthesized and final netlists | all pass | 24 of 24 items | F10 sign-off, gatesim |
| line and branch coverage | 90% | pass (3 of 3 items) | F10 sign-off, coverage |
| mutants caught | 85% of all, 70% in control | 93.3% and 90.0% | F10 sign-off, mutants |
| logic cells | about 50,000 (ceiling 100,000) | 68,033 | F4 synthesis |
| final netlist against the RTL | proved | proved, no point left | F10 sign-off, rtl |
| core clock 943 ps, setup at SS | WNS >= 0 | +38.9 ps (42 of 42 slack items pass) | F10 sign-off, slack |
| hold at FF and TT | >= 0 | +4.5 ps at FF, +15.3 ps at TT | F10 sign-off, slack |
| slew and capacitance | Liberty and SDC limits | pass (13 of 13 items), worst slew 312.9 ps against 320 at SS | F10 sign-off, electrical |
| clock-pin slew at TT | at most 60 ps | 51.0 ps (22 of 22 items pass) | F10 sign-off, clocks |
| core insertion delay | at most 350 ps | 307.9 ps at SS, 242.0 at TT, 204.9 at FF | F10, scripts/check_clock.tcl |
| core skew | at most 80 ps | 44.3 ps at SS, 37.2 at TT, 36.4 at FF | F10, scripts/check_clock.tcl |
| 3:2 outline, starting utilization | 275.4 x 183.6 um, 53% | 275.4 x 183.6 um, 53.64% | F4 floorplan |
| SLVT share | at most 35% | 1.47% (1,303 of 88,687 instances) | F10, drive swap stage |
| static IR drop per rail | at most 3% | 2.23% at worst (VSS) | F10 sign-off, ir |
| DRC | clean | clean on the 107 windows drawn | F10 sign-off, drc |
| routing | no marker | 1 M7 spacing marker between two root clock nets (F3: 26, F4: 4, F6: 1, F7 and F9: 1) | F10 sign-off, routing |
| equivalence, LVS, grid, placement, macros, crossings, power, corners, parasitics, SDC, structure | pass | pass | F10 sign-off |
| global-route vs extracted wire delay | 90% of nets over 50 um within 10% | 23.0% (32.3% by latest load); best 35.7%, three attempts | F10 and F1, scripts/correlate_wires.tcl |
| stage margins | at most 20 ps optimistic | met: -94.9, -48.9, -26.8 and 9.3 ps at synthesis, placement, clock tree and global route (the most optimistic endpoint of each) | F10, scripts/stage_margins.tcl |
| scan shift, eight chains | pass | 8 of 8 on the routed netlist | F10 |
| four-state after reset | no unknown control output | none unknown | F10 |

The wire-delay target is missed after three attempts, and stays open with its
best figure: coupling to neighbouring wires, which a global route cannot see,
is 59% of the extracted capacitance, and even a factor fitted to each net
alone brings only 70.1% of the nets within 10%.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | add46dc | F5 (`make signoff SIGNOFF_ARGS=--record THREADS=10` on F4's stage outputs) | `signoff run signoff/foehn_roi.toml --release`: SIGNOFF FAIL, 28 checks passed (record 18 of 18 figures against runs/signoff.csv), routing failed on the four M6 spacing markers |
| 1.1 | 2998167 | F6 (`make signoff SIGNOFF_ARGS=--record THREADS=8` on F4's stage outputs to detailed routing) | `signoff run signoff/foehn_roi.toml --release -j 6`: SIGNOFF FAIL, 28 checks passed (record 18 of 18), routing failed on one M6 spacing marker |

Neither release is signed off. The open items of 1.1 were the routing marker,
the wire-delay correlation and the stage margins in signoff/pending. The
hand-off views of F6 (`make views`, `make views-tables RUN_NAME=F6`) were read
back by their tools and passed, and doc/integration.rst takes its figures from
them. Release 1.1 changes the ECO (905ffa2) against 1.0, and has setup at
+8.5 ps where 1.0 has +2.2 ps. Later commits change CI's placement target
(aba9a29), the margin summary (d9c9c8d), the stage margins (f5903dd), the
slew passes at global route (fb7fe75, 9790745), the stage readings of the
margin check and the drive swap (f3421ee) and the documents. F10 is not a
release yet: no release run and no hand-off views have been made from it, so
doc/integration.rst and the views stay F6's.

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
    make signoff            # the whole flow and the sign-off run (hours)
    make views              # hand-off views from the final database, each read back by its tool

CI runs the flow through global placement, legalized without repair and
placed without timing weights (`make ci-place`), and the floorplan check,
`signoff run --early` and the scan shift on that database. A dry run of
.ci/run at commit 0df3f72, on a fresh clone with an empty HOME, took 969 s
(f5903dd: 1,840 s), beside a flow run at 12 threads: synthesis 259 s and
global placement 254 s of a 718 s flow to placement, with the function checks
(819 s) beside it, and the floorplan check, the early sign-off run and the
scan shift 251 s after it.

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
  scripts/correlation_study.py splits the difference into its terms and tries
  coupling from global-route congestion.
- scripts/stage_margins.tcl (*) compares each stage's own report of setup
  slack, after its margin, with the routed, extracted slack on the 200 worst
  endpoints (doc/technology.rst, Stage margins).
- formal/ (*, make formal) proves that mutants 5 (for the allowed FRAME_BEATS
  values), 26 and 104 of the sign-off draw leave the ports unchanged; each
  proof has tasks with a change that reaches the ports, which must fail.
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

- On F7, four write-data nets of row-buffer bank 3 ended over the slew limit
  (383 to 620 ps against 320), through wire buffers that the tree stage's
  repair_design had placed east of banks 4 and 5. The global-route stage now
  repeats repair_design after its timing repair while a miss is left
  (9790745), and on F9 and F10 two passes left none, the ECO left none, and
  electrical passed.
- The ECO routes trunk nets again beside the nets that it changes, and a
  trunk wire so routed beside another one left F6's M6 marker and the M7
  marker of F7, F9 and F10, which the detailed router does not report.
  Routing the trunk nets again added 8.7 ps to F6's insertion delay in its first round. On F4 and
  F6 the first round of the ECO stopped twice with DRT-1231 on a scan enable
  pin and routed on the third attempt (110 minutes at 8 threads), while F7's
  ECO routed each round at once (62 minutes at 12 threads).
- repair_design judges a net by its driver's slew, so a long net from a weak
  driver can stay over the limit at a far load. The drive swap stage mends
  such pins without routing where a faster flavour of the driver is enough,
  and leaves a slew that the wire sets, as on F7's write-data nets.
- The stage margins meet the target on F10 because each stage is now read
  with what it cannot see (the tree's planned 80 ps sink window before the
  tree, a wire load by load count at synthesis, global routes at the tree
  stage), and these readings make each stage pessimistic on most endpoints:
  synthesis reads 364.4 ps below routed slack, after its margin, on the
  mean endpoint. The table's values are still the F4 and F6 fits of the
  older reading, and fitting them again changes every stage's inputs, which
  needs another whole run (doc/technology.rst, Stage margins).
- Mutant 99 survives with neither a test nor a proof, since it only delays
  records by three or four cycles, which the specification does not bound.
