Run 08: first routed database, DRC, LVS and gate simulation
==========================================================

This run took the current RTL (commit ``b953032``, the same netlist and
placement as the flow builds now) through the clock tree and global route in a
separate build, with the route stage as it stood before repair at global route
was added: global route with the stage's layer adjustments, then detailed
routing and two rounds of antenna repair. It served as the test bed for the ECO,
fill and GDS stages, and its GDS was the first one that the sign-off command
judged (``--only drc,lvs`` and ``--only gatesim``). It is not the database that
``make`` builds now, and no full sign-off run was made on it.

.. table:: Routed database of run 08 (parasitics extracted from the layout)

   ==================================  =================================
   item                                figure
   ==================================  =================================
   detailed route                      0 violations, 1 h 54 min on 4 threads
   antenna                             0 violations after two repair rounds
   cells, utilization                  75,075 placed, 60% of the core
   setup WNS, slow, core_clk           -1.73 ns (crossbar response registers)
   hold WNS, fast, one corner alone    -0.491 ns, 662 endpoints (SRAM data inputs)
   ==================================  =================================

The clock tree of this run, measured before routing with parasitics estimated
from placement, gave core_clk arrivals of 3.62 to 4.21 ns at slow (0.59 ns of
spread), shift groups of 27.2% (G0), 27.6% (G1), 22.4% (G2) and 22.7% (G3) of
the flops, and group spacings of 2.41, 2.46 and 2.48 ns at slow and 2.29, 2.26
and 2.48 ns at fast.

With both corners loaded in one session, hold read -4.9 ns on the ``vid_data``
ports and -2.3 ns on the video registers. Loaded one corner at a time, as
sign-off times them, those paths pass (+0.021 ns at the port at fast). The ECO
stage therefore works one corner per session.

ECO on the routed database
--------------------------

``repair_timing -hold`` on the extracted database resized 122 cells and
inserted no buffer (RSZ-0064, -0.491 ns to -0.413 ns), so the ECO stage puts
``dlygate4sd3`` cells in front of each failing pin itself. Three faults were
found and fixed on the way:

- Extraction in the same session changed the router's wires, and the detailed
  router then stopped on them (DRT-1010, non-orthogonal wires). Extraction now
  runs in a session of its own and the ECO reads its SPEF.
- The incremental global router counts every wire that exists when it starts as
  a blockage, so with the touched nets still wired it reported congestion and
  the detailed router refused the guides (GRT-0115, DRT-0352). The wires are now
  removed first and the router is started after.
- In the slow session, buffer removal joined nets whose cells did not move, and
  their old wires no longer reached every pin (DRT-0206). The stage now compares
  each net's pins before and after the repair.

The fast session then placed 257 delay cells in front of 225 pins and routed
941 nets again with no violation and clean antennas after one round.

Sign-off checks on the GDS of this run
--------------------------------------

The GDS was streamed before the ECO, with the kit's metal fill.

.. table::

   =========  =======  ===========================================================
   check      result   detail
   =========  =======  ===========================================================
   lvs        pass     22 of 22 items, 2,157 s
   drc        fail     M2.j global Metal2 34.43% (35% minimum); M2Fil.h 13,
                       M3Fil.h 8, M4Fil.h 7, M5Fil.h 5 windows under 25%
                       (lowest 15.3% on Metal2); TM2.bR 1 (core rings 4.02 um
                       apart along 3,652 um); 6,972 s on 4 cores
   gatesim    pass     16 of 16 items, every bench run on the synthesized and
                       on this routed netlist from three random starts and all
                       ones, MBIST among them; 1,322 s
   =========  =======  ===========================================================

The kit's metal fill keeps 1.5 to 2 um between 1 um squares, which gives at
most 11 to 16% where nothing else is drawn, and the logic bands route only 15
to 24% of Metal2 to Metal5. ``flow/metal_fill.py`` now fills Metal1 to Metal5
with 2 um squares and then 1 um squares in the gaps left, in 4 minutes. The
kit's density deck, run alone on this run's GDS with that fill (2 um squares
0.8 um apart, 1 um squares 0.6 um apart, 0.5 um from other metal), passed the
global minimum on every layer and every window of Metal4 and Metal5, and left 13
windows under 25%: 7 on Metal2 (lowest 19.7%) and 6 on Metal3. With 2 um
squares 0.6 um apart and 1 um squares 0.42 um apart, each 0.42 um from other
metal (the kit's own spacing), 6 windows remain, all on Metal2 (lowest 22.3%).
The Metal2 windows over the logic bands need more than square fill between the
routed wires gives; this stays open.
The core rings on TopMetal1 and TopMetal2 were 3 um apart, and the kit wants 5 um
between wide TopMetal2 lines with a long parallel run. The power-grid stage now
spaces them 5 um apart. Neither fix has been through the sign-off command's DRC on a final GDS
yet.

Not checked in this run: timing sign-off, IR drop, the project's own checks on
the routed layout, and DRC after the two fixes.
