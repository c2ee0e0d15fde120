Runs
====

Each row is a run that decided something. Times are at the slow corner unless
the row says otherwise, and slack before the clock tree is with ideal clocks.

.. table::

   =====  =======================  ===========  ===========  ========  =========  ========  ==========  =========================
   run    stage reached            WNS (ns)     TNS (ns)     hold      overflow   DRC       area        record
   =====  =======================  ===========  ===========  ========  =========  ========  ==========  =========================
   01     synthesis                n/a          n/a          n/a       n/a        n/a       0.907 mm2   r01_first_synthesis.rst
   02     RTL bench                n/a          n/a          n/a       n/a        n/a       n/a         r02_bench_run_time.rst
   03     RTL mutants              n/a          n/a          n/a       n/a        n/a       n/a         r03_first_mutants.rst
   04     placement                +0.554       0            +0.238    2,302 \*   n/a       57.2%       r04_placement.rst
   05     placement, ABC_AREA=0    -0.064       -0.418       n/a       n/a        n/a       57%         r05_mapping.rst
   04b    placement, G1 regrouped  +0.359       0            +0.296    n/a        n/a       57%         r04_placement.rst
   06     clock tree (run 04)      +0.304       0            +0.070    n/a        n/a       n/a         r06_clock_tree.rst
   06b    global route (run 06)    -0.98        n/a          n/a       n/a        n/a       n/a         r06_clock_tree.rst
   07     global route, own adj.   +0.103       0            -0.399    0          n/a       n/a         r07_global_route.rst
   08     routed, antennas clean   -1.731       -19.49       -0.491 f  0          35 \*\*   60%         r08_first_routed_database.rst
   09     routed, fast ECO         -1.836       -21.41       -0.024 f  0          n/a       60%         r09_clean_build.rst
   10     full sign-off (run 09)   -0.737       -16.58       -0.002 f  0          \*\*\*    60%         r10_first_signoff_run.rst
   11     global route, clean      -0.586       -8.94        +0.094    0          n/a       60%         r11_release_build.rst
   12     make signoff, clean      -3.490       -115.2       pass      0          5         60%         r12_make_signoff.rst
   13     clock tree study         +0.215       0            +0.083 f  n/a        n/a       n/a         r13_clock_tree_study.rst
   14     bench: video window      n/a          n/a          n/a       n/a        n/a       n/a         r14_video_window_and_underrun.rst
   15     walk-done miter          n/a          n/a          n/a       n/a        n/a       n/a         r15_walk_done_mutant.rst
   16     fill and grid DRC trial  n/a          n/a          n/a       n/a        0 (a)     n/a         r16_fill_and_grid_drc.rst
   18     global route, tree D     -0.214       -0.214       +0.155    0          n/a       n/a         r18_clock_tree_at_global_route.rst
   18e    routed, ECO (tree D)     +0.283       0            +0.064 f  0          n/a       60%         r18_clock_tree_at_global_route.rst
   19     hand-off views (run 12)  n/a          n/a          n/a       n/a        n/a       n/a         r19_handoff_views.rst
   20     route, ECO stopped (b)   -0.214       -0.214       +0.155    0          n/a       60%         r20_full_run_eco_route.rst
   21     global route, tree E5    +0.053       0            +0.155    0          n/a       n/a         r21_tree_outliers_and_electrical.rst
   22     make signoff, clean      +0.339       0            pass      0          0          60%         r22_release_run.rst
   23     walk-done mutant killed  n/a          n/a          n/a       n/a        n/a       n/a         r23_walk_done_killed.rst
   24     missing pixel reached    n/a          n/a          n/a       n/a        n/a       n/a         r24_missing_pixel_branch.rst
   25     RTL: five word slots     n/a          n/a          n/a       n/a        n/a       n/a         r25_word_slots.rst
   26     make signoff, clean      +0.055       0            pass      0          0          60%         r26_release_run.rst
   27     missing-pixel proof      n/a          n/a          n/a       n/a        n/a       n/a         r27_missing_pixel_proof.rst
   28     ECO on run 26's routes   +0.043       0            +0.072 f  n/a        n/a       60%         r28_routed_electrical_and_stagger_codes.rst
   29     make signoff, clean      +0.132       0            -0.248    0          unfin.     60%         r29_release_candidate.rst
   30     missing-pixel induction  n/a          n/a          n/a       n/a        n/a       n/a         r30_missing_pixel_induction.rst
   31     global route, zone cut   +0.121       0            +0.100 f  0          n/a       61%         r31_clock_zones_at_global_route.rst
   32     test hold on run 29 ECO  +0.132       0            +0.044 f  n/a        n/a       60%         r32_test_mode_hold.rst
   33     make signoff, clean      +0.189       0            +0.020 f  0          0          61%         r33_release_run.rst
   34     missing-pixel step       n/a          n/a          n/a       n/a        n/a       n/a         r34_missing_pixel_step.rst
   35     make signoff, clean      +0.176       0            -0.091    0          1          61%         r35_clean_rebuild_of_release_1_0.rst
   36     route again, new ECO     +0.240       0            +0.100 f  0          n/a (c)    61%         r36_repeat_route_and_closing_eco.rst
   37     make signoff, stopped    -5.394 (d)   n/a          n/a       0          n/a        61%         r37_release_1_0_1_attempt.rst
   38     1.1 ECO trial (run 36)   +0.242       0            +0.100 f  0          n/a        61%         r38_video_reset_eco_trial.rst
   39     make signoff, gate fail  +0.310       0            +0.101 f  0          n/a        61%         r39_release_1_0_1_second_attempt.rst
   40     ECO fail (crash)         -0.265 (e)   -0.595       +0.100 f  0          n/a        61%         r40_rtl_mends.rst
   41     make signoff, stopped    n/a          n/a          n/a       0          n/a        61%         r42_release_1_2.rst
   42     make signoff, clean      +0.200       0            +0.100 f  0          0          61%         r42_release_1_2.rst
   43     make signoff, ECO miss   -3.411 (f)   -109.39      +0.077 f  0          n/a        61%         r43_block_pin_diodes.rst
   44     route, ECO by hand       -0.477 (g)   -4.113       +0.101 f  0          n/a        61%         r44_diodes_before_repair.rst
   =====  =======================  ===========  ===========  ========  =========  ========  ==========  =========================

