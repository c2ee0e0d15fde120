Run 19: hand-off views, shift group report and drop maps on run 12
===================================================================

This run built the hand-off views of the chip from run 12's final database,
read each of them back, wrote the shift group timing report and drew the
static drop of both rails. Nothing in the design changed: run 12's build
folder (routed, extracted, filled) was copied into a fresh build folder and
only the new targets were run on it, so every figure below is run 12's. The
release run will build the views again from its own database.

.. code-block:: text

   make -o gds handoff NUM_CORES=2
   make handoff-checks-fail
   make shift-group-report NUM_CORES=2
   make ir-drop CHECKS_SPEF=build/flow/results/final.spef

``-o gds`` keeps make from looking at the stages before the hand-off. The
copied stamps were written in another checkout with ``NUM_CORES=12``, and the
synthesis stamp hashes the checkout's own path, so without it make would have
rebuilt the chip from synthesis. Every job ran on two cores.

Hand-off views
--------------

``make handoff`` writes the views into ``build/flow/handoff/`` from the final
database of ``make final`` (the same database that ``make signoff`` judges).
The timing views are written in func mode, and each corner is read in an
OpenROAD session of its own.

.. table::

   ============================  ==================================================
   file                          contents and how it is made
   ============================  ==================================================
   ``banburyn.gds``              the GDS of the gds stage, with seal ring, Activ and
                                 GatPoly fill, Metal1 to Metal5 fill and the kit's
                                 TopMetal fill
   ``banburyn.v``                the final netlist of the finish stage, without fill
                                 cells and supply connections
   ``banburyn.lef``              ``write_abstract_lef -bloat_occupied_layers``: the
                                 die outline and 60 pins on the TopMetal2 bond pads
                                 (56 signal pins, VDD and VSS with 6 ports each,
                                 IOVDD and IOVSS with 5)
   ``banburyn_slow.lib``,        ``write_timing_model`` at slow, typical and fast
   ``banburyn_typ.lib``,         with the final parasitics
   ``banburyn_fast.lib``
   ``banburyn.spef``             the finish stage's extraction
   ``banburyn_func.sdc``,        ``write_sdc`` after reading ``constraints/MODE.sdc``
   ``banburyn_capture.sdc``      as sign-off reads it, with clocks propagated
   ``banburyn_shift_slow.sdc``,  the same for shift, once for each corner with that
   ``banburyn_shift_typ.sdc``,   corner's stagger code (1, 8 and 15)
   ``banburyn_shift_fast.sdc``
   ============================  ==================================================

The corners take the kit's standard cells and pads at slow 1.08 V 125 C,
typical 1.20 V 25 C and fast 1.32 V -40 C (the pads' I/O supply at 3.0, 3.3 and
3.6 V), and the SRAMs at slow 1.08 V 125 C, typical 1.20 V 25 C and fast
1.32 V -55 C, the only fast corner of the SRAM views.

