r13: the faults found at the ports, mended and laid out again
==============================================================

Cases run at the top level's ports from the specification and the interface
specification broke rules that those documents state. Each fault is a row of
the design review (R20 to R28). This record gives the case that showed each
one on the RTL before its mend (c21be5b), the bench after, and the layout
run of the mended RTL (run r13).

Cases before and after
----------------------

Each case is part of the project's testbench. signoff takes twelve bench
runs at most, and all twelve were in use, so a run may now name several tests
(``+test=review,short_spectra,request_edges,cut_capture,length_hold``), each
after the first starting from both resets with the streams back at beat 0.
The lines below are those of the bench on the RTL before each mend, with the
checks of earlier cases left out where the first miss would end the run.

==== ================ ===================================================================
row  test             before the mend
==== ================ ===================================================================
R20  request_edges    ``BENCH FAIL beat read where the record must be missing``: trigger
                      10, channel 185, spectrum 9, held in the trigger skid buffer at
                      the capture request and read from capture 2
R21  short_spectra    spectrum 96 cut to 3 beats: 24 of 24 beats wrong (channel 0, input
                      0: 2048, expected 11); spectrum 128 cut to 8: 16 of 16 wrong
                      (channel 8: I 10240 Q 2048, expected 452 and 90), both on the RTL
                      with only the R22 mend
R22  short_spectra    spectra 31 and 32 cut to 8 beats: 144 of 144 beats wrong
                      (channel 0, spectrum 32: I 724 Q 724, expected 11); cuts of 3 to
                      7 beats in block 1: 62 of 80 wrong
R23  cut_capture      ``tbc_slice_status.v:104: Assertion failed in
                      tbc_tb.dut.u_slice3.u_status`` with 60 spectra of 3 beats read as
                      they come
R24  cut_capture      stop across a cut at 180 beats: ``beat sent as missing where the
                      record must be read``; start across it: ``data
                      03800780f980f8800780f880f8800780, expected
                      f8800780078007800780f880f8800780``; start across a cut at 150
                      beats: wrong data as well
R25  request_edges    ``11 table writes cut by a core reset ended neither SLVERR and old
                      nor OKAY and new`` (reset 1 to 7 cycles after the TABLE_HI
                      handshake). After: SLVERR and the old entry up to 1 cycle, OKAY
                      and the new entry from 2
R26  request_edges    ``TRIGGERS reads 10, expected 12`` with 12 triggers taken and the
                      output stalled
R27  request_edges    ``MISSING reads 3, expected 0`` with no beat yet sent at ``out_``
==== ================ ===================================================================

Two mends of the top were made in two steps. The trigger skid buffer first
carried each trigger's 8-bit epoch (16 registers), which took the top past
the 2,000 registers of its eight scan chains, so a 2-bit count of the
triggers held across a capture request replaced it, and the capture
control's per-stream known bits and the top's lagged copy of the epoch went
as well. The first TRIGGERS and MISSING mend read one low for one cycle
after each transfer between a skid buffer and the extractor, whose counters
step a cycle later than the buffer's count. ``counts_in_flight`` (in
``request_edges``) reads both 120 times while transfers cross, each read
bounded by the handshakes before and after it; with the MISSING term left
out it fails (``register 0018 reads 3 in flight, expected 4 to 7``). With
the TRIGGERS term left out it passes, since the read's sample point and the
trigger's move keep a fixed distance in this bench; a probe on that RTL saw
TRIGGERS drop by one at every trigger that left the buffer.

``length_hold`` covers the two cycles for which the top holds triggers after
the spectrum length unit ends: with that hold removed on a scratch copy it
fails (``data f880f88007800780f8800480f9800780, expected
07800780008007800780f880f8800780``). It passes with mutant 29, which clears
only the first of the two cycles (signoff/pending).

R28, the ``shift`` hand-off SDCs, was shown on the slice's routed database of
c21be5b: read with the kit's Liberty, 3,137 of the slice's 3,440 clock pins
had no clock edge, while the old check passed. With the sequential Liberty
that ``make handoff`` now delivers, all six cases of the slice agreed within
0.001 ps, and the bad input ``handoff_sdc_kit_liberty.sed`` fails as it
should. The extractor and the top had no final layout to check.

One case goes beyond the mends: a channel that a block's first spectrum
receives less than six cycles after the block's last spectrum did (both cut
short) keeps its scale for the block, since the pick from the last spectrum
is not ready in time. Records are still rescaled with the index with which
they were requantized. Meeting the rule there would delay the requantizer
and the packer's record path by three cycles (about 250 registers a slice).

Bench, coverage and mutants
---------------------------

CI at 10bccfa (signoff 1.6d, 12 parts passed in 1,113 s with run r13's ECO
on the same machine):

=========== ============= ============= ================ ==================
level       bench         coverage      mutants, main    mutants, control
=========== ============= ============= ================ ==================
tbc_slice   15 of 15      99.6 / 99.6%  27 of 30         19 of 20
tbc_extract 15 of 15      100 / 100%    28 of 30         19 of 20
tbc_top     15 of 15      99.2 / 99.1%  26 of 30         16 of 20
=========== ============= ============= ================ ==================

