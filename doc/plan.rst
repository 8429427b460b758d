Gorizia-TBC specification
=========================

Gorizia-TBC is the transient buffer controller of a radio array station
processor. It takes the channelized output of 16 inputs as four 64-bit
streams, keeps the last few microseconds of every channel in a ring of SRAM at
a depth chosen per channel, and on a trigger reads a chosen set of channels
and spectra back out as 16-bit samples. It is built in ASAP7 at 1.0 GHz as
four copies of one hardened ring-buffer slice (``tbc_slice``) and one
hardened extractor (``tbc_extract``) under the top level ``tbc_top``.

The ports and registers are specified in the interface document. This
document gives the function, the formats, the
pipeline, clocks and resets, the floorplan and the derived sizes.

Levels and units
----------------

=========== ======================= ====== =================
level       instances               macros cell estimate
=========== ======================= ====== =================
tbc_top     the top itself          0      10,000
tbc_slice   u_slice0 to u_slice3    12     21,000 each
tbc_extract u_extract               1      22,000 at 4 lanes
=========== ======================= ====== =================

Slice ``n`` serves stream ``n``, which carries inputs 4n to 4n+3. Its units,
in data order, are the ingest stage, the power estimator, the scale selector,
a three-cycle beat delay, the requantizer, the packer, the ring control with
its two-word write queue, and the read port.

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

    sum = first ? p : (m << e) + p
    e'  = max(0, bitlength(sum) - 8)
    m'  = sum >> e'                      (truncated)

