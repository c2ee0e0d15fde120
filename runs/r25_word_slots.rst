Run 25: a fifth word slot in each beam engine
=============================================

Each beam engine now holds up to five line words for its pixel select instead
of four. This is the first RTL change since the freeze at commit ``b953032``,
and its reason is the failing test of run 24: ``make missing-pixel-check``
judged a line that the specification allows and found pixels 201 and 202 of
engine 3 sent as 0 with ``FLAGS.underrun`` set, although every window line was
complete. The change is commit ``5a66076``, whose comment commit ``cec2e0b``
corrects. It was checked in simulation at the
engine and at the chip, and by the sign-off's bench, coverage and mutant
groups. No flow run has implemented it, so its timing and placed area are not
measured.

Cause
-----

The walker of ``engine_prefetch`` requests a word only while fewer than
``WORD_DEPTH`` words are owed to the word queue, and a slot is freed in the
cycle after the pixel select takes its word. The next word for that slot is
counted in the queue 7 cycles after the old word was taken when the crossbar
grants it at once, and 10 cycles after when the request is refused three
times, the most that a bank conflict allows (specification, section
Crossbar). Pixels are loaded every 2 cycles, so a word can serve a pixel at
the earliest 5 places after the pixel that took the old word.

A dip of the sub-scan position just below a whole line, with a word step
inside it, makes three pixels in a row need five words: two to enter the dip
(lines A and B), two for the word step and one to leave the dip. With four
slots the fifth word is requested only when the first pixel of the dip takes
its words, and it arrives 3 cycles after its pixel is loaded. The emits then
find the pick stage empty, and ``pixel_select`` sends the pixels as 0 with the
underrun flag.

The change
----------

In ``rtl/engine_prefetch.sv``, ``WORD_DEPTH`` goes from 4 to 5, the queue's
write and read pointers from 2 to 3 bits, and each pointer wraps from 4 to 0
with a compare instead of rolling over. ``word_count`` and ``reserved`` keep
their 3 bits, which hold 0 to 5. The comment above the queue sizes gives the
new reason. The diff adds 9 lines and removes 7, of which 5 are statements and
the rest the comment.

.. table:: Size of one ``engine_prefetch``, Yosys ``synth`` and ABC on the slow library, outside the flow

   =====  =====  ============  ==================  ===========================
   slots  flops  cells         cell area (um2)     added
   =====  =====  ============  ==================  ===========================
   4      614    2,163         53,168
   5      681    2,423         59,019              67 flops and 5,851 um2 per
                                                   engine, 268 flops and about
                                                   23,400 um2 for the chip
   =====  =====  ============  ==================  ===========================

The 67 flops are one 64-bit word, its blank bit and one bit on each pointer.
Against run 12's 3,155,928 um2 of cells the chip grows by about 0.7%.

Every new path starts and ends at a register. The read of the queue becomes a
5-to-1 multiplexer in front of the pixel select's word registers instead of a
4-to-1, each pointer gains a 3-bit compare, and ``issue_load`` compares the
3-bit ``reserved`` with 5 instead of testing its top bit. That adds a gate or
two to register-to-register paths, and no new path crosses a stage. None of
this has been timed.

Sizing
------

The specification (section Beam engine) now gives the sizing. A pixel can
lose its word only if 6 consecutive pixels need more words than there are
slots. Because S and B are 32-bit words, y moves by at most 2.5 x 10^-3 line
per pixel, so 25 pixels in a row can reach at most one whole line, or one
level at which the weight leaves 0, and y crosses it at most twice. The word
steps at most once in 8 pixels at any pitch below 4.0. Counting the words of
each event gives the most words that N pixels in a row can need:

.. table:: Words of N consecutive pixels

   ========  =====  =====================================================
   pixels N  words  worst case
   ========  =====  =====================================================
   1         2      a pixel that enters a dip
   2         4      entering the dip, then a word step
   3 to 8    5      entering, a word step inside the dip, leaving it
   9 and 10  6      a word step before the dip as well
   11 to 18  7      two word steps inside the dip
   ========  =====  =====================================================

