r18: the power sum's restart and the window of full spectra, every level laid out again
=========================================================================================

Two faults were found at the top level's ports on the RTL of bcd90a8, with
legal input (design review rows R31 and R35), and both partitions' RTL
changed again, so run r18 lays every level out from synthesis. The build of
run r17 was still on the machine, and make's content stamps took each level
back to the first stage whose inputs changed: both partitions to synthesis,
and the top to its floorplan, since its netlist reads only its own RTL.

Cases and mends
---------------

R31. When a block's first spectrum is cut short, the channels above its last
beat were first updated in a later spectrum of the block, and their power
sums went on from the previous block's (or from whatever the file held after
power-up). A channel that no spectrum of block 0 reached entered block 1 with
the file's old scale field, from an earlier capture. The bench case
``power_restart`` runs the three inputs with fixed samples, so the picks are
known by hand:

============================================ ============== ============== ==============
input                                        bcd90a8        expected       32ae448
============================================ ============== ============== ==============
A: spectrum 32 cut after channel 39,          I 1024,        I 362,         I 362,
channel 40 of spectrum 64 (I 0, Q -1)        Q -1024        Q -362         Q -362
B: spectrum 0 cut after channel 39,           I 1448,        I 3072,        I 3072,
channel 40 of spectrum 32 (I 22, Q -8)       Q -1448        Q -1024        Q -1024
C: block 0 of a second capture cut after      I 1448,        I 11,          I 11,
channel 99, channel 200 of spectrum 32       Q 1448         Q 124          Q 124
============================================ ============== ============== ==============

Input C gives 1448 on bcd90a8 rather than the 1024 of the case as found,
because the bench's first capture already lets the fault of input B pick
index 1 for those channels; it fails either way. The slice now keeps the
highest channel that the block and the capture have received (32ae448).
Every spectrum starts at channel 0, so a beat above the block's reach is the
channel's first of the block, and its sum starts afresh; a beat above the
capture's reach takes the initial scale.

R35. Rules 4 and 5 counted from ``D + 8`` at every spectrum length (c78d1ee),
which cost full spectra six spectra of the window. ``window_full`` pauses
full-spectrum streams with ``DONE`` at 39 (``B`` = 8,192) and at 317 (``B`` =
512)::

    bcd90a8:  beat 28: ... channel 251 spectrum 10 slice 0 ... count 39..39
              BENCH FAIL beat sent as missing where the record must be read
    74237be:  spectra 10 to 38 read, 3 to 9 missing, 39 read once the streams
              move; spectra 64 to 316 read, 56 to 63 missing; BENCH PASS

The rules count from ``D + 2`` again (74237be). A beat that they would refuse
from ``D + 8`` is near the edge: it is read, and it goes out missing if the
slice's count at cycle 3 of its read is ``D + 2`` or more. Only then can the
packer have reached ``D + 2`` or the scale writer ``D + 3`` before the read
(specification, section Window margin). Counts step at most once in three
cycles, so full spectra never gain two in those eight cycles.

A first form read a near beat only if the count stood still from cycle -7
to 3. The design review of the mends (rows R36 to R42) showed that it cost
full spectra about 4% of their oldest beats while the count moved, and the
``workload`` run sent 369 beats missing with it and none with the rule of
two steps.

The short-spectrum tests still need the second look: with it taken out of
the return stage (``beat_stale`` held at 0), ``window_margin`` fails on
rewritten data::

    BENCH FAIL data fe2001e08800780000a9ff5601e001e0, expected ff5600a9ff5600a900a9ff5600a900a9 (test window_margin, cycle 69194)

``window_ring`` and ``write_queue`` pass without it.

CI
--

