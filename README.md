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

![Final layout, run 33](runs/images/final_r33.png)

Run 33 is one `make signoff` from a clean checkout of commit `f1fe327`, in one
command, to a routed, filled and seal-ringed GDS with the full sign-off and the
project's own checks (runs/r33). **Run 33 is release 1.0, at commit
`f1fe327`.** Its sign-off gives SIGNOFF OPEN, so the design is **not signed
off** by the command's verdict: the one open item is the routing check's
count of the bond-pad nets on TopMetal2, a fault of the check (`tool:` row in
`signoff/pending`). Every other check of the sign-off passes, DRC with the
kit's extra rules and LVS included, and every own check passes, so every
limit in the table below is met (the cell count is a planning figure, more
than twice the plan's). `signoff run --release` on the same build gives SIGNOFF
FAIL, on that open row and on the figures of `runs/signoff.csv` that the
release commit still held from run 26 (runs/r33, section Release bars).

A clean rebuild of the release 1.0 commit (run 35) did not give run 33's
layout. It parted from run 33 in detailed routing, and its ECO stage ended with
func hold at -0.091 ns at slow at bank 8's `A_DIN[15]`, a path that the
electrical session had sped up after the last hold repair. Nothing stopped the
stage, and the fill script drew one Metal2 shape that the kit's deck marks as
under 1 um wide. Its sign-off failed on both (runs/r35). The flow now reads
hold again after every change of the ECO, closes the stage on its own
extraction with a hold margin of 0.10 ns, gates the stage so that a database
with any negative slack never reaches finish, and draws its gap fill as
spaced rectangles (runs/r36). These changes are release 1.0.1 once one `make
signoff` from a clean checkout of one commit passes with them. Run 37 found why
two clean runs of one commit part in detailed routing: the tree stage numbered
the SRAMs' leaf buffers in the order of the macros' database handles, which
differs from process to process, and it now takes them by name (commit
`c7ec4ae`, runs/r37). Runs 37 and 39 were each to be release 1.0.1. Run 37
shared the machine with other work and did not end inside its session. Run 39
(commit `efb74c5`) ended its ECO stage with every slack at or above its margin
(func hold +0.268 ns at slow and +0.101 ns at fast), but bank 10's `A_DOUT[9]`
at 66 fF against its 64 fF limit at slow, a pin that the routes after the
electrical session had put over it, and the stage's gate failed it, so nothing
reached finish (runs/r39). The closing session now repairs such pins too. On
run 39's database it buffered the pin and the gate passed, and after the finish
session the sign-off's slack, electrical and clocks checks passed (setup
+0.310 ns, hold +0.101 ns); the change has not been through a `make signoff`.
The sign-off's DRC with the kit's extra rules ran about two hours after every
other check in run 33. The release bar leaves those rules out on a design of
this size, and both levels' sign-off configurations now do too, so release
1.0.1 alone takes about 4 h 15 min by the stage times measured with the
machine to itself (specification, section Release runs). Release 1.0.1 is not
named yet.

Release 1.1 changes the video outputs after a datapath reset: they clear at
their own `vid_clk` edge instead of asynchronously, so they never change
inside the receiver's window. It is built as an ECO on the final database of
release 1.0.1 (`eco/`, specification section Release 1.1 ECO). The ECO stages
ran on run 36's database in run 38, where the gate, the frozen check and the
equivalence check pass and no clear path is left to the video pads; the
release run of both levels has not been made.

## Targets

Every figure is from run 33 (runs/r33) unless it names another run.

