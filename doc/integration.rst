Banburyn-LVC integration notes
==============================

Banburyn-LVC is built flat on IHP SG13G2: one core with 13 SRAMs inside a ring
of 78 pads, on a die of 4,338 by 2,162 um with the seal ring at its edge. The
core runs at 120 MHz. Its protocols, registers and timing rules at the pads are
defined in the interface document (Banburyn-LVC interface). These notes add
what you need to put the part on a board and on a tester.

Figures come from run 42, a ``make signoff`` from a clean checkout of commit
``f4263ba``, unless a table or section names another run. Run 42 is release
1.2. It is built by the floorplan, pad ring and macro placement scripts of
run 33 (release 1.0, commit ``f1fe327``), with run 12's outline of 4,338 by
2,162 um, and its 78 bond-pad centres equal those of runs 12, 29 and 33. Its
sign-off gives SIGNOFF OPEN on one item that is held to be a fault of the
check, so the design is not signed off by the command's verdict. The last
section lists that item and what it means for you. The pad positions, scan
chain lengths and shift groups below are run 33's; run 42's scan chains have
the same lengths (1,238 and 1,237 flops).


Pads
----

Pad ring
~~~~~~~~

Positions are the centres of the 70 by 70 um bond pads (``bondpad_70x70``) in
the layout's frame, with the origin at the lower left corner of the die. Every
bond pad centre lies 105 um inside its die edge. The I/O cell behind it is 80 um
wide and 180 um deep, and its centre lies 125 um further in on the same line.
The list runs counterclockwise from the south-west corner, along the south
edge from west to east, up the east edge, back along the north edge and down
the west edge. The four corners hold ``sg13g2_Corner`` cells and no pad.

.. table:: Pads in ring order, run 33

   ===  =====  ================  ===================  ======  ======
   no.  edge   pad               cell                 x (um)  y (um)
   ===  =====  ================  ===================  ======  ======
   1    south  ``img_data[0]``   sg13g2_IOPadIn       360     105
   2    south  ``img_data[1]``   sg13g2_IOPadIn       440     105
   3    south  ``img_data[2]``   sg13g2_IOPadIn       520     105
   4    south  ``img_data[3]``   sg13g2_IOPadIn       600     105
   5    south  ``img_data[4]``   sg13g2_IOPadIn       680     105
   6    south  ``img_data[5]``   sg13g2_IOPadIn       760     105
   7    south  ``img_data[6]``   sg13g2_IOPadIn       840     105
   8    south  ``img_data[7]``   sg13g2_IOPadIn       920     105
   9    south  IOVDD             sg13g2_IOPadIOVdd    1,002   105
   10   south  IOVSS             sg13g2_IOPadIOVss    1,084   105
   11   south  ``img_data[8]``   sg13g2_IOPadIn       1,166   105
   12   south  ``img_data[9]``   sg13g2_IOPadIn       1,246   105
   13   south  ``img_data[10]``  sg13g2_IOPadIn       1,326   105
   14   south  ``img_data[11]``  sg13g2_IOPadIn       1,406   105
   15   south  ``img_data[12]``  sg13g2_IOPadIn       1,486   105
   16   south  ``img_data[13]``  sg13g2_IOPadIn       1,566   105
   17   south  ``img_data[14]``  sg13g2_IOPadIn       1,646   105
   18   south  ``img_data[15]``  sg13g2_IOPadIn       1,726   105
   19   south  ``img_clk``       sg13g2_IOPadIn       1,806   105
   20   south  ``img_valid``     sg13g2_IOPadIn       1,886   105
   21   south  ``img_ready``     sg13g2_IOPadOut16mA  1,966   105
   22   south  ``vid_clk``       sg13g2_IOPadOut30mA  2,046   105
   23   south  VDD               sg13g2_IOPadVdd      2,128   105
   24   south  VSS               sg13g2_IOPadVss      2,210   105
   25   south  ``vid_lv[0]``     sg13g2_IOPadOut30mA  2,292   105
   26   south  ``vid_data[0]``   sg13g2_IOPadOut30mA  2,372   105
   27   south  ``vid_data[1]``   sg13g2_IOPadOut30mA  2,452   105
   28   south  ``vid_data[2]``   sg13g2_IOPadOut30mA  2,532   105
   29   south  ``vid_data[3]``   sg13g2_IOPadOut30mA  2,612   105
   30   south  ``vid_lv[1]``     sg13g2_IOPadOut30mA  2,692   105
   31   south  ``vid_data[4]``   sg13g2_IOPadOut30mA  2,772   105
   32   south  ``vid_data[5]``   sg13g2_IOPadOut30mA  2,852   105
   33   south  ``vid_data[6]``   sg13g2_IOPadOut30mA  2,932   105
   34   south  ``vid_data[7]``   sg13g2_IOPadOut30mA  3,012   105
   35   south  IOVDD             sg13g2_IOPadIOVdd    3,094   105
   36   south  IOVSS             sg13g2_IOPadIOVss    3,176   105
   37   south  ``vid_lv[2]``     sg13g2_IOPadOut30mA  3,258   105
   38   south  ``vid_data[8]``   sg13g2_IOPadOut30mA  3,338   105
   39   south  ``vid_data[9]``   sg13g2_IOPadOut30mA  3,418   105
   40   south  ``vid_data[10]``  sg13g2_IOPadOut30mA  3,498   105
   41   south  ``vid_data[11]``  sg13g2_IOPadOut30mA  3,578   105
   42   south  ``vid_lv[3]``     sg13g2_IOPadOut30mA  3,658   105
   43   south  ``vid_data[12]``  sg13g2_IOPadOut30mA  3,738   105
   44   south  ``vid_data[13]``  sg13g2_IOPadOut30mA  3,818   105
   45   south  ``vid_data[14]``  sg13g2_IOPadOut30mA  3,898   105
   46   south  ``vid_data[15]``  sg13g2_IOPadOut30mA  3,978   105
   47   east   ``bd``            sg13g2_IOPadIn       4,233   504
   48   east   ``facet_index``   sg13g2_IOPadIn       4,233   728
   49   east   VDD               sg13g2_IOPadVdd      4,233   954
   50   east   VSS               sg13g2_IOPadVss      4,233   1,036
   51   east   IOVDD             sg13g2_IOPadIOVdd    4,233   1,264
   52   east   IOVSS             sg13g2_IOPadIOVss    4,233   1,346
   53   east   VDD               sg13g2_IOPadVdd      4,233   1,574
   54   east   VSS               sg13g2_IOPadVss      4,233   1,656
   55   north  VSS               sg13g2_IOPadVss      3,660   2,057
   56   north  VDD               sg13g2_IOPadVdd      3,578   2,057
   57   north  ``rst_n``         sg13g2_IOPadIn       3,186   2,057
   58   north  ``test_clk``      sg13g2_IOPadIn       2,796   2,057
   59   north  ``core_clk``      sg13g2_IOPadIn       2,406   2,057
   60   north  IOVSS             sg13g2_IOPadIOVss    2,014   2,057
   61   north  IOVDD             sg13g2_IOPadIOVdd    1,932   2,057
   62   north  ``test_mode``     sg13g2_IOPadIn       1,540   2,057
   63   north  ``scan_en``       sg13g2_IOPadIn       1,150   2,057
   64   north  VSS               sg13g2_IOPadVss      758     2,057
   65   north  VDD               sg13g2_IOPadVdd      676     2,057
   66   west   ``irq``           sg13g2_IOPadOut16mA  105     1,756
   67   west   IOVSS             sg13g2_IOPadIOVss    105     1,636
   68   west   IOVDD             sg13g2_IOPadIOVdd    105     1,554
   69   west   ``spi_miso``      sg13g2_IOPadOut16mA  105     1,434
   70   west   ``spi_mosi``      sg13g2_IOPadIn       105     1,316
   71   west   ``spi_cs_n``      sg13g2_IOPadIn       105     1,198
   72   west   ``spi_sclk``      sg13g2_IOPadIn       105     1,080
   73   west   VSS               sg13g2_IOPadVss      105     960
   74   west   VDD               sg13g2_IOPadVdd      105     878
   75   west   ``mark[3]``       sg13g2_IOPadIn       105     758
   76   west   ``mark[2]``       sg13g2_IOPadIn       105     640
   77   west   ``mark[1]``       sg13g2_IOPadIn       105     522
   78   west   ``mark[0]``       sg13g2_IOPadIn       105     404
   ===  =====  ================  ===================  ======  ======

