Run 30: a timing invariant for the missing-pixel proof, still undecided
=======================================================================

Run 27 left the proof that the five-slot engine never takes the 0 arm of
``pick_valid`` undecided, and named the missing step as an invariant that
bounds the words owed to the next descriptors by the time left before their
loads. This run wrote that invariant, corrected the bookkeeping invariants of
run 27, which were not inductive, and replaced ``abc pdr`` in
``make missing-pixel-proof`` by a base case and one induction step taken one
assertion at a time. The base case passes, and one step proves the
missing-pixel property and 11 of the 25 invariants. The history invariant,
the timing bound for descriptors 4 to 15 and the bound for the next pixels
stay open, so the proof is still undecided and the target still fails. The
RTL is unchanged, and ``make missing-pixel-proof-fail`` still finds the
four-slot missing pixel at step 72.

Set-up
------

The harness, the cut points and the input rules are those of run 27, with no
rule added or widened. Every invariant below is asserted beside the
missing-pixel property, so each must be proved and none is assumed. The
four-slot case with the pinned dip asserts the property alone, as before.

.. table:: Invariants asserted with the property

   ===========  ==============================================================
   invariant    statement
   ===========  ==============================================================
   slots        ``reserved`` equals ``word_count`` plus the words in the issue
                register and the crossbar, summed in 4 bits, and is at most 5.
                Outside loading, a refusal count other than 0 has a request
                in the issue register
   pointers     the walker lies between the read and write pointers, and at
                most 16 descriptors are queued
   owed words   the words in the stage, the crossbar and the word queue equal
                the loads of the walked descriptors not yet popped, the sent
                line-A word and a pending line-B word. A sent line-A word has
                a line-B word still to send, and a pending line-B word is in
                the queue in a cycle without an emit
   history      each queued descriptor's word count is in the history, the
                walked ones as their loads and the others as the walker will
                find them, and the walker's tags carried over the unwalked
                descriptors end on the tags that the harness keeps. The last
                7 word steps match the queue
   stretches    every stretch of the 17 pixels in the history keeps the word
                table, and they hold at most one word step
   pixels       outside idle, the pushed pixels equal the emitted ones plus
                those queued, loaded and picked. At most 15,360 are pushed,
                ``pixel_count`` is 0 outside printing, and while pixels are
                still pushed the queue holds 16 descriptors in a cycle with an
                emit and 15 in the other
   cleared      filling and printing have the coefficient set and window
                loaded, and a loading engine is empty
   primed       a line starts only from a primed and full engine, and while
                printing the pick stage is full before the last pixel and the
                load stage before the last two
   timing 0     queued descriptor 0 (then 1 to 15) has its words in the queue
   to 15        and its walk done by the cycle that pops it, with each word
                still to be issued taking its slot, the grant before it and
                the walker in the worst case, and every request refused three
                times
   next pixels  the words that the word table still allows in the next 18
                pixels also fit behind the queued ones
   ===========  ==============================================================

The timing bound is computed afresh in every cycle. It walks the owed words
in queue order and gives each one a latest arrival. A word already in the
queue has arrived. A word in the crossbar arrives 1 to 4 cycles on, and one in
the issue register by ``8 - waited``. A word still to be issued is taken to
issue at the latest of three times, the grant of the word before it, the
cycle after the pop that frees its slot (that of the word five places earlier
in the queue order) and the cycle after the walker stages it. It then arrives
9 cycles later. Descriptors pop every 2 cycles from the next emit. Before a
line starts they pop from the earliest line start that the push rate allows,
and pixels 0 and 1 pop on the first fill edge after their words.

How the target proves
---------------------

``make missing-pixel-proof`` runs sby task ``induct``, a two-step ``abc bmc3``
from reset, as the base case. ABC then folds the assumptions into the 26
assertions of its model, unrolls two frames and turns the first frame's
registers into free inputs (``fold; strash; frames -F 2; comb``).
``formal/induction_miter.py`` writes one miter for each assertion, true when
all 26 hold in the first frame, those before it in ``MISSING_ORDER`` hold in
the second and it fails there. ``dsat`` solves the miters two at a time with
``MISSING_STEP_LIMIT`` seconds each (300 by default). Only a base case pass and
an unsatisfiable miter for every assertion make a pass. The order lets the
timing bound of each descriptor lean on those before it, which took
descriptor 2 from no answer to a proof in 49 s.

Results
-------

Run 27's four invariants are not inductive. A 20-step induction with
``smtbmc`` and yices found, in under a minute, a trace that starts with
``word_count`` at 6 and ``reserved`` at 0, which the slot invariant allows
because its sum is taken in 3 bits and wraps, and that fails the pixel
invariant after a prepare, since ``pixel_count`` is cleared only at the end of
a line. Neither state is reachable, but either stops an induction. The
corrected bookkeeping removed these and the like in a handful of short
inductions, after which the induction stopped on states in which the engine
was printing with the walker behind its words. That is the timing gap of run
27, and the timing bound was added for it.

With the timing bound asserted as one conjunction, no solver answered the
one-step question. Split per assertion, most of it falls at once.