| target | limit | run 33 | source |
|---|---|---|---|
| setup, every mode, slow with 5% OCV | slack >= 0 | +0.189 ns func, +2.352 ns capture, +5.983 ns shift | sign-off |
| hold, every mode, slow, typical and fast | slack >= 0 | func +0.134 ns slow, +0.088 typical, +0.020 fast; shift and capture +0.278 slow, +0.170 typical, +0.082 fast | sign-off |
| core skew | <= 0.6 ns | 0.529 ns slow, 0.416 typical, 0.347 fast | own check |
| skew within each shift group | <= 0.6 ns | at slow G0 0.356, G1 0.270, G2 0.154, G3 0.477 ns | own check |
| core insertion delay | <= 3.5 ns | 3.380 ns slow, 2.272 typical | own check |
| clock slew, port skew, pulse widths | sign-off limits | pass (21 of 21 items) | sign-off |
| hold buffers | < 10% of cell area | 0.66% | own check |
| static IR drop at 1.25 x peak, per rail | <= 2% | printing VDD 0.754%, VSS 0.672%; shift VDD 0.712%, VSS 0.721% | own check |
| shift stagger between group mean arrivals | 2.5 +/- 0.5 ns | 2.358 to 2.806 ns at codes 2, 9 and 15, which calibration reaches on this layout | own check |
| shift groups | <= 30% of flops each | 26.5, 28.2, 23.2, 22.1% | own check |
| slew and capacitance | sign-off limits | pass (28 of 28 items) | sign-off |
| DRC | clean | pass, with the kit's extra rules (3 of 3 items); the 1,034 `Pad.fR` markers inside the kit's pad cells are not counted | sign-off |
| die area | <= 9,380,000 um2 | 9,378,756 um2 (4,338 by 2,162 um) | sign-off goals |
| LVS | clean | pass (22 of 22 items) | sign-off |
| bench and MBIST on the final netlist | pass | pass (20 of 20 items) | sign-off |
| power | reported | 103.57 mW at typical on the bench's workload, pads included; 76.31 mW printing and 68.82 mW shift for the core in the own IR check's window | sign-off, own check |
| line time | <= 30,720 core cycles | 30,720 | sign-off bench |
| beam detect to first pixel | <= 12 core cycles | 11 to the sampling edge of `vid_clk` at slow with pad delays and the bench's 7 (84.95 ns); 9 to the change of `vid_lv` (70.86 ns) | `make bd-latency`, integration notes |
| last mark to all 32 sets in effect | <= 30,000 core cycles | 4,383 to 7,976 with all 32 sets measured (four sensors, eight facets); 1,817 in the bench's revolution, in which few sets carry a measurement | RTL at the ports; sign-off bench |
| coverage | 90% lines and branches | pass (3 of 3 items) | sign-off |
| mutants | sign-off bars | pass (2 of 2 items); one control survivor, killed at the engine by `make mutant-kill` | sign-off, runs/r23 |
| hand-off views | read back | 45 of 45 items | `make handoff` |
| cells | 31,000 planned as placed | 78,837 standard cells (1.32 mm2) | flow |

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
| `make check` | the test command, in three lanes side by side: the model self-test, the flow through placement, `signoff run --early` on the placed database, the floorplan check and its failing case; `signoff run --only lock,design,bench`, coverage and `make clear-bench`; and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, macros, scan replacement, power grid, placement (`build/flow/results/`) |
| `make final` | every flow stage to the filled, seal-ringed GDS (`build/flow/results/final.gds`) |
| `make handoff` | the hand-off views in `build/flow/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | rebuilds everything, runs the full sign-off and, beside it, the project's own checks (`make own-checks`), then `make lvs-shorts` on the sign-off's report and `make clear-paths` |
| `make clear-paths` | the paths from `dp_reset` and `dp_hold` to the video pads with the timer's preset and clear arcs, which must find none, and the clear term to the 20 video D pins, setup at slow and hold at fast |
| `make lvs-shorts`, `make lvs-shorts-fail` | traces both nets of each short that the sign-off's LVS reports in the drawn layers of the final GDS, and passes only where they are apart and have cuts 0.22 um or closer, which the sign-off's extraction merges; shows it failing on an unexplained short, a drawn bridge, an unread list and a missing report |
| `make eco-gate-fail` | turns the delay cells in front of the bank inputs of the ECO stage's database into buffers and shows the stage's gate failing on the hold miss |
| `make floorplan-check-fail` | shows the floorplan check failing on a placed copy with one scan flop's SCE on the raw `scan_en` |
| `make clock-picture` | draws the clock nets over the floorplan from the tree stage's database |
| `make handoff-check`, `make handoff-checks-fail` | reads every hand-off view back; shows each check failing on a damaged view |
| `make shift-group-report` | the shift-group timing report from the final database |
| `make clear-bench` | the bench run `test=dp_clear` in the wrapper `tb/dp_clear_tb.sv` on `rtl/`, which must pass in all four phases, on copies of `rtl/` with the video output clear removed (`tests/cases/bad_video_clear_removed.patch`) or tied to 0 (`tests/cases/bad_video_clear_tied_off.patch`), which must fail in all four, and in the main bench alone, which must stop without the hold-off (about 15 minutes on two threads, nearly all of it in the four builds) |
| `make clear-bench-netlist` | the same wrapper run on the final netlist (`CLEAR_BENCH_NETLIST`, by default `build/flow/results/final.v`) with the cells' function taken from Liberty, which must pass; an own check, and it fails on a missing netlist |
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
| `make mend-bench`, `make mend-bench-fail` | the chip bench's `test=mbist_abort`, `test=scan_enable` and `test=video` on `rtl/`, where all must pass, and on the RTL before the mends of the MBIST abort, scan enable and link reset faults (`tests/cases/rtl_before_mends.patch`, equal to `72f33af^` with `eco/rtl.patch`), where the first two must fail and `test=video` must pass; `make mend-bench` also shows `test=link_clear` failing in the main bench without its wrapper |
| `make link-clear-bench`, `make link-clear-bench-fail` | `test=link_clear` in the wrapper `tb/link_clear_tb.sv`, which makes the line writer's FIFO inputs random while `link_reset` is 1; it must pass on `rtl/` and fail on the RTL before the mends |
| `make pick-valid-bmc` | bounded search from reset for a missing pixel (times out before the first line start); `PICK_BMC_TASK=unprepared` drops the ready rule and finds one at step 1, and `PICK_BMC_TASK=ready` finds a ready engine at step 56 |
| `make missing-pixel-proof`, `make missing-pixel-proof-fail` | unbounded proof that engine 3 sends no missing pixel under the specification's input rules, cut at the position generator's descriptors, as a base case and one induction step for each of its 59 assertions (about 30 minutes); the bound for the next pixels stays undecided, so it fails (runs/r34). The second shows the same assertion failing with four word slots on a pinned dip |

`ROUTE_GLOBAL_ONLY=1` stops the route stage after global routing and its
repair, with the tree and timing figures in its log, to judge a change there.

`build/` is where every result goes. Each flow stage saves a database and is
rerun only when the content of its inputs changes.

On one machine at one thread count the route stage repeats byte for byte, and
so does extraction (runs/r36). Two runs of one commit are not bound to repeat
from detailed routing on, and runs 33 and 35 parted there, so the ECO, the fill
and the sign-off's figures can differ between two clean runs of one commit. The
ECO stage therefore judges its own extraction, and its gate fails the stage on
any negative setup or hold slack in any mode at any corner (specification,
section Flow).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `banburyn` is the chip with its pads |
| `eco/` | the release 1.1 ECO of the video output change, kept outside the build now that the change is in the RTL: patches, cone comparison, ECO stages and their checks, which run at commit `4584448` (`make eco-signoff` there) |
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
(runs 22, 26 and 33). In run 33 every target of the specification that the
sign-off and the own checks measure is met. The clock tree, which missed its
skew in run 29, meets it with the zone cut (core 0.529 ns, G3 0.477 ns at
slow), and the ECO's test-mode hold session closes hold in shift and capture
(+0.082 ns at fast).

Open, each with its figure in `signoff/pending`:

- Release 1.0.1: the ECO stage's closing rounds and gate and the new gap fill
  have run on run 33's databases (runs/r36) and in run 39, one `make
  signoff ECO_LEVEL=0` from a clean checkout of `efb74c5`, whose gate failed
  on one SRAM output over its capacitance limit (runs/r39). On run 36 every check of the
  sign-off that had ended passed (slack 60 of 60, LVS 22 of 22). The
  sign-off's DRC of run 33's layout with the new fill found 34 Offgrid
  markers on Metal3 at the die's corner; the script now draws each rectangle
  in to the grid, and the sign-off's DRC of run 38's GDS with it found no such
  marker in any deck but the extra rules' longest, which had not ended
  (runs/r38). The release run is still to be made, now without the extra
  rules, as at a release.
- Release 1.1: the ECO stages ran by hand on run 36's database (runs/r38):
  the gate passes in every mode and corner, the frozen check passes with 45
  cells added and 2 removed, the equivalence check passes, and the clear-path
  report finds no clear path to the video pads (+5.301 ns setup and +0.175 ns
  hold on the clear term). The release must start from the release 1.0.1
  run's own database, and the two-level `make signoff` has not run. Of the ECO
  level's sign-off only frozen, goals, equiv and the source groups (lock,
  design, bench, coverage, mutants) have run, and its DRC on run 38's GDS,
  where every deck but the main one ended clean. Every own check passes on
  run 38's database. CI runs the ECO level's
  lock, design, bench and mutants on the patched copy (`make eco-bench-check`
  and `make eco-mutants`), in a lane of its own beside the release 1.0.1
  groups and the flow to placement (21 min 59 s on commit `e9e903b` with the
  machine to itself).
- Routing, `top_layer` (`tool:`): the item counts the nets between each bond
  pad and its I/O cell, whose pins lie on TopMetal2 in the kit's pad cells,
  and signoff 1.6d still does in run 33. The own check `signal-layers` (every
  routed signal wire on Metal1 to Metal5, 78,092 nets in run 33) stands in for
  it.
- LVS, `shorts` (`tool:`): the sign-off's extraction, with the kit's Magic
  input rules, joins two Via1 to Via4 cuts of different nets at the minimum
  spacing of 0.22 um into one contact. Run 26 had one such short between two
  nets that are apart in the drawn layers (runs/r26). Runs 29 and 33 have none
  and pass, so nothing fails under the row, which stays because the fault is
  in the extraction. `make lvs-shorts`, run after the sign-off, traces any
  reported short in the drawn layers and passes on run 33.

Known weaknesses, listed and not closed:

- The one control mutant survivor (engine 3's walk-done term) is killed by the
  engine miter, which sees one crossbar request move by a cycle, but the chip
  bench watches the pads, where by analysis it cannot show, so the sign-off's
  mutant run lists it again (runs/r23).
- The 0 arm of `pixel_select` (a missing pixel) is reached by no bench run
  since the fifth word slot, so coverage lists it as missed. The sweeps of run
  25 lose no pixel. The induction step of run 34 proves the missing-pixel
  property and 57 of its 58 invariants, every descriptor's timing bound among
  them, and only the bound for the next pixels stays undecided, so `make
  missing-pixel-proof` still fails. The induction form was never run on the
  four-slot copy, and the proof assumes the specification's word table rather
  than proving it from the position generator (runs/r27, runs/r30, runs/r34).
- In releases 1.0 and 1.0.1 a datapath reset clears the video registers
  asynchronously, so a reset in the middle of a `vid_clk` cycle can change the
  outputs inside the 7.5 ns window before the next rising `vid_clk` edge
  (runs/r14; 14.08 ns from the write edge to the pads at slow in run 38's
  report of run 36's layout). The interface states it in section Datapath
  reset at the video pads. Release 1.1 removes it and is not yet released.
- Each arc of the hand-off Liberty views holds the latest arrival alone,
  without derates, as `write_timing_model` writes it, and the views launch the
  video outputs at every rising `core_clk` edge, so an integrator needs a
  multicycle to `vid_clk` (integration notes, section Hand-off views). Only
  OpenSTA has read the views.
- The bench's RTL runs take 104 s in all under the sign-off command in run 33
  (111 s in run 29), over the 40 s guide.
- The shift constraints hold the stagger codes that calibration reached on
  runs 26, 29 and 33 (2, 9 and 15). The replica's timing includes its wires and
  clock arrivals, so a new layout can move the codes, and only the own check
  `shift-groups` catches that, beside the sign-off that timed shift mode with
  the held codes.
- Func hold at fast is +0.020 ns in run 33, at the video outputs against
  `vid_clk` (`vid_lv[3]`), a thin margin for a board whose traces differ from
  the 10 pF model. The ECO's closing rounds now put every endpoint at the
  0.10 ns hold margin where slow setup allows, and on run 33's ECO database
  they took func fast hold to +0.100 ns (runs/r36); no release has them yet.
- The sign-off's bench cannot run `test=dp_clear` of release 1.1, because
  holding off the datapath synchronizer's output reaches inside the design,
  which the sign-off's bench may not; a bench of its own as the sign-off's
  extra bench did not build in its mutant run, whose netlist has other names.
  So the run lives in the wrapper `tb/dp_clear_tb.sv` of the testbench patch,
  in `make eco-bench-fail` on RTL and in `make eco-bench-netlist` on the final
  netlists (it passes on run 38's ECO netlist and fails on run 36's), and the
  sign-off's mutant run on the patched RTL cannot kill a mutant of the clear
  term. The patch without the clear term, which is the mutant that ties it to
  0, is killed by `make eco-bench-fail`. In the phase where the write falls on
  a rising `vid_div` edge, the run holds the reset off to 5 ns after the next
  rising edge, longer than the reset tree does. It accepts an output change up
  to 3 ns after a rising `vid_clk` edge, and covers neither the `test_mode`
  gating of the clear term nor a `dp_reset` during `dp_hold`.
- The sign-off's bench cannot run `test=link_clear`, because making the line
  writer's FIFO inputs random reaches inside the design. It runs in the
  wrapper `tb/link_clear_tb.sv` on RTL alone (`make link-clear-bench`), and
  the wrapper forces one net for all of the writer's flops, whereas a clear
  arriving within the cycle can give each flop its own value.
- The sign-off's mutant run on the patched copy of release 1.1 (run 38)
  caught 30 of 30 mutants and 19 of 20 control mutants. The survivor is
  release 1.0's walk-done survivor (`engine_prefetch.sv` line 151, `!need_b`
  stuck at 0), which `make mutant-kill` kills at the engine and the chip bench
  cannot show (runs/r23).
- The clear-path report of release 1.1 searches only from `dp_reset` and
  `dp_hold`, in func mode at slow and fast, and takes the 9.16 ns from the
  write edge without `vid_clk`'s own latency.
- The release 1.1 ECO keeps the logic of 166 pins outside the change that the
  patched synthesis restructured, and relies on the equivalence check for
  them (it passed in run 38).
- The late Liberty views carry no derates, so their input setup arcs are 0.14
  to 0.26 ns short of the sign-off's at slow; the early views of release 1.1
  are 0.12 to 0.28 ns pessimistic on the video outputs. The views of releases
  1.0 and 1.0.1 timed the slow and fast corners with the typical extraction.
- The route stage's gate reads the slack of the repair at global route, before
  the antenna repair, whose new routes can detour a crossbar net by several
  nanoseconds (runs 31 and 33, -2.397 ns); the ECO is relied on to repair such
  a net, and did so in run 33.
- `signoff run --release` ran once, on run 33's build, and failed on the open
  routing row and on the record check, since the release commit's
  `runs/signoff.csv` still held run 26's figures (`excepted_endpoints` 13,675
  against 13,682). The renewed file is committed, and the release bars were
  not run again.

This is a single flat level, so flat timing across a hierarchy does not apply.
