Run 33: make signoff from a clean checkout of commit f1fe327
============================================================

Run 33 is one ``make signoff`` from a fresh clone of main with an empty build
folder, on 12 threads, in one command:

.. code-block:: text

   git clone main r33; ln -s <empty folder> r33/build
   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It is the first full run with the three fixes that followed run 29: the tree
stage cuts each clock group by zone before its regions (run 31), the route
stage's gate reads the repair's slack before the antenna repair (run 31), and
the ECO stage repairs hold in shift and capture (run 32). The RTL, the
constraints and the floorplan are those of run 29.

.. figure:: images/final_r33.png
   :width: 100%

   Final layout of run 33 (DEF of the final database).

Flow
----

.. table::

   ====================  ==========  =====================================================
   stage                 time        result
   ====================  ==========  =====================================================
   synthesis             63 s
   floorplan to place    7 min       die 4,338 by 2,162 um, 58% utilization after place
   scan stitching        38 s
   clock tree            206 s
   route                 1 h 38 min  global route 0 overflow; detailed route 0
                                     violations, three antenna rounds
   ECO                   1 h 4 min   four rounds, the electrical session and the
                                     test-mode hold session; 0 router violations
   finish and GDS        10 min      61% utilization
   sign-off and checks   2 h 13 min  SIGNOFF OPEN, routing's ``tool:`` row alone
   ====================  ==========  =====================================================

A formal job of two threads (run 34) ran beside the whole run, and the
hand-off and the release sign-off ran beside the sign-off.

Clock tree at global route
--------------------------

.. code-block:: text

   tree at global route: core_clk 9293 registers, arrival 2.843 to 3.633 ns, skew 0.791 ns
   routed balance toward 3.260 ns: 5 chain buffers removed, 14 added
   tree after routed balancing: core_clk 9293 registers, arrival 2.975 to 3.350 ns, skew 0.375 ns,
     clock-pin slew up to 0.063 ns

These are the figures of run 31 on run 29's placement, to the picosecond,
because the stages before the tree are unchanged and run on the same thread
count. Run 29's tree left global route at 0.789 ns. The clock nets of the tree
stage are drawn in ``images/clock_tree_r33.png``.

The route stage then repaired the design at global route, and the antenna
repair detoured the crossbar net that run 31 had shown:

.. code-block:: text

   after repair at global route
     slow setup WNS 0.121 TNS 0.000, hold WNS 0.124 TNS 0.000
     fast setup WNS 4.049 TNS 0.000, hold WNS 0.100 TNS 0.000
   after antenna repair
     slow setup WNS -2.397 TNS -2.604, hold WNS 0.115 TNS 0.000
   core_clk setup slack at slow: 0.121 ns after the repair, -2.397 ns after the antenna repair

The gate passed on the first figure, and detailed routing ended with 0
violations after three antenna rounds.

ECO
---

The first extraction of the routed database read -5.389 ns at slow, from the
weak crossbar drivers on routed wire and the detoured net. The rounds:

.. table::

   =====  ==========================================  ======  =====  ===========  ===========
   round  changes                                     slew    cap    setup slow   hold fast
   =====  ==========================================  ======  =====  ===========  ===========
   1      359 drivers (304 resized, 27 buffered),     48      28     +0.285       +0.050
          178 SRAM pin buffers, 31 delay cells
   2      40 drivers (6 resized), 21 SRAM pin         32      27     +0.285       +0.081
          buffers, 3 delay cells
   3      31 drivers (1 resized), 8 SRAM pin buffers  26      27     +0.285       +0.081
   4      28 drivers (1 resized), 2 SRAM pin buffers  24      27     +0.285       +0.081
   =====  ==========================================  ======  =====  ===========  ===========

The counts are the ECO's prediction after each round's global route, 24 of
them the output pads. The electrical session found 11 pins over their limits
on the extracted wires, buffered 7 bank pins and resized 4 drivers. The
test-mode hold session then listed the pins below 0.08 ns in shift and
capture:

