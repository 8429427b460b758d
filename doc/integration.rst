Gorizia-TBC integration notes
=============================

Gorizia-TBC is a hard block that sits behind the channelizer of one station
processor. It takes the four 64-bit channelizer streams of 16 inputs on its
west side, a trigger stream on its south side, and sends extracted samples on
a 128-bit stream on its east side. Software reaches its registers through an
AXI4-Lite slave on the north side. Every port, register and corner case is in
the interface specification, and these notes cover what the chip team has to
arrange around the block.

Pins and layers
---------------

The block is 379.512 x 461.160 um and routes up to M7. Its signal pins are
on M4 and M6 on the west and east edges and on M5 and M7 on the north and
south edges, at least two tracks apart. The chip's routing may pass over
the block only on M8 and M9, which also carry its supply.

===== ================================================================
side  pins
===== ================================================================
west  ``ch0_`` to ``ch3_``, each beside its own slice, ``ch0_`` at the
      north, and ``clk`` level with the channel between ``u_slice1`` and
      ``u_slice2``
north ``rst_n``, ``axil_rst_n``, ``s_axil_`` and ``axi_phase``, over the
      east column
east  ``out_``, level with the extractor
south ``trig_`` under the east column, and ``test_mode``, ``scan_en``,
      ``scan_in`` and ``scan_out`` along the rest of the edge
===== ================================================================

Clocks
------

The block takes one clock, ``clk`` at 1 GHz (100 MHz in ``shift``), on its
west edge, level with the channel between ``u_slice1`` and ``u_slice2``. The AXI4-Lite slave runs on ``clk_axi``, which the block makes
itself by gating every other edge of ``clk``, so every ``clk_axi`` edge is a
``clk`` edge. The chip's tree should deliver its own edge to the registers
that talk to the block at the time that the block's registers see it, as for
any hard block with its own insertion delay. The flat check of the
release run (runs/release.rst) measured these delays from the ``clk`` pin
to every register and memory clock pin of release 1.0, in ``func``:

=========== ====== ====== ====== ======
clock       corner mean   latest skew
=========== ====== ====== ====== ======
``clk``     SS     447 ps 479 ps 70 ps
``clk``     FF     279 ps 301 ps 43 ps
``clk_axi`` SS     429 ps 442 ps 21 ps
``clk_axi`` FF     268 ps 277 ps 15 ps
=========== ====== ====== ====== ======

The specification allows 600 ps (710 ps for ``clk_axi``) and 100 ps of skew.

The AXI4-Lite master must run on the same phase as ``clk_axi``, and it cannot
know that phase by counting edges. When ``axil_rst_n`` is released close to a
``clk`` edge, the synchronizer catches the release on that edge or the next,
so ``clk_axi`` may rise on the even or the odd ``clk`` edges. The block
therefore drives ``axi_phase`` from a register on ``clk``. It is 1 in exactly
the ``clk`` cycles that end with a rising edge of ``clk_axi``, and 1 in every
cycle while the AXI reset is asserted. The master can use it in either of two
ways:

* clock its AXI4-Lite registers from ``clk`` with ``axi_phase`` as their
  enable, or
* make its own 500 MHz clock with an integrated clock gate on ``clk`` enabled
  by ``axi_phase``, which is how the block makes ``clk_axi``.

Because ``axi_phase`` is 1 in every cycle of the AXI reset, the master's
AXI4-Lite logic sees 1 GHz edges during that reset. It must be held in reset by
the same ``axil_rst_n`` to avoid running logic timed for 2 ns at 1 ns.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and every gate is open.
In ``func`` mode both must be held at 0.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the AXI4-Lite slave and its
register file. Both are active low and may be asserted and released at any
time relative to ``clk``, because each passes a two-register synchronizer
inside. Every register then takes its reset synchronously, so ``clk`` must run
while either reset is asserted. Each reset must be held for at least 8 cycles
of ``clk`` (8 ns in ``func``, 80 ns in ``shift``), alone or together with the
other. After a reset port rises, the readys behind it rise within 8 cycles of
``clk``, and a transfer offered earlier waits for them.

