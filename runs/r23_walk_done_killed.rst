Run 23: the walk-done survivor killed by a directed case
=========================================================

The mutation holds the ``!need_b`` term of ``walk_done`` at 0 in engine 3's
``engine_prefetch``. The mutated walker makes the same decisions as the
original and loads the stage with the same requests in the same order, but it
spends one more cycle on a pixel that needs a new word of its first line
alone. The two engines therefore stay equal at their outputs only if that
extra cycle never delays a later stage load past a cycle in which the issue
register could have taken it. An unbounded proof was planned as a
relational invariant of the two prefetch units (equal registers, a lag of at
most one descriptor, and stage loads in the same cycle whenever the issue
register is free), proved by k-induction and then carried to the engine
outputs.

The invariant does not hold. Its last part relies on the four word slots being
full whenever the walker is behind, which is what hid the extra cycle in the
earlier runs. Run 15's fixed runs and hand sweep and run 03's twelve sets all
used pitches of 3.5 and above, where the slots fill up. Run 15's random lines
did include low pitches, but the mutation acted with the walker behind in only
6 of its 928,541 cycles, and none of those moved a request. At a pitch below
about 2.4 slots stay free, only the crossbar holds the walker back, and the
mutant moves a request by one cycle. The specification allows that input, and
under it the miter of run 15 stops on its ``req`` compare. No proof was run,
because the property it would prove is false, and the mutant is killed at the
engine outputs.

Directed case
-------------

The case keeps run 15's fixed coefficients, whose bow peaks on a whole line at
pixel 200, one pixel after the word step of pixel 199, and lowers the pitch so
that the word step still falls on pixel 199. The testbench gains two plusargs
for it. ``+refuse=N`` refuses every bank in cycles N to N + 2 and ``+stall=0``
turns the random refusals off.

.. table:: Directed case (``MUTANT_KILL_CASE``)

   ==============  ==============  ==========================================
   word or input   value           meaning
   ==============  ==============  ==========================================
   R               ``0x00FFFFF4``  y(0) just below line +1
   S               ``0x00001EA1``  small rise per pixel
   B               ``0xFFD8B72F``  negative bow, y(200) = 1.000000000007
   P               ``0x337510BA``  pitch 0.804, word 5 starts at pixel 199
   refusals        cycles 625 to   request of pixel 199's first word waits
                   627             two cycles
   ==============  ==============  ==========================================

Each word is a coefficient as the specification defines it (section
Coefficients), and two refusals stay within the three cycles by which the
specification bounds a bank conflict (section Crossbar).

Pixel 199 needs both words, pixel 200 moves to line +1 with weight 0, and
pixel 201 returns to line 0 with weight 15. Pixels 200 and 201 each need a
first-line word alone. Every bank and the line flags are otherwise as in run
15's fixed runs. The request of pixel 199's first word is refused twice, so
the walker waits at pixel 200 while pixel 201 is pushed behind it, and two
word slots are still free when the crossbar lets it go:

.. table:: Engine 3 with and without the mutation, cycles 624 to 631

   =====  =====================  ==================================  ==================================
   cycle  crossbar               original                            mutated
   =====  =====================  ==================================  ==================================
   624                           stage takes 199 A                   same
   625                           stage takes 199 B, issue takes      same
                                 199 A
   626    199 A refused          walker waits at 200                 same
   627    199 A refused          walker waits at 200                 same
   628    199 A granted          issue takes 199 B, stage takes      issue takes 199 B, stage takes
                                 200 A, walker to 201                200 A, walker stays
   629    199 B granted          stage takes 201 A, issue takes      walker leaves 200 without a
                                 200 A                               request, issue takes 200 A
   630    200 A granted          issue takes 201 A                   stage takes 201 A
   631                           ``req`` = 1, bank 10, word 5        ``req`` = 0 (raised in cycle 632)
   =====  =====================  ==================================  ==================================

The testbench's trace and the miter's compare give the same steps. The
walkers are shown as queue pointers modulo 32, so 9/8 is pixel 201 in the
original against pixel 200 in the mutated copy:

.. code-block:: text

   mutant-kill: directed case with formal/walk_done_mutant.patch, request compare at walk_done_miter.sv:241
   cycle 629: walker 9/8, stage load 1/0, issue 1/1, written 10, read 27, reserved 2
   cycle 630: walker 10/9, stage load 0/1, issue 1/0, written 11, read 27, reserved 3
   [6305] %Error: walk_done_miter.sv:241: Assertion failed in walk_done_tb.dut: 'assert' failed.
   mutant-kill: PASS, req of the two engines differs in the directed case