One SPEF serves all three corners. The flow extracts once, with the platform's
OpenRCX rules (``rcx_patterns.rules``, the kit's ``IHP_rcx_patterns.rules``),
and has no rules for a corner. The kit also ships minimum, nominal and maximum
rule files derived from Magic, but its own LibreLane configuration leaves them
switched off in favour of the pattern rules, and they split capacitance quite
differently: at minimum Metal3 width and spacing the nominal Magic set gives
nearly four times the pattern rules' coupling capacitance. A slow or fast SPEF from them
would therefore not be a corner of the extraction that the flow and the
sign-off time. The sign-off command's timing check, by its own description
(``signoff help timing``), also takes the flow's rules for this kit and sets
its slow and fast corners about 11% from nominal. To time slow or fast with
the hand-off views, you scale the capacitance of ``banburyn.spef`` in the same
way.

The written SDC files are flat: every object is named, and the comments of
the sources are left behind. The commented sources stay in ``constraints/``.

Checks of the views
-------------------

After writing, ``make handoff`` runs ``scripts/handoff_check.py``, and any
failed item fails the target. ``make handoff-check`` runs the same checks on
views already written. The LEF is compared in Python with the GDS, with the
signal pad and supply pad tables of the interface document (Banburyn-LVC
interface, section Pads) and with the pad lists of the floorplan script.
Liberty, SDC and SPEF are read by OpenSTA (``scripts/handoff_sta.tcl``) on the
hand-off netlist linked with the kit's views of the corner.

.. table::

   ======================  ===============================================  ==========
   item                    rule                                             run 12
   ======================  ===============================================  ==========
   LEF outline             SIZE equals the GDS prBoundary and the extent    pass,
                           of the top cell with seal ring and fill          4338 x 2162 um
   LEF pins in GDS         every pin rectangle on TopMetal2 covers a GDS    pass, 78 of 78
                           pin shape and a label of the same name
   LEF signal pins         the names and directions of the interface        pass, 56
                           document's signal pad table
   LEF supply pads         ports per supply net as that document's totals   pass, 6/6/5/5
   LEF edges               each signal pad on the edge that the document    **fail**, 5 pads
                           gives
   LEF order               pads along each edge in the floorplan script's   pass, 78
                           order
   netlist views           only the pad ring's physical cells (bond pads,   pass
                           corners, fillers) have no Liberty
   Liberty ports (x3)      the model's pins are the netlist's top ports     **fail**, 60 pins
                                                                            for 56 ports
   Liberty read (x3)       OpenSTA reads the model without a warning        **fail**, 2
   Liberty outputs (x3)    every output pin has a timing arc                **fail**, 20
                                                                            without
   SDC objects (x5)        no object of the SDC is missing                  pass, 0
   SDC warnings (x5)       no other warning while reading                   pass, 0
   SDC endpoints (x5)      no endpoint left unconstrained                   pass
   SPEF read               no warning while reading                         pass
   SPEF annotation         no unannotated driver but the port nets, at      pass, 56 port
                           most 56, and drivers without loads               nets, 502 with
                                                                            no loads
   ======================  ===============================================  ==========

.. code-block:: text

   CHECK lef edges: 5 signal pads on another edge than the interface document's: bd east
     (document west), facet_index east (document west), rst_n north (document east), scan_en
     north (document east), test_mode north (document east) FAIL
   CHECK liberty_slow ports: netlist 56 ports, model 60 pins, 4 mismatched FAIL
   CHECK liberty_slow read_warnings: 2 warnings while OpenSTA read the model FAIL
   CHECK liberty_slow outputs_timed: 20 outputs without an arc, 75 arc sets FAIL
   CHECK sdc_func endpoints: 4 clocks; check_setup lists 10 endpoints: 9 bounded by
     set_max_delay, 1 clock source ports, 0 unconstrained PASS
   CHECK sdc_shift_slow endpoints: 5 clocks; check_setup lists 19 endpoints: 19 bounded
     by set_max_delay, 0 clock source ports, 0 unconstrained PASS
   CHECK spef annotation: 558 unannotated drivers: 56 port nets (at most 56), 502 without
     loads, 0 others; 0 partly annotated PASS
   handoff checks: FAIL (10 of 36: liberty_slow:ports liberty_slow:read_warnings
     liberty_slow:outputs_timed liberty_typ:ports liberty_typ:read_warnings
     liberty_typ:outputs_timed liberty_fast:ports liberty_fast:read_warnings
     liberty_fast:outputs_timed lef:edges)

So ``make handoff`` fails on run 12 with 10 of 36 items, and the views are not
fit to hand off yet. The misses are these:

- The pad edges. The interface document (section Pads) and the
  specification (section Floorplan, Pad ring) put ``rst_n``, ``test_mode``
  and ``scan_en`` on the east edge and ``bd`` and ``facet_index`` on the west
  edge. The floorplan script has placed
  the first three on the north edge and the other two on the east edge since
  the constraints of the three modes were added. Either the documents or the
  floorplan must change. This run changes neither.
- The Liberty models carry the four supply nets as plain input pins, which the
  netlist's top does not have.
