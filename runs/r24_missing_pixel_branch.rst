Run 24: the missing-pixel branch of pixel_select reached
========================================================

The pixel select of each beam engine sends a pixel that is not in its pick
stage at the emit as symbol 0 and sets the underrun flag
(``rtl/pixel_select.sv:133``, the 0 arm of ``pick_valid``). No run had reached
that arm, and run 14 read it as unreachable, because the sequencer accepts a
``bd`` only when every engine is ready and the descriptor queue runs 16 pixels
ahead. This run looked for an input that reaches it, and found one on engine 3
with every window line complete, no bank refusal and the line started at the
earliest cycle that the rules allow. The same input fails the chip bench at
the pads. The RTL is unchanged.

Cause
-----

The descriptor queue is not the limit. The walker may request a word only
while fewer than four words are owed to the word queue (``reserved`` <
``WORD_DEPTH``), and a slot is freed in the cycle after the pixel select takes
its word. The new word then needs six cycles even when it is granted at once:
the issue register, the grant, four cycles back through the crossbar and one to
count it. The loads of three pixels in a row are four cycles apart, so if they
need five words between them, the fifth comes too late at any refusal
pattern.

Such a burst comes from a shallow dip of the sub-scan position below a whole
line with a word step inside it. The pixel that enters the dip needs line A
again and line B for the first time, the word step needs both new words, and
the pixel that leaves the dip needs line A back. The directed case puts the
dip at pixels 199 and 200 of beam 3 and the word step on pixel 200:

.. table:: Directed case (``PICK_COEFFICIENTS`` and ``PICK_PITCHES``)

   ==============  ================================  =====================================
   word            value                             meaning
   ==============  ================================  =====================================
   R               ``0x0000004B``                    y(0) = 4.5e-6 line
   S               ``0xFFFF3FFF``                    y falls by 4.5e-8 line per pixel at
                                                     pixel 0
   B               ``0x00F70000``                    bow of 2.2e-10 line per pixel squared,
                                                     lowest point between pixels 199 and
                                                     200
   P               ``0x0A3D70A4`` or ``0xF5C28F5D``  pitch 0.16 or 3.84, word step on
                                                     pixel 200
   ==============  ================================  =====================================

Each word is a coefficient as the specification defines it (section
Coefficients), and y stays within 0.026 line of the nominal line, so nothing
is clamped.

.. table:: Words needed around the dip

   =====  ============  ======  =========  =====================================
   pixel  line offset   weight  word step  words fetched
   =====  ============  ======  =========  =====================================
   198    0             0       no         none
   199    -1            15      no         line -1 as A, line 0 as B
   200    -1            15      yes        next word of both lines
   201    0             0       no         line 0 as A, next word
   =====  ============  ======  =========  =====================================

The four words of pixels 199 and 200 fill the four slots, so the word of pixel
201 is requested only after pixel 199 has taken its words. It arrives three
cycles after pixel 201's load, and two emits find the pick stage empty. The
testbench's trace (``+trace=636``, pitch 0.16, no refusal) shows it:

.. code-block:: text

   cycle 638: emit 1 pick 1 load 1 head_pop 1 word_pop 1 ... issue_load 0 req 0 gnt 0 arrive 0 words 4 reserved 4
   cycle 639: emit 0 pick 1 load 1 head_pop 0 word_pop 1 ... issue_load 1 req 0 gnt 0 arrive 0 words 3 reserved 3
   cycle 640: emit 1 pick 1 load 1 head_pop 1 word_pop 1 ... issue_load 0 req 1 gnt 1 arrive 0 words 2 reserved 3
   cycle 642: emit 1 pick 1 load 1 head_pop 0 word_pop 0 ... issue_load 0 req 0 gnt 0 arrive 0 words 0 reserved 1
   cycle 644: emit 1 pick 1 load 0 head_pop 0 word_pop 0 ... issue_load 0 req 0 gnt 0 arrive 1 words 0 reserved 1
   cycle 646: pixel 201 missing at emit, pick_valid 0, load_valid 0, head_ready 1, words 1, reserved 1
   cycle 647: pixel 201 sent as symbol 0, underrun flag 1
   line: 15360 pixels emitted, 15358 sent from the store, 2 missing, fetch underrun 0, range flag 0

Output pixels 201 and 202 go out as 0. Source pixel 201 follows as output
pixel 203, every later pixel is two places late, and the last two pixels of
the line are never sent. The underrun flag rises with every line complete. By
the specification (section Pixel and symbol) every symbol of this line is
p x 4 + phase with p = 3, and the underrun flag marks a line that is not
complete in the store (interface document, section Registers, table
``FLAGS``), so the chip departs from both. With every request refused for two
or three cycles the same line loses three pixels.

Method
------