Six pixels need at most 5 words, so 5 slots are enough. Two counts outside the
make targets agree with this. Words counted by the walker's rules over 200,000
random quadratic positions at legal slopes and bows and pitches of 0.1 to 3.99
gave the same table. Replaying the request timing (a slot reused once its
word is taken, one request every 4 cycles at three refusals) over dips of 1
to 29 pixels with every phase of the word step gave a shortfall of 3 to 6
cycles with 4 slots and a margin of at least 6 cycles with 5.

Engine sweeps
-------------

``make pick-valid-sweep`` runs ``formal/pick_valid_sweep.py`` on run 24's
engine testbench (engine 3, 12 banks). Each run must send every pixel from the
store with the underrun flag clear. It repeats the sweeps of run 24 and widens
the dip sweep to ten pitches, and ``make pick-valid-sweep-four`` runs the same
sweeps on a copy with ``tests/cases/bad_word_slots_four.patch``, which restores
the four slots of commit ``0282145``.

.. table:: Runs with a lost pixel or the underrun flag

   ============================================  ======  ==============  ==========
   sweep                                         runs    four slots      five slots
   ============================================  ======  ==============  ==========
   dip of 2 to 8 pixels, word step from two      4,480   360: dip of 2,  0
   pixels before to one past the dip, pitch              step on its
   0.16, 0.5, 1.0, 2.0, 3.0, 3.7, 3.84, 3.9,             second pixel;
   3.99 and 0xFFFFFFFF, every request refused            dip of 3, step
   0 to 3 cycles, line start 0 or 5 cycles               on its second
   after the earliest                                    or third; dip
                                                         of 4, step on
                                                         its second to
                                                         fourth with 2
                                                         or 3 refusals
   directed case, line start 0 to 40 cycles      328     328             0
   late, both pitches, 0 to 3 refusals
   directed case at pitch 0.16, random           40      40              0
   refusals of 10% to 59% (40 seeds)
   random coefficients drawn as in run 15's      3,000   0               0
   testbench, random refusals
   ============================================  ======  ==============  ==========

With four slots every pitch loses pixels in the same dips, so the fault does
not depend on the pitch. With five slots every run passes:

.. code-block:: text

   sweep: 7848 runs in 448 s
   pick-valid-sweep: PASS, every pixel sent and the underrun flag clear in 7848 runs
   pick-valid-sweep: FAIL, 728 runs lost a pixel or set the underrun flag
   pick-valid-sweep-four: PASS, the sweep lost pixels with four word slots

``make pick-valid-case`` expects a missing pixel and now fails, as it must. It
is kept unchanged as the check of run 24, and ``make pick-valid-case-fail``,
which passes when ``pick-valid-case`` fails, no longer shows anything.

At the chip
-----------

The chip bench's new ``test=dip`` prints two dips, each after a datapath reset
with its four words in ``NOMINAL_R`` to ``_P``, so that all four beams get
them. The short dip is run 24's directed case at pitch 0.16: pixels 199 and
200 below the line and the word step on pixel 200. The long dip lies under the
line from pixel 200 to 209 at pitch 3.84, with word steps on pixels 201 and
209, so 11 pixels need 7 words. Each dip prints base 0 from an image of 8
complete lines, the four lines are compared with the reference model, and
``FLAGS`` is cleared before and read during and after the line. ``make cases``
writes the case file and checks that the words still put the dips and steps
where they belong. The test takes 10 to 11 s.

``make dip-bench-fail`` builds the bench with the four-slot patch and passes
only if ``test=dip`` fails with the flag read and ``test=video`` passes on the
same build. With four slots the short dip fails on all four beams and on both
flag reads, and the long dip passes, because its bursts fit four slots:

