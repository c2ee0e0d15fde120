Banburyn-LVC interface
======================

Banburyn-LVC receives screened image lines on a 16-bit source-synchronous link,
keeps them in a line store and drives four laser beams with one 4-bit symbol per
beam in each cycle of the forwarded video clock. The beams are timed from the
polygon's beam-detect pulse. Four registration-mark sensors feed an estimator
that keeps the correction coefficients of each beam and facet up to date. You
control the part over an SPI slave port.

What can be seen at the pads and in the registers is given here. A core cycle is
one period of ``core_clk`` (8.33 ns). Line, facet and beam numbers start at 0.
Internal structure and the exact numerics of the beam engines and the estimator
are in the specification.


Pads
----

The chip has 78 pads: 56 signal pads, 6 VDD and 6 VSS for the core, and 5 IOVDD
and 5 IOVSS for the I/O ring. The south edge keeps the pad order of the part
that Banburyn-LVC replaces. Input pads are ``sg13g2_IOPadIn``. The video outputs
use the 30 mA output pad and the other outputs the 16 mA pad, both for a 10 pF
board load.

.. table:: Signal pads

   ====================  ===  =====  ============  ==============================================
   pad                   dir  edge   timing        function
   ====================  ===  =====  ============  ==============================================
   ``img_data[15:0]``    in   south  ``img_clk``   Image link data. In test modes ``img_data[c]``
                                                   is the scan-in of chain c, c = 0 to 7.
   ``img_clk``           in   south  20 ns         Image link clock from the source, asynchronous
                                                   to ``core_clk``.
   ``img_valid``         in   south  ``img_clk``   The source has a transfer on ``img_data``.
   ``img_ready``         out  south  ``img_clk``   The chip accepts a transfer at the next rising
                                                   edge of ``img_clk``.
   ``vid_clk``           out  south  16.66 ns      Forwarded video clock, ``core_clk`` / 2.
   ``vid_lv[3:0]``       out  south  ``vid_clk``   Line valid of beam b.
   ``vid_data[15:0]``    out  south  ``vid_clk``   Symbol of beam b on ``vid_data[4b+3:4b]``. In
                                                   test modes ``vid_data[c]`` is the scan-out of
                                                   chain c, c = 0 to 7.
   ``core_clk``          in   north  8.33 ns       Core clock, 120 MHz.
   ``test_clk``          in   north  40 ns         Scan clock, 25 MHz, used only while
                                                   ``test_mode`` is high.
   ``rst_n``             in   north  async         Chip reset, active low.
   ``test_mode``         in   north  static        Selects the test modes (shift and capture).
                                                   Low in operation.
   ``scan_en``           in   north  ``test_clk``  High in shift, low in capture. Ignored while
                                                   ``test_mode`` is low.
   ``spi_sclk``          in   west   async         SPI clock, mode 0, up to 10 MHz.
   ``spi_cs_n``          in   west   async         SPI chip select, active low.
   ``spi_mosi``          in   west   async         SPI data into the chip.
   ``spi_miso``          out  west   ``spi_sclk``  SPI data out of the chip. Always driven, low
                                                   outside a read.
   ``mark[3:0]``         in   west   async         Registration-mark sensor k. A rising edge is a
                                                   mark.
   ``bd``                in   east   async         Beam detect. A rising edge marks the start of
                                                   a facet's sweep.
   ``facet_index``       in   east   async         Polygon index, once per revolution. A rising
                                                   edge arms facet 0.
   ``irq``               out  west   ``core_clk``  Interrupt, active high.
   ====================  ===  =====  ============  ==============================================

The asynchronous inputs (``rst_n`` release, SPI, ``mark``, ``bd`` and
``facet_index``) pass a two-stage synchronizer on ``core_clk``. A level that
must be seen has to stay for at least 2 core cycles (16.7 ns), high and low.

The south edge holds, from west to east, this signal order. The supply pads
shown between them are placed as planned, and only the signal order is binding.

.. table:: South edge, west to east

   ========  =====================================================================
   order     pads
   ========  =====================================================================
   1 to 8    ``img_data[0]`` to ``img_data[7]``
   supply    IOVDD, IOVSS
   9 to 16   ``img_data[8]`` to ``img_data[15]``
   17 to 19  ``img_clk``, ``img_valid``, ``img_ready``
   20        ``vid_clk``
   supply    VDD, VSS
   21 to 30  ``vid_lv[0]``, ``vid_data[0..3]``, ``vid_lv[1]``, ``vid_data[4..7]``
   supply    IOVDD, IOVSS
   31 to 40  ``vid_lv[2]``, ``vid_data[8..11]``, ``vid_lv[3]``, ``vid_data[12..15]``
   ========  =====================================================================


.. table:: Supply pads by edge

   =====  ===  ===  =====  =====  ===========
   edge   VDD  VSS  IOVDD  IOVSS  signal pads
   =====  ===  ===  =====  =====  ===========
   south  1    1    2      2      40
   north  2    2    1      1      5
   west   1    1    1      1      9
   east   2    2    1      1      2
   total  6    6    5      5      56
   =====  ===  ===  =====  =====  ===========