The chip uses 32 ``sg13g2_IOPadIn`` inputs, 21 ``sg13g2_IOPadOut30mA`` outputs
(``vid_clk``, ``vid_lv`` and ``vid_data``) and 3 ``sg13g2_IOPadOut16mA`` outputs
(``img_ready``, ``spi_miso`` and ``irq``). Every output is always driven.

The north edge carries 5 signal pads, the east edge 2 and the west edge 9.

Bus edge
~~~~~~~~

The south edge keeps the signal order of the part that Banburyn-LVC replaces,
as the interface document (section Pads) requires. Only the signal order is
binding there. The first IOVDD and IOVSS pair sits between ``img_data[7]`` and
``img_data[8]``, VDD and VSS sit between ``vid_clk`` and ``vid_lv[0]``, and the
second IOVDD and IOVSS pair sits between beams 1 and 2.

.. table:: South edge, west to east, run 33

   =========  ==========================================================  ===========
   order      pads                                                        x (um)
   =========  ==========================================================  ===========
   1 to 8     ``img_data[0]`` to ``img_data[7]``                          360 to 920
   supply     IOVDD, IOVSS                                                1,002, 1,084
   9 to 16    ``img_data[8]`` to ``img_data[15]``                         1,166 to 1,726
   17 to 20   ``img_clk``, ``img_valid``, ``img_ready``, ``vid_clk``      1,806 to 2,046
   supply     VDD, VSS                                                    2,128, 2,210
   21 to 30   ``vid_lv[0]``, ``vid_data[0..3]``, ``vid_lv[1]``,           2,292 to 3,012
              ``vid_data[4..7]``
   supply     IOVDD, IOVSS                                                3,094, 3,176
   31 to 40   ``vid_lv[2]``, ``vid_data[8..11]``, ``vid_lv[3]``,          3,258 to 3,978
              ``vid_data[12..15]``
   =========  ==========================================================  ===========

Signal pads stand 80 um apart, and 82 um apart where an I/O filler separates a
supply pad from its neighbour.

Supply pads
~~~~~~~~~~~

.. table:: Supply pads by edge, run 33 (position along the edge, um)

   =====  ============  ============  ============  ============  ===========
   edge   VDD           VSS           IOVDD         IOVSS         signal pads
   =====  ============  ============  ============  ============  ===========
   south  x 2,128       x 2,210       x 1,002,      x 1,084,      40
                                      3,094         3,176
   east   y 954, 1,574  y 1,036,      y 1,264       y 1,346       2
                        1,656
   north  x 676, 3,578  x 758, 3,660  x 1,932       x 2,014       5
   west   y 878         y 960         y 1,554       y 1,636       9
   total  6             6             5             5             56
   =====  ============  ============  ============  ============  ===========

VDD and VSS feed the core ring and grid. IOVDD and IOVSS feed the pad ring's
own supply rails, which join by abutment all round the ring.


Board conditions
----------------