.. table:: One induction step per assertion, ABC ``dsat``, outside the target

   ==============  ========================  ==============================
   assertion       earlier facts assumed     result
   ==============  ========================  ==============================
   missing pixel   none                      proved in 0.25 s
   slots           none                      proved in 0.18 s
   pointers        none                      proved in 0.29 s
   owed words      none                      proved in 161 s
   stretches       none                      proved in 20 s
   pixels          none                      proved in 0.77 s
   cleared         none                      proved in 0.26 s
   primed          none                      proved in 0.40 s
   timing 0        none                      proved in 2.0 s
   timing 1        none                      proved in 12.5 s
   timing 2        none                      no answer in 30 s, nor in
                                             180 s with ``iprove``
   timing 2        the proved ones above     proved in 49 s
                   but owed words
   timing 3        the proved ones above     proved in 274 s
   timing 4 to 15  none                      no answer in 30 s each
   next pixels     none                      no answer in 30 s
   history         none                      no answer in 150 s
   history         the proved ones above     no answer in 600 s
                   but timing 3
   ==============  ========================  ==============================

The missing pixel thus follows in one step from the invariants, and so do the
bookkeeping invariants apart from the history. The time for a timing bound
grows about fivefold with each descriptor, from 2 s for the head to 274 s for
the fourth, because each bound is a longer chain of additions and maxima that
the solver must match between the two frames. At that rate descriptor 15 is
out of reach. None of the open miters has given a counterexample either, so
whether they fail is not known.

.. table:: Other runs, at most two solver processes at a time

   ===============================  =============  ==========  ====================================
   run                              engine         time        result
   ===============================  =============  ==========  ====================================
   run 27's invariants, k = 20      ``smtbmc``     < 60 s      counterexample to induction, slot
                                    yices                      sum wraps in 3 bits
   bookkeeping only, k = 12         ``smtbmc``     20 s        counterexample to induction, walker
                                    yices                      behind while printing
   bookkeeping only, k = 40         ``smtbmc``     900 s       time-out, induction at step 7 of
                                    yices                      40, base case at step 30
   timing as one conjunction,       ``smtbmc``     900 s       no answer at the time limit
   k = 2                            yices
   timing as one conjunction,       ``smtbmc``     420 s       no answer, stopped
   k = 1                            yices
   timing as one conjunction,       ABC ``ind``    300 s each  no answer
   k = 1, 3 and 7
   timing as one conjunction        ``abc pdr``    2,101 s     time-out, deepest frame 10 in 14
   (the former target)                                         passes
   printing only, bookkeeping       ``smtbmc``     28 s        counterexample to induction, a word
   assumed, without the next-pixel  yices                      pushed behind a run of words
   bound (diagnostic)
   pinned dip, five slots, all      ``abc bmc3``   700 s       no failure in steps 0 to 49,
   invariants                                                  stopped short of the line start
   ``missing-pixel-proof-fail``     ``abc bmc3``   70 s        PASS, missing pixel at step 72 with
                                                               four slots
   ===============================  =============  ==========  ====================================

The former target, ``abc pdr`` on the conjunction with its limit cut to
2,100 s, reported:

.. code-block:: text

   SBY  5:07:46 [build/formal/missing_pixel/prove] DONE (TIMEOUT, rc=8)
   missing-pixel-proof: FAIL, undecided, abc pdr timed out with frame 10 as its deepest in 14 passes

The induction target took 42 minutes, each ``dsat`` at most 300 s, and
reported:

.. code-block:: text

   SBY  5:22:11 [build/formal/missing_pixel/induct] DONE (PASS, rc=0)
   missing-pixel-proof: solving 26 miters, two at a time, 300 s each
   missing-pixel-proof: assertion 0 UNSATISFIABLE Time =     0.25 sec
   missing-pixel-proof: assertion 3 UNSATISFIABLE Time =   210.55 sec
   missing-pixel-proof: assertion 11 UNSATISFIABLE Time =    44.17 sec
   missing-pixel-proof: assertion 12 UNSATISFIABLE Time =   249.84 sec
   missing-pixel-proof: assertion 13 undecided
   missing-pixel-proof: assertion 4 undecided
   missing-pixel-proof: FAIL, undecided, one induction step leaves open: history timing-4 timing-5 timing-6 timing-7 timing-8 timing-9 timing-10 timing-11 timing-12 timing-13 timing-14 timing-15 next-pixels

The other assertions were proved in under 37 s each. The four-slot case
still fails as it should:

.. code-block:: text

   summary:   failed assertion missing_pixel_harness._witness_.check_7340 at missing_pixel_harness.sv:775.7-775.60 step 72
   missing-pixel-proof-fail: PASS, the four-slot engine sends a missing pixel (missing_pixel_harness.sv:775)

Open
----

- No unbounded result. ``make missing-pixel-proof`` fails as undecided and
  stays a listed miss, and it now takes about 42 minutes. The arm is still
  shown unreachable only by the sweeps of run 25.
- The history invariant, timing 4 to 15 and the next-pixel bound are open. A
  timing bound kept in registers, set when a descriptor is pushed and counted
  down, would make each step local and is the next thing to try.
- The timing bound treats every word still to be issued as a real request
  refused three times, ignores the push time of descriptors not yet pushed,
  and takes the earliest line start before a line. Each of these makes it
  stronger, and whether it still holds on every reachable state is not
  known. The bounded search with the pinned dip stopped before the line
  start.
- The induction flow was not run on the four-slot copy. Its fail case is
  still ``make missing-pixel-proof-fail``, which uses the same harness with
  the property alone.
- As in run 27, the position generator's side of the word table, the engine's
  readiness within 240 cycles, other bank counts and the chip bench, flow and
  sign-off are not covered.