\* from a trial global route of an earlier placement of the same netlist.
(e) run 40's figures are the ECO stage's checking sessions on its extracted
database before the closing session, func at slow; hold is func at fast; the
first route stage left 175 overflows, and the second, with more Metal3 and
Metal5 capacity, none.
Run 41 was stopped in its ECO stage when the machine was replaced, and left
no database; its route stage had repeated run 40's second route to the via.
Run 42's figures are the sign-off command's on the final layout of one
``make signoff`` from a clean checkout of commit ``f4263ba``, release 1.2;
its hold figure is the least of every mode at fast (func and capture), and
it passes in every mode and corner. Its route stage repeated run 40's second
route to the via.
(f) run 43's figures are the ECO stage's checking sessions on its extracted
database before the closing rounds, func at slow; hold is func at fast. Its
route stage placed diodes at the hardened blocks' pins, which broke the
fanout limit, and the ECO's repair of those nets made buffer chains.
(g) run 44's figures are the ECO stage's checking sessions on its extracted
database before the closing rounds, func at slow; hold is func at fast. Its
route stage placed the diodes before global routing and ran in two sessions;
the ECO was stopped in its first closing round.
\** DRC of the sign-off command on the run 08 GDS, before the ECO: 34 density
items (one global, 33 windows) and one TopMetal2 spacing item. Runs 08 and 09 give
extracted slack; their hold figure is at the fast corner loaded alone (f).
\*** 3,175,178 markers in run 10: 3,175,176 Offgrid markers of the fill squares
(fixed since), one Metal2 notch and one TopMetal2 ring spacing; density passes.
Run 10's figures are the sign-off command's, with 5% OCV and 1.12 times the
extracted capacitance at slow; its hold figure is an output port's at fast.
Run 11's figures are at global route after repair, both corners loaded.
Run 12's figures are the sign-off command's on the final layout of a clean
``make signoff``; its hold passes in every mode and corner. ``signoff.csv``
holds the figures of that run, written by ``make signoff SIGNOFF_ARGS=--record``. Run 13 is a study
of the tree stage on run 11's placement with estimated parasitics.
(a) the kit's deck on the windows of run 12's five markers and the fill
rules over the whole chip, on copies of run 12's layout refilled and with the
grid rebuilt; not the sign-off. Run 18's figures are at global route after
repair and antenna repair, both corners loaded; its record gives attempts A to D.
Run 18e is attempt D routed in detail outside the flow and repaired by the ECO
stage, with the flow's extraction and sign-off's capacitance factors; its hold
figure is at the fast corner loaded alone (f). Run 20's figures are at global route after
repair and antenna repair, as run 18's; its ECO stage stopped. (b) Three
commands in one build, not one command from a clean checkout. Run 22's figures are the sign-off command's on the final layout of one
``make signoff`` from a clean checkout; its hold passes in every mode and
corner (least +0.051 ns, fast), and its verdict is SIGNOFF OPEN. Run 26's figures are the sign-off command's on the final layout of one
``make signoff`` from a clean checkout, the first with the fifth word slot;
its verdict is SIGNOFF FAIL on the die area goal (2,174 um high) and on one
LVS short that the extraction makes from two Via1 cuts at minimum spacing. Run 28's figures are the flow's extraction
of run 26's ECO database after the electrical session, with the sign-off's
capacitance factors. Run 29's figures are the sign-off command's on the final
layout of one ``make signoff`` from a clean checkout; its hold misses in shift
and capture (worst -0.248 ns, capture fast), and its func hold is +0.005 ns at
fast. Run 31's figures are at global route after repair, before the antenna
repair, on run 29's placement with the zone-cut tree. Run 32's figures are the flow's
extraction of run 29's ECO database after one pass of the test-mode hold
sessions; its hold figure is the least of shift and capture at fast. Run 33's
figures are the sign-off command's on the final layout of one ``make signoff``
from a clean checkout of commit ``f1fe327``; its hold figure is the least of
every mode at fast (func), and it passes in every mode and corner. Run 35 is
the same command on a fresh clone with the same RTL, constraints and flow; its
setup figure is the ECO stage's, and its hold figure is the sign-off's func
hold at slow at bank 8 (-0.029 ns typical, -0.017 ns fast), and its DRC figure
is one Metal2 fill width marker. Runs 33 and 35 part at detailed routing.
Run 36 routed run 33's tree database again, byte for byte equal to run 33's
route, and ran the changed ECO stage, finish and GDS on it; its figures are
the ECO gate's on the final extraction, its hold figure the least of every
mode at fast (shift and capture); (c) its DRC had not ended when it was
recorded, and the DRC of run 33's layout with the new fill found 34 Offgrid
markers, fixed since. Run 37 is a clean ``make signoff`` of commit
``05a587a`` stopped at landing; (d) is its first extraction of the routed
database before the ECO, and it parted from run 33 in detailed routing through
the numbering of the SRAM leaf buffers, since fixed. Run 38 is the release 1.1
ECO run by hand on run 36's final database, with the gate's figures on its
extraction; the sign-off's DRC of its GDS without the extra rules passed. Run
39 is a clean ``make signoff ECO_LEVEL=0`` of commit ``efb74c5`` whose ECO gate
failed on one SRAM output over its capacitance limit, with the gate's figures.
Run 21's figures are tree
attempt E5's at global route after repair and antenna repair, on run 18's
placement; its record also gives the ECO's pin-side buffers on run 18's routed
database. Runs 14, 15, 19, 23, 24, 25, 27, 30 and 34 are bench, proof and hand-off runs
without a layout of their own.
Hold in runs 04 and 06 is at the fast corner; run 06 uses parasitics
estimated from placement. Area is standard-cell area at synthesis
and utilization of the core after placement.

RTL freeze
----------

The RTL is frozen at commit ``b953032``, the RTL that runs 04b, 08 and 09
implement. From here on an RTL change needs a reason from a report, a review or
a failing test, and its run record names it. Run 25 changed ``engine_prefetch``
at commit ``5a66076`` for the failing ``make missing-pixel-check`` of run 24,
and runs 26, 29 and 33 implement it. Commit ``72f33af`` mends three faults
found at the chip's ports (MBIST abort, ``scan_en`` with ``test_mode`` low,
link reset crossing) and takes in the video output clear, each with a bench
run that fails before it, and runs 40 and 42 implement it (r40_rtl_mends.rst,
r42_release_1_2.rst).
