r21: the ECO's shift round on what the hold round left, every level from an empty build
========================================================================================

Run r21 lays out the RTL of 620611d (the RTL of run r19) with the flow of
d65d97e, from an empty build on a new machine.

The setup miss
--------------

A ``make signoff`` from a clean checkout of 6c41849 (the flow of run r20:
run r19's flow with the top's two clock group targets moved) failed one
item that ``signoff/pending`` did not list::

    tbc_top:slack:setup/func/SS: -0.011931 ns (at least 0), out_tready to
    u_output.skid_data[0][57]$_DFFE_PP_/D; 19 of 7391 endpoints miss, by 0.1595 ns in all

It is the miss that stopped run r20 after its ECO (-15.6 ps, four paths
from ``out_tready`` through the hold buffers ``hold3912`` and
``hold3913``; runs/r19.rst). The ECO repairs hold at FF in two rounds,
func mode and then shift mode, each in a session that sees FF alone. Each
register with less than 150 ps of setup slack at SS gets extra setup
uncertainty at FF, so that hold repair adds at most
(SS slack - 10 ps) / 2.5 of FF delay on its paths. Both rounds read the
SS slacks written after the setup round, so the shift round could add on
a path the delay that the func round had already added there. The paths
from ``out_tready`` into the output skid buffer are the top's tightest
setup paths before the ECO and need hold buffers in both modes; in run
r20 the func round repaired 34 endpoints and the shift round 36 more.

d65d97e adds an ECO session at SS (step ``slack``) between the two hold
rounds: it times the func round's result and writes the record that the
shift round reads, so the shift round's allowance is what the func round
left. The partitions' and the top's ECO each run it.

Layout
------

Make started at 20:20 (``make -j 3 gds-slice gds-extract abstract-slice
abstract-extract route-top``, the first step of ``make signoff``). The
partitions' stages up to global route repeat run r19's figures. Both
partitions' ECO and the top's detailed route ran side by side with more
threads than cores (a load of 20 to 27 on 15 cores), which made the
partitions' ECO rounds take 20 to 45 minutes each.

=============== ======================= =========== ========== ==============================
level           stage                   setup (ps)  hold (ps)  note
=============== ======================= =========== ========== ==============================
tbc_extract     global route, SS        +8.7        +7.9       as run r19
tbc_extract     ECO, after setup, SS    +20.1       +2.4       10 nets routed again
tbc_extract     ECO, after hold, FF     --          +9.8       186 nets routed again
tbc_extract     ECO, slack step, SS     +20.3       +15.9      after the func hold round
tbc_extract     ECO, shift, FF          --          +10.0      1 hold buffer
tbc_extract     final                   +19.9 (SS)  +10.0 (FF) as run r19
tbc_slice       global route, SS        +4.0        +4.2       as run r19
tbc_slice       ECO, after setup, SS    +9.5        -5.7       100 nets routed again
tbc_slice       ECO, after hold, FF     --          +8.6       281 nets routed again
tbc_slice       ECO, slack step, SS     +9.6        +17.5      after the func hold round
tbc_slice       ECO, shift, FF          --          +7.4       6 nets routed again
tbc_slice       slew stage, SS          +19.0       +6.5       22 nets routed again
tbc_slice       slew stage, hold, FF    --          +5.2       354 nets routed again
tbc_slice       final                   +19.6 (SS)  +5.2 (FF)  as run r19
tbc_top         global route, SS        -19.2       +25.6      as run r20
=============== ======================= =========== ========== ==============================

The slice's setup round stopped once more on the pin without access point
of runs r18 and r19 (``u_depth_table.depth_codes[286]`` SE, DRT-1231), and
so did its hold round and the slew stage's hold session
(``u_depth_table.depth_codes[221]`` SI); each next session ended clean.
Both partitions' final figures equal run r19's: the slack step left their
shift rounds the allowance they needed (the extractor's shift round added
one hold buffer, the slice's routed six nets again).

The top's ECO, which waits for the slice's final views, was not started in
run r21, so the top's setup with the mended flow is not measured:
its layout from the ECO on, its ``signoff`` runs and the own checks on it
are still to be made.

Sign-off
--------

The extractor's ``--release`` run at d65d97e gave SIGNOFF PASS against the
record of run r19, whose figures it repeats (+19.9 ps SS, +10.0 ps FF,
7.56 mW, 0.37% drop)::

    SIGNOFF PASS tbc_extract: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's ``--release`` run at 9b8b57a gave SIGNOFF PASS against the
same record (+19.6 ps SS, +5.2 ps FF, 35.79 mW, 0.53% drop)::

    SIGNOFF PASS tbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``) on a clean clone of 9b8b57a with an empty home passed all
12 parts in 1,023 s, beside the slice's slew stage.
