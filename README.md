# Banburyn-LVC

Banburyn-LVC is the laser video controller of one color station of a color
press. It receives screened image lines (2 bits per pixel, 15,360 pixels a
line) over a 16-bit, 50 MHz source-synchronous link, keeps them in a line store
of twelve 512x64 SRAM banks, and drives four laser beams with one pixel every
two core cycles each. Every beam follows its own sub-scan correction
(registration, skew, bow) and in-scan magnification (pitch), and a fixed-point
recursive least-squares estimator keeps the 32 coefficient sets (4 beams by 8
facets) up to date from four registration-mark sensors. The chip is flat on
IHP SG13G2 at 120 MHz: a pad ring of 78 pads, 13 SRAM macros and about 76,000
standard cells at the end of the flow.

![Final layout, run 29](runs/images/final_r29.png)

The design is **not signed off**, and release 1.0 is not made. Run 29 is one
`make signoff` from a clean checkout of commit `51b364b`, in one command, to a
routed, filled and seal-ringed GDS with the full sign-off and the own checks.
It is the first full run with the die capped at run 12's outline, and the die
lies within its area goal (9,378,756 um2) and the electrical check passes. Its sign-off was still in DRC
when this was written, with slack failed and routing open and no verdict
yet (runs/r29). Two G3
regions of the clock tree ran down the corridors between the bank
columns, so core skew at slow is 0.616 ns and G3 skew in shift 0.700 ns,
both over 0.6 ns, and hold misses by up to 0.248 ns in shift and capture on
paths into the image link, whose tree arrives later in test mode. Setup
passes in every mode, and LVS, the bench on the final netlist (MBIST
included), IR drop and the electrical check pass.

Three fixes are on main and have not been through a full run. The tree
stage now cuts each group by zone before its regions, which on run 29's
placement takes the routed tree from 0.789 to 0.375 ns at global route (run
31). The route stage's gate reads the repair's slack before the antenna
repair (run 31). The ECO stage now repairs hold in shift and capture, which
took run 29's database from -0.248 ns to +0.044 ns in one pass (run 32).
The next `make signoff` from a clean checkout of main is the candidate for
release 1.0.

## Targets

Every figure is from run 29 (runs/r29) unless it names another run.

| target | limit | run 29 | source |
|---|---|---|---|
| setup, every mode, slow with 5% OCV | slack >= 0 | +0.132 ns func, +2.981 ns capture, +6.498 ns shift | sign-off |
| hold, every mode, slow, typical and fast | slack >= 0 | **fail** in shift and capture: -0.248 ns capture fast, -0.186 ns shift fast (21 to 36 endpoints at each corner, into the image link); func +0.005 ns at fast | sign-off |
| core skew | <= 0.6 ns | **fail**: 0.616 ns slow; 0.517 typical, 0.464 fast (0.375 ns at global route with the zone cut, run 31) | own check |
| skew within each shift group | <= 0.6 ns | **fail**: G3 0.700 ns at slow; G0 0.391, G1 0.357, G2 0.357 ns | own check |
| core insertion delay | <= 3.5 ns | 3.388 ns slow, 2.332 typical | own check |
| clock slew, port skew, pulse widths | sign-off limits | pass (21 of 21 items) | sign-off |
| hold buffers | < 10% of cell area | 0.69% (551 delay cells) | own check |
| static IR drop at 1.25 x peak, per rail | <= 2% | printing VDD 0.823%, VSS 0.699%; shift VDD 0.711%, VSS 0.719% | own check |
| shift stagger between group mean arrivals | 2.5 +/- 0.5 ns | 2.368 to 2.954 ns at codes 2, 9 and 15, which calibration reaches on this layout | own check |
| shift groups | <= 30% of flops each | 26.5, 28.2, 23.2, 22.1% | own check |
| slew and capacitance | sign-off limits | pass; the electrical session repaired 16 pins on the extracted wires | sign-off |
| DRC | clean | not finished: 8 of the check's 9 KLayout jobs ended with no counted marker, and the last was still running when this was written | sign-off |
| die area | <= 9,380,000 um2 | 9,378,756 um2 (4,338 by 2,162 um), within the goal; the sign-off's goals check had not run when this was written | sign-off goals |
| LVS | clean | pass (22 of 22 items); run 26's short, which the extraction made from two Via1 cuts at minimum spacing, did not recur (`tool:` row kept, `make lvs-shorts` stands in) | sign-off |
| bench and MBIST on the final netlist | pass | pass (20 of 20 items) | sign-off |
| power | reported | 75.1 mW printing and 68.4 mW shift in the own IR check's window (sign-off figure not yet written) | sign-off, own check |
| line time | <= 30,720 core cycles | 30,720 | sign-off bench |
| beam detect to first pixel | <= 12 core cycles | 11 to the sampling edge of `vid_clk` at slow with pad delays and the bench's 7 (84.62 ns); 9 to the change of `vid_lv` (70.53 ns) | `make bd-latency`, integration notes |
| last mark to all 32 sets in effect | <= 30,000 core cycles | 1,817 | sign-off bench |
| coverage | 90% lines and branches | pass (3 of 3 items) | sign-off |
| mutants | sign-off bars | pass (2 of 2 items); one control survivor, killed at the engine by `make mutant-kill` | sign-off, runs/r23 |
| hand-off views | read back | 45 of 45 items | `make handoff` |
| cells | 31,000 planned as placed | 78,439 standard cells (1.31 mm2) | flow |