where ``first`` marks the channel's first beat in the block. Every spectrum
starts at channel 0 and runs up to its last beat, so the slice keeps the
highest channel that the block has received so far, and a beat above it (or
the block's first beat) is a first one. In full spectra that is spectrum
``s mod 32 == 0``. When that spectrum is cut short, the channels above its
last beat start their sums in the next spectrum that reaches them. Example:
with spectrum 32 cut after channel 39, channel 40's block-1 sum covers
spectra 33 to 63.

At the last spectrum of the block (``s mod 32 == 31``) the selector picks the
scale index for the next block from the final value ``P = m' << e'``. The
gain of scale index ``k`` (0 to 15) is ``g(k) = G(k) / 4096`` with::

    G(k) = (k even ? 128 : 181) << (k >> 1)

so ``g`` runs from 1/32 to about 5.66 in steps of 3 dB. The picked index is
the largest ``k`` with ``P * G(k)^2 <= 2^32``, or 0 if there is none. This
aims at an RMS of about 2 per component after the gain, for a channel that
every spectrum of the block reaches. A channel that cut spectra leave out of
part of the block sums fewer samples, so its pick gives it more gain, up to
about 15 dB more when only the last spectrum reaches it. The selector compares
``P`` with the constants ``T(k) = floor(2^32 / G(k)^2)``.

The first block after capture start uses the initial scale that the control
register holds when the capture control takes it, in step 1 of the start
(section Capture control). A change of the initial scale while an earlier
capture still drains therefore reaches the new capture. Every later block uses the scale
picked from the previous block's power. A channel that the block's last
spectrum does not reach keeps its scale for the next block, and a channel
that no spectrum of the capture has reached yet keeps the initial scale. The
slice knows the latter from the highest channel that the capture has
received, in the same way as the block's first beats above.

Requantization and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Codes are mid-rise: a ``d``-bit two's complement code ``v`` stands for the
level ``v + 1/2``. The requantizer computes::

    y = floor(x * G(k) / 4096),  v = saturate(y, -2^(d-1), 2^(d-1) - 1)

for each component ``x`` with the scale index ``k`` of its channel and input.
At depth 1 the code is the sign, and every depth is symmetric about zero.

The extractor outputs, in units of 1/128 of an input step::

    out = ((2v + 1) * R(k)) >>> (k >> 1),  R(k) = (k even ? 2048 : 1448)

This formula is the definition. For even ``k`` it gives ``(2v + 1) / (2 g(k))``
times 128, rounded toward minus infinity. For odd ``k``, ``R(k)`` = 1448 rounds
2048 / sqrt(2), and the output can differ from that quotient by up to 5
units. The largest magnitude is 30,720, so it fits 16 bits.

Scale memories
~~~~~~~~~~~~~~

The scale used for a block is written into the scale memories as the block
first reaches each channel, so the slot of block ``b - 8`` is overwritten from
the first beat of block ``b``. A group of four channels is written when a
spectrum reaches further into it than any earlier spectrum of the block, which
at full length happens once, in the first spectrum. A group that a cut
spectrum leaves short is written with the channels it received when the cut
is seen. Each channel and block has
16 bits (input ``k`` in bits [4k+3:4k]). The two 256 x 64 memories are
addressed by ``{b mod 8, c[7:3]}``. Memory ``c[2]`` holds the channel, in
lane ``c[1:0]`` of the 64-bit word. Eight blocks, 256 spectra, are held.

Accumulator files
~~~~~~~~~~~~~~~~~

Each accumulator file word holds the four 12-bit accumulators of one channel
in bits [47:0] (input ``k`` in [12k+11:12k]) and its four current scale
indices in bits [63:48]. Even channels are in one file and odd channels in
the other, at row ``c >> 1``.

A captured beat reads its channel's word when it enters the slice, and the
power estimator writes the updated word back seven cycles later. After a cut
spectrum a channel can come back within those seven cycles, from three cycles
on. The read then misses the earlier visit's update, so the estimator takes
that visit's word from the pipeline stage that holds it, and every update
lands.

The pick of a block's last spectrum is known only as the visit leaves the
power estimator, six cycles after the read. The requantizer, the packer and
the scale memory writer therefore see each beat three cycles after the power
estimator does. A channel that comes back three to five cycles after its visit
in the last spectrum takes the pick as that visit leaves the estimator, while
the new beat waits in the delay. The word that a visit writes back holds the
index for the channel's next visit: the pick after a visit in the block's
last spectrum, and otherwise the index with which its beat was requantized.
So every record of a block is requantized with the index picked from the
previous block's power, or with the index kept.

Completion and status
~~~~~~~~~~~~~~~~~~~~~

The packer writes its staging word into the ring when the word is full, at
the end of every spectrum and when capture stops, so a word can be written
more than once as it fills. A spectrum is complete in a slice once the word
that holds its last bit is in its bank (for ``B = 0``, once its last beat has
passed the packer). Each slice counts its completed spectra in ``st_done``
(32 bits, wrapping, cleared when a capture is requested) with a sticky bit
``st_wrapped`` once it has wrapped. The count steps at most once in three
cycles. A read can hold back the last word of one spectrum until just before
that of the next, and the later completion is then counted a few cycles late.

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
is accepted at the ``trig_`` handshake. Captures are numbered by an 8-bit
epoch that counts capture requests since the core reset, from 1 to 255 and
then 1 again. Epoch 0 means that no capture was requested. A trigger keeps
the epoch that it was accepted in only until the next capture request: the
extractor sets the epoch of every trigger that it holds to 0 in the cycle
after each change of the epoch at its port, so an epoch that comes round
never makes an earlier capture's trigger current again.
For each beat of spectrum ``s`` of slice ``n`` the extractor takes the slice's
count ``D = st_done`` and wrap bit as they stand at its port in cycle -5, with
cycle 0 the cycle after the beat leaves the head of the check (for a read,
the cycle of ``rqN_valid``, section Pipeline and latencies), and decides in
this order:

1. Missing if the trigger's epoch is 0 or differs from the current epoch,
   which is the case for every trigger accepted before the last capture
   request.
2. Not complete if ``s - D`` (modulo 2^32, as a signed number) is 0 or more.
   The beat then waits while the capture is still running, and is missing
   once it has stopped.
3. Missing if the slice has not wrapped and ``s > D`` as unsigned numbers
   (the spectrum lies before the capture start).
4. Missing if ``D + 2 - s`` (modulo 2^32) is above ``N``, where
   ``N = floor((2^18 - 128) / B)`` is the number of spectra that the ring
   holds with one word to spare (8,191 for ``B = 0``).
5. Missing if ``((D + 2) >> 5) - (s >> 5)`` is above 7, with ``D + 2`` taken
   modulo 2^32 and the difference modulo 2^27: its block's scales are no
   longer held.
6. Otherwise the beat is read, with one exception near the edge below.

Rules 4 and 5 count from ``D + 2`` rather than ``D``, because the slice may
already be writing spectrum ``D + 1`` when it reports ``D``, and the count
reaches the extractor a few cycles late. Spectra of a few beats can carry the
writer further while a read is under way, so a beat that rules 4 and 5 would
refuse if they counted from ``D + 8`` is near the edge. Such a beat is read,
and then the extractor looks at the count again: if ``st_done`` at its port
in cycle 3 is ``D + 2`` or more, the beat goes out missing. A capture request
clears the counts, so a beat whose cycle 3 falls within 15 cycles after the
epoch changed at the extractor's port keeps its read. Counts step at most
once in three cycles, so only spectra of about eight beats or fewer bring two
steps into those eight cycles. Full spectra always get the whole window.
Section Window margin derives both margins.

A missing beat is sent as zero samples with ``out_tuser`` set, and the
missing counter counts it. An entry of depth 0 sends zero samples with
``out_tuser`` clear, without a read or the window check, so its beats never
wait and are never missing. A capture request changes the epoch at once, so
all other unread beats of triggers of an earlier capture go out as missing
from then on. The slices start writing at least 128 cycles later, after every
issued read has returned.

Example: ``B = 8192`` gives ``N = 31``. With ``D = 100`` a beat of spectrum
71 is read and one of spectrum 70 is missing (``102 - 70 = 32 > 31``).
Spectra 71 to 76 are near the edge (``108 - 76 = 32``), so a beat of them is
also missing if the slice's count has reached 102 by cycle 3 of its read.

At the top level's ports the cycles of a beat are not visible. While the
count of a slice moves, a beat at the boundary of rules 2, 4 and 5, or near
the edge, can therefore go either way as seen from the ports. Once the count
stands still the outcome is exact.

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

At 2 or 3 lanes the unpack takes two phases, so the FIFO write is at cycle 10
and the first beat leaves at ``o_`` 11 cycles after ``rq_valid``.

The round trip is 9 cycles at 4 lanes and 10 at 2 or 3 lanes, against the
bound of 11. An idle design takes 23 cycles at 4 lanes (24 at 2 or 3) from a
trigger's acceptance at ``trig_`` to its first output beat at ``out_``: the
round trip and 14 cycles of skid buffers, the extractor's port register,
trigger queue, table read, address unit, window check and output
register. Every slice has the same
latency, so returns arrive in issue order. The extractor issues a beat only
when it has reserved a place in its output FIFO, whose 16 beats cover the
round trip and the registered ready from the top. With ``out_tready`` high the
issue rate is one beat a cycle at 4 lanes and one in two cycles at 2 or 3
lanes.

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

======== ============================= ================ ===========================================
clock    source                        period           used by
======== ============================= ================ ===========================================
clk      port ``clk``                  1.0 ns in func,  everything but the AXI4-Lite slave
                                       10 ns in shift
clk_axi  the divider's clock gate      2.0 ns in func   AXI4-Lite slave and register file
======== ============================= ================ ===========================================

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
every one can be a scan register. Every group gate of the core is held open
while the core reset is asserted, so every gated register with a reset sees
edges in reset. The data gates of the next section serve only registers
without a reset, so their enables leave the reset out.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset reaches its last register at most 8 cycles after the port
falls: the synchronizer (2 cycles, plus 1 for an edge that falls near the
sampling edge), the top's two distribution registers (2), the partitions'
input register (1), the clock gate's latch (1) and one edge at the register
(1). The delay does not shorten the pulse. The pulse loses at most one cycle
in the synchronizer, and a gated register then needs one cycle for its gate to
open and one edge with the reset applied, so 3 cycles would clear every
register. The AXI reset passes the same synchronizer (3 cycles) and the
divider's gate (1), the register file then needs one edge (1), and the
handshake to the core must be seen idle by the core for one ``axi_phase``
period (2), which needs 7 cycles.

Both minimum lengths are set to **8 cycles of clk** (8 ns in func mode), the
longer of the two needs with one cycle to spare, and both are tested at
exactly that length.

What each reset does
~~~~~~~~~~~~~~~~~~~~

While the core is in reset, ``chN_tready`` and ``trig_tready`` are 0,
``out_tvalid`` is 0, and AXI accesses to core resources (depth table,
extraction table, status and counters) complete with SLVERR and no effect.
An access to a core resource in flight when the core reset starts ends either
with SLVERR and no effect or with OKAY and its effect.
After a core reset no capture has been requested (epoch 0), the depth table
holds 4 bits on every channel, and every count is 0. The ring, scale and
table memories keep their contents. A core reset alone does not touch the
divider or the register file, so if ``CTRL.capture`` is 1 a new capture is
requested once the core reset ends.

While the AXI domain is in reset its ready outputs are 0 and the register
file returns to its defaults, which turns capture off at the next stop point
(below). That spectrum is still packed with the depth table and scales that
the capture started with, because both are held in the core. An access to a
core resource in flight when the AXI reset starts may complete or not. A
``CTRL`` write in flight may take effect or not, and a capture that it
requests is then abandoned by the reset, with the new epoch kept.

Capture control
---------------

Capture is off after reset. Slices then accept and drop beats (``tready`` 1)
and track the channel number from ``tuser``. A ``tuser`` at a beat whose
channel number is not 0 sets the sticky alignment error and restarts the
count from 0. During a capture it also ends the current spectrum early: that
spectrum still counts as complete and the ring still advances by ``B``, and
the records of the channels it did not receive hold whatever the ring held
before. A read of such a record gives whatever its word and scale slot hold
at the time of the read, so its samples are free (``out_tuser`` clear). The
first ``tuser`` after a core reset only sets the count.

Starts of spectrum must be at least three beats apart. A slice then
completes at most one spectrum in three cycles on average, the rate for
which its status unit and its bank write queue are sized, so two starts of
spectrum one or two beats apart during a capture are outside the
specification. Nothing checks this at the ports.

When ``CTRL.capture`` rises, the capture control waits until any earlier
capture has stopped, then

1. increments the epoch, latches the initial scale and clears every slice's
   count (the capture is now busy, ``STATUS.running`` is 1, and depth writes
   are refused),
2. sums the depth table into ``B`` and divides ``2^18 - 128`` by it (272
   cycles), while new triggers are held in the top's skid buffer so that no
   trigger of the new epoch meets the old ``B``,
3. waits until the beat of stream 0's channel 128 arrives in a cycle in
   which every stream is at channel 64 or more (the start point), and
4. tells every slice to start at its own next start of spectrum after that
   beat.

Each stream must be within 64 beats of stream 0. At the beat of stream 0's
channel 128, a stream that is still in the same spectrum is then at channel
64 or more, while one that has passed a spectrum cut short is below channel
64 of the next. In that case the control waits for stream 0's next spectrum,
so all slices start on the same spectrum. The slices act on every beat after
the start point, so a start of spectrum on the very next beat of any stream
already begins the capture. When ``CTRL.capture`` falls the control waits
for the next such point (the stop point) and tells every slice to stop at
the end of its current spectrum, so all slices stop after the same spectrum.
A spectrum of stream 0 cut before the beat of its channel 128 gives no start
or stop point. The capture stays busy until every slice has written its last
word and counted its last spectrum, and the extractor takes the fall of busy
as late as the counts that it decides on, so a beat of the last spectrum is
read and does not go out missing. A fall of ``CTRL.capture`` before step 4
abandons the start, with the new epoch kept. Turning capture on again starts a new ring at spectrum 0. The
ring stays readable after a stop until the next start. ``CTRL.capture`` is
followed as a level, so a request that has fallen again by the time the
earlier capture has stopped requests nothing.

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

At full load the group gates are open in nearly every cycle, and a flop
costs about 1.3 uW in every cycle in which it takes an edge, whether its
data changes or not. Data registers that change far less often than their
group is busy therefore have gates of their own on the free clock, enabled
in the cycles that load them:

=================================== ====== ===================== ==========
registers                           flops  enable                open at
                                                                 full load
=================================== ====== ===================== ==========
slice: scale writer's lanes, reach  209    ``load``              3.1%
and queue words
slice: write-queue data, place 0    128    the place takes a     22%
                                           word that will be
                                           valid
slice: write-queue data, place 1    128    as for place 0        0%
slice: read mux                     144    ``access_valid``      25%
slice: read return                  144    ``mux_valid``         25%
extractor: return register of each  144    that slice's return   25%
slice                                      in flight
=================================== ====== ===================== ==========

The write queue's word, flag and end bits stay on the packer's clock. They
stand beside the banks' grant logic, about 110 um from the data words, and
one gate over both made that branch the latest of the slice's tree (run
r10). The read gate keeps only the bank and lane selects, which stand
beside the banks they select. On the free clock their leaf tree would run
all the time, and cost 0.06 mW a slice at idle (run r11).