Supplies and corners
~~~~~~~~~~~~~~~~~~~~

The timing was checked at three corners, with the pad cells' own libraries at
the same corner. Nothing outside them was checked.

.. table::

   =======  =======  =========  ===========
   corner   VDD (V)  IOVDD (V)  temperature
   =======  =======  =========  ===========
   slow     1.08     3.0        125 C
   typical  1.20     3.3        25 C
   fast     1.32     3.6        -40 C
   =======  =======  =========  ===========

The timing tables at the pads are written by ``make pad-timing RUN=<n>`` from
the final database of a finished run, with the func constraints and their 5%
derates and with the flow's extraction scaled as in the sign-off (1.12 times
the capacitance at slow, 0.88 times at fast). Setup slacks, delays and the
latest times are given at slow and hold slacks at fast, with the port of each
worst slack. In run 33 the slacks agreed with the sign-off's own timing of the
same checks within 1 ps. The same command renews the tables after each full
run.

No order is specified in which VDD and IOVDD come up, and power-up was not
simulated. The chip has no power-on reset of its own, so hold
``rst_n`` low until both supplies and the clocks are stable (see `Power-up and
reset`_).

In run 42 the project's IR-drop check finds 79.3 mW for the core in the
busiest window of the printing workload and 68.1 mW in shift, at the typical
corner with switching taken from an RTL run, and without the output pads' own
power. The sign-off's power check passes on the printing workload's activity
on the final netlist and gives 104.48 mW at the typical corner. That figure
includes 14.8 mW in the pad cells, of which 10.2 mW is the output pads'
switching into their 10 pF loads. It leaves out glitch power, because the
activity comes from a simulation without cell delays.

Loads and drivers
~~~~~~~~~~~~~~~~~

The constraints of every mode model the board in the same way. Each input is
driven by a kit ``sg13g2_buf_4`` cell, and each output drives 10 pF.

.. include:: pad_timing.rst
   :start-after: .. begin board
   :end-before: .. end board

Transitions are measured on the pad pins between 10 and 90% of the swing, the
thresholds of the pad library, over rising and falling edges. The delay through
an output pad is its late delay with the derate, from the pad's core-side input
to the port, over both edges and every pad of the kind.

The 10 pF load lies above the 2.6 pF limit in the output pads' Liberty but
within their delay tables, which reach 30 pF. The sign-off configuration lists
the output pads with that reason, so their slew is not judged. A board load
above 10 pF is not timed.

Clocks
~~~~~~

.. table::

   ============  ====  =====  ===========  ====================================================
   clock         dir   edge   period       notes
   ============  ====  =====  ===========  ====================================================
   ``core_clk``  in    north  8.33 ns      120 MHz. Must run at this period during
                                           calibration. Setup uncertainty in the
                                           constraints 0.25 ns (3%).
   ``img_clk``   in    south  20 ns        50 MHz from the image source, asynchronous to
                                           ``core_clk``, high and low at least 8 ns each.
                                           Setup uncertainty 0.6 ns.
   ``test_clk``  in    north  40 ns        25 MHz, high for the first 20 ns of each period,
                                           used only while ``test_mode`` is high. Setup
                                           uncertainty 1.2 ns.
   ``vid_clk``   out   south  16.66 ns     ``core_clk`` / 2 from a core-clock flop beside
                                           the pads, high for one core cycle and low for one.
                                           Low while ``rst_n`` is low.
   ============  ====  =====  ===========  ====================================================

The hold uncertainty is 50 ps on every clock. The constraints carry no separate
allowance for the jitter of a board clock, so it must fit within these
uncertainties.

Times after a clock edge count from the edge that the constraints define, which
is at the input of the board driver in front of the clock pad, so they include
that driver's delay. The input and output delays of the constraints count from
the same edge.

.. include:: pad_timing.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

``test_mode`` must be held low in the system. ``scan_en`` is ignored while
``test_mode`` is low, and ``test_clk`` is then not used.


Power-up and reset
------------------

Start-up
~~~~~~~~

1. Hold ``rst_n`` low, and ``test_mode`` and ``scan_en`` low, while VDD and
   IOVDD come up. ``vid_clk`` stays low.
2. Start ``core_clk`` and ``img_clk``. Keep ``rst_n`` low for at least 160 ns
   with both running, then release it.
3. ``vid_clk`` starts within 4 core cycles. The stagger calibration runs on
   its own and ends within 400 core cycles (3.3 us), and the estimator
   initializes all 32 sets and sets ``STATUS.coeff_ready`` within 1,024 core
   cycles (8.5 us).
4. Keep ``spi_cs_n`` high after ``rst_n`` rises. A frame whose ``spi_cs_n``
   falls at least 100 ns after ``rst_n`` rises is accepted.
5. Read ``ID`` (0x4C564331), write ``IMAGE_LINES``, ``BEAM_OFFSET0`` to
   ``BEAM_OFFSET3`` and the estimator registers, then set
   ``CONTROL.link_enable``. ``img_ready`` rises, and the source sends from
   line 0.
6. Write ``COMMAND.print_start`` (see `Printing`_).

A ``bd`` or ``facet_index`` input that is high when the datapath leaves reset is
taken as a rising edge, and a ``mark`` input that is high then gives no event.

Resets
~~~~~~

Every reset asserts at once and is released through a two-stage synchronizer in
each clock domain. What each reset clears is listed in the interface document
(section Resets).

.. table:: Minimum length of each reset

   ====================  ========================  ==========================================
   reset                 applied by                minimum length
   ====================  ========================  ==========================================
   chip reset            ``rst_n`` pad, low        160 ns (8 ``img_clk`` periods), with
                                                   ``core_clk`` and ``img_clk`` running when
                                                   it rises
   datapath reset pulse  ``COMMAND.dp_reset``      32 core cycles (267 ns), timed by the chip
   datapath hold         ``CONTROL.dp_hold``       one SPI frame to set and one to clear,
                                                   at least 4 us at 10 MHz
   link reset            ``CONTROL.link_reset``    as the datapath hold
   ====================  ========================  ==========================================