Image link
----------

Protocol
~~~~~~~~

The source sends lines in order as a stream of 16-bit transfers. A transfer
takes place at every rising edge of ``img_clk`` at which ``img_valid`` is high
and ``img_ready`` is high, both as they stand at the pads just before that edge.
The source may lower ``img_valid`` for any number of cycles between transfers.
``img_ready`` never depends on ``img_valid`` in the same cycle, so the source
may wait for ``img_ready`` before it raises ``img_valid``.

A line carries 15,360 pixels of 2 bits in 1,920 transfers. The link carries no
line number, and the chip counts transfers. The first transfer after ``rst_n``
or a datapath reset is transfer 0 of line 0, and the first after a link reset is
transfer 0 of line ``WRITER_LINE``.

.. table:: Transfer to pixel mapping

   ==========================  ============================================================
   item                        mapping
   ==========================  ============================================================
   transfer t of a line        pixels 8t to 8t+7, t = 0 to 1,919
   pixel 8t+k in the transfer  ``img_data[2k+1:2k]``, k = 0 to 7 (pixel 8t in the LSBs)
   store word w of a line      transfers 4w to 4w+3, with transfer 4w in bits [15:0], w = 0
                               to 479
   pixel value                 0 is blank (laser off), 1 to 3 are the screened levels
   ==========================  ============================================================


Link timing
~~~~~~~~~~~

All times are at the pads and refer to the rising edge of ``img_clk``.

.. table::

   ===========================  ===========================================================
   signal                       requirement
   ===========================  ===========================================================
   ``img_clk``                  20 ns period (50 MHz), high and low at least 8 ns each
   ``img_data``, ``img_valid``  change only within 9 ns after a rising edge, then stable
                                until the next rising edge (11 ns of setup, 0 ns of hold)
   ``img_ready``                changes no earlier than a rising edge and is stable from 11
                                ns after it, that is 9 ns before the next rising edge. A
                                reset of the link path (``rst_n``, link reset or datapath
                                reset) lowers it at once, at any point in the cycle.
   ===========================  ===========================================================


Ready rules
~~~~~~~~~~~

``img_ready`` is registered on ``img_clk`` and is high only when all of these
hold:

- ``CONTROL.link_enable`` is 1, as seen through a synchronizer,
- the link path and the core datapath are out of reset, as seen through
  synchronizers,
- the link FIFO has room.

After any reset of the link path ``img_ready`` is low, and it rises only after
you set ``CONTROL.link_enable``, because each such reset clears that bit (see
`Resets`_). ``img_ready`` falls when the FIFO has 2 free words left, which
covers the transfers still in flight, so a transfer is never lost while
``img_ready`` is high. It also falls while the line writer waits for a bank,
because the FIFO then fills. It falls after at most 26 transfers of the line
that the writer waits to start. A source at full rate delivers a line in 38.4 us,
and the chip needs 4 lines in each line time of 256 us.

``STATUS.link_ready`` shows ``img_ready`` through a synchronizer. It can fall
for short times while the FIFO is full.


Video output
------------

Each beam b has a line valid ``vid_lv[b]`` and a 4-bit symbol on
``vid_data[4b+3:4b]``. The symbol holds the pixel in bits [4b+3:4b+2] and the
phase-step code for the laser driver's interpolator in bits [4b+1:4b].

When a beam prints a line, ``vid_lv[b]`` is high for exactly 15,360 consecutive
``vid_clk`` cycles and the symbols of pixels 0 to 15,359 follow in order, one
per cycle. While ``vid_lv[b]`` is low the beam's four data bits are 0. A line
always has the full length, also when its pixels are blank. How the pixel and
the phase code are computed is given in the specification, section Beam engine
numerics.

``vid_clk`` is an edge-aligned forwarded clock. The chip launches ``vid_lv`` and
``vid_data`` on the rising edge of ``vid_clk``, and the receiver samples them at
the next rising edge.

.. table:: Video timing at the pads

   ========================  ==============================================================
   signal                    property
   ========================  ==============================================================
   ``vid_clk``               16.66 ns period, high for one core cycle and low for one. Starts
                             within 4 core cycles after ``rst_n`` rises, and keeps running
                             through link and datapath resets. Low from 15 ns after ``rst_n``
                             falls until ``rst_n`` rises (see `Reset at the video pads`_).
   ``vid_lv``, ``vid_data``  change no earlier than the rising edge of ``vid_clk`` and are
                             stable at least 7.5 ns before the next rising edge. 0 from 15 ns
                             after ``rst_n`` falls until ``rst_n`` rises.
   ========================  ==============================================================


``vid_clk`` is not cut short or stretched by any reset other than ``rst_n``.


Beam detect and facets
----------------------

Accepted beam detect
~~~~~~~~~~~~~~~~~~~~

