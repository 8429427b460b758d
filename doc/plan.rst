Gorizia-TBC specification
=========================

Gorizia-TBC is the transient buffer controller of a radio array station
processor. It takes the channelized output of 16 inputs as four 64-bit
streams, keeps the last few microseconds of every channel in a ring of SRAM at
a depth chosen per channel, and on a trigger reads a chosen set of channels
and spectra back out as 16-bit samples. It is built in ASAP7 at 1.0 GHz as
four copies of one hardened ring-buffer slice (``tbc_slice``) and one
hardened extractor (``tbc_extract``) under the top level ``tbc_top``.

The ports and registers are specified in the interface document
(``doc/interface.rst``). This document gives the function, the formats, the
pipeline, clocks and resets, the floorplan and the derived sizes.

Levels and units
----------------

========== ======================= ====== ===============
level      instances               macros cell estimate
========== ======================= ====== ===============
tbc_top    the top itself          0      10,000
tbc_slice  u_slice0 to u_slice3    12     21,000 each
tbc_extract u_extract              1      22,000 at 4 lanes
========== ======================= ====== ===============

Slice ``n`` serves stream ``n``, which carries inputs 4n to 4n+3. Its units,
in data order, are the ingest stage, the power estimator, the scale selector,
the requantizer, the packer, the ring control with its two-word write queue,
and the read port.

The extractor holds the trigger queue, the table walker, the address unit,
the window check, the request issue, four return registers, ``LANES`` unpack
and rescale lanes and the output FIFO. ``LANES`` is 2 to 4. It is set once,
from the first synthesis, to the value that brings the design nearest
116,000 cells.

The top holds the AXI4-Lite slave and register file, the clock divider, the
two reset synchronizers, a registered skid buffer at every stream port, the
capture control and the spectrum length unit.

Normal operation
----------------

Software writes the depth table and the extraction table, sets the initial
scale and turns capture on. From the next aligned start of spectrum every
slice estimates the power of each channel and input, requantizes each sample
to the channel's depth and packs the records into its ring. A trigger beat
names a spectrum count and a page of the extraction table. The extractor
walks the page, reads every listed channel and spectrum from all four slices
and sends one output beat per slice and spectrum, rescaled to 16-bit I and Q.

Data formats
------------

Input beats
~~~~~~~~~~~

A beat carries four complex samples of one channel. Input ``k`` of the stream
sits in ``tdata[16k+15:16k]``, I in the low byte and Q in the high byte, both
two's complement. ``tuser`` is 1 on channel 0 of each spectrum, and channels
follow 0 to 255. A spectrum is therefore 256 beats, or 256 ns at full rate.

Depths, records and the spectrum length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a depth ``d`` of 0, 1, 2 or 4 bits per component, held as a
2-bit code (0, 1, 2 and 3 stand for 0, 1, 2 and 4 bits). The record of one
channel for one spectrum of one slice has ``z = 8d`` bits: I then Q of input
0 from the least significant bit, then input 1, and so on.

A record is placed at an address that is a multiple of its own size, and every
spectrum starts on a 32-bit boundary, so no record crosses a 128-bit word.
With ``p`` the running position, starting at 0 for each spectrum::

    prefix[c] = align(p, z[c]);  p = prefix[c] + z[c]     (c = 0 to 255)
    B         = align(p, 32)

where ``align(p, z)`` rounds ``p`` up to a multiple of ``z`` (and is ``p`` for
``z = 0``). ``B`` is at most 8,192 bits (every channel at 4 bits) and is 0
when every depth is 0.

Example: channels 0 and 1 at 4 bits, channel 2 at 1 bit, channel 3 at 2 bits
and the rest at 0 give prefixes 0, 32, 64, 80 and ``B`` = 96.

The ring
~~~~~~~~

The ring of a slice is 2^18 bits. Spectrum ``s``, counted from 0 at capture
start, begins at ring address ``(s * B) mod 2^18`` and the record of channel
``c`` at ``(s * B + prefix[c]) mod 2^18``. Address bits [17:7] are the word,
[6:0] the bit within it. Word bits [2:0] select the bank and [10:3] the row,
so consecutive words sit in different banks. Every slice starts on the same
spectrum with the same depth table, so one address serves all four slices.

