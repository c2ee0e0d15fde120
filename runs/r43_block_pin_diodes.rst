Run 43: diodes at the hardened blocks' pins
===========================================

Run 43 is one ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
SIGNOFF_ARGS=--record`` of commit ``b89fab0`` (the stages from the clock tree
on; synthesis to the clock tree ran first with ``make cts NUM_CORES=12`` on
the same commit's flow files), with an empty build folder. It placed a diode
beside every input of a hardened block (the 13 SRAMs and the pad cells) and
beside every standard-cell input that a block drives, for the antenna ratios
that the GDS shows with the blocks' own metal and gates. The route stage
ended clean, and the strict antenna check on its routed database found no
ratio above 220. The ECO stage then missed func setup at slow by up to
3.411 ns on the MBIST's data inputs of the banks, because the diodes broke
the fanout limit of the nets they joined. Run 43 made no release; the flow
of run 44 places the diodes before global routing instead (runs/r44).

Flow
----

.. table::

   ===================  ==========  ========================================================
   stage                time        result
   ===================  ==========  ========================================================
   synthesis            43 s
   floorplan to place   5 min 13 s  placement 307 s
   scan stitching       34 s
   clock tree           146 s       as run 42: skew 0.759 ns at global route, 0.389 ns after
                                    routed balancing
   route                6,162 s     2,878 diodes at block pins and driven gates; global
                                    route 0 overflow; setup -0.283 ns after the repair (run
                                    42: +0.086), -0.391 ns after the antenna repair (run 42:
                                    -0.194); detailed routing 0 violations after three
                                    antenna rounds (282, 41 and 4 diodes), 631,057 vias
   ECO                  8,040 s     four rounds, electrical, test-mode hold and two closing
                                    rounds; the gate fails on func setup at slow, -3.407 ns
   ===================  ==========  ========================================================

Diodes at global route
----------------------

After the repairs at global route, ``place_block_diodes`` gave 2,878 diodes
to 3,588 block inputs and 838 gates driven by blocks (pins of one net within
50 um of each other share one), and the legalizer put them within 11.8 um of
each driven gate and within 50 um of 3,557 of the block pins. 31 block pins
had their diode between 50 and 62 um away (banks' ``A_BM`` and
``A_BIST_BM`` pins, where the row beyond the halo was full), and two pad
inputs 121.6 um (``pad_spi_miso/c2p``) and 194.4 um (``pad_irq/c2p``), whose
pads face the estimator SRAM's corner, where the nearest row is.

.. code-block:: text

   block diodes: 2878 added (pin_diode)
   diodes at global route: 3588 block inputs, diode within 194.4 um; 838 gates driven by blocks, diode within 11.8 um

Strict antenna check on the routed database
-------------------------------------------

.. image:: images/routed_r43.png

The routed database of run 43, streamed without fill (``flow/gds.py``).

``scripts/antenna_strict.py`` ran on a GDS of the route stage's database
(``5_2_route.odb`` written to DEF and streamed by ``flow/gds.py``, without
fill, which joins no gate), on two threads beside the ECO stage, in 2,174 s:

.. code-block:: text

   antenna-strict: 42 markers in 31 categories, on 10 gates
     stands (up to 220): Ant.b_Metal4 ratio 201.5 at the gate at 2217.05 739.92 um
     stands (up to 220): Ant.b_Metal4 ratio 200.8 at the gate at 882.92 1055.63 um
     stands (up to 220): Ant.b_Metal3 ratio 200.2 at the gate at 1939.92 1057.42 um
     stands (up to 220): Ant.b_Metal4 ratio 200.1 at the gate at 2294.64 894.64 um
     stands (up to 220): Ant.b_Metal4 ratio 200.1 at the gate at 2363.47 554.51 um
   antenna-strict: PASS, no ratio above 220 (10 between 200 and 220)

(each of the five is listed twice in the check's output, at two gate
polygons of one cell about 2 um apart, of which one is shown here). The five gates are standard cells on nets between
standard cells: the scan input of ``u_bank_xbar/rsp_data[138]`` and
``rsp_data[128]``, a hold delay cell (``u_core/hold32824``), an MBIST
``nand4_1`` on four ``bank_rd_data`` bits and a buffer (``place30276``). No
block pin and no gate driven by a block is among them. This is the routed
database before the ECO, not a layout that reached the GDS stage.

ECO stage
---------

The ECO's rounds added diodes for the nets that their buffers and delay cells
started at block pins: 431, 277, 83 and 53 in rounds 1 to 4, 6 in the
electrical session. The checking sessions on the extraction then found:

.. code-block:: text

   func slow: setup WNS -3.411 TNS -109.392, hold WNS 0.285 TNS 0.000
   func slow: 0 hold and 147 setup endpoints below their margins (0.10, 0.10 ns)
   func fast: setup WNS 3.814 TNS 0.000, hold WNS 0.077 TNS 0.000

The worst endpoints are bank 3's ``A_BIST_DIN`` pins, and bank 7's, 11's, 4's,
0's and 2's follow. The MBIST's background bit ``bist_din[62]`` reaches bank
3's ``A_BIST_DIN[60]`` through 40 buffers, 22 of them ``fanoutN`` cells; the
four of those looked up in the route stage's database are not there, so the
ECO's ``repair_design`` made them. In the route stage's database the net at that
pin has 8 load pins and 4 diodes. Of the 2,211 nets with a diode there, 350
have more than 8 input pins with their diodes and none without them, and the
timer reports 146 fanout violations (117 on the global-route database). A diode is a load pin, and the library's fanout limit
is 8. The diodes were placed after the route stage's repair, so its trees
were built without them; the ECO's first repair split every such net, the
new nets at block pins took diodes of their own, and each later round split
them again. The closing session's sizing does not reach a chain of buffers.

The two closing rounds sized drivers and put delay cells where hold needed
them, but moved the worst slack by 4 ps; the gate then failed the stage, as
designed, and no finish, GDS or sign-off ran:

.. code-block:: text

   ECO close, round 2: 0 pins below the hold margin, 137 setup endpoints below 0.10 ns, 0 pins over a slew or capacitance limit
   func slow: setup WNS -3.407 TNS -107.425, hold WNS 0.285 TNS 0.000
   ECO gate: func slow fails: setup -3.407 ns
   ECO gate: func typical passes
   ECO gate: func fast passes
   (shift and capture pass at every corner)

Cause and next step
-------------------

The cause is in the order of the flow, not in the diodes' places: the
routed database before the ECO had no ratio above 220. A next run places the
diodes before the route stage's repair, so that the repair builds each tree
once with the diodes counted, and in the ECO gives a pin's new net the
diode beside the pin (reconnected from the old net) instead of a new one.
One trial of the first half ran at global route only (``ROUTE_GLOBAL_ONLY=1``,
8 threads, from this run's clock-tree database), with the diode step of
``b89fab0``'s route stage moved ahead of ``repair_design`` and nothing else
changed: it placed 2,870 diodes and then stopped in ``repair_design`` with
``EST-0104`` (inconsistent parasitics state), since the diodes' legalization
moved cells after the global route's parasitics were estimated. It gave no
timing or fanout figure; the step needs its parasitics estimated again after
the diodes.
