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

![Final layout, run 10](runs/images/final_r10.png)

The design is **not signed off**. The first full sign-off run on a final,
filled and seal-ringed GDS (run 10, on run 09's routed database) passed 18
checks and failed 12; the causes it found are fixed in the flow and the
configuration, but no `make signoff` from a clean checkout has finished yet
(see Status). The RTL is frozen at commit `b953032`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slow corner with 5% OCV | slack >= 0 | **-0.737 ns** func (77 endpoints, crossbar response registers behind a nand3_1 with 3.4 ns of slew); other modes and corners pass | runs/r10 (sign-off) |
| hold, every mode, slow and fast | slack >= 0 | **-0.0017 ns** output hold at vid_data[10], fast; register hold passes in every mode and corner | runs/r10 (sign-off) |
| skew, core domain and each shift group | <= 0.6 ns | **core 1.276 ns** slow, 1.008 typical, 0.872 fast; **G3 1.108 ns, G0 0.611 ns** slow; G1 and G2 under 0.35 ns | runs/r10 (own check) |
| core insertion delay | <= 3.5 ns | **4.376 ns at slow**, 3.056 typical, 2.292 fast | runs/r10 (own check) |
| hold buffers | < 10% of cell area | 1.92% | runs/r10 (own check) |
| static IR drop, printing and shift, 1.25 x peak | <= 2% per rail | printing 0.764% VDD, 0.604% VSS; shift 0.762% VDD, 0.606% VSS | runs/r10 (own check) |
| shift stagger between group mean arrivals | 2.5 +/- 0.5 ns | 2.40 to 2.64 ns at every corner | runs/r10 (own check) |
| shift groups | <= 30% of flops each | G0 27.2%, G1 27.6%, G2 22.4%, G3 22.7% | runs/r10 (own check) |
| clock slew | <= 150 ps (sign-off limit) | **288 ps** at typical on 21 bank 3 register clock pins | runs/r10 (sign-off) |
| DRC | clean | **3,175,178 markers**: 3,175,176 Offgrid fill squares (every fill shape on the grid since, by an own probe, not yet run by sign-off), 1 Metal2 notch, 1 TopMetal2 ring spacing (fixed since run 09); density passes | runs/r10 (sign-off) |
| LVS | clean | **106 opens**, nets that the ECO left without wires (fixed in the ECO since); shorts, ports and devices pass | runs/r10 (sign-off) |
| MBIST and bench on the final netlist | pass | pass, 16 of 16 gate-level runs including MBIST | runs/r10 (sign-off) |
| power | reported | 93.5 mW, test=workload | runs/r10 (sign-off) |
| line time | <= 30,720 core cycles | 30,720 | runs/r10 (sign-off bench) |
| beam detect to first pixel | <= 12 core cycles | 7 (simulation, no pad delay) | runs/r10 (sign-off bench) |
| last mark to all 32 sets in effect | <= 30,000 core cycles | 1,817 | runs/r10 (sign-off bench) |
| coverage | 90% lines and branches | 99.3% lines, 98.2% branches (`make coverage` on commit `8e1558c`); the sign-off coverage check passes | runs/r03, runs/r10 |
| cells | 31,000 planned as placed | 65,195 synthesized (sign-off size check passes), 75,738 after repair at global route | runs/r10, runs/r11 |

Figures marked sign-off come from the sign-off command; those marked own check
from `make own-checks` on the same final database with the finish stage's
extraction. Run 10 is a sign-off run on a final GDS made by hand from run 09's
database, not a `make signoff` from a clean checkout.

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
| `make signoff` | rebuilds everything, runs the full sign-off and then the project's own checks (`make own-checks`) |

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
an eight-run chip testbench that passes on the RTL and on the final netlist
(87 s of runs under the sign-off command in run 10); coverage (in CI); mutants
(30 of 30 and 19 of 20, runs/r03); constraints in three modes; scan stitching
and a designed clock tree; a flow that routes, repairs, fills and streams out
the chip; and the project's own checks, each seen to fail on a bad input
(`make check-scripts-fail`), which have run on a final layout (runs/r10).

Run 10 ran every sign-off check on a final GDS for the first time. It passed
lock, design, size, structure, bench, antenna, coverage, grid, power, corners,
placement, IR drop, exceptions, constrained, macros, gatesim, mutants and
goals, and DRC density with the project's own metal fill. Its failures led to
these fixes, each checked on run 10's database or netlist but not yet in a full
run: crossing entries (crossings 13 of 13), the scan declaration (equiv 6 of 6,
rtl 6 of 6), a full global route in each ECO session with a stop on any net
without wires (0 of 106 nets left open), and fill squares on the 5 nm grid.

Open: a `make signoff` from a clean checkout to the end (run 11 stopped at the
route stage's setup gate, -0.586 ns against -0.5 ns; a detailed route and the
fast ECO session run by hand from its database were clean, and the slow
session's sizing reached only -0.023 ns); setup at slow (-0.737 ns)
and the slow ECO session's new margins, which have not run; slew and
capacitance on SRAM data inputs and crossbar wires; core skew, insertion delay
and G3 and G0 skew; clock slew at typical; the shift-mode input delay of the
scan inputs; the record file. The one mutant survivor (engine 3's walk-done
term) changes nothing that the specification states at the pads, by the
analysis in runs/r03, so no test kills it; it is listed, not closed. The
uncovered branch that sends a missing pixel as 0 with underrun
(`pixel_select`) is reached by no run. The bench's 87 to 101 s exceed the 40 s
guide.

The sign-off routing check's top_layer item counts the nets between each bond
pad and its I/O cell, whose pins lie on TopMetal2 in the kit's pad cells. It
stands in `signoff/pending` as a fault of the check ('tool:'), and the own
check `signal-layers` (every routed signal wire on Metal1 to Metal5) stands in
for it. `signoff/pending` lists each open item with its figure and run. This is
a single flat level, so flat timing across a hierarchy does not apply.
