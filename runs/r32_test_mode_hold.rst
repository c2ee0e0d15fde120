Run 32: test mode hold repair on run 29's routed database
=========================================================

After the whole ECO stage of run 29, the flow's own timing sessions showed hold
failing in shift and capture mode while func mode passed. The ECO repairs hold
with the func constraints only, where test_mode and scan_en are held at 0, so
shift and capture hold had never been repaired. A new session repairs them
inside the ECO stage. It was tried on a copy of run 29's ``5_3_eco`` database
and SPEF, outside the full flow.

Cause
-----

Every failing path ends at a register of the image link, in ``u_link_rx`` or
``u_link_fifo``, and starts at a core_clk register. In test mode the link's
clock tree comes through the image clock multiplexer and reaches those
registers about 1 ns later than the launching registers' clock. In func mode
the same paths either cross from core_clk to img_clk, where hold is cut, or go
into scan data pins that func mode does not time. Of the 42 failing pins, 37
are SCD pins and 5 are D pins. The worst capture path was:

.. code-block:: text

   5_3_eco capture slow: setup WNS 2.981 TNS 0.000, hold WNS -0.237 TNS -1.108, slew 24, capacitance 24
   Startpoint: u_core/u_ctrl_regs/link_enable$_DFF_PN0_
   Endpoint: u_core/u_link_rx/enable_sync_bit/stage[0]$_DFF_PN0_
                                -0.237   slack (VIOLATED)

Fix
---

``flow/eco_test_hold.tcl`` runs after the electrical session and its
extraction. Three listing sessions time the routed database with the extracted
wires: shift at fast, shift at slow, each alone with its own stagger code, and
capture at both corners. Each writes the hold endpoints below the ECO's 0.08 ns
margin, with the delay they need, to ``eco_test_hold_<mode>_<corner>.txt`` in
the reports. The slow sessions also write each listed pin's slow setup slack in
their mode to ``eco_test_setup_<mode>.txt``.

A func session then puts ``sg13g2_dlygate4sd3_1`` cells in front of each listed
pin with ``insert_buffer -load_pins``, so no other pin of the net sees the
delay. The cells are counted as in the ECO's hold repair, 0.27 ns each at fast,
and capped so that func slow setup keeps 0.3 ns at 0.70 ns a cell. A pin that
func leaves unconstrained is capped by its slow setup in the test modes that
listed it, and the session stops when that figure is missing. The new cells are
legalized with every other cell locked, only their nets are routed again as in
the electrical session, and the stage extracts once more before its timing
sessions. The session stops on router violations, on a net without wires and
on a listed clock pin. With nothing listed it leaves ``5_3_eco`` as it is.

Result
------

The first pass put 43 cells in front of the 42 pins, two of them on the
synchronizer input that needed 0.33 ns. None of the pins was unconstrained in
func. 84 nets were routed again. The detailed router ended with 0 violations,
one antenna violation on a new net took one diode and one more routing round,
and the session took 27 minutes with 4 threads.

.. code-block:: text

   ECO test hold: 42 pins listed in shift and capture
   ECO test hold: 0 listed pins are unconstrained in func
   ECO test hold: 43 delay cells in front of 42 pins
   ECO test hold: 84 nets to route again
   ECO test hold: router violations 0
   ECO test hold: antenna round 1, router violations 0
   ECO test hold: every signal net has wires

After the first pass no hold was negative, but 15 endpoints at fast stayed
between 0.044 and 0.078 ns, under the 0.08 ns margin. A delay cell right at a
scan pin gave about 0.23 ns at fast instead of the 0.27 ns that the count
assumes (``entry[440]`` went from -0.184 to +0.044 ns with one cell). The
sessions were run a second time on their own output to bring these above the
margin.

The second pass put one more cell in front of each of the 15 pins and routed
30 nets again, with 0 router violations and no antenna violation, in 14
minutes. A third run of the listing sessions found nothing, and the func session then
left the database unchanged:

.. code-block:: text

   ECO test hold: capture slow, 0 hold endpoints below 0.08 ns, worst 0.262 ns, in build/flow/reports/eco_test_hold_capture_slow.txt
   ECO test hold: capture fast, 0 hold endpoints below 0.08 ns, worst 0.082 ns, in build/flow/reports/eco_test_hold_capture_fast.txt
   ECO test hold: shift fast, 0 hold endpoints below 0.08 ns, worst 0.082 ns, in build/flow/reports/eco_test_hold_shift_fast.txt
   ECO test hold: shift slow, 0 hold endpoints below 0.08 ns, worst 0.263 ns, in build/flow/reports/eco_test_hold_shift_slow.txt
   ECO test hold: 0 pins listed in shift and capture
   ECO test hold: nothing to repair, 5_3_eco left as it is

