Banburyn-LVC specification
==========================

Banburyn-LVC is the video controller of one color station of a color press. It
takes screened image lines over a 16-bit source-synchronous link, keeps them in
a line store of SRAM banks and drives four laser beams, one pixel every two core
cycles per beam. Each beam follows its own sub-scan correction (registration,
skew and bow) and in-scan magnification (pitch), and a recursive least-squares
estimator keeps those corrections up to date from four registration-mark
sensors. The chip is built flat on IHP SG13G2 with one pad ring, one core, 13
SRAM macros and about 31,000 standard cells, and the core runs at 120 MHz.

The pins, registers, resets and procedures that you see from outside are in the
interface document.


Design
------

Names
~~~~~

.. table::

   ================================  ===========================================
   item                              name
   ================================  ===========================================
   chip top and sign-off level       ``banburyn``
   core, instantiated beside pads    ``banburyn_core``
   sizing parameter                  ``LINE_BANKS``, 12, legal 10 to 13
   read window half-width            RANGE = (``LINE_BANKS`` - 8) / 2, integer
   modes                             ``func``, ``shift``, ``capture``
   ================================  ===========================================

With 12 banks RANGE is 2 and the sub-scan correction reaches plus or minus 2
lines. With 10 or 11 banks it is 1.

Block diagram
~~~~~~~~~~~~~

Image data enter at the pad registers of ``link_rx``, which run on ``img_clk``
and pack four 16-bit transfers into one 64-bit word. The words cross into the
core clock through ``link_fifo``. The ``line_writer`` takes them out of the FIFO
and writes line n into bank n mod ``LINE_BANKS``, word 0 to 479. Each bank
(``line_bank``) is one 512x64 SRAM with its input multiplexer and a 64-bit
output register beside the DOUT pins.

The ``bank_xbar`` connects any bank to any of the four ``beam_engine``
instances. Each engine computes, for every output pixel, which two adjacent
lines and which source pixel it needs, reads them through the crossbar into its
prefetch buffers, interpolates between the two lines, and produces a 4-bit
symbol of pixel and phase-step code. ``video_out`` registers the symbols on the
divided clock beside the pads, and ``clock_ctrl`` forwards the matching
``vid_clk``.

``scan_sequencer`` takes the synchronized beam-detect and facet-index inputs,
counts facets, advances the base line and starts each beam after its offset.
``mark_timer`` timestamps the mark sensor edges against beam detect and queues
them. ``rls_estimator`` turns the mark times into coefficient updates for 32
sets (4 beams by 8 facets) held in a 512x32 SRAM, the estimator store, from
which each engine loads its set before each line. ``spi_slave`` and
``ctrl_regs`` give register access. ``mbist`` tests all 13 SRAMs through their
BIST ports. ``clock_ctrl`` holds the clock multiplexers, the divider, the shift
stagger with its calibration and the reset synchronizers.

Units
~~~~~

.. table::

   ==================  ==================  =====  ==============================================
   unit                module              group  job
   ==================  ==================  =====  ==============================================
   link receiver       ``link_rx``         G3     pad registers on ``img_clk``, valid/ready,
                                                  packing of 4 transfers
   link FIFO           ``link_fifo``       G3     64 bits by 8, Gray pointers, show-ahead read
   line writer         ``line_writer``     G3     bank and word addressing, window limit,
                                                  line-complete flags with line tags
   line store          ``line_bank``       G3     one per bank, SRAM wrapper, input multiplexer,
                                                  output register
   crossbar            ``bank_xbar``       G3     12 to 4, 64 bits, per-bank round robin
   beam engines 0, 1   ``beam_engine``     G2     sub-scan and in-scan differencing, pixel
                                                  select, interpolation, phase code
   beam engines 2, 3   ``beam_engine``     G1     as above
   scan timing         ``scan_sequencer``  G1     bd acceptance, facet count, base line, line
                                                  starts, print start and end
   video output        ``video_out``       G0     output registers on ``vid_div``
   mark timing         ``mark_timer``      G1     mark edges, time since bd, queue of 8
   estimator           ``rls_estimator``   G0     measurement store, RLS update, set
                                                  initialization, store port arbitration
   SPI slave           ``spi_slave``       G1     SPI mode 0, oversampled by the core clock
   registers           ``ctrl_regs``       G0     register map, flags, interrupt
   memory BIST         ``mbist``           G1     March C- on all 13 SRAMs
   clock, reset, test  ``clock_ctrl``      G0     root and group multiplexers, divider, stagger,
                                                  calibration, reset synchronizers
   ==================  ==================  =====  ==============================================

The group column gives the shift group (see `Scan and shift stagger`_). The
split is set by flop counts and is rebalanced after the first synthesis, with no
group above 30% of the flops.

SRAMs, clock gates, clock multiplexers and synchronizers are used only through
the wrappers ``sram_512x64``, ``sram_512x32``, ``clock_gate``, ``clock_mux``,
``sync_bit`` and ``reset_sync``. The estimator and MBIST gate their own clocks
with ``clock_gate`` and wake from inputs that are registered on the free clock.


Data path
---------

Link and FIFO
~~~~~~~~~~~~~

``link_rx`` samples ``img_data`` and ``img_valid`` in pad registers on
``img_clk``. A transfer is counted when the sampled valid and the ready that was
driven in that cycle are both 1. Four transfers make one word, transfer 4w in
bits [15:0]. ``img_ready`` is registered and falls when the FIFO has 2 free
words left, which covers the pad register, the packer and the word in flight.
The FIFO is 8 words deep with Gray-coded pointers, and its read side is
show-ahead, and ``line_writer`` sees the head word while the FIFO is not empty.

Line writer
~~~~~~~~~~~

The writer fills line n into bank n mod ``LINE_BANKS`` and may start line n only
when

  n <= base + ``LINE_BANKS`` - RANGE - 1

which means that line n - ``LINE_BANKS``, the old content of that bank, is below
base - RANGE and no beam can read it any more. On starting a line the writer
clears the bank's complete flag and sets its tag to n. It sets the flag when
word 479 is written into the macro, so a reader that sees the flag can never
overtake the write. The writer accepts lines without end, and the source decides
where the image stops.

Line rotation and read window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With base line B, beam b prints around nominal line B + b. Its sub-scan offset
is clamped to plus or minus RANGE lines, and the four beams together read at
most lines

  B - RANGE to B + 3 + RANGE (8 lines with 12 banks)

while the writer fills lines up to B + ``LINE_BANKS`` - RANGE - 1 (B + 9 with 12
banks) into the remaining banks. When the base line advances by 4, lines B -
RANGE to B + 3 - RANGE leave the window and their banks are released. A second
line whose interpolation weight is 0 is never read, so an offset of exactly
+RANGE touches only line B + 3 + RANGE.

.. table:: Window and writer lines for each legal size

   ==============  =====  ============  ===================  ====================
   ``LINE_BANKS``  RANGE  read window   lines being written  next window covered
   ==============  =====  ============  ===================  ====================
   10              1      B-1 to B+4    B+5 to B+8           yes
   11              1      B-1 to B+4    B+5 to B+9           yes, one spare
   12              2      B-2 to B+5    B+6 to B+9           yes
   13              2      B-2 to B+5    B+6 to B+10          yes, one spare
   ==============  =====  ============  ===================  ====================

The next window is B + 4 - RANGE to B + 7 + RANGE. In all four sizes its top
line is within the writer's limit, which means that a source that keeps up has
the lines of the next facet complete before it starts.

