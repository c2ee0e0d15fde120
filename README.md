# Banburyn-LVC

Banburyn-LVC is the laser video controller of one color station of a color
press. It receives screened image lines (2 bits per pixel, 15,360 pixels a
line) over a 16-bit, 50 MHz source-synchronous link, keeps them in a line store
of twelve 512x64 SRAM banks, and drives four laser beams with one pixel every
two core cycles each. Every beam follows its own sub-scan correction
(registration, skew, bow) and in-scan magnification (pitch), and a fixed-point
recursive least-squares estimator keeps the 32 coefficient sets (4 beams by 8
facets) up to date from four registration-mark sensors. The chip is flat on
IHP SG13G2 at 120 MHz: a pad ring of 78 pads, 13 SRAM macros and about 60,000
standard cells after synthesis.

![Final layout, run 12](runs/images/final_r12.png)

The design is **not signed off**. Run 12 is the first `make signoff` that went
from a clean checkout to a routed, filled and seal-ringed GDS and ran the full
sign-off and the own checks on it. Its verdict is SIGNOFF FAIL, with setup at
slow in func mode, the clock tree and the bench on the final netlist as the
main misses. The RTL is frozen at
commit `b953032`, and changed since only by commit `5a66076` (its comment
corrected in `cec2e0b`), which gives each beam engine a fifth word slot (run
25) and has not been through the flow.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slow corner with 5% OCV | slack >= 0 | **-3.490 ns** func (167 endpoints, TNS -115.2 ns, line writer to SRAM data inputs behind hold delay cells); shift and capture pass | runs/r12 (sign-off) |
| hold, every mode, slow and fast | slack >= 0 | pass in every mode and corner, output ports included | runs/r12 (sign-off) |
| skew, core domain and each shift group | <= 0.6 ns | **core 1.771 ns** slow, 1.437 typical, 1.254 fast; **G3 1.735 ns, G0 0.622 ns** slow; G1 and G2 pass | runs/r12 (own check) |
| core insertion delay | <= 3.5 ns | **4.928 ns at slow**, **3.534 typical** | runs/r12 (own check) |
| hold buffers | < 10% of cell area | 1.91% | runs/r12 (own check) |
| static IR drop, printing and shift, 1.25 x peak | <= 2% per rail | printing 0.781% VDD, 0.604% VSS; shift 0.744% VDD, 0.603% VSS | runs/r12 (own check) |
| shift stagger between group mean arrivals | 2.5 +/- 0.5 ns | 2.373 to 2.626 ns at every corner | runs/r12 (own check) |
| shift groups | <= 30% of flops each | G0 27.2%, G1 27.6%, G2 22.4%, G3 22.7% | runs/r12 (own check) |
| clock slew | <= 150 ps (sign-off limit) | **327 ps** at typical on 27 bank 9 register clock pins | runs/r12 (sign-off) |
| DRC | clean | **5 markers**: M3Fil.c 4 (fill beside Metal3), TM2.bR 1 (grid near the north core edge); density passes | runs/r12 (sign-off) |
| LVS | clean | pass (22 items) | runs/r12 (sign-off) |
| MBIST and bench on the final netlist | pass | **fail**: 7 of 8 gate-level runs on the bench's exact launch-time check at the video pads; MBIST's own steps pass; spi passes | runs/r12 (sign-off) |
| power | reported | **not measured**: the workload run fails on the final netlist (same check); 93.5 mW on run 10 | runs/r12, runs/r10 (sign-off) |
| line time | <= 30,720 core cycles | 30,720 | runs/r12 (sign-off bench) |
| beam detect to first pixel | <= 12 core cycles | 7 (simulation, no pad delay) | runs/r12 (sign-off bench) |
| last mark to all 32 sets in effect | <= 30,000 core cycles | 1,817 | runs/r12 (sign-off bench) |
| coverage | 90% lines and branches | 99.3% lines, 98.2% branches (`make coverage` on commit `8e1558c`); the sign-off coverage check passes | runs/r03, runs/r12 |
| cells | 31,000 planned as placed | 65,195 synthesized (sign-off size check passes); 3,155,928 um2 of cells, 60% of the core, at the end | runs/r12 |

Figures marked sign-off come from the sign-off command; those marked own check
from `make own-checks` on the same final database with the finish stage's
extraction, run by `make signoff` beside the sign-off run.

## Since run 12

No full run has been made since run 12, so the table above is still its
result. These runs changed the flow, the bench and the checks, each on run 12's
database or at global route, and none of them is a sign-off of the design:

