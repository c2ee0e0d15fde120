Run 22: make signoff from a clean checkout of commit 7937734
============================================================

Run 22 is one ``make signoff`` from a fresh clone of commit ``7937734`` with an
empty build folder, on 12 threads, in one command:

.. code-block:: text

   git clone main r22; ln -s <empty folder> r22/build
   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It builds the tree of run 21 (attempt E5) and the ECO with pin-side buffers at
the SRAM inputs and the repeated global route of run 20. Commits after
``7937734`` change records, documents and the engine tests in ``formal/`` only,
none of which is an input of a flow stage or of the sign-off.

.. figure:: images/final_r22.png
   :width: 100%

   Final layout of run 22 (DEF of the final database).

Flow
----

.. table::

   ====================  ==========  =====================================================
   stage                 time        result
   ====================  ==========  =====================================================
   synthesis             64 s
   floorplan to place    7 min       placement 415 s
   scan stitching        49 s
   clock tree            218 s       18 buffers split for fanout, 42 twins (6 fed one
                                     level up), 14 registers moved off branch nets, no
                                     clock net over 8 loads
   route                 1 h 50 min  global route 0 overflow; detailed route 0
                                     violations, antennas clean after two rounds
   ECO                   1 h 11 min  four rounds, each global route repeated at half the
                                     layer reserve after GRT-0116; 0 router violations
   finish and GDS        12 min      60% utilization, 3,161,349 um2 of cells
   sign-off and checks   2 h 16 min  DRC alone 8,317 s; own checks beside it
   ====================  ==========  =====================================================

Clock tree and global route
---------------------------

The tree stage and the global route repeat run 21's attempt E5 exactly on the
new placement, which is run 18's:

.. code-block:: text

   tree at global route: core_clk 9025 registers, arrival 2.780 to 3.667 ns, skew 0.887 ns
   tree after routed balancing: core_clk 9025 registers, arrival 2.902 to 3.542 ns, skew 0.641 ns,
     clock-pin slew up to 0.068 ns (u_core/u_mbist/check_first[0]$_DFF_PN0_/CLK)
   after repair at global route
     slow setup WNS 0.052 TNS 0.000, hold WNS 0.155 TNS 0.000
     fast setup WNS 4.639 TNS 0.000, hold WNS 0.100 TNS 0.000
   after antenna repair
     slow setup WNS 0.053 TNS 0.000, hold WNS 0.155 TNS 0.000
     fast setup WNS 4.641 TNS 0.000, hold WNS 0.073 TNS 0.000

.. figure:: images/clock_tree_r22.png
   :width: 100%

   Clock nets of run 22 over the floorplan, from the tree stage's database
   (``make clock-picture``).

ECO
---

Each round repairs on the routed database with extracted parasitics at the
sign-off's capacitance factors, routes the changed nets globally and predicts
from those routes. Every incremental global route left overflow with the full
layer reserve (GRT-0116) and routed clean when repeated with half of it.

.. table::

   =====  ==========================================  ======  =====  ===========  ===========
   round  changes                                     slew    cap    setup slow   hold fast
   =====  ==========================================  ======  =====  ===========  ===========
   1      323 drivers (252 resized, 48 buffered),     48      25     +0.073       -0.005
          6 SRAM pin buffers, 26 delay cells
   2      37 drivers (7 resized), 21 SRAM pin         37      25     +0.120       +0.082
          buffers, 10 delay cells
   3      31 drivers (5 resized), 9 SRAM pin buffers  30      24     -0.039       +0.082
   4      33 drivers (6 resized, 1 buffered), 6 SRAM  30      24     +0.273       +0.082
          pin buffers
   =====  ==========================================  ======  =====  ===========  ===========

The counts are the ECO's own prediction at slow after each round's global
route, before detailed routing; 24 of the capacitance pins are output pads
whose board load lies above their Liberty limit.

Extracted timing after the ECO
------------------------------

The ECO stage's own extraction, with the sign-off's capacitance factors:

.. code-block:: text

   5_3_eco func slow: setup WNS 0.339 TNS 0.000, hold WNS 0.231 TNS 0.000, slew 31, capacitance 27
   5_3_eco func fast: setup WNS 5.072 TNS 0.000, hold WNS 0.073 TNS 0.000, slew 26, capacitance 24
   5_3_eco shift fast: setup WNS 7.640 TNS 0.000, hold WNS 0.051 TNS 0.000, slew 26, capacitance 24
   5_3_eco capture slow: setup WNS 2.431 TNS 0.000, hold WNS 0.243 TNS 0.000, slew 31, capacitance 27

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8317 s
   figures: ... die_area_um2=9.3788e+06 cell_area_um2=1.2804e+06 power_mw=100.62
     setup_slack_ns=0.33885 hold_slack_ns=0.050532
   SIGNOFF OPEN banburyn (not signed off): 26 passed; open: routing, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures. The lock check had no locked