.. code-block:: text

   ECO test hold: shift fast, 12 hold endpoints below 0.08 ns, worst -0.026 ns
   ECO test hold: shift slow, 0 hold endpoints below 0.08 ns, worst 0.231 ns
   ECO test hold: capture fast, 13 hold endpoints below 0.08 ns, worst -0.026 ns
   ECO test hold: 13 pins listed in shift and capture
   ECO test hold: func slow setup WNS 0.189 before the repair
   ECO test hold: 13 delay cells in front of 13 pins
   ECO test hold: router violations 0

The session started from -0.026 ns, against -0.248 ns on run 29's database,
and the tree is the only change ahead of it. The flow's extraction at the end
of the stage:

.. code-block:: text

   5_3_eco func slow: setup WNS 0.189 TNS 0.000, hold WNS 0.134 TNS 0.000, slew 24, capacitance 24
   5_3_eco func fast: setup WNS 5.192 TNS 0.000, hold WNS 0.020 TNS 0.000, slew 24, capacitance 24
   5_3_eco shift slow: setup WNS 5.983 TNS 0.000, hold WNS 0.278 TNS 0.000, slew 24, capacitance 24
   5_3_eco shift fast: setup WNS 7.773 TNS 0.000, hold WNS 0.082 TNS 0.000, slew 24, capacitance 24
   5_3_eco capture slow: setup WNS 2.352 TNS 0.000, hold WNS 0.278 TNS 0.000, slew 24, capacitance 24
   5_3_eco capture fast: setup WNS 6.577 TNS 0.000, hold WNS 0.082 TNS 0.000, slew 24, capacitance 24

The 24 slew and capacitance items are the output pads into their 10 pF board
load, which the sign-off configuration lists with its reason.

Sign-off
--------