The bench run ``test=reset`` applies ``rst_n`` for 160 ns at each core-cycle
phase of a FIFO word. In run 42 it passes on the RTL and, in the sign-off's
gate-level simulation, on the synthesized and the final netlist.


Image link
----------

The link protocol and its timing at the pads are in the interface document
(sections Image link, Protocol and Link timing). In short, ``img_data`` and
``img_valid`` may change only within 9 ns after a rising edge of ``img_clk``
and must then hold until the next rising edge, and ``img_ready`` is stable from
11 ns after each rising edge. A source at the full 50 MHz delivers a line in
38.4 us, and printing takes 4 lines in each line time of 256 us.

.. include:: pad_timing.rst
   :start-after: .. begin link
   :end-before: .. end link

The setup figure leaves out the scan chain heads that ``img_data[0..7]`` also
reach, which the func constraints bound by ``set_max_delay`` alone. The hold
figure covers them. In the test modes ``img_data[0..7]`` carry the scan inputs.


Video output
------------

Each beam b has its line valid ``vid_lv[b]`` and a 4-bit symbol on
``vid_data[4b+3:4b]``, launched on the rising edge of the forwarded ``vid_clk``
and sampled by the laser driver on the next rising edge. The rules at the pads
are in the interface document (section Video output): the outputs change no
earlier than the rising edge of ``vid_clk`` and are stable at least 7.5 ns
before the next one.

.. include:: pad_timing.rst
   :start-after: .. begin video
   :end-before: .. end video

The skew is the spread of the late clock arrivals at the 20 registers that
launch the video outputs.

After a datapath reset the chip clears the video outputs at the first rising
``vid_clk`` edge after the register write, so every sample stays valid
(interface document, section Datapath reset at the video pads).

The chip gives the receiver no hold time beyond the 0 ns at its pads. Any hold
time that the laser driver needs must come from the board, for example by
making the data traces no shorter than the ``vid_clk`` trace. In the test modes
``vid_data[0..7]`` carry the scan outputs.

Beam detect to first pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``BEAM_OFFSET[b]`` = 0, the first symbol of a line must appear at the pads
at most 12 core cycles after the ``bd`` edge reaches its pad. On the RTL the
testbench counts at most 7 core cycles (run 42, figure
``bench_bd_to_pixel_cycles`` and the worst line of ``test=bd``), from a ``bd``
edge driven 0.2 ns after a ``core_clk`` edge, the worst phase for the
synchronizer, to the change of ``vid_lv[b]``. That count has no pad delay.

The delays at the pads are added from an OpenROAD timing session on run 42's
final database, with the flow's extraction at slow, the sign-off's libraries
and the func-mode constraints. That extraction is read without the capacitance
scaling of the tables at the pads, so the ``vid_clk`` time below can differ
from the late figure under `Clocks`_.
Only the slow corner was evaluated. ``make bd-latency`` produces this table and
both bounds from any final database (``CHECKS_ODB``, with its slow SPEF in
``BD_LATENCY_SPEF``), and ``make bd-latency-fail`` shows it failing on bad
inputs.

.. table:: Latency bound at slow, run 42

   ======================================================  ==========
   part                                                    ns
   ======================================================  ==========
   7 core cycles in the core (bench)                       58.31
   ``bd`` pad to the first synchronizer stage, with its    1.76
   setup time (rising edge)
   ``core_clk`` edge at its pad to ``vid_lv[3]`` at its    11.23
   pad, the latest of the four beams
   total                                                   71.30
   ======================================================  ==========

71.30 ns is 8.56 core cycles, so the bound is 9 core cycles against the limit of
12. It leaves out the synchronizer's own clock arrival (2.736 ns after the
``core_clk`` edge at its pad), which only shortens the latency. If the count
is taken to the first rising edge of ``vid_clk`` at which the receiver samples
``vid_lv[b]`` high, that edge comes one ``vid_clk`` period after the launching
edge and reaches its pad 8.38 ns after its ``core_clk`` edge. The bound
is then 58.31 + 1.76 + 16.66 + 8.38 = 85.11 ns, or 10.22 cycles, so 11 core
cycles, within 12. On the databases of runs 12, 22, 26, 29 and 33 the same
sums gave 70.44 to 71.03 ns and 84.60 to 85.17 ns. The gate-level runs of
``test=workload`` on run 33's final netlist counted 8 cycles (7 on the
synthesized netlist), because the delay cells that the simulation models with
their typical delay move the video outputs past a ``core_clk`` edge. Those
cells are also inside the 11.23 ns above, so the two cannot simply be added.
Added all the same, 8 cycles and run 42's pad delays give 93.44 ns to the
sampling edge of ``vid_clk``, 11.22 cycles, so 12 core cycles, exactly the
limit.


SPI port
--------

The port is an SPI slave in mode 0 at up to 10 MHz, sampled by ``core_clk``
through two-stage synchronizers. Its frame and timing at the pads are in the
interface document (sections SPI port, Frame and SPI timing), and its behaviour
after ``rst_n`` in section After reset.

``spi_miso`` leaves a 16 mA pad. The constraints allow one core period from its
register's clock pin to the pad. The interface document states ``spi_miso``
valid within 40 ns after a falling edge of ``spi_sclk``, and the table adds up
that time at slow. The ``spi_sclk`` edge must reach the first synchronizer
stage with its setup time. Then 3 core cycles pass to the ``core_clk`` edge
that loads the ``spi_miso`` register (1 for the asynchronous sample, 2 for the
synchronizer and the edge detect), and the clock tree and the register's path
to the pad add their delays.

