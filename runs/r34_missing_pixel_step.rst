Run 34: a step relation per descriptor, all but the next-pixel bound proved
===========================================================================

Run 30 left the proof that the five-slot engine never takes the 0 arm of
``pick_valid`` with 14 of its 26 assertions undecided: the history invariant,
the timing bound of descriptors 4 to 15 and the bound for the next pixels. In
this run the timing bound was split so that each descriptor's step needs only
the descriptor ahead of it, two faults in the invariants were found from
counterexamples and corrected, and the miters are solved with Glucose. One
induction step now proves 58 of the 59 assertions, the missing-pixel property
among them. The next-pixel bound is still undecided, so
``make missing-pixel-proof`` still fails. The RTL, the input rules and the cut
points are unchanged, and ``make missing-pixel-proof-fail`` still finds the
four-slot missing pixel.

Set-up
------

The harness keeps run 30's invariants and adds three kinds of assertion.
Every one of them is asserted beside the property, so each is proved and none
is assumed.

.. table:: Assertions added in this run

   ===========  ==============================================================
   assertion    statement
   ===========  ==============================================================
   loads        the line-A and line-B loads that the harness records for each
                descriptor at its push equal the loads that the walker's tags
                give for it, walked or not
   ahead 0      the chain of word times ahead of queued descriptor 0 (then 1
   to 15        to 15) is no later than in the cycle before, measured from the
                pops: the words placed ahead, the pop times of the last five
                words and the grant, stage, walker and fill times. Before the
                first word still to be issued the chain holds the issue
                register's own time, and before the walker no walker time
   step 0       the descriptor's own issue, stage, arrival, ready and pop
   to 15        times are no later than in the cycle before, and a pop at the
                line's emit rate moves by exactly the slip
   ===========  ==============================================================

The timing bound of each descriptor reads the recorded loads instead of
carrying the walker's tags over the queue. Registers keep the chain values of
the cycle before, by queue position. The slip is the number of cycles by which
the pops moved back in one step (0 while printing and an even number before
the line starts), and every time of the chain may shrink by one cycle less the
slip. A ready time that is no later than in the cycle before meets
its pop if it met it then, so each timing bound follows in one step from its
``step`` assertion.

How the target proves
---------------------

The flow is run 30's. sby task ``induct`` checks the base case, ABC unrolls
two frames with free registers, and ``formal/induction_miter.py`` writes one
miter per assertion. The order puts the loads before the owed words and then,
for each descriptor in queue order, ahead, step and timing, with the next-pixel
bound and the history last. Each ``ahead`` step thus assumes the ``step`` of
the descriptor ahead of it in the second frame. Glucose (``&glucose`` in ABC)
solves the miters two at a time with 600 s each (``MISSING_STEP_LIMIT``). The
target still passes only on a passing base case and an unsatisfiable miter for
every assertion.

Results
-------

Glucose alone took the history miter to a proof in 74 s and the timing bounds
of descriptors 4 to 7 to proofs in 89 to 911 s, where ``dsat`` had no answer in
300 s. Recording the loads at push cut those four to 30, 64, 206 and 394 s, and
descriptor 8 then took 953 s. The time still about doubled per descriptor,
since each bound is computed afresh from the head of the queue and the solver
has to match the whole chain between the two frames. With the ahead and step
assertions the longest miter per descriptor grows from 3.4 s for descriptor 0
to 102 s for descriptor 11 and then stays near 100 s.

