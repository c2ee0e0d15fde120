Run 40: three RTL mends and the video output clear, laid out from synthesis
==========================================================================

Three faults were found at the chip's ports in the RTL of release 1.0.1 with
the release 1.1 patch applied. Commit ``72f33af`` mends them in the RTL,
folds the video output clear of the release 1.1 ECO into the RTL and the
testbench, and changes scan insertion and the stitching check to match. Run
40 lays the result out from synthesis in a fresh clone, with an empty build
folder, on 12 threads:

.. code-block:: text

   make final NUM_CORES=12      (commit 72f33af; from the route stage on, 7ffa162)

It was to be followed by ``make signoff`` in the same clone. The ECO stage
failed in its closing session when OpenROAD crashed, so nothing reached
finish, the GDS or the sign-off, and release 1.2 is not made.

Faults and mends
----------------

.. table::

   ========================  ===================================================  ============================================
   fault                     cause                                                mend
   ========================  ===================================================  ============================================
   MBIST aborted by          ``rst_dp_n`` was released two cycles after           a register of ``mbist`` (``hold``, the run
   ``dp_hold`` leaves BIST   ``dp_hold`` fell, and the estimator's first          state, glitch-free) holds the datapath reset
   words in set 0            initialization writes met ``A_BIST_EN`` still high   request until the run has left the BIST ports
                             for the abort and three drain cycles
   ``scan_en`` high with     every clock gate's SCE and every scan flop's SE      one kit AND, ``u_core/u_scan_enable``, of
   ``test_mode`` low         took the raw pad                                     ``scan_en`` and ``test_mode`` drives every
   corrupts registers                                                             SCE; scan insertion and the stitching check
                                                                                  follow its output
   link reset lets the       ``pop`` read the FIFO's empty flag and head word     the writer pops nothing and loads no write
   writer sample FIFO        while ``rst_fifo_rd_n`` cleared them, on an          data while the link reset request is 1
   state being cleared       untimed path
   ========================  ===================================================  ============================================

The same cause as the third fault was looked for at every reset. At the
datapath reset, registers outside ``rst_dp_n`` took datapath outputs in the
cycle in which the reset cleared them: the video output registers (the ECO's
fault, now mended by the clear at their own edge), the line banks' and the
estimator store's functional ports, the sticky flags, the image-done bit and
the coefficient read register. Each now takes those outputs through a
synchronous mask of ``dp_reset`` and ``dp_hold`` in func mode. At ``rst_n``
every register is reset together, and the write side of the link FIFO and the
link receiver are cleared by the same request as the read side, whose pointer
synchronizers they feed. The SPI read register samples status only at a read
strobe, which cannot fall in the core cycle of a register write, so it needs
no mask.

Global route
------------

The first route stage on the new placement stopped on global routing:

.. code-block:: text

   Metal2          633450        187268           29.56%             0 /  1 / 32
   Metal3         1088909        359161           32.98%             5 /  0 / 86
   Metal4         1183960        107348            9.07%             1 /  2 / 20
   Metal5         1548837        193271           12.48%             5 /  0 / 37
   Total          4455156        847048           19.01%            11 /  3 / 175
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell lay at the ends of the channel between bank rows 4 to 7
and 0 to 3, beside banks 2 and 6 (x 2,250 to 2,320 um and 2,950 to 3,035 um,
y 1,447 to 1,690 um), on the crossbar's horizontal routes out of the
corridors. The channel's cell density there was 0.28, no higher than in column
2, so the routes and not the placement were short of room. On the same tree
database, Metal3 at 0.2 and Metal5 at 0 (from 0.3 and 0.05) routed with no
overflow in 16 iterations, with Metal3 at 29.7% and Metal2 at 31.0% of their
resources. Commit ``7ffa162`` sets them, and the route stage ran again from the
tree database.

Flow
----

.. table::

   ===================  ==========  ========================================================
   stage                time        result
   ===================  ==========  ========================================================
   synthesis            49 s        ``u_core/u_scan_enable`` kept as the kit's ``and2_1``
   floorplan to place   6 min 30 s  58% utilization after placement, TNS 0
   scan stitching       41 s        every SCE on the scan enable tree: 1,797 nets, 36 clock
                                    gates, the stagger gate tied low
   clock tree           185 s       slow setup +0.134 ns after the tree's hold repair
   route, first         13 min      stopped on 175 overflows (above)
   route                7,040 s     tree skew 0.759 ns at global route, 0.389 ns after
                                    routed balancing; setup +0.086 ns after the repair,
                                    -0.194 ns after the antenna repair; detailed routing
                                    0 violations (49 min), three antenna rounds
   ECO                  1 h 58 min  failed in the first closing round (below)
   ===================  ==========  ========================================================

ECO stage
---------

The repair rounds, the electrical session (5 bank pins buffered, 5 hold delay
cells) and the test-mode hold sessions (14 delay cells for shift at fast) ran
as planned. The checking sessions on the extracted database then gave:

.. code-block:: text

   func slow: setup WNS -0.265 TNS -0.595, hold WNS 0.205 TNS 0.000
   func fast: setup WNS 5.009 TNS 0.000, hold WNS 0.100 TNS 0.000
   func slow: 0 hold and 7 setup endpoints below their margins (0.10, 0.10 ns)
   shift and capture: 0 endpoints below their margins at every corner

The seven are four MBIST compare registers (``bank_fail[11]``, ``[10]``,
``[6]``, ``[5]``) and three crossbar response registers. On the worst, the
expected pattern bit ``check_second[0]`` reaches the compare of bank 11 through
``buf_1`` and ``buf_2`` repeaters with output slews of 1.3 to 1.5 ns. The
closing session's ``repair_timing -sequence sizeup`` then crashed:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

Sessions on the same database showed the cause. ``repair_timing`` with the
extracted parasitics read crashed at its first resize with or without the
session's global-route layer settings, and with placement estimates set first
and the extraction read after them. With placement estimates alone it did not
crash, but it then times on the wrong wires. A plain ``swapMaster`` did not
crash. So the resizer calls into the global router, which has no routes in
that session. Commit ``bb10926`` replaces the call with sizing of its own:
each driver on the path of a func setup miss whose output slews over 0.5 ns at
slow takes the next stronger size, in up to four passes. On a copy of run 40's
ECO database the first closing round took all seven misses to between +0.336
and +1.426 ns at slow with 16 resizes, before their nets were routed again.
After those 23 nets were routed and extracted, the checking sessions gave:

.. code-block:: text

   func slow: setup WNS 0.200 TNS 0.000, hold WNS 0.205 TNS 0.000
   func fast: setup WNS 5.177 TNS 0.000, hold WNS 0.096 TNS 0.000
   shift fast: setup WNS 7.611 TNS 0.000, hold WNS 0.096 TNS 0.000
   capture fast: setup WNS 6.835 TNS 0.000, hold WNS 0.096 TNS 0.000
   ECO close, round 2: 2 pins below the hold margin, 0 setup endpoints below 0.10 ns

Every slack was then positive in every mode at every corner, with two pins
4 ps under the 0.10 ns hold margin, which the second round repaired, and the
stage's gate then passed (``ECO gate: every mode passes at every corner``),
with func setup +0.200 ns at slow and hold +0.100 ns in func, +0.101 ns in
shift and +0.100 ns in capture at fast.
That copy was not taken on to finish, the GDS or the sign-off, and the fix
has not been through a ``make signoff``.

Checks on the ECO database
--------------------------

With no final database, these ran on run 40's ECO database before its closing
session (``5_3_eco.odb`` and its corner extractions):

.. table::

   ======================  ===================================================================
   check                   result
   ======================  ===================================================================
   clear-paths             pass: no clear path from ``dp_reset`` or ``dp_hold`` to the 20
                           video outputs; clear term +4.002 ns setup at slow, +0.172 ns hold
                           at fast, 40 of 40 pairs
   clear-paths-fail        fails at both corners on a copy with the first ``vid_lv``
                           register off the clear term (2 pairs missing)
   hold-buffers            0.88% of the cell area: 710 delay cells (523 ``holdN``, 132
                           ``eco_hold_N``, 36 ``sram_hold_N``, 14 ``eco_test_hold_N``, 5
                           ``eco_electrical_hold_N``); the resizer's names alone give 523
   hold-buffers, bad copy  fails at 12.77% on a copy with 11,040 unconnected delay cells
                           under the flow's own hold names (``bad_hold_buffers_flow.tcl``)
   floorplan check         0 failures on the placed database
   ======================  ===================================================================

Not run on this layout: the sign-off, the own checks on a final database
(scan shift, four-state on the netlist, clock targets, shift groups, IR drop,
signal layers, clear-bench-netlist), the hand-off views, the bd latency and
the pad timing tables.

Sources
-------

On the mended RTL, outside the run: ``signoff run --only lock,design,bench``
passes with 12 bench runs (17 of 17 items), coverage passes (3 of 3), and
mutants pass their bars with three survivors: engine 3's walk-done term (as
in release 1.0), the datapath clear term's ``test_mode`` stuck at 0, which
``make clear-bench`` now kills in its wrapper, and bank 10's functional enable
with its MBIST and clear terms stuck at 0, which shows only in an untimed race.
MBIST's ``hold`` stuck at 0 survived before ``test=mbist_abort`` existed and
is killed by it. ``make mend-bench-fail``, ``make link-clear-bench-fail`` and
``make clear-bench`` pass, so each new run fails on the RTL before its mend.
CI (``.ci/run``, empty HOME) passed 8 of 8 steps on ``17ef237``, beside the
ECO stage at the lowest priority.

Picture
-------

.. image:: images/eco_r40.png

Run 40's ECO database before its closing session.