.. include:: pad_timing.rst
   :start-after: .. begin spi
   :end-before: .. end spi

The testbench drives the port at 10 MHz and samples ``spi_miso`` 50 ns after
the falling edge, so the 40 ns figure itself is not measured.

``irq`` is a level, also on a 16 mA pad, and follows the masked flags within 3
core cycles.


Printing
--------

The start, the stop and the end of an image are defined in the interface
document (section Printing). At the board they come down to these rules:

- The polygon must run before printing can start, because each line is
  prepared at the facet cutoff, 30,720 core cycles after an accepted ``bd``.
- ``bd`` edges closer than T\ :sub:`bd` = 30,976 + max(``BEAM_OFFSET``) core
  cycles (258.0 us with no offset) after the last accepted one are ignored
  and set ``FLAGS.early_bd``.
- ``bd``, ``facet_index`` and ``mark`` must stay high and low for at least 2
  core cycles (16.7 ns) each. Keep the ``facet_index`` edge at least 4 core
  cycles away from the cutoff, so that the facet numbering is the same in
  every revolution.
- Write ``COMMAND.print_start`` once the source is enabled. Printing begins
  at the next accepted ``bd`` after the first cutoff at which the lines from
  base to base + 5 that lie inside the image are complete in the store,
  ``STATUS.coeff_ready`` is 1 and no beam is printing. ``STATUS.printing`` is
  set at once.
- ``COMMAND.print_stop`` clears ``STATUS.printing`` at once. A beam that has
  started its line completes all 15,360 pixels, and a beam still waiting for
  its offset does not start. ``BASE_LINE`` keeps its value.
- After the last line, ``STATUS.printing`` falls and ``STATUS.image_done`` is
  set. A new image starts with a datapath reset.

The bench runs ``test=start`` (start, stop, image end, resets in mid-print)
and ``test=bd`` (bounce, early edges, index near the cutoff) pass in run 42 on
the RTL and on the synthesized and the final netlist.


Memory test
-----------

MBIST runs March C- with a solid and a checkerboard background on all 13 SRAMs
at once and takes about 10,250 core cycles (85 us). It runs in func mode over
SPI, with ``core_clk`` at 8.33 ns and ``test_mode`` low, because the SRAMs are
disabled in the test modes.

1. Set ``CONTROL.dp_hold``, then wait until ``STATUS.link_ready`` is 0. One SPI
   frame is always long enough.
2. Write ``COMMAND.mbist_start``. ``STATUS.mbist_busy`` rises.
3. Poll ``STATUS`` until ``mbist_busy`` is 0 and ``mbist_done`` is 1.
4. Read ``STATUS.mbist_pass`` and ``MBIST_FAIL``.
5. Clear ``CONTROL.dp_hold``. The line store is empty and the estimator
   initializes all sets, so set ``CONTROL.link_enable`` again and send the
   image from line 0.

.. table:: MBIST results

   ==============  =====  =================  =========================================
   register        bit    field              meaning
   ==============  =====  =================  =========================================
   STATUS (0x03)   2      ``mbist_busy``     the test runs
   STATUS (0x03)   3      ``mbist_done``     the last test has ended
   STATUS (0x03)   4      ``mbist_pass``     the last test ended with no failure and
                                             was not aborted
   MBIST_FAIL      11:0   bank 0 to 11       bit b set: line-store bank b failed
   (0x2A)
   MBIST_FAIL      12     estimator store    the estimator SRAM failed
   (0x2A)
   FLAGS (0x04)    11     ``mbist_refused``  ``mbist_start`` came while ``dp_hold`` was
                                             0 or ``link_ready`` was 1
   ==============  =====  =================  =========================================

Bit 13 of ``MBIST_FAIL`` serves only a 13-bank build, and this chip has 12
banks. An abort (``dp_hold`` cleared or ``link_ready`` rising during the test)
ends with ``mbist_done`` 1 and ``mbist_pass`` 0, and ``rst_n`` clears the
result.

``test=mbist`` passes in run 42 on the RTL and, in the sign-off's gate-level
simulation, on the synthesized and the final netlist.


Test mode
---------

Entry
~~~~~

The four shift groups take ``test_clk`` delayed by 0 to 3 stagger segments,
and the segment length is set by a trim code that the chip calibrates against
``core_clk`` in func mode. Calibration must therefore come before
``test_mode`` rises.

1. With ``test_mode`` and ``scan_en`` low and ``core_clk`` at 8.33 ns, pulse
   ``rst_n``.
2. Poll ``STATUS.cal_done`` over SPI until it is 1, or wait 400 core cycles.
   Read ``CAL_CODE`` for the record. The layouts of runs 33 and 42 calibrate
   to code 2 at slow, 9 at typical and 15 at fast (own check shift-groups), the codes
   that the shift constraints hold. Run 12's and run 22's layouts calibrated
   to 1, 8 and 15.
3. Stop ``core_clk`` low and hold ``test_clk`` low, then raise ``test_mode``.
   Keep it high to the end of the test.
4. Shift with ``scan_en`` = 1 for 1,238 ``test_clk`` cycles (the longest
   chain of runs 33 and 42), capture with ``scan_en`` = 0, and shift again.
5. To leave test mode, stop ``test_clk`` low, lower ``test_mode``, restart
   ``core_clk`` and pulse ``rst_n``.

``rst_n`` pulsed while ``test_mode`` is high resets every flop directly and
keeps the trim code, although ``cal_done`` then reads 0.

Scan chains
~~~~~~~~~~~

Every flop except the 4 trim-code flops is a scan flop, 9,898 in all, stitched
into 8 chains that each pass the groups in the order G3, G2, G1, G0.