Floorplan
---------

The die is about 380 x 476 um. The four slices stand in one column along the
west edge, ``u_slice0`` at the north, with 12 um channels between them.
``u_slice0`` and ``u_slice1`` are placed R0, and ``u_slice2`` and ``u_slice3``
are mirrored about the x axis (MX), so the port corners of ``u_slice1`` and
``u_slice2`` face each other across the middle channel. Each slice's x is set
so that its clock pin, on M5 at the middle of its south edge, lies on an M5
track of the top (9.984 um rather than 10 um). Sixteen nanometres off the
track, the router found no access point for two of the four clock pins.
``u_extract`` stands in the east column, 12 um from the slices and centred on
that channel. For the estimated outlines the partitions sit as follows, with
the origin at the south-west corner of the die.

=========== =========== ================= ==========
instance    orientation lower left (um)   size (um)
=========== =========== ================= ==========
u_slice0    R0          10, 361           290 x 105
u_slice1    R0          10, 244           290 x 105
u_slice2    MX          10, 127           290 x 105
u_slice3    MX          10, 10            290 x 105
u_extract   R0          312, 168          55 x 140
=========== =========== ================= ==========

Across, the die holds a 10 um strip for the ingest skid buffers and the stream
pins, a 290 um slice, a 12 um channel, the 55 um extractor and a 10 um pin
ring, which is 377 um and leaves 3 um to spare. Down, it holds four 105 um
slices, three 12 um channels and a 10 um ring at each end, which is 476 um.
The ingest skid buffers sit in the west strip, each next to its own slice,
with the stream pins in lane order from north to south. The AXI4-Lite slave,
the register file, the divider and the reset synchronizers sit north of the
extractor under the ``s_axil_`` pins, the trigger skid buffer south of it over
the ``trig_`` pins, and the output skid buffer at the east edge by the
``out_`` pins. The ring along the north, east and south edges carries the scan
and test pins.

Slice
~~~~~

In its own frame a slice is about 290 x 105 um. Its twelve macros stand in one
row along the north edge: the two accumulator files at the west end by the
power estimator, the eight ring banks, and the two scale memories at the east
end by the read port. The logic band runs along the south edge, from the
ingest port at the south end of the west edge to the request, return and
status ports at the south end of the east edge. The clock pin is at the
middle of the south edge (section Clock tree).

Every signal pin of these macros is on M4 at its west edge, so each macro has
a pin channel on its west side in which the wires turn south on M3 and M5 to
the logic band. The kit's technology LEF gives a pitch of 36 nm on M2 and M3,
48 nm on M4 and M5 and 64 nm on M6 and M7. M3 and M5 together offer 1/0.036 +
1/0.048 = 48.6 vertical tracks per um, or 34 at 70% use. A bank's 267 signal
pins therefore need 7.9 um, and we give every macro a 9 um channel to leave
room for the keep-out at the macro edge. The accumulator files (210 pins,
6.2 um) and the scale memories (139 pins, 4.1 um) need less, and their spare
width is left to placement. The row is 2 x 8.36 + 10 x 16.72 = 183.9 um of
macros and 12 x 9 = 108 um of channels, 292 um in all, which sets the slice
width of about 290 um.

The macros of a slice cover 8 x 1,404.5 + 2 x 702.2 + 2 x 280.9 = 13,202 um2.
A 290 x 105 um outline is 30,450 um2, which at 54% holds 16,443 um2, so it
leaves 3,241 um2 for 21,000 cells. That is 0.15 um2 a cell, a usual average
for ASAP7 logic with many registers (a scan register is 0.36 um2, a two-input
gate 0.06 to 0.09 um2). The banks are 84 um tall, so the logic band is 21 um
high and 6,090 um2, and the cells fill it to about 53% before they use any pin
channel.

Extractor
~~~~~~~~~

The extractor is about 55 x 140 um. Its outline of 7,700 um2 at 55% holds
4,235 um2, of which 702 um2 is the table, leaving 3,533 um2 for 22,000 cells
(0.16 um2 a cell). The returns of ``u_slice1`` and ``u_slice2`` come in on its
west edge, those of ``u_slice0`` on its north edge and those of ``u_slice3``
on its south edge. The table stands by its north edge, the trigger comes in on
its south edge and the output leaves on its east edge. Its height of 140 um
spans the port corners of both middle slices and leaves the north and south
edges free for the outer two.

Buses
~~~~~

Each slice exchanges 201 signals with the extractor: a 145-bit return
(``rt_valid``, 128 data bits and 16 scale bits), a 23-bit request
(``rq_valid``, 11 address, 8 channel and 3 block bits) and 33 status bits. No
bus runs along a channel, because a 12 um channel cannot carry them. M2, M4
and M6 give 12/0.036 + 12/0.048 + 12/0.064 = 333 + 250 + 187 = 770 horizontal
tracks in 12 um, or about 540 at 70% use, while the returns and requests of
four slices alone are 4 x (145 + 23) = 672 wires.

The buses of ``u_slice1`` and ``u_slice2`` only cross the 12 um gap to the
extractor, straight across on horizontal tracks. M4 and M6 give 25.5 usable
tracks per um of edge, so the 402 wires of both slices take about 16 um of the
extractor's 140 um west edge, and each slice's 201 take 8 um of its 21 um
logic band edge. The buses of ``u_slice0`` and ``u_slice3`` leave their port
corners eastward, cross the same gap above and below the extractor, and run
about 60 to 120 um down and up the east column to its north and south edges.
The column is top-level area, 58 um wide, where M5 and M7 alone give about
1,480 usable vertical tracks against 201 wires. The congestion of the east
column and of the channels is to be read from the global route map of
``tbc_top``.

Outlines
~~~~~~~~

Outlines are rectangles. A slice's core is its synthesized cell area plus
13,202 um2 of macros, divided by 0.54. The extractor's core is its synthesized
cell area plus 702 um2, divided by 0.55. Utilization counts cells and macros
over the core. A slice keeps the width of its macro row, and the height takes
the rest. The extractor keeps a core height of 140 um, and the width takes
the rest. The core sits 1.08 um inside the die on every side.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bf4693b, whose last change gave the extractor's
table request a port register (the clock gate it opens can't take its enable
straight from a port). A later RTL change needs a reason from a report, a
review or a failing test. The outlines below follow from the synthesis of
that RTL and are fixed with it.

=========== ====================== =========== ===================== =====================
level       die (um)               die (um2)   core (um)             start utilization
=========== ====================== =========== ===================== =====================
tbc_slice   294.084 x 101.250      29,776      291.924 x 99.090      53.88% (target 54%)
tbc_extract 53.406 x 142.290       7,599       51.246 x 140.130      54.98% (target 55%)
tbc_top     379.512 x 461.160      175,016     377.352 x 459.000     partitions and channels
=========== ====================== =========== ===================== =====================