At 4 bits on every channel the ring holds 32 spectra, about 8 us.

Power estimate and scale
~~~~~~~~~~~~~~~~~~~~~~~~

A block is 32 spectra: spectrum ``s`` is in block ``s >> 5``. For each channel
and input the power estimator accumulates ``p = I*I + Q*Q`` (at most 32,768)
over the block. The accumulator is a 12-bit floating-point value with a 4-bit
exponent ``e`` in bits [11:8] and an 8-bit mantissa ``m`` in bits [7:0]; it
stands for ``m << e``. One update is::

    sum = (s mod 32 == 0) ? p : (m << e) + p
    e'  = max(0, bitlength(sum) - 8)
    m'  = sum >> e'                      (truncated)

At the last spectrum of the block (``s mod 32 == 31``) the selector picks the
scale index for the next block from the final value ``P = m' << e'``. The
gain of scale index ``k`` (0 to 15) is ``g(k) = G(k) / 4096`` with::

    G(k) = (k even ? 128 : 181) << (k >> 1)

so ``g`` runs from 1/32 to about 5.66 in steps of 3 dB. The picked index is
the largest ``k`` with ``P * G(k)^2 <= 2^32``, or 0 if there is none. This
aims at an RMS of about 2 per component after the gain. The selector compares
``P`` with the constants ``T(k) = floor(2^32 / G(k)^2)``.

The first block after capture start uses the initial scale that the control
register held when capture was requested. Every later block uses the scale
picked from the previous block's power.

Requantization and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Codes are mid-rise: a ``d``-bit two's complement code ``v`` stands for the
level ``v + 1/2``. The requantizer computes::

    y = floor(x * G(k) / 4096),  v = saturate(y, -2^(d-1), 2^(d-1) - 1)

for each component ``x`` with the scale index ``k`` of its channel and input.
At depth 1 the code is the sign, and every depth is symmetric about zero.

The extractor outputs, in units of 1/128 of an input step::

    out = ((2v + 1) * R(k)) >>> (k >> 1),  R(k) = (k even ? 2048 : 1448)

which is ``(2v + 1) / (2 g(k))`` times 128, rounded toward minus infinity. The
largest magnitude is 30,720, so it fits 16 bits.

Scale memories
~~~~~~~~~~~~~~

The scale used for a block is written into the scale memories when it is
used, during the first spectrum of the block, so the slot of block ``b - 8``
is overwritten from the first beat of block ``b``. Each channel and block has
16 bits (input ``k`` in bits [4k+3:4k]). The two 256 x 64 memories are
addressed by ``{b mod 8, c[7:3]}``. Memory ``c[2]`` holds the channel, in
lane ``c[1:0]`` of the 64-bit word. Eight blocks, 256 spectra, are held.

Accumulator files
~~~~~~~~~~~~~~~~~

Each accumulator file word holds the four 12-bit accumulators of one channel
in bits [47:0] (input ``k`` in [12k+11:12k]) and its four current scale
indices in bits [63:48]. Even channels are in one file and odd channels in
the other, at row ``c >> 1``.

Completion and status
~~~~~~~~~~~~~~~~~~~~~

The packer writes its staging word into the ring when the word is full, at
the end of every spectrum and when capture stops, so a word can be written
more than once as it fills. A spectrum is complete in a slice once the word
that holds its last bit is in its bank (for ``B = 0``, once its last beat has
passed the packer). Each slice counts its completed spectra in ``st_done``
(32 bits, wrapping, cleared when a capture is requested) with a sticky bit
``st_wrapped`` once it has wrapped.

Triggers and the extraction table
---------------------------------

A trigger beat carries the spectrum count in ``trig_tdata[31:0]`` and the page
in ``[33:32]``. The other bits must be 0 and are ignored. The table has 256
entries in four pages of 64. Entry ``i`` of page ``q`` is table index
``64q + i``.

===== ======= =============================================
bits  field   meaning
===== ======= =============================================
7:0   channel channel number
9:8   depth   depth code of the channel (as in the depth table)
31:16 offset  signed start offset in spectra from the trigger's count
47:32 length  number of spectra (0 ends the page)
60:48 prefix  bit offset of the channel within a spectrum
===== ======= =============================================