A rising edge of ``bd`` is accepted when it comes at least

  T\ :sub:`bd` = 30,720 + max(``BEAM_OFFSET``) + 256 = 30,976 + max(``BEAM_OFFSET``)

core cycles after the previous accepted edge. The 30,720 cycles are one line,
and the 256 cycles are the window in which each beam engine loads its next
coefficient set and prefetches. Because ``bd`` passes a synchronizer, an edge
within one core cycle of that limit may fall on either side of it. The first
edge after a reset is always accepted.

An earlier edge is ignored and sets ``FLAGS.early_bd``. It does not advance the
facet or the base line and does not restart the mark time. A bouncing ``bd``
therefore prints correctly and sets the flag.

An accepted edge advances the facet number and restarts the mark timer, whether
or not the chip is printing. Beam b starts its line ``BEAM_OFFSET[b]`` core
cycles later than it would with an offset of 0.

With ``BEAM_OFFSET[b]`` = 0, the first symbol of the line appears at the pads at
most 12 core cycles after the ``bd`` edge reaches its pad. The count is taken
from the ``bd`` edge to the first rising edge of ``vid_clk`` at which
``vid_lv[b]`` is high at the pads, in core cycles, rounded up.

Facet numbers
~~~~~~~~~~~~~

The facet number runs from 0 to 7. After a datapath reset it is 0, and each
accepted ``bd`` loads the next facet number. That number is 0 if an index is
armed and otherwise the current number plus 1, modulo 8. A rising edge of
``facet_index`` arms the index. The armed index is settled at the facet cutoff,
30,720 core cycles after each accepted ``bd``, and applies to the next accepted
``bd``.

The cutoff comes at or before the prepare point, at which the engines load the
set of the next line. A facet number does not change after an engine has loaded
it. At the pads the rule reads as follows, where d is the time from an accepted
``bd`` edge to the ``facet_index`` edge that follows it:

.. table::

   ===================================  ====================================
   d                                    facet 0 is
   ===================================  ====================================
   up to 30,720 core cycles (255.9 us)  the line of the next accepted ``bd``
   30,722 core cycles or more           the line after it
   between the two                      either of those lines
   ===================================  ====================================


Because the synchronizers of ``bd`` and ``facet_index`` have the same length,
the uncertain band is 2 core cycles wide. Mount the index sensor so that its
edge keeps at least 4 core cycles away from the cutoff, and the numbering is the
same in every revolution. An index edge before the first accepted ``bd`` after
reset applies to the second one. Two index edges before one cutoff act as one.


Printing
--------

Start
~~~~~

``COMMAND.print_start`` is taken only while ``STATUS.printing`` is 0, and sets
``STATUS.printing`` at once. The base line is held at its current value, which
is line 0 after a datapath reset. The first line is prepared at the first facet
cutoff at which all of these hold:

- each line from base to base + 3 + RANGE that lies inside the image is complete
  in the store (RANGE is 2 with 12 banks),
- ``STATUS.coeff_ready`` is 1,
- no engine is printing.

Printing begins at the next accepted ``bd``. The polygon must be running,
because the cutoff follows an accepted ``bd``.

Lines and base line
~~~~~~~~~~~~~~~~~~~

With base line B, beam b prints around its nominal line B + b, and the sub-scan
correction moves it by at most RANGE lines either way. The four beams together
print 4 lines per facet, and the base line advances by 4 at each accepted ``bd``
of a print after the first one. ``BASE_LINE`` shows it. The line writer may
start line n only when n <= base + LINE_BANKS - RANGE - 1 (base + 9 with 12
banks). The source can therefore run at most 4 lines ahead of the last line that
a beam may still read. A line is complete in the store within 10 core cycles
after its last transfer.

Lines outside 0 to ``IMAGE_LINES`` - 1 print as blank (pixel 0) and do not set
the underrun flag. A line inside the image that is not complete in the store
when a beam needs it reads as blank for that beam and sets
``FLAGS.underrun[b]``.

The flag is set when the engine prepares the line and fetches its first words,
about 250 core cycles before the ``bd`` edge that starts it.
``FLAGS.range[b]`` can likewise be set from the prepare on. A ``FLAGS`` read
just after a line has been printed can therefore already show the underrun of
the next line.

End of image
~~~~~~~~~~~~

When the line with base B is done and B + 4 >= ``IMAGE_LINES`` + RANGE, no
further line is prepared. At the next accepted ``bd`` the base line takes the
value B + 4 and stays there, no line starts, ``STATUS.printing`` falls and
``STATUS.image_done`` is set. ``STATUS.image_done`` stays set until the next
``print_start`` or datapath reset. A new image starts with a datapath reset.

Stop
~~~~

``COMMAND.print_stop`` clears ``STATUS.printing`` at once. No line starts after
it. A beam that has already started its line completes it, and a beam that is
still waiting for its offset does not start. The base line keeps its value. A
later ``print_start`` prints again from the current ``BASE_LINE``, and the facet
at that base line is printed in full a second time.


Mark sensors
------------

