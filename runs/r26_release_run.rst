Run 26: make signoff from a clean checkout of commit be7c9d5
============================================================

Run 26 is one ``make signoff`` from a fresh clone of main with an empty build
folder, on 12 threads, in one command:

.. code-block:: text

   git clone main r26; ln -s <empty folder> r26/build
   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It is the first full run of the RTL with five word slots (run 25) and of the
ECO's margins for detailed routing. The clone was made at ``b88ee47`` and,
during the clock tree stage, fast-forwarded to ``be7c9d5``, which changes only
``flow/eco.tcl``. That file is an input of the ECO stage alone, which had not
started, and stages are judged by the content of their inputs, so the run is
the same as a clean run of ``be7c9d5``.

.. figure:: images/final_r26.png
   :width: 100%

   Final layout of run 26 (DEF of the final database).

Flow
----

.. table::

   ====================  ==========  =====================================================
   stage                 time        result
   ====================  ==========  =====================================================
   synthesis             67 s
   floorplan to place    6 min       placement 341 s
   scan stitching        40 s
   clock tree            175 s
   route                 1 h 25 min  global route 0 overflow; detailed route 0
                                     violations, antennas clean
   ECO                   36 min      four rounds, no incremental global route
                                     overflowed; 0 router violations
   finish and GDS        8 min       60% utilization, 3,194,665 um2 of cells
   sign-off and checks   2 h 12 min  DRC alone 7,886 s; own checks beside it
   ====================  ==========  =====================================================

Clock tree and global route
---------------------------

.. code-block:: text

   tree at global route: core_clk 9293 registers, arrival 2.930 to 3.390 ns, skew 0.460 ns
   tree after routed balancing: core_clk 9293 registers, arrival 2.930 to 3.325 ns, skew 0.394 ns,
     clock-pin slew up to 0.064 ns
   after repair at global route
     slow setup WNS 0.106 TNS 0.000, hold WNS 0.227 TNS 0.000
     fast setup WNS 3.915 TNS 0.000, hold WNS 0.100 TNS 0.000

.. figure:: images/clock_tree_r26.png
   :width: 100%

   Clock nets of run 26 over the floorplan, from the tree stage's database
   (``make clock-picture``).

ECO
---

The ECO now buffers an SRAM input whose slew on global routes is over 0.5 ns,
not only over its 0.595 ns limit, and strengthens a driver loaded with more
than 90% of its cell's capacitance limit. Both margins come from what detailed
routing added in run 22.

.. table::

   =====  ==========================================  ======  =====  ===========  ===========
   round  changes                                     slew    cap    setup slow   hold fast
   =====  ==========================================  ======  =====  ===========  ===========
   1      355 drivers (299 resized, 31 buffered),     30      26     +0.371       +0.037
          200 SRAM pin buffers, 13 delay cells
   2      30 drivers (3 resized), 7 SRAM pin          28      25     +0.328       +0.082
          buffers, 3 delay cells
   3      26 drivers, 4 SRAM pin buffers              26      25     +0.280       +0.082
   4      25 drivers, 2 SRAM pin buffers              26      25     +0.328       +0.082
   =====  ==========================================  ======  =====  ===========  ===========

The counts are the ECO's prediction at slow after each round's global route;
24 of the pins are output pads whose board load lies above their Liberty
limit. After detailed routing the extracted slow setup was 0.273 ns worse
than the last prediction (run 22: 0.066 ns better). The worst path is in the
MBIST comparator, whose ``check_second`` registers drive compare logic beside
every bank over long wires.