- The Liberty models have no timing arc to ``vid_lv[3:0]`` and
  ``vid_data[15:0]``, and the two arcs of ``vid_clk`` name ``vid_clk`` itself
  as their related pin, which OpenSTA drops (``Warning 1212: timing group from
  output port``). Every output that has arcs is launched by a clock defined on
  an input port (``core_clk`` or ``img_clk``); the video outputs are launched
  by ``vid_div``, which is defined on the buffer after the divider flop, and
  ``vid_clk`` is defined on its own output port. A trial session that removed
  ``vid_clk`` before writing the model gave ``vid_clk`` an arc from
  ``core_clk``, but still none to the video outputs, so it was not kept. The
  video interface cannot be timed from these models.

OpenSTA's ``check_setup`` lists 10 endpoints in func mode and 19 in shift mode
as unconstrained. The hand-off check counts such an endpoint only if it has no
finite slack:
the synchronizer first stages and the functional ports of shift mode are
bounded by ``set_max_delay`` alone (slack 5.98 ns and more at slow in func
mode), and ``vid_clk`` is the source of its own clock. The 502 drivers without
loads are 499 dummy loads of the clock tree and three unloaded gates.

Each check was seen to fail on a bad input, made from the written views by the
files in ``tests/cases/`` (``make handoff-checks-fail``, 1 min 33 s):

.. table::

   ===================  ==============================================  ====================================
   case                 bad input                                       miss reported
   ===================  ==============================================  ====================================
   lef-damaged          ``bad_handoff_lef.sed``: outline 12 um lower,   outline 4338 x 2150 um against the
                        pin ``irq`` removed                             GDS; ``irq`` missing
   liberty-renamed-pin  ``bad_handoff_liberty.sed``: ``irq`` renamed    port ``irq`` is not a pin of the
                        in the typical model                            model
   sdc-missing-pin      ``bad_handoff_missing_pin.sdc`` after the func  1 object not found (Warning 363)
                        SDC: a synchronizer stage that does not exist
   spef-dropped-nets    ``bad_handoff_spef.awk``: every hundredth net   760 unannotated drivers beyond the
                        left out                                        port nets
   ===================  ==============================================  ====================================

Liberty views again, 25 December 2026
-------------------------------------

The Liberty views were made again on run 12's database (copied unchanged into
a fresh build folder, as above) after the Liberty misses were fixed, and
``make -o gds handoff NUM_CORES=2``, ``make handoff-check`` and ``make
handoff-checks-fail`` were run. The check now has 45 items and all of them
pass:

.. code-block:: text

   before  handoff checks: FAIL (9 of 36: liberty_slow:ports liberty_slow:read_warnings
           liberty_slow:outputs_timed liberty_typ:ports ... liberty_fast:outputs_timed)
   after   handoff checks: PASS (45 items)

Each corner is now written in three steps. The func session records the slew
that the board's ``sg13g2_buf_4`` makes at every input. The liberty session
reads the func constraints without ``set_driving_cell``, sets those slews
instead, deletes the ``vid_clk`` clock and runs ``write_timing_model``. It
then measures the 20 video outputs from the rising edge of ``vid_div``, which
is the rising ``core_clk`` edge with the divider's latency included, as
``write_timing_model`` measures its own arcs: the latest arrival without
derates, at the six loads of the 30 mA pad's table (2 to 30 pF), with the
pad's slew. ``flow/handoff_liberty.py`` turns the four supplies into
``pg_pin`` groups with the kit's voltages for the corner, relates every signal
pin to IOVDD and IOVSS, and adds the 20 arcs. It stops if its own measurement
of ``vid_clk`` differs from the written arc by more than 2 ps; at all three
corners the two agree within 0.00001 ns.

The driving cell had put its own delay into every arc of the old views. The
``core_clk`` clock tree arcs at slow fell from 2.935 ns (min) and 4.693 ns
(max) to 2.706 ns and 4.410 ns for the rising edge. The setup and hold arcs
of the inputs lost the driver on both the data and the clock side and moved
by 0.082 ns at most (slow). The model's slew thresholds are
now 10 and 90%, those of the pad tables that every transition in it comes
from. The old views carried the same transitions under the core cells'
20/80 thresholds.