=========== ==================================================================
reset       effect
=========== ==================================================================
rst_n       Stream readys and ``out_tvalid`` are 0, and AXI4-Lite accesses to
            core resources end with SLVERR. The depth table returns to 4 bits
            on every channel, and the epoch and all counts return to 0. The
            ring, scale and table memories keep their contents. If
            ``CTRL.capture`` is still 1, a new capture is requested when the
            reset ends.
axil_rst_n  The AXI4-Lite readys are 0 and the register file returns to its
            defaults, so capture stops at its next stop point. The core keeps
            its state, and an access to a core resource in flight may or may
            not complete. A ``CTRL`` write in flight may or may not take
            effect.
=========== ==================================================================

Port budgets
------------

Each budget applies to both directions of its interface and counts from the
mean clock arrival at the block's port registers. For an input it is the time
that the chip's logic may take after the clock edge, and for an output it is
the time that the chip's logic needs before the next edge. A 400 ps budget on
the west side therefore leaves 600 ps inside the block.

===== ====================== ======= ======
side  ports                  clock   budget
===== ====================== ======= ======
west  ``ch0_`` to ``ch3_``   clk     400 ps
south ``trig_``              clk     500 ps
east  ``out_``               clk     450 ps
north ``s_axil_``            clk_axi 800 ps
===== ====================== ======= ======

``clk``, ``rst_n``, ``axil_rst_n`` and ``axi_phase`` are also on the north
side, and ``axi_phase`` comes straight from a register on ``clk``. The test
and scan ports are on the south side and are used only in ``shift`` at
100 MHz.

Streams
-------

Stream ``n`` carries inputs 4n to 4n+3, and its pins follow the
channelizer's lane order from north to south, ``ch0_`` at the north next to
``u_slice0`` and ``ch3_`` at the south. Input ``k`` of a stream sits in
``chN_tdata[16k+15:16k]``, I in the low byte and Q in the high byte, both two's
complement. ``chN_tuser`` is 1 on channel 0, and channels follow 0 to 255.
``chN_tready`` is 1 whenever the core is out of reset, so the channelizer is
never stalled. Each stream must be within 64 beats of stream 0, or the
slices do not start on the same spectrum. A start of spectrum at the wrong
channel sets the alignment error in ``STATUS``.

A trigger beat carries the spectrum count in ``trig_tdata[31:0]`` and the
table page in ``[33:32]``, and the other bits must be 0. The count is in
spectra since capture start, the same count that ``DONE`` shows.

The output sends, for each table entry and each spectrum, one beat per slice
in slice order. Lane ``j`` of the beat from slice ``n`` is input 4n+j, I in
``out_tdata[32j+15:32j]`` and Q in ``[32j+31:32j+16]``, in units of 1/128 of
an input step. ``out_tuser`` marks a missing record sent as zero samples, and
``out_tlast`` the last beat of a trigger. ``out_tready`` may fall in any cycle.

Before a trigger
----------------