Other bits are ignored. Software writes ``depth`` and ``prefix`` to match the
depth table. The extractor takes them as written.

The walker reads entries 0 to 63 of the page in order and stops at the first
entry whose length is 0. For entry ``(c, d, o, L, f)`` and trigger count ``t``
it produces, for ``j = 0`` to ``L - 1`` and then slice 0 to 3, one beat for
spectrum ``s = t + o + j`` (modulo 2^32) of that slice. Output order is
therefore entry, then spectrum, then slice. ``out_tlast`` marks the last beat
of a trigger. A trigger whose first entry has length 0 sends no beat.

Each output beat carries the four inputs of one slice for one spectrum as
lanes, I in ``[32j+15:32j]`` and Q in ``[32j+31:32j+16]`` for input ``j``.

The window check
~~~~~~~~~~~~~~~~

A trigger belongs to the capture that is running, or that ran last, when it
is accepted. Captures are numbered by an 8-bit epoch that counts capture
requests since the core reset. Epoch 0 means that no capture was requested.
For each beat of spectrum ``s`` of slice ``n`` the extractor takes, at the
cycle in which it issues the beat, the slice's count ``D = st_done`` and wrap
bit, and decides in this order:

1. Missing if the trigger's epoch is 0 or differs from the current epoch.
2. Not complete if ``s - D`` (modulo 2^32, as a signed number) is 0 or more.
   The beat then waits while the capture is still running, and is missing
   once it has stopped.
3. Missing if the slice has not wrapped and ``s > D`` as unsigned numbers
   (the spectrum lies before the capture start).
4. Missing if ``D + 2 - s > N``, where ``N = floor((2^18 - 128) / B)`` is the
   number of spectra that the ring holds with one word to spare.
5. Missing if ``((D + 2) >> 5) - (s >> 5) > 7``: its block's scales are no
   longer held.
6. Otherwise the beat is read.

Rules 4 and 5 count from ``D + 2`` rather than ``D``: the slice may already
be writing spectrum ``D + 1`` when it reports ``D``, and the count reaches the
extractor a few cycles late. The margin of one spectrum (256 cycles) covers
both delays and the request's own round trip.

A missing beat is sent as zero samples with ``out_tuser`` set, and the
missing counter counts it. An entry of depth 0 sends zero samples with
``out_tuser`` clear, without a read. A capture request changes the epoch at
once, so all unread beats of triggers of an earlier capture go out as missing
from then on. The slices start writing at least 128 cycles later, after every
issued read has returned.

Example: ``B = 8192`` gives ``N = 31``. With ``D = 100`` a beat of spectrum 69
is read and one of spectrum 68 is missing (``102 - 68 = 34 > 31``).

Pipeline and latencies
----------------------

===== ========================================
cycle stage
===== ========================================
0     extractor request register
1     slice request register
2     bank and scale memory access
3     eight-bank read mux register
4     slice return register
5     extractor return register
6-8   record select, unpack, rescale
9     extractor output register (FIFO write)
===== ========================================

The round trip is 9 cycles against the bound of 11. Every slice has the same
latency, so returns arrive in issue order. The extractor issues a beat only
when it has reserved a place in its output FIFO, whose 16 beats cover the
round trip and the registered ready from the top. With ``out_tready`` high the
issue rate is one beat a cycle at 4 lanes and one in two cycles at 2 lanes.

Reads have priority at every single-port bank and scale memory. The
extractor sends each slice at most one request in four cycles. The packer
queues at most two writes in any four cycles, so its two-word queue drains
between reads and a read never waits.

The pointer advance is one 18-bit add with natural wrap, so one channel's
requests issue back to back. The start address of an entry is
``((t + o) mod 2^18) * B + prefix`` modulo 2^18, an 18 x 18 low-half
multiply, computed while the previous entry is read.

Clocks and resets
-----------------

======== =============================== =========================== ===========================
clock    source                          period                      used by
======== =============================== =========================== ===========================
clk      port ``clk``                    1.0 ns (func), 10 ns (shift) everything but the AXI4-Lite slave
clk_axi  the divider's clock gate        2.0 ns (func)               AXI4-Lite slave and register file
======== =============================== =========================== ===========================

