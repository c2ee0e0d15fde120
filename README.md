# Banburyn-LVC

Banburyn-LVC is the laser video controller of one color station of a color
press. It receives screened image lines (2 bits per pixel, 15,360 pixels a
line) over a 16-bit, 50 MHz source-synchronous link, keeps them in a line store
of twelve 512x64 SRAM banks, and drives four laser beams with one pixel every
two core cycles each. Every beam follows its own sub-scan correction
(registration, skew, bow) and in-scan magnification (pitch), and a fixed-point
recursive least-squares estimator keeps the 32 coefficient sets (4 beams by 8
facets) up to date from four registration-mark sensors. The chip is flat on
IHP SG13G2 at 120 MHz: a pad ring of 78 pads, 13 SRAM macros and about 79,000
standard cells at the end of the flow.

![Final layout, run 42](runs/images/final_r42.png)

Release 1.2 is run 42, one `make signoff` from a clean checkout of commit
`f4263ba` with an empty build folder (runs/r42). Its sign-off gives SIGNOFF
OPEN on one `tool:` row, the routing check's count of the bond-pad nets on
TopMetal2, so the design is **not signed off** by the command's verdict; every
other check of the sign-off passes, every own check of that run passes, and
every limit in the table below is met by it. The strict antenna check on the
GDS (`make antenna-strict`), added since, has not run on it, and its layout
is not known to meet the antenna ratio at the hardened blocks' pins. The flow
on main now places diodes at those pins and has not yet run from end to end
(Known weaknesses).

Release 1.2 holds three mends of the RTL of release 1.0 for faults found at
the chip's ports: an MBIST aborted by clearing `dp_hold` no longer leaves
background words in estimator set 0, `scan_en` does nothing while `test_mode`
is low, and the line writer never samples the link FIFO while a link reset
clears it. Its video outputs clear at their own `vid_clk` edge after a
datapath reset, so they never change inside the receiver's window (interface,
section Datapath reset at the video pads). That change was first built as an
ECO on the release 1.0.1 database (release 1.1), and `eco/` keeps those
scripts and patches outside the build; they run at commit `4584448` (`make
eco-signoff` there). Releases 1.0.1 and 1.1 were never made, and their flow
fixes and video output change are part of release 1.2. Release 1.0 is run 33
(commit `f1fe327`, runs/r33).

## Targets

Every figure is from run 42 (runs/r42), release 1.2, unless it names another run.

| target | limit | run 42 | source |
|---|---|---|---|
| setup, every mode, slow with 5% OCV | slack >= 0 | +0.200 ns func, +3.061 ns capture, +5.437 ns shift | sign-off |
| hold, every mode, slow, typical and fast | slack >= 0 | func +0.205 ns slow, +0.148 typical, +0.100 fast; shift +0.306 slow, +0.181 typical, +0.101 fast; capture +0.306 slow, +0.181 typical, +0.100 fast | sign-off |
| core skew | <= 0.6 ns | 0.352 ns slow, 0.265 typical, 0.228 fast | own check |
| skew within each shift group | <= 0.6 ns | at slow G0 0.313, G1 0.250, G2 0.192, G3 0.351 ns | own check |
| core insertion delay | <= 3.5 ns | 3.287 ns slow, 2.202 typical | own check |
| clock slew, port skew, pulse widths | sign-off limits | pass (21 of 21 items) | sign-off |
| hold buffers | < 10% of cell area | 0.88%: 712 delay cells, 11,627 um2 (523 `holdN`, 132 `eco_hold_N`, 36 `sram_hold_N`, 14 `eco_test_hold_N`, 5 `eco_electrical_hold_N`, 2 `eco_close_hold_N`) | own check |
| static IR drop at 1.25 x peak, per rail | <= 2% | printing VDD 0.748%, VSS 0.722%; shift VDD 0.799%, VSS 0.872% | own check |
| shift stagger between group mean arrivals | 2.5 +/- 0.5 ns | 2.350 to 2.757 ns at codes 2, 9 and 15, which calibration reaches on this layout | own check |
| shift groups | <= 30% of flops each | 26.5, 28.2, 23.2, 22.1% | own check |
| slew and capacitance | sign-off limits | pass (28 of 28 items) | sign-off |
| DRC | clean | pass (3 of 3 items) with the kit's main decks, fill and grid rules; the kit's extra rules were not run (passed in runs 10, 26 and 33); the 1,034 `Pad.fR` markers inside the kit's pad cells are not counted | sign-off |
| die area | <= 9,380,000 um2 | 9,378,756 um2 (4,338 by 2,162 um) | sign-off |
| LVS | clean | pass (22 of 22 items) | sign-off |
| bench and MBIST on the final netlist | pass | pass (24 of 24 items) | sign-off |
| power | reported | 104.48 mW at typical on the bench's workload, pads included; 79.27 mW printing and 68.09 mW shift for the core in the own IR check's window | sign-off, own check |
| line time | <= 30,720 core cycles | 30,720 | sign-off bench |
| beam detect to first pixel | <= 12 core cycles | 11 to the sampling edge of `vid_clk` at slow with pad delays and the bench's 7 (85.11 ns); 9 to the change of `vid_lv` (71.30 ns) | `make bd-latency`, integration notes |
| last mark to all 32 sets in effect | <= 30,000 core cycles | about 6,760 with all 32 sets measured (four sensors, eight facets); 1,817 in the bench's revolution, in which few sets carry a measurement | RTL at the ports; sign-off bench |
| coverage | 90% lines and branches | pass (3 of 3 items) | sign-off |
| mutants | sign-off bars | pass (2 of 2 items) with three survivors (below) | sign-off |
| hand-off views | read back | pass: every view read back, 45 items (`make handoff` beside the sign-off, on the same build) | `make handoff` |
| cells | 31,000 planned as placed | 78,686 standard cells (1.32 mm2) | flow |