For example, the slice's synthesized cells take 2,384 um2 and its macros
13,202 um2, so its core needs 15,586 / 0.54 = 28,863 um2. The macro row with
its pin channels sets the core's width at 291.9 um, so its height is 98.9 um,
rounded up to 367 rows of 0.27 um (99.09 um). The top holds the column of
four slices with three 12 um channels, the 10 um rings at the north and
south ends, and across it the 10 um ingest strip, a slice, a channel, the
extractor and the 10 um east strip.

Clock tree
----------

The targets are 600 ps of insertion for ``clk`` and 100 ps of skew over the
sinks of each clock across all levels, at SS. ``clk_axi`` gets 710 ps, 110 ps
more, for the divider's gate. The budget is split at the partitions' clock
pins. Each partition's tree is built first, and the top delivers the edge at
every partition pin early enough that the partition's own insertion still
ends within 600 ps.

Stage delays
~~~~~~~~~~~~

The budget rests on three delays, read at SS after the tree with placement
parasitics (run r5, clock wires estimated on M5):

=============================================== ===========
stage                                           delay at SS
=============================================== ===========
``BUFx16f`` driving 60 to 75 um of trunk        50 ps
``BUFx16f`` driving about 115 um of trunk       65 to 75 ps
clock gate (``ICGx3``) below a tap              40 to 55 ps
leaf tree of the builder, 100 to 400 registers  60 to 125 ps
``BUFx4`` balance stage below a gate            26 ps
=============================================== ===========

A buffered 100 um of trunk therefore costs about 65 ps, and a branch to any
register inside a partition costs the trunk's stages, one gate and a leaf
tree.

Partitions
~~~~~~~~~~

The registers of a partition are cut into equal regions over their bounding
box: four columns in the slice (about 70 x 40 um each) and four rows in the
extractor (about 50 x 35 um). A trunk of ``BUFx16f`` buffers, each standing
halfway between its two halves, reaches a tap buffer at the centre of the
registers of each region, so every tap sees the same number of stages and
about the same wire. Every register group of the specification (section
Clock gating) gets its own copy of its gate at each tap whose region holds
its registers, or several copies where a region holds more than 400 of them,
each over a band of the registers. All copies have the same enable and test
enable as the synthesized gate. The registers that no gate serves get one
``BUFx12`` a region at the tap, which stands for the gate. A region's part
of a group (or of the free registers) with fewer than 20 registers, one
leaf cluster of the builder, gets no copy of its own and joins the nearest
other part of the group. In run r5 a single read-port register had its own
copy, for which the builder made no leaf tree, and it arrived 89 ps ahead of
the mean at sign-off.

The tree builder then makes a leaf tree below every gate and matching
buffer, and nothing else. It adds no delay buffers, because it never sees
the trunk. It balances each leaf tree alone, and the tree's depth follows
the copy's size. In run r5 the copies of fewer than 70 registers got two
levels (55 to 80 ps) and those of 230 to 360 registers three (105 to
125 ps), so the branches ended 60 ps apart from their size alone. The tree
script therefore times the built tree and gives every branch that ends
earlier than the latest by half a stage or more some ``BUFx4`` stages
between its gate and its leaf tree, where they toggle only while the group
is enabled. A memory branch gets them ahead of its ``BUFx16f``. The builder
also hangs a register that its clusters leave over on a buffer of an upper
level, about 45 ps early, and such a register is moved to the nearest leaf
buffer first. Where the builder copies a gate whose registers lie in
clusters far apart, it hangs the copy on the gate's own tap net wherever
the copy stands. The script moves each such copy to the tap of its own
region and balances it as a branch of its own.

The balance works on placement estimates, so the routed tree is read again
after the ECO, in the slew stage. A leaf buffer that stands far from its
registers leaves a slow edge that no larger buffer mends, since the wire's
own resistance sets it. Where a leaf's slowest clock pin is over 55 ps at
SS and 25 ps or more slower than its buffer's output, the buffer moves to
the centre of its registers. In every leaf, a register over 55 ps that
stands more than 20 um from its buffer moves to a nearer leaf of the same
gate or gets a buffer halfway along its wire.
A branch whose latest register ends more than 35 ps after the mean at SS
loses short buffers until that register is within 25 ps. Sessions at FF
and then at SS repair hold, since these changes move arrivals, and the
ECO before them repairs hold at FF only. In run r14 this took
the slice's worst clock slew at TT from 77.1 to 56.7 ps and the extractor's
from 68.2 to 51.0 ps.

Each memory's gate stands beside the memory's clock pin, so that it drives
no long wire. It is the kit's ``ICGx8DC``, whose output slew into the two
25 fF clock pins of an accumulator file is about 100 ps at SS (the
``ICGx1`` of the first pass gave 0.65 ns into the same load). The memory
gates of a region share one ``BUFx16f`` at their centre, fed from the
region's tap, which stands for the registers' leaf tree.

The clock pin of the slice is at the middle of its south edge, beside the
trunk's centre, and that of the extractor at the middle of its west edge, in
line with the top's channel between ``u_slice1`` and ``u_slice2``. With the
pin at the east edge, as in the first pass, the slice's clock first crossed
137 um to its centre, which cost 94 ps.

For the slice the budget works out as follows. The pin drives the centre
buffer directly (about 50 ps), the centre drives two buffers 75 um away
(50 ps), and each of those two taps 37 um away (50 ps). A gate adds 45 ps and
the leaf tree 60 to 125 ps, so the registers see 240 to 325 ps. Run r5
measured 237 to 324 ps after the tree, with the memories at 249 to 291 ps. The
extractor's regions are smaller and measured 183 to 261 ps. The balance
brings every branch level with the latest one. Built again from the r5
placement, the slice's registers then ended at 309 to 343 ps at global
route and the extractor's at 246 to 279 ps, against 181 to 337 ps and 192 to
265 ps without it.

Top
~~~

The ``clk`` pin is on the west edge, level with the channel between
``u_slice1`` and ``u_slice2``. The slices' clock pins are at the middle of
their south edges, and ``u_slice2`` and ``u_slice3`` are mirrored, so the
four pins lie in the three channels: ``u_slice0`` in the upper,
``u_slice1`` and ``u_slice2`` facing each other in the middle one and
``u_slice3`` in the lower. The global router takes no M7 over the
partitions (run r5), so the top's trunk keeps to the strips and channels.
A root buffer by the pin feeds one node in the west strip level with each
channel, over three wires of the same length (113 um, the middle node at
the end of a detour up and down the strip), and each node feeds a tap
beside each pin of its channel over 152 um along the channel, with a
``BUFx16f`` repeater every 80 um. The extractor's branch runs from the root
along the middle channel to its west edge, 309 um. Each partition's
registers then end at its pin's arrival plus its insertion delay from its
timing view, and a branch that ends earlier than the latest by half a short
buffer or more gets short buffers ahead of its tap, measured once the trunk
is built.

The top is laid out up to detailed routing against its partitions' views
as routed, before their ECO, so that its placement, tree and routing run
beside their ECO. Its own ECO, slew stage and sign-off read the final
views. The ECO adds no cell to a partition's tree, but the slew stage
gives a far register a buffer halfway along its leaf wire, which ends that
register later. In run r17 the extractor's latest register moved from
230.5 to 243.4 ps at SS and its earliest not at all, so the top's tree
planned that partition 12.9 ps early at its latest register, and only the
top's ECO sees it. The partitions' pins and blockages do not change after
routing, and the make stops if a final LEF differs from the routed one.

At placement parasitics and SS the root, a node and a tap cost 42, 65 and
90 ps, so the slices' pins see the edge at 198 to 223 ps and the extractor's
at 227 ps, and with their own trees the slices' registers end at 435 to
547 ps. In the first version of run r5 the trunk ran down the middle of the
slices on M7, 114 um shorter on paper, and the router took it round the
slices instead.