Writes and reads therefore never meet on one bank. The writer only writes a bank
whose flag it has cleared, and an engine reads only a bank whose flag is set
with the matching tag. The crossbar still refuses a read on a bank that the
writer is writing in that cycle, and the read is retried.

Crossbar
~~~~~~~~

Each engine presents one request (bank, word address) per cycle. The crossbar
grants in the same cycle, with a round-robin arbiter per bank among the engines
that ask for it, and returns the word 4 cycles after the grant (2 cycles in the
bank, 2 in the crossbar pipeline). At a pitch of 1.0 an engine needs 2 words per
64 cycles, one from each line, and at the largest pitch of 4.0 it needs 8. Four
engines at the largest pitch ask for 32 words in 64 cycles spread over 12 banks,
so a conflict delays a request by at most 3 cycles, well within the prefetch of
one word per line.

Beam engine
~~~~~~~~~~~

An engine works on one line at a time:

1. On ``prepare`` it takes the next base line and facet, requests its set s = 8
   x ``BEAM`` + facet from the estimator store (4 words, one transaction) and
   prefetches the first word of each line that pixel 0 needs.
2. It then reports ready. The prepare point comes after all engines have
   finished their lines and at or after the facet cutoff. That leaves at least
   240 cycles before the next ``bd`` can be accepted, and the engine must be
   ready within them.
3. On ``line_start`` the first symbol leaves the engine within 2 cycles, and one
   symbol follows every 2 cycles, aligned to the phase of ``vid_div``.
4. After pixel 15,359 the engine pulses ``line_done``.

Because the sub-scan accumulator updates only in every second cycle, its 64-bit
add, the line-boundary compare and the bank select are split over two registered
cycles. There is no multicycle constraint on this path.

Words reach the pixel select through a word queue of 5 slots. The engine keeps
16 pixel descriptors ahead of the pixel select, and a walker goes through them
in order, decides which words each pixel needs and requests them one per cycle.
A pixel needs a new word of line A when its line or its source word changes,
and a new word of line B as well when its weight is not 0. A request is made
only while a slot is free, counting the words still in the crossbar, so the
queue never overflows, and a pixel whose words are not in the queue when it is
loaded is missing and goes out as 0 with the underrun flag.

The number of slots is set by the largest burst that an allowed input can
cause. The pixel select loads one pixel every 2 cycles and takes its words as
it loads it. When it takes a word in cycle t, the next word for that slot is
in the queue in cycle t + 7 if the request is granted at once, and in cycle
t + 10 if it is refused three times (see `Crossbar`_). That word can therefore
serve a pixel at least 5 places after the one that took the old word, or 6
places after it for a line-B word, which is taken one cycle after the pixel's
line-A word. With D slots a pixel can lose its word only if 6 consecutive
pixels need more than D words.

Because S and B are 32-bit words, y moves by at most 2.5 x 10^-3 line per
pixel, and at least 26 pixels are needed to move by 1/16 line. Within 25
pixels y can therefore reach at most one whole line or one level at which the
weight leaves 0, and cross it at most twice, because y is quadratic in j. At a
pitch below 4.0 the source word steps at most once in 8 pixels. The words that
each event needs are:

.. table::

   ====================================  =====
   event                                 words
   ====================================  =====
   word step, weight 0                   1
   word step, weight not 0               2
   y falls below a whole line            2
   y rises back above that line          1
   y rises above a whole line            1
   y falls back below that line          1 or 2
   weight leaves 0                       0 or 1
   ====================================  =====

A step on the pixel that enters or leaves a dip costs no extra word, because
that pixel fetches new words anyway. The most words that N consecutive pixels
can need, at any pitch below 4.0, are:

.. table::

   ===============  =====
   pixels N         words
   ===============  =====
   1                2
   2                4
   3 to 8           5
   9 and 10         6
   11 to 18         7
   ===============  =====

The largest burst in 6 pixels is a dip below a whole line of two or more
pixels with a word step inside it: 2 words to enter the dip, 2 for the step and
1 to leave it. That sets the queue at 5 slots. Over longer stretches the need
grows by at most 2 words every 8 pixels, while a request refused three times
still leaves one word every 4 cycles, so the queue is full again before the
next burst.


Beam engine numerics
--------------------

A reference model that follows this section gives the same symbols as the chip.

Coefficients
~~~~~~~~~~~~

Set s holds four 32-bit words, R, S and B in two's complement and P unsigned.
The engine gives each its own scaling:

.. table::

   ====  ===============  ===============  ========================================
   word  name             unit of one LSB  meaning
   ====  ===============  ===============  ========================================
   0     R, registration  2^-24 line       sub-scan offset of pixel 0
   1     S, skew          2^-40 line       sub-scan change per pixel
   2     B, bow           2^-56 line       change of S per pixel
   3     P, pitch         2^-30 pixel      source pixels per output pixel,
                                           unsigned, 1.0 = 0x40000000
   ====  ===============  ===============  ========================================

Sub-scan position
~~~~~~~~~~~~~~~~~

The position y is a 64-bit two's complement number in Q8.56 lines, relative to
the beam's nominal line base + ``BEAM``. Below, sext64 extends a word to 64 bits
with its sign, and all sums are taken modulo 2^64::

    y(0)   = sext64(R) * 2^32
    d(0)   = sext64(S) * 2^16
    dd     = sext64(B)
    y(j+1) = y(j) + d(j)
    d(j+1) = d(j) + dd            for j = 0 .. 15,358

Output pixel j uses y(j). Because the sums wrap, a coefficient far out of range
wraps before it is clamped. The clamp then keeps the beam in its window.

Clamp and line selection::

    if   y(j) < -RANGE * 2^56:  yc = -RANGE * 2^56, set range flag
    elif y(j) > +RANGE * 2^56:  yc = +RANGE * 2^56, set range flag
    else:                       yc = y(j)
    i  = yc >> 56                  (arithmetic, -RANGE .. +RANGE)
    w  = (yc >> 52) & 0xF          (interpolation weight, 0 .. 15)
    lineA = base + BEAM + i
    lineB = lineA + 1              (used only when w != 0)

A value exactly at plus or minus RANGE is not clamped and does not set the flag.

In-scan position
~~~~~~~~~~~~~~~~

The source position x is a 46-bit unsigned number in Q16.30 pixels::

    x(0)   = 0
    x(j+1) = (x(j) + P) mod 2^46
    q(j)   = x(j) >> 30            (source pixel)
    phase  = (x(j) >> 28) & 3      (phase-step code)

Pixel and symbol
~~~~~~~~~~~~~~~~

For each line L that pixel j uses (line A, and line B when w is not 0) the
engine reads source pixel q(j) as 0 when any of these hold, and otherwise as the
stored 2-bit value:

- q(j) >= 15,360 (the source position has left the line),
- L < 0 or L >= ``IMAGE_LINES`` (outside the image),
- no bank has its complete flag set with tag L (not in the store).

The last case also sets the beam's underrun flag. It is checked for each line
that the engine addresses, at any pixel j, also where q(j) >= 15,360, and lines
outside the image never set it. The output pixel and symbol are::

    p      = (pA * (16 - w) + pB * w + 8) >> 4      (0 .. 3)
    symbol = p * 4 + phase

with pB = 0 when w = 0. The rounding cannot exceed 3, because pA and pB are at
most 3. The engine checks the complete flag before each word that it fetches. A
line that becomes complete while it is being printed gives stored pixels from
some word on, and the first such word is not specified. Verification uses lines
that are complete, or not complete, for the whole line.


Line timing
-----------

