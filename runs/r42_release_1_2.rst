Runs 41 and 42: release 1.2, make signoff from a clean checkout
================================================================

Run 42 is one ``make signoff`` from a fresh clone of commit ``f4263ba``, with
an empty build folder, on 12 threads:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It holds the three RTL mends and the video output clear of run 40
(runs/r40), with the global route capacity of ``7ffa162`` and the closing
session's own sizing of ``bb10926``. The sign-off gives SIGNOFF OPEN on the
one ``tool:`` row of the routing check, every other check passes, and every
own check passes. Run 42 is release 1.2.

Flow
----

.. table::

   ===================  ==========  ========================================================
   stage                time        result
   ===================  ==========  ========================================================
   synthesis            75 s
   floorplan to place   8 min 11 s  placement 477 s
   scan stitching       48 s
   clock tree           195 s
   route                6,669 s     global route 0 overflow; tree skew 0.759 ns at global
                                    route, 0.389 ns after routed balancing; setup +0.086 ns
                                    after the repair, -0.194 ns after the antenna repair;
                                    detailed routing 0 violations, three antenna rounds,
                                    626,383 vias
   ECO                  8,400 s     four rounds, the electrical session, the test-mode hold
                                    session and two closing rounds; the gate passes
   finish and GDS       547 s       finish 160 s, GDS with seal ring and fill 387 s
   sign-off and checks  47 min      SIGNOFF OPEN, routing's ``tool:`` row alone; every own
                                    check passes
   ===================  ==========  ========================================================

The route stage repeated run 40's second route: the same 626,383 vias and 0
violations after three antenna rounds.

ECO stage
---------

The repair rounds (134, 102, 114 and 161 s of repair), the electrical
session (5 bank pins buffered, one driver resized, 5 hold delay cells) and
the test-mode hold session (14 delay cells in front of 14 pins for shift and
capture at fast) ran as in run 40. The checking sessions on the extracted
database then found the same seven func setup misses at slow as run 40:

.. code-block:: text

   func slow: setup WNS -0.265 TNS -0.595, hold WNS 0.205 TNS 0.000
   func slow: 0 hold and 7 setup endpoints below their margins (0.10, 0.10 ns)
   func fast: setup WNS 5.009 TNS 0.000, hold WNS 0.100 TNS 0.000

The closing session's own sizing of ``bb10926`` took all seven to between
+0.336 and +1.426 ns at slow before their 23 nets were routed again. The
second closing round put 2 delay cells in front of the two pins 4 ps under
the hold margin at fast, and routed 4 nets again, with 0 router violations.
The stage's gate then passed:

.. code-block:: text

   func slow: setup WNS 0.200 TNS 0.000, hold WNS 0.205 TNS 0.000
   func fast: setup WNS 5.177 TNS 0.000, hold WNS 0.100 TNS 0.000
   shift fast: setup WNS 7.611 TNS 0.000, hold WNS 0.101 TNS 0.000
   capture slow: setup WNS 3.061 TNS 0.000, hold WNS 0.306 TNS 0.000
   capture fast: setup WNS 6.835 TNS 0.000, hold WNS 0.100 TNS 0.000
   ECO gate: every mode passes at every corner

These are the figures of the closing trial on the copy of run 40's ECO
database (runs/r40), so the stage repeats from the same routes.

Sign-off
--------

