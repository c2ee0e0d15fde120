Run 38: the video output reset ECO, tried on run 36's database
==============================================================

Run 38 is a trial of the release 1.1 ECO stages on run 36's final database,
which has the RTL and flow of release 1.0.1 (commit ``64696fc`` for its ECO
stage). The release 1.1 ECO must start from the final database of the release
1.0.1 run itself, which had not been made, so run 38 shows the method and its
figures and is not the release. The stages ran one at a time by hand with the
scripts of commit ``47588fe``, in the order that ``make eco-final`` runs them,
at 2 threads (4 for the route session), beside run 37's route stage on the
same machine.

Patched synthesis and the cone copy
-----------------------------------

``make eco-synth`` synthesized the patched copy of the RTL with the release's
settings. Both netlists were flattened, and ``eco/cones.py`` compared every
input pin of every register, latch, clock gate, memory and pad by the
structure of the logic that drives it:

.. code-block:: text

   cones: 30081 leaf input pins compared, 206 changed
   cones: 40 pins of the change, 166 restructured pins left to the equivalence check
   cones: 40 pins reconnected, 42 cells copied

The 40 pins are the D and ``RESET_B`` pins of the 20 video registers. The
other 166 lie in logic that the RTL change does not touch, mostly engine 2's
prefetch: adding a port named ``clear`` to ``video_out`` changed the order in
which synthesis meets an existing name, and ABC mapped some cones otherwise.
They keep their logic, and the sign-off's equivalence check proves them
against the patched synthesis (below). The copied cones are 20 ``nor2_2``
gates in front of the D pins, 20 ``inv_1``, and the two ``nor2_2`` gates of
the clear term; the synthesis buffers are not copied, as in the floorplan
stage. The reset pins take the net of ``u_clock_ctrl/system_reset/bypass``,
which is ``rst_sys_n``, each at the nearest net of its buffer tree with room
for one more load.

Patch, prediction and route
---------------------------

``eco/patch.tcl`` created the 42 cells, reconnected the 40 pins and removed
the two delay cells left without loads on the old reset branch
(``eco_hold_133030`` and ``eco_hold_233031``, in front of the reset pins of
``vid_data[2]`` and ``vid_lv[0]``). It placed each new cell at the mean of the
nets around it and then on the nearest stretch of fill cells, removing only
the fill cells under it.

The first version placed every copied cell beside the video registers. Then
the flops ``u_ctrl_regs/dp_reset`` and ``dp_hold`` drove the long wire to the
clear term's first gate, and the extracted database failed the ECO gate:

.. code-block:: text

   u_core/eco1_06_/A                       2.507    3.130   -0.623 (VIOLATED)
   u_core/u_ctrl_regs/dp_reset$_DFFE_PN0P_/Q    2.507    3.009   -0.501 (VIOLATED)
   ECO gate: capture fast fails: 2 electrical violations, first ...

The placement now moves each new cell to the mean of its nets ten times over,
so the clear term's gates stand between the control registers and the video
registers. ``repair_design`` was tried on the predicted wires and rejected: it
buffered 22 nets, most of them old nets that the timer counts over the fanout
limit, and took predicted setup to -0.023 ns. The slow session now repairs
only drivers of changed nets (a new cell takes a stronger size, an old driver
gets a buffer for the new loads). The clear term's 20 loads went behind three
``buf_4`` buffers.

.. code-block:: text

   ECO: 3 buffers split the new nets
   ECO: pass 1, no changed net over its slew or capacitance limit
   ECO: predicted slow setup WNS 0.240 ns
   ECO: 0 delay cells at the changed endpoints            (fast session)
   ECO route: 94 nets to route
   ECO route: router violations 0
   ECO route: antenna round 1, 8 diodes, router violations 0
   ECO route: every signal net has wires

The detailed router's own antenna repair legalizes its diodes with the
detailed placer, which found no room among the fill cells (DPL-0036), so the
route session puts each diode on free sites beside its pin. The route session
took 45 minutes on 4 threads, most of it in three passes of the detailed
router over the whole design.

Closing and gate
----------------

The extraction, the nine checking sessions, one closing round and the gate of
the main flow's ECO stage followed, with the fill-aware placement:

.. code-block:: text

   ECO close, round 1: 0 pins below the hold margin, 0 setup endpoints below 0.10 ns
   ECO close: nothing to repair, 5_3_eco left as it is
   ECO gate: every mode passes at every corner

