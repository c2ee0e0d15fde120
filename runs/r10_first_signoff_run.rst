Run 10: first full sign-off run on a final GDS
==============================================

This run took the routed database of run 09 (clean build of commit
``e69f902``, before the core rings moved apart) through the ECO, finish and GDS
stages of commit ``2ffb0e3`` by hand, with ``NUM_CORES`` 4 for the ECO and 6 for
finish, and then ran ``signoff run`` on every check with a copy of the
configuration of commit ``a81d9c6`` whose files point at that database, GDS and
run 09's synthesized netlist (``-j 6``, 8,260 s for the slowest check). It is
not a ``make signoff`` from a clean checkout, and the ring spacing fix is not in
it. The project's own checks ran on the same final database and netlist, with
the finish stage's extraction at every corner.

.. image:: images/final_r10.png

ECO
---

The fast session took 8 of the 14 delay cells off the reset trees and put 19
delay cells in front of 19 pins. The slow session repaired 112 slew and 75
capacitance violations (87 buffers, 53 resized cells) and sized 32 cells for
setup, after which it read +0.023 ns on its own parasitics.

.. code-block:: text

   ECO: 8 of 14 delay cells taken off the reset trees
   ECO: 19 delay cells in front of 19 pins
   routed, slow: setup WNS -1.836 TNS -19.946, hold WNS 0.222 TNS 0.000
       final |       0 |      32 |        0 |      0 |     2 |    +0.0% |    0.023 |

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dev09 (not signed off): 18 passed; failed: equiv, rtl,
   crossings, routing, drc, lvs, parasitics, slack, clocks, electrical, sdc,
   record; not applicable: frozen, rebuilt, levels, faults

.. table:: Checks that failed, their cause and what followed

   ===========  ==============================================  ============================================
   check        finding                                         cause and follow-up
   ===========  ==============================================  ============================================
   crossings    547 crossings with no entry                     none listed in the configuration; entries
                                                                added, then 13 of 13 on this netlist
   equiv        9,520 registers, 8 outputs differ               scan not declared; ``[[inserted]]`` with
                                                                scan_en and test_mode low, then 6 of 6
   rtl          8,671 registers, 6 outputs differ               the same cause; then passes on this netlist
   lvs          106 opens (21 of 22 items)                      every net that the ECO created had no wires:
   routing      106 open nets                                   the incremental global route gave them no
   parasitics   106 nets without parasitics                     guides; fixed (see below)
   routing      56 nets above Metal5                            the bond pads' pins on TopMetal2; a fault
                                                                of the check for a pad-ring chip (below)
   drc          M2.b 1, TM2.bR 1, 3,175,176 Offgrid markers     Offgrid: the 1 um fill squares, fixed;
                on Metal1, 3, 4 and 5 fill                      TM2.bR: the old core rings, fixed since
                                                                run 09; M2.b: one notch in a routed wire
   slack        setup -0.737 ns func slow, 77 endpoints;        a nand3_1 with 3.4 ns of slew on a crossbar
                output hold -0.0017 ns at vid_data[10], fast    wire; the ECO now repairs with margins
   electrical   slew 165 pins and capacitance 65 pins at slow   SRAM data inputs behind delay cells (1.86 ns
                                                                against 0.595 ns), crossbar long wires
   clocks       clock slew 288 ps at typical (limit 150),       bank 3 output registers
                21 pins
   sdc          shift input delay of img_data[0..7] reads       open
                21.49 ns against the pin edge, 30 ns needed
   record       no runs/signoff.csv                             open
   ===========  ==============================================  ============================================

Passed: lock, design, size (65,195 cells synthesized), structure, bench (13 of
13, 87 s of runs), antenna, coverage, grid, power (93.5 mW), corners, placement,
IR drop, exceptions, constrained, macros, gatesim (16 of 16 on the final
netlist, MBIST included), mutants, goals. DRC density passed with the own fill:
no window and no layer under its minimum. The extra rules found nothing.

The own checks, on the same database:

.. table::

   ===================  ============================================  ======
   check                figure                                        result
   ===================  ============================================  ======
   four-state           RTL and final netlist                         pass
   scan shift           8 chains of 1,203 and 1,204 flops, scan_en    pass
                        at both window ends
   core skew            1.276 ns slow, 1.008 typical, 0.872 fast      fail
   core insertion       4.376 ns slow, 3.056 typical, 2.292 fast      fail
                                                                      (slow)
   group skew           G3 1.108 ns slow, G0 0.611 ns slow, others    fail
                        under 0.6 ns
   group spacing        2.40 to 2.64 ns at every corner               pass
   group sizes          G0 27.2, G1 27.6, G2 22.4, G3 22.7%           pass
   hold buffers         1.92% of cell area                            pass
   IR drop, 1.25 x      printing 0.764% VDD, 0.604% VSS; shift        pass
   peak                 0.762% VDD, 0.606% VSS
   signal layers        75,994 nets on Metal1 to Metal5 only          pass
   ===================  ============================================  ======

Fixes that followed
-------------------

Open nets. Both ECO sessions now route every net globally before the detailed
route, and stop if any signal net is left without wires. On this database a
full global route and detailed route left 0 of the 106 nets open with 0
router violations, and the new check failed on the faulty database.

Fill grid. The 1 um fill squares were placed by a pattern aligned to each free
area, which put them off the 5 nm grid. Every pattern now starts at the origin,
and strips at the seal ring's chamfered corners are dropped. With fewer squares
six Metal3 windows fell under 25%, so Metal3 takes strips too. On this layout
every fill shape then lay on the grid (a probe of every fill polygon's
vertices, which found 65,640 off-grid Metal3 shapes in the old fill), and the
kit's density deck passed every window and layer before the corner filter,
which drops 84 strips, and again with it as committed (0 markers; Metal2 45.9%,
Metal3 52.7% over the die).

Setup margins. The slow ECO session now repairs with 20% slew and capacitance
margins and 0.3 ns of setup margin, because sign-off reads the slow corner with
1.12 times the extracted capacitance. This change has not been run yet.

The routing check's top_layer item counts the nets between each bond pad and its
I/O cell, whose pins lie on TopMetal2 in the kit's pad cells. It stands open as
a fault of the check, and the own ``signal-layers`` check, which reads only the
routed wires of the DEF, stands in. It failed on a DEF with one wire moved to
TopMetal1.

Not run on this database: ``make signoff`` as such, the record (no
``runs/signoff.csv`` yet), and the ECO and fill fixes above.