At 734fbb0 the top caught 25 of 30, with survivors 2, 4, 8, 24 and 29. The
four earlier ones (a reset term of a register file's gate enable, the lost
reset of the packer's staged-word flag, bit 26 of a done count, and the test
enable of a return-register gate) change nothing that the documents fix, and
survivor 24 is the one that ``make check-return-gate`` proves harmless. 29
cleared the first of the two cycles for which triggers are held after the
spectrum length unit ends; ``length_hold`` was written for it, and a probe
showed that the address unit loads the new B five cycles before the earliest
trigger that the mutant lets through can form an address, so it changes only
when ``trig_tready`` rises, which the documents leave free. At 10bccfa the
RTL of the top changed for R26 and R27, the draw moved, and 29's place went
to a mutant that the bench catches, which gives 26 of 30. So the bar is met
by the new draw, not by catching the earlier survivors 2, 4, 8 and 25 (24
before), which are still there.

Layout
------

Run r13 is ``make`` in a clone of 734fbb0 with its own build under
/var/cache, brought forward to 10bccfa once the partitions were past
synthesis (the commits between change only the top's RTL, the bench and the
hand-off scripts).

The partitions' RTL grew: the slice from 17,519 to 18,331 cells (3,447 to
3,468 registers) and its starting utilization from 53.58% to 53.90%, against
the c21be5b flow run on the same machine the same day; the extractor from
55.04% to 55.01% (4,924 registers). The top's synthesis at 734fbb0 has
1,996 registers, 4 under the 2,000 that its eight scan chains hold.

The flow's own figures (setup at SS, hold at FF, placement parasitics up to
global route and extracted ones from the ECO on):

=========== ============ ======== ========= ======================================
level       stage        WNS (ps) hold (ps) notes
=========== ============ ======== ========= ======================================
tbc_slice   placement    +14.4    +9.0      c21be5b's flow: +86.3
tbc_slice   clock tree   +13.7    +8.5      +22.8
tbc_slice   global route +17.0    +4.4      +44.0; overflow 0
tbc_slice   routed       --       --        0 violations
tbc_slice   ECO          +44.1    +4.0      hold round +4.1, shift round +4.0;
                                            one pin over its slew limit left
                                            for the slew stage
tbc_slice   slew stage   +43.9    +4.2      12 nets repaired, no pin over
tbc_slice   final        +43.9    +4.2      0 setup and 0 hold endpoints failing
tbc_extract placement    +110.2   +9.1      c21be5b's flow: +61.4
tbc_extract clock tree   +10.4    +7.9      +30.6
tbc_extract global route +10.0    +6.1      +24.4; overflow 0
tbc_extract routed       --       --        0 violations
tbc_extract ECO setup    +0.4     +1.7      two sessions stopped on a pin
                                            without access point
                                            (``u_fifo.entries[10][125]``), the
                                            third ended
tbc_extract ECO hold     +180.1   +7.7      two endpoints mended
tbc_extract ECO shift    --       +9.9
tbc_extract final        +0.7     +9.9      0 setup and 0 hold endpoints
                                            failing, no pin over its slew limit
=========== ============ ======== ========= ======================================

The slice's worst paths at placement run into the read port's mux registers
and through the power estimator's new forwarding and the pick that now
drives the accumulator file's write port. The extractor's worst path runs
from ``trg_valid`` into the trigger queue's port registers, which the
trigger's epoch widened from 34 to 42 bits, so ``trg_valid`` drives 77 loads
behind one buffer; it meets its 575 ps input budget by 0.7 ps on the final
layout, the thinnest margin of the run.

The partitions' final layouts are in ``r13/tbc_slice_final.png`` and
``r13/tbc_extract_final.png``, and the flow's timing summaries in
``r13/timing_summary.txt``. The top's synthesis at 10bccfa has 1,998
registers, within its eight chains of 250.

Sign-off of the partitions
--------------------------

``signoff run -j 4`` (every check, not under the release bars, since
runs/signoff.csv still holds run r12's figures) started on each partition's
final layout at 05:05 and was still running when this was written, at
05:35. Checks finished by then:

=========== ========================================================================
level       result so far
=========== ========================================================================
tbc_slice   passed: size, structure, design, equiv, placement, grid, lvs, parasitics,
            electrical, slack (36 of 36), corners, crossings, power, rtl, routing,
            bench, macros, ir, exceptions, constrained, sdc, coverage. Failed:
            clocks, clock slew at TT 77.1 ps (bar 60) at ``u_power.channel_c5[0]``
            with 13 of 3,447 pins over, and port-register skew 58.2 ps (bar 50)
            with 11 port registers over
tbc_extract passed: placement, grid, size, structure, design, lvs, crossings,
            parasitics, electrical, slack (36 of 36), corners, equiv, macros, rtl,
            routing, power, bench, exceptions, constrained, sdc. Failed: clocks,
            clock slew at TT 68.2 ps (bar 60) at ``table_request``, 1 pin over
=========== ========================================================================

Both misses are at registers of units that the mends changed, while the
clock tree scripts are unchanged. The slice's worst slew pin is on the leaf
net ``clknet_3_5__leaf_clk_ingest_4`` (13 sinks behind a ``BUFx8``) of the
ingest gate's tree, and its worst port register on ``clknet_1_0_0_clk_read``
(8 sinks behind a ``BUFx12``). Beyond that the tree reports had not been
read when this was written. Both partitions' runs ended with every other
check passing, ``mutants``, ``gatesim`` and ``drc`` among them. The causes
and the mends are in runs/r14.rst. The top reached GDS, 9.8 ps short of
setup at SS by the flow's own figures (12 endpoints, from ``out_tready``
into the output skid buffer), and it was not signed off.