The next-pixel miter of run 30 is satisfiable, found in about a minute. In its counterexample
the engine is filling with 14 queued descriptors, of which 13 are unwalked, so
the walker is 14 cycles behind. A descriptor pushed without a word still costs
the walker a cycle, so the bound for the next pixels stayed at 15 cycles while
their pops came one cycle nearer, and a bound without slack in one cycle failed
in the next. The bound now charges the walker one cycle for each pixel pushed
ahead of a word (a word of the m-th next pixel issues no earlier than the
walker's time plus m) and lets each of the first five next words wait for the
slot of the word five places before it.

A counterexample to the step of descriptor 7 showed a fault in the timing chain
itself. A descriptor's line-A word enters the ring of recent pop times only
after the descriptor, so the line-B word of a descriptor with both loads read
the pop of the word six places back as its slot, one word too early. The
line-B word now reads the ring one place nearer in that case, and every step
assertion was then proved.

.. table:: One induction step per assertion, Glucose, full target

   ==============================  ==========  =============  ==============
   assertion                       run 30      this run       time (s)
   ==============================  ==========  =============  ==============
   missing pixel                   proved      proved         2.5
   slots, pointers, stretches,     proved      proved         2.5 to 8.1
   pixels, cleared, primed
   owed words                      proved      proved         248
   history                         undecided   proved         135
   loads                           (new)       proved         226
   ahead 0 to 15                   (new)       proved         2.8 to 102
   step 0 to 15                    (new)       proved         3.4 to 70
   timing 0 to 3                   proved      proved         2.7 to 6.9
   timing 4 to 15                  undecided   proved         11 to 48
   next pixels                     undecided   undecided      no answer in 600
   ==============================  ==========  =============  ==============

The target took 30 minutes, about 10 of them on the next-pixel miter's time
limit, and reported:

.. code-block:: text

   SBY 11:49:11 [build/formal/missing_pixel/induct] DONE (PASS, rc=0)
   missing-pixel-proof: solving 59 miters, two at a time, 600 s each
   missing-pixel-proof: assertion 0 UNSATISFIABLE      Time =     2.52 sec
   missing-pixel-proof: assertion 5 UNSATISFIABLE      Time =   225.85 sec
   missing-pixel-proof: assertion 3 UNSATISFIABLE      Time =   248.30 sec
   missing-pixel-proof: assertion 43 UNSATISFIABLE      Time =   102.29 sec
   missing-pixel-proof: assertion 4 UNSATISFIABLE      Time =   135.14 sec
   missing-pixel-proof: assertion 58 undecided
   missing-pixel-proof: FAIL, undecided, one induction step leaves open: next-pixels

The four-slot case still fails as it should, in 55 s:

.. code-block:: text

   summary:   failed assertion missing_pixel_harness._witness_.check_15104 at missing_pixel_harness.sv:1051.7-1051.60 step 72
   missing-pixel-proof-fail: PASS, the four-slot engine sends a missing pixel (missing_pixel_harness.sv:1051)

Two forms of the next-pixel bound were tried outside the target and dropped.
With the latest push time of each next pixel in the walker's term, the miter
gave no answer in 900 s. A step assertion for the bound, which compares each
next pixel's latest arrival with the one of the cycle before, is satisfiable
(428 s), so the bound does not shrink term by term, and its counterexample was
not read.

Open
----

- No unbounded result. ``make missing-pixel-proof`` fails as undecided on the
  next-pixel bound alone and stays a listed miss. The arm is still shown
  unreachable only by the sweeps of run 25.
- The next-pixel bound has no step assertion of its own, and its step leans on
  slack that the word table gives. An idle walker and the slot of a word pushed
  in the cycle before can each keep a term where it was while the pops come
  nearer. A bound whose terms all shrink in one step is the next thing to try.
- The corrected next-pixel bound and timing chain have been checked on
  reachable states only by the depth-2 base case. Like run 30's, the timing
  chain treats every word still to be issued as refused three times and takes
  the earliest line start that the push rate allows.
- The owed-word and load miters took up to 279 s and 236 s in two full runs,
  which is why each miter now has 600 s.
- The induction flow was not run on the four-slot copy. As in runs 27 and 30,
  the position generator's side of the word table, the engine's readiness
  within 240 cycles, other bank counts and the chip bench, flow and sign-off
  are not covered.