Beam detect and facets
~~~~~~~~~~~~~~~~~~~~~~

``bd`` and ``facet_index`` pass equal two-stage synchronizers. The sequencer
detects rising edges and counts core cycles since the last accepted ``bd``. An
edge is accepted when that count has reached

  T\ :sub:`bd` = 30,720 + max(``BEAM_OFFSET``) + 256

and is otherwise ignored with the early-bd flag. The 256 cycles are the load
window of the engines. The first edge after reset is accepted at once.

Each accepted ``bd`` loads the next facet number. An index edge arms a pending
flag. At the facet cutoff, 30,720 cycles after each accepted ``bd``, the pending
flag moves into an armed flag, and the next accepted ``bd`` loads facet 0 if
armed and the current facet plus 1 otherwise. A prepare never comes before the
cutoff, which means that the facet handed to the engines is settled before they
load. An index edge that reaches the sequencer after the cutoff stays pending
for the next one and applies one line later. The interface document gives this
rule at the pads.

Line start
~~~~~~~~~~

Beam b receives ``line_start`` ``BEAM_OFFSET[b]`` cycles after the accepted
``bd``. The latency from the ``bd`` pad to the first pixel at the pads is:

.. table::

   ==============================  ======
   step                            cycles
   ==============================  ======
   synchronizer                    2
   edge detect and accept          1
   line start register             1
   pixel select in the engine      2
   phase of ``vid_div``            1
   output register                 1
   total in the core               8
   ==============================  ======

The asynchronous sample adds up to one cycle and the pads (0.2 ns in, about 4 ns
out into 10 pF) about half a cycle, so the figure at the pads is about 10 cycles
against the limit of 12.

Printing control
~~~~~~~~~~~~~~~~

The sequencer has the states idle, fill, prepared, print and finish.

- **Start.** ``print_start`` in idle enters fill. The base line is held at its
  current value, which is the image's first line (0) after a datapath reset. At
  the first cutoff at which every line from base to base + 3 + RANGE that lies
  inside the image is complete, ``coeff_ready`` is 1 and no engine is busy, the
  sequencer pulses ``prepare`` with next base = base and enters prepared.
  Printing begins at the next accepted ``bd``.
- **Lines.** In prepared, an accepted ``bd`` moves base to the prepared value,
  arms the line starts and enters print. When all engines have finished and the
  cutoff has passed, the sequencer prepares the next line with next base = base
  + 4.
- **Image end.** When a line with base B is done and B + 4 >= ``IMAGE_LINES`` +
  RANGE, nothing more is prepared and the state is finish. The next accepted
  ``bd`` moves base to B + 4, starts no line, returns to idle and pulses
  ``image_done``. Base then stays at or above ``IMAGE_LINES`` + RANGE until the
  next datapath reset, because beam 0's lowest line is then outside the image.
  Lines outside the image print blank without underrun.
- **Stop.** ``print_stop`` returns to idle at once and cancels line starts that
  are still waiting for their offset. Lines already started complete. A later
  ``print_start`` prints again from the current base.

Resets in the data path
~~~~~~~~~~~~~~~~~~~~~~~

- **Datapath reset.** It clears base, the writer's line number and all complete
  flags together, and the source restarts the image from line 0. The engines,
  sequencer, mark timer and estimator restart, and the estimator initializes all
  32 sets after release.
- **Link reset alone.** It clears the link path and both FIFO pointers. The
  writer takes no word while the request is 1 and then rewinds to word 0 of its
  current line, which stays incomplete. Base and
  the other complete flags are kept and printing goes on. ``WRITER_LINE`` gives
  that line over SPI. ``img_ready`` stays low until the host sets
  ``CONTROL.link_enable`` again, and the source must restart from
  ``WRITER_LINE``.

Both resets clear ``CONTROL.link_enable``, so the host takes a deliberate step
before the source sends again.


Estimator
---------

Store
~~~~~

The estimator store is one 512x32 SRAM with 16 words per set s = 8 x beam +
facet: R, S, B, P at 16s + 0 to 3, the covariance P00, P01, P02, P03, P11, P12,
P13, P22, P23, P33 at 16s + 4 to 13, the latest measurement y at 16s + 14 and
its valid bit (bit 0) at 16s + 15. Its single port is granted per transaction,
and each transaction is uninterrupted:

.. table::

   ==========================  =====  ========
   transaction                 words  priority
   ==========================  =====  ========
   engine set load             4      1
   initialization of a set     16     2
   measurement write           2      2
   batch read of a set         16     2
   batch write of a set        16     2
   host ``coef_read``          1      3
   ==========================  =====  ========

A line therefore never starts with a mix of old and new words of one set. The
order among engines is free. The estimator's own transactions come one at a time
from its sequencer, and a host read takes the port only when nothing else waits.
The batch leaves the port idle while it computes, so a host read waits at most
about 40 cycles, except during initialization, which holds the port for about
520 cycles.

Measurements
~~~~~~~~~~~~

Sensor k observes the marks printed by beam k. An event of sensor k in facet f
with mark time t (core cycles since the accepted ``bd``) stores, for set s = 8k
+ f::

    y     = ((t - T_NOM[k]) * 2^16) mod 2^32, as a signed 32-bit number
    word 16s+14 = y,  word 16s+15 = 1

A later event for the same set in the same revolution overwrites y. Choose
``T_NOM`` so that t - ``T_NOM[k]`` stays within plus or minus 32,767, because
larger differences wrap.

Each group of ``MARKS_PER_REV`` marks ends a revolution (0 ends none). The mark
timer counts dropped marks too, so that the count stays aligned with the belt. A
revolution end starts a batch only while ``CONTROL.est_enable`` is 1, and
measurements are stored in either case. The batch starts when the queue is
empty, that is after the event that ends the revolution and any behind it have
been stored. During a batch the estimator pops no events, and an early mark of
the next revolution waits in the queue instead of entering the running batch.

Batch
~~~~~

For s = 0 to 31 in order, the estimator reads the 16 words of the set. If the
valid bit is 1 it runs the update below with phi = ``PHI[k]``, k = s / 8. It
then writes all 16 words back with the valid bit cleared. A set without a valid
measurement is written back unchanged.

"In effect" means that the last word of set 31 is written. With all 32 sets
measured, the update takes about 210 cycles per set (16 reads, 52 products on
one pipelined multiplier, a 32-step reciprocal, 16 writes), and the last word
of set 31 is written about 6,760 cycles after the ``mark`` pad edge that ends
the revolution, against the limit of 30,000. A set without a valid measurement
takes only its reads and writes.
Each engine takes the new set at its next prepare.

Estimator numerics
~~~~~~~~~~~~~~~~~~

All values are 32-bit two's complement Q16.16 numbers. The estimator does not
care which scaling the engine gives a coefficient word. The operations are::

    sat(v)    = min(max(v, -2^31), 2^31 - 1)
    mul(a, b) = sat(floor(a * b / 2^16))     (exact 64-bit product,
                                              arithmetic shift, toward -inf)
    add(a, b) = sat(a + b)
    sub(a, b) = sat(a - b)