.. code-block:: text

   ERROR 498531.5 ns: flags while the short dip prints: register 04 reads 0000000f, expected 00000000 under mask 00000fff
   ERROR 625882.9 ns: beam 0 line of dip.short differs from the model, first in pixels 0 to 959
   ERROR 634831.5 ns: flags after the short dip: register 04 reads 0000000f, expected 00000000 under mask 00000fff
   [1259762.6 ns] beam 3 line of dip.long             matches the model (7 cycles from bd)
   dip-four-slots: fail in 11.9 s, 10 error lines
   video-four-slots: pass in 4.3 s, 0 error lines
   check_bench_fail: PASS, the bench failed on each bad input and passed on each good one

Mutants
-------

The first mutant run, on commit ``c5c2bde`` with the short dip alone, caught 30
of 30 mutants in the full draw and 18 of 20 in the control draw. Survivor 99 is
run 15's walk-done term. Survivor 92 is new:

.. code-block:: text

   all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   survivor 92 (control): rtl/engine_prefetch.sv:191: '!stage_valid' stuck at 1, in the logic of u_core.g_engine[3].u_engine.prefetch.stage_free
   survivor 99 (control): rtl/engine_prefetch.sv:151: '!need_b' stuck at 0, in the logic of u_core.g_engine[3].u_engine.prefetch.walk_done

Mutant 92 lets the walker load the stage over a request that is still waiting
there, which loses a word. A request waits in the stage only while the issue
register is refused or every slot is owed, and no line of the bench did
either on engine 3 with five slots. The bench has no bank refusals, and the
short dip needs five words, one per slot. The long dip was added to
``test=dip`` for it, because its seven words fill the slots while the walker
still has a request. ``make stage-free-bench-fail`` builds the bench with
``tests/cases/bad_stage_free_engine3.patch``, the same mutation on engine 3
alone, and shows the long dip failing on beam 3:

.. code-block:: text

   ERROR 1259762.6 ns: beam 3 line of dip.long differs from the model, first in pixels 0 to 959
   ERROR 1268894.5 ns: flags after the long dip: register 04 reads 00000008, expected 00000000 under mask 00000fff
   dip-stage-free: fail in 8.1 s, 3 error lines
   video-stage-free: pass in 2.8 s, 0 error lines

The second mutant run, on commit ``4988779`` with both dips, caught mutant 92
in ``test=dip`` and left run 15's survivor alone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1540 s
   all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   92,control,caught,test=dip,"rtl/engine_prefetch.sv:191: '!stage_valid' stuck at 1, ..."
   survivor 99 (control): rtl/engine_prefetch.sv:151: '!need_b' stuck at 0, in the logic of u_core.g_engine[3].u_engine.prefetch.walk_done

Survivor 99 still acts only at engine 3's crossbar request, as run 23 found.
``make mutant-kill`` still kills it at the engine with run 23's directed case,
in the same cycle, and ``make mutant-sim`` still fails on that directed case
alone, as expected. Its 40 random seeds drew the same 24,794,640 cycles and
271,876 grants as in runs 15 and 23.

.. code-block:: text

   cycle 629: walker 9/8, stage load 1/0, issue 1/1, written 10, read 27, reserved 2
   cycle 630: walker 10/9, stage load 0/1, issue 1/0, written 11, read 27, reserved 3
   [6305] %Error: walk_done_miter.sv:241: Assertion failed in walk_done_tb.dut: 'assert' failed.
   mutant-kill: PASS, req of the two engines differs in the directed case
   directed case: [6305] %Error: walk_done_miter.sv:241: Assertion failed in walk_done_tb.dut: 'assert' failed.
   mutant-sim: FAIL (seeds directed )

Results
-------