.. table::

   =======  ===============  ===============  ===============  ===============
   mode     slow setup       slow hold        typical hold     fast hold
   =======  ===============  ===============  ===============  ===============
   func     +0.242 (+0.240)  +0.186 (+0.186)  +0.153 (+0.153)  +0.102 (+0.102)
   shift    +5.983           +0.278           +0.180           +0.100 (+0.100)
   capture  +2.390           +0.278           +0.180           +0.100 (+0.100)
   =======  ===============  ===============  ===============  ===============

Run 36's figures are in brackets. Every electrical violation beyond the listed
pad pins is gone.

The video pads, from ``make pad-timing`` on both final databases with their
scaled extractions:

.. table::

   ==================  ==================  ==================
   video outputs       run 36 (1.0.1)      run 38 (1.1 trial)
   ==================  ==================  ==================
   setup, slow         +5.253 ns           +5.157 ns
   hold, slow          +1.072 ns           +1.108 ns
   setup, fast         +7.283 ns           +7.253 ns
   hold, fast          +0.135 ns           +0.147 ns
   ==================  ==================  ==================

The least slack is at ``vid_data[8]`` for setup and ``vid_data[5]`` for hold
in both. The registers' clock-to-output paths are not changed; the
differences come from the new extraction around the rerouted nets.

Clear paths (row E1)
--------------------

``make eco-clear-paths`` enables the timer's preset and clear arcs and lists
the paths from ``dp_reset`` and ``dp_hold`` to the video pads. On run 36's
database it finds the asynchronous clear path to all 20 outputs and fails, as
release 1.0.1 must:

.. code-block:: text

   clear paths: longest clear path 14.084 ns from the core_clk edge, dp_reset to vid_data[1], 40 of 40 over 9.16 ns
   eco-clear-paths: PASS, release 1.0.1 as expected

The path runs through the synchronizer's clear arc (0.399 ns), its bypass
cell, the reset tree to the register's reset pin (16.757 ns), the register's
clear arc (0.474 ns) and the 30 mA pad (4.118 ns). On the run 38 database it
finds none, and gives the clear term's own timing:

.. code-block:: text

   clear paths: no clear path from dp_reset dp_hold to a video output
   clear paths: clear term: setup worst slack 5.301 ns, dp_reset to u_core/u_video_out/vid_data[15]$_DFF_PN0_/D
   clear paths: clear term: hold worst slack 0.175 ns, dp_hold to u_core/u_video_out/vid_data[7]$_DFF_PN0_/D
   eco-clear-paths: PASS, release 1.1 as expected

Frozen figures and equivalence
------------------------------

Finish refilled the gaps. The sign-off's frozen check, against run 36's final
database, passes with the two removed delay cells listed as exceptions:

.. code-block:: text

   pass ports / pins / pin_order / outline / clock_tree / placement: 0 changes
   pass listed: 0 frozen.except names that match no change
   pass cells_added: 45 (at most 65)
   pass cells_removed: 2 (at most 20)
   pass cells_moved: 0 (at most 0)
   pass cells_resized: 0 (at most 40)
   pass nets_rerouted: 143 (at most 200)

The 45 cells are the 42 copied gates and the three split buffers; the eight
diodes are not counted. The check leaves fill cells out. ``eco/frozen.py``
counts them apart: 81 fill cells were removed under new cells, and finish
filled the gaps with 112, 34 of which took the names of removed ones. The
sign-off's equivalence check of the final netlist against the patched
synthesis passes (``PASS equiv 6 of 6 items``, 48 s), the 166 restructured
pins included.

The same stages as make targets
-------------------------------

``make eco-final`` then ran in the clone of run 36's build, at commit
``8baea9d``, with every stage of release 1.0.1 up to date by its stamps (a
stand-in for the stage script compared the stamps and would have stopped at
any that was not). The ECO stages ran through make for the first time and
gave the same result: prediction at +0.240 ns, 94 nets routed, 8 diodes, no
closing repair, and the gate passing in every mode and corner.

.. code-block:: text

   eco-synth: done in 104 s
   eco-plan: done in 47 s
   eco-patch: done in 11 s
   eco-route: done in 2634 s
   eco-finish: done in 268 s
   eco-gds: done in 668 s
   eco-frozen: done in 14 s

