Run 27: an unbounded proof of the missing-pixel arm, undecided
==============================================================

Since run 25 no simulation reaches the 0 arm of ``pick_valid`` in
``pixel_select``, where an emit that finds the pick stage empty sends symbol 0
and sets the underrun flag. This run tried to prove with SymbiYosys that the
five-slot engine never takes that arm under the input rules of the
specification. The proof is undecided: ``abc pdr`` ran to its 2,400 s limit
twice without a result. The same assertion fails at once on the four-slot
engine, so the set-up can see the fault of run 24. The RTL is unchanged.

Set-up
------

``formal/missing_pixel_harness.sv`` holds engine 3 with 12 banks, as the
earlier harnesses do, and asserts that no ``emit`` finds ``pick_valid`` at 0.
The sby script cuts the engine at the position generator: the descriptor
outputs ``line_offset``, ``word_step``, ``weight``, ``pixel`` and ``phase``
become free inputs, and so do the walker's ``in_image`` and ``present``. The
64-bit position arithmetic then drops out of the model, and the push timing,
the 15,360-pixel count, the walker, the word queue and the pixel select stay as
they are. Free store flags cover complete and incomplete lines alike, so the
proof does not need the rule that every window line is complete. A blank word
takes no request and can only come sooner.

The descriptors are bounded instead by what the specification says of them.
The harness counts the words of each pushed pixel (line A, and line B when the
weight is not 0, each unless the word kept for it is the same line and source
word) and keeps the last 17 counts of the line.

.. table:: Input rules of the proof

   ==============================================  ==========================================
   rule                                            specification
   ==============================================  ==========================================
   ``div_phase`` toggles every cycle               Beam engine, step 3
   a request is refused at most 3 cycles in a row  Crossbar
   a line starts only on an engine that has        Beam engine, step 2 (see below)
   reported ready since its last prepare
   line offset within plus or minus RANGE, and     Sub-scan position (clamp), Line rotation
   weight 0 at +RANGE                              and read window
   pixel 0 is on source word 0                     In-scan position
   at most one word step in 8 pixels               Beam engine
   N consecutive pixels need at most 2, 4, 5, 6    Beam engine, table of words of N
   or 7 words (N = 1, 2, 3 to 8, 9 and 10, 11 to   consecutive pixels
   18)
   ==============================================  ==========================================

Prepare, next base, facet, ``IMAGE_LINES``, the coefficient port,
``flag_clear`` and the refusals within the bound are free. The rule that a
line starts at least 240 cycles after its prepare is left out, so a line may
start in the cycle after ``ready``. Each rule left out only widens the inputs
that a proof would cover.

Three of the rules lean on the specification more than it states:

- The specification requires the engine to be ready within the 240 cycles
  (section Beam engine, step 2) but gives no bound in cycles on the grant of
  the estimator store, so readiness cannot be shown at the engine alone. The
  proof takes it as met.
- The word table is derived in the specification from the slope bound of S
  and B. The proof takes it as given, so the position generator's side, that
  every legal R, S, B and P gives descriptors within the table, is not proved
  here.
- The specification says that a pixel needs a new word of line B "when its
  weight is not 0". Its event table ("1 or 2" words when y falls back below a
  line, "0 or 1" when the weight leaves 0) counts a kept line-B word as
  reused, and the harness counts in that way. The prose rule does not state
  it.

Results
-------

The first attempt asserted the missing pixel alone, with two slot-count
invariants beside it, which ``abc pdr`` proved as separate outputs. The main
output stayed open through 15 passes and reached frame 41:

.. code-block:: text

   engine_0: Timing out on output 2 in frame 40 (retrying in next anytime pass).
   engine_0: All outputs solved or timed out in frame 41.
   Reached TIMEOUT (2400 seconds). Terminating all subprocesses.
   summary: engine_0 (abc pdr) did not return a status
   DONE (TIMEOUT, rc=8)
   missing-pixel-proof: FAIL, undecided, abc pdr reached frame 29 within the time limit

The target's message then gave the frame of the last pass. It now gives the
deepest frame of the run.

The second attempt asserts the missing pixel together with four invariants,
so that ``abc pdr`` has to make the conjunction inductive and need not find
them itself:

.. table:: Invariants asserted with the property

   ===========================  ===================================================
   invariant                    statement
   ===========================  ===================================================
   slots                        ``reserved`` equals ``word_count`` plus the words
                                in the issue register and the crossbar, and is at
                                most 5
   pointers                     the walker lies between the read and write
                                pointers, and at most 16 descriptors are queued
   owed words                   the words in the stage, the crossbar and the word
                                queue equal the loads of the walked descriptors not
                                yet popped, the sent line-A word of the descriptor
                                under the walker and a pending line-B word
   pixels                       outside idle, the pushed pixels equal the emitted
                                ones plus those queued, loaded and picked. The
                                count stops at 15,360, and ``last_sent`` is set
                                exactly after pixel 15,359
   ===========================  ===================================================

