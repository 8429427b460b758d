r6: the top routed, balanced partition trees and the ECO's slew repair
=====================================================================

The top was laid out again from its floorplan against the final views of
the r5 partitions after their ECO, which were written again one corner a
session. Both partitions were then built again from their r5 placements
with the balanced tree of ``flow/scripts/tree.tcl`` and the ECO's new slew
repair, in a build folder of their own (``build/p6``), so that the top's
stages never read a partition that was being rebuilt. Every stage ran by
the Makefile's own commands, started by hand from scripts in
``build/runs``.

Top tree
--------

Run r5 took the top's own register groups to global routing with lines that
ran along a channel and then up or down a strip. Read at global routing,
the top's registers arrived 476 to 633 ps after the ``clk`` pin, with the
east column late. Tracing the late ones showed the cause. A line drawn
along the middle channel into the east column crosses the extractor, which
takes every layer up to M6 while M7 runs only north to south, so the router
took it round the extractor. One 84 um segment cost 94 ps, and the output
skid buffer's registers arrived at 606 ps. A band of free registers also
reached from the extractor's south end to its north end, with a leaf tree
of 135 ps.

Each line now follows the shortest path outside the partitions, found by a
breadth-first search over a 2 um grid of the core, and a band of free
registers ends at any gap over 20 um. Trials on a copy of r5's placed top
gave these arrivals in ps at SS, r5 at global routing and the trials after
the tree with placement parasitics, which read within 15 ps of global
routing on the same database:

======================================== =========== ============ =============
version                                  top's       output skid  ``clk_axi``
                                         registers   buffer       registers
======================================== =========== ============ =============
r5, lines across the extractor           476 to 633  606          549 to 569
paths outside the partitions, ``BUFx12`` 490 to 573  551          552 to 573
every 60 um
the same with ``BUFx16f`` every 80 um    484 to 531  502          499 to 520
======================================== =========== ============ =============

With the ``BUFx16f`` lines the groups behind the extractor reach the mean
of the partitions' registers (about 500 ps) from a trunk buffer, where the
slower ``BUFx12`` lines reached it from none. In the run itself the top's
registers arrive at 469 to 511 ps at global routing, the slices' pins at 217
to 226 ps and the extractor's at 274 ps, and setup reads +5.4 ps and hold
+25.5 ps at SS. The flow's ``func`` session leaves ``scan_en`` free, so it
also times the path from the lockup latch to a scan input of ``u_ingest3``
at 1 GHz (-481.8 ps). Sign-off holds ``scan_en`` at 0 in ``func``, and the
path belongs to ``shift`` at 100 MHz.

Pin access
----------

Detailed routing of r5's top had stopped on::

    [ERROR DRT-0073] No access point for u_slice2/clk (tbc_slice).
    [ERROR DRT-0073] No access point for u_slice0/clk (tbc_slice).

It stopped on the same two pins with the channel trunk, so the trunk over
the slices was not the cause. Each slice's clock pin is on M5 at the middle
of its south edge, on an M5 track of the slice. ``place_macro`` put the
slices on tracks in y for the pins of their west edges and left x at
10.000 um, which is not a multiple of the 48 nm M5 pitch, so the clock pins
of all four slices lay 16 nm off the top's M5 tracks. Two of them still
found an access point through a via, and two did not. A ``pin_access``
session on the top's routed database with the slices moved 16 nm west found
every pin. The floorplan now starts each slice where its clock pin lands on
an M5 track (9.984 um).

Memory
------

The first detailed routing of the top was killed by the kernel for lack of
memory after 29 minutes, while both partitions routed and a third ECO ran
beside it::

    Out of memory: Killed process 1520 (openroad.bin) total-vm:16935912kB

The top's router takes about 18 GB, a partition's router 10 to 14 GB and an
ECO session 10 to 14 GB, so no more than three of them may run together on
this machine's 47 GB.

Partition trees
---------------

The leaf trees were the spread in r5. The gate copies of a partition ended
within 22 ps of each other, but the tree builder balances each leaf tree on
its own, and its depth follows the copy's size: one level for a single
register, two (55 to 80 ps) below about 70 registers and three (105 to
125 ps) from about 230. It also hung a register that its clusters left over
on an upper buffer, 45 ps ahead of the rest. The tree script now joins a
region's part of a group with fewer than 20 registers to the nearest other
part of the same group, moves each left-over register to the nearest leaf
buffer, and brings every branch level with the latest by ``BUFx4`` stages
below its gate, in two measured passes. At global routing, SS, from the r5
placements:

===================== ============ ============ ============ ============
figure                slice before slice after  extract      extract
                                                before       after
===================== ============ ============ ============ ============
setup                 +3.7 ps      +11.5 ps     +12.5 ps     +18.5 ps
hold                  -4.2 ps      +4.0 ps      +7.5 ps      +5.9 ps
mean insertion        301 ps       330 ps       249 ps       264 ps
skew                  155 ps       38 ps        79 ps        33 ps
worst register from   120 ps       21 ps        57 ps        19 ps
the mean
===================== ============ ============ ============ ============

The cost is about 29 ps more insertion in the slice and 15 ps in the
extractor, and 34 and 19 ``BUFx4`` that toggle at idle where they sit ahead
of memory branches or on the free registers (12 and 6 of them).

ECO slew repair
---------------

The extractor's r5 miss (0.336 ns at FF against 0.32 ns on 23 loads of
net711) was not a difference of parasitics or limits. Sign-off's SPEF at FF
is the same as the flow's, and the limit is 320 ps at both corners. The
ECO's hold round read the violation and ``repair_design`` counted it as
repaired without changing a cell::

    [INFO RSZ-0034] Found 2 slew violations.

The setup round of r5 had run without a slew margin, and at SS the far
loads read 315 ps, under the limit, while at FF their inputs carry about
25% more capacitance. After ``repair_design`` each round now checks every
net's worst pin against its limit and puts the loads above 90% of it behind
a ``BUFx6f`` at their centre. On a rerun of the r5 extractor's ECO with the
first form of this repair (loads over the limit only), sign-off's timing
and electrical checks passed, with the worst slew at 0.314 ns at FF and
setup +16.3 ps, hold +8.6 ps. The margin form that the flow now uses ran in
the partitions of this run.

ECO restarts
------------