After the second pass the flow's extraction and timing sessions gave these
lines:

.. code-block:: text

   5_3_eco func slow: setup WNS 0.132 TNS 0.000, hold WNS 0.050 TNS 0.000, slew 24, capacitance 24
   5_3_eco func fast: setup WNS 5.160 TNS 0.000, hold WNS 0.005 TNS 0.000, slew 24, capacitance 24
   5_3_eco shift slow: setup WNS 6.511 TNS 0.000, hold WNS 0.263 TNS 0.000, slew 24, capacitance 24
   5_3_eco shift fast: setup WNS 8.081 TNS 0.000, hold WNS 0.082 TNS 0.000, slew 24, capacitance 24
   5_3_eco capture slow: setup WNS 2.979 TNS 0.000, hold WNS 0.262 TNS 0.000, slew 24, capacitance 24
   5_3_eco capture fast: setup WNS 6.819 TNS 0.000, hold WNS 0.082 TNS 0.000, slew 24, capacitance 24

Run 29's ECO stage had given these:

.. code-block:: text

   5_3_eco func slow: setup WNS 0.132 TNS 0.000, hold WNS 0.034 TNS 0.000, slew 24, capacitance 24
   5_3_eco func fast: setup WNS 5.160 TNS 0.000, hold WNS 0.005 TNS 0.000, slew 24, capacitance 24
   5_3_eco shift slow: setup WNS 6.498 TNS 0.000, hold WNS -0.091 TNS -0.868, slew 24, capacitance 24
   5_3_eco shift fast: setup WNS 8.075 TNS 0.000, hold WNS -0.186 TNS -5.012, slew 24, capacitance 24
   5_3_eco capture slow: setup WNS 2.981 TNS 0.000, hold WNS -0.237 TNS -1.108, slew 24, capacitance 24
   5_3_eco capture fast: setup WNS 6.819 TNS 0.000, hold WNS -0.248 TNS -5.259, slew 24, capacitance 24

In all, 58 delay cells went in front of 42 pins. Func setup did not change,
func hold at slow rose by 16 ps, and capture setup at slow fell by 2 ps.

.. table:: Worst slack from the flow's timing sessions (ns)

   =========================  ===========  ===========  ===========
   mode, corner, check        run 29       first pass   second pass
   =========================  ===========  ===========  ===========
   func slow setup            +0.132       +0.132       +0.132
   func slow hold             +0.034       +0.045       +0.050
   func fast setup            +5.160       +5.160       +5.160
   func fast hold             +0.005       +0.005       +0.005
   shift slow setup           +6.498       +6.511       +6.511
   shift slow hold            -0.091       +0.263       +0.263
   shift fast setup           +8.075       +8.081       +8.081
   shift fast hold            -0.186       +0.044       +0.082
   capture slow setup         +2.981       +2.983       +2.979
   capture slow hold          -0.237       +0.262       +0.262
   capture fast setup         +6.819       +6.819       +6.819
   capture fast hold          -0.248       +0.044       +0.082
   hold TNS, all test modes   -12.247      0.000        0.000
   =========================  ===========  ===========  ===========

The slew and capacitance counts stayed at 24, the output pads.

Not run
-------

- No full flow. The sessions ran on a copy of run 29's ``5_3_eco``, not after
  the ECO's own sessions in ``make eco``, and the finish and GDS stages did not
  follow.
- No sign-off. The typical corner and the sign-off's 5% OCV were not timed, and
  the 0.08 ns margin is all that stands for them.
- The cap by test mode setup for a pin that func leaves unconstrained was not
  exercised, since every listed pin is constrained in func.
- The stage runs the sessions once, so a full run would leave hold positive
  but under the 0.08 ns margin at the endpoints where one cell gives less than
  the 0.27 ns it is counted for, as the first pass did here. The second pass
  was run by hand.

After this record, the test-mode hold sessions count a delay cell at 0.23 ns
at fast, the figure measured here, so that one pass in the stage reaches the
margin. That change was not run on run 29's database again.
