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

![Routed chip, run 08](runs/images/routed_r08.png)

The design is **not signed off**. The flow now reaches a routed, filled and
seal-ringed GDS, and the RTL is frozen at commit `b953032`. No full sign-off
run has been made yet (see Status).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, slow corner with 5% OCV | slack >= 0 | **-1.836 ns** func, extracted, before the slow ECO session (crossbar response registers); -0.219 ns at global route after repair | runs/r09 |
| hold, every mode, slow and fast | slack >= 0 | **-0.024 ns** fast, +0.222 ns slow, extracted, before the ECO; the fast ECO session then added 19 delay cells | runs/r09 |
| skew, core domain and each shift group | <= 0.6 ns | 0.59 ns core at slow (estimated parasitics) | runs/r08 |
| core insertion delay | <= 3.5 ns | **4.21 ns at slow (miss)**, latest register (estimated parasitics) | runs/r08 |
| hold buffers | < 10% of cell area | 0.84% (earlier tree) | runs/r06 |
| static IR drop, printing and shift, 1.25 x peak | <= 2% per rail | printing 0.620% VDD, 0.604% VSS; shift 0.549% VDD, 0.584% VSS (unrouted grid, earlier tree) | runs/r06 |
| shift stagger between group mean arrivals | 2.5 +/- 0.5 ns | 2.26 to 2.48 ns at slow and fast (estimated parasitics) | runs/r08 |
| shift groups | <= 30% of flops each | G0 27.2%, G1 27.6%, G2 22.4%, G3 22.7% | runs/r08 |
| DRC | clean | **35 items** on the run 08 GDS (34 density, 1 TopMetal2 ring spacing); with the own fill 6 Metal2 density windows remain (density deck alone, lowest 22.3%); ring spacing fixed, not yet run | runs/r08 |
| LVS | clean | pass on the run 08 GDS | runs/r08 |
| MBIST and bench on the routed netlist | pass | pass on the run 08 routed netlist (before its ECO) and on the synthesized netlist | runs/r08 |
| line time | <= 30,720 core cycles | 30,720 | runs/r02 (bench, test=workload) |
| beam detect to first pixel | <= 12 core cycles | 7 (simulation, no pad delay) | runs/r02 (bench, test=workload) |
| last mark to all 32 sets in effect | <= 30,000 core cycles | 1,817 | runs/r02 (bench, test=workload) |
| coverage | 90% lines and branches | 99.1% lines, 97.9% branches | `make coverage` |
| cells | 31,000 planned as placed | 60,040 synthesized, 74,631 placed before the tree, 75,075 routed | runs/r01, runs/r08, runs/r09 |

Figures of runs 08 and 09 come from routed databases with parasitics extracted
by the flow; the others come from placement estimates. None of them is a
sign-off figure until a full sign-off run has read it.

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
an eight-run chip testbench that passes on the RTL (101 s under the sign-off
command); coverage (99.1% of lines, 97.9% of branches, in CI); mutants (30 of
30 and 19 of 20, runs/r03, whose one survivor changes nothing at the pads);
constraints in three modes that pass the early sign-off run; scan stitching and
a designed clock tree; and a flow that routes, repairs, fills and streams out
the chip. The project's own checks exist
and were each seen to fail on a bad input (`make check-scripts-fail`).

Run 08 routed the chip with no router or antenna violation; its GDS passed LVS
and the bench and MBIST passed on its routed netlist, and its DRC found 35
items. The core-ring spacing is fixed in the flow, and the project's own metal
fill leaves 6 of the 33 density windows under 25% on that GDS, all on Metal2. Run 09, the first clean build of the committed flow, reached the
routed database and the fast-corner session of the ECO stage.

Open: a full sign-off run on the final GDS and the project's own checks on the
final layout; setup at the slow corner (-1.8 ns extracted on the crossbar's
long wires before the slow ECO session); core insertion delay (4.21 ns at slow before
routing against 3.5 ns); the bench's 101 s against the 40 s guide.
`signoff/pending` lists each open sign-off item with its reason. This is a
single flat level, so flat timing across a hierarchy does not apply.