Each of the three levels' ECO had a round whose detailed route stopped on
a pin without access point in its first session, and the second session,
which takes the listed nets' wires out from the start, stopped on another
pin in the slice's setup round and the extractor's hold round::

    [ERROR DRT-1231] Pin u_requant.level\[53\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_address.slots\[0\]\[70\]$_DFFE_PP_/SE does not have access point

The router now starts again in the same session, with the new pins' nets
also stripped, up to three times. The slice's setup round and the
extractor's hold round finished so, and the slice's hold round and both
check rounds ran with it too. The top's ECO had finished its rounds with
the earlier script (its setup round in two sessions).

Sign-off of the partitions
--------------------------

``signoff run --record`` on the final layouts gives SIGNOFF PASS on both
partitions, with 28 checks passing on each (``r6/partitions_signoff.txt``):

=================== =========================== ==========================
figure              tbc_slice (r5 after ECO)    tbc_extract (r5 after ECO)
=================== =========================== ==========================
verdict             SIGNOFF PASS (OPEN)         SIGNOFF PASS (FAIL)
setup at SS         +23.3 ps (+38.4)            +34.1 ps (+16.2)
hold at FF          +3.9 ps (+10.0)             +4.9 ps (+8.6)
clock latency, SS   296.8 ps mean (261.7)       231.1 ps mean (213.9)
clock skew          44.4 ps (114)               30.1 ps (66)
port-register skew  25.5 ps (92)                18.0 ps (48)
clock slew at TT    39.4 ps (38.5)              41.1 ps (40.0)
worst slew at FF    under the limit             under the limit (0.336 ns)
static IR drop      0.60% (0.56%)               0.30% (0.22%)
SLVT share          1.1%                        3.4%
scan shift          16 chains pass              20 chains pass
=================== =========================== ==========================

Top
---

The top's route stage, run again after the memory-killed first attempt,
took 43 minutes and ended without violations, and its ECO, final stage and
GDS followed.
Its ``signoff`` run left out drc (105 minutes on run r4's top) and mutants
(unchanged RTL, run in CI), and is not recorded (``r6/tbc_top_signoff.txt``).
Of its other checks all pass but two. The three checks that read FAIL
(clocks, electrical, ir) fail only on open-item rows that nothing fails
under any more, and those rows are gone:

=================== ====================================== ================
figure              run r6                                 run r4
=================== ====================================== ================
setup at SS         -39.3 ps, 196 endpoints, TNS -2.0 ns   -116.3 ps
hold, func          +31.8 ps at SS, +2.1 ps at FF          -79.2, -109.1 ps
hold, shift at FF   -3.8 ps, 6 endpoints                   -109.1 ps
clock latency, SS   427.7 ps mean                          about 1,000 ps
port-register skew  34.8 ps                                100 ps
clock slew at TT    55.4 ps                                --
static IR drop      0.69% (VDD), 0.81% (VSS)               8.51%, 5.85%
LVS, routing        clean                                  clean
DRC                 not run                                clean
=================== ====================================== ================

The setup miss is the enable of the output skid buffer, from ``out_tready``
(450 ps outside) through two hold buffers on the port and an OR gate to the
buffer's 128 data registers and more. The ECO's slew repair had put 59 of them behind one
``BUFx6f``, which takes 138 ps, and the flow's own final timing read the
path at -6.5 ps against sign-off's -39.3 ps. The shift hold miss is on
``s_axil_awaddr`` into the AXI4-Lite slave's address register at FF.

Flat timing and clock tree
--------------------------

``flow/checks/flat_checks.sh`` on the r6 top with the r5 partitions
(``r6/flat_timing.txt``, port slack in the specification's section Port
budgets):

=========== ======================= ========================
session     SS                      FF
=========== ======================= ========================
func        setup -30.5 ps,         met (hold +0.7 ps on the
            hold +30.3 ps           extractor's ``o_``)
shift       met                     hold -10.1 ps
clk tree    447.0 ps, skew 131.6 ps 285.2 ps, skew 77.2 ps
clk_axi     416.5 ps, skew 16.9 ps  265.9 ps, skew 16.4 ps
=========== ======================= ========================

At first the func session read -228.8 ps from the scan chain's lockup
latch to ``u_ingest3``'s scan data input. The chain, stitched by location,
steps from the latch in the east column to the ingest skid buffers across
the die, and ``func`` keeps ``scan_en`` free, so sign-off times that path
too. The constraints now drop its setup check as they do for the scan
inputs, and the scan check proves that the latch drives nothing but scan
data inputs (it fails on ``tests/cases/scan_lockup_into_data.sed``).

The skew of ``clk`` at SS is that of the r5 slice's own tree, whose 114 ps
the r6 trees bring to 44 ps. The static drop of the top plus the slice is
1.36% on the worst rail (top plus the r5 slice, ``ir_split.py``), 1.40% with
the r6 slice. The idle power check on the same netlists, with the final
SPEF at the typical corner, reads 6.38 mW of standard-cell power at idle
against 72.48 mW at full load, 8.8% (run r4: 10.9%). It first stopped on a
model that it lacked: its pattern for the clock gates it models missed the
memory gates' ``ICGx8DC``, and now takes capitals too.

Top on the r6 partitions
------------------------

A top on the r6 partitions' final views (slice insertion 304.9 ps,
extractor 234.8 ps at SS) was started from its floorplan with the flow of
8d79d89, which also splits the ECO's slew buffers to at most 16 loads. At
global routing, SS, its setup reads +5.0 ps and hold +30.9 ps (the lockup
latch's path no longer counts in ``func``), the slices' pins see the edge
at 217 to 227 ps and the extractor's at 274 ps, and the top's registers
arrive at 497 to 551 ps, against ends of about 509 ps (extractor) and 522
to 532 ps (slices). Its route stage took 36 minutes and ended without
violations. The ECO's setup round read -10.1 ps on 17 endpoints and 68 pins
over the slew margin with extracted parasitics at SS, and ended at +10.2 ps
with none failing and no pin over the margin (100 nets routed again, no
routing violation). Its hold round was still running when these records
were written (-10.3 ps on 21 endpoints at FF before repair), so no later
figure of this top stands here.

Not run
-------

DRC of the r6 top, the mutants at the top (they run in CI on the same RTL),
and the top on the r6 partitions beyond global routing, which is the next
step. The top of this run therefore cannot pass its levels check. No
release run was made.
