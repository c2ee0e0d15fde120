Run 03: first mutant run
========================

``signoff run --only mutants`` drew 30 mutants over all modules and 20 more in
control logic. The bench caught 49 of the 50 (652 s on six cores). The check
passed, since its bars are 26 of 30 and 14 of 20.

The survivor was a lost reset on the MBIST pass bit (``rtl/mbist.sv``, the
``pass`` register). The bench never applied ``rst_n`` after a passing test, so a
pass bit without a reset could not be seen. The mbist run now pulses ``rst_n``
after its passing test and expects ``STATUS`` and ``MBIST_FAIL`` to read zero.
The design was not changed for the mutant.

.. table:: Mutants

   ======================  ======  ========  ========
   draw                    drawn   caught    bar
   ======================  ======  ========  ========
   all modules             30      29        26
   control logic           20      20        14
   ======================  ======  ========  ========

Second draw
-----------

Later RTL changes moved the draw (the stagger gate, the group wiring and the
estimator fixes). On the landing candidate the bench caught 25 of 30 in the
all-modules draw, one under the bar, and 17 of 20 in control logic. The
survivors changed behaviour that no run observed at the pads: underrun on beam
1, a zero-weight pixel of beam 1 that fetched the next line anyway, the SRAM
enables left on in test mode, the stagger code loading in test mode, and engine
3's prefetch stage handshake. The bench gained a second image in the start run, printed with swept
coefficients, whose missing lines must raise underrun on every beam; a
calibration request still running when ``test_mode`` rises, followed by
``rst_n`` in test mode, after which both the trim code and the estimator store
must be unchanged; and an MBIST run whose first elements fall in test mode,
where every SRAM must fail because the macros are disabled there.

.. table:: Mutants, second draw

   ======================  ======  ================  ================  ================
   draw                    bar     before the tests  after the tests   with the MBIST
                                                                       reset check
   ======================  ======  ================  ================  ================
   all modules             26      25 of 30          29 of 30          30 of 30
   control logic           14      17 of 20          19 of 20          19 of 20
   ======================  ======  ================  ================  ================

The two survivors left were the MBIST pass bit without a reset, which the
earlier check missed because a later refused start had already cleared the bit,
and engine 3's walk-done condition on the second line. The mbist run now runs a
second passing test right before ``rst_n``, and the mutant run of the landing
candidate caught it: 30 of 30 in the all-modules draw and 19 of 20 in control
logic. The one survivor left, engine 3's walk-done condition on the second
line (``rtl/engine_prefetch.sv``, ``!need_b`` stuck at 0), still needs a test.
The bench's eight runs now take 101 s in all.

Walk-done survivor
------------------

The last survivor holds the ``!need_b`` term of ``walk_done`` at 0 in engine
3's ``engine_prefetch``. A pixel that needs a new word of its first line and no
word of its second line (weight 0, or a second word that is still held) then
keeps the walker for two cycles instead of one. Its request enters the stage in
the same cycle as before, and the descriptor, its load bits and every word are
unchanged. Only the request of a later pixel can move, by one cycle, and only
when the walker has fallen behind the position generator while the stage is
free.

That case is all but absent in printing, and harmless where it occurs. The
generator pushes one descriptor every two cycles, and the walker takes one
cycle for a descriptor, or two when it needs both lines, so it waits at the
write pointer unless the stage is blocked. The stage is blocked by four full
word slots or by a bank that another engine holds. While the slots are full,
the next request waits for a slot anyway and the extra cycle is hidden. After a
bank conflict, which costs at most 3 cycles (the specification, section
Crossbar), the extra cycle can delay one request by one cycle. Every word
reached the engine at least 10 cycles before its pixel took it in the runs
below, so that delay cannot reach a symbol or the underrun flag. The ready time
after ``prepare`` is set by filling the 16 descriptors and does not change
either. The crossbar's order changes only timing and never data (the interface
document, section Shared resources), so no behaviour that the two documents
state at the pads can show the mutant. It is treated as equivalent in practice,
and no test was added for it. The control draw keeps its 19 of 20 against the
bar of 14, and you can expect the mutant to survive again whenever a draw picks
it.

The figures below come from a build of the unchanged bench with a probe bound
to each engine, which is not part of the bench. The slack is the least time
between a word reaching the engine's word queue and its pixel taking it, and the
walker lead is the least number of descriptors that the walker was ahead of the
pixel select before the queue drained at the end of a line. The same runs with
the mutant on engine 3 gave the same figures and issued every request of
engine 3 in the same cycle. So did twelve random sets of coefficients in the
reset run, at pitches between 3.5 and 4.0, where the mutant acted between 1,156
and 1,885 times a run.

.. table:: Engine 3 with and without the mutant

   ==================  =============  ============  ================  ===================
   run                 slack, least   walker lead,  prepare to ready  requests in the
                       (cycles)       least         (cycles, most)    same cycles
   ==================  =============  ============  ================  ===================
   test=workload       23             15            57                yes
   test=reset          10             13            57                yes
   test=start          23             15            57                yes
   test=estimator      23             15            68                yes
   test=bd             24             15            57                yes
   test=mbist          24             15            57                yes
   test=video          24             15            57                yes
   reset, 12 sets      10 to 23       not taken     57                yes, in every set
   ==================  =============  ============  ================  ===================

The bench is unchanged, so its run time stays where it was. Its eight runs took
91 s in the bench check on the unchanged design, against the 101 s recorded
above. The coverage check passed with 99.3% of lines and 98.2% of branches,
and the mutant run gave 30 of 30 and 19 of 20 again (1,261 s on three cores),
with this mutant as its only survivor.