Each sum below starts from 0 and adds its terms with ``add`` from left to right
(index 0 first). P is symmetric, with P(i,j) = P(j,i) taken from the 10 stored
words. The coefficient vector theta(0) to theta(3) is R, S, B and the pitch
word, and phi is the regression vector of the set's sensor. One update is::

    g(i)  = sum over j of mul(P(i,j), phi(j))
    den   = add(LAMBDA, sum over i of mul(phi(i), g(i)))
    if den < LAMBDA: den = LAMBDA
    r     = min(floor(2^32 / den), 0x7FFFFFFF)   if den > 0
    r     = 0x7FFFFFFF                           if den <= 0
    k(i)  = mul(g(i), r)
    e     = sub(y, sum over i of mul(phi(i), theta(i)))
    theta'(i)   = add(theta(i), mul(k(i), e))
    P'(i,j)     = mul(sub(P(i,j), mul(k(i), g(j))), INV_LAMBDA)   for i <= j

All right-hand sides use the values before the update. If any new diagonal
P'(i,i) is 0 or negative, the set is initialized instead and the ``est_reinit``
flag is set.

Initializing a set writes theta = (``NOMINAL_R``, ``NOMINAL_S``, ``NOMINAL_B``,
``NOMINAL_P``), P diagonal = ``COV_INIT``, off-diagonal 0, y = 0 and valid = 0.
After each release of the datapath reset, which also follows each MBIST run, all
32 sets are initialized in order (512 writes) and ``coeff_ready`` rises within
1,024 cycles. No engine starts a line before that, so the SRAM's power-up
content and the MBIST patterns are never used.

The denominator floor, the saturation and the reinitialization keep a wrapped or
diverging estimate from reaching the engines with a wrong sign. The engines
clamp whatever remains.


Clocks
------

SDC clocks
~~~~~~~~~~

.. table::

   ==============  ================================================  ========  ==============
   clock           source                                            period    modes
   ==============  ================================================  ========  ==============
   ``core_clk``    pad ``core_clk``                                  8.33 ns   func
   ``img_clk``     pad ``img_clk``, asynchronous to ``core_clk``     20 ns     func
   ``vid_div``     generated, ``core_clk`` / 2, on the output of     16.66 ns  func
                   the cell after the divider flop
   ``vid_clk``     generated on the output port ``vid_clk``, master  16.66 ns  func
                   ``core_clk`` / 2, through the forwarding flop
                   and the pad
   ``test_clk``    pad ``test_clk``                                  40 ns     shift, capture
   ``test_g0`` to  generated, ``test_clk`` / 1, on the output of     40 ns     shift
   ``test_g3``     each group multiplexer
   ==============  ================================================  ========  ==============

No other clock names are used. In shift and capture the SDC defines ``test_clk``
and, in shift, the four group clocks. The uncertainty is 3% of the period for
setup and 50 ps for hold.

Core clock
~~~~~~~~~~

``core_clk`` enters at the north edge near the middle of the core. A multiplexer
at the root selects ``test_clk`` while ``test_mode`` is high. Below the root the
tree splits into four group branches G0 to G3, each behind its own group
multiplexer, and in func mode the four branches are balanced against each other.
The skew within the core domain is at most 0.6 ns and the insertion delay at
most 3.5 ns.

Clock tree
~~~~~~~~~~

The tree is built by the clock-tree stage from this structure, not from the
tree builder's defaults:

- The root multiplexer stands at the head of the bank corridor nearest the
  ``core_clk`` pad. The trunk runs down that corridor to the four group
  multiplexers and the stagger delay line, which sit together at the corridor
  mouth, so that every group starts from one point in both func and shift.
- The seven clock multiplexers (root, four groups, image and video) are sized
  up to ``mux2_2`` and held in place while the tree is built, because the tree
  builder moves each tree's driver to the middle of its sinks.
- Each group's registers are cut into compact regions. They are first sorted
  by zone: below the banks, each corridor between bank columns over the span
  of the bank rows, the channel between rows A and B, and above the banks.
  Registers strung through a corridor otherwise joined a region in the channel
  or below the banks, and that region's tree ran through the corridor (run
  29). Within a zone, a region is cut at any stretch of more than 100 um
  without registers and then halved along its longer side until that side is
  at most 600 um. Both parts of a cut keep at least 32 registers, although a
  zone can hold fewer. Every region gets a ``buf_16`` branch buffer at the
  middle of its registers.
- Each branch buffer, each clock gate over 32 registers and each test-mode
  multiplexer input is fed by a leg of its own. A fan buffer takes up to eight
  legs from the group multiplexer and stands up to 150 um out toward them, and
  each leg has a ``buf_16`` driver beside its fan and another every 500 um.
  Legs that all left the group multiplexers from one spot were detoured by the
  global router round the crowded corridor mouth.