.. table::

   ====================  ===============================================  =======================
   new item (x3)         rule                                             run 12
   ====================  ===============================================  =======================
   supplies              VDD, VSS, IOVDD and IOVSS are ``pg_pin`` groups   pass
                         with their type and voltage name, the voltages
                         equal the kit's pad library of the corner, and
                         every signal pin names IOVDD and IOVSS
   video_arcs            ``vid_clk``, ``vid_lv`` and ``vid_data`` each     pass, 21 outputs
                         have one arc, from the rising ``core_clk``
                         edge, with tables over the load, and no arc
                         starts at an output
   video_timing          the model in a one-cell top with the func        pass, 0.018 to 0.049 ns
                         mode's video constraints and the netlist with    apart
                         the hand-off SPEF, both without derates, give
                         each video output's setup and hold slack within
                         0.1 ns of each other
   ====================  ===============================================  =======================

.. table:: Video outputs in the Liberty views at 10 pF, run 12 (ns)

   =======  ===========  ==============  ==============  =================  =================
   corner   ``vid_clk``  data rising     data falling    slack through the  model minus
            rising                                       model, setup /     netlist, setup /
                                                         hold               hold
   =======  ===========  ==============  ==============  =================  =================
   slow     7.775        9.529-10.381    9.256-9.970     6.054 / 1.431      +0.049 / +0.030
   typical  4.928        6.051-6.588     5.672-6.107     7.000 / 0.694      +0.033 / +0.023
   fast     3.487        4.244-4.579     3.867-4.160     7.568 / 0.330      +0.022 / +0.018
   =======  ===========  ==============  ==============  =================  =================

The arcs make every rising ``core_clk`` edge a launch, while the chip changes
the video outputs only with ``vid_clk``, on every second edge. To time them
against ``vid_clk`` from the views, you generate ``vid_clk`` at its pin from
``core_clk`` divided by 2 and move the launch back one ``core_clk`` period
for setup and none for hold (``set_multicycle_path 2 -setup -start`` and
``set_multicycle_path 1 -hold -start`` from ``core_clk`` to ``vid_clk``), as
the video_timing item does.

Three bad inputs were added to ``make handoff-checks-fail`` (2 min 42 s in
all), and each fails with its own miss:

.. table::

   ===========================  ==============================================  ==================================
   case                         bad input                                       miss reported
   ===========================  ==============================================  ==================================
   liberty-video-arc-removed    ``bad_handoff_video_arc.awk``: the arc of       ``vid_data[5]`` has no timing arc
                                ``vid_data[5]`` removed                         (outputs_timed, video_arcs and
                                                                                video_timing fail)
   liberty-video-delay-shifted  ``bad_handoff_video_delay.awk``:                -0.467 ns setup against the
                                ``vid_data[5]`` rises 0.5 ns later              netlist
   liberty-vss-as-power         ``bad_handoff_supply.sed``: VSS a power pin     ``pg_pin VSS: pg_type
                                                                                primary_power``
   ===========================  ==============================================  ==================================

``make handoff`` took 7 min 37 s (writing 3 min 26 s) and ``make
handoff-check`` 4 min 20 s. The three netlist sessions of video_timing take
about 30 s each.

Still open or unchecked:

- Each arc holds the latest arrival alone, as ``write_timing_model`` writes
  every arc, so the views have no early values and no derates. Through the
  model the video outputs show 0.018 to 0.049 ns more slack than the netlist
  without derates, and more still against the sign-off, which derates (hold
  0.063 ns at fast in run 12's sign-off against 0.330 ns through the model).
- The arcs of ``irq``, ``spi_miso``, ``img_ready`` and the setup and hold
  arcs of the inputs are ``write_timing_model``'s own. They are read back,
  but no item compares them with the netlist.
- The views were read by OpenSTA alone.

Shift groups
------------

``make shift-group-report`` writes ``build/reports/shift_groups.rst``. It times
the final database in shift mode with the final parasitics, one corner per
session, with the stagger code that the shift SDC holds for that corner, and
finds the groups as the shift group check does (register clock pins that
carry one group clock alone). It judges nothing: the limits stay with the own
check ``shift-groups``. Figures of run 12:

.. table::

   =====  =====  ======  =========================  ========================  ========================
   group  flops  share   mean arrival (ns)          spacing from previous      skew (ns)
                         slow / typical / fast      (ns) slow / typ. / fast    slow / typical / fast
   =====  =====  ======  =========================  ========================  ========================
   G0     2,624  27.2%   3.616 / 2.373 / 1.662                                0.622 / 0.366 / 0.229
   G1     2,661  27.6%   6.106 / 4.931 / 4.036      2.490 / 2.558 / 2.373     0.343 / 0.257 / 0.219
   G2     2,161  22.4%   8.703 / 7.557 / 6.428      2.597 / 2.626 / 2.392     0.254 / 0.190 / 0.151
   G3     2,188  22.7%   11.150 / 10.163 / 8.870    2.447 / 2.606 / 2.442     1.735 / 1.381 / 1.171
   =====  =====  ======  =========================  ========================  ========================

Every one of the 9,634 flops is in a group, and the spacing stays inside
2.5 +/- 0.5 ns at every corner. G3's skew (and G0's at slow) is over the 0.6 ns
of the clock targets, as the own check found in run 12.

No timed hold path runs from an earlier group to a later one: the shift SDC
cuts hold into a later group's D pins and gate enables, and no scan data path
crosses forward either. The paths from a later group to an earlier one hold by
2.269 ns or more at fast, the worst from ``test_g1`` to ``test_g0``
(``u_spi_slave/reg_wdata[29]`` to a ``u_ctrl_regs`` phase register). Scan
data crosses from G2 to G1 with 2.394 ns of hold slack at fast.

.. table::

   ===========================  ===============  ===============  ===============
   scan ports, worst slack      slow             typical          fast
   ===========================  ===============  ===============  ===============
   ``img_data[0..7]`` setup     6.010            7.167            7.806
   ``img_data[0..7]`` hold      28.597           28.992           29.212
   ``vid_data[0..7]`` setup     20.238           23.371           25.007
   ``vid_data[0..7]`` hold      5.864            3.502            2.381
   ===========================  ===============  ===============  ===============

The report lists each port, and each group boundary's worst path.

Static drop
-----------

The own check ``ir-drop`` (``scripts/ir_drop.py`` and ``scripts/ir_drop.tcl``)
solves the static drop of VDD and VSS at the typical corner with the final
parasitics and judges 1.25 times the drop at the peak power of each workload
against 2% of the 1.2 V supply. Each rail is solved with two sets of sources,
one on the core side of each supply pad and one where the ring straps enter
the pad cells, and the worse one is judged.

The printing workload's peak is found from the chip testbench. The workload
test prints the start and end of its printing window (1,971,349 to
2,487,417 ns in this run), which is cut into 30 windows of 2,048 core cycles
(17.06 us). A Verilator build of the testbench on the RTL runs once for each
window and writes the toggles and time high of every net in it. In OpenROAD each window's
activity is set on the register outputs of the final netlist, matched by the
RTL register's name: 9,710 of the 10,434 outputs match, and the other 724
(memory words that synthesis flattened, for example) take the mean activity
of the matched ones. The timer carries the activity on through the logic,
each window's total power is reported, and the highest is the peak. Here it is
the first window, 71.09 mW, against 65.35 to 68.89 mW for the others. The
shift workload is set directly: every flop and scan-in port toggles in half of
the 40 ns test cycles, the other inputs and the SRAM outputs are still, and
each group multiplexer output carries its clock.

The activity does not cover all of the chip's current. With every register
output held still at its own duty, 57.42 mW of the printing peak remains:
the clock network (27.31 mW), the register clock pins, the SRAMs' clocked
power and leakage. Only 13.66 mW (19.2%) follows the simulated register
activity, and glitches are not counted. The output pads' own current is left
out, since it comes from the I/O supply. The shift workload has no simulated
part at all.