It wrote ``build/eco1/frozen.toml`` with the two removed delay cells, which
the ECO level's configuration includes.

Own checks and the patched copy's sign-off groups
-------------------------------------------------

Every own check passed on the ECO database of run 38, as on release 1.0.1:

.. code-block:: text

   signal_layers: PASS (78180 signal nets routed on Metal1 to Metal5 only)
   four_state_sim: PASS          (patched RTL, and the ECO netlist)
   scan_shift_sim: PASS          (8 chains of 1237 or 1238 flops, stagger code 8)
   CHECK slow func core_clk_skew       0.523 ns (limit 0.600) PASS
   CHECK slow func core_clk_insertion  3.378 ns (limit 3.500) PASS
   CHECK hold_buffer_area 0.66 % of cell area (limit 10.0)
   CHECK printing VDD drop 0.754 %, VSS 0.672 %; shift VDD 0.712 %, VSS 0.722 % (limit 2.0 %)
   own-checks: PASS

The sign-off's source groups ran on the patched copy without the wrapper
bench: lock and design pass, the bench passes 15 of 15 items (its runs took
118 s in all), coverage passes with 99.32% of lines and 98.24% of branches,
and mutants pass, 30 of 30 caught (3 proved equivalent) and 19 of 20 control
mutants, the survivor in ``engine_prefetch.sv`` line 151 (``!need_b`` stuck
at 0). A mutant of the clear branch in ``video_out`` (a constant bit) was
caught by ``test=video``; no mutant fell on the clear term in
``banburyn_core``. With the wrapper listed as the sign-off's extra bench,
lock, design, bench and coverage passed but the mutant run stopped, because
it builds every bench on a flattened copy whose nets have generated names:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 406 s
           error run: the bench does not build: %Error: build/eco1/src/tb/dp_clear_tb.sv:20:22:
           Can't find definition of 'u_core' in dotted scope/variable: 'bench.dut.u_core'

So the wrapper is not listed, and ``test=dp_clear`` runs only in ``make
eco-bench-fail`` (40 minutes): it fails on the 1.0 RTL and on the patch
without the clear term in all four write cases, fails in the main bench
without the wrapper, and passes on the 1.1 RTL in all four.

DRC of the new fill
-------------------

The sign-off's DRC ran on run 38's GDS, the first with the fill drawn in to
the 5 nm grid (commit ``0ec4b45``). The density deck, the front-end, wells and
back-end decks and five of the six jobs of the extra rules ended without a marker but the back
end's 1,034 recommended pad-metal items (``Pad.fR_M2`` to ``Pad.fR_TM2``),
the same counts as in run 33, whose DRC passed. The 34 Metal3 Offgrid markers
that run 36 found with the fill before the grid step are gone. The sixth job
of the extra rules, the kit's maximal rule set on one thread for about two
hours, had not ended when this was written.

Later, with the sign-off configurations changed to leave the extra rules out
as at a release, the ECO level's DRC ran again on the same GDS (``signoff run
signoff/banburyn_eco1.toml --only drc -j 8``, beside run 39's ECO stage) and
passed in 2,354 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2354 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 1034 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

dp_clear on the final netlists
------------------------------

``make eco-bench-netlist`` later ran the wrapper bench on the final netlists of
run 36 (the release 1.0.1 stand-in) and of this trial, with the cells'
function read from the typical Liberty by Yosys, since Verilator does not run
the kit models' sequential primitives (a first build with the kit models left
the chip without a printed line). The hold-off forces the net that the
datapath synchronizer's bypass mux drives (``net9053`` in both netlists).
Each build took 12 to 13 minutes on two threads and each run under 45 s:

.. code-block:: text

   netlist-1.0.1: dp_reset written on a rising vid_div edge: 3 output changes away from a rising
     vid_clk edge, first lv 1111 data 000c at 310301.665 ns, 5.000 ns after the last rising vid_clk edge
   netlist-1.0.1: failed as expected, 4 phases
   netlist-1.1: passed as expected, 4 phases
   check_clear_bench: PASS, dp_clear failed on the release 1.0.1 netlist and passed on the release 1.1 netlist

What was not run
----------------

Of the ECO level's sign-off only frozen, goals, equiv, lock, design, bench,
coverage, mutants and the DRC (without the extra rules) have run; LVS,
gatesim, slack, electrical and the rest did not run. The two-level ``make
signoff`` has not run.