The sign-off (signoff 1.6d) ran beside the own checks. Its summary lines,
with the notes that bear on the results (the lock line, which compares
nothing in a clone, is left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  placement    3 of 3 items passed, 232 s
   PASS  antenna      1 of 1 items passed, 269 s
   PASS  grid         11 of 11 items passed, 609 s
   PASS  bench        17 of 17 items passed, 621 s
         note: the runs took 117 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    13 of 13 items passed, 884 s
   PASS  coverage     3 of 3 items passed, 928 s
   PASS  parasitics   3 of 3 items passed, 988 s
   PASS  electrical   28 of 28 items passed, 988 s
   PASS  slack        60 of 60 items passed, 990 s
   PASS  corners      15 of 15 items passed, 990 s
   OPEN  routing      5 of 6 items passed, 1292 s
         fail top_layer: 56 nets above Metal5: bd on TopMetal2 at 4233.000 504.000 um, ... [open: tool: ...]
   PASS  macros       11 of 11 items passed, 1785 s
   PASS  power        5 of 5 items passed, 1785 s
   PASS  exceptions   3 of 3 items passed, 1834 s
   PASS  clocks       21 of 21 items passed, 1834 s
   PASS  constrained  26 of 26 items passed, 1834 s
   PASS  sdc          31 of 31 items passed, 1834 s
   PASS  ir           2 of 2 items passed, 2086 s
   PASS  gatesim      24 of 24 items passed, 2136 s
   PASS  lvs          22 of 22 items passed, 2534 s
         note: nothing fails under the pending row banburyn:lvs:shorts in signoff 1.6d: remove the row if its fault is mended
   PASS  rtl          6 of 6 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 2600 s
   PASS  drc          3 of 3 items passed, 2787 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 1034 markers inside black boxes, where a bond pad meets its I/O cell (...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN banburyn (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst slacks in the sign-off's own timing:

.. table::

   =======  ===============  ===============  ===============  ===============
   mode     setup, slow      hold, slow       hold, typical    hold, fast
   =======  ===============  ===============  ===============  ===============
   func     +0.200 ns        +0.205 ns        +0.148 ns        +0.100 ns
   shift    +5.437 ns        +0.306 ns        +0.181 ns        +0.101 ns
   capture  +3.061 ns        +0.306 ns        +0.181 ns        +0.100 ns
   =======  ===============  ===============  ===============  ===============

The routing check's one failing item is the 56 bond-pad nets on TopMetal2,
the pending ``tool:`` row, tried again here with the same result. LVS passes
(22 of 22 items), and the ``tool:`` row of its shorts item stands over
nothing in this layout, as the sign-off's note says. DRC ran the kit's main
decks, fill and grid rules and passes; the kit's extra rules were not run
(``decks.extra_rules`` is false on a design of over 10,000 cells). The bench
passes on the final netlist with all 12 runs, ``test=mbist_abort`` and
``test=scan_enable`` among them, so ``scan_en`` held high and toggled with
``test_mode`` low leaves the inserted scan flops and the registers alone
there. The record check wrote the figures to ``runs/signoff.csv``.

Own checks
----------

``make own-checks`` ran beside the sign-off on the final database, and then
``make lvs-shorts`` and ``make clear-paths``:

.. table::

   ====================  ===========================================================
   check                 run 42
   ====================  ===========================================================
   signal-layers         78,000 signal nets on Metal1 to Metal5 only
   four-state            RTL and final netlist: no control output unknown after reset
   clear-bench-netlist   ``test=dp_clear`` passes in all four phases on the final netlist
   scan-shift            8 chains of 1,238 and 1,237 flops, clean with scan_en at 29.0
                         and 37.9 ns, corrupted at 21.0 ns as it must be
   clock-targets         core skew 0.352 ns slow, 0.265 typical, 0.228 fast; insertion
                         3.287 ns slow, 2.202 typical; group skew at slow G0 0.313,
                         G1 0.250, G2 0.192, G3 0.351 ns
   shift-groups          codes 2, 9 and 15 are those that calibration reaches;
                         spacing 2.350 to 2.757 ns; groups 26.5, 28.2, 23.2, 22.1%
   hold-buffers          0.88% of cell area: 712 delay cells, 11,626.7 of 1,322,198.6
                         um2 (523 ``holdN``, 132 ``eco_hold_N``, 36 ``sram_hold_N``,
                         14 ``eco_test_hold_N``, 5 ``eco_electrical_hold_N``,
                         2 ``eco_close_hold_N``), 78,686 standard cells
   ir-drop               printing VDD 0.748%, VSS 0.722% (79.27 mW peak window);
                         shift VDD 0.799%, VSS 0.872% (68.09 mW), at 1.25 times
   lvs-shorts            the sign-off's lvs check passes and reports no short
   clear-paths           no clear path to the video pads; clear term setup +4.002 ns
                         (slow), hold +0.172 ns (fast)
   ====================  ===========================================================

Beside the sign-off, on the same build, once the GDS was written:

.. table::

   ========================  ===========================================================
   target                    result
   ========================  ===========================================================
   layout picture            ``runs/images/final_r42.png`` (below)
   ``make handoff``          every view written and read back, 45 items pass
   ``make bd-latency``       11 core cycles to the sampling edge of ``vid_clk`` (85.11 ns),
                             9 to the change of ``vid_lv[3]`` (71.30 ns), limit 12
   ``make pad-timing``       ``doc/pad_timing.rst`` renewed as run 42's
   ``check-scripts-fail``    every own check failed on its bad input, the copy with
                             flow-named hold delay cells at 12.77% among them
   ``clear-paths-fail``      both sessions failed on the missing clear term pair
   ``handoff-checks-fail``   every view's check failed on its damaged copy
   ========================  ===========================================================

Run 41
------

Run 41 was the same command on the same commit, in a fresh clone. Its route
stage took 9,215 s, with a three-thread session beside it, and gave the same
626,383 vias and 0 violations as run 40's second route. Its ECO stage was in
its first closing round, with the same predicted slacks as run 40's closing
trial, when the machine was replaced; nothing of its build remains, and it
gives no figure in the documents. The session beside it took a copy of run
40's ECO database, after the closing rounds of ``bb10926`` (runs/r40), by hand
through fill, GDS and a sign-off, to find a fault of the later stages before
the release run reached them; it found none. That copy was not a release, and
its build was lost with the machine.

Picture
-------

.. image:: images/final_r42.png

Run 42's final layout.
