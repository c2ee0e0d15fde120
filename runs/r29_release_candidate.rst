Run 29: make signoff from a clean checkout of commit 51b364b
============================================================

Run 29 is one ``make signoff`` from a fresh clone of main with an empty build
folder, on 12 threads, in one command:

.. code-block:: text

   git clone main r29; ln -s <empty folder> r29/build
   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It is the first full run with the die height capped at 2,162 um, the
electrical session after the ECO (run 28) and the stagger codes 2, 9 and 15
in the shift constraints. It was meant as the candidate for release 1.0. The
routed clock tree came out 0.789 ns wide at global route, against 0.394 ns in
run 26, and the run is not a release. Later commits fix the cause, the route
stage's gate (run 31) and the missing repair of hold in the test modes (run
32), and none is in this run.

.. figure:: images/final_r29.png
   :width: 100%

   Final layout of run 29 (DEF of the final database).

Flow
----

.. table::

   ====================  ==========  =====================================================
   stage                 time        result
   ====================  ==========  =====================================================
   synthesis             69 s
   floorplan to place    6 min       die 4,338 by 2,162 um, 58% utilization after place
   scan stitching        38 s
   clock tree            177 s
   route                 1 h 49 min  global route 0 overflow; detailed route 0
                                     violations, two antenna rounds
   ECO                   1 h 2 min   four rounds, then the electrical session;
                                     0 router violations
   finish and GDS        13 min      60% utilization
   sign-off and checks   over 2 h     unfinished: DRC still running when this was written
   ====================  ==========  =====================================================

The route and ECO stages took longer than in run 26 (5,095 and 2,180 s),
because trials of the tree stage ran beside them on the same machine from the
global route on.

Clock tree at global route
--------------------------

.. code-block:: text

   tree at global route: core_clk 9293 registers, arrival 2.902 to 4.062 ns, skew 1.160 ns
   routed balance toward 3.236 ns: 8 chain buffers removed, 8 added
     clkbranch_g3_3     99  mean 3.630  min 3.593  max 3.667
     clkbranch_g3_13    50  mean 3.326  min 2.985  max 3.692
   tree after routed balancing: core_clk 9293 registers, arrival 2.902 to 3.692 ns, skew 0.789 ns

Two G3 regions mixed registers of the A/B channel or of the logic below the
banks with crossbar and bank registers that the placer strung through the
corridors between the bank columns. Their trees ran down the corridors, and
the balancing had no chain buffers left to take out of them. Run 31 gives the
cause in detail and the fix, which cuts each group by zone before its
regions. The route stage then repaired the design at global route:

.. code-block:: text

   after repair at global route
     slow setup WNS 0.121 TNS 0.000, hold WNS 0.192 TNS 0.000
     fast setup WNS 4.057 TNS 0.000, hold WNS 0.101 TNS 0.000

ECO
---

.. table::

   =====  ==========================================  ======  =====  ===========  ===========
   round  changes                                     slew    cap    setup slow   hold fast
   =====  ==========================================  ======  =====  ===========  ===========
   1      394 drivers (323 resized, 40 buffered),     36      31     +0.235       +0.021
          180 SRAM pin buffers, 27 delay cells
   2      39 drivers (6 resized), 13 SRAM pin         31      29     +0.235       +0.053
          buffers, 3 delay cells
   3      32 drivers, 10 SRAM pin buffers, 1 delay    26      30     +0.235       +0.080
          cell
   4      32 drivers (3 resized), 2 SRAM pin buffers  28      29     +0.235       +0.080
   =====  ==========================================  ======  =====  ===========  ===========

The counts are the ECO's prediction at slow after each round's global route,
24 of them the output pads. The electrical session then found 16 pins over
their limits on the extracted wires, buffered 7 bank pins, resized 4 drivers,
routed 21 nets again and left no pin over a limit apart from the pads. The
flow's extraction at the end of the stage:

.. code-block:: text

   5_3_eco func slow: setup WNS 0.132 TNS 0.000, hold WNS 0.034 TNS 0.000, slew 24, capacitance 24
   5_3_eco func fast: setup WNS 5.160 TNS 0.000, hold WNS 0.005 TNS 0.000, slew 24, capacitance 24
   5_3_eco shift slow: setup WNS 6.498 TNS 0.000, hold WNS -0.091 TNS -0.868, slew 24, capacitance 24
   5_3_eco shift fast: setup WNS 8.075 TNS 0.000, hold WNS -0.186 TNS -5.012, slew 24, capacitance 24
   5_3_eco capture slow: setup WNS 2.981 TNS 0.000, hold WNS -0.237 TNS -1.108, slew 24, capacitance 24
   5_3_eco capture fast: setup WNS 6.819 TNS 0.000, hold WNS -0.248 TNS -5.259, slew 24, capacitance 24

The ECO repairs hold in func mode only, where the constraints hold
``scan_en`` and ``test_mode`` at 0. The shift and capture misses run from G3
registers of the core clock to registers of the image link, whose tree comes
through the image multiplexer about 1 ns later in test mode
(``u_ctrl_regs/link_enable`` to ``u_link_rx/enable_sync_bit/stage[0]/D``
-0.237 ns in capture at slow, ``u_line_writer/bank_wr_data[29]`` to the scan
input of ``u_link_fifo/entry[511]`` -0.184 ns in shift at fast). In func mode
these paths cross between asynchronous clocks or are scan paths, so no func
session sees them. Runs 22 and 26 passed them with a balanced tree, by at
least 0.051 ns.

Sign-off
--------