A rising edge of ``mark[k]`` makes an event with the sensor number k, the
current facet number and the mark time. The mark time is the number of core
cycles from the last accepted ``bd`` to the mark, saturating at 65,535. The
``bd`` and ``mark`` synchronizers have the same length. If you drive both edges
just after rising edges of ``core_clk``, the mark time equals the number of core
cycles between the two edges, with no offset. A mark in the same core cycle as
an accepted ``bd`` belongs to the new facet, with mark time 0.

Events wait in a queue of 8. An event that finds the queue full is dropped and
sets ``FLAGS.mark_overflow``. Edges on several sensors in the same core cycle
are queued in sensor order.

Sensor k measures beam k. An event of sensor k in facet f stores its measurement
for set s = 8k + f. Each group of ``MARKS_PER_REV`` marks (all sensors together,
dropped ones included, so that the count stays aligned with the belt) ends a
belt revolution, and the estimator then updates all 32 sets. ``MARKS_PER_REV`` =
0 never ends a revolution. While it is 0 the count stays at 0. After a write the
count goes on, and if it has already reached the new value, the next mark ends
the revolution and the count starts again at 0. While ``CONTROL.est_enable`` is 0 the measurements
are still stored but no update runs. The first update after you set
``est_enable`` uses the latest measurement of each set, which may be older, so
clear them with a datapath reset if that matters. The last of the 32 sets is
written at most 30,000 core cycles after the ``mark`` edge that ends the
revolution, and each engine uses the new sets from its next line on. The update
is defined in the specification, section Estimator numerics.


SPI port
--------

Frame
~~~~~

The port is an SPI slave in mode 0 (clock idle low, data sampled on the rising
edge of ``spi_sclk``). A frame is 40 bits, most significant bit first:

.. table::

   =======  ===========================
   bits     content
   =======  ===========================
   1        1 for a write, 0 for a read
   2 to 8   register address, 7 bits
   9 to 40  data, bit 31 first
   =======  ===========================


``spi_mosi`` is sampled on the rising edges of ``spi_sclk`` and ``spi_miso``
changes after its falling edges. In a read, ``spi_miso`` carries the register
value in bits 9 to 40. Bit 31 is valid after the 8th falling edge of
``spi_sclk``. The value is taken once, between the 8th rising and the 8th
falling edge, and a register that changes during the frame is read whole.
Outside the data bits of a read, ``spi_miso`` is low.

A write takes effect within 5 core cycles after the 40th rising edge of
``spi_sclk``. Further bits before ``spi_cs_n`` rises are ignored. A frame that
ends before the 40th rising edge does nothing. A read has no side effect.

SPI timing
~~~~~~~~~~

Because the port is sampled by ``core_clk``, its limits are in absolute time.

.. table::

   ===========================================================  ===========================
   parameter                                                    value
   ===========================================================  ===========================
   ``spi_sclk`` period                                          at least 100 ns
   ``spi_sclk`` high, low                                       at least 50 ns each
   ``spi_cs_n`` falling to first ``spi_sclk`` rising            at least 50 ns
   last ``spi_sclk`` falling to ``spi_cs_n`` rising             at least 50 ns
   ``spi_cs_n`` high between frames                             at least 100 ns
   ``spi_mosi`` stable around each rising edge of ``spi_sclk``  from 20 ns before to 20 ns
                                                                after
   ``spi_miso`` valid after a falling edge of ``spi_sclk``      within 40 ns
   ===========================================================  ===========================


After reset
~~~~~~~~~~~

The port accepts a frame only after it has seen ``spi_cs_n`` high since
``rst_n`` rose. A frame whose ``spi_cs_n`` falls at least 100 ns after ``rst_n``
rises is accepted. A frame that is running when ``rst_n`` rises is ignored in
full, so its tail is never decoded as a command. A frame that starts in between
is either accepted or ignored in full. The datapath and link resets do not
affect the port.


Registers
---------

Each register is 32 bits. Bits not listed read 0, and writes to them are
ignored. Writes to read-only registers and to unused addresses (0x2D to 0x7F)
are ignored, and reads of unused addresses return 0. All registers are reset by
``rst_n`` alone, and no other reset changes them except where the tables say so.

