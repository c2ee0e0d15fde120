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

Stage reached: global route with repair and antenna repair
(``5_1_grt.odb``). The detailed route was then started by hand from that
database with the route script's own commands, to learn how the routed
database of this build behaves; it is not a stage of ``make``. The fill, GDS,
sign-off and own checks of this build did not run in this session, so
``make signoff`` from a clean checkout has not yet finished.
