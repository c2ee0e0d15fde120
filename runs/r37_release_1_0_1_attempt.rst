Run 37: release 1.0.1 attempted, and why clean runs part
========================================================

Run 37 is one ``make signoff`` from a fresh clone of main at ``05a587a`` (the
fixes of run 36: closing rounds, gate, 0.10 ns hold margin and rectangle fill)
with an empty build folder, on the machine of runs 33 and 36, started in the
first minutes of a session:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record

It was to be release 1.0.1. It had not ended when the session's work was
landed, six hours after its start, so it is not a release, and its sign-off
verdict is not known. The ECO trial of run 38 and the bench, mutant and
hand-off runs of release 1.1 shared the machine with it, and its route stage took
11,571 s against run 33's 5,906 s, most of the difference in the repair at
global route (64 minutes against 36) and in detailed routing.

Where clean runs part
---------------------

Everything up to global routing gave run 33's figures again:

.. table::

   ================================================  ===================  ===================
   stage                                             run 33               run 37
   ================================================  ===================  ===================
   synthesis netlist, placed database                                     byte for byte equal
   tree at global route, after routed balancing      0.791, 0.375 ns      0.791, 0.375 ns
   repair at global route, slow setup and hold       +0.121, +0.124 ns    +0.121, +0.124 ns
   after antenna repair, slow setup                  -2.397 ns            -2.397 ns
   detailed routing, violations after iterations 1   87,553, 40,886,      88,082, 41,371,
   to 4                                              39,628, 2,432        39,758, 2,338
   first extraction of the routed database, setup    -5.389 ns            -5.394 ns
   ================================================  ===================  ===================

So run 37 parted from run 33 in detailed routing, as run 35 did, while run 36,
which routed run 33's own tree database again, did not part. The tree
databases were then compared cell by cell: the two hold the same 77,824 cells
in the same places but for four SRAM leaf buffers, whose names are swapped in
pairs:

.. code-block:: text

   run 33: clkbuf_sram_12 sg13g2_buf_16 2630880 1077300 MX
           clkbuf_sram_13 sg13g2_buf_16 2630880 1598940 MX
   run 37: clkbuf_sram_12 sg13g2_buf_16 2630880 1598940 MX
           clkbuf_sram_13 sg13g2_buf_16 2630880 1077300 MX
   (clkbuf_sram_3 and clkbuf_sram_4 likewise)

The tree stage gives each SRAM a twin of the nearest register's leaf buffer,
numbered in the order of ``lsort -unique`` over the macros' database handles.
A handle's text is a memory address, which differs from process to process, so
the numbering did too. The nets keep their loads and the timing is the same,
but the detailed router meets the renamed nets in another order, and its
result differs from the first iteration on.

The tree stage now takes the macros in the order of their names (commit
``c7ec4ae``). Two tree sessions in separate processes on run 37's stitched
database then wrote byte-equal databases (``cmp`` silent, and equal cell
lists). The release 1.1 patch session had the same fault, in the order in
which it swept dead cells, and two of its sessions now write byte-equal
databases too. No make run has been made with the fix.

ECO and later stages
--------------------

The ECO stage, with the closing rounds and gate, ran on run 37's routed
database, behind the other runs by a lower priority from its first minutes:

.. code-block:: text

   routed, extracted: slew 246, capacitance 169 violations
     slow setup WNS -5.394 TNS -45.975, hold WNS -1.687 TNS -30.124
   ECO: 363 drivers of slow wires, 307 resized, 27 buffered
   ECO: 53 delay cells in front of 53 pins
   ECO: round 4 repaired in 686 s
   ECO electrical: 5 bank pins buffered, 5 drivers resized, 0 buffered
   ECO electrical: hold -0.105 ns at u_core/g_bank[8].u_bank/macro/macro/A_DIN[15], 1 of 1 delay cells
   ECO electrical: hold 0.027 ns at u_core/g_bank[4].u_bank/macro/macro/A_DIN[15], 1 of 1 delay cells
   ECO electrical: hold 0.027 ns at u_core/g_bank[0].u_bank/macro/macro/A_DIN[15], 1 of 1 delay cells
   ECO electrical: hold 0.067 ns at u_core/g_bank[9].u_bank/macro/macro/A_DIN[13], 1 of 1 delay cells
   ECO electrical: hold 0.069 ns at u_core/g_bank[9].u_bank/macro/macro/A_DIN[15], 1 of 1 delay cells
   ECO electrical: hold 0.071 ns at u_core/g_bank[8].u_bank/macro/macro/A_DIN[63], 1 of 1 delay cells
   ECO electrical: 34 nets to route again

The electrical session's read-back, added after run 35, did its work here:
the session's sizing took six bank data inputs below the 0.10 ns hold margin,
the worst bank 8's ``A_DIN[15]`` at -0.105 ns, the very endpoint of run 35's
miss, and each took a delay cell at its pin before the session routed its
nets. The test-mode hold session then put 18 delay cells in front of 18 pins
below the margin in capture at fast (worst -0.046 ns) and routed them with no
router violation. The stage was there when the work was landed; its closing
rounds, the gate, finish, GDS and the sign-off did not run.