The RTL logic of commits ``5a66076`` to ``9767e1e`` is the same, and commit
``cec2e0b`` only corrects the comment above the queue sizes. The mutant run
used commit ``4988779``, and coverage, ``mutant-kill`` and ``mutant-sim``
commit ``cec2e0b``. Every other run used commit ``9767e1e``, which adds only
the rebased four-slot patch. Each target is listed with its threads and wall
time. The bench's runs took 131 s on commit
``4988779`` and 147 s on ``9767e1e`` with the same tests, because the machine
was shared, and ``test=dip`` took 10 s and 11 s of them.

.. table:: Results before and after

   ==============================  =======  ===========  ==============================  ================================
   target                          threads  time         four slots                      five slots
   ==============================  =======  ===========  ==============================  ================================
   ``missing-pixel-check``         1        15 s         FAIL, 2 or 3 pixels lost in 4   PASS, 4 of 4 runs
                                                         of 4 runs
   ``missing-pixel-check-good``    1        15 s         PASS (run 24)                   PASS, 4 of 4 runs
   ``pick-valid-case``             1        15 s         PASS, a pixel lost (run 24)     FAIL, no pixel lost in 4 of 4
                                                                                         runs, as expected
   ``pick-valid-sweep``            1        7 min 43 s                                   PASS, 7,848 of 7,848 runs
   ``pick-valid-sweep-four``       1        7 min 34 s   728 of 7,848 runs lose a
                                                         pixel, so the target passes
   ``dip-bench-fail``              2        5 min 29 s   ``test=dip`` BENCH FAIL with
                                                         10 errors, so the target
                                                         passes
   ``bench-check``                 3        3 min 38 s                                   PASS, 10 of 10 runs, 147 s of
                                                                                         runs
   ``coverage``                    3        3 min 31 s                                   PASS, lines 99.32%, branches
                                                                                         98.24%
   ``mutants``                     3        25 min 45 s                                  PASS, 30 of 30, control 19 of 20
   ``stage-free-bench-fail``       2        4 min 51 s                                   PASS, beam 3's long dip fails on
                                                                                         the mutant
   ``mutant-kill``                 1        15 s                                         PASS, ``req`` differs in cycle
                                                                                         631
   ``mutant-sim``                  1        1 min 15 s                                   FAIL on the directed case alone,
                                                                                         as expected
   ``check-bench-fail``            2        4 min 50 s                                   PASS, 4 of 4 runs as expected
   ==============================  =======  ===========  ==============================  ================================


.. code-block:: text

   missing-pixel-check: PASS, every pixel sent in 4 of 4 runs
   run 4, pitch f5c28f5d, wait 3: CASE FAIL: no pixel was missing at its emit
   pick-valid-case: FAIL (runs 1 2 3 4 )
   sweep: 7848 runs in 448 s
   pick-valid-sweep: PASS, every pixel sent and the underrun flag clear in 7848 runs
   PASS  bench        15 of 15 items passed, 213 s
           note: the runs took 147 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 207 s
   lines: 99.319 % (at least 90), 1605 of 1616 covered
   branches: 98.24 % (at least 90), 670 of 682 covered; not ... rtl/pixel_select.sv:133 (cond_else) and 8 more
   check_bench_fail: PASS, the bench failed on each bad input and passed on each good one

Coverage keeps the 0 arm of the symbol in ``pixel_select`` as missed, which is
now the expected outcome, because no allowed input should reach it. The new
pointer wraps are covered.

Not run
-------

- No flow run. The change has not been synthesized by the flow, placed or
  timed, so the slack of the new paths at slow, the placed area and the effect
  on the clock tree are not known. The next full run must give them.
- No gate-level simulation, equivalence or sign-off group beyond bench,
  coverage and mutants.
- ``make pick-valid-bmc`` was not run again. Its bounded check from reset ends
  before the first line start, as in run 24, so it cannot see the change.
- The engine sweeps cover engine 3 with 12 banks, and ``test=dip`` all four
  engines with 12 banks. Builds with 10, 11 or 13 banks were not simulated.
- The sizing rests on the slope bound of the coefficients and on at most three
  refusals per request. A store that refuses a request a fourth time is
  outside the specification and was not tried.
