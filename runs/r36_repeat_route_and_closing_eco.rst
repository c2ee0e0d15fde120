Run 36: a repeated route, and the ECO closed on its extraction
================================================================

Run 36 answers run 35 in four parts, each on run 33's databases on the same
machine: the route stage repeated from run 33's tree database, the ECO stage's
new closing rounds and gate tried on run 33's ECO database, the new fill drawn
on run 33's layout and judged by the sign-off's DRC, and the changed ECO stage,
finish and GDS run on the repeated route.

Repeated route
--------------

The route stage ran again on 12 threads from run 33's ``4_cts.odb``, in a
session of its own with run 33's scripts (commit ``f1fe327``):

.. code-block:: text

   FLOW_BUILD=<copy of run 33's results to 4_cts.odb> openroad -threads 12 flow/route.tcl

The log repeated run 33's line for line, times aside, through global routing,
repair, antenna repair, detailed routing and the three antenna rounds, and both
saved databases are byte for byte equal to run 33's:

.. code-block:: text

   cmp 5_1_grt.odb <run 33>/5_1_grt.odb      (no output: equal)
   cmp route.guide <run 33>/route.guide      (no output: equal)
   cmp 5_2_route.odb <run 33>/5_2_route.odb  (no output: equal)

So on this machine at 12 threads the route stage repeats exactly, and a
repeat on one machine does not reproduce the parting of run 35 from run 33 in
detailed routing. Run 35's build is not on this machine, and what parted the
two was not found.

Extraction repeats: ``extract.tcl`` on run 33's ``5_2_route.odb`` at 2
threads wrote a SPEF equal to run 33's, written at 12 threads, in every line
but its date.

Closing rounds on run 33's ECO database
---------------------------------------

The checking sessions and one closing round ran on a copy of run 33's
``5_3_eco.odb`` with its SPEFs (3 threads for the closing session):

.. code-block:: text

   func fast: setup WNS 5.192 TNS 0.000, hold WNS 0.020 TNS 0.000, 0 drivers without full parasitics
   func fast: 31 hold and 0 setup endpoints below their margins (0.10, 0.10 ns), ...
   ECO close, round 1: 47 pins below the hold margin, 0 setup endpoints below 0.10 ns
   ECO close: 47 delay cells in front of 47 pins
   ECO close: hold read again, 0 more pins below the margin, 0 delay cells
   ECO close: 92 nets to route again
   ECO close: router violations 0
   ECO gate: every mode passes at every corner

.. table::

   =======  ===============  ===============  ===============  ===============
   mode     slow setup       slow hold        typical hold     fast hold
   =======  ===============  ===============  ===============  ===============
   func     +0.189 / +0.189  +0.134 / +0.190  +0.088 / +0.158  +0.020 / +0.100
   shift    +5.983 / +5.983  +0.278 / +0.280  +0.170 / +0.186  +0.082 / +0.100
   capture  +2.352 / +2.352  +0.278 / +0.280  +0.170 / +0.186  +0.082 / +0.100
   =======  ===============  ===============  ===============  ===============

Each cell gives run 33's figure before and after the round, in ns. Every
listed pin took its cells, none was capped by setup, and the video outputs
took one delay cell each in front of their pads (``vid_lv[3]`` had +0.020 ns
at fast). One shift endpoint stayed 0.4 ps under the margin. The round took
15 minutes on 3 threads, most of it in the detailed router.

The gate on a planted miss
--------------------------

``tests/cases/bad_eco_hold_miss.tcl`` turned the 107 delay cells in front of
the bank inputs of the same database into buffers, and the gate session in
func at slow failed:

.. code-block:: text

   planted: 107 delay cells in front of bank inputs are now sg13g2_buf_1
   func slow: setup WNS 0.189 TNS 0.000, hold WNS -0.234 TNS -2.518, 0 drivers without full parasitics
   Error: eco_check.tcl, 169 ECO gate: func slow fails: hold -0.234 ns