.. table:: Register map

   =============  =================  ======  ============  ================================
   address        name               access  reset         content
   =============  =================  ======  ============  ================================
   0x00           ``ID``             RO      0x4C564331    chip identifier
   0x01           ``CONTROL``        RW      0             control levels, see below
   0x02           ``COMMAND``        WO      0             self-clearing commands, see
                                                           below, reads 0
   0x03           ``STATUS``         RO      0             state, see below
   0x04           ``FLAGS``          R/W1C   0             sticky flags, see below
   0x05           ``IMAGE_LINES``    RW      0             [15:0] number of lines in the
                                                           image
   0x06           ``WRITER_LINE``    RO      0             [15:0] line that the writer is
                                                           filling, or will fill next
   0x07           ``BASE_LINE``      RO      0             [15:0] current base line
   0x08 to 0x0B   ``BEAM_OFFSET0``   RW      0             [15:0] start of beam b in core
                  to                                       cycles after ``bd``
                  ``BEAM_OFFSET3``
   0x0C           ``MARKS_PER_REV``  RW      32            [7:0] marks per belt revolution
   0x0D           ``LAMBDA``         RW      0x0000FAE1    forgetting factor, Q16.16
                                                           (0.98), must be positive
   0x0E           ``INV_LAMBDA``     RW      0x000104E0    1 / ``LAMBDA``, Q16.16
   0x0F           ``COV_INIT``       RW      0x00010000    initial covariance diagonal,
                                                           Q16.16 (1.0)
   0x10 to 0x13   ``NOMINAL_R``,     RW      0, 0, 0,      initial coefficients of every
                  ``_S``, ``_B``,            0x40000000    set
                  ``_P``
   0x14 + 4k + i  ``PHI[k][i]``      RW      0             regression vector of sensor k,
                                                           element i, Q16.16, k and i = 0
                                                           to 3
   0x24 to 0x27   ``T_NOM0`` to      RW      0             [15:0] nominal mark time of
                  ``T_NOM3``                               sensor k in core cycles
   0x28           ``COEF_ADDR``      RW      0             [8:0] word address in the
                                                           estimator store
   0x29           ``COEF_DATA``      RO      0             word fetched by
                                                           ``COMMAND.coef_read``
   0x2A           ``MBIST_FAIL``     RO      0             [11:0] bank 0 to 11 failed, [12]
                                                           estimator store failed, [13]
                                                           bank 12 failed (13-bank build
                                                           only)
   0x2B           ``CAL_CODE``       RO      8             [3:0] shift stagger trim code
   0x2C           ``IRQ_MASK``       RW      0             [11:0] ``FLAGS`` bits that raise
                                                           ``irq``
   =============  =================  ======  ============  ================================


.. table:: CONTROL (0x01)

   ===  ===============  ==================================================================
   bit  field            function
   ===  ===============  ==================================================================
   0    ``link_reset``   1 holds the link path in reset (see `Resets`_)
   1    ``link_enable``  1 lets ``img_ready`` rise. Cleared by hardware in each cycle in
                         which ``link_reset`` or ``dp_hold`` is 1 or a datapath reset runs
   2    ``est_enable``   1 lets the estimator use mark events and run updates
   3    ``irq_enable``   1 lets ``irq`` follow the masked flags
   4    ``dp_hold``      1 holds the core datapath and the link path in reset
   ===  ===============  ==================================================================


.. table:: COMMAND (0x02), each bit a single pulse when written as 1

   ===  ===============  ==================================================================
   bit  field            function
   ===  ===============  ==================================================================
   0    ``dp_reset``     datapath reset of 32 core cycles. ``print_start``, ``print_stop``
                         and ``coef_read`` in the same write have no effect
   1    ``print_start``  start printing (see `Printing`_). Ignored while printing
   2    ``print_stop``   stop printing. Wins over ``print_start`` in the same write
   3    ``mbist_start``  start the memory test (see `Memory test`_)
   4    ``calibrate``    run the shift stagger calibration again. Ignored while it runs
   5    ``coef_read``    fetch the estimator store word at ``COEF_ADDR`` into ``COEF_DATA``
   ===  ===============  ==================================================================


.. table:: STATUS (0x03)

   ===  ===============  ==================================================================
   bit  field            meaning
   ===  ===============  ==================================================================
   0    ``printing``     from an accepted ``print_start`` to the end of the image or a stop
   1    ``coeff_ready``  the estimator has written all 32 sets since the datapath left
                         reset
   2    ``mbist_busy``   the memory test runs
   3    ``mbist_done``   the last memory test has ended
   4    ``mbist_pass``   the last memory test ended with no failure and was not aborted
   5    ``cal_done``     the shift stagger calibration has ended and ``CAL_CODE`` is valid
   6    ``link_ready``   ``img_ready``, seen through a synchronizer
   7    ``image_done``   the image has ended. Cleared by ``print_start`` and by a datapath
                         reset (``dp_reset`` or ``dp_hold``)
   ===  ===============  ==================================================================


.. table:: FLAGS (0x04), write 1 to clear

   ===  =================  ================================================================
   bit  field              set when
   ===  =================  ================================================================
   3:0  ``underrun[b]``    beam b needed an image line that was not complete in the store
   7:4  ``range[b]``       beam b's sub-scan position was clamped to the read window
   8    ``early_bd``       a ``bd`` edge came before T\ :sub:`bd` and was ignored
   9    ``mark_overflow``  a mark event found the queue full and was dropped
   10   ``est_reinit``     a set was reinitialized because a covariance diagonal went
                           non-positive
   11   ``mbist_refused``  ``mbist_start`` came while the test was not allowed
   ===  =================  ================================================================


``irq`` is high while ``CONTROL.irq_enable`` is 1 and any ``FLAGS`` bit whose
``IRQ_MASK`` bit is 1 is set. It follows within 3 core cycles.

