r17: every level again from an empty build, the top beside the partitions' ECO
=================================================================================

The working build of run r16 was lost with the machine that held it: both
partitions had been routed again from the clock tree (e18ab18, 85b14ad) and
their ECO was running. Run r17 made the same layouts again at 116b7de from
an empty build, with the RTL of c78d1ee, which the flow commits since do
not touch.

A whole make from an empty build did not fit a working session. In the
release run the partitions took about 1.2 hours to detailed routing, their
ECO, slew and final stages about 2.5 hours more, and only then could the
top begin, for about 3 hours of layout and 1.5 hours of ``signoff``. The top
now reads the partitions' routed views (extracted from the routed database,
one corner a session) from its floorplan up to detailed routing, and their
final views from its own ECO on (0c19c2e, 116b7de). Its placement, tree and
routing thus ran beside the partitions' ECO. The make stops at the top's
ECO if a partition's final LEF differs from its routed one.

The first try stopped in the top's tree stage, which read a partition's
insertion delay from the final slow view by its path::

    Error: cts.tcl, 48 couldn't open "/work/main/build/tbc_slice/tbc_slice_slow.lib": no such file or directory

It now reads the view that the session loads (116b7de).

Times
-----

All on one machine of 15 cores, started at 14:35.

=============================== ============ ==========================================
stage                           ends at      note
=============================== ============ ==========================================
partitions, synthesis to tree   14:43        side by side
partitions, detailed route      15:49, 15:50 slice 7 threads, extractor 8
routed views, both partitions   16:07        three corners each, about 2 minutes a corner
top, synthesis                  15:03        against the placed views
top, floorplan to detailed      18:30        13 threads, at nice 19 from 17:11 to give
route                                        the partitions' ECO the processors
extractor, ECO to final views   18:58        the setup round stopped once on a pin
                                             without access point (DRT-1231)
slice, ECO                      running      the setup, hold and shift rounds each
                                             stopped once on
                                             ``u_ingest.ingest_channel[6]$_DFF_P_/SE``
=============================== ============ ==========================================

The slice's router stopped on the same pin in three rounds, 20 to 40
minutes into each::

    [ERROR DRT-1231] Pin u_ingest.ingest_channel\[6\]$_DFF_P_/SE does not have access point

The ECO listed such nets for the next session of the same round
only, so each round met the pin afresh. The ECO and the slew stage now take
the wires of every listed net out in each later round that routes (the
commit after a6c5635). That change came after this run's ECO rounds had
begun and has not run yet, and since it is an input of the ECO stage, the
next make lays both partitions out again from their ECO.

Figures
-------

=========== ======================= =========== ========== ==============
level       stage                   setup (ps)  hold (ps)  note
=========== ======================= =========== ========== ==============
tbc_slice   global route, SS        +13.1       +0.8       overflow 0
tbc_slice   ECO, after setup, SS    +40.5       +2.7       108 nets
tbc_slice   ECO, after hold, FF     --          +6.4       394 nets
tbc_extract global route, SS        +40.0       +7.1       overflow 0
tbc_extract ECO, all rounds, SS     +29.4       +11.8
tbc_extract final, SS               +29.4       +11.8
tbc_extract final, FF               --          +8.6
tbc_top     placement, SS           -73.0       --         see below
tbc_top     tree, SS                +12.4       -51.2      before hold repair
tbc_top     hold repair, FF         --          +9.0
tbc_top     global route, SS        +3.7        +22.2      overflow 0
=========== ======================= =========== ========== ==============

The top's placement figure is a scan path in the functional SDC, whose
``scan_en`` the flow leaves free: ``scan_lockup_0`` (a ``clk_axi`` latch) to
``u_ingest3.skid_data[0][20]`` ``SI``, across the core over six buffers.
Sign-off times it in shift mode only. The tree stage's repair met it.

Routed and final views
----------------------

The extractor's final LEF equals its routed one byte for byte. Its
insertion delay at SS, from the views::

    view    min_clock_tree_path  max_clock_tree_path
    routed  190.57 ps            230.49 ps
    final   190.56 ps            243.40 ps

At FF the latest moved from 140.13 to 148.50 ps. The slew stage's leaf
rule gives a far register a buffer halfway along its wire, which ends that
register later, so the top's tree, balanced to the routed view, sees the
extractor's latest register 12.9 ps later than it planned at SS. The
earliest register did not move.

Sign-off
--------

The extractor's ``signoff --record`` run passed every check (28; the
record itself is not judged in it), and the ``--release`` run that followed
passed all 29 against it::

    PASS  slack        36 of 36 items passed, 117 s
    PASS  clocks       10 of 10 items passed, 568 s
    SIGNOFF PASS tbc_extract: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================== ============= ============= ====================
figure              run r15       run r17       bar
=================== ============= ============= ====================
setup, SS           +30.67 ps     +29.44 ps     0
hold, FF            +6.19 ps      +8.59 ps      0
clock slew, TT      41.1 ps       38.1 ps       60 ps
port skew           37.1 ps       33.2 ps       50 ps
static drop         0.32%         0.32%         the specification's
power               7.32 mW       7.32 mW       --
cell area           4,042.2 um2   4,041.9 um2   --
DRC                 0             0             36 of 90 windows
=================== ============= ============= ====================

The mutant draw left the same three survivors as in run r15 (the walker's
``busy``, slice 3's ``selected`` in the request issue and the trigger
queue's ``accepted``, each stuck at 1), with both mutant bars met (93.3%
and 95.0%).

CI
--

``.ci/run`` on a clean clone of 116b7de, with an empty home, passed all 12
parts in 1,135 s, beside the extractor's ``--release`` run and the slice's
ECO, and on a clean clone of 64adeba in 1,029 s beside the slice's ECO.
Coverage and mutants gave the same figures as at 85b14ad: slice 26 of
30 and 18 of 20, extractor 28 and 19, top 26 and 16.

Not made
--------

The slice's ECO was in its shift round, on its second session, when this
was written at 20:00, so its slew stage, final layout and sign-off are not
made, and its picture is not taken. The top's ECO, slew and final stages wait for the slice's final
views, and the top's ``signoff``, flat timing, the own checks and the
hand-off views of this RTL are not made.