A first try turned only one delay cell into a buffer, at bank 0's
``A_DIN[23]``, and the gate passed, since that pin kept +0.134 ns or more.
The case now turns all of them.

The electrical session's hold read-back
---------------------------------------

With the design's capacitance limit lowered to 0.10 pF for its report, the
electrical session on the same database resized 2,689 drivers and added 574
buffers, and its hold read-back then listed 173 func endpoints below the
margin, bank inputs first:

.. code-block:: text

   ECO electrical: hold -0.507 ns at u_core/g_bank[9].u_bank/macro/macro/A_DIN[31], 3 of 3 delay cells
   ECO electrical: hold -0.396 ns at u_core/g_bank[9].u_bank/macro/macro/A_DIN[29], 3 of 3 delay cells

This is the mechanism of run 35: a stronger driver on a write-data net takes
hold from every bank input behind it. The first version of the read-back
crashed here (signal 11 in the timer's ``getProperty``), since it read the
next path's slack after inserting a cell, which leaves the paths invalid. It
now lists the pins first.

Fill on run 33's layout
-----------------------

.. table::

   ========  ======================  ======================
   layer     strips (run 33)         rectangles (run 36)
   ========  ======================  ======================
   Metal2    85,733, 614,041 um2     113,072, 517,255 um2
   Metal3    64,284, 490,980 um2     81,152, 470,996 um2
   ========  ======================  ======================

The rectangles cover 16% less of Metal2 than the strips did, about one point
of the layer's 45.7% density in run 33.

The sign-off's DRC alone (``signoff run signoff/banburyn.toml --only drc``,
own ``--out``) ran on run 33's database with its GDS filled again by the new
script, before the grid fix below:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 9013 s
         fail rule/metal3_filler_Offgrid: 34 of '3.1 metal3_filler_Offgrid: metal3_filler layer
              is Offgrid (All features are on a drawing grid of 5 nm)' at (4132.67, 2017.18) ...

Every filler width, spacing and density rule passed, Metal2 at 44.64% over the
die (run 33: 45.68%). The 34 markers lie at the die's top right corner, where a
convex piece cut beside a 45 degree edge ended off the 5 nm grid (17
rectangles, such as 4130.820 to 4132.674 um). The script now draws each piece
in to the grid first (commit ``0ec4b45``), and a count of the rectangles'
corners on run 33's layout then found all 113,072 on Metal2 and 81,152 on
Metal3 on the grid. No sign-off DRC has run on the script since that fix.

The changed ECO on the repeated route
-------------------------------------

With the repeated route, which is run 33's, the changed flow ran from the ECO
stage on: ``make signoff NUM_CORES=12 SIGNOFF_CORES=12`` in a clone of commit
``64696fc`` whose build held run 33's databases and stamps up to the tree and
the repeated route, so that every stage before the ECO was up to date. The
ECO stage took 5,181 s (run 33: 3,824 s), with CI and the fill's DRC running
beside it.

.. table::

   ==========================  =============================  =============================
   step                        run 33                         run 36
   ==========================  =============================  =============================
   repair round 1              304 resized, 31 delay cells    304 resized, 53 delay cells
   rounds 2 to 4               3 delay cells                  6 delay cells
   electrical session          7 bank pins buffered,          7 bank pins buffered,
                               4 drivers resized              8 drivers resized, then 2
                                                              delay cells at bank inputs
                                                              left at 0.094 and 0.095 ns
   test-mode hold session      13 delay cells                 28 delay cells
   closing round 1             (none)                         5 delay cells; func fast hold
                                                              +0.019 ns before it
   closing round 2             (none)                         nothing below a margin
   ==========================  =============================  =============================

The electrical session's read-back found two bank inputs that its changes had
taken just under the margin, the case of run 35 on a smaller scale. The gate
then read every mode at every corner on the final extraction:

.. code-block:: text

   func slow: setup WNS 0.240 TNS 0.000, hold WNS 0.186 TNS 0.000, 0 drivers without full parasitics
   func typical: setup WNS 3.502 TNS 0.000, hold WNS 0.153 TNS 0.000, ...
   func fast: setup WNS 5.201 TNS 0.000, hold WNS 0.102 TNS 0.000, ...
   shift fast: setup WNS 7.774 TNS 0.000, hold WNS 0.100 TNS 0.000, ...
   capture slow: setup WNS 2.390 TNS 0.000, hold WNS 0.278 TNS 0.000, ...
   capture fast: setup WNS 6.592 TNS 0.000, hold WNS 0.100 TNS 0.000, ...
   ECO gate: every mode passes at every corner

.. table::

   =======  ===============  ===============  ===============  ===============
   mode     slow setup       slow hold        typical hold     fast hold
   =======  ===============  ===============  ===============  ===============
   func     +0.189 / +0.240  +0.134 / +0.186  +0.088 / +0.153  +0.020 / +0.102
   shift    +5.983 / +5.983  +0.278 / +0.278  +0.170 / +0.180  +0.082 / +0.100
   capture  +2.352 / +2.390  +0.278 / +0.278  +0.170 / +0.180  +0.082 / +0.100
   =======  ===============  ===============  ===============  ===============

Each cell gives run 33's and run 36's figure at the end of the ECO stage, in
ns. ``make eco-gate-fail`` on this build planted the miss in 118 delay cells
and failed as it must:

.. code-block:: text

   planted: 118 delay cells in front of bank inputs are now sg13g2_buf_1
   Error: eco_check.tcl, 169 ECO gate: func slow fails: hold -0.167 ns
   eco-gate-fail: PASS, the gate failed on the planted hold miss

Finish took 221 s and GDS about 8 minutes. The final DEF holds 78,883
standard cells (run 33: 78,837), fill and decap left out.

.. figure:: images/final_r36.png
   :width: 100%

   Final layout of run 36 (DEF of the final database).

``make signoff`` then ran the sign-off and the own checks on this build. When
this record was written the DRC, which takes about 2.5 hours, had not ended,
and the GDS carries the fill from before the grid fix, so its DRC is expected
to show the same kind of Offgrid markers. Every other check had ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  bench        15 of 15 items passed, 256 s
   PASS  electrical   28 of 28 items passed, 1066 s
   PASS  slack        60 of 60 items passed, 1088 s
   PASS  clocks       21 of 21 items passed, 1149 s
   OPEN  routing      5 of 6 items passed, 1203 s   (the top_layer tool row)
   PASS  gatesim      20 of 20 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  mutants      2 of 2 items passed, 1979 s
   PASS  lvs          22 of 22 items passed, 3321 s

The sign-off's worst slacks equal the gate's to the picosecond: func setup
+0.240 ns at slow, func hold +0.186 ns slow, +0.153 ns typical and +0.102 ns
fast, shift and capture hold +0.278, +0.180 and +0.100 ns.

Own checks, all passing: signal layers 78,137 nets; four-state on RTL and
netlist; core skew 0.523 ns and insertion 3.378 ns at slow, G3 shift skew
0.475 ns; stagger codes 2, 9 and 15 confirmed, spacing 2.355 to 2.806 ns;
hold buffers 0.66% of cell area; IR printing 0.754 and 0.672%, shift 0.712 and
0.721%. Scan shift failed first on a missing chain list, because the build's
copy of run 33's stages held the databases and not the stitch stage's
reports. With run 33's ``scan_chains.txt`` copied in, ``make scan-shift``
passed on this netlist (chains of 1,238 and 1,237 flops).

What was not run
----------------

- No stage before the ECO ran in this build, and no clean checkout built it,
  so run 36 is not a release run.
- The sign-off's DRC of run 36's own GDS had not ended, and no DRC has judged
  the fill since the grid fix.
- The hand-off views and the release bars were not built or run on run 36.
