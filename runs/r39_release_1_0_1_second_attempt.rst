Run 39: release 1.0.1 attempted again, from commit efb74c5
==========================================================

Run 39 is one ``make signoff`` for release 1.0.1 alone, from a fresh clone of
main at ``efb74c5`` (the tree stage's name order of run 37 and every fix of
run 36) with an empty build folder, started in the first minutes of a session:

.. code-block:: text

   make signoff ECO_LEVEL=0 NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It was to be release 1.0.1. Its route stage took 9,291 s against run 33's
5,906 s, and its ECO stage ended 4 h 36 min after the start with the stage's
gate failing on one SRAM output over its capacitance limit at slow. The gate
did what it is for: the database did not reach finish, GDS or the sign-off,
and make stopped. The run is not a release.

Flow
----

.. table::

   ====================  ==========  =====================================================
   stage                 time        result
   ====================  ==========  =====================================================
   synthesis             86 s        netlist byte for byte equal to run 33's
   floorplan to place    10 min
   scan stitching        64 s
   clock tree            259 s
   route                 2 h 35 min  global route 0 overflow; detailed route 0
                                     violations, three antenna rounds
   ECO                   1 h 45 min  four rounds, the electrical and test-mode hold
                                     sessions, two closing rounds; the gate failed
   finish and GDS        not run
   sign-off and checks   not run
   ====================  ==========  =====================================================

Through global routing the run gave run 33's figures to the picosecond:

.. code-block:: text

   tree at global route: core_clk 9293 registers, arrival 2.843 to 3.633 ns, skew 0.791 ns
   tree after routed balancing: core_clk 9293 registers, arrival 2.975 to 3.350 ns, skew 0.375 ns
   core_clk setup slack at slow: 0.121 ns after the repair, -2.397 ns after the antenna repair

Detailed routing then parted from run 33 in its first iteration (86,978
violations against 87,553), as it must: since commit ``c7ec4ae`` the tree
stage names the SRAMs' leaf buffers in the order of the macros' names, and run
33's names followed the database handles of its own process. No second run of
``efb74c5`` has been made, so this run shows nothing about repeats from
detailed routing on.

Each detailed routing iteration took 1.6 times run 33's processor time (1 h
56 min against 1 h 14 min for the first), and the pin access step 1.3 times,
on the same thread count and the same database size. Two bench builds of two
threads each ran beside the global route and the first iterations, and a CI
run of three lanes at a lower priority beside the antenna rounds; the rest of
the slowdown came with the machine.

ECO stage
---------

.. code-block:: text

   ECO: 354 drivers of slow wires, 297 resized, 28 buffered
   ECO: macro pins over 0.5 ns of slew: 187 buffered, 0 tie cells moved beside them
   ECO: 50 delay cells in front of 50 pins
   ECO: round 1 repaired in 187 s
     slow setup WNS 0.437 TNS 0.000, hold WNS -0.232 TNS -0.232
     fast setup WNS 4.363 TNS 0.000, hold WNS -0.038 TNS -0.038
   ECO: round 4 repaired in 173 s
     slow setup WNS 0.317 TNS 0.000, hold WNS 0.171 TNS 0.000
     fast setup WNS 4.363 TNS 0.000, hold WNS 0.100 TNS 0.000

The electrical session buffered seven bank pins and resized four drivers on
the extracted wires, and read hold again after them, which put delay cells at
bank 8's ``A_DIN[12]`` (-0.076 ns) and ``A_DIN[15]`` (-0.050 ns), the
endpoint of run 35's miss. The test-mode hold session put 19 delay cells in
front of the scan pins below the margin at fast, and the first closing round
four more. The second closing round found nothing below the timing margins,
and the gate then read every mode at every corner:

.. code-block:: text

   func slow: setup WNS 0.310 TNS 0.000, hold WNS 0.268 TNS 0.000
   func typical: setup WNS 3.401 TNS 0.000, hold WNS 0.174 TNS 0.000
   func fast: setup WNS 5.066 TNS 0.000, hold WNS 0.101 TNS 0.000
   shift slow: setup WNS 6.028 TNS 0.000, hold WNS 0.257 TNS 0.000
   capture slow: setup WNS 2.498 TNS 0.000, hold WNS 0.257 TNS 0.000
   Error: eco_check.tcl, 169 ECO gate: func slow fails: 1 electrical violations,
     first {u_core/g_bank[10].u_bank/macro/macro/A_DOUT[9]}
   (the same at shift slow and capture slow; every mode passes at typical and fast)
   eco: failed

   u_core/g_bank[10].u_bank/macro/macro/A_DOUT[9]    0.064    0.066   -0.002 (VIOLATED)

Every slack is at or above its margin, and the one miss is bank 10's
``A_DOUT[9]`` at 66 fF against its 64 fF limit at slow (1.12 times the
extracted capacitance, as the sign-off takes it). The electrical session had
not listed it, so it was under the limit then, and the routes of the later
sessions put it over. The checking sessions of both closing rounds counted it,
but the closing session repaired only timing, so nothing answered it before
the gate.

Cause and fix
-------------

The closing session now repairs every pin that the checking sessions list
over a slew or capacitance limit, beyond the listed pad pins, in the
electrical session's way: a bank pin gets a ``buf_4`` beside it, and a cell's
driver the next stronger size. Hold is then read again on the changed cells,
as after any change, and the changed nets are routed again. The checking
session writes its electrical violations into the list that the closing
session reads.

The fixed closing rounds and gate then ran by hand on run 39's failing ECO
database, in run 39's clone with the three changed scripts
(``flow/eco_check.tcl``, ``flow/eco_close.tcl``, ``flow/eco_common.tcl``) and
12 threads, as the ECO stage runs them:

.. code-block:: text

   ECO close, round 1: 0 pins below the hold margin, 0 setup endpoints below 0.10 ns,
     1 pins over a slew or capacitance limit
   ECO close: buf_4 beside u_core/g_bank[10].u_bank/macro/macro/A_DOUT[9]
   ECO close: hold read again, 1 more pins below the margin, 1 delay cells
   ECO close: 4 nets to route again
   ECO close: router violations 0
   ECO close, round 2: 0 pins below the hold margin, 0 setup endpoints below 0.10 ns,
     0 pins over a slew or capacitance limit
   func slow: setup WNS 0.310 TNS 0.000, hold WNS 0.268 TNS 0.000
   func fast: setup WNS 5.066 TNS 0.000, hold WNS 0.101 TNS 0.000
   ECO gate: every mode passes at every corner

The new buffer sped up one path below the hold margin, and the hold read
that follows every change put a delay cell in front of it. The two rounds and
the gate took 20 minutes. The finish session then ran by hand on the repaired
database (3.5 minutes), and the sign-off's timing groups on the result:

.. code-block:: text

   signoff run signoff/banburyn.toml --only slack,electrical,clocks -j 10 --out build/signoff/r40-timing
   PASS  electrical   28 of 28 items passed, 410 s
   PASS  slack        60 of 60 items passed, 411 s
   PASS  clocks       21 of 21 items passed, 602 s
   figures: period_ns=8.33 setup_slack_ns=0.30982 hold_slack_ns=0.10085
   SIGNOFF PARTIAL banburyn (not signed off): 3 passed; not run: ...

.. figure:: images/final_r39.png
   :width: 100%

   Run 39's database after the closing repair and the finish session (DEF of
   the final database).

The GDS, the rest of the sign-off and the own checks were not run on it, and
the change has not been through a ``make signoff``.

What was not run
----------------

Finish, GDS, the sign-off, the own checks and the hand-off did not run in
the make run; only the finish session and the three timing groups above ran
by hand after the repair. No second run of ``efb74c5`` has been made, so whether two clean
runs of one commit now repeat from detailed routing on is not known.
