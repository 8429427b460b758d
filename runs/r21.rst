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

The top's ECO, which waits for the slice's final views, ran in a later
session on the same build (make started at 03:39 on 2027-01-03 with the
same commit's flow; the partitions' stages stood as they were):

=============== ======================= =========== ========== ==============================
level           stage                   setup (ps)  hold (ps)  note
=============== ======================= =========== ========== ==============================
tbc_top         ECO, before, SS         +14.1       +2.8       52 pins over the slew limit
tbc_top         ECO, after setup, SS    +12.2       +2.6       145 nets routed again
tbc_top         ECO, after hold, FF     --          +1.3       201 nets routed again
tbc_top         ECO, slack step, SS     -13.1       +15.5      after the func hold round
tbc_top         ECO, shift, FF          --          0.0        284 nets routed again
tbc_top         ECO, all rounds, SS     -15.6       +15.5      4 setup endpoints failing
tbc_top         slew stage, SS          -14.7       +15.3      13 nets routed again
tbc_top         final                   -14.7 (SS)  +0.1 (FF)  3 setup endpoints failing
=============== ======================= =========== ========== ==============================

The slack step shows that the functional hold round alone took the top's
setup at SS from +12.2 to -13.1 ps. The worst path, from ``out_tready``
into ``u_output.skid_data[0][61]``, had +26.2 ps after the setup round.
The round's hold buffers are not on it (``hold3912`` and ``hold3913``
come from the clock tree stage). Before its hold repair, the round
repairs slew at FF, and it put 24 loads of ``net1595`` (a BUFx24 driving
88 loads over a long wire, 308 ps at the loads at FF and 280 ps at SS,
against 90% of the 320 ps limit) behind two BUFx6f buffers. One of them
(``slew_buffer4478``, 147.1 ps at SS with its input wire) sits on the
path. The setup allowance at SS that the round's hold repair keeps to
does not reach its slew repair, which sees FF alone. The shift round,
which reads the slack step's record since d65d97e, took 2.5 ps more.

The slew stage's clock plan gave ``u_capture_control.capture_level`` a
clock buffer of its own, halfway along 30.1 um of its leaf wire (56.7 ps
of clock slew at SS against the stage's trigger of 55 ps; the bar is 60 ps
at TT). That register is a port register, and signoff's port skew at SS
reads it 55.7 ps after the mean (below).

A trial of a mend
-----------------

A trial of a mend ran in a scratch copy of the top's build, on the
database after the setup round (5_4_1_setup), with the partitions of this
run. The trial's flow is not the project's; the figures say what it did:

* Each FF round sets the setup allowance at SS before its slew repair, and
  a load whose FF setup slack within the allowance is under
  (150 - 10) / 2.5 = 56 ps stays on its driver. A first try with a bound
  of 20 ps let 12 loads of ``net1595`` go behind a buffer whose load pin
  had 25.9 ps at FF: the path fell from +47.0 to -4.9 ps at SS, so a split
  buffer's SS delay is no fixed multiple of its FF delay.
* The allowance sets setup uncertainty on register clock pins. Uncertainty
  on a pin replaces the clock's there for both checks, so with only
  ``-setup`` given, those registers lost the clock's 10 ps of hold
  uncertainty in every FF round (a session at FF on the slice read one
  register's hold slack as 15.2 ps instead of 5.2 ps). The trial sets the
  clock's hold uncertainty on the same pins.

With both, the functional hold round found 81 endpoints within the hold
margin (64 before) and added 123 hold buffers (99 before), all 24 loads of
``net1595`` stayed on their driver, and the slack step read +14.6 ps of
setup at SS and +26.1 ps of hold at SS, with +10.0 ps of hold at FF after
the round. The partitions' hold rounds split loads at FF too (the slice
9 loads of ``net4427``, the extractor 12 of ``net2245``), so the mend
changes every level's ECO, and its figures at sign-off need every level
laid out again.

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
12 parts in 1,023 s, beside the slice's slew stage, and on a clean clone
of 9796dcf in 978 s.

The top's ``--record`` run at eab7dfa (the partitions' ``--release`` runs
beside it for the check ``levels``) took 6,178 s, most of it in DRC, and
wrote the top's rows of runs/signoff.csv::

    SIGNOFF OPEN tbc_top (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.014682 ns (at least 0), out_tready to u_output.skid_data[0][61]$_DFFE_PP_/D; 3 of 7391 endpoints miss, by 0.01614 ns in all
    fail port_skew/func/SS/clk: 0.055655 ns (at most 0.05), u_capture_control.capture_level$_SDFF_PN0_/CLK at 0.4951, mean 0.4394; 1 of 1817 port registers over

Hold at FF passes by 0.08 ps in both modes, on a scan path between two
core registers (``core_rdata[11]`` QN into ``depth_word[4].codes[12]``
SI); clock slew at TT is 36.3 ps, port skew of clk_axi 7.9 ps, IR drop
0.73% (VDD) and 0.86% (VSS), DRC clean on 358 of 1,786 windows.

Own checks on run r21's layouts, at eab7dfa:

=============================== ============================================================
check                           result
=============================== ============================================================
check-flat                      fail: setup at SS -11.4 ps (func, 1 endpoint, from
                                ``out_tready``); hold at FF -0.3 ps (func and shift, the
                                scan path above); hold at SS +15.3 ps; clk insertion
                                495.1 ps and skew 98.1 ps at SS, 305.6 ps and 54.2 ps at
                                FF; clk_axi 455.0 and 14.9 ps at SS
check-reset-x                   pass: 19 control outputs known in each of 500 cycles
check-scan                      pass: 92 top chains, 16 slice and 20 extractor chains
check-slvt                      pass: 5.7%, 2.8%, 9.1%
check-utilization               pass: 54.23%, 54.84%
check-channels                  pass: 11.90 to 11.94 um
check-idle-power                pass: 7.017 of 63.710 mW, 11.0%
check-bad-inputs-layout         pass: each bad input fails as it should
check-return-gate               pass
check-ir-split                  pass: 1.35% (VSS, top with the slice), 1.26% (VDD)
make handoff, check-handoff-sdc pass: 18 cases agree within 0.1 ps
=============================== ============================================================

The move of the two clock groups' targets (6617692) cleared run r19's
misses: the extractor's fourth free band is no longer early (port skew
was 53.7 ps with 36 registers over, and now only the register that the
slew stage buffered is over), flat clock skew at SS fell from 102.0 to
98.1 ps, and the stream 3 skid buffer's flat hold misses at FF are gone.

With the rows of ``signoff/pending`` that name these two items, a run of
``slack`` and ``clocks`` on the same layout at 9796dcf (``signoff run
--only slack,clocks``) reads both as open and every other item as
passed::

    OPEN  slack        29 of 30 items passed, 440 s
    OPEN  clocks       12 of 13 items passed, 620 s