- The tree builder builds each region's tree with leaf clusters of at most
  eight sinks within 60 um (the kit's fanout limit of 8 binds clock nets too)
  and buffers at most 200 um apart. A leaf whose registers still span more
  than 250 um is split into twins on the same input. A twin more than 250 um
  from that input's driver, or whose input already has 8 loads, hangs one
  level up where that net has a load to spare.
- A register that the tree builder left on a net driving leaf buffers moves to
  the nearest of those leaves, so that it is not one buffer early.
- Each SRAM gets its own leaf buffer, a twin of the leaf that clocks its output
  register, so that the macro and the register that samples its data are
  clocked together. Its input follows the same rule of 8 loads.
- The branches are brought to the latest branch's mean arrival with
  ``buf_4`` chains ahead of each branch root, in two rounds, on estimated
  wires. Once the design is routed globally, the stage measures the branches
  again and takes chain buffers out of branches that came out late or adds
  them to branches that came out early.

Clock nets are routed on Metal2 to Metal5 like signal nets. Limiting them to
Metal3 and above, with a wider spacing on the trunk, made the corridor trunk
detour by 1.8 mm round a neighbouring corridor (run 18).

Timing repair
~~~~~~~~~~~~~

Hold is repaired after the tree one corner at a time, in a session of its own,
because with both corners loaded ``vid_div`` and ``vid_clk`` take the slow
latency up to the divider at the fast corner and show hold misses that do not
exist. At global route, slew, capacitance, setup and hold are repaired with both
corners loaded and the two video clocks left out of hold repair. Slew and
capacitance are repaired with 15% margins, which cover the sign-off's 1.12
times the capacitance at slow. Each SRAM input that misses hold gets a
``dlygate4sd3`` of its own beside the pin, as long as the pin has 2 ns of setup
slack, so that hold delay never sits on a net that also feeds other banks (in
run 12 six such cells at the source of a write-data net that three banks share
cost 3.8 ns of setup). The resizer repairs the rest. Only the nets that the
repair changed are then routed again, and every net only if that incremental
route ends with overflow. Detailed routing starts only with no overflow and
core setup no worse than -0.6 ns after that repair, which run 17 showed the
ECO to recover. The antenna repair that follows routes some 200 nets again and
can detour one of them by several nanoseconds (run 31), so its result is
reported and left to the ECO.
The worst paths there are crossbar nets that cross the bank rows through the
column corridors, and each full global route detours a different set of them,
so a second repair at global route is undone by the next route.

The ECO stage then works on the routed database with extracted parasitics,
scaled by 1.12 at slow and 0.88 at fast as the sign-off scales them. A short
session with the fast corner alone lists the hold endpoints of ``vid_div`` and
``vid_clk``, because with both corners loaded the timer gives a divided clock's
capture side the slow delay (run 17). The repair session loads both corners
and works in rounds. Each round strengthens the drivers of slow wires, takes
out hold delay cells that slow setup needs, puts ``dlygate4sd3`` cells in front
of each pin that still misses hold (in front of the pad's core-side input
where the miss is at an output port), as many as the pin's fast hold needs and
no more than its slow setup allows with 0.3 ns to spare, and repairs slew,
capacitance and setup. An SRAM input over 0.5 ns of slew gets a ``buf_4`` of
its own two rows off the bank's edge, and a tie cell that drives such a pin is
moved there, because a stronger driver cannot help a wire that goes round a
bank. A driver loaded with more than 90% of its cell's capacitance limit is
strengthened too. The rounds judge these on global routes, and in run 22
detailed routing added up to 33 ps to SRAM pins under their 0.595 ns limit and
up to 8% to wires under 300 fF, so the margins are 95 ps and 10%. Unchanged cells are locked while the new ones are
legalized, only the changed nets are routed globally, and the round is timed on
their routes before the next. Where the global route of the changed nets
overflows, it is repeated with half of each layer's reserve and then with
none, since every other net is already routed. The changed nets are then
routed in detail, and the stage stops if the router leaves any violation or
any signal net is left without wires.

Two more sessions follow on the extracted wires of the routed ECO. The
electrical session repairs each pin that detailed routing put over its slew or
capacitance limit (run 28). A stronger driver or a buffer beside a bank speeds
up every path through its net, so the session then reads func hold again and
puts delay cells in front of each pin that has fallen below the hold margin. The
test-mode hold sessions time shift at each corner alone, with that corner's
stagger code, and capture at both corners, and list every hold endpoint under
the hold margin. The func constraints hold ``scan_en`` and ``test_mode`` at 0,
so no other session sees these paths, which run from core-clock registers of G3
into the image link, whose tree arrives later in test mode (run 29). A func
session then puts ``dlygate4sd3`` cells in front of each listed pin, counted at
0.23 ns each at fast and capped by slow setup as above, and only their nets are
routed again (run 32).

The stage ends on its own extracted result. A checking session for each of
func, shift and capture at each of the slow, typical and fast corners reads the
final extraction with one corner loaded, as the sign-off does, and lists every
endpoint below the hold margin (0.10 ns) or below a setup margin of 0.1 ns, and
every pin over a slew or capacitance limit other than the listed output pads.
A closing session then gives each listed bank pin a ``buf_4`` beside it and
each other listed pin's driver the next stronger size, as the electrical
session does, since the routes of the later sessions can put a pin that the
electrical session left just under its limit over it (run 39: an SRAM output
at 66 fF against 64 fF at slow). It sizes the drivers of func setup misses, puts delay cells
in front of each listed hold pin (as many as 0.23 ns a cell at fast needs, capped
by slow setup in func and in each test mode that times the pin), reads func hold
again on the changed cells and repairs any pin that the change took below the
margin, and routes only those nets. The stage extracts again and repeats this
once more if anything was listed. The gate then runs the checking sessions again
and fails the stage on any negative setup or hold slack in any mode at any
corner, on any slew or capacitance violation other than the output pads listed in
the sign-off configuration, and on any driven wire without parasitics, so that a
failing database never reaches finish, GDS or the sign-off. ``make
eco-gate-fail`` shows the gate failing on a copy of the ECO database whose delay
cells in front of the bank inputs were made buffers.

The hold margin covers what moves between two runs of one commit. Detailed
routing can part between runs (section Flow), and the ECO then takes other
steps on other wires. Run 33 ended the stage with
func hold at +0.134 ns at slow and +0.020 ns at fast. A clean rebuild of the
same commit (run 35) ended it at -0.091 ns at slow and -0.017 ns at fast, both at
bank 8's ``A_DIN[15]``, whose path the electrical session had sped up after the
last hold repair, and whose SRAM hold time is 0.97 ns at slow. In run 33 the
repair rounds predicted +0.081 ns of fast hold on global routes and the
extraction gave +0.020 ns, 0.061 ns less. The margin of 0.10 ns is above the
0.091 ns miss and the 0.061 ns fall of a prediction, and the closing session
judges it on the extraction itself, where only its own few nets are predicted.

Hold repair after the tree also puts delay cells on the trees of the reset
synchronizers, and at the slow corner these cost recovery time. The ECO takes
out each such cell whose output keeps at least 0.60 ns of hold and removal
slack, which is a delay cell's fast delay with the 0.10 ns hold margin.

Video clocks
~~~~~~~~~~~~

A divide-by-2 flop on the core clock makes ``vid_div``, which clocks the video
output registers beside the pads. ``vid_clk`` leaves a second core-clock flop
beside them that loads the divider's next state. The two toggle together by
construction and cannot leave reset in opposite phases. Both flops are reset by
``rst_n`` alone, so no other reset can cut a ``vid_clk`` pulse short.

The SDC defines ``vid_clk`` on the output port with ``core_clk`` as master, so
its latency includes the forwarding flop and the output pad. The video outputs
are constrained against it with 7.5 ns of output delay (setup) and 0 ns (hold).
Setup is checked at the next rising edge and hold at the same edge, both at the
port. The data path has the divider flop and the ``vid_div`` buffer in addition
to the pad, and at all corners the data change after ``vid_clk`` at the port.

In test modes ``vid_div`` is replaced by G0's clock and ``img_clk`` by G3's
clock, through ``clock_mux`` cells.


Resets
------

The pad ``rst_n`` asserts all resets at once and each domain releases through a
two-flop ``reset_sync``. While ``test_mode`` is high the synchronizers pass
``rst_n`` straight through.

.. table::

   =================  ===========  ==========================  ====================================
   net                clock        asserted by                 resets
   =================  ===========  ==========================  ====================================
   ``rst_sys_n``      core (G0)    ``rst_n``                   SPI slave, registers, divider and
                                                               ``vid_clk`` flop, stagger and
                                                               calibration, MBIST, bank wrappers,
                                                               video output
   ``rst_dp_n``       core         ``rst_n``, datapath reset   line writer, crossbar, engines,
                                   pulse, ``dp_hold``, MBIST   sequencer, mark timer, estimator
                                   run
   ``rst_fifo_rd_n``  core         as ``rst_dp_n``, and the    FIFO read side
                                   link reset
   ``rst_link_n``     ``img_clk``  as ``rst_fifo_rd_n``        link receiver, FIFO write side
   =================  ===========  ==========================  ====================================

The datapath reset pulse from ``COMMAND`` is stretched to 32 core cycles, and
every reset lasts at least 8 ``img_clk`` cycles (160 ns). That covers the
two-flop synchronizers on both sides, the Gray pointers of the FIFO and the
synchronized ready inputs of ``link_rx``. ``img_ready`` takes the link enable,
and the core side's out-of-reset state, through synchronizers into ``img_clk``,
so it stays low until both sides are out of reset and the host has set
``link_enable``. The stagger code registers are reset by ``rst_n`` only while
``test_mode`` is low.

The assertion of a reset is not timed, so no register outside a reset samples
logic that the reset clears while it asserts. While ``dp_reset`` (the stretched
pulse) or ``dp_hold`` is set and ``test_mode`` is low, a clear term from those
two ``ctrl_regs`` flops takes the place of the datapath's outputs: the video
output registers load 0 at their own ``vid_div`` edge, the functional ports of
the line banks and of the estimator store are held off, and the sticky flags,
the image-done bit and the coefficient read register ignore the datapath. The
clear term is an ordinary timed path in func mode and is 0 in the test modes.
The line writer likewise takes nothing from the FIFO while
``CONTROL.link_reset`` is 1, because ``rst_fifo_rd_n`` is then clearing the
FIFO's read side.

The macros ignore their functional ports while ``A_BIST_EN`` is high, and MBIST
keeps it high for a few cycles after an abort. A registered copy of the MBIST
run therefore holds ``rst_dp_n`` asserted until the run has left the BIST
ports, so the estimator's initialization after a ``dp_hold`` abort loses no
write.


Scan and shift stagger
----------------------

Modes
~~~~~

.. table::

   =========  =============  ===========  ===========================================
   mode       ``test_mode``  ``scan_en``  clocks
   =========  =============  ===========  ===========================================
   func       0              any          ``core_clk``, ``img_clk``, ``vid_div``,
                                          ``vid_clk``
   shift      1              1            ``test_clk``, group k delayed by k segments
   capture    1              0            ``test_clk`` undelayed on every group
   =========  =============  ===========  ===========================================

Every flop is a scan flop except the stagger code registers, which must hold
through shift. There are 8 chains of equal length within one flop, with scan-in
on ``img_data[0..7]`` and scan-out on ``vid_data[0..7]``. Each chain visits G3,
then G2, G1 and G0, and each group boundary on a chain goes from a later clock
to an earlier one. The earlier group has already taken its edge when the later
one launches, which adds 2.5 ns of hold margin instead of a hold requirement. No
chain ends on the first stage of a synchronizer.

Shift groups
~~~~~~~~~~~~

In shift, group k takes ``test_clk`` delayed by k segments. Successive groups
must be 2.5 ns plus or minus 0.5 ns apart, measured between the mean clock
arrivals of the groups, and no group may hold more than 30% of the flops. The
SDC puts one generated clock on each group multiplexer output, and the scan-in
registers (G3) and the scan-out registers (G0) are each timed against the clock
of their group. The skew within each group is at most 0.6 ns.

Stagger segment
~~~~~~~~~~~~~~~

A fixed chain of delay cells cannot hold 2.5 ns at both corners, because its
delay changes by a factor of about 2.2 between slow and fast
(``sg13g2_dlygate4sd3_1`` takes 0.60 ns at slow, 0.38 ns at typical and 0.27 ns
at fast). Each segment is therefore a fixed part F plus a tap multiplexer that
adds 0 to 15 steps of s, set by a 4-bit trim code shared by the three segments.
The code must reach 2.5 ns at both ends:

  F(slow) <= 2.5 ns and F(fast) + 15 s(fast) >= 2.5 ns

With s(slow) at most 0.25 ns and a slow-to-fast ratio of 2.2, the second
condition reads F(slow) + 15 s(slow) >= 5.5 ns, so F(slow) must lie between
about 1.75 and 2.5 ns.

The segment uses two ``sg13g2_dlygate4sd3_1``, one ``sg13g2_dlygate4sd2_1`` and
the four ``sg13g2_mux2_1`` levels of the tap multiplexer as fixed part, and one
``sg13g2_dlygate4sd1_1`` per step. With the Liberty delays at a light load
(rising edge, 60 ps input slew) that gives:

.. table::

   =======  ======  ======  ============  ====  ============  ==========
   corner   F (ns)  s (ns)  range (ns)    code  segment (ns)  error (ns)
   =======  ======  ======  ============  ====  ============  ==========
   slow     2.10    0.226   2.10 to 5.49  2     2.55          +0.05
   typical  1.39    0.148   1.39 to 3.61  8     2.57          +0.07
   fast     0.96    0.101   0.96 to 2.48  15    2.48          -0.02
   =======  ======  ======  ============  ====  ============  ==========

Without the ``dlygate4sd2`` cell the fast range would end at 2.34 ns, 0.16 ns
short of the target, which is more than the trim allowance. Wire load only
lengthens the segment, which helps at fast and leaves 2 codes in hand at slow.

Calibration
~~~~~~~~~~~

A replica of 10 segments plus 5 trim steps is launched from a core-clock flop
and sampled 3 core periods (24.99 ns) later. The calibration sweeps the trial
code upward from 0 and stops at the first code whose edge has not arrived. That
code is the first with a segment longer than 2.5 ns less half a step, which is
the code nearest 2.5 ns. Each trial takes 21 cycles and the sweep ends within
400 cycles. It runs after each release of ``rst_sys_n`` with ``test_mode`` low
and on ``COMMAND.calibrate``, and sets ``cal_done`` when it ends. The code
registers are left out of the chains and are not reset while ``test_mode`` is
high. The test procedure reads ``cal_done`` before it raises ``test_mode``.

The shift SDC holds the code, for each corner, at the value that calibration
reaches there. The table above gives 2 at slow, 8 at typical and 15 at fast for
the planned segment. The shift-group timing script derives the codes from the
built layout and reports, at each corner, the spacing between the mean arrivals
of successive groups.

.. table:: Spacing error budget

   ==============================================  ==========
   source                                          budget
   ==============================================  ==========
   trim resolution, half of the largest step       ± 0.125 ns
   OCV on a segment (5% of 2.5 ns)                 ± 0.125 ns
   mismatch of the mean latencies of group trees   ± 0.25 ns
   total                                           ± 0.5 ns
   ==============================================  ==========

scan_en window
~~~~~~~~~~~~~~

``scan_en`` reaches the design only through its AND with ``test_mode``
(``u_core/u_scan_enable``), so it is ignored while ``test_mode`` is low. The
AND drives the select of the four group multiplexers, the SCE of every clock
gate and the SCE tree of every scan flop, so a change while one of the group
clocks is high gives that group a runt or an extra edge. It may change only while every group clock is low.
``test_clk`` is high for the first 20 ns of its 40 ns period. G3 falls last, at
20 ns + 3 segments. At the budget's longest segment of 2.75 ns that is 28.25 ns,
and at the specification's limit of 3.0 ns it is 29.0 ns. The window starts at
29.0 ns, which keeps 0.75 ns for a ``scan_en`` path from its pad to the group
multiplexers, AND included, that is shorter than the path of ``test_clk`` to the
stagger input.
It ends at the next rising edge less 2.0 ns, which covers the setup of the
multiplexer select and the ``scan_en`` tree to all scan flops against the
earliest group (G0).

  The window runs from 29.0 ns to 38.0 ns after the rising edge of
  ``test_clk`` at its pad.

The shift and capture SDC hold ``scan_en`` constant by case analysis, so static
timing does not see the window. The scan shift simulation drives ``scan_en`` at
both ends of the window and once inside it, and the tester applies it at 30 ns.

Shift-mode timing
~~~~~~~~~~~~~~~~~

The kit's scan flops check D, and the clock gate checks its enable, with no
condition on scan enable. A functional path from an earlier group into a later
one would therefore carry up to 7.5 ns of hold in shift. Those pins are never
sampled while scan enable is 1, so the shift SDC carries a commented hold
exception from each group clock to the D and enable pins of each later group.
The scan data pins stay fully timed, and capture mode, with one undelayed clock,
times the functional paths. The SRAM enables are gated off in the test modes
(A_MEN and A_BIST_MEN are ANDed with the inverse of ``test_mode``).


Memories
--------

.. table::

   ==================  ===================================  =====
   use                 macro                                count
   ==================  ===================================  =====
   line store          ``RM_IHPSG13_1P_512x64_c2_bm_bist``  12
   estimator store     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  1
   ==================  ===================================  =====

Each SRAM sits behind its wrapper. A_DLY and both bit masks are tied high
(whole-word writes only), and A_CLK and A_BIST_CLK are on the same clock net.
Clock-to-DOUT is 6.48 ns at slow, so the read data are registered beside the
macro and nothing else is on that path. Tying the bit masks removes 128 inputs
per bank from the hold repair.

MBIST drives the A_BIST ports of all 13 macros in parallel with a March C- test
(up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0), once with a solid
and once with a checkerboard background, which takes 10,240 cycles plus a few.
It starts only while ``dp_hold`` is 1 and the link is not ready, holds A_MEN and
A_BIST_MEN low for one cycle on each side of every A_BIST_EN change, and aborts
if either condition goes away. When it ends, all line-complete flags are
cleared, and the estimator initializes all sets when the datapath leaves reset.


Sizes and margins
-----------------

Die
~~~

The bus edge sets the die width. The south edge holds 46 pads: the 40 bus pads,
VDD, VSS and two each of IOVDD and IOVSS. A supply pad needs an I/O filler
(``sg13g2_Filler200``, 1 um) wherever it abuts another pad.

.. table::

   ============================================  =========
   item                                          width
   ============================================  =========
   46 pads of 80 um                              3,680 um
   two corners of 180 um                         360 um
   fillers beside the 6 supply pads, 12 of 1 um  12 um
   bond pad and seal-ring offset, 140 um a side  280 um
   total                                         4,332 um
   die width, with 8 um for pad placement        4,340 um
   ============================================  =========

The core sits 320 um (offset and pad height) plus 30 um for the core ring inside
each die edge, so it is 4,340 - 700 = 3,640 um wide. Its height follows from the
53% starting utilization over the standard cells and the macros:

  H(core) = (A(cells) + A(SRAM)) / (0.53 x 3,640 um)

A(SRAM) = (12 x 784.48 + 416.64) x 191.34 um2 = 1.881 mm2. The floorplan script
takes A(cells) from the first synthesis, as recorded in runs/. The planning
value of 0.72 mm2 (31,000 cells, scan flops at 63.5 um2) gives a core of 4.91
mm2, 3,640 by 1,350 um, and a die of 4,340 by 2,050 um. If the first synthesis
lands far from 31,000 cells, the planned size is corrected, never padded or cut.

The first synthesis gave 60,040 cells and 0.907 mm2 of cell area (run 01 in
runs/), so the floorplan uses a core of 3,628 by 1,452 um (5.27 mm2) and a die
of 4,338 by 2,162 um (9.38 mm2). That outline is also the die area goal, so
the floorplan script never makes the die taller than 2,162 um. The fifth word
slot's cells would have made it 2,174 um (run 26), and the starting
utilization rises a little above 53% instead.

SRAM read
~~~~~~~~~

.. table::

   ====================================  ========
   item at slow                          ns
   ====================================  ========
   clock period                          8.33
   clock-to-DOUT                         -6.48
   5% derate on clock-to-DOUT            -0.32
   setup uncertainty (3%)                -0.25
   scan flop setup with a slow DOUT      -0.40
   left for wire and skew to register    0.87
   ====================================  ========

The output register must therefore sit within a short wire of the DOUT pins. The
SRAM inputs need 0.85 ns (address) and 1.05 ns (data) of hold at slow, so the
registers beside the macros get a little hold delay, about 2% of the cell area.
All hold buffers together must stay under 10% of the cell area.

I/O budgets
~~~~~~~~~~~

.. table::

   ================  ==============================================================
   interface         budget
   ================  ==============================================================
   image inputs      9 ns input delay of 20 ns. The capture register's clock comes
                     through the ``img_clk`` pad and tree, so the fast corner needs
                     hold delay on the 17 inputs timed against ``img_clk``
                     (``img_data`` and ``img_valid``).
   ``img_ready``     9 ns output delay of 20 ns. Pad in, tree, clock-to-Q and the
                     16 mA pad into 10 pF (4.2 ns at slow) take about 6.5 ns of
                     the 11 ns.
   video outputs     7.5 ns output delay of 16.66 ns against ``vid_clk``. Data
                     leave ``vid_div`` registers beside the pads and the clock a
                     matched core-clock flop through the same 30 mA pad type, so
                     the data trail the clock by under 1 ns and about 8 ns of
                     setup margin remain.
   ================  ==============================================================

Routing corridors
~~~~~~~~~~~~~~~~~

Because the SRAMs block Metal1 to Metal4, the vertical wires from rows A and B
run through the gaps between columns. A column carries about 225 wires: 128 read
data of its two banks, the shared 64-bit write data and 9 address bits, and the
read addresses and enables of both banks. A 140 um corridor has 291 tracks on
Metal2 and 291 on Metal4 (0.48 um pitch). Three corridors and two side margins
of 41 um give about 2,080 vertical tracks for about 900 wires, or 43%.


Floorplan
---------

Pad ring
~~~~~~~~

The south edge holds, west to east, ``img_data[0..7]``, an IOVDD and IOVSS
pair, ``img_data[8..15]``, ``img_clk``, ``img_valid``, ``img_ready``,
``vid_clk``, VDD, VSS, then for each beam b ``vid_lv[b]`` and
``vid_data[4b..4b+3]``, with an IOVDD and IOVSS pair after beam 1. The SPI,
mark and ``irq`` pads are on the west edge. ``core_clk`` and ``test_clk`` stand
near the middle of the north edge, with ``rst_n``, ``test_mode`` and
``scan_en`` beside them, and ``bd`` and ``facet_index`` are on the east edge. Each edge has at
least one VDD and one VSS pad. The interface document lists the supply pads per
edge.

Macros
~~~~~~

SRAM pins are on Metal2 along one long edge. The macros are not rotated, so
nothing vertical has to cross them. The 12 banks stand in the northern part of
the core as 3 rows of 4 columns:

- row A at the top, pins facing south,
- row B mirrored about the horizontal axis, pins facing north across one 80 um
  channel to row A,
- row C below B with a 10 um halo, pins facing south toward the logic.

The four columns (784.48 um each) are separated by 140 um corridors. Each bank's
output register and input multiplexer sit in the channel under its pins, and the
first stage of the crossbar may sit in the A/B channel so that fewer wires leave
it. The bank array is about 670 um high, which leaves about 680 um for the logic
below.

Logic bands
~~~~~~~~~~~

The logic below the banks follows the data flow:

- the crossbar band runs across the core directly under row C,
- link receiver, FIFO and line writer sit in the southwest, above the image
  pads,
- the estimator with its SRAM (pins facing south), mark timing, SPI, control
  registers and MBIST take the west end, nearest their pads on the west edge,
- the four engines stand in pad order in the southeast, each above the
  ``vid_lv`` and ``vid_data`` pads of its own beam,
- ``video_out`` and the ``vid_clk`` flop sit against the pads.

The sequencer sits between the crossbar band and the engines, and ``clock_ctrl``
below the clock pads. Signals route on Metal2 to Metal5 only.

Power grid
~~~~~~~~~~

The core ring is on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides)
and connects to the VDD and VSS pads. Straps run over the whole core on
TopMetal1 (vertical) and TopMetal2 (horizontal). Over each row of SRAMs, Metal5
straps cross the macros' Metal4 supply pins and connect to them, and vias take
them up to TopMetal1. The standard cells take their supply from Metal1 rails
along the rows, stacked up to TopMetal1.

