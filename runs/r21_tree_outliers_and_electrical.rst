Run 21: tree outliers, clock fanout and SRAM pin slew
======================================================

Run 18's repaired database (attempt D, the tree of the flow at commit
``9073204``) was judged by the sign-off command's ``slack``, ``clocks`` and
``electrical`` checks, and its clock arrivals were read register by register.
The misses that remain are few and each has one cause. This run records the
changes made for them and how each was judged. None of these figures is from
a full run: the tree changes were judged at global route on run 18's placement,
and the ECO change on run 18's routed database.

Sign-off checks on run 18's database
------------------------------------

Run 18's ECO database was finished in a scratch build (``flow/finish.tcl``) and
given to ``signoff run --only slack,clocks,electrical`` (2 cores, signoff 1.6d):

.. code-block:: text

   FAIL  slack        60 of 61 items passed, 872 s
         fail pending/*: nothing fails under the pending row banburyn:slack: remove the row
   FAIL  clocks       21 of 22 items passed, 1309 s
         fail pending/*: nothing fails under the pending row banburyn:clocks: remove the row
   figures: period_ns=8.33 setup_slack_ns=0.28337 hold_slack_ns=0.048335
   open  electrical
         fail slew/func/slow_1p08V_125C: 26 pins over; worst u_core/g_bank[9].u_bank/macro/macro/A_BIST_BM[63] 0.8849 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_core/u_bank_xbar/place23484/X 342.6 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_clkbranch_net_g0_1/X 11 (at most 8), clkbuf_0_clkbranch_net_g3_10/X 10 (at most 8)

Every setup, hold, recovery, removal and pulse-width item passes in the three
modes and corners (setup +0.283 ns func slow, hold +0.048 ns shift fast). Clock
slew at typical is 64 ps against 150 ps, and every port skew item passes
(capture mode 0.435 ns against 1.2 ns at slow). The sign-off's own
``clock_skew_ns`` figure is 0.712 ns, as the project's clock-targets check
reads. So the ``slack`` and ``clocks`` rows of the open list describe run 12
and have nothing left to cover on this flow; the next full run with them in
place fails for that reason alone.

The 26 slew pins at slow are SRAM inputs. Eight are ``A_BIST_BM[56..63]`` of
bank 9, tied high by a tie cell that the placer put above the bank while the
pins lie on its lower edge. Eighteen are ``A_DIN`` bits of banks 1, 2, 3, 5, 6, 7
and 11, each driven by one ``buf_8`` for two banks of a column, whose wire goes
round the lower bank to the pins of the upper one. The ECO had made those
drivers stronger, which cannot help a wire that long, and ``repair_design``
judges the nets by their placement estimates. The eight fanout pins are region
roots with 9 to 11 loads: the wide-leaf twins and the SRAM twins were hung on
their leaf's input without regard to the limit of 8.

Clock arrivals
--------------

Register by register, with the extraction at slow (own script on run 18's
database, 9,012 registers without the clock gates):

.. code-block:: text

   earliest  2.722 ns  u_core/g_engine[3].u_engine/prefetch/queue_load_b[15]  on clkbuf_4_12__f_clkbranch_net_g1_1
   next      2.837 ns
   ...
   latest-1  3.208 ns
   latest    3.436 ns  u_core/u_mbist/check_first[0]  on clkbuf_wide_18, its only load

Without these two registers the core skew would be 0.371 ns. The early one
hangs on a net that drives leaf buffers, one buffer ahead of its neighbours,
as the tree builder left it. The late one is an MBIST register beside bank 9,
split off its leaf as a part of one register, whose twin was fed over 576 um
from the leaf's input driver (0.38 ns of wire at slow).

Tree changes, judged at global route
------------------------------------

Each attempt ran the tree stage and the route stage to global route with
``ROUTE_GLOBAL_ONLY=1`` from run 18's placement, at 3 or 4 threads. Run 20's
route stage reproduced run 18's attempt D exactly up to global routing, so D
is the baseline.

.. table::

   =======  ===================================================================
   attempt  change
   =======  ===================================================================
   E        a register on a net that drives leaf buffers moves to the nearest
            leaf of that net with a load to spare (14 registers); a twin more
            than 250 um from its feed's driver hangs one level up when that
            driver is nearer (3 twins)
   E2       as E, and such a twin is placed halfway between its feed's driver
            and its registers (6 twins)
   E3       as E2, and the fanout split repeated after the SRAM twins
   E4       as E2, and a twin whose feed already has 8 loads also hangs one
            level up, for the wide-leaf and the SRAM twins alike (6 raised,
            0 clock nets over 8)
   E5       as E4 without the halfway placement, so E with the fanout rule
   =======  ===================================================================

.. table::

   ===========================================  ======  ======  ======  ======  ======  ======
   figure at slow, global route                 D       E       E2      E3      E4      E5
   ===========================================  ======  ======  ======  ======  ======  ======
   core skew before routed balancing (ns)       0.696   0.654   0.612   1.320   1.213   0.887
   core skew after routed balancing (ns)        0.671   0.449   0.319   1.091   0.717   0.641
   latest register arrival (ns)                 3.673   3.438   3.299   4.133   3.641   3.542
   largest register clock-pin slew (ns)         0.088   0.067   0.068   0.096   1.000   0.068
   setup after repair (ns)                      +0.091  +0.077  +0.042  n/r     n/r     +0.052
   setup after antenna repair (ns)              -0.214  +0.076  -1.288  n/r     n/r     +0.053
   ===========================================  ======  ======  ======  ======  ======  ======

n/r: stopped after the tree was measured.

The changes move the two outliers as intended, but the result at global route
swings by 0.3 to 0.8 ns between attempts whose trees differ in a handful of
buffers. In E3 one region net took 0.70 ns of wire (``clkbuf_2_3_0_clkbranch_net_g2_8``,
376 um). In E4 the MBIST register's 253 um leaf wire was routed round the
corner of bank 9 and gave 1.0 ns of slew at its pin, where E2 had 0.068 ns with
the same placement. In E and E5 the same register is still the latest, behind
0.42 to 0.53 ns of wire on the feed that now carries it. The global router
routes the clock nets among the signal nets, and a detour of one of them moves
the latest register. E2's setup after antennas (-1.288 ns) is a crossbar net
with antenna diodes and has nothing to do with the tree.

The flow keeps E5: the registers moved off branch nets, far twins fed one level
up, and no clock net over 8 loads, which the sign-off's fanout item needs. The
halfway placement is left out, since it helped in one draw and made the worst
pin slew of all in the next. The clock-targets row stays open. What is left is
to route the clock nets before the signal nets and keep their guides, so that
no later route can detour them.

SRAM pins in the ECO
--------------------

The ECO's repair rounds now give each SRAM input that is over its slew limit a
``buf_4`` of its own two rows off the bank's edge, and move a tie cell that
drives such a pin there. A round that drives any such pin is followed by
another, up to the four rounds that the stage allows. On run 18's routed
database, with the ECO stage's repair session at 3 threads, then extraction and
the finish stage:

.. code-block:: text

   ECO: macro pins over their slew limit: 11 buffered, 1 tie cells moved beside them     (round 1)
   round 1, before detailed routing, 927 nets routed globally (97 s): slew 49, capacitance 26 violations
   ECO: macro pins over their slew limit: 23 buffered, 0 tie cells moved beside them     (round 2)
   round 2, before detailed routing, 965 nets routed globally (106 s): slew 30, capacitance 24 violations
   ECO: macro pins over their slew limit: 6 buffered, 0 tie cells moved beside them      (round 3)
   ECO: macro pins over their slew limit: 4 buffered, 0 tie cells moved beside them      (round 4)
   round 4, before detailed routing, 980 nets routed globally (93 s): slew 31, capacitance 24 violations
   router violations: 0
   5_3_eco func slow: setup WNS 0.050 TNS 0.000, hold WNS 0.249 TNS 0.000, slew 34, capacitance 28
   5_3_eco func fast: setup WNS 5.135 TNS 0.000, hold WNS 0.070 TNS 0.000, slew 29, capacitance 24

The counts include the 24 output pads, which drive the board's 10 pF and which
the sign-off holds to their tables' range instead. Against run 18's ECO on the
same database (slew 50 and capacitance 29 at slow, setup +0.283 ns), the SRAM
pins over their limit fall from 26 to 10 at slow, and setup drops to +0.050 ns
because each buffer adds its delay to a write path. Each round finds new pins
over the limit, because the changes of the round before move other wires, so
four rounds do not reach zero. A first version made a new tie cell for each
pin, which left the old tie without loads, and the router then stopped on its
pin (DRT-0222). The stage now moves the tie instead.

The sign-off's ``slack`` and ``electrical`` checks on that database (finish
stage, then ``signoff run --only slack,clocks,electrical``, 3 cores):

.. code-block:: text

   FAIL  slack        60 of 61 items passed, 437 s   (only the stale open row)
   OPEN  electrical   4 of 28 items passed, 437 s
     fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core/g_bank[2].u_bank/macro/macro/A_DIN[26] 0.7484 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_core/u_bank_xbar/place23484/X 341.6 fF (at most 300)
     fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_clkbranch_net_g0_1/X 11 (at most 8)

So the pin-side buffers take the SRAM pins over their slew limit from 26 to 10
and keep every slack item passing. The ten left were found in the last round,
and the fanout items come from run 18's tree, which the tree stage now builds
within the limit (above). The four crossbar drivers over 300 fF are not
touched by this change.

ECO global route in run 20
--------------------------

Run 20's ECO stopped twice before this change was complete (runs/r20). On its
routed database the first round's route of 994 changed nets left two
overflowing edges (GRT-0116). Allowing that congestion let the detailed router
finish with no violation, but the antenna repair's reroute then handed it
congested guides, which it refuses (DRT-0352). An overflowing route is now
repeated with half of each layer's reserve and then with none, and congestion
is never allowed.