Until this run, the shift workload left the group trees without current: it
set every input to no activity, and the timer passes none through the group
multiplexers, so the clock network drew 0.04 mW in run 12's own check. Each
multiplexer output now takes its group clock's two transitions a period.

.. table::

   ==========  ==========  ======================  ==================  =================
   workload    rail        power (mW), at 1.25x    drop at 1.25x       limit 2%
   ==========  ==========  ======================  ==================  =================
   printing    VDD         71.09, 88.86            9.37 mV, 0.781%     pass
   printing    VSS                                 7.25 mV, 0.604%     pass
   shift       VDD         66.54, 83.18            10.64 mV, 0.887%    pass
   shift       VSS                                 8.81 mV, 0.734%     pass
   ==========  ==========  ======================  ==================  =================

Before the change the shift figures were 37.33 mW, 0.744% on VDD and 0.603% on
VSS (run 12's own check); the printing figures did not change. The worst
pins are supply pins of fill cells: for printing at (3175, 1304) um on VDD, for
shift at (1720, 450) um on VDD and (1789, 454) um on VSS.

.. figure:: images/ir_printing_r12.png
   :width: 70%

   Drop at 1.25 times the printing peak, run 12: VDD above, VSS below, worst
   drop in each pixel on a scale from 0 to the rail's own maximum. Grey has no
   supply pin (pads, SRAMs and the space around the core).

.. figure:: images/ir_shift_r12.png
   :width: 70%

   Drop at 1.25 times the shift power, run 12, drawn as above.

``scripts/ir_picture.py`` draws each picture from the grid solver's voltage
files, the worse source set for each rail, and fails on a file that it cannot
read or a picture over 200 kB. The two pictures are generated files, made by
``make ir-drop`` in ``build/checks/ir_drop/`` and copied here.

The sign-off command's ``ir`` check, when its workload runs, solves each
supply net at the power that its ``power`` check measures on the final
netlist, limits the drop to 5% of the supply, gives the figures
``ir_drop_pct`` and ``ir_drop_mv``, and writes ``ir/NET.current.csv`` and
``ir/NET.voltage.csv`` for every segment and pin (``signoff help layout``). In
run 12 it stopped before solving, because the workload fails on the final
netlist at the bench's video launch check, so there is nothing of it to show.
Whether ``scripts/ir_picture.py`` reads its voltage files is not known until
it runs.

Targets and run times
---------------------

Times are on two cores of the shared machine, with run 12's database.

.. table::

   ================================  ============================================  =====================
   target                            what it does                                  time
   ================================  ============================================  =====================
   ``make handoff``                  writes the views in 7 sessions, then checks   7 min 5 s (writing
                                     them                                          3 min 36 s)
   ``make handoff-check``            checks the views already written              2 min 20 s
   ``make handoff-checks-fail``      each check on its bad input                   1 min 33 s
   ``make shift-group-report``       three corner sessions and the report          1 min 51 s to
                                                                                   3 min 50 s
   ``make ir-drop``                  the own drop check, now with two pictures     8 min 30 s, 23 min
                                                                                   15 s with the
                                                                                   testbench build
   ================================  ============================================  =====================

The drop check still fails on its bad input, the database with narrowed
straps of ``tests/cases/bad_ir_grid.tcl`` (shift workload, final SPEF): 4.196%
on VDD and 3.769% on VSS, ``ir_drop: FAIL (shift)``, in 4 min 2 s.
``scripts/ir_picture.py`` fails on a voltage file without its header.

Not run
-------

- The sign-off command was not run on the views. Its ``ir`` and ``power``
  checks stopped in run 12 because the workload fails on the final netlist
  (the bench's video launch check), and nothing here changes that.
- The hand-off views were checked on run 12's database only. The release run
  builds them again.
- No view was read by another tool than OpenROAD, OpenSTA and KLayout.