Every input keeps the assumptions of run 15, which Verilator checks as
assertions in the same run, and the first failure is the ``req`` compare.
With the three request compares taken out of a copy of the miter, the same
line runs to ``line_done`` with ``ready``, ``busy``, ``lv``, ``symbol`` and both
flags equal in every cycle, and the word-order checks hold. The mutation
therefore moves one crossbar request by one cycle and changes no symbol.

Range of the case
-----------------

Two sweeps outside the make targets show how narrow the case is. The first
keeps the fixed bow, sets the pitch to m x 32 / 199 for m = 1 to 24, so that
the word step stays on pixel 199, and runs 40 random seeds of refusals each.
The second keeps the directed pitch without random refusals and moves the
three refused cycles from cycle 600 to 700.

.. table:: Sweeps of the directed case

   ====================================  ===============  ==========================
   sweep                                 runs             difference at ``req``
   ====================================  ===============  ==========================
   pitch 0.161 to 2.251 (m = 1 to 14)    14 x 40 seeds    8 of 40 seeds at each
   pitch 2.412 (m = 15)                  40 seeds         2 of 40
   pitch 2.573 to 3.859 (m = 16 to 24)   9 x 40 seeds     none
   refusals from cycle 600 to 700        101              from cycles 624, 625, 626
   ====================================  ===============  ==========================

The random refusals of the 40 seeds are unchanged by the new plusargs, and
``make mutant-sim`` draws the same 24,794,640 cycles and 271,876 grants as in
run 15.

Checks
------

``make mutant-kill`` builds the miter testbench, runs the directed case with
the survivor's patch and passes only if the run stops at the ``req`` compare. A
time-out, a failing assumption or a clean line fails it. ``make
mutant-kill-fail`` runs ``mutant-kill`` on
``tests/cases/bad_walk_done_equivalent.patch``, which swaps the operands of the
term and leaves the logic as it was, and passes only if ``mutant-kill`` fails
there. ``make mutant-sim`` runs the directed case after the 48 lines of run 15
and now fails on the survivor. Every run used one thread.

.. table:: Results

   =======================  ===========================  ==========  =============================================
   target                   engine                       time        result
   =======================  ===========================  ==========  =============================================
   ``mutant-kill``          Verilator, directed case     10 s        PASS, ``req`` differs in cycle 631
   ``mutant-kill-fail``     Verilator, equivalent copy   11 s        PASS, ``mutant-kill`` failed with MITER PASS
   ``mutant-sim``           Verilator, 40 seeds, 8       71 s        FAIL on the directed case alone, as expected
                            fixed runs, directed case
   ``mutant-proof-fail``    Verilator and                7 min 50 s  PASS, the stage-free mutant fails all 13 runs
                            ``abc bmc3 -c``                          and the bounded check in step 26
   =======================  ===========================  ==========  =============================================

.. code-block:: text

   directed case: [6305] %Error: walk_done_miter.sv:241: Assertion failed in walk_done_tb.dut: 'assert' failed.
   mutant-sim: FAIL (seeds directed )
   MITER PASS
   mutant-kill: FAIL, the directed case shows no difference at req
   mutant-kill-fail: PASS, mutant-kill failed on tests/cases/bad_walk_done_equivalent.patch

At the chip
-----------

The stimulus can be written at the pads. After a datapath reset with
``CONTROL.est_enable`` at 0, every set starts from ``NOMINAL_R``, ``_S``,
``_B`` and ``_P``, so the four words above reach engine 3. The two refusals
must come from other engines that win bank 10 in the first two cycles in
which engine 3 asks for pixel 199's first word, which the round-robin order
allows (interface document, section Shared resources). The difference,
however, stays inside the core. It is the cycle of engine 3's crossbar
request, and the crossbar order changes only timing and never data (same
section), as run 03 found. A chip-level test can show the mutant only by
comparing ``u_core.xbar_req[3]`` with a run of the unchanged design cycle by
cycle, because the symbols, ``lv`` and the flags stayed equal in the engine
miter.

Open
----

- The mutant is killed by the engine miter, not by the chip bench. The
  sign-off's mutant run uses the bench, which watches the pads, so it can be
  expected to list the mutant as a survivor again until the bench compares
  the crossbar requests.
- No chip-level run was made, and no bank conflict pattern that yields the two
  refusals at the pads was searched for.
- ``make mutant-proof`` and ``make mutant-bmc`` were not run again. Both
  compare ``req`` as well, so the proof cannot pass, and the bounded check
  cannot reach the 631 cycles of the directed case. A proof that the symbols
  and flags alone are equal would have to leave out the three request
  compares, and none was attempted.
- Only engine 3 with 12 banks was compared, as in run 15.