The stronger property made each frame harder, and ``abc pdr`` reached frame 17
before the same limit:

.. code-block:: text

   engine_0: Timing out on output 0 in frame 16 (retrying in next anytime pass).
   engine_0: All outputs solved or timed out in frame 17.
   Reached TIMEOUT (2400 seconds). Terminating all subprocesses.
   DONE (TIMEOUT, rc=8)
   missing-pixel-proof: FAIL, undecided, abc pdr timed out with frame 17 as its deepest in 14 passes

Neither depth reaches a printing line. A line can start at step 56 at the
earliest, after the 16-cycle remainder, the coefficient load and 18 pushes,
so frames 41 and 17 say nothing about a missing pixel.

Four word slots
---------------

``make missing-pixel-proof-fail`` runs the same harness on a copy with
``tests/cases/bad_word_slots_four.patch`` and pins the descriptors to a dip
that the rules allow: pixels 6 and 7 one line lower at weight 15, a word step
on pixel 7 and every other pixel on the nominal line at weight 0. Pixels 6 to
8 need five words, and pixel 0's single word lies nine pixels before the last
of them, within the table. ``abc bmc3`` finds the missing pixel 8:

.. code-block:: text

   summary:   failed assertion missing_pixel_harness._witness_.check_987 at missing_pixel_harness.sv:383.7-383.60 step 72
   DONE (FAIL, rc=2)
   missing-pixel-proof-fail: PASS, the four-slot engine sends a missing pixel (missing_pixel_harness.sv:383)

In the trace the line starts at step 56, the first cycle with ``ready`` high.
The four slots hold the words of pixels 6 and 7, so the word of pixel 8 is
requested only when pixel 6 takes its words, as in run 24, and pixel 8 is
loaded before it arrives. Without the pinned dip the search does not get there in time: ``abc
bmc3`` reached step 64 in 900 s, and ``smtbmc`` with yices step 62, on the
four-slot copy without a counterexample. The pin is an extra rule, so its
counterexample is also one of the unpinned proof.

The same pinned dip on the five-slot copy, run with the same ``abc bmc3``
settings outside the targets, found no missing pixel in steps 0 to 93 and
timed out in step 94 after 1,200 s. The dip's pixel 8 is emitted at step 72.

.. table:: Runs, one solver process at a time

   ================================  ============  ==========  ==========================================
   run                               engine        time        result
   ================================  ============  ==========  ==========================================
   ``missing-pixel-proof``, plain    ``abc pdr``   2,400 s     undecided, deepest frame 41
   property
   ``missing-pixel-proof``,          ``abc pdr``   2,400 s     undecided, deepest frame 17
   strengthened
   ``missing-pixel-proof-fail``      ``abc bmc3``  47 s        PASS, missing pixel 8 at step 72 with four
                                                               slots
   pinned dip, five slots, outside   ``abc bmc3``  1,200 s     time-out in step 94, no missing pixel in
   the targets                                                 steps 0 to 93
   four slots, no pin, outside the   ``abc bmc3``  900 s       time-out in step 64
   targets
   four slots, no pin, outside the   ``smtbmc``    130 s       stopped by hand in step 62
   targets                           yices
   four slots, no pin, with the      ``abc pdr``   900 s       time-out, deepest frame 41
   240-cycle rule, outside the
   targets
   ================================  ============  ==========  ==========================================

Open
----

- No unbounded result. ``make missing-pixel-proof`` fails as undecided and
  stays in as a listed miss, and the arm is still shown unreachable only by
  the sweeps of run 25.
- The proof that remains is a timing argument, that every word is in the queue
  when its pixel is loaded. The invariants above are bookkeeping, and none of
  them states it. An invariant that bounds the words owed to the next
  descriptors by the time left before their loads, with the refusals still
  possible, is the next step. k-induction was not tried, because its base case
  must reach a line start and the search from reset already slows near step
  60.
- The position generator's side (the word table from the coefficient bounds)
  is not proved, and the engine's readiness within 240 cycles is assumed.
- Only engine 3 with 12 banks was modelled. RANGE is 1 with 10 or 11 banks,
  which changes the offsets that the rules allow.
- The chip bench, the flow and sign-off were not run. No RTL changed.