The sign-off (signoff 1.6d) ran beside the own checks:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 1218 s
         fail pending/*: nothing fails under the pending row banburyn:electrical: remove the row
   FAIL  slack        54 of 60 items passed, 1253 s
         fail hold/shift/fast_1p32V_m40C: -0.18555 ns (at least 0), u_core/u_rst_fifo_rd/stage[1]$_DFF_PN0_/Q
           to u_core/u_link_rx/ready_sent$_DFF_PN0_/SCD; 35 of 19776 endpoints miss, by 5.012 ns in all
         fail hold/capture/fast_1p32V_m40C: -0.24752 ns (at least 0), u_core/u_ctrl_regs/link_enable$_DFFE_PN0P_/Q
           to u_core/u_link_rx/enable_sync_bit/stage[0]$_DFF_PN0_/D; 36 of 19830 endpoints miss, by 5.259 ns in all
   PASS  clocks       21 of 21 items passed, 1444 s
   OPEN  routing      5 of 6 items passed, 1557 s
   PASS  gatesim      20 of 20 items passed, 1610 s
   PASS  ir           2 of 2 items passed, 1722 s
   PASS  lvs          22 of 22 items passed, 3360 s
         note: nothing fails under the pending row banburyn:lvs:shorts in signoff 1.6d: remove the row if its fault is mended

The sign-off had not ended when this record was written, 2 h 25 min after it
started: the DRC check was still running, so the run has no verdict line, no
``report.json`` and no renewed ``runs/signoff.csv``, and ``goals`` had not been
judged. Eight of the DRC check's nine KLayout jobs had finished, and their
reports hold no marker apart from the 1,034 ``Pad.fR`` markers inside the pad
cells that run 26's check also left uncounted. The ninth job (``extra0``),
which took 2 h 11 min in run 26, was still running. Without ``report.json``,
``make lvs-shorts`` could not run on this build either, and LVS passed in any
case.

Electrical passes in every mode and corner, the third attempt at it: the
session on the extracted wires left no pin over a limit, and the check fails
only because the pending row for it is now stale. The row is removed. The die
is 4,338 by 2,162 um (9,378,756 um2), within its goal, which the unfinished
sign-off had not yet judged. LVS passes, since no
two cuts of different nets stand at the minimum spacing on this layout. The
``tool:`` row stays, because the fault is in the extraction, and the own
check ``make lvs-shorts`` now stands in for it.

The worst slacks in the sign-off's own timing:

.. table::

   =======  ===============  ===============  ===============
   mode     setup, slow      hold, slow       hold, fast
   =======  ===============  ===============  ===============
   func     +0.132 ns        +0.034 ns        +0.005 ns
   shift    +6.498 ns        -0.091 ns        -0.186 ns
   capture  +2.981 ns        -0.237 ns        -0.248 ns
   =======  ===============  ===============  ===============

Hold at typical misses by -0.164 ns in shift and -0.254 ns in capture. Func
hold at fast is +0.005 ns, against +0.072 ns in run 26.

Own checks
----------

``make own-checks`` ran beside the sign-off on the same database. Every check
passed except ``clock-targets``:

.. code-block:: text

   CHECK slow func core_clk_skew                   0.616 ns (limit 0.600) FAIL
   CHECK slow func core_clk_insertion              3.388 ns (limit 3.500) PASS
   CHECK slow shift test_g3_skew                    0.700 ns (limit 0.600) FAIL
   CHECK typical func core_clk_skew                   0.517 ns (limit 0.600) PASS
   CHECK fast func core_clk_skew                   0.464 ns (limit 0.600) PASS
   latest   u_core/g_bank[10].u_bank/rd_data[17]$_DFF_PN0_/CLK

The latest register is the one that run 29's route log traced through region
13 of G3. The other checks:

.. table::

   ====================  ===========================================================
   check                 run 29
   ====================  ===========================================================
   signal-layers         77,929 signal nets on Metal1 to Metal5 only
   four-state            RTL and final netlist: no control output unknown after reset
   scan-shift            8 chains of 1,238 and 1,237 flops, scan_en at 29.0 and 37.9 ns
   shift-groups          codes 2, 9 and 15 are those that calibration reaches;
                         spacing 2.368 to 2.954 ns; groups 26.5, 28.2, 23.2, 22.1%
   hold-buffers          0.69% of cell area (551 delay cells)
   ir-drop               printing VDD 0.823%, VSS 0.699% (75.10 mW peak window);
                         shift VDD 0.711%, VSS 0.719% (68.35 mW), at 1.25 times
   ====================  ===========================================================

The shift-group check passes with the codes held since run 28, so the codes
did not move with this layout. Its G2 to G3 spacing at slow, 2.954 ns, is
0.13 ns wider than run 26's, because G3's mean arrival is late with the tree.
The shift-group report of this run is ``runs/r29_shift_groups.rst``, and the
drop maps are ``images/ir_printing_r29.png`` and ``images/ir_shift_r29.png``.

Beside the sign-off, ``make handoff`` on this build passed 45 of 45 items,
``make handoff-checks-fail`` passed, and ``make bd-latency`` gave 11 core
cycles to the sampling edge of ``vid_clk`` (84.62 ns) and 9 to the change of
``vid_lv`` (70.53 ns).

What follows
------------

Run 29 is not a release. Its misses come from the tree, and the fixes are on
main:

- The tree stage cuts each group by zone before its regions (commit
  ``6b50e3a``), judged at global route on this placement in run 31.
- The route stage's gate reads the repair's slack before the antenna repair
  (commit ``ff4b834``), since with the new tree the antenna repair left one
  crossbar net at -2.4 ns in run 31.
- The ECO stage lists shift and capture hold and puts delay cells in front
  of the listed pins, judged on this run's ECO database in run 32.

None of these has been through a full run, and the next ``make
signoff`` from a clean checkout of main is the candidate for release 1.0.
``signoff run --release`` was not run on this build, because the run has
failing checks and its DRC alone takes two hours. The route and ECO stages ran
beside the trials of run 31 and the hand-off, so their times are not
comparable with run 26's.
