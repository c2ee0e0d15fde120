Run 28: electrical repair on extracted wires, and stagger codes, on run 26's database
=====================================================================================

Run 26 left two open items that a new full run would meet again: two pins over
their capacitance limit, which detailed routing put there after the ECO had
judged them on global routes, and a shift-mode stagger code in the constraints
that the calibration of run 26's layout does not reach. Both fixes were tried
on copies of run 26's databases, outside the full flow. Neither has been
through a full ``make signoff``.

Electrical session after the ECO
--------------------------------

A new session, ``flow/eco_electrical.tcl``, runs inside the ECO stage after the
first extraction of ``5_3_eco``. It reads the extracted wires at the sign-off's
capacitance factors, lists every pin over its slew or capacitance limit apart
from the output pads, and repairs each one where it stands. A bank input gets
a ``buf_4`` of its own two rows off the bank's edge. A bank output gets a
``buf_4`` there that takes over the long wire. A cell driver is given its next
stronger size, or a ``buf_8`` beside it when it has none. The new and resized
cells are legalized with every other cell locked, only their nets are routed
again, and the stage extracts once more. When no pin is over a limit the
session changes nothing.

It was run on a copy of run 26's ``5_3_eco`` database and SPEF with 2 threads,
in about 20 minutes, and the flow's extraction and timing sessions were run
after it:

.. code-block:: text

   ECO electrical: 2 pins over their limits on extracted wires
   ECO electrical: buf_4 beside u_core/g_bank[2].u_bank/macro/macro/A_DOUT[8]
   ECO electrical: u_core/g_bank\[9\].u_bank/rd_data\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   ECO electrical: 8 nets to route again
   [INFO ANT-0002] Found 0 net violations.
   5_3_eco func slow: setup WNS 0.043 TNS 0.000, hold WNS 0.241 TNS 0.000, slew 24, capacitance 24
   5_3_eco func fast: setup WNS 4.943 TNS 0.000, hold WNS 0.072 TNS 0.000, slew 24, capacitance 24

.. table::

   =================================  ==============  ==============
   figure at slow, flow extraction    run 26          run 28
   =================================  ==============  ==============
   pins over capacitance, not pads    2               0
   pins over slew, not pads           0               0
   func setup WNS                     +0.055 ns       +0.043 ns
   func hold WNS (fast)               +0.072 ns       +0.072 ns
   detailed router violations         0               0
   =================================  ==============  ==============

The remaining 24 pins are the output pads, which the sign-off lists. The
session was not followed by the finish and GDS stages or by the sign-off, so
its result in the sign-off's own extraction is not known.

Stagger codes in shift mode
---------------------------

Run 26's own check found that calibration on its layout stops at code 2 at slow
and 9 at typical, while the shift constraints held run 22's codes 1 and 8. The
constraints now hold 2, 9 and 15. On run 26's final database, with those
codes:

.. code-block:: text

   CHECK slow shift sdc_code 2 (calibration reaches 2) PASS
   CHECK slow shift G0_to_G1_spacing 2.729 ns (2.0 to 3.0) PASS
   CHECK slow shift G2_to_G3_spacing 2.822 ns (2.0 to 3.0) PASS
   CHECK typical shift sdc_code 9 (calibration reaches 9) PASS
   clock_targets: PASS
   PASS  slack        60 of 60 items passed, 600 s      (signoff run --only slack)

The worst slacks of every mode and corner are those of run 26 to the
picosecond, because no path that sets a worst figure crosses a group boundary.
``signoff run --only clocks,sdc,constrained,exceptions`` on the same database
passes all four checks with the new codes (21, 31, 26 and 3 items), and
``make shift-group-report`` wrote ``r26_shift_groups.rst`` with them.

The flow's stages up to the GDS do not read the shift constraints, but the
floorplan now caps the die at 2,162 um (run 26's record, Sign-off), so the next
full run builds a new layout, and calibration may reach other codes there. A
layout that moves them fails the own check ``shift-groups``.

Not run
-------

- No full ``make signoff`` with either change. The next one from a clean
  checkout is the release candidate.
- The sign-off's DRC, LVS and electrical checks were not run on the database
  of the electrical session.