| item | run 12 | now | run |
|---|---|---|---|
| setup, func slow, after the ECO | -3.490 ns, 167 endpoints | -0.102 ns, 25 endpoints (bank 9 read paths, its SRAM clocked 1.31 ns late), sign-off `slack` on run 12's routed database with the new ECO | runs/r17 |
| slew and capacitance pins, slow | 166 and 49 | 31 and 6 (sign-off `electrical`, same run) | runs/r17 |
| core skew and insertion at global route, slow | 2.04 ns and 5.27 ns (run 11's tree) | 0.671 ns and 3.673 ns, register clock-pin slew 0.088 ns (estimated from global routes) | runs/r18 |
| core skew and insertion after detailed routing, own check | 1.771 ns and 4.928 ns slow, 1.437 ns and 3.534 ns typical | 0.704 ns and 3.425 ns slow, 0.522 ns and 2.321 ns typical (run 18's tree routed in detail outside the flow, before any ECO) | runs/r18 |
| func setup and hold after routing and the ECO, with run 18's tree | -3.490 ns setup at slow (sign-off) | setup +0.283 ns slow, hold +0.248 ns slow and +0.064 ns fast, on the flow's extraction with the sign-off's capacitance factors (not the sign-off) | runs/r18 |
| core setup at global route after repair and antennas, slow | -0.586 ns, TNS -8.94 ns | -0.214 ns, one endpoint; hold +0.155 ns slow, +0.082 ns fast | runs/r18 |
| gate-level bench on run 12's final netlist | 7 of 8 runs fail the old launch check | 32 of 32 pass with the interface's video window (outside the sign-off) | runs/r14 |
| DRC markers of run 12 | 5 | 0 in the kit's deck on the refilled layout and rebuilt grid (trial, not the sign-off) | runs/r16 |
| IR at 1.25 x peak, shift | 0.744% VDD, 0.603% VSS | 0.887% VDD, 0.734% VSS: the shift activity now toggles the clock trees | runs/r19 |
| hand-off checks on run 12's database | 27 of 36 pass: supplies as plain pins, no arcs from `core_clk` to `vid_clk`, `vid_lv` and `vid_data` | 45 of 45 pass: supplies as `pg_pin` groups, every output timed from `core_clk`, the video arcs within 0.05 ns of the netlist | runs/r19 |
| walk-done mutant | analysis only | killed at the engine outputs by a directed case of the miter (pitch 0.804, two bank refusals), still invisible at the pads | runs/r23 |
| missing pixel in `pixel_select` | unreachable by analysis (runs/r14) | reached by a directed case of engine 3 with every line complete: pixels 201 and 202 sent as 0 with the underrun flag, and the chip bench fails the same input at the pads | runs/r24 |
| word slots of each beam engine | 4, too few for a dip around a word step | 5 (67 flops per engine, 268 for the chip): every pixel sent in 7,848 engine runs and in the bench's `test=dip`; RTL only, no flow run | runs/r25 |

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
| `make signoff` | rebuilds everything, runs the full sign-off and, beside it, the project's own checks (`make own-checks`) |
| `make clock-picture` | draws the clock nets over the floorplan from the tree stage's database |
| `make handoff-check`, `make handoff-checks-fail` | reads every hand-off view back; shows each check failing on a damaged view |
| `make shift-group-report` | the shift-group timing report from the final database |
| `make check-bench-fail` | shows the bench's video window and reset checks failing on a patched bench |
| `make bd-latency`, `make bd-latency-fail` | the beam-detect to first-pixel bound at the pads from the final database at slow; shows it failing on bad inputs |
| `make mutant-proof`, `make mutant-bmc`, `make mutant-sim` | the walk-done miter: unbounded proof (times out), bounded check, and random, fixed and directed lines (fails on the survivor) |
| `make mutant-kill`, `make mutant-kill-fail` | the directed case that kills the walk-done survivor at the engine's `req`; shows the check failing on an equivalent copy |
| `make pick-valid-case`, `make pick-valid-case-fail` | the directed case that sent missing pixels from engine 3 as 0 with the underrun flag with four word slots; fails on the RTL since run 25, which loses no pixel, and is kept as the record of run 24 |
| `make missing-pixel-check`, `make missing-pixel-check-good` | the same lines judged against the specification: passes since run 25 (failed with four word slots); passes where the word step moves |
| `make pick-valid-sweep`, `make pick-valid-sweep-four` | dips, word steps, pitches, refusals and random lines on engine 3; every pixel must be sent with the underrun flag clear; the second runs it with four word slots and must see pixels lost |
| `make dip-bench-fail` | the chip bench's `test=dip` on a copy of the RTL with four word slots, which must fail, and `test=video` on the same build, which must pass |
| `make stage-free-bench-fail` | the same on a copy with the stage-free mutant on engine 3, whose long dip must fail |
| `make pick-valid-bmc` | bounded search from reset for a missing pixel (times out before the first line start); `PICK_BMC_TASK=unprepared` drops the ready rule and finds one at step 1, and `PICK_BMC_TASK=ready` finds a ready engine at step 56 |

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
| `doc/` | specification, interface and design review |
| `runs/` | the run table and a record of each run that decided something |

## Status

Closed: full RTL at size, frozen at commit `b953032`; the reference model and
an eight-run chip testbench that passes on the RTL (89 s of runs under the
sign-off command in run 12); coverage (in CI); mutants (30 of 30 and 19 of
20, runs/r03); constraints in three modes; scan stitching and a designed clock
tree; a flow that routes, repairs, fills and streams out the chip; the
project's own checks, each seen to fail on a bad input (`make
check-scripts-fail`); and one `make signoff` from a clean checkout to the end
(run 12). In that run LVS, equivalence, the RTL and crossing checks, routing
opens, parasitics, the constraints and hold in every mode pass.

Open, each with its figure in `signoff/pending`: setup at slow in func mode;
slew and capacitance on the SRAM data inputs and crossbar wires; the clock tree
(core and G3 skew, insertion delay, clock slew, capture-mode port skew); the
DRC markers; and the gate-level bench, power and IR, which the sign-off has not
run again since the bench was corrected. Runs 14 to 19 (above) moved each of
these on run 12's database or at global route, and the next `make signoff` from
a clean checkout measures them together.

Known weaknesses, listed and not closed:

- The one mutant survivor (engine 3's walk-done term) is killed by the engine
  miter, which sees one crossbar request move by a cycle, but the chip bench
  watches the pads, where by analysis it cannot show, so the sign-off's mutant run can be
  expected to list it again (runs/r23). Run 25's mutant run listed it as the
  only survivor, 19 of 20 in the control draw (runs/r25).
- The branch of `pixel_select` that sends a missing pixel as 0 with underrun
  was reached by an input that the specification allows (runs/r24): a dip of a
  beam's position below a whole line for two or three pixels with a word step
  inside it needs five words in three pixels, and the engine had four word
  slots. The RTL is fixed at commit `5a66076` with a fifth slot (runs/r25), and
  the bench's `test=dip` prints that input and a longer dip with two word
  steps on all four beams. The change is not yet through the flow, so its
  timing at slow and its placed area are not measured, and the sign-off's
  coverage still lists the branch as missed, because no allowed input now
  reaches it.
- A datapath reset clears the video registers asynchronously. At slow the clear
  reaches the pads 11.1 to 13.0 ns after its `core_clk` edge, so a reset issued
  in the middle of a `vid_clk` cycle can change the outputs inside the 7.5 ns
  window before the next rising `vid_clk` edge (static timing on run 12, runs/r14).
  Simulation cannot show it, and the interface does not yet state it.
- `FLAGS.underrun` is set when the next line is prepared, about 250 cycles
  before its `bd`, which the interface does not state (runs/r14).
- Each arc of the hand-off Liberty views holds the latest arrival alone,
  without derates, as `write_timing_model` writes it. Through the views the
  video outputs show 0.02 to 0.05 ns more slack than the netlist without
  derates on run 12's database, and the views launch them at every rising
  `core_clk` edge, so an integrator needs a multicycle to `vid_clk`
  (runs/r19). Only OpenSTA has read the views.
  The integration notes (section Hand-off views) give the constraints to use.
- The bench's runs take 81 to 147 s under the sign-off command, over the 40 s
  guide (131 and 147 s in run 25, of which 10 to 11 s is `test=dip`).

The sign-off routing check's top_layer item counts the nets between each bond
pad and its I/O cell, whose pins lie on TopMetal2 in the kit's pad cells, and
signoff 1.6d still does. It stands in `signoff/pending` as a fault of the check
('tool:'), and the own check `signal-layers` (every routed signal wire on
Metal1 to Metal5) stands in for it. This is a single flat level, so flat
timing across a hierarchy does not apply.