.. table:: Scan chains of the final netlist, run 33

   =====  =================  =================  ======  ===  ===  ===  ===
   chain  scan-in            scan-out           length  G3   G2   G1   G0
   =====  =================  =================  ======  ===  ===  ===  ===
   0      ``img_data[0]``    ``vid_data[0]``    1,238   274  287  349  328
   1      ``img_data[1]``    ``vid_data[1]``    1,238   274  287  349  328
   2      ``img_data[2]``    ``vid_data[2]``    1,237   274  287  349  327
   3      ``img_data[3]``    ``vid_data[3]``    1,237   274  286  350  327
   4      ``img_data[4]``    ``vid_data[4]``    1,237   273  287  350  327
   5      ``img_data[5]``    ``vid_data[5]``    1,237   273  287  350  327
   6      ``img_data[6]``    ``vid_data[6]``    1,237   273  287  349  328
   7      ``img_data[7]``    ``vid_data[7]``    1,237   273  287  349  328
   =====  =================  =================  ======  ===  ===  ===  ===

A full load or unload takes 1,238 ``test_clk`` cycles (49.5 us). The chains
are stitched before the clock tree is built, so they do not depend on it, and
runs 26 and 29 had the same lengths. Run 12, before the fifth word slot, had
1,204.

Shift groups
~~~~~~~~~~~~

In shift, group k takes its edge k segments after the ``test_clk`` edge, so
that the four groups do not switch together. In capture all groups take
``test_clk`` undelayed.

.. table:: Shift groups, run 33 (times in ns at slow / typical / fast)

   =====  ========  =====  ===============  =======================  =====================
   group  segments  flops  edge at its mux  mean arrival at its      spacing to the next
                                            registers                group
   =====  ========  =====  ===============  =======================  =====================
   G0     0         2,624  1.5 / 1.0 / 0.6  3.281 / 2.146 / 1.489    2.771 / 2.806 / 2.411
   G1     1         2,795  4.1 / 3.6 / 2.9  6.052 / 4.953 / 3.900    2.688 / 2.694 / 2.358
   G2     2         2,295  6.7 / 6.2 / 5.1  8.740 / 7.647 / 6.258    2.733 / 2.734 / 2.406
   G3     3         2,188  9.3 / 8.7 / 7.4  11.472 / 10.381 / 8.663
   =====  ========  =====  ===============  =======================  =====================

Every time counts from the ``test_clk`` edge. The edge at each group
multiplexer is the mean of its early and late arrivals in the sign-off's shift
timing. The register arrivals and the spacing between the means of successive
groups come from the shift group timing report (``make shift-group-report``),
with each corner timed at the code that the shift constraints hold for it and
with 5% OCV. The spacing must be 2.5 ns plus or minus 0.5 ns (own check
shift-groups), and the skew within a group is at most 0.477 ns (G3 at slow),
against 0.6 ns. The flop count of G0 includes the 4 trim-code flops, which are
in no chain.

Tester timing
~~~~~~~~~~~~~

.. table::

   ===========  ====================================  ================================
   signal       apply or strobe                       after the ``test_clk`` edge at
                                                      its pad
   ===========  ====================================  ================================
   ``scan_en``  change only from 29.0 to 38.0 ns,     30 ns
                apply at 30 ns
   scan-in      30 ns after the G3 edge at its mux    37.4 to 39.3 ns over the corners
   scan-out     strobe 30 ns after the G0 edge at     30.6 to 31.5 ns over the corners
                its mux
   inputs in    apply 30 ns after the ``test_clk``    30 ns
   capture      edge
   outputs in   strobe 10 ns before the end of the    30 ns
   capture      period
   ===========  ====================================  ================================

The shift and capture constraints time the scan and functional ports at exactly
these points, and that timing passes at every corner in run 33. There the scan
inputs keep at least 6.039 ns of setup slack (slow) and the scan outputs at
least 2.363 ns of hold slack (fast), as the shift group timing report gives
them. Other application times were not analysed. Static timing holds
``scan_en`` constant, so its window rests on the derivation in the
specification (section Scan and shift stagger) and on the own check scan-shift.
In run 42 that check shifts a pattern through all 8 chains of the final netlist
with ``scan_en`` changed at 29.0 and 37.9 ns and passes, using the typical
delays of the stagger cells and no wire delay. No test patterns (ATPG) or fault
coverage figures exist yet.


Hand-off views
--------------

``make handoff`` writes the views of the chip into ``build/flow/handoff/`` from
the final database, the same one that ``make signoff`` judges, and then reads
every view back. A failed item fails the target, and ``make handoff-check``
runs the same checks on views already written. The tables of this section
describe the views written from run 33's database. Run 42's views were written
from its own final database beside its sign-off, and all 45 items of the check
passed there as in run 33; through run 42's Liberty views the video outputs
show at most 0.050 ns more setup slack and 0.031 ns more hold slack than on
the netlist, and the SPEF leaves 652 drivers unannotated (the 56 port nets and
596 drivers without loads).

The timing views are written in func mode, each corner in an OpenROAD session
of its own. The corners are those of `Supplies and corners`_, with the SRAMs
at -55 C in the fast corner, the only fast corner of their views.