The static IR drop may be 2% per rail at 1.25 times peak power, for both the
printing workload (four beams, link filling the store, estimator running) and
shift (all chains toggling). Static drop scales with current, so the limit at
the workload's own power is 2% / 1.25 = 1.6%, which is the specification's limit
in the sign-off configuration. The chip is flat, so the whole limit belongs to
one level. The project's script checks 1.25 times the highest window of both
workloads. In shift the stagger spreads the edges of the four groups, which
lowers the peak but not the average current.

Metal fill
~~~~~~~~~~

Every 800 um window must hold at least 25% of each metal, and each of Metal1
to Metal5 at least 35% over the die. The routed logic covers only 10 to 24% of
Metal2 to Metal5, so the GDS stage adds its own fill on Metal1 to Metal5 before
the kit's script fills TopMetal1 and TopMetal2. The fill follows the kit's
filler rules: at least 1 um wide, at most 5 um across, 0.42 um from other fill
and from metal, and 1 um from transistors. Open areas take 2 um squares 0.6 um
apart and the gaps left take 1 um squares 0.42 um apart, both on grids that
start at the origin, so that every square lies on the 5 nm drawing grid. On
Metal2 and Metal3 those gaps take rectangles of fill instead, at least 1 um
wide and cut into tiles of 5 um, because squares on a grid filled only a third of
the room between their routed wires. The gaps are cut into convex
pieces, and only rectangles are drawn, largest first. A rectangle that comes
within 0.42 um of one already drawn gives up that side, so any two are 0.42 um
apart along one axis and none touches another at a corner. Each piece is drawn
in to the 5 nm grid first, since a piece cut beside a 45 degree edge can end
off it, and a rectangle left narrower than 1 um is not drawn. So no fill shape can break the width, spacing
or transistor rule, whatever gaps the router leaves. Strips of any outline,
checked after drawing, let one Metal2 width marker (``M2Fil.a1``) through in
run 35. Such a check misses two parts of a strip that meet only at a corner,
for one, because their edge pairs have no area and select no strip, while the
kit's deck counts the corner as a width error. Rectangles on Metal4 and Metal5
would take those layers over the 60% global maximum. The SRAM
outlines are kept free of fill on Metal1 to Metal4, the layers that the macros
use.

