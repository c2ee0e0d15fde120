Run 44: block-pin diodes before global routing
===============================================

Run 44 places a diode beside every input of a hardened block (the 13 SRAMs
and the pad cells) and beside every standard-cell input that a block drives
before the route stage's global route, so that the repair at global route
counts them as loads, and moves a pin's diode to the pin's new net when a
later buffer or delay cell starts one (specification, section Antennas).
It is not one ``make`` run from end to end, and it made no release:

1. ``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` of
   commit ``d1ff11c`` in the working build folder, whose stages up to the
   clock tree were up to date from the same flow files (run 43's clock-tree
   database). The route stage saved its global-route database
   (``5_1_grt.odb``) and then stopped at the start of detailed routing with
   a segmentation fault in ``dbNet::clearGuides``, under
   ``detailed_route -save_guide_updates``; ``make`` stopped there.
2. A scratch session in a build folder of its own ran the rest of the route
   stage's script (detailed route, three antenna rounds, ``5_2_route.odb``)
   on that saved database after removing the string properties that
   ``d1ff11c`` put on each diode. On the saved database the detailed router
   passed its start with the properties removed, and also with them kept
   and without ``-save_guide_updates``. Commit ``4fb1d1b`` names each diode
   after its pin instead, and carries no property.
3. A scratch step gave the routed database's 2,909 diodes the names that
   ``4fb1d1b`` gives, from the pin names their properties held, and the ECO
   stage's command chain of ``flow/backend.mk`` then ran by hand on it, with
   ``4fb1d1b``'s ECO scripts, in that build folder.
4. The strict antenna check (``scripts/antenna_strict.py``) ran on a GDS of
   the routed database, streamed without fill, beside the ECO.
5. A trial at global route only (``ROUTE_GLOBAL_ONLY=1``, 4 threads, from
   the same clock-tree database) of a second repair for the nets that the
   moved diodes took over the fanout limit.

Route stage
-----------

.. table::

   ============================  ==========  =============================================
   step                          time        result
   ============================  ==========  =============================================
   diodes, global route, repair  3,800 s     2,894 diodes before global route; 0 overflow;
                                             setup +0.053 ns after the repair (run 42:
                                             +0.086), -0.387 ns after the antenna repair
                                             (run 42: -0.194)
   detailed route (scratch)      6,532 s     0 violations after three antenna rounds
                                             (247, 40 and 6 diodes), 632,683 vias; the
                                             router's antenna check leaves one net at
                                             200.72 on Metal3
   ============================  ==========  =============================================

The first placement gave 2,870 diodes to 3,588 block inputs and 838 gates
driven by blocks (pins of one net within reach of one diode share it), and a
second, after legalization, 24 more for pins whose shared diode had moved out
of reach; a third added none. Two pad inputs facing the estimator SRAM's
corner have their diode at the nearest rows:

.. code-block:: text

   diodes before global route: 3588 block inputs, diode within 194.4 um; 838 gates driven by blocks, diode within 11.8 um; 2894 diodes, 0 placed for block pins serve none
   diodes before global route: 2 pins have their diode beyond reach after legalization: {pad_irq/c2p 194.4 um} {pad_spi_miso/c2p 115.4 um}

Before the repair the timer found 109 fanout violations. ``repair_design``
took 57 minutes (446 buffers in 345 nets for 276 slew, 109 fanout and 18
capacitance violations). The delay cells at the SRAM inputs (49, 2 and 2)
and the hold repair then started new nets at block pins, and their diodes
followed:

.. code-block:: text

   block diodes (pin_diode): 155 moved to a new net, 15 added, 1 serve no pin
   after repair at global route
     slow setup WNS 0.053 TNS 0.000, hold WNS 0.085 TNS 0.000
     fast setup WNS 3.011 TNS 0.000, hold WNS 0.007 TNS 0.000

After the repair 92 nets were over the fanout limit of 8 (90 of them behind
the repair's own ``fanout`` buffers, with 10 loads): the repair's trees had
put a block pin and its diode on different branches, and the diode that then
moved to its pin's net took that net to 9 or 10. One such net is a branch
of an MBIST background bit: five of bank 4's and bank 0's ``A_BIST_DIN``
pins, a buffer and four diodes.

The router's antenna check after the three rounds leaves the input of one
hold delay cell, ``u_core/hold32891/A`` (net ``net2012``), at a cumulative
ratio of 200.72 on Metal3, against 200.

Strict antenna check on the routed database
-------------------------------------------

.. image:: images/routed_r44.png

The routed database of run 44, streamed without fill (``flow/gds.py``).

The routed database written to DEF and streamed by ``flow/gds.py`` without
fill (fill joins no gate), on two threads beside the ECO, in 2,230 s:

.. code-block:: text

   antenna-strict: 28 markers in 31 categories, on 6 gates
     stands (up to 220): Ant.b_Metal3 ratio 204.6 at the gate at 1527.09 1078.32 um
     stands (up to 220): Ant.b_Metal3 ratio 200.3 at the gate at 1532.97 519.08 um
     stands (up to 220): Ant.b_Metal4 ratio 200.2 at the gate at 2157.69 1660.48 um
   antenna-strict: PASS, no ratio above 220 (6 between 200 and 220)

(each is listed twice, at two gate polygons of one cell). The three cells
are standard cells on nets between standard cells: the hold delay cell
``u_core/hold32891`` (the net that the router's check also reports), a
``mux2_1`` of the estimator's multiplier and an ``o21ai_1`` of engine 0's
prefetch. No block pin and no gate driven by a block is among them. This is
the routed database before the ECO, not a layout that reached the GDS stage.

ECO stage (by hand, on ``4fb1d1b``'s scripts)
---------------------------------------------

The stage's command chain ran from 00:52 with the routed database of step 2,
its diodes renamed (step 3), and was stopped in its first closing round,
when the session's results were written; it reached no gate. Its four repair rounds buffered the bank pins over 0.5 ns
of slew and put delay cells in front of hold-critical pins, and the diodes
followed the pins to their new nets:

.. table::

   =====  ===========  ============  ==============  =====
   round  bank pins    delay cells   diodes moved    added
   =====  ===========  ============  ==============  =====
   1      161          57            243             29
   2      148          18            154             61
   3      35           3             73              11
   4      8            2             52              3
   =====  ===========  ============  ==============  =====

(run 43 added 431, 277, 83 and 53 diodes in its four rounds and moved none).
On the global-route estimate of the changed nets func setup at slow went
from -0.192 ns after round 1 to -0.600 ns after round 4, against -2.301 ns
on the route stage's extraction before the ECO (the detoured crossbar nets
that the ECO repairs on every run).

The ECO's own checking sessions (``flow/eco_check.tcl``, func, one corner
each) ran by hand on copies of the repair session's extracted database,
before the electrical session:

.. code-block:: text

   func slow: setup WNS -0.506 TNS -4.290, hold WNS 0.267 TNS 0.000, 0 drivers without full parasitics
   func slow: 0 hold and 25 setup endpoints below their margins (0.10, 0.10 ns), 5 electrical violations beyond the listed pad pins
   func fast: setup WNS 4.839 TNS 0.000, hold WNS 0.075 TNS 0.000, 0 drivers without full parasitics
   func fast: 11 hold and 0 setup endpoints below their margins (0.10, 0.10 ns), 1 electrical violations beyond the listed pad pins

(run 43 at the same point: -3.411 ns). 24 of the 25 setup endpoints are
``A_BIST_DIN`` pins of banks 3 (down to -0.506 ns) and 7 (down to
-0.212 ns). The worst path runs from the MBIST's background bit
``bist_din[62]`` to bank 3's ``A_BIST_DIN[58]`` through 34 buffers, a chain
along the bank row, and ends in ``fanout34415`` with 9 loads, behind three
fanout buffers of one load each: the ECO's repair splitting a net that a
moved diode had taken over the fanout limit. The electrical session then
repaired the five pins over their limits on the extracted wires (two bank
pins buffered, two drivers resized, two diodes moved and two added).
The test-mode hold sessions put 27 delay cells in front of 27 pins. The
stage's checking sessions on the extraction after them, every mode at every
corner, before the first closing round:

.. code-block:: text

   func slow: setup WNS -0.477 TNS -4.113, hold WNS 0.267 TNS 0.000, 0 drivers without full parasitics
   func slow: 0 hold and 25 setup endpoints below their margins (0.10, 0.10 ns), 0 electrical violations beyond the listed pad pins
   func typical: setup WNS 2.900 TNS 0.000, hold WNS 0.162 TNS 0.000
   func fast: setup WNS 4.848 TNS 0.000, hold WNS 0.101 TNS 0.000
   shift fast: setup WNS 7.562 TNS 0.000, hold WNS 0.101 TNS 0.000
   capture slow: setup WNS 2.332 TNS 0.000, hold WNS 0.301 TNS 0.000
   capture fast: setup WNS 6.604 TNS 0.000, hold WNS 0.101 TNS 0.000
   (shift slow and typical, capture typical: no endpoint below its margin)
   ECO close, round 1: 0 pins below the hold margin, 25 setup endpoints below 0.10 ns, 0 pins over a slew or capacitance limit

So func setup at slow, on the banks' MBIST data inputs, was the one miss left
for the closing rounds. The first closing round sized drivers on those paths
and left the predicted slack where it was, as in run 43, whose closing
sizing did not reach a chain of buffers either:

.. code-block:: text

   ECO close: predicted func slow setup WNS -0.477, hold WNS 0.253
   ECO close: predicted func fast setup WNS 3.584, hold WNS 0.101
   ECO close: 7 nets to route again
   ECO close: router violations 0

The stage was stopped there, before the extraction of that round and its
gate.

Trial of a second repair at global route
----------------------------------------

The trial repeated the route stage to the repair at global route on 4
threads, from the same clock-tree database, with a loop after it: while nets
were over the fanout limit, end the incremental route, estimate the
parasitics again, and run ``repair_design`` and the diode placement once
more. It repeated the route stage's figures to the repair (92 violators),
and the loop did not converge:

.. code-block:: text

   fanout violators after the diodes, round 1: 92
   [INFO RSZ-0035] Found 92 fanout violations.
   [INFO RSZ-0038] Inserted 142 buffers in 143 nets.
   block diodes (pin_diode): 99 moved to a new net, 8 added, 1 serve no pin
   fanout violators after the diodes, round 2: 84

Each repair fills its new branches to 8 loads, and the diodes that follow
their pins onto them take some over again. The loop is not in the flow. The
next trial gives the repair at global route room for the diodes, a fanout
limit below 8 for that repair only, as the slew and capacitance margins do,
and is judged at global route by the count of fanout violators after the
diodes have followed their pins.