.. table:: Hand-off views, run 33

   ========  ============================  ========================================  ================================================
   view      file                          how made                                  how checked
   ========  ============================  ========================================  ================================================
   GDS       ``banburyn.gds``              The layout of the gds stage, with seal    It serves as the reference of the LEF checks.
                                           ring, Activ and GatPoly fill, Metal1 to   DRC and LVS are the sign-off's (see `Open
                                           Metal5 fill and the kit's TopMetal fill.  items`_).
   netlist   ``banburyn.v``                The Verilog netlist of the finish stage,  OpenSTA links it with the kit's views of each
                                           without fill cells and supply             corner. Only the pad ring's physical cells (bond
                                           connections.                              pads, corners, fillers) may lack a Liberty view.
   LEF       ``banburyn.lef``              ``write_abstract_lef                      SIZE equals the GDS prBoundary and the extent of
                                           -bloat_occupied_layers``: the die         the top cell with seal ring and fill (4,338 by
                                           outline, obstructions on the occupied     2,162 um). Every pin rectangle covers a
                                           layers and 60 pins on the TopMetal2 bond  TopMetal2 pin shape and a label of the same name
                                           pads. The 56 signal pins have one port    in the GDS (78 of 78). Names, directions, ports
                                           each, VDD and VSS have 6 and IOVDD and    per supply and edges match the pad tables of the
                                           IOVSS have 5.                             interface document (section Pads), and each edge
                                                                                     holds its pads in the floorplan's order.
   Liberty   ``banburyn_slow.lib``,        ``write_timing_model`` in func mode with  OpenSTA reads each view without a warning, and
             ``banburyn_typ.lib``,         the final parasitics and the board's      its pins equal the netlist's top ports with
             ``banburyn_fast.lib``         input slews. Supply pins and the video    their directions. Every output has an arc, and
                                           arcs are added afterwards (see below).    VDD, VSS, IOVDD and IOVSS are ``pg_pin`` groups
                                                                                     with the kit's voltages of the corner. The video
                                                                                     outputs are timed through the model and on the
                                                                                     netlist with the SPEF, both without derates, and
                                                                                     their setup and hold slacks must agree within
                                                                                     0.1 ns.
   SPEF      ``banburyn.spef``             The extraction of the finish stage with   OpenSTA reads it without a warning. No driver is
                                           the platform's OpenRCX pattern rules,     left unannotated but the 56 port nets inside the
                                           one file for all three corners.           pads and the drivers without loads (675, of
                                                                                     which 671 are dummy loads of the clock tree),
                                                                                     and none is partly annotated.
   SDC       ``banburyn_func.sdc``,        ``write_sdc`` after reading the mode's    OpenSTA reads each file on the netlist with the
             ``banburyn_capture.sdc``,     constraints as the sign-off reads them,   SPEF, func and capture at slow and shift at its
             ``banburyn_shift_slow.sdc``,  with clocks propagated. Shift is written  own corner. No object may be missing, no other
             ``banburyn_shift_typ.sdc``,   for each corner with that corner's        warning may appear and no endpoint may be
             ``banburyn_shift_fast.sdc``   stagger code (2, 9 and 15).               unconstrained. An endpoint bounded by
                                                                                     ``set_max_delay`` alone counts as constrained
                                                                                     when its slack is finite.
   ========  ============================  ========================================  ================================================

The SDC files are flat, with every object named and the comments of the
sources left out. They name pins inside the chip, so they apply to the netlist
and not to the Liberty views. ``make handoff-checks-fail`` damages copies of the
LEF, Liberty, SDC and SPEF views in seven ways (the bad inputs are kept in
``tests/cases/``) and shows each check failing with its own miss.

Each Liberty view is made in three steps. A func session of the corner records
the slew that the board's ``sg13g2_buf_4`` makes at every input. A second
session reads the func constraints without the driving cell, sets those slews
instead, removes the ``vid_clk`` clock and writes the model. The video
registers run on ``vid_div``, a clock defined on a pin inside the chip, so
``write_timing_model`` gives ``vid_lv`` and ``vid_data`` no arc. The session
measures them from the rising ``core_clk`` edge instead, as the latest arrival
without derates at the six loads of the 30 mA pad's table (2 to 30 pF), with
the pad's own transition. A script then turns the four supplies into
``pg_pin`` groups, relates every signal pin to IOVDD and IOVSS, sets the pads'
slew thresholds and adds the 20 video arcs. It stops if its own measurement of
``vid_clk`` differs from the written arc by more than 2 ps. In run 33 the two
agree within 0.00001 ns at every corner.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

In the Liberty views ``vid_clk``, ``vid_lv[3:0]`` and ``vid_data[15:0]`` each
have one arc, of type ``rising_edge`` from ``core_clk``. The model therefore
launches them at every rising ``core_clk`` edge, while the chip changes them
only with ``vid_clk``, at every second edge. The hand-off func SDC does not
apply to the model, because it launches the video registers from ``vid_div``,
which the model does not contain. On the netlist no multicycle is needed,
because ``vid_div`` and ``vid_clk`` have the same period there. Time the video
outputs through the model with constraints such as these. They are the ones
that the check of the video arcs uses, in a top whose only cell is the model
and whose ports carry the chip's pin names, so at a board the objects are the
chip's pins.

.. code-block:: tcl

   create_clock -name core_clk -period 8.33 [get_ports core_clk]
   create_generated_clock -name vid_clk -source [get_ports core_clk] -master_clock core_clk \
     -divide_by 2 [get_ports vid_clk]
   set_propagated_clock [all_clocks]
   set_clock_uncertainty -setup 0.5 [get_clocks vid_clk]
   set_clock_uncertainty -hold 0.05 [get_clocks vid_clk]
   set_load 10.0 [all_outputs]
   set_output_delay -clock vid_clk -max 7.5 [get_ports {vid_lv[*] vid_data[*]}]
   set_output_delay -clock vid_clk -min 0.0 [get_ports {vid_lv[*] vid_data[*]}]
   set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks vid_clk]
   set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks vid_clk]

The two multicycle paths move the setup launch back by one ``core_clk``
period, to the edge on which ``vid_clk`` rises, and keep the hold check at that
same ``vid_clk`` edge. This gives the relation of the func constraints and of
the interface document (section Video output): the outputs change no earlier
than the rising edge of ``vid_clk`` and are stable 7.5 ns before the next one.

