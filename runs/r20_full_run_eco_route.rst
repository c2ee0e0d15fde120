Run 20: full run of commit 9073204, stopped in the ECO's routing
================================================================

Run 20 was meant to be the next ``make signoff`` from a clean checkout. It
started from a fresh clone of commit ``9073204`` with an empty build folder,
``make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``, and
stopped in the ECO stage twice, each time on its global route. The flow was
fixed after each stop and the run was continued in the same build folder, where
stages whose inputs had not changed were kept. It is therefore not a run of one
command from a clean checkout, and it did not finish: the machine was stopped
during the third command's ECO rounds, so no final database, GDS, sign-off or
own check came from it. Its logs went with the machine; the figures below are
those read from them while it ran.

Stages of the first command
---------------------------

.. table::

   ==========  ========  ===========================================================
   stage       time (s)  result
   ==========  ========  ===========================================================
   synth       70
   floorplan   9
   place       520
   stitch      54
   cts         242
   route       6,466     global route 0 overflow; detailed route 0 violations,
                         three antenna rounds, antennas clean
   eco         stopped   GRT-0116 in round 1, see below
   ==========  ========  ===========================================================

The route stage repeated run 18's attempt D exactly up to global routing,
the last step that both ran: at global route, core
skew 0.696 ns before and 0.671 ns after routed balancing, latest register
arrival 3.673 ns at slow; setup -0.721 ns before repair, +0.091 ns after it and
-0.214 ns after antenna repair; hold +0.155 ns slow and +0.082 ns fast; 60% of
the core, 3,152,237 um2 of cells.

First stop: the ECO's incremental global route
----------------------------------------------

Round 1 changed 314 drivers (251 resized, 39 buffered, 26 delay cells). The
incremental global route of the 994 nets it touched left two overflowing
edges, one on Metal3 and one on Metal5, and the stage stopped on GRT-0116.

Change (commit ``0109b06``): the ECO's global route was allowed to leave a few
overflowing edges to the detailed router (``-allow_congestion``), the stage
stops on any router violation, and each SRAM input over its slew limit gets a
buffer beside the pin.

Second stop: antenna repair on congested guides
-----------------------------------------------

The second command, at commit ``5e49b8a``, kept synthesis to route and ran the
ECO again. Its rounds routed with 0 violations; the antenna round then added
180 diodes on 63 nets, and the detailed router stopped on DRT-0352 (congested
guides), which the overflow left by ``-allow_congestion`` had caused.

Change (commit ``79c0a79``): an overflowing ECO global route is repeated with
half, then none, of the layer reserve, and congestion is never allowed.

Third command
-------------

The third command, at commit ``79c0a79``, kept synthesis to route again. Each
ECO round needed the retry at half the layer reserve, and each then routed
globally without overflow. The fourth round's prediction at slow was 25 slew
pins and 24 capacitance pins, 24 of them output pads whose board load lies
above their Liberty limit. The machine was stopped while that round was being
routed in detail.

What it gave
------------

- The route stage of commit ``9073204`` repeats at 12 threads up to global
  routing (the same figures as run 18's attempt D). Attempt D was not routed
  in detail, so nothing here compares detailed routes, and run 36 showed
  later that detailed routing does not repeat.
- The ECO's incremental global route can overflow on this layout, and allowing
  congestion there moves the fault to the antenna round. Repeating with less
  reserve routed each round of the third command.
- No figure of the sign-off came from this run. Run 22 is the next full run.