Antennas
~~~~~~~~

The technology's antenna ratio is 200: metal area, summed over the layers up
to the one being etched, over the gate area that it joins, where a driver or
diode protects the gate only from the layer whose metal joins it. The SRAMs and
the pad cells are hardened blocks. Their own wires and gates are in the GDS,
but the router's check and the sign-off's antenna check read only their LEF
abstracts, and an SRAM's own wire from a pin to its gates takes up to 41% of
the ratio by itself. The flow's antenna repair (a 30% ratio margin at global
route, and up to three rounds after detailed routing and in each ECO session)
works on the top-level wires, so a net at a block's pin can break the ratio
in the GDS while both checks pass.

The route stage therefore puts a diode (``sg13g2_antennanp``) on the net of
each block input, within 50 um of the pin, and of each standard-cell input
that a block drives, within 30 um of its cell, before global routing, and
legalizes them; pins of one net within reach of one diode share it. A diode
is a load pin, so the repair at global route builds its buffer trees with the
diodes counted against the fanout limit of 8. Each diode is named after the
pin that it was placed for (``block_diode_`` and a checksum of the pin's
name), and counts for that pin while it stays on the pin's net, even where
the legalizer found room only beyond reach: the two pad inputs that face the
estimator SRAM's corner, ``pad_irq/c2p`` and ``pad_spi_miso/c2p``, have theirs
194 and 127 um away in run 44, at the nearest rows. A buffer or delay cell put
later in front of a block pin, at global route or in an ECO session, starts a
new net; the diode that then serves no pin of its old net is moved to the new
net if it is within reach, and only otherwise is a new one added. The repair
leaves no room yet for a diode that follows its pin, which can take the new
net over the fanout limit (92 nets after the repair at global route in run
44). The finish stage fails on a block pin or driven gate with no diode on
its net.