Every access is a full 32-bit word (``wstrb`` of ``4'hf``), and an access
that the block refuses ends with SLVERR. Software sets the block up in this
order.

1. Write the depth table (``DEPTH``) while ``STATUS.running`` is 0. A depth
   write while a capture is busy ends with SLVERR and no effect.
2. Write the extraction table, ``TABLE_LO`` and then ``TABLE_HI`` for each
   entry, since the high write commits both words. The depth and prefix of
   every entry must match the depth table, because the extractor takes them as
   written. Software computes the prefixes with the rule of the specification
   (section Depths, records and the spectrum length). For example, with
   channels 0 and 1 at 4 bits, channel 2 at 1 bit, channel 3 at 2 bits and the
   rest at 0, the entry for channel 3 has depth code 2 and prefix 80. An entry
   of length 0 ends a page. A page should not be rewritten while a trigger on
   it may be pending.
3. Write ``CTRL`` with the capture bit and the initial scale together, for
   example 0x81. The initial scale is used only for the first block of 32
   spectra, and later blocks pick their own. For a signal with an RMS of
   ``r`` input steps per component, the right index is the one with the
   largest gain ``g`` at or below 2/r. The default, index 8 (g = 0.5), suits
   r = 4, and each index step is 3 dB.
4. Wait for ``DONE`` to pass the spectra that a trigger needs, or send the
   trigger at once and let it wait. A trigger on spectra that are not complete
   waits while the capture runs, and the triggers queued behind it wait too.

``LENGTH`` shows the spectrum length B that the capture uses. Spectra
older than the window go out as missing. At B = 8,192 the window covers 29
complete spectra (7.4 us) behind the count. At any B it covers at most 222 to
253 complete spectra, depending on the position within a block, because the
scale memories hold eight blocks of 32 spectra. The six oldest spectra of
the window go out as missing only when two spectra complete within a few
cycles of the read, which only spectra of about eight beats or fewer can do;
full spectra always get the whole window.

Scan
----

Scan is full, with 92 chains at the top's pins: ``scan_in[15:0]`` and
``scan_out[15:0]`` reach the 16 chains of ``u_slice0``, the next 16 those of
``u_slice1`` and so on, then 20 for ``u_extract`` and 8 for the top's own
registers. No chain holds more than 250 registers, so a load takes 2.5 us at
100 MHz. The top's first chain runs through the 173 ``clk_axi`` registers
before its ``clk`` registers, with one lockup latch between them, so the
chain shifts on ``clk`` alone whatever the skew between the two clocks. The
kit's scan register has only an inverted output, so a bit is inverted once
for every register that it passes.

To shift, hold ``test_mode`` at 1, which opens every clock gate and stops the
AXI divider's gating, and ``scan_en`` at 1, and run ``clk`` at up to
100 MHz. A capture is one ``clk`` cycle with ``scan_en`` at 0 and
``test_mode`` still at 1. Both must be 0 in ``func``, and neither may change
within ten cycles of its last change.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps running north to
south and M8 straps east to west, 2 um wide with one of each rail every
6 um. The chip feeds them from bumps with a 16 um pad of each rail every
50 um, the VSS pads shifted by 25 um both ways from the VDD pads, and the
array centred on the die (72 VDD and 63 VSS pads). The whole die draws about
148 mW in the workload run at the typical corner (the top's sign-off in the
release run). That figure counts each partition with its average over the
whole workload run, of which full load is 31%. At full load the standard
cells of all levels take 73.0 mW (release 1.0, specification, section
Standard-cell power), about 24 mW more than the 49.3 mW that the 148 mW
holds, so the chip's supply should be sized for about 172 mW at full load.

The static drop limit of 3% is shared between the levels. The sign-off
runs of the release run measured these drops from the bumps, at the typical
corner, with 1.5 mW assumed for each memory:

=================================== ====== ======
part of the path                    VDD    VSS
=================================== ====== ======
top, bump to the partitions' pins   0.74%  0.81%
slice, its pins to any cell         0.57%  0.60%
extractor, its pins to any cell     0.24%  0.30%
worst sum (top and slice)           1.31%  1.41%
=================================== ====== ======

These drops were judged at the power of the sign-off runs, so a slice
drew about 30% less standard-cell current than at full load and the
extractor about 54% less. The drop grows with the current, and the full
load's has not been judged.

Hand-off views
--------------

``make handoff`` copies the views from a build that has run to GDS into
``build/handoff``. Each is built by its own make target, in a session with
one corner loaded, and none is committed.

=============================== ================ ==================================
view                            corner and mode  make target
=============================== ================ ==================================
``tbc_top.gds``                 layout, with     ``build/tbc_top/6_final.gds``
                                both partitions
``tbc_slice.gds``,              layout           ``build/tbc_slice/6_final.gds``,
``tbc_extract.gds``                              ``build/tbc_extract/6_final.gds``
``LEVEL.lef``                   abstract         ``build/LEVEL/LEVEL.lef``
``LEVEL_slow.lib``              SS, ``func``     ``build/LEVEL/LEVEL_slow.lib``
``LEVEL_typ.lib``               TT, ``func``     ``build/LEVEL/LEVEL_typ.lib``
``LEVEL_fast.lib``              FF, ``func``     ``build/LEVEL/LEVEL_fast.lib``
``LEVEL.v``                     netlist with     ``build/LEVEL/6_final.v``
                                scan
``LEVEL.spef``                  every corner     ``build/LEVEL/6_final.spef``
``LEVEL.MODE.CORNER.sdc``       ``func`` and     written by ``make handoff``
                                ``shift``, at
                                ``ss``, ``tt``
                                and ``ff``
``shift_liberty/*_SEQ_*.lib``   ``shift``, at    written by ``make handoff``
                                SS, TT and FF
=============================== ================ ==================================

``LEVEL`` is ``tbc_slice``, ``tbc_extract`` or ``tbc_top``. The kit has one
set of extraction rules, so one SPEF serves SS, TT and FF. The timing views
are written from the ``func`` constraints without a driving cell on the
clock port, since the model would count the driver into every arc.

The project's constraints place each port budget against the mean clock
arrival at the level's registers, through a file of the sign-off tool that
picks the register nearest that mean as a reference pin. The hand-off SDCs
do without that file. ``flow/scripts/handoff_sdc.tcl`` reads the final
layout and its SPEF at one corner, finds the same reference register, and writes the
project's constraints of one mode with every budget as a plain ``-clock``
delay. An input delay is the budget plus the register's clock arrival and
an output delay is the budget minus it, with the early arrival for ``-min``
and the late one for ``-max``. For example, the slice's 600 ps ingest
budget becomes ``-max 916.607`` at SS when its reference register sees
``clk`` 316.607 ps late. For ``clk_axi`` only the arrival beyond the
divider's gate is folded in, because the timer adds a generated clock's
source latency itself. Each file declares its clocks propagated, since it
belongs to the routed layout and its SPEF. The arrival differs between
corners, so there is one file for each mode and corner, named
``LEVEL.MODE.CORNER.sdc`` (``tbc_top.func.ss.sdc``, for example). Its header
names the constraints, the database and the SPEF that it came from, with
their checksums, and a comment above the budgets gives the reference
register and both arrivals.

The ``func`` SDCs are read with the kit's Liberty as released, but the
``shift`` SDCs are not. They hold ``test_mode`` and ``scan_en`` at 1, which
meets the condition of the kit's fall-only arc from ``CLK`` to ``GCLK`` in
every clock gate, and OpenSTA then drops the gate's plain arc, the only one
that passes a rising edge. With the kit's sequential libraries no register
or memory behind a gate has a clock edge in ``shift``, and none is reported
as unconstrained. ``make handoff`` therefore writes those libraries of each
corner with that condition removed into ``shift_liberty``, under the kit's
file names (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``, for example), and
each ``shift`` SDC lists the three of its corner in its header with their
checksums. A ``shift`` run reads them in place of the
kit's files of the same name, as the project's own ``shift`` sessions do.

``make handoff`` ends with ``make check-handoff-sdc``. It times every level
in each mode and corner twice, in sessions of their own. The first reads the
final database with the project's constraints. The second reads only the
hand-off's netlist, SPEF and SDC in OpenSTA, with the Liberty that the SDC
names from ``build/handoff`` and the kit's for everything else. The check
fails if the worst or total setup or hold slack, the failing endpoints or
any port's slack differ by more than 0.1 ps. It also fails if, on the
hand-off side, a register or memory has no arrival of the clock edge that it
samples on, or a register has no setup or hold check, or a level with clock
gates has no register or memory found behind them.

Before the second session read only the hand-off's views, all 18 cases of
run r12's final layouts agreed within 0.001 ps, the top's too. In its
present form the check has run on the slice only, on a routed database of
c21be5b with its extracted SPEF in place of a final layout. All six cases
agreed within 0.001 ps, and all 3,440 clock pins of registers and memories
saw their edge, 3,137 of them behind the slice's 27 clock gates. With the
kit's own sequential libraries the shift case at FF lost the edge at all
3,137.

Open items
----------

Release 1.0 is made (runs/release.rst): one ``make signoff`` in a fresh
clone gave SIGNOFF PASS under the release bars on every level, and every
own check passed on the same layouts. The views of ``make handoff`` are to
be taken from a build of the release. The top's hold slack at FF (+4.7 ps
in both modes) and its clock slew at TT (55.2 ps against 60 ps) have the
least margin of the sign-off figures. ``signoff`` ran DRC on a draw of
windows of each level, not on the whole die.