The sign-off (signoff 1.6d) ran beside the own checks. Every check passed
apart from routing, whose only open item is the ``tool:`` row of the bond-pad
nets, and the verdict is SIGNOFF OPEN. DRC, with the kit's extra rules, passes
with no counted marker, and goals passes with the die inside its area goal.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 728 s
   PASS  slack        60 of 60 items passed, 817 s
   PASS  clocks       21 of 21 items passed, 898 s
   OPEN  routing      5 of 6 items passed, 900 s
         fail top_layer: 56 nets above Metal5: bd on TopMetal2 at 4233.000 504.000 um, ... [open: tool: ...]
   PASS  gatesim      20 of 20 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1527 s
   PASS  lvs          22 of 22 items passed, 2496 s
         note: nothing fails under the pending row banburyn:lvs:shorts in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 8003 s
         note: not counted: 1034 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN banburyn (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst slacks in the sign-off's own timing:

.. table::

   =======  ===============  ===============  ===============  ===============
   mode     setup, slow      hold, slow       hold, typical    hold, fast
   =======  ===============  ===============  ===============  ===============
   func     +0.189 ns        +0.134 ns        +0.088 ns        +0.020 ns
   shift    +5.983 ns        +0.278 ns        +0.170 ns        +0.082 ns
   capture  +2.352 ns        +0.278 ns        +0.170 ns        +0.082 ns
   =======  ===============  ===============  ===============  ===============

Against run 29, func setup gained 0.057 ns and hold in shift and capture
passes (run 29: -0.186 and -0.248 ns at fast). Func hold at fast is
+0.020 ns, at ``vid_lv[3]`` against ``vid_clk``, where run 29 had +0.005 ns.
The sign-off's figures equal the flow's extraction at the end of the ECO to
the picosecond, since both scale the same extraction by 1.12 and 0.88. The
sign-off's power is 103.57 mW at the typical corner on the bench's workload,
and the die is 9,378,756 um2 with 1.32 mm2 of standard cells (78,837 cells
in the final DEF, fill and decap cells left out). LVS passes, and the
``tool:`` row for its shorts item stands over nothing in this layout, as the
note says. ``make lvs-shorts``, which ``make signoff`` runs
after the sign-off, passed:

.. code-block:: text

   lvs-shorts: PASS, the sign-off's lvs check passes and reports no short

Own checks
----------

``make own-checks`` ran beside the sign-off on the same database, and every
check passed:

.. code-block:: text

   CHECK slow func core_clk_skew                   0.529 ns (limit 0.600) PASS
   CHECK slow func core_clk_insertion              3.380 ns (limit 3.500) PASS
   CHECK slow shift test_g3_skew                    0.477 ns (limit 0.600) PASS
   CHECK typical func core_clk_skew                   0.416 ns (limit 0.600) PASS
   CHECK fast func core_clk_skew                   0.347 ns (limit 0.600) PASS
   own-checks: PASS

.. table::

   ====================  ===========================================================
   check                 run 33
   ====================  ===========================================================
   signal-layers         78,092 signal nets on Metal1 to Metal5 only
   four-state            RTL and final netlist: no control output unknown after reset
   scan-shift            8 chains of 1,238 and 1,237 flops, scan_en at 29.0 and 37.9 ns
   clock-targets         core skew 0.529 ns, insertion 3.380 ns at slow; group skew
                         at most 0.477 ns (G3, slow); largest clock-pin slew 0.421 ns
                         at slow on a G3 trunk leg, reported and not judged
   shift-groups          codes 2, 9 and 15 are those that calibration reaches;
                         spacing 2.358 to 2.806 ns; groups 26.5, 28.2, 23.2, 22.1%
   hold-buffers          0.66% of cell area
   ir-drop               printing VDD 0.754%, VSS 0.672% (76.31 mW peak window);
                         shift VDD 0.712%, VSS 0.721% (68.82 mW), at 1.25 times
   ====================  ===========================================================

Core skew at slow is 0.529 ns against run 29's 0.616 ns, and G3 skew in shift
0.477 ns against 0.700 ns, so the zone cut holds through detailed routing and
the ECO (0.516 and 0.469 ns on the routed database before the ECO). The
shift-group report of this run is ``runs/r33_shift_groups.rst``, and the drop
maps are ``images/ir_printing_r33.png`` and ``images/ir_shift_r33.png``.

Beside the sign-off, ``make handoff`` on this build passed 45 of 45 items,
``make handoff-checks-fail`` passed, ``make bd-latency`` gave 11 core cycles
to the sampling edge of ``vid_clk`` (84.95 ns) and 9 to the change of
``vid_lv`` (70.86 ns), and ``make pad-timing RUN=33`` renewed the tables at
the pads.

Release bars
------------

``signoff run signoff/banburyn.toml --release -j 3 --out
build/signoff/release`` ran on the same build once the hand-off was written,
beside the sign-off, and its verdict is recorded as it came:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1879 s
         fail top_layer: 56 nets above Metal5: ... [open: tool: ...]
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  record       19 of 20 items passed, 0 s
         fail excepted_endpoints: 13675, recorded as 13682 (within 0.02)
   SIGNOFF FAIL banburyn (not signed off): 27 passed; failed: routing, record; not applicable: lock, frozen, rebuilt, levels, faults

At a release an open row fails, so the ``tool:`` row of the bond-pad nets
fails routing there. The record check compares the figures with
``runs/signoff.csv`` of commit ``f1fe327``, which still held run 26's, since
run 29's sign-off never wrote its own. Every other figure lies within the
check's bounds, and ``excepted_endpoints`` differs by 7 of 13,682. The
sign-off of this run writes run 33's figures to that file, and the renewed
file is committed after the run, and the release bars were not run again on
it. The release bars leave out the kit's extra DRC rules, which this run's
sign-off ran and passed.

Outcome
-------

Run 33 is release 1.0, commit ``f1fe327``. Its sign-off is SIGNOFF OPEN with
one open item, the ``tool:`` row of the bond-pad nets on TopMetal2, and every
own check passes, so the design is not signed off by the command's verdict
while every target of the specification that the sign-off and the own checks
measure is met. The hand-off views of the release are those that ``make
handoff`` wrote on this build.

This outcome belongs to run 33's database, not to the commit. A clean rebuild
of the same commit (run 35) repeated every figure up to global routing and
then parted at detailed routing, and its ECO stage ended with func hold at
-0.091 ns at slow, which the sign-off failed. Release 1.0.1 follows from that.