.. code-block:: text

   5_3_eco func slow: setup WNS 0.055 TNS 0.000, hold WNS 0.241 TNS 0.000, slew 24, capacitance 26
   5_3_eco func fast: setup WNS 4.948 TNS 0.000, hold WNS 0.072 TNS 0.000, slew 24, capacitance 24
   5_3_eco shift fast: setup WNS 7.678 TNS 0.000, hold WNS 0.072 TNS 0.000, slew 24, capacitance 24
   5_3_eco capture slow: setup WNS 3.179 TNS 0.000, hold WNS 0.241 TNS 0.000, slew 24, capacitance 26

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7886 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail die_area_um2: 9.4308e+06 (at most 9.38e+06)
   figures: synth_cells=67272 die_area_um2=9.4308e+06 cell_area_um2=1.3137e+06 power_mw=101.96
     setup_slack_ns=0.055371 hold_slack_ns=0.071723
   SIGNOFF FAIL banburyn (not signed off): 24 passed; failed: lvs, goals; open: routing, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended with status 2, because the sign-off failed and the own
check ``shift-groups`` failed. ``runs/signoff.csv`` holds this run's figures.

The die is 4,338 by 2,174 um, 12 um taller than run 22's. The floorplan script
sized the core from the synthesized cell area at 53% utilization, and the fifth
word slot's cells (67,272 cells at synthesis against 65,195) added 12 um to
the height, past the locked goal of 9,380,000 um2. The floorplan script now
caps the die at run 12's height of 2,162 um (commit ``cd478cb``), which starts
placement at about 53.4% utilization; a trial of the floorplan
and placement stages on main gives 4,338 by 2,162 um again and places at 58%
utilization (3,046,624 um2 of cells). That change moves every stage of
the next run.


.. code-block:: text

   OPEN  electrical   22 of 28 items passed, 508 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
           u_core/g_bank[2].u_bank/macro/macro/A_DOUT[8] 81.11 fF (at most 64),
           u_core/g_bank[9].u_bank/rd_data[2]$_DFF_PN0_/Q 302.9 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst
           u_core/g_bank[2].u_bank/macro/macro/A_DOUT[8] 72.88 fF (at most 64)
         (the same pins in shift and capture)
   OPEN  routing      5 of 6 items passed, 1036 s
         fail top_layer: 56 nets above Metal5: bd on TopMetal2 at 4233.000 506.000 um, ...
   FAIL  lvs          21 of 22 items passed, 2410 s
         fail shorts: 1 shorts: u_core/u_rls_estimator/u_update/_2088_
           [u_core/u_rls_estimator/u_update/_6039_/Y (1121.52, 674.73)] with
           u_core/u_rls_estimator/u_update/_2095_ [u_core/u_rls_estimator/u_update/_6046_/Y (1124.40, 678.51)]

.. table:: Worst slack over every path of the sign-off's timing reports (ns)

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   mode     setup slow  setup typ.  setup fast  hold slow   hold typ.   hold fast
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   func     +0.055      +3.221      +4.948      +0.241      +0.144      +0.072
   shift    +5.687      +6.982      +7.678      +0.241      +0.143      +0.072
   capture  +3.179      +5.621      +6.941      +0.241      +0.143      +0.072
   =======  ==========  ==========  ==========  ==========  ==========  ==========

Every slew item now passes: the seven SRAM inputs of run 22 are buffered, and
its three crossbar drivers are strengthened. Two capacitance items remain, and
neither pin was over its limit on global routes. Bank 2's ``A_DOUT[8]`` drives
its output register 141 um away over 78 fF of wire against the SRAM output's
64 fF limit, and a ``sdfrbpq_1`` in bank 9 drives 292 fF of wire to the
crossbar and the MBIST. Both nets were routed again by the ECO, and detailed
routing made them longer than their global routes. The ECO cannot see this
before detailed routing, so the fix is a session on the extracted wires after
it (run 28).

LVS reports one short between two nets of the estimator's update unit. Both
are short local nets into one ``nor3_1`` (``_6047_``, inputs B and C), with
their drivers one row apart. A trace of the connected shapes round the four
pins with KLayout (Metal1 to Metal4 with their pin and fill datatypes, the
vias, contacts, poly and source-drain diffusion, flattened), in the final GDS
and in the sign-off's own ``extracted.gds``, finds the two nets apart.