``.ci/run`` on a clean clone of 9fa3d3d, with an empty home, failed one part
of 12, ``check-return-gate``: the proof's wrapper did not pass the return
stage's new ports (``ERROR: No matching wire for implicit port connection
`record_stale'``). With them (129cb31) the proof passes
again and fails on its bad case. The extractor's mutant draw left a
survivor in the second look (``epoch_before`` bit 0 stuck at 0), since its
runs had no short spectra; they now take ``window_margin`` and
``window_ring`` (d6050a5). A clean clone of d6050a5 passed all 12 parts in
1,788 s, at nice 15 beside both partitions' layout, and one of 04da3ff (the
bench's window_full folded into two tasks) in 1,222 s, with the same
figures. After the two tests' last repeated lines were folded too, a clean
clone of ac31506 passed all 12 parts in 1,180 s with the same figures.

====================== ============== ============== ==============
draw                   slice          extractor      top
====================== ============== ============== ==============
main (bar 26 of 30)    27             27             26
control (bar 14 of 20) 18             19             16
lines, branches        99.6, 99.6%    100, 100%      99.3, 99.1%
====================== ============== ============== ==============

New survivors against run r17's draws: the extractor's ``'!restarted'
stuck at 1`` (the second look is then never skipped after a capture
request) and the top's ``u_window.done[90] stuck at 0`` (bit 26 of slice 2's
count). The first changes only beats whose read overlaps a capture request,
which the bench cannot tell at the ports from beats issued after it (the
model allows either outcome there); the second needs a count of 2^26
spectra, about 50 seconds of the design's time, which no simulation
reaches. The other survivors are those of earlier draws (runs/r15.rst,
runs/r17.rst).

Layout
------

Make started the slice at 21:18 and the extractor at 21:46 (after the final
form of the extractor's mend), each with its own ``make gds-LEVEL
abstract-LEVEL``, and the top's ``make route-top`` once both partitions were
routed (23:20, at nice 10, then 19 from 00:44). CI and the bench runs of this
record ran beside them.

=============== ======================= =========== ========== ==============================
level           stage                   setup (ps)  hold (ps)  note
=============== ======================= =========== ========== ==============================
tbc_slice       tree, SS                +16.9       +8.1       3,698 registers, 54.23%
tbc_slice       global route, SS        +4.0        +4.2       overflow 0
tbc_slice       ECO, before, SS         -17.5       -5.7       2 setup endpoints, 26 pins over
                                                               the slew limit
tbc_slice       ECO, after setup, SS    +9.5        --         100 nets routed again
tbc_slice       ECO, after hold, FF     --          +8.6       281 nets routed again
tbc_extract     tree, SS                +33.5       +7.1       4,967 registers, 55.45%
tbc_extract     global route, SS        +11.2       +8.1       overflow 0
tbc_extract     ECO, all rounds, SS     +25.7       +16.9
tbc_extract     final, FF               --          +7.1
tbc_top         placement, SS           -73.7       --         the scan path of run r17
tbc_top         tree, SS                -12.3       -30.4      before hold repair
tbc_top         hold repair, FF         --          +7.9
tbc_top         global route, SS        -172.1      +14.2      overflow 0, see below
=============== ======================= =========== ========== ==============================

The slice's ECO router stopped twice on a pin without access point, once in
the setup round and once in the hold round, each on a net that no edit had
touched::

    [ERROR DRT-1231] Pin u_depth_table.depth_codes\[286\]$_SDFFE_PN1P_/SE does not have access point
    [ERROR DRT-1231] Pin u_power.pair_square\[38\]$_DFF_P_/SI does not have access point

Both second sessions, with those nets' wires taken out, ended clean (0
violations), about 35 minutes later. No instance within 3 um of the first
pin was new, moved or resized in that round (the setup round's result
against its input), so the cause is not an edit next to the pin, and it is
still not known.

The top's global route misses setup by 172.1 ps, on 40 reported paths that
all start at ``extract_reset_n``. Synthesis merges the top's twelve reset
distribution registers, which the RTL gives each unit and partition, into
that one register (1,998 registers, as in runs r13 to r17), and placement
put it at (321, 309) um, above the extractor, so one buffered net of about
900 ps reaches the four slices' ``rst_n`` and the top's own units. Run r17
routed a netlist of the same cell and register counts at +3.7 ps. Where its
placement put that register was not recorded. Keeping the twelve copies
would need a ninth scan chain at the top (eight chains of 250 hold 2,000
registers). The top's ECO waits for the slice's final views in any case,
and this miss is the next work on the top.

Sign-off
--------

The extractor's ``signoff --record`` run on its final layout passed every
check (28) and wrote its rows of runs/signoff.csv, and the ``--release`` run
that followed passed all 29 against them::

    PASS  slack        36 of 36 items passed, 127 s
    PASS  clocks       10 of 10 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1137 s
    SIGNOFF PASS tbc_extract: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================== ============= ============= ====================
figure              run r17       run r18       bar
=================== ============= ============= ====================
setup, SS           +29.44 ps     +25.68 ps     0
hold, FF            +8.59 ps      +7.09 ps      0
clock slew, TT      38.1 ps       43.7 ps       60 ps
port skew           33.2 ps       15.5 ps       50 ps
static drop         0.32%         0.34%         the specification's
power               7.32 mW       7.65 mW       --
cell area           4,041.9 um2   4,062.5 um2   --
=================== ============= ============= ====================

The slice's ECO met every round (+9.6 ps at SS after all rounds, +7.4 ps of
hold at FF in shift mode), and its slew stage was running when this record
was written. Its final layout, both ``signoff`` runs, the top's ECO, final
layout and sign-off, flat timing, the own checks and the hand-off views of
this RTL are not made.