The cell count is more than twice the plan's. Synthesis gives 67,077 cells in
run 42, and the tree, repair and ECO add the rest.

## Tools

You need the tools that the chip machine image provides: `signoff` (the
sign-off command, required: only its SIGNOFF PASS signs the design off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make check` | the test command, in three lanes side by side: the model self-test, the strict antenna check's failing and passing cases, the flow through placement, `signoff run --early` on the placed database, the floorplan check and its failing case; `signoff run --only lock,design,bench` and coverage; and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, macros, scan replacement, power grid, placement (`build/flow/results/`) |
| `make final` | every flow stage to the filled, seal-ringed GDS (`build/flow/results/final.gds`) |
| `make handoff` | the hand-off views in `build/flow/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | rebuilds everything, runs the full sign-off and, beside it, the project's own checks (`make own-checks`) and `make antenna-strict`, then `make lvs-shorts` on the sign-off's report and `make clear-paths` |
| `make antenna-strict`, `make antenna-strict-fail` | the antenna ratios on the final GDS with the SRAMs' and pad cells' own metal and gates, by a copy of the kit's antenna deck made at run time in `build/` in which a diode or driver counts only from the layer that joins it; fails on any ratio above 220 (the limit is 200, and up to 220 may stand) and lists those between. The second draws one gate with a Metal1 plate (`tests/cases/antenna_cases.py`) and shows the check failing on it alone, with a diode joined only through Metal2 (which the kit's own deck passes) and on a missing GDS, and passing with the diode on Metal1 and at a ratio of 210 |
| `make clear-paths`, `make clear-paths-fail` | the paths from `dp_reset` and `dp_hold` to the video pads with the timer's preset and clear arcs, which must find none, and the clear term to the 20 video D pins, setup at slow and hold at fast; shows it failing on a copy with one video register off the clear term |
| `make lvs-shorts`, `make lvs-shorts-fail` | traces both nets of each short that the sign-off's LVS reports in the drawn layers of the final GDS, and passes only where they are apart and have cuts 0.22 um or closer, which the sign-off's extraction merges; shows it failing on an unexplained short, a drawn bridge, an unread list and a missing report |
| `make eco-gate-fail` | turns the delay cells in front of the bank inputs of the ECO stage's database into buffers and shows the stage's gate failing on the hold miss |
| `make floorplan-check-fail` | shows the floorplan check failing on a placed copy with one scan flop's SCE on the raw `scan_en` |
| `make clock-picture` | draws the clock nets over the floorplan from the tree stage's database |
| `make handoff-check`, `make handoff-checks-fail` | reads every hand-off view back; shows each check failing on a damaged view |
| `make shift-group-report` | the shift-group timing report from the final database |
| `make clear-bench` | the bench run `test=dp_clear` in the wrapper `tb/dp_clear_tb.sv` on `rtl/`, which must pass in all four phases, on copies of `rtl/` with the video output clear removed (`tests/cases/bad_video_clear_removed.patch`) or tied to 0 (`tests/cases/bad_video_clear_tied_off.patch`), and with the whole datapath clear term tied to 0 (`tests/cases/mutant_datapath_clear_off.patch`, the sign-off's surviving mutant of its `test_mode` term), which must fail in all four, and in the main bench alone, which must stop without the hold-off (about 20 minutes on two threads, nearly all of it in the five builds) |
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
from detailed routing on, and runs 33 and 35 parted there (runs 40 and 41 on
one machine and run 42 on another, each at 12 threads, did not: their routes
have the same 626,383 vias), so the ECO, the fill and the sign-off's figures can differ between two
clean runs of one commit. The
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

Closed: full RTL at size; the reference model and a twelve-run chip testbench
with wrapper benches for the video output clear and the link reset;
coverage and mutants; constraints in three modes; scan stitching and a
designed clock tree; a flow from synthesis to a filled, seal-ringed GDS;
hand-off views that are read back; the project's own checks, each seen to
fail on a bad input; and `make signoff` to the end (runs 22, 26, 33 and 42).
In run 42, release 1.2, every target of the specification that the sign-off
and the own checks measure is met.

Open, each with its figure in `signoff/pending`:

- Routing, `top_layer` (`tool:`): the item counts the nets between each bond
  pad and its I/O cell, whose pins lie on TopMetal2 in the kit's pad cells,
  and signoff 1.6d still does in run 42. The own check `signal-layers` (every
  routed signal wire on Metal1 to Metal5, 78,000 nets in run 42) stands in for
  it.
- LVS, `shorts` (`tool:`): the sign-off's extraction, with the kit's Magic
  input rules, joins two Via1 to Via4 cuts of different nets at the minimum
  spacing of 0.22 um into one contact. Run 26 had one such short between two
  nets that are apart in the drawn layers (runs/r26). Runs 29, 33 and 42 have
  none and pass, so nothing fails under the row, which stays because the fault
  is in the extraction. `make lvs-shorts`, run after the sign-off, traces any
  reported short in the drawn layers.

Known weaknesses, listed and not closed:

- Antennas at the hardened blocks' pins: the router's repair and the
  sign-off's antenna check read the SRAMs' and pad cells' LEF abstracts, so
  a net at a block pin can break the ratio in the GDS while both pass
  (specification, section Antennas). A clean rebuild of commit `7f8a660`
  (release 1.2's flow), not a run of `runs/`, measured 221 against 200 on
  Metal3 with the strict deck at the estimator SRAM's `A_BIST_ADDR[5]`, and
  release 1.2's layout has not been through `make antenna-strict`. The flow
  on main (since `4fb1d1b`) places a diode beside every block input and
  every gate that a block drives before global routing, but it has not run
  from end to end: run 44 reached a routed database (in two sessions, since
  its route stage stopped in the detailed router on the diodes' properties,
  which the flow no longer sets) whose strict check found no ratio above 220
  and no block pin above 200; its ECO, run by hand and stopped in its first
  closing round, missed func setup at slow by 0.477 ns on the extraction
  before the closing rounds (run 43: 3.411 ns), at the `A_BIST_DIN` pins of
  banks 3 and 7, with every other mode and corner passing.
  The route stage's repair leaves nets over the fanout limit of 8 where a
  pin's diode followed the pin to a new branch (92 in run 44), which the
  ECO's repair then splits into buffer chains; a second repair round for
  them, tried at global route, did not converge (92, then 84 violators;
  runs/r44). No layout with the diodes has reached the GDS stage or the
  sign-off.

- The sign-off's mutant run on release 1.2's RTL passes its bars with three
  survivors, the same in the sign-off of run 42 as in `make mutants` on commit
  `d9a6ce7`. Engine 3's walk-done term
  (`engine_prefetch.sv` line 151) is killed by the engine miter of `make
  mutant-kill`, but the chip bench watches the pads, where by analysis it
  cannot show (runs/r23). The datapath clear term's `test_mode` stuck at 0
  changes nothing that zero-delay RTL shows at the pads, because the reset
  clears the datapath at the same edge; `make clear-bench` kills it in the
  wrapper that holds the reset off. Bank 10's functional enable with its
  MBIST and clear terms stuck at 0 shows only when a bank access races the
  reset's untimed clear, which no RTL run shows, and no test kills it.
- The 0 arm of `pixel_select` (a missing pixel) is reached by no bench run
  since the fifth word slot, so coverage lists it as missed. The sweeps of run
  25 lose no pixel. The induction step of run 34 proves the missing-pixel
  property and 57 of its 58 invariants, every descriptor's timing bound among
  them, and only the bound for the next pixels stays undecided, so `make
  missing-pixel-proof` still fails. The induction form was never run on the
  four-slot copy, and the proof assumes the specification's word table rather
  than proving it from the position generator (runs/r27, runs/r30, runs/r34).
- The sign-off's bench cannot run `test=dp_clear` or `test=link_clear`,
  because holding off the datapath synchronizer's output and making the line
  writer's FIFO inputs random reach inside the design, which the sign-off's
  bench may not. They run in the wrappers `tb/dp_clear_tb.sv` (`make
  clear-bench` on RTL, own check `clear-bench-netlist` on the final netlist)
  and `tb/link_clear_tb.sv` (`make link-clear-bench`, RTL only). The second
  forces one net for all of the writer's flops, whereas a clear arriving
  within the cycle can give each flop its own value, and its failure before
  the mend depends on the random draw (a chance of about 1 in 128 that a new
  seed passes there). `test=dp_clear` holds the reset off to 5 ns after the
  next rising `vid_div` edge, longer than the reset tree does, accepts an
  output change up to 3 ns after a rising `vid_clk` edge, and covers neither
  the `test_mode` gating of the clear term nor a `dp_reset` during `dp_hold`.
- CI runs neither wrapper bench nor the before-mend targets, whose Verilator
  builds, one a case, take over 30 minutes in all; they ran by hand on the
  commits of runs/r40.
- `test=mbist_abort` aborts no earlier than 520 core cycles after the start,
  because two SPI frames' last edges are at least 498 cycles apart at the
  pads.
- `make clear-paths-fail` shows the clear-path report failing on a missing
  clear term pair. Its search for clear paths to the video pads was seen
  failing only in its ECO form, on release 1.0.1's layout (run 38). The
  report searches only from `dp_reset` and `dp_hold`, in func mode at slow
  and fast, and takes the 9.16 ns from the write edge without `vid_clk`'s own
  latency.
- Each arc of the hand-off Liberty views holds the latest arrival alone,
  without derates, as `write_timing_model` writes it, so a hold check with
  them at fast is optimistic, and their input setup arcs are 0.14 to 0.26 ns
  short of the sign-off's at slow (run 36's stand-in views). The views launch
  the video outputs at every rising `core_clk` edge, so an integrator needs a
  multicycle to `vid_clk` (integration notes, section Hand-off views). Only
  OpenSTA has read the views. The early views of the release 1.1 ECO
  (`make eco-handoff` at commit `4584448`) are not part of this build.
- The bench's twelve RTL runs take 117 s in all under the sign-off command in
  run 42 (the ten runs of release 1.0 took 104 s in run 33), over the 40 s
  guide.
- The shift constraints hold the stagger codes that calibration reached on
  earlier layouts (2, 9 and 15). The replica's timing includes its wires and
  clock arrivals, so a new layout can move the codes, and only the own check
  `shift-groups` catches that, beside the sign-off that timed shift mode with
  the held codes.
- The route stage's gate reads the slack of the repair at global route, before
  the antenna repair, whose new routes can detour a crossbar net (runs 31 and
  33, -2.397 ns; run 40, -0.194 ns); the ECO is relied on to repair such a net.
- The closing session sizes a setup miss's slow drivers by its own rule (output
  slew over 0.5 ns, next stronger size, four passes) rather than by the
  resizer, because the resizer crashed there; a miss that sizing cannot reach
  is left to the stage's gate.
- `signoff run --release` ran once, on run 33's build, and failed on the open
  routing row and on the record check, since the release commit's
  `runs/signoff.csv` still held run 26's figures. It has not run since.

This is a single flat level, so flat timing across a hierarchy does not apply.