The flags keep their value through link and datapath resets. Writing
``IMAGE_LINES``, ``BEAM_OFFSET``, ``MARKS_PER_REV``, ``PHI``, ``T_NOM``,
``LAMBDA`` and ``INV_LAMBDA`` takes effect at once. Change ``IMAGE_LINES`` and
``BEAM_OFFSET`` only while ``STATUS.printing`` is 0, and the estimator registers
only while ``CONTROL.est_enable`` is 0, because the point at which a running
line or update takes the new value is not specified. ``NOMINAL`` and
``COV_INIT`` are used when the sets are initialized and when a set is
reinitialized.

Reading the estimator store
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write the word address to ``COEF_ADDR``, then write ``COMMAND.coef_read``.
``COEF_DATA`` holds the word within 100 core cycles, which is less than one SPI
frame, so a read frame that follows gives the new value. While the sets are
being initialized (``STATUS.coeff_ready`` = 0) the fetch can wait up to 600 core
cycles. Do not write ``COEF_ADDR`` again before that. A ``coef_read`` while the
datapath is in reset is ignored and ``COEF_DATA`` keeps its value.

.. table:: Estimator store, set s = 8 x beam + facet

   ===================  ===========================================================
   word address         content
   ===================  ===========================================================
   16s + 0 to 16s + 3   coefficients R, S, B, P
   16s + 4 to 16s + 13  covariance P00, P01, P02, P03, P11, P12, P13, P22, P23, P33
   16s + 14             latest measurement y of this revolution, Q16.16
   16s + 15             bit 0 = the measurement is valid
   ===================  ===========================================================



Resets
------

There are three resets. ``rst_n`` resets the whole chip. The link reset
(``CONTROL.link_reset``) resets the image link alone. The datapath reset
(``COMMAND.dp_reset`` as a pulse, ``CONTROL.dp_hold`` as a level) resets
everything that prints and estimates, and leaves the SPI port, the registers,
the video clock and the stagger code alone. Each reset asserts at once and is
released through a synchronizer in each clock domain. Resets may overlap, and
the link path stays in reset until the last of them ends.

.. table:: What each reset clears

   ========================================  ==============  ==============  ==============
   item                                      ``rst_n``       link reset      datapath reset
   ========================================  ==============  ==============  ==============
   link receiver, FIFO (both pointers)       cleared         cleared         cleared
   ``CONTROL.link_enable``                   cleared         cleared         cleared
   line writer position                      line 0, word 0  word 0 of its   line 0, word 0
                                                             current line
   ``WRITER_LINE``                           0               kept            0
   line-complete flags                       cleared         kept, current   cleared
                                                             line
                                                             incomplete
   ``BASE_LINE``, facet, printing state      cleared         kept            cleared
   beam engines, ``vid_lv``, ``vid_data``    cleared         kept            cleared
   mark queue and mark time                  cleared         kept            cleared
   estimator sets                            initialized     kept            initialized
                                             after release                   after release
   ``STATUS.image_done``                     cleared         kept            cleared
   other registers, ``FLAGS``                reset values    kept            kept
   MBIST result, ``CAL_CODE``, ``cal_done``  reset values    kept            kept
   SPI port, ``vid_clk``                     reset           kept            kept
   ========================================  ==============  ==============  ==============


Minimum length
~~~~~~~~~~~~~~

Each reset must last at least 8 ``img_clk`` periods (160 ns, 20 core cycles),
which covers the synchronizers and the FIFO pointers on both sides. Hold
``rst_n`` low for 160 ns at least, with ``core_clk`` and ``img_clk`` running
when it rises. The datapath reset pulse lasts 32 core cycles (267 ns).
``CONTROL.link_reset`` and ``CONTROL.dp_hold`` are set and cleared by separate
frames, so they always last longer than one frame (4 us at 10 MHz).

No port accepts a transfer while the logic behind it is in reset. ``img_ready``
is low during each reset of the link path or datapath and until
``CONTROL.link_enable`` is set again. The SPI port rules after ``rst_n`` are in
`After reset`_. A ``bd`` or ``facet_index`` input that is high when the datapath
leaves reset is taken as a rising edge. A ``mark`` input that is high then gives
no event.

Reset at the video pads
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the ``vid_clk`` flop and the video output registers
asynchronously, but the edge has to pass the input pad, the reset tree and the
output pads first. The outputs therefore follow the falling edge of ``rst_n``
with a delay:

  ``vid_clk``, ``vid_lv`` and ``vid_data`` are low from 15 ns after ``rst_n``
  falls at its pad until ``rst_n`` rises.

Within those 15 ns a ``vid_clk`` pulse can be cut short, and a rising edge of
``core_clk`` that comes before the reset has reached the ``vid_clk`` flop still
starts one more pulse, shorter than a core cycle. Because 15 ns is less than one
``vid_clk`` period, at most one such rising edge appears. The receiver must
ignore ``vid_clk`` and the video outputs while ``rst_n`` is low.