The top's own registers (the ingest skid buffers in the west strip, the
AXI4-Lite slave, the register file and the output and trigger buffers in the
east column) are cut into groups. Each gated group keeps its gate, and the
free registers near a tap are cut into bands of at most 40 registers, a band
ending wherever the registers leave a gap of more than 20 um. A band would
otherwise reach round the extractor, whose north and south ends both hold
top registers. Each group's gate or one ``BUFx12`` for a band stands at the
centre of its registers, moved to the nearest point outside the partitions
where the centre falls on one.

Each group is fed over a line of its own that starts with a ``BUFx12``
beside a buffer of the trunk. The line may not cross a partition, because
the partitions take every layer up to M6 and M7 runs only north to south,
so a line drawn straight across the extractor was routed round it and
arrived up to 140 ps late. Its path is the shortest one through the
strips and channels, found by a breadth-first search over a 2 um grid of
the core. A ``BUFx16f`` every 80 um along the path carries the edge, as on
the trunk (about 47 ps a stage), and ``BUFx4`` buffers at the group's end
(about 30 ps each) make up the rest. Each group takes the latest trunk
buffer from which its line and its own gate and leaf tree still end at the
mean of the partitions' registers, which is each partition pin's arrival
plus the partition's insertion delay from its timing view at SS. After the
lines are built they are measured once, and a group that ends early by half
a short buffer or more gets the short buffers that it lacks.
The output skid buffer's group ends 25 ps after that mean. Its
``out_tready`` input reaches the load enables of all 130 bits of both
entries, and its 450 ps budget counts from the mean late arrival while the
registers are timed with their own early one, which left the top 9.8 ps
short of setup at SS in run r13. The 25 ps keeps the group within the 50 ps
that port registers allow.

For example, the output skid buffer's 395 registers stand in the 8 um strip
between the extractor and the east edge. Its line starts on the extractor's
branch in the middle channel, turns south in the strip between the slices
and the extractor, passes the extractor's south end and runs north to the
gate, about 270 um in all. With the line drawn across the extractor and a
``BUFx12`` every 60 um (run r5), its registers arrived at 606 ps. Round the
extractor with the same repeaters they arrived at 548 ps, and with
``BUFx16f`` repeaters at 502 ps (run r6, trials on r5's placed top). In run
r6 the top's registers arrive at 469 to 511 ps at global route, against 476
to 633 ps in run r5.
``clk_axi`` leaves the divider's gate in the east column like any other
group, so its registers are balanced with those of ``clk``. Each lockup
latch of a scan chain stands beside the ``clk_axi`` register that drives it.

Every SRAM clock pin is a leaf behind the gate of its group. With ingest
stalled and no trigger, only the trunks, the taps, the gates, the matching
buffers of the free registers with their leaf trees and the ``clk_axi``
registers still toggle. This matters because at idle the tree alone comes
close to the 15% limit.

The first pass (runs r3 and r4) used the tree builder alone. It balanced the
ungated registers of a partition against its gated groups with chains of up
to 13 delay buffers, so the slice's registers arrived 374 to 571 ps after its
clock pin at SS. Each memory's ``ICGx1`` stood in the logic band and drove
its macro's clock pin over a long wire, with a slew of up to 0.61 ns. At the
top the builder met the partitions' insertion with about 600 ps of delay
buffers ahead of every top register, which then arrived 925 to 1,160 ps
after the ``clk`` pin.

Standard-cell power
-------------------

The standard cells' power is judged over two windows of the workload run,
full load (10,883 to 19,075 ns, every stream at full rate and triggers back
to back) and idle (22,378 to 26,474 ns, ingest stalled, no trigger, clocks
running). The run simulates the final netlists of all levels together, and
OpenSTA computes each window's power at the typical corner with every
level's final SPEF (``make check-idle-power``). Release 1.0 took 72.98 mW at
full load and 6.58 mW at idle, 9.0%. ``make power-breakdown`` shares the
same figures out by level and by class in the same session.

That is the figure that stands for the chip at full load, since every
level runs in its place at the activity of the same window. ``signoff``
reports less for the partitions (9.28 mW a slice and 6.10 mW for the
extractor, after its memories) because their configurations set no power
window, so it averages each partition over its whole workload run, of
which full load is 31%. The top's own run takes the full-load window, and
counts each partition with the power of the partition's own run. Over the
whole run the breakdown gives 9.31 mW a slice and 6.07 mW for the
extractor (run r9), so the windows explain 23.2 mW of the 23.7 mW between
``signoff``'s 49.3 mW of standard cells and the check's 73.0 mW.

The classes below come from run r9, on release 1.0's partitions as routed
before the ECO, with the top's synthesized netlist, which has no tree or
wires yet. The top's row and the long wires between the partitions are
therefore left out, and the table will be redone on the final layouts.

======================================= ========== ========= ==========
class at full load (mW)                 each slice extractor partitions
======================================= ========== ========= ==========
registers, internal                     4.45       6.35      24.14
repair buffers                          3.94       1.30      17.04
clock, leaf buffers                     1.41       2.33      7.99
combinational logic                     2.16       1.56      10.22
clock, register and memory clock pins   0.72       1.18      4.05
clock, trunks, taps, gates and balance  0.27       0.18      1.27
hold buffers                            0.16       0.21      0.85
registers, output switching             0.18       0.19      0.90
level                                   13.29      13.31     66.45
======================================= ========== ========= ==========

The registers dominate. A flop costs about 1.3 uW in every cycle in which
it takes an edge, whether or not its data changes, and at full load the
group gates are open in nearly every cycle: the extractor's registers take
an edge in 99.9% of the cycles and change in 4.4%. The repair buffers come
next, most of them from the gain buffering of the slice's placement
(5,218 buffers a slice). Leakage is 0.19 mW of the total.

Three changes follow from this table. The slice's placement no longer
uses gain buffering, which cut its repair buffers from 3.8 to 1.6 mW at
the clock tree stage (run r10). Data registers that change rarely have
gates of their own (Clock gating), and the slice's leaf trees use
``BUFx4`` buffers without the tree builder's dummy loads (run r11). At the
same routed stage as the table above, the slice then takes 9.91 mW and the
extractor 12.51 mW, and all levels 54.35 mW at full load and 4.35 mW at
idle, against 68.64 and 4.69 mW (run r12). The registers take 3.3 mW less
in all, the repair buffers 2.7 mW less in each slice and the leaf buffers
2.2 mW less in all.

On the final layouts of release 1.1's candidate (run r12, with the slew
stage of 464fe54) ``make check-idle-power`` gives 58.66 mW at full load,
19.6% below release 1.0, and 6.19 mW at idle, 10.6% of full load.
``signoff`` gives 31.35 mW a slice, 7.41 mW for the extractor and 138.84
mW for the top, against 33.58, 7.78 and 148.18 mW; the top's own cells
take 6.01 mW of its figure. ``make power-breakdown`` on those layouts
(e075e89) gives, of the 58.66 mW at full load: registers 22.69 mW inside
and 3.10 mW at their outputs, combinational logic 10.96 mW, leaf buffers
7.01 mW, repair buffers 6.66 mW, register and memory clock pins 3.72 mW,
hold buffers 1.75 mW, the top's clock trunk and repeaters 1.17 mW, the
partitions' clock trunks and taps 0.67 mW, balance stages 0.44 mW, clock
gates 0.21 mW, and the long wires between the partitions 0.28 mW. By level the top takes 6.20 mW, the
extractor 12.57 mW and each slice 9.95 to 9.99 mW. At idle the top takes
2.25 of the 6.19 mW, 1.17 of it in its clock trunk, which runs as at full
load. The same figures for release 1.0's final layouts have not been
made.

Power grid
----------