The cell count is more than twice the plan's. Synthesis gave 67,272 cells in
run 26, and the tree, repair and ECO add the rest.

## Tools

You need the tools that the chip machine image provides: `signoff` (the
sign-off command, required: only its SIGNOFF PASS signs the design off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make check` | the test command: model self-test, `signoff run --only lock,design,bench`, mutants, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, macros, scan replacement, power grid, placement (`build/flow/results/`) |
| `make final` | every flow stage to the filled, seal-ringed GDS (`build/flow/results/final.gds`) |
| `make handoff` | the hand-off views in `build/flow/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | rebuilds everything, runs the full sign-off and, beside it, the project's own checks (`make own-checks`), then `make lvs-shorts` on the sign-off's report |
| `make lvs-shorts`, `make lvs-shorts-fail` | traces both nets of each short that the sign-off's LVS reports in the drawn layers of the final GDS, and passes only where they are apart and have cuts 0.22 um or closer, which the sign-off's extraction merges; shows it failing on an unexplained short, a drawn bridge, an unread list and a missing report |
| `make clock-picture` | draws the clock nets over the floorplan from the tree stage's database |
| `make handoff-check`, `make handoff-checks-fail` | reads every hand-off view back; shows each check failing on a damaged view |
| `make shift-group-report` | the shift-group timing report from the final database |
| `make check-bench-fail` | shows the bench's video window and reset checks failing on a patched bench |
| `make bd-latency`, `make bd-latency-fail` | the beam-detect to first-pixel bound at the pads from the final database at slow; shows it failing on bad inputs |
| `make pad-timing RUN=<n>`, `make pad-timing-fail` | the timing tables at the pads for the integration notes, written to `doc/pad_timing.rst` from run n's final database at slow and fast; shows the timing script and the table writer failing on bad inputs, from the figures of the last `make pad-timing` |
| `make mutant-proof`, `make mutant-bmc`, `make mutant-sim` | the walk-done miter: unbounded proof (times out), bounded check, and random, fixed and directed lines (fails on the survivor) |
| `make mutant-kill`, `make mutant-kill-fail` | the directed case that kills the walk-done survivor at the engine's `req`; shows the check failing on an equivalent copy |
| `make pick-valid-case`, `make pick-valid-case-fail` | the directed case that sent missing pixels from engine 3 as 0 with the underrun flag with four word slots; fails on the RTL since run 25, which loses no pixel, and is kept as the record of run 24 |
| `make missing-pixel-check`, `make missing-pixel-check-good` | the same lines judged against the specification: passes since run 25 (failed with four word slots); passes where the word step moves |
| `make pick-valid-sweep`, `make pick-valid-sweep-four` | dips, word steps, pitches, refusals and random lines on engine 3; every pixel must be sent with the underrun flag clear; the second runs it with four word slots and must see pixels lost |
| `make dip-bench-fail` | the chip bench's `test=dip` on a copy of the RTL with four word slots, which must fail, and `test=video` on the same build, which must pass |
| `make stage-free-bench-fail` | the same on a copy with the stage-free mutant on engine 3, whose long dip must fail |
| `make pick-valid-bmc` | bounded search from reset for a missing pixel (times out before the first line start); `PICK_BMC_TASK=unprepared` drops the ready rule and finds one at step 1, and `PICK_BMC_TASK=ready` finds a ready engine at step 56 |
| `make missing-pixel-proof`, `make missing-pixel-proof-fail` | unbounded proof that engine 3 sends no missing pixel under the specification's input rules, cut at the position generator's descriptors, as a base case and one induction step for each of its 26 assertions (about 42 minutes); 14 invariants stay undecided, so it fails (runs/r30). The second shows the same assertion failing with four word slots on a pinned dip |

`ROUTE_GLOBAL_ONLY=1` stops the route stage after global routing and its
repair, with the tree and timing figures in its log, to judge a change there.

`build/` is where every result goes. Each flow stage saves a database and is
rerun only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `banburyn` is the chip with its pads |
| `tb/` | the self-checking chip testbench and simulation models of the delay cells |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes with their generated pad timing tables, and design review |
| `runs/` | the run table and a record of each run that decided something |

## Status

Closed: full RTL at size; the reference model and a ten-run chip testbench;
coverage and mutants; constraints in three modes; scan stitching and a
designed clock tree; a flow from synthesis to a filled, seal-ringed GDS;
hand-off views that are read back; the project's own checks, each seen to
fail on a bad input; and `make signoff` from a clean checkout to the end
(runs 22 and 26; run 29's sign-off had not ended when this was written). In
run 29 the electrical check (third attempt, with the session on extracted
wires) and LVS pass, and the capped floorplan gives a die of 9,378,756 um2,
within the area goal.

Open, each with its figure in `signoff/pending`:

- Clock targets (own check): core skew 0.616 ns and G3 skew in shift 0.700 ns
  at slow in run 29, against 0.6 ns. Two G3 regions mixed registers that the
  placer strung through the corridors between the bank columns with those of
  the channel or the logic below. The tree stage now cuts each group by zone,
  which gives 0.375 ns at global route on run 29's placement (run 31), not yet
  through a full run.
- Slack, hold in shift and capture: up to -0.248 ns in run 29, at every
  corner, from G3 registers of the core clock into the image link, whose tree
  arrives later in test mode. The ECO repairs hold in func mode alone, where
  these paths are asynchronous or scan paths. The ECO stage now lists
  shift and capture hold and puts delay cells in front of the listed pins,
  which on run 29's database gave +0.044 ns in one pass and +0.082 ns in two
  (run 32); it has not been through a full run.
- Routing, `top_layer`: the item counts the nets between each bond pad and its
  I/O cell, whose pins lie on TopMetal2 in the kit's pad cells, and signoff
  1.6d still does in run 29. It stands as a fault of the check (`tool:`), and
  the own check `signal-layers` (every routed signal wire on Metal1 to Metal5)
  stands in for it.
- LVS, `shorts` (`tool:`): the sign-off's extraction, with the kit's Magic
  input rules, joins two Via1 to Via4 cuts of different nets at the minimum
  spacing of 0.22 um into one contact. Run 26 had one such short between two
  nets that are apart in the drawn layers (runs/r26); run 29 has none and
  passes. The own check `make lvs-shorts` traces each reported short in the
  drawn layers and stands in for the item when it fails.

Known weaknesses, listed and not closed:

- The one control mutant survivor (engine 3's walk-done term) is killed by the
  engine miter, which sees one crossbar request move by a cycle, but the chip
  bench watches the pads, where by analysis it cannot show, so the sign-off's
  mutant run lists it again (runs/r23).
- The 0 arm of `pixel_select` (a missing pixel) is reached by no bench run
  since the fifth word slot, so coverage lists it as missed. The sweeps of run
  25 lose no pixel. The induction step of run 30 proves the property and 11 of
  its 25 invariants, and 14 stay undecided; the induction form was never run on
  the four-slot copy, and the proof assumes the specification's word table
  rather than proving it from the position generator (runs/r27, runs/r30).
- A datapath reset clears the video registers asynchronously, so a reset in
  the middle of a `vid_clk` cycle can change the outputs inside the 7.5 ns
  window before the next rising `vid_clk` edge (runs/r14). The interface states
  it in section Datapath reset at the video pads. Simulation cannot show it.
- Each arc of the hand-off Liberty views holds the latest arrival alone,
  without derates, as `write_timing_model` writes it, and the views launch the
  video outputs at every rising `core_clk` edge, so an integrator needs a
  multicycle to `vid_clk` (integration notes, section Hand-off views). Only
  OpenSTA has read the views.
- The bench's RTL runs take 111 s in all under the sign-off command in run 29
  (94 s in run 26), over the 40 s guide.
- The shift constraints hold the stagger codes that calibration reached on
  runs 26 and 29 (2, 9 and 15). The replica's timing includes its wires and
  clock arrivals, so a new layout can move the codes, and only the own check
  `shift-groups` catches that, beside the sign-off that timed shift mode with
  the held codes.
- Func hold at fast is +0.005 ns in run 29, against +0.072 ns in run 26; the
  late G3 branches took most of the margin.
- The route stage's gate reads the slack of the repair at global route, before
  the antenna repair, whose new routes can detour a crossbar net by several
  nanoseconds (run 31); the ECO is relied on to repair such a net.
- `signoff run --release` has not been run on any build; its DRC alone takes
  about two hours, and runs 26 and 29 have open and failing checks.

This is a single flat level, so flat timing across a hierarchy does not apply.
