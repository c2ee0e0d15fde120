Run 11: make signoff from a clean checkout
==========================================

This run started ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in a fresh clone
of commit ``8e1558c`` with an empty build folder. Synthesis to the clock tree
took about 15 minutes and gave the same netlist and placement as run 09, apart
from the core rings, which now stand 5 um apart.

First stop: incremental global route
------------------------------------

The route stage stopped after the repair at global route, where run 09 had
passed with the same script:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: route.tcl, 67 GRT-0116

The repair adds about 250 buffers and moves cells, and the incremental router
could not fit their wires into the region where they landed. The route stage now
ends the incremental route with congestion allowed and then routes every net
globally again, which takes about three minutes and fails the stage only if
overflow remains (commit ``4bd7d42``).

Second stop: the setup gate
---------------------------

Restarted at commit ``a81d9c6`` (synthesis to the tree up to date), the full
global route after the repair left no overflow, but the slack read worse on the
new routes than on the incremental ones of run 09, and the gate ahead of detailed
routing (-0.5 ns) stopped the stage:

.. table::

   ==============================  ===============  ===============
   item                            run 09           run 11
   ==============================  ===============  ===============
   setup WNS, slow, after repair   -0.219 ns        -0.586 ns
   setup TNS, slow                 -4.99 ns         -8.94 ns
   hold WNS, slow                  +0.046 ns        +0.094 ns
   hold WNS, fast (both loaded)    -0.071 ns        -0.114 ns
   overflow                        0                0
   utilization                     60%              60%
   ==============================  ===============  ===============

.. code-block:: text

   Error: route.tcl, 102 core_clk setup slack -0.585825 ns is below -0.5 ns: detailed route not started

Stage reached in make: global route with repair and antenna repair
(``5_1_grt.odb``).

Detailed route and ECO by hand
------------------------------

To learn how this build's routed database behaves, the detailed route was
started by hand from ``5_1_grt.odb`` with the route script's own commands, and
the ECO stage of commit ``446c882`` followed by hand (``NUM_CORES`` 8). Neither
is a stage of ``make``.

.. table::

   ============================  ====================================================
   step                          result
   ============================  ====================================================
   detailed route                0 violations; 58 antenna violations, clean after
                                 one round
   extracted, fast               setup +3.804 ns, hold +0.022 ns
   ECO, fast session             9 of 13 delay cells off the reset trees, 10 delay
                                 cells in front of 10 pins, 57 nets routed again,
                                 0 router violations, antennas clean, every signal
                                 net has wires
   extracted, slow               setup -1.950 ns, TNS -25.93 ns, hold +0.218 ns
   ECO, slow session repair      233 slew, 110 capacitance violations: 126 buffers,
                                 95 resized cells; setup repair sized 56 cells and
                                 reached -0.023 ns (RSZ-0062), short of its 0.3 ns
                                 margin
   ECO, slow session routing     715 nets routed again, 0 router violations, 41
                                 antenna violations clean after two rounds, every
                                 signal net has wires (``5_3_eco.odb``)
   ============================  ====================================================

The fast session confirms the ECO fix of run 10 on a new database: the nets
that it created were routed. At slow, sizing alone could not reach the margin
that sign-off's 1.12 times capacitance needs, and the repair inserted no
buffer on the routed database.

Not run in this session: the extraction of the ECO's result, the finish and
GDS stages, the sign-off run and the own checks on this build, so ``make
signoff`` from a clean checkout has not yet finished.