Each partition keeps its grid within M6. The standard-cell rails feed up to
straps on M5 and M6, the macros (power pins on M4) get M5 straps over them,
and the partition's supply pins are its M6 straps, 0.288 um wide with one of
each rail every 5.4 um. The top carries its grid on M7, M8 and M9. M9 straps
run north to south and M8 straps east to west, both 2 um wide with one of
each rail every 6 um. M7 only lands this mesh on the M6 straps below it, in
VDD and VSS pairs of 0.544 um straps every 21.6 um, and one pair of every
partition stands on the middle of its supply pins. The grid is fed from an
assumed bump array with a 16 um pad of each rail every 50 um on M9, the VSS
pads shifted by 25 um both ways from the VDD pads and the array centred on
the die. That gives 72 VDD and 63 VSS pads, and a pad's supply pin is the
pieces of its own rail's M9 straps under it.

The static drop limit of 3% is split between the levels, because their drops
add. At 0.7 V, the typical corner at which the drop is judged, the top may
drop 2% (14 mV) from a bump to a partition's M6 pins, and each partition 1%
(7 mV) from there to any cell or macro pin. We size the top for 1.5%
(10.5 mV) to keep a margin.

The currents come from the power of the workload run. Each hardened block
counts with the power of its own run.

=================== ========== =========================
load                power (mW) current on each rail (mA)
=================== ========== =========================
each slice          34.1       48.7
extractor           7.8        11.2
top's own cells     7.1        10.1
whole die           151.4      216
=================== ========== =========================

We take the resistances that the drop analysis uses, 0.38 ohm a square on
M6, 0.40 on M7, M8 and M9, 8.2 ohm a cut on V6 and V7 and 6.3 on V8. The
kit's extraction rules give the same for M7 and a little less for M8 and M9
(0.34 and 0.36), so the estimates below lean to the safe side. A layer of
straps of width w, one of each rail every p, conducts along the straps like a
sheet of R = 0.40 p / w ohm a square.

Loads
~~~~~

Spread over the die, 216 mA is 1.2 uA per um2, or 3.1 mA for each 50 um bump
site, and any mesh of a few ohms a square carries that with a millivolt or
two. The partitions set the grid instead, because the drop analysis sees a
hardened block as one load on each supply pin, drawn at the middle of the
pin. The 19 pins of each rail of a slice have their middles on its vertical
centre line, so a slice draws its 48.7 mA along a line 101 um long, 2.56 mA
on each pin. The top must bring that current to the line on M8 and M9 and
then down into the pins close to their middles. The extractor draws its
11.2 mA the same way, on 26 pins, and needs nothing more.

Mesh
~~~~

The current reaches a slice's centre line on M8 from the columns of bumps on
either side. A line load of i mA per um that lies d1 and d2 from the two nearest
columns (d1 + d2 = 50 um) drops about i R d1 d2 / 50 on the way in, where R
is the sheet resistance of M8. For a slice i is 48.7 / 101 = 0.48 mA/um, and
at worst the line lies midway between two columns, which costs
0.48 x 12.5 = 6.0 mV for each ohm of R. The kit's DRC deck allows
M8 and M9 at most 2 um of width and wants 1 um of space beside a strap that
wide, so their densest mesh is 2 um straps every 6 um a rail, with
R = 0.40 x 6 / 2 = 1.2 ohm. That is 7.2 mV in the worst case. Half that
density would double it and miss the aim. M9 gets the same straps, because it
carries the bumps' current along the columns and past the partitions.

For example, the centre line of every slice lies at x = 157.0 um, 17.3 um
east of a column of VSS bumps and 32.7 um west of the next one, so its VSS
drop on the mesh is 0.48 x 1.2 x 17.3 x 32.7 / 50 = 6.5 mV. The nearest VDD
column is 7.7 um away and gives 3.8 mV.

Landings
~~~~~~~~

M8 runs parallel to the M6 pins, so M7 straps land the mesh on them. A pin
0.288 um wide has 1.32 ohm/um, so a pin's 2.56 mA loses 1.7 mV for every
micron between the pin's middle and the landings on either side of it. One
M7 pair therefore stands on the middle of every partition's pins, with its
VDD and VSS straps 0.31 um either side of it. The pin then costs
2.56 mA x 1.32 ohm/um x 0.31 um = 1.0 mV, and the V6 array under the strap
(7 x 4 cuts at 0.078 um, 0.29 ohm) another 0.75 mV. The V7 arrays between M7
and M8 (7 x 26 cuts) and the V8 arrays between M8 and M9 (17 x 18 cuts at
0.114 um) add a fraction of a millivolt. The other pairs follow every
21.6 um. They serve the partitions' current as it really is, spread along
the pins, where 2.56 mA over 292 um with a landing every 21.6 um drops
0.7 mV in the pin. The same pairs land on the top's own M6 straps in the
channels and strips.

The pairs take 1.1 um of every 21.6 um, 5% of the tracks of M7, which stays
the top's signal layer. Stacked vias from M9 down to M6 would have saved M7
straps, but they need landing pads on M8 too, and between M8 straps this
dense the 1 um of space that the deck wants leaves no room for the pads of
the other rail.

Pads
~~~~

A bump feeds the M9 straps under its pad. Next to a slice's centre line about
four bumps of a rail carry most of the slice's 48.7 mA, 12 mA each, and the
current spreads out of the pad into a mesh of 1.2 ohm a square. From a pad of
equivalent radius a to a distance of 25 um that costs about
12 mA x 1.2 ohm / 2 pi x ln(25 / a). A 16 um pad (a = 9 um, two or three
straps of its rail) costs 2.3 mV, and a 6 um pad on a single strap 4.6 mV.

Result
~~~~~~

The estimate for a slice's VSS pins adds up to 6.5 mV on the mesh, 2.3 mV
out of the pads and 1.75 mV in the landing, 10.5 mV or 1.5%. It is on the
safe side, because the current also reaches the line from the bumps north and
south of the slice. The first grid (run r4) had M8 and M9 straps of 1.6 um
every 50 um a rail, a sheet of 12.5 ohm a square, single-point bumps of
1.6 um and M7 pairs every 10.8 um at no fixed place on the pins. The drop
analysis of the sign-off, run on the routed top of run r4 with its M7 to M9
grid and bumps replaced by this grid, gives the following.

========== ====== ====== ==========================================
grid       VDD    VSS    worst point
========== ====== ====== ==========================================
run r4     8.51%  5.85%  u_slice3, both rails
this grid  0.77%  0.81%  top cells north of u_slice1 (VDD), u_slice3
                         (VSS)
========== ====== ====== ==========================================

With the slice's own drop (0.57% on VDD, 0.54% on VSS) the worst rail drops
1.35% in all, against the limit of 3%. The SRAM figures rest on an assumed
power and typical-only models, so every drop figure here is an estimate.

Scan
----

Scan is full. Chains hold at most 250 registers and stay inside one level.
They are stitched by location after placement, with a lockup latch wherever a
chain passes between registers on different clocks (``clk`` and ``clk_axi`` in
the top). A chain never ends on the first stage of a synchronizer, so that no
scan output is driven by a register that samples an asynchronous pin.