``formal/pick_valid_tb.sv`` holds one ``beam_engine`` with ``BEAM`` = 3 and 12
banks, as in run 15's miter, without a second copy. Every stored pixel is 3,
so a pixel from the store leaves as symbol 12 to 15 and a missing one as 0. It
prepares one line, grants the set load in the cycle after its request, and
raises ``line_start`` at exactly the earliest cycle the rules allow: 240
cycles after ``prepare`` with ``ready`` high. ``+wait=N`` refuses every
request for N cycles, ``+stall`` refuses at random, and no request is refused
a fourth time, the bound of a bank conflict (specification, section Crossbar).
Run 15's ``walk_done_assume`` is instantiated as a checker, so Verilator stops
the run if any input breaks a rule of the miter.

``formal/pick_valid_harness.sv`` puts the same engine under run 15's rules for
a bounded check from reset, with one rule added: a line starts only on an
engine that has reported ready since its last ``prepare`` or line start
(specification, section Beam engine, steps 2 and 3, and section Printing
control: printing begins at the next accepted ``bd``). Without that rule a
``line_start`` could find an engine that was never prepared, which the engine
prints with every pixel missing. The assertion is that no emit finds
``pick_valid`` at 0.

Sweeps
------

The sweeps ran outside the make targets with the testbench of ``make
pick-valid-case``. A dip of L pixels was placed at pixel 199 with R, S and B
found as above, and the word step was moved across it by the pitch.

.. table:: Sweeps of the engine testbench

   =========================================  ======  ====================================
   sweep                                      runs    lines with a missing pixel
   =========================================  ======  ====================================
   dip of 2 to 8 pixels, word step from       1,008   72: dip of 2, step on its second
   pixel 197 to one past the dip, pitch                pixel; dip of 3, step on its second
   near 0.16 and from 3.7 to 3.9, every                or third pixel, at every refusal;
   request refused 0 to 3 cycles, line                 dip of 4, step on its second to
   start 0 or 5 cycles after the earliest              fourth pixel with 2 or 3 refusals
   directed case, line start 0 to 40 cycles   328     328 (2 pixels missing with 0 or 1
   after the earliest, both pitches,                   refusal, 3 with 2 or 3)
   refusals 0 to 3 cycles
   directed case at pitch 0.16, random        40      40
   refusals of 10% to 59% (40 seeds)
   random coefficients drawn as in run 15's   3,000   0
   testbench, random refusals
   =========================================  ======  ====================================

The line start does not matter, and no refusal is needed. A dip of two to
four pixels needs the lowest point of the bow just under a whole line, with a
word step inside the dip. None of the 3,000 random lines made one, which fits
the chip bench's coverage runs never reaching the arm.

Bounded check
-------------

``make pick-valid-bmc`` runs ``abc bmc3`` on the harness from reset, and
passes only if the harness assertion fails. Two further tasks show that the
harness can reach what it must. Task ``unprepared`` drops the ready rule and
reaches the arm at step 1, from a line start that no prepare came before. Task
``ready`` asserts instead that the engine never reports ready, and breaks it at
step 56, so the rules leave a prepared engine reachable:

.. code-block:: text

   summary:   failed assertion pick_valid_harness._witness_.check_710 at pick_valid_harness.sv:152.7-152.60 step 1
   DONE (FAIL, rc=2)
   pick-valid-bmc: PASS, task unprepared found a counterexample to the harness assertion
   summary:   failed assertion pick_valid_harness._witness_.check_715 at pick_valid_harness.sv:150.7-150.23 step 56
   pick-valid-bmc: PASS, task ready found a counterexample to the harness assertion

With every rule, the check cannot reach the arm before the first line start,
which comes 240 cycles after a prepare at the earliest, and the directed
case's first missing pixel is at cycle 646. The check ran for its 1,800 s
limit, each step slower than the one before, and the target failed:

.. code-block:: text

   engine_0: 212 + : Var =  988749. Cla =  3197603. Conf =1700267. Learn = 162917.    5 MB 253 MB  1673.72 sec
   engine_0: 213 + : Var =  993454. Cla =  3212840. Conf =1752623. Learn = 178382.    5 MB 262 MB  1759.58 sec
   Reached TIMEOUT (1800 seconds). Terminating all subprocesses.
   DONE (TIMEOUT, rc=8)

That is no missing pixel in steps 0 to 213 from reset, before any line can
start, and says nothing about a printing line.

At the chip
-----------

The case can be printed at the pads. With ``CONTROL.est_enable`` at 0 every set
holds ``NOMINAL_R``, ``_S``, ``_B`` and ``_P``, so all four beams get the
directed case's words at pitch 0.16. The unpatched chip bench was built with
the Verilator command and kit models of ``make check-bench-fail``, and
``test=underrun`` was run with its case written from the reference model for
these four nominal words and 16 image lines, with the source stopped at the
start of line 8. Every line that base 0 and base 4 read is then complete, and
the model gives every flag as 0. The bench failed on every line and on both
flag reads:

.. code-block:: text

   ERROR 494374.9 ns: flags while base 0 prints: register 04 reads 0000000f, expected 00000000 under mask 00000fff
   ERROR 621617.9 ns: beam 0 line of underrun.p0 differs from the model, first in pixels 0 to 959
   ERROR 884704.9 ns: underrun of the beams that need line 7: register 04 reads 0000000f, expected 00000000 under mask 00000fff
   BENCH FAIL: 18 errors

The same build passed ``test=underrun`` with the committed case (``BENCH
PASS``, 6.8 s). The bench build took 3 min 40 s on one thread and each run
about 6 s.

Checks
------

``make pick-valid-case`` builds the testbench on a copy of the engine and runs
the directed case at both pitches, once with every request granted at once
and once with every request refused for three cycles. It passes only if each
run prints ``CASE PASS``: a missing pixel, sent as symbol 0, with the underrun
flag 0 before it, 1 after it, and no fetch underrun in the line. ``make
pick-valid-case-fail`` runs it on ``tests/cases/bad_pick_valid_no_flag.patch``,
a copy whose missing pixel does not set the flag, and on the pitches in
``tests/cases/bad_pick_valid_pitches.txt``, which move the word step to pixel
199, and passes only if both fail. Every run used one thread.

.. table:: Results

   ============================  =========================  ==========  ===========================================
   target                        engine                     time        result
   ============================  =========================  ==========  ===========================================
   ``pick-valid-case``           Verilator, 4 lines         12 s        PASS, pixel 201 missing in 4 of 4 runs,
                                                                        symbol 0, underrun flag set
   ``pick-valid-case-fail``      Verilator, 8 lines         23 s        PASS, ``CASE FAIL`` on the flag in 4 of 4
                                                                        runs of the patch, no missing pixel in 4
                                                                        of 4 runs of the moved step
   ``pick-valid-bmc``            ``abc bmc3``, task         3 s         PASS, missing pixel at step 1
                                 ``unprepared``, without
                                 the ready rule
   ``pick-valid-bmc``            ``abc bmc3``, task         21 s        PASS, ready at step 56
                                 ``ready``
   ``pick-valid-bmc``            ``abc bmc3``, task         1,800 s     FAIL, time-out in step 214, no missing
                                 ``bmc``, every rule                    pixel in steps 0 to 213
   ============================  =========================  ==========  ===========================================

.. code-block:: text

   run 1, pitch 0a3d70a4, wait 0: CASE PASS: pixel 201 missing in cycle 646, sent as symbol 0 with the underrun flag
   run 4, pitch f5c28f5d, wait 3: CASE PASS: pixel 201 missing in cycle 646, sent as symbol 0 with the underrun flag
   pick-valid-case: PASS, a missing pixel in 4 of 4 runs, sent as 0 with the underrun flag
   run 1, pitch 0a3d70a4, wait 0: CASE FAIL: underrun flag 0 before and 0 after the missing pixel, fetch underrun 0
   run 1, pitch 0a4a9cf2, wait 0: CASE FAIL: no pixel was missing at its emit
   pick-valid-case-fail: PASS, pick-valid-case failed on tests/cases/bad_pick_valid_no_flag.patch and tests/cases/bad_pick_valid_pitches.txt

Check against the specification
-------------------------------

``make missing-pixel-check`` runs the same four lines and judges them by what
the specification requires of a line whose window lines are complete: every
pixel comes from the store and the underrun flag stays clear. It fails on the
frozen RTL and stays in as a listed miss. ``make missing-pixel-check-good``
runs it on the pitches that move the word step, where it passes.

.. code-block:: text

   run 1, pitch 0a3d70a4, wait 0: CASE FAIL: 2 pixels missing with every window line complete, first 201 in cycle 646, underrun flag 1
   run 2, pitch 0a3d70a4, wait 3: CASE FAIL: 3 pixels missing with every window line complete, first 201 in cycle 646, underrun flag 1
   missing-pixel-check: FAIL (runs 1 2 3 4 )
   run 1, pitch 0a4a9cf2, wait 0: CASE PASS: every pixel sent from the store, underrun flag clear
   missing-pixel-check: PASS, every pixel sent in 4 of 4 runs

Open
----

- The arm is reached by an input that the specification allows, and what it
  sends is not what the specification states. Pixels are lost and the rest of
  the line moves, and ``FLAGS.underrun`` reports a line that is complete. This
  is a fault of the RTL, which is frozen and was not changed here. A fix must
  serve the bursts of the sweep, five words over three or four pixels, with
  every request refused for three cycles.
- The chip bench has no case of this kind. The sign-off's coverage and mutant
  runs use that bench, so they still see the arm as uncovered.
- No unbounded proof was run, because the property is false.
- Only engine 3 with 12 banks was simulated. The other engines and 10, 11 or
  13 banks were not, nor any gate-level netlist.
- The sweeps cover dips at pixel 199 and the bounded check the first 214
  cycles. Other bursts (a word step beside a peak, or the first pixels after
  a late ``ready``) were not searched.