The project's check ``antenna-strict`` measures the ratios on the final GDS,
with the blocks' metal and gates, by the kit's antenna deck changed so that a
diode or driver counts only from the layer that joins it; the kit's own deck
counts one that any higher metal joins. A ratio up to 220 may stand against
the limit of 200 ('signoff help closing'), and the check fails on any above
it.


Flow
----

The flow runs as stages, each of which saves a database and runs again only
when the content of its inputs changes: synthesis, floorplan, macros, scan
replacement, power grid, placement, scan stitching, clock tree, route, ECO,
finish and GDS. Every OpenROAD session of a stage takes the thread count of
``NUM_CORES``, and the release runs pin it at 12.

On one machine at one thread count the route stage and the extraction repeat
exactly. Run 36 routed run 33's clock-tree database again at 12 threads, and
the global-route and detailed-route databases came out byte for byte equal to
run 33's, and so did the SPEF extracted from the routed database.

Two clean runs of one commit did part, in detailed routing (run 35, and run
37 on the machine of run 33). Run 37 found the cause in the tree stage: it
gave each SRAM its leaf buffer in the order of the macros' database handles,
whose text is a memory address, so another process took them in another order
and the four buffers ``clkbuf_sram_3``, ``4``, ``12`` and ``13`` took each
other's names and places. Every figure of the tree and the global route was
the same, but the detailed router met the renamed nets in another order, and
run 37's first iteration left 88,082 violations against run 33's 87,553.
The stage now takes the macros in the order of their names, and two tree
sessions of separate processes on run 37's stitched database give byte-equal
databases. A search of the flow's scripts found no other sort of database
handles. A release
before that fix can still differ from detailed routing on between two runs,
so no stage relies on the figures of an earlier run: the ECO stage closes on
its own extraction, and its gate stops a run that misses (section Timing
repair).

Release runs
~~~~~~~~~~~~

A release run is one ``make signoff`` from a clean checkout. Its length is set
by the chain to the GDS and then by the sign-off. The table gives the measured
times on 15 cores. Run 33 had the machine to itself, run 37 shared it with
other runs, and run 39 shared its route stage with two bench builds and a CI
run, and its detailed routing took 1.6 times run 33's processor time for each
iteration. The sign-off's DRC without the extra rules took 2,354 s on run
38's GDS beside run 39's ECO stage.

.. table::

   ===========================================  ==================  ======================
   stage                                        measured            run
   ===========================================  ==================  ======================
   synthesis to placement                       8 to 16 min         33, 37, 39
   scan stitching and clock tree                4 to 7 min          33, 37, 39
   route                                        98 to 193 min       33, 37, 39 (155 min)
   ECO (closing rounds and gate)                64 to 105 min       33, 36, 39
   finish and GDS                               10 min              33
   sign-off with the kit's extra DRC rules      133 min             33
   sign-off without them, own checks beside it  about 45 min        estimate, run 33's LVS
   ===========================================  ==================  ======================

With the kit's extra rules, the DRC check's longest job ran on one thread for
7,040 s in run 33 and ended long after every other check, so a release run took
about 5 h 40 min. The release bar leaves those rules out on a design of over
10,000 cells, and the sign-off configuration does the same. The sign-off then
ends with its LVS check (2,496 s in run 33), and a release run takes about
3 h 30 min to the GDS and 45 min more, 4 h 15 min in all. These figures are sums of stage times measured with the machine to itself,
and a run that shares the machine takes longer, so nothing else runs beside a
release run.

Verification
------------

The testbench drives the chip at its pads as the interface document describes
and checks the symbols against the reference model in ``model/``, which follows
the numerics above. Its runs (``test=workload``, ``reset``, ``bd``,
``estimator``, ``mbist``, ``spi``, ``start`` and ``video``) and the project's
scripts are listed against the cases they cover in the design review document.
The limits of throughput (30,720 cycles per line), beam detect to first pixel
(12 cycles) and last mark to coefficients (30,000 cycles) are checked from the
testbench's figures, with ``test=workload`` giving the activity for the power
and IR checks.