Each arc holds the latest arrival alone, as ``write_timing_model`` writes
every arc, so the views have no early values and no derates. In run 33 the
video outputs show 0.018 to 0.049 ns more slack through the model than on the
netlist with the same SPEF and no derates. The sign-off applies 5% derates and
its own extraction, and against run 33's sign-off the model shows 0.23 to
0.78 ns more setup slack and 0.28 to 0.58 ns more hold slack, output by output.
The bounds at the pads in `Video output`_ come from timing with the derates and
corner extraction of the sign-off, and the board must be designed to them
rather than to the model's slacks.

.. table:: Video outputs in the Liberty views at 10 pF, run 33 (ns)

   =======  ===========  ============  ============  ===============  ===============  ===============
   corner   ``vid_clk``  data rising   data falling  slack through    model minus      sign-off,
            rising                                   the model,       netlist,         setup / hold
                                                     setup / hold     setup / hold
   =======  ===========  ============  ============  ===============  ===============  ===============
   slow     7.542        9.334-10.159  8.924-9.836   6.043 / 1.332    +0.049 / +0.034  5.265 / 0.785
   typical  4.742        5.895-6.403   5.418-5.977   6.998 / 0.626    +0.035 / +0.025  6.573 / 0.262
   fast     3.318        4.107-4.440   3.666-4.042   7.538 / 0.298    +0.023 / +0.020  7.287 / 0.020
   =======  ===========  ============  ============  ===============  ===============  ===============

The delays count from the rising ``core_clk`` edge at its pin, and the data
columns give the range over the 20 outputs. The views tabulate the arcs at 2,
6, 14, 18, 24 and 30 pF, so the 10 pF figures are interpolated linearly
between 6 and 14 pF, as a timer does. The slack columns give the least slack
over the 20 outputs, the sign-off's in func mode, and the model minus netlist
column the largest difference. At fast, hold is 0.020 ns in the sign-off
against 0.298 ns through the model.

Hold through the views
~~~~~~~~~~~~~~~~~~~~~~

The views' arcs hold the latest arrival alone, timed with the typical
extraction at every corner. A hold check with them at fast therefore uses the
latest output delay and is optimistic (a weakness listed in the README). Give
the chip's instance the 5% late derate (``set_timing_derate -late -cell_delay
1.05``) and no early derate.

The views declare the slew thresholds of the pad library, 10 and 90%, because
every transition in them comes from the output pads' tables. The kit's core
cells use 20 and 80%, so a transition from the views must be converted before
it is compared with a core cell's.

The board driver of `Loads and drivers`_ is left out of the Liberty arcs,
which start at the chip's pins. OpenSTA adds a driving cell's own delay to the
arrival at its port, and with the driver in, every arc carried the board's
buffer (0.23 to 0.28 ns on the ``core_clk`` tree arcs at slow, run 19). Only the slew
that the ``sg13g2_buf_4`` makes at each input is kept. The hand-off SDC keeps
``set_driving_cell`` on every input and 10 pF on every output, so timing the
netlist with it includes the driver. With the Liberty views, your own board
model supplies it.

These points were not cross-checked:

- The arcs of ``irq``, ``spi_miso`` and ``img_ready`` and the setup and hold
  arcs of the inputs are ``write_timing_model``'s own. The check reads them
  back, but nothing compares them with the netlist.
- Only OpenSTA has read the Liberty, SDC and SPEF views, and the LEF has been
  read by the check alone. No other timer or place-and-route tool has been
  tried.
- One SPEF serves all three corners, and the Liberty views of slow and fast
  were written with it as well. The sign-off's timing takes 1.12 times the
  nominal capacitance at slow and 0.88 times at fast. To time slow or fast on
  the netlist as the sign-off does, scale the capacitance of
  ``banburyn.spef`` in the same way.
- The sign-off command has not been run on the views.


Open items
----------

Run 42 is release 1.2. Its sign-off gives SIGNOFF OPEN with one open item,
so the design is not signed off by the command's verdict. DRC with the kit's
main decks, fill and grid rules, LVS and the die area pass; the kit's extra
DRC rules were not run on this layout (they passed on run 33's). The items
below stand in the sign-off's list of open items, each with its figure from
run 42.

.. table::

   ==================  ================================================  ====================================
   item                figure                                            what it means for you
   ==================  ================================================  ====================================
   top routing layer   56 bond-pad nets counted on TopMetal2, held to    No change to the chip is expected.
                       be a fault of the check                           Every routed signal wire lies on
                                                                         Metal1 to Metal5 (own check
                                                                         signal-layers, 78,000 nets).
   LVS shorts          the kit's extraction rules join two Via1 to Via4  None in run 42, whose LVS passes
                       cuts of different nets at the minimum spacing of  (22 of 22 items). The own check
                       0.22 um into one contact, so the sign-off's LVS   lvs-shorts traces any reported
                       can report a short that is not drawn (seen in     short in the drawn layers of the
                       run 26)                                           final GDS and passes.
   ==================  ================================================  ====================================

In run 42, setup passes in every mode at every corner (least +0.200 ns in func
at slow), and so does hold (least +0.100 ns in func and capture at fast and
+0.101 ns in shift). Slew and capacitance pass,
and so do the sign-off's clock checks and the own check clock-targets, with a
core skew of 0.352 ns and a G3 skew in shift of 0.351 ns at slow, against
0.6 ns. IR drop passes in the sign-off and in the own check, which finds at
most 0.872% at 1.25 times the peak power, against 2%. The bench passes on the
final netlist, MBIST included, and the sign-off's power check passes on the
workload's activity.
