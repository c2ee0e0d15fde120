Run 35: clean rebuild of release 1.0
====================================

Run 35 is one ``make signoff`` from a fresh clone of main at ``0f4a1e7``, whose
RTL, testbench, constraints and flow are those of the release commit
``f1fe327``, with an empty build folder, on 15 cores, in one command:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It took 5 h 55 min. It did not repeat run 33, and its sign-off failed on func
hold at one bank input and on one Metal2 fill marker. Its databases, reports
and GDS are not kept on the machine of the later runs, so the figures below are
those that its logs and its sign-off report gave.

Against run 33
--------------

.. table::

   ================================================  ========================  ========================
   stage                                             run 33                    run 35
   ================================================  ========================  ========================
   tree at global route, after routed balancing      0.791 ns, 0.375 ns        0.791 ns, 0.375 ns
   repair at global route, slow setup and hold       +0.121, +0.124 ns         +0.121, +0.124 ns
   after antenna repair, slow setup                  -2.397 ns                 -2.397 ns
   route stage                                       5,906 s                   6,415 s
   first extraction of the routed database, setup    -5.389 ns                 -5.340 ns
   ECO round 1                                       304 resized, 31 delay     303 resized, 33 delay
   ECO round 2                                       40 drivers, 6 resized,    36 drivers, 4 resized,
                                                     3 delay cells             3 delay cells
   electrical session                                7 bank pins buffered,     5 bank pins buffered,
                                                     4 drivers resized         6 drivers resized
   test-mode hold session                            13 delay cells            12 delay cells
   end of ECO, func slow setup and hold              +0.189, +0.134 ns         +0.176, -0.091 ns
   end of ECO, func fast hold                        +0.020 ns                 -0.017 ns
   ================================================  ========================  ========================

Everything up to global routing repeated to the picosecond. The detailed-routed
database did not, and from there the ECO took other steps. The ECO stage
printed its negative hold, and the flow went on to finish, GDS and the full
sign-off.

Sign-off
--------

.. code-block:: text

   FAIL  slack        57 of 60 items passed
         fail hold/func/slow_1p08V_125C: -0.090794 ns, u_core/u_line_writer/bank_wr_data[15]$_DFF_PN0_/Q
              to u_core/g_bank[8].u_bank/macro/macro/A_DIN[15]
         fail hold/func/typ_1p20V_25C: -0.029202 ns, same path
         fail hold/func/fast_1p32V_m40C: -0.017282 ns, same path
   FAIL  drc          3 of 4 items passed, 9041 s
         fail rule/M2Fil.a1: 1 of 'Min. Metal2:filler width = 1.00' at (1781.78, 1526.49) in banburyn
   SIGNOFF FAIL banburyn (not signed off): 25 passed; failed: drc, slack; open: routing;
     not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed as in run 33, and so did every own check: core skew
0.524 ns and insertion 3.375 ns at slow, G3 shift skew 0.475 ns, stagger codes
2, 9 and 15 confirmed with spacing 2.359 to 2.826 ns, IR printing 0.754 and
0.673%, shift 0.713 and 0.722%, 531 hold buffers, 78,087 signal nets on Metal1
to Metal5, scan shift, four-state and ``lvs-shorts``.

Cause
-----

The hold miss. At slow the launch clock arrives at 2.695 ns and bank 8's
``A_CLK`` at 3.051 ns, the SRAM's hold time is 0.993 ns, and the data path
(``place23024`` buf_1, ``wire33368`` buf_8, ``place23022`` buf_1 at the pin)
takes 1.111 ns. The same pin in run 33 has +0.517 ns at slow: its path runs
through ``place23024`` as a buf_4, ``place23022`` and a delay cell of the ECO
(``eco_hold_1933253``, 0.558 ns) in front of the pin. The ECO's capacitance
report of run 35 lists ``wire33368/X``, and its macro-pin report lists
``place23022/A``, so sessions after the last func hold repair changed the
drivers of this path. No session after the repair rounds read func hold, and
the stage's last step printed its extracted figures without judging them.

The detailed router is the first step that parts two runs of one commit. Run
36 routed run 33's tree database again and compared the two.

The fill marker. Run 35's GDS could not be looked at, so the gap at (1781.78,
1526.49) um was not seen. Run 33 has there, among the rows of the logic below
the banks, a Metal2 fill strip of ten vertices notched round the landings of nearby vias,
and run 35's routes there differ. The fill script drew strips of any outline
that was 1 um wide after an opening and then dropped each strip that its own
width or spacing check marked. Where two parts of a strip meet only at a
corner, that width check gives two edge pairs that lie on one line, whose
polygons have no area, and so the strip is kept. The kit's deck checks fill
width with touching corners counted (``ext_width`` with
``consider_touch_points``), and marks it.

Fix
---

- The ECO stage reads func hold again in the electrical session after its
  changes and repairs each pin below the margin, ends with closing rounds
  that check every mode at every corner on the extraction and repair what is
  below its margin, and ends with a gate that fails the stage on any negative
  slack or unlisted electrical violation (``flow/eco_check.tcl``,
  ``flow/eco_close.tcl``). ``make eco-gate-fail`` shows the gate failing on a
  planted hold miss.
- The hold margin of every ECO session is 0.10 ns, from 0.08 ns, derived in
  the specification, section Timing repair.
- The fill script draws only rectangles, each at least 1 um wide and 0.42 um
  from every other along one axis, by construction (specification, section
  Metal fill).

Run 36 gives the figures of these changes.
