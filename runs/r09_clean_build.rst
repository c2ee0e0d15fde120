Run 09: clean build to the routed database
==========================================

This run started ``make`` from an empty build folder in a fresh clone of
commit ``e69f902`` (RTL of commit ``b953032``), with ``NUM_CORES=8``, and later
pulled the ECO stage (commits ``d8475dd`` and the one after it). It is the first
run of the complete flow as committed, with repair at global route.

.. table:: Stage times and results, slow corner unless stated

   =====================  ==========  ==================================================
   stage                  time        result
   =====================  ==========  ==================================================
   synth to pdn           70 s
   place                  358 s
   stitch                 40 s        eight chains, G3 to G0
   cts                    176 s
   route                  8,145 s     global route 0 overflow, 18.8% of the resource;
                                      detailed route 0 violations in 58 min;
                                      antennas clean after two rounds
   eco, fast session                  19 delay cells in front of 19 pins, 74 nets
                                      routed again, 0 violations, antennas clean
   eco, slow session      not run     stopped, see below
   =====================  ==========  ==================================================

Repair at global route, both corners loaded (the fast figures include the
video-clock artefact that run 08 describes):

.. table::

   ==============================  ====================  ====================
   item                            after global route    after repair
   ==============================  ====================  ====================
   setup WNS, slow                 -0.896 ns             -0.219 ns
   setup TNS, slow                 -32.06 ns             -4.99 ns
   hold WNS, slow                  -1.781 ns             +0.046 ns
   hold WNS, fast                  -4.858 ns             -0.071 ns
   slew and capacitance            200 and 55 nets       246 buffers inserted
   ==============================  ====================  ====================

Extracted, one corner per session, before the ECO:

.. code-block:: text

   routed, fast: setup WNS 3.946 TNS 0.000, hold WNS -0.024 TNS -0.043
   routed, slow: setup WNS -1.836 TNS -21.412, hold WNS 0.222 TNS 0.000

Setup at slow reads 1.6 ns worse extracted than at global route. The worst
paths run from the crossbar's bank-select registers to its response registers
through chains of ``buf_1`` and a ``nand2b_1`` that drives a long wire (2.76 ns
on one cell). The reset tree also misses recovery by 0.28 ns at a bank output
register, where hold repair put eight delay cells on the system reset. The slow
session of the ECO sizes and clones against both. Its first attempt stopped on
joined nets (DRT-0206, see run 08) and was run again with the fix.

Stage reached: the fast session of the ECO (``5_3_eco_fast.odb``). The rerun of
the ECO stage was stopped after that session by a command meant for the test
bed of run 08, whose pattern also matched this make's command line, so the
slow session, fill, GDS, the full sign-off run and the project's own checks on
this database did not run. None of the figures above is a sign-off figure.