The bound follows from the longest path from the ``rst_n`` pad to the
``vid_clk`` pad in the final layout of run 12, timed with its extraction, 10 pF
on the output pad and a 0.5 ns edge at ``rst_n``:

.. table:: ``rst_n`` falling to ``vid_clk`` low, run 12

   ===============================================================  ======  ========  ======
   stage                                                            slow    typical   fast
   ===============================================================  ======  ========  ======
   ``rst_n`` input pad                                              1.07    0.80      0.63
   reset synchronizer, delay cell, five buffers, ``vid_clk`` flop   6.93    4.30      2.90
   ``vid_clk`` output pad into 10 pF                                3.93    2.21      1.47
   total (ns)                                                       11.93   7.31      5.00
   ===============================================================  ======  ========  ======

The middle row runs through the second flop of the system reset synchronizer
(reset to output) and its bypass multiplexer, one hold delay cell and five
buffers of the reset tree, and the ``vid_clk`` flop from reset to output.
With 5% on-chip variation the slow path takes 12.5 ns. The remaining 2.5 ns
cover about two more delay cells on the reset tree (1.29 ns each at slow). The
video data outputs clear through the datapath reset synchronizer and the delay
cells in front of their pads in 11.49 ns at slow, within the same bound.

Datapath reset at the video pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A datapath reset (``COMMAND.dp_reset`` or ``CONTROL.dp_hold``) clears
``vid_lv`` and ``vid_data`` synchronously. The outputs go low at the first
rising ``vid_clk`` edge after the ``core_clk`` edge of the register write, and
stay low until a line starts. They change only just after rising ``vid_clk``
edges, so every sample is valid. ``vid_clk`` keeps running.

Link reset
~~~~~~~~~~

Use a link reset when the link or the source has failed. The printing goes on.
Set ``CONTROL.link_reset``, clear it again, read ``WRITER_LINE``, restart the
source at transfer 0 of line ``WRITER_LINE``, and then set
``CONTROL.link_enable``. Transfers of that line that were sent before are
discarded. Lines before ``WRITER_LINE`` stay in the store. If a beam needs line
``WRITER_LINE`` before it is complete again, the beam prints it blank and sets
its underrun flag.

Datapath reset
~~~~~~~~~~~~~~

Use a datapath reset to start a new image or to recover from any fault. Write
``COMMAND.dp_reset``. The base line, the writer's line number and all complete
flags are cleared together, and the estimator initializes all 32 sets after the
reset ends. ``STATUS.coeff_ready`` rises within 1,024 core cycles after that.
Restart the source at line 0, set ``CONTROL.link_enable``, and write
``COMMAND.print_start``. ``CONTROL.dp_hold`` acts in the same way for as long as
it is 1, and the datapath leaves reset when it is cleared.


Shared resources
----------------

.. table:: Requests that can meet

   ============================  ==========================================================
   resource                      requests and outcome
   ============================  ==========================================================
   line bank                     Two or more engines in one cycle are served round robin
                                 per bank. The engine granted last on that bank has the
                                 lowest priority next time. After reset the order is
                                 engine 1, 2, 3, 0. The order changes only timing, never
                                 data.
   line bank                     The writer and an engine cannot meet, because the writer
                                 only fills lines outside every beam's read window and a
                                 beam only reads complete lines. If they did, the write
                                 would win and the read would not be granted in that
                                 cycle.
   estimator store               Each engine load of 4 words is uninterrupted, and the
                                 order among engines is free.
   estimator store               Each estimator burst (16 reads or 16 writes of one set,
                                 or a measurement write) is uninterrupted. When an engine
                                 load and a burst both wait, the engine load goes first.
                                 A line never starts with a mix of old and new words of
                                 one set.
   estimator store               A ``coef_read`` is served between transactions, after
                                 waiting engine loads and estimator transactions.
   all SRAMs                     MBIST runs only while the datapath is in reset, so it
                                 meets no other user.
   ``FLAGS`` bit                 A write of 1 and a new event in the same cycle leave the
                                 flag at 1.
   ``CONTROL.link_enable``       The hardware clear wins over a write of 1 while
                                 ``link_reset`` or ``dp_hold`` remains 1. A write that
                                 clears both and sets ``link_enable`` leaves it at 1.
   ``COMMAND``                   ``dp_reset`` cancels ``print_start``, ``print_stop`` and
                                 ``coef_read`` in the same write, and ``print_stop``
                                 cancels ``print_start``. The other bits act on their own.
   ``COMMAND.dp_reset``          A new pulse during a datapath reset starts the 32 cycles
                                 again.
   ``STATUS``, ``FLAGS``         A read frame takes the value once and reads it whole.
   mark queue                    An event that finds the queue full is dropped and sets
                                 ``FLAGS.mark_overflow``.
   ``bd``                        An edge less than T\ :sub:`bd` after the last accepted
                                 one is ignored and sets ``FLAGS.early_bd``.
   ``facet_index``               An edge near the cutoff follows `Facet numbers`_.
   ============================  ==========================================================


Memory test
-----------