copy beside the clone and reported N/A.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1131 s
   PASS  clocks       21 of 21 items passed, 1561 s
   PASS  gatesim      18 of 18 items passed, 1296 s
   PASS  power        5 of 5 items passed, 1244 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  lvs          22 of 22 items passed, 2863 s
   OPEN  electrical   16 of 28 items passed, 1106 s
         fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core/g_bank[2].u_bank/macro/macro/A_DIN[35] 0.6282 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_core/u_bank_xbar/place23496/X 323.4 fF (at most 300)
   OPEN  routing      5 of 6 items passed, 1305 s
         fail top_layer: 56 nets above Metal5: bd on TopMetal2 at 4233.000 504.000 um, ...

Every setup and hold item passes in the three modes at the three corners, the
sign-off's slack equals the ECO stage's extracted prediction to the picosecond, and
the bench passes on the final netlist in every run, ``test=mbist`` included.

.. table:: Worst slack over every path of the sign-off's timing reports (ns)

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   mode     setup slow  setup typ.  setup fast  hold slow   hold typ.   hold fast
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   func     +0.339      +3.360      +5.072      +0.231      +0.140      +0.073
   shift    +5.594      +6.922      +7.640      +0.243      +0.119      +0.051
   capture  +2.431      +5.175      +6.730      +0.243      +0.119      +0.051
   =======  ==========  ==========  ==========  ==========  ==========  ==========

The electrical misses are small. Seven SRAM inputs are over their 0.595 ns
slew limit at slow by 0.2 to 33 ps, six of them on write data that two banks
of a column share (``A_DIN[35]`` and ``A_DIN[2]`` of banks 2 and 6,
``A_DIN[26]`` of banks 3 and 7) and one address bit of bank 10. Three drivers
are over 300 fF by 8 to 23 fF. The ECO buffers an SRAM pin only when its slew
is over the limit on global-route parasitics, and detailed routing added the
rest, so the next step is a margin on that test. The routing row is the
sign-off's count of the bond-pad nets, as before (``tool:``).

Own checks
----------

``make own-checks`` ran beside the sign-off on the same database and passed
every check.

.. table::

   ==========================================  ===========================  ===============
   figure                                      run 22                       limit
   ==========================================  ===========================  ===============
   core skew slow, typical, fast               0.555, 0.387, 0.299 ns       0.6 ns
   core insertion slow, typical, fast          3.314, 2.219, 1.581 ns       3.5 ns
   in-group skew at slow, G0 to G3             0.381, 0.322, 0.178, 0.555   0.6 ns
   stagger spacing, every corner               2.363 to 2.622 ns            2.0 to 3.0 ns
   group shares                                27.2, 27.6, 22.4, 22.7%      30%
   hold buffers                                0.64% of cell area (503)     10%
   IR printing, 1.25 x peak (93.25 mW)         VDD 0.681%, VSS 0.652%       2%
   IR shift, 1.25 x peak (84.70 mW)            VDD 0.895%, VSS 0.732%       2%
   signal layers                               75,463 nets on Metal1-5      Metal1 to Metal5
   four-state (RTL, netlist), scan shift       pass
   ==========================================  ===========================  ===============

Hand-off and reports
--------------------

On the same build, ``make -o gds handoff NUM_CORES=2`` wrote every view in 292 s
and read them back: 45 of 45 hand-off items pass, the video arcs of the
Liberty views within 0.05 ns of the netlist at each corner. ``make
handoff-checks-fail`` saw every view's check fail on its damaged copy.
``make bd-latency`` gives 11 core cycles from ``bd`` to the sampling edge of
``vid_clk`` (limit 12) and 9 cycles to the change of ``vid_lv`` at its pad.
``make shift-group-report`` wrote the shift-group report, committed as
``r22_shift_groups.rst``. The sign-off's sampled IR drop at the workload's power is
0.79% on VDD and 0.72% on VSS.

.. figure:: images/ir_printing_r22.png
   :width: 60%

   Static drop at 1.25 times the printing peak, run 22.

.. figure:: images/ir_shift_r22.png
   :width: 60%

   Static drop at 1.25 times the shift peak, run 22.

Not run
-------

- ``signoff run --release`` was not run on this build. Its DRC alone takes
  about two hours, and the open rows above fail it by definition.
- The RTL of run 22 has the fault that run 24 found (pixels lost after a dip
  below a whole line). Its fix (run 25) came after this run and has not been
  through the flow.