The divider is a toggle register on ``clk`` that enables an integrated clock
gate on every other cycle, so every rising edge of ``clk_axi`` is a rising
edge of ``clk``. The toggle takes the AXI reset synchronized on ``clk``. While
that reset is asserted the gate is held open, so the AXI domain sees edges.
The output ``axi_phase`` is registered on ``clk`` and is 1 in exactly the
``clk`` cycles that end with a rising edge of ``clk_axi`` (and always during
the AXI reset). An AXI4-Lite master aligns its clock to it. In ``shift`` mode
(``test_mode`` = 1) the gate is held open.

A pulse from the AXI domain lasts two core cycles, so the core takes it only
in the cycle in which ``axi_phase`` is 1. Register values cross as one-cycle
paths, since the clocks are synchronous.

``rst_n`` resets the core domain and ``axil_rst_n`` the AXI domain. Both are
asynchronous, active low, and each passes a two-register synchronizer on
``clk``. Every other register takes the synchronized reset synchronously, so
every one can be a scan register. Every clock gate of the core is held open
while the core reset is asserted, so every gated register sees edges in
reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset passes the synchronizer (2 cycles, plus 1 for an edge that
falls near the sampling edge), the top's distribution register (1) and the
partitions' input register (1), and then needs one open edge at the clock gate
latch (1) and one edge at every register (1). That is 7 cycles. The AXI
reset passes the same synchronizer (3) and the divider's gate (1), and the
register file then needs one edge (1), and the handshake to the core must be
seen idle by the core for one ``axi_phase`` period (2): 7 cycles. Both minimum
lengths are therefore set to **8 cycles of clk** (8 ns in func mode), and
both are tested at exactly that length.

What each reset does
~~~~~~~~~~~~~~~~~~~~

While the core is in reset, ``chN_tready`` and ``trig_tready`` are 0,
``out_tvalid`` is 0, and AXI accesses to core resources (depth table,
extraction table, status and counters) complete with SLVERR and no effect.
After a core reset no capture has been requested (epoch 0), the depth table
holds 4 bits on every channel, and every count is 0. The ring, scale and
table memories keep their contents. A core reset alone does not touch the
divider or the register file, so if ``CTRL.capture`` is 1 a new capture is
requested once the core reset ends.

While the AXI domain is in reset its ready outputs are 0 and the register
file returns to its defaults, which turns capture off at the next stop point
(below). That spectrum is still packed with the depth table and scales that
the capture started with, because both are held in the core. An access to a
core resource in flight when the AXI reset starts may complete or not.

Capture control
---------------

Capture is off after reset. Slices then accept and drop beats (``tready`` 1)
and track the channel number from ``tuser``. A ``tuser`` at a beat whose
channel number is not 0 sets the sticky alignment error and restarts the
count from 0.

When ``CTRL.capture`` rises, the capture control waits until any earlier
capture has stopped, then

1. increments the epoch, latches the initial scale and clears every slice's
   count (the capture is now busy, ``STATUS.running`` is 1, and depth writes
   are refused),
2. sums the depth table into ``B`` and divides ``2^18 - 128`` by it (about
   300 cycles),
3. waits until stream 0 is 128 beats past a start of spectrum (its channel
   counter is 128), and
4. tells every slice to start at its own next start of spectrum.

Streams must be in step within 64 beats, so all slices start on the same
spectrum. When ``CTRL.capture`` falls the control waits again for stream 0's
channel 128 and tells every slice to stop at the end of its current
spectrum, so all slices stop after the same spectrum. The capture stays busy
until every slice has written its last word. A fall of ``CTRL.capture``
before step 4 abandons the start, with the new epoch kept. Turning capture
on again starts a new ring at spectrum 0. The ring stays readable after a
stop until the next start.

Modes
-----

The two modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and
``scan_en`` are 1 and ``clk`` runs at 100 MHz through every open gate. Scan
ports are declared at every level. Chains are inserted after synthesis.

Clock gating
------------

Clock gates sit at the roots of the ingest, packer, read, extractor and
skid buffer register groups. Each is enabled by the group's valid signals
or the core reset, and opened by ``scan_en``. An idle design (ingest stalled,
no trigger) therefore clocks little beyond the trunks.