The memory test (MBIST) runs a March C- test with a solid and a checkerboard
background on all 13 SRAMs at once, through their BIST ports. It takes about
10,250 core cycles (85 us).

1. Set ``CONTROL.dp_hold``. The datapath and the link go to reset and
   ``img_ready`` falls.
2. Wait until ``STATUS.link_ready`` is 0. One SPI frame is always long enough.
3. Write ``COMMAND.mbist_start``. ``STATUS.mbist_busy`` rises, and
   ``mbist_done`` and ``mbist_pass`` fall.
4. Poll ``STATUS`` until ``mbist_busy`` is 0 and ``mbist_done`` is 1.
5. Read ``mbist_pass`` and ``MBIST_FAIL``.
6. Clear ``CONTROL.dp_hold``. All line-complete flags are clear and the
   estimator initializes all 32 sets. The SRAM patterns are therefore not
   printed or used as coefficients.

If ``mbist_start`` comes while ``dp_hold`` is 0 or ``link_ready`` is 1, the test
does not start, ``FLAGS.mbist_refused`` is set and the ``STATUS`` bits keep
their values. A ``mbist_start`` while the test runs is ignored. If ``dp_hold``
is cleared or ``link_ready`` rises during the test, the test is aborted and ends
with ``mbist_done`` = 1 and ``mbist_pass`` = 0. ``rst_n`` aborts it too and
clears the result. After an abort by ``dp_hold`` the datapath stays in reset
until the test has left the memories, a few core cycles later, and the
estimator then initializes all 32 sets as in step 6.


Test mode
---------

Calibration
~~~~~~~~~~~

In shift mode the four flop groups G0 to G3 are clocked by ``test_clk`` delayed
by 0, 1, 2 and 3 stagger segments of about 2.5 ns each. A 4-bit trim code sets
the segment length. The chip calibrates the code against the ``core_clk``
period, so ``core_clk`` must run at 8.33 ns during calibration.

Calibration runs after each release of ``rst_n`` with ``test_mode`` low, and
again when you write ``COMMAND.calibrate``. It ends within 400 core cycles, then
``STATUS.cal_done`` rises and ``CAL_CODE`` shows the code. The code registers
are not scanned, and ``rst_n`` does not reset them while ``test_mode`` is high,
so the code holds through any number of scan patterns.

Scan
~~~~

There are 8 scan chains of equal length within one flop. Chain c takes its
scan-in on ``img_data[c]`` and gives its scan-out on ``vid_data[c]``. Each chain
passes the groups in the order G3, G2, G1, G0. The chain length is given in the
scan report of the synthesized netlist.

``test_clk`` has a 40 ns period and is high for the first 20 ns of each period.
In shift (``scan_en`` = 1) group k takes its rising edge about 2.5k ns after the
rising edge of ``test_clk``. In capture (``scan_en`` = 0) all groups take
``test_clk`` undelayed.

scan_en window
~~~~~~~~~~~~~~

``scan_en`` selects between the delayed and the undelayed clock of each group,
so it may change only while every group clock is low. G3 falls last, at 20 ns +
3 segments after the rising edge of ``test_clk``. With the longest allowed
segment of 3.0 ns (2.5 ns + 0.5 ns) that is 29 ns. The window ends at the next
rising edge less 2 ns of setup for ``scan_en`` at the group multiplexers and at
all scan flops.

  ``scan_en`` may change only from 29.0 ns to 38.0 ns after a rising edge of
  ``test_clk`` at its pad.

A change outside the window can give groups G1 to G3 an extra clock edge and
corrupt the first shift of a pattern.

Test procedure
~~~~~~~~~~~~~~

1. With ``test_mode`` and ``scan_en`` low, run ``core_clk`` at 8.33 ns and pulse
   ``rst_n``.
2. Poll ``STATUS.cal_done`` over SPI until it is 1 (or wait 400 core cycles).
   ``CAL_CODE`` may be read for the record.
3. Stop ``core_clk`` low and hold ``test_clk`` low, then raise ``test_mode``.
   ``test_mode`` stays high to the end of the test.
4. For each pattern, shift with ``scan_en`` = 1 for as many ``test_clk`` cycles
   as the chain length, then set ``scan_en`` = 0 for the capture cycles and back
   to 1, each change inside the window.
5. Apply ``scan_en`` at 30 ns into each ``test_clk`` period, inside its
   window. Apply scan-in data 30 ns after the G3 clock edge at its group
   multiplexer, which follows the ``test_clk`` edge at its pad by the three
   stagger segments, and strobe scan-out 30 ns after the G0 edge there. The
   shift SDC gives both against those clocks (``test_g3``, ``test_g0``).
6. To leave test mode, stop ``test_clk`` low, lower ``test_mode``, restart
   ``core_clk`` and pulse ``rst_n``.

``rst_n`` may be pulsed while ``test_mode`` is high. It then resets all flops
directly, bypassing the synchronizers, and keeps the trim code. ``cal_done``
reads 0 after such a reset although the code is kept. The SRAMs are
disabled in the test modes.