The slice has 16 chains, the extractor 20 and the top 8, which gives the 92
scan ports of the top. We first planned 16 for the extractor from an estimate
of 4,000 registers, but its first synthesis gave 4,688, more than 16 chains
of 250 hold. The counts below are those of the synthesis in run r13 (the
top's at 10bccfa). The top has 2 registers to spare, so a third added there
needs a ninth chain and two more scan ports.

=========== ====== ======== ========= ==================================================
level       chains capacity scan regs longest chain and largest groups
=========== ====== ======== ========= ==================================================
tbc_slice   16     4,000    3,468     217; depth table copy 512, staging word and write
                                      queue 534, read port 312
tbc_extract 20     5,000    4,924     247; output FIFO 2,080 (16 x 130), return
                                      registers 580
tbc_top     8      2,000    1,998     250; ingest skid buffers 528, depth table copy
                                      512, output skid buffer 262
=========== ====== ======== ========= ==================================================

A load of the longest chain takes 250 x 10 ns = 2.5 us in ``shift``.

The top's 173 ``clk_axi`` registers all sit in the AXI4-Lite slave and the
register file. Its 1,799 ``clk`` registers need all eight chains, so the
``clk_axi`` registers cannot have a chain of their own. They go first in the
order of the top's chains, which puts all of them into the first chain, and
that chain runs through them before its ``clk`` registers. One lockup latch
(``DLLx1``, open while its clock is low) on ``clk_axi`` sits where the chain
changes clock, so the next ``clk`` register takes the value of the last
``clk_axi`` register on the following edge whatever the skew between them.

The scan shift check (``tb/scan``) traces every chain of a level's netlist
from its scan input to its scan output, and then shifts a random pattern
through all of them at once in Icarus, with both test controls high and the
clock at 10 ns. It fails on a broken, forked or joined chain, a chain over
250 registers, a change of clock without a lockup latch, and any wrong or
unknown bit at a scan output.

Port budgets
------------

Every partition port is registered inside its partition, so a budget splits
one cycle between the inside (the port register's clock-to-output or setup
and a short wire) and the outside (the top-level wire and the other end's
port register). Budgets count from the mean clock arrival at the partition's
registers, and one set serves all four slices. The first set gave the
outside 650 ps on every group, both ways.

The budgets were revised once, from the first flat timing with extracted
parasitics (run r4, ``flow/checks/flat_checks.sh``), and then stay fixed.
For each group, the flat run gives the worst setup slack through that
group's ports over every instance, which is the spare of the whole path from
register to register. Both ends of a path between partitions draw on one
spare, so each end's outside gave up a quarter of it, rounded down to 25 ps.
A group with less than 100 ps of spare kept its budget.

========= ===================== ================= ================ ============
level     group                 worst flat spare  outside before   after
========= ===================== ================= ================ ============
tbc_slice ``in_`` (both ways)   243 ps            650 ps           600 ps
tbc_slice ``rq_`` in            205 ps            650 ps           600 ps
tbc_slice ``rt_`` out           419 ps            650 ps           550 ps
tbc_slice ``st_`` out           275 ps            650 ps           600 ps
tbc_slice ``cfg_``, ``rst_n``   19 ps             650 ps           650 ps
extract   ``trg_`` (both ways)  306 ps            650 ps           575 ps
extract   ``rq0_`` to ``rq3_``  205 ps            650 ps           600 ps
extract   ``rt0_`` to ``rt3_``  419 ps            650 ps           550 ps
extract   ``cfg_``, ``st``,     232 ps            650 ps           600 ps
          ``rst_n``
extract   ``o_`` (both ways)    503 ps            650 ps           525 ps
========= ===================== ================= ================ ============

The table below gives the slack of every instance's port groups in
``func`` mode before the revision (run r4, ``runs/r4/flat_ports_func_ss.txt``)
and after it (release 1.0, ``make check-flat`` at 894349a on the final
layouts of the release run, all made with the revised set; until the
release the columns after held run r7's figures), in ps. The flat check writes the figures after the
revision as ``ports.rst`` among its reports. The scan and test ports are left
out, since ``func`` does not time them as data. Every group meets both
checks after the revision, with 25.1 ps of hold at FF at the least (the
extractor's ``o_`` outputs). Most inputs of the partitions gained setup
spare (24 of 28 groups), and the outputs moved both ways (10 gained, 10
lost). The figures are those of whole paths between
registers, and every layout changed between the two runs, so they show
where paths stand and not what the revision alone did. The hold misses of run r4 (down to -60.7 ps on the
extractor's ``o_`` outputs) are gone, because the designed trees bring the
top's and the partitions' registers to the same arrival, where run r4
spread them over 227 ps.

========= ========= === =============== ============== ============== ============= =============
instance  group     dir SS setup before SS setup after SS hold before SS hold after FF hold after
========= ========= === =============== ============== ============== ============= =============
u_slice0  ``cfg_``  in  270.5           548.9          211.0          158.5         63.3
u_slice0  ``in_``   in  243.0           576.8          254.0          127.9         40.3
u_slice0  ``in_``   out 421.7           331.8          10.2           131.6         54.5
u_slice0  ``rq_``   in  205.0           472.9          335.2          169.1         71.1
u_slice0  ``rst_n`` in  306.7           556.3          354.7          228.3         116.8
u_slice0  ``rt_``   out 436.6           423.5          107.5          207.5         99.4
u_slice0  ``st_``   out 391.8           317.3          69.8           187.2         102.3
u_slice1  ``cfg_``  in  151.6           306.9          311.8          218.9         90.1
u_slice1  ``in_``   in  371.5           568.8          273.7          152.1         59.1
u_slice1  ``in_``   out 447.6           362.3          15.0           83.8          32.8
u_slice1  ``rq_``   in  382.9           554.0          297.5          147.3         55.4
u_slice1  ``rst_n`` in  306.4           444.8          359.7          320.5         165.5
u_slice1  ``rt_``   out 532.5           461.3          91.1           181.8         80.2
u_slice1  ``st_``   out 414.0           407.2          99.0           159.4         77.1
u_slice2  ``cfg_``  in  83.5            317.2          388.9          296.8         158.9
u_slice2  ``in_``   in  376.1           572.0          287.1          142.3         48.0
u_slice2  ``in_``   out 455.2           370.9          11.6           109.0         51.9
u_slice2  ``rq_``   in  323.2           552.0          317.7          148.1         52.8
u_slice2  ``rst_n`` in  163.1           382.3          486.6          383.9         205.8
u_slice2  ``rt_``   out 520.7           535.6          81.1           160.9         76.4
u_slice2  ``st_``   out 391.1           384.3          90.9           165.7         81.0
u_slice3  ``cfg_``  in  19.2            294.3          373.0          305.6         174.3
u_slice3  ``in_``   in  374.4           571.7          219.1          140.2         52.2
u_slice3  ``in_``   out 351.1           343.1          45.7           103.8         44.6
u_slice3  ``rq_``   in  330.1           529.4          286.8          150.2         56.4
u_slice3  ``rst_n`` in  112.2           319.9          518.4          445.2         246.5
u_slice3  ``rt_``   out 419.1           470.9          131.8          201.6         106.3
u_slice3  ``st_``   out 275.1           299.7          148.3          163.9         91.8
u_extract ``cfg_``  in  345.3           369.5          132.8          163.9         81.4
u_extract ``cfg_``  out 259.3           336.0          136.1          207.2         90.3
u_extract ``o_``    in  516.8           649.5          273.6          164.7         70.6
u_extract ``o_``    out 503.1           360.5          -60.7          81.8          25.1
u_extract ``rq0_``  out 205.0           472.9          335.2          169.1         71.1
u_extract ``rq1_``  out 382.9           554.0          297.5          147.3         55.4
u_extract ``rq2_``  out 323.2           552.0          317.7          148.1         52.8
u_extract ``rq3_``  out 330.1           529.4          286.8          150.2         56.4
u_extract ``rst_n`` in  232.5           176.9          388.1          527.4         296.8
u_extract ``rt0_``  in  436.6           423.5          107.5          207.5         99.4
u_extract ``rt1_``  in  532.5           461.3          91.1           181.8         80.2
u_extract ``rt2_``  in  520.7           535.6          81.1           160.9         76.4
u_extract ``rt3_``  in  419.1           470.9          131.8          201.6         106.3
u_extract ``st0_``  in  447.9           474.5          124.5          187.2         102.3
u_extract ``st1_``  in  524.6           542.7          99.0           159.4         77.1
u_extract ``st2_``  in  566.5           541.3          90.9           165.7         81.0
u_extract ``st3_``  in  451.7           492.5          148.3          163.9         91.8
u_extract ``st_``   out 356.0           411.4          133.8          201.6         91.7
u_extract ``trg_``  in  408.5           442.9          110.9          111.8         55.7
u_extract ``trg_``  out 306.4           320.6          156.2          221.1         99.5
========= ========= === =============== ============== ============== ============= =============

Sizes and margins
-----------------

The sizes below follow from the pipeline, the write rates and the ring, and
they are the figures that verification checks against.

========================= ================================ ======================================
quantity                  bound or need                    value
========================= ================================ ======================================
read round trip           at most 11 cycles                9 cycles (10 at 2 or 3 lanes)
output FIFO               12 beats at 4 lanes              16 beats
                          (14 at 11 cycles)
bank write queue          2 words                          2 words
ring span N, B = 8,192    raw capacity 32 spectra          31 (29 complete spectra readable)
ring span N, B = 512      raw capacity 512 spectra         511 (the scale window limits)
scale window              8 blocks of 32 spectra           222 to 253 complete spectra readable
window margin             writers within D + 2 at a read   2 spectra, and 8 for a beat near the
                          unless two steps came (cycle 3)  edge when two steps came by cycle 3
========================= ================================ ======================================

Round trip
~~~~~~~~~~

The pipeline of section Pipeline and latencies takes 9 cycles at 4 lanes (10
at 2 or 3 lanes) from the extractor's request register to its output register,
against the bound of 11. The spare cycles are kept for registers that timing
may need, for example on the longer routes of ``u_slice0`` and ``u_slice3``.
Every slice must keep the same latency, so such a register goes into all four
paths.

Output FIFO
~~~~~~~~~~~

At 4 lanes a place in the FIFO is reserved when the request register loads
(cycle 0) and filled at cycle 9. The beat can leave at the ``o_`` interface at
cycle 10 at the earliest (cycle 11 at 2 or 3 lanes). The extractor registers
``o_ready`` at its port, so it sees the transfer at cycle 11, and the freed
place can be reserved again at cycle 12. Each beat therefore holds a place for
12 cycles, and one issue per cycle needs 12 places, or 14 if both spare
registers are used. At 2 or 3 lanes a place is held one cycle longer, and one
issue in two cycles needs 7 places. The top's output skid buffer drives
``o_ready`` from a register, which stays high while ``out_tready`` is high, so
it adds nothing to this loop. With 16 places two are spare. When
``out_tready`` falls no beat is lost, because no request is issued without a
place. The FIFO fills and issue stops until places free up.

Write queues
~~~~~~~~~~~~

A record has at most 32 bits (four inputs at 4 bits per component) and ingest
brings one beat a cycle, so a 128-bit word fills at most once in four cycles.
The packer also writes at the end of every spectrum, and a word that fills on
the last beat of a spectrum is written once. In full spectra at most two words
enter the bank write queue in any four cycles. Cut spectra can bring three:
with ``B`` = 8,160 and spectra of three beats, an end write and a word that
the next spectrum's first records fill come in consecutive cycles, and
another end write follows. Words still enter at most one a cycle, because the
end write at a cut and a filled word pass through the same stage. Two enter
together only at channel 255 of a full spectrum (a word filled there and the
end write), and the next word is then at least three cycles away. The
extractor turns over the four slices, so each slice sees at most one read in
four cycles, and reads have priority. In the worst case two words arrive in
consecutive cycles and a read holds the bank in the second, so both wait and
then drain in the next two cycles, before another read can come. Two words
are exactly enough. The scale memories are
written once per four channels as a block first reaches them, alternating
between the two memories, so at full length each sees one write in eight
cycles. Cut spectra can bring two writes to one memory three cycles apart (a
short group written at the cut and the same group completed by the next
spectrum). A write that a read holds up goes in the next cycle, because reads
come at most one in four cycles, so the one-word queue is still enough.

Ring span
~~~~~~~~~

The ring holds ``N = floor((2^18 - 128) / B)`` spectra with one word to spare,
the word that the packer rewrites as it fills. For ``B`` = 8,192 that is
floor(262,016 / 8,192) = 31, against a raw capacity of 32. A spectrum ``s`` is
read while ``D + 2 - s <= N`` and it is complete while ``s <= D - 1``, so
``N - 2`` = 29 complete spectra (7.4 us) can be read behind the reported
count. For example, with ``D`` = 100 spectra 71 to 99 are read, spectrum 70 is
missing (102 - 70 = 32 > 31), and 100 and 101 wait. The six oldest, 71 to 76,
are near the edge, and only spectra of a few beats make them missing.

For ``B`` = 512 the ring holds 511 spectra (131 us), but the scales hold only
eight blocks, so the scale window sets the limit. The ring starts to limit the
window only when ``N`` falls below 255, that is for ``B`` above 1,024 bits.

Scale window
~~~~~~~~~~~~

The scale memories hold eight blocks of 32 spectra, 256 spectra or 65.5 us. A
block's slot is overwritten from the first beat of the block eight later, so
rule 5 of section The window check keeps ``(s >> 5) >= ((D + 2) >> 5) - 7``.
With ``D + 2 = 32q + r``, the oldest readable spectrum is ``32q - 224``, and
the complete spectra from there to ``D - 1`` number ``222 + r``. Between 222
and 253 complete spectra (57 to 65 us) are therefore readable, depending on
where ``D + 2`` falls in its block. For example, with ``D`` = 317 spectra 64
to 316 are read. ``D + 8`` falls in the next block here (325), so the oldest
block is near the edge, and only spectra of a few beats make it missing.

Window margin
~~~~~~~~~~~~~

A read that passed the check must reach the memories before the slice's
writers rewrite what it reads. Counted from ``D + m``, rule 4 holds while the
packer writes spectrum ``D + m - 1`` or earlier, and rule 5 while the scale
writer has not begun spectrum ``D + m + 1``. The bank and scale memories are
read at the end of cycle 1 of the pipeline, so they hold the writes of cycle
0 and before. The decision of a beat issued in cycle -1 rests on the count of
cycle -5 (status register, count select, difference, decision).

Four facts of the slice bound the writers against the count. The write queue
is in order, so the packer writes the last word of spectrum ``s - 1`` at
least one cycle before any word of ``s``. The packer writes the last word of
a spectrum five cycles after the beat that ends it leaves the beat delay (the
next spectrum's first beat, or its own channel 255), or up to two cycles
later when reads hold the bank. The scale writer writes a group of spectrum
``s`` no earlier than five cycles after the spectrum's first beat leaves the
beat delay. The status unit counts a completion two cycles after its write
when its count has held for the two cycles before.

With ``m = 2`` the packer would have to write spectrum ``D + 2`` by cycle
0, which needs the last words of ``D`` and ``D + 1`` written by cycles -2 and
-1. A scale write of ``D + 3`` by cycle 0 needs that spectrum's first beat out
of the beat delay by cycle -5 and the first beat of ``D + 2`` by cycle -8, so
the last words of ``D`` and ``D + 1`` are again written by cycles -2 and -1.
Neither completion is in ``D``. The step to ``D`` came in cycle -6 or
earlier, so the status unit can step again from cycle -3, and the two
completions are counted by steps in cycles -3 to 2 at the latest (three cycles
apart, after their writes). ``st_done`` at cycle 3 is then ``D + 2`` or more.
So while it is below ``D + 2``, both writers are within ``m = 2``, and a beat
near the edge keeps its read. With full spectra two steps never come within
eight cycles, and the writer is never more than a few cycles into ``D + 1``.

A beat that ``m = 8`` admits is safe in any case. The last word of a
spectrum passes the beat delay, the packer and the write queue, and the
status unit counts it two cycles later, about ten cycles after the
spectrum's last beat entered the slice. With spectra of three beats the
writer is then in spectrum ``D + 3`` at most, and during the six cycles from
the count at the extractor's port to the memories it gains two more, so a
read meets it in spectrum ``D + 5`` at most. ``m = 8`` leaves two spectra,
six cycles, for a read that holds back a last word and for a completion that
waits in the status unit.

A capture request stops the slices' writes for at least 128 cycles and
clears their counts two cycles after the epoch changes, so the second look is
skipped for 15 cycles after an epoch change. Each slice's own count is used,
so a slice that runs up to 64 beats ahead of another is checked against its
own write head.