The short comes from the extraction's reading of the GDS. The two nets land on
pins B and C with Via1 cuts 0.22 um apart, the kit's minimum Via1 spacing. The
kit's Magic input rules read each Via1 cut grown by 110 nm on every side and
then shrunk (``grow 5``, ``grow 105``, ``shrink 105``, ``shrink 95``, ``grow
95`` for ``m2c``), so two cuts 0.22 um apart become one contact that joins the
Metal1 of both pins. Magic run with the kit's ``magicrc`` on a 20 by 16 um clip
of ``extracted.gds``, flattened and with labels on pins B and C, shows it:

.. code-block:: text

   as drawn, cuts 0.220 um apart:    net of PINB: metal1 via1 metal2 ... labels PINB, PINC
   C cut moved 5 nm, 0.225 um apart: net of PINB: metal1 via1 metal2 ... labels PINB

The sign-off's LVS check is thus wrong for a layout that uses the minimum Via1
spacing between nets, and the item stands as a ``tool:`` row. Via2 is read by
the same rule. No own check stands in for it yet.

Own checks
----------

``make own-checks`` ran beside the sign-off on the same database. Every check
passed except ``shift-groups``:

.. code-block:: text

   CHECK slow shift sdc_code 1 (calibration reaches 2) FAIL
   CHECK typical shift sdc_code 8 (calibration reaches 9) FAIL
   trial code  1: replica slack   0.853 ns        (run 22: -0.250 ns)
   trial code  2: replica slack  -1.312 ns

On this layout the stagger calibration stops one code later at slow and at
typical than on run 22's, because the replica's edge arrives 1.1 ns earlier
against its sample at slow. The shift constraints held run 22's codes, so the
sign-off timed shift mode with a stagger that this chip would not calibrate
to. Run 28 holds the new codes and checks shift timing with them.

.. table::

   ==========================================  ===========================  ===============
   figure                                      run 26                       limit
   ==========================================  ===========================  ===============
   core skew slow, typical, fast               0.560, 0.458, 0.385 ns       0.6 ns
   core insertion slow, typical, fast          3.369, 2.279, 1.640 ns       3.5 ns
   in-group skew at slow, G0 to G3             0.372, 0.229, 0.333, 0.431   0.6 ns
   stagger spacing at the calibrated codes     2.363 to 2.822 ns            2.0 to 3.0 ns
   group shares                                26.5, 28.2, 23.2, 22.1%      30%
   stagger code held against calibration       1 for 2 at slow, 8 for 9     equal
                                               at typical, 15 at fast       
   hold buffers                                0.66% of cell area (533)     10%
   IR printing, 1.25 x peak (94.27 mW)         VDD 0.708%, VSS 0.679%       2%
   IR shift, 1.25 x peak (85.60 mW)            VDD 0.814%, VSS 0.685%       2%
   signal layers                               77,893 nets on Metal1-5      Metal1 to Metal5
   four-state (RTL, netlist), scan shift       pass
   ==========================================  ===========================  ===============

Hand-off and reports
--------------------

On the same build, ``make -o gds handoff NUM_CORES=2`` wrote every view in 177 s
and read them back: 45 of 45 hand-off items pass, the video arcs of the Liberty
views within 0.05 ns of the netlist at each corner. ``make
handoff-checks-fail`` saw every view's check fail on its damaged copy. ``make
bd-latency`` gives 11 core cycles from ``bd`` to the sampling edge of
``vid_clk`` (84.69 ns, limit 12 cycles) and 9 cycles to the change of
``vid_lv`` at its pad (70.65 ns). ``make pad-timing RUN=26`` wrote the
integration notes' timing tables at the pads. The shift-group report of this
database, with the codes that calibration reaches, is ``r26_shift_groups.rst``.

.. figure:: images/ir_printing_r26.png
   :width: 60%

   Static drop at 1.25 times the printing peak, run 26.

.. figure:: images/ir_shift_r26.png
   :width: 60%

   Static drop at 1.25 times the shift peak, run 26.

Not run
-------

- ``signoff run --release`` was not run on this build. Its DRC alone takes
  about two hours, and the open rows above fail it by definition.
