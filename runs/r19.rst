r19: held triggers across 255 requests, the top's reset distribution, every level laid out from an empty build
================================================================================================================

Run r19 lays out the RTL of 620611d, which adds to run r18's RTL (32ae448
and 74237be) the mend of design review row R42 in the extractor and three
kept reset distribution registers at the top. The machine had been
replaced, so the build started empty and every level was made from
synthesis with the flow of 859563c.

Cases and mends
---------------

R42. The extractor kept each trigger's 8-bit epoch and compared it with the
current epoch at the window check (rule 1), so a trigger held while 255
capture requests brought the epoch round to its own value was current
again, and its beats were read from the new capture as valid data. The
bench case ``epoch_round`` follows the case as found: every channel at 4
bits, a capture to ``DONE`` 40, one entry (channel 92, 30 spectra), six
triggers on spectrum 4 taken with ``out_tready`` low, the streams paused,
254 requests each abandoned 10 to 50 cycles later (``EPOCH`` 255), then a
255th request (``EPOCH`` 1) whose capture runs to ``DONE`` 40, and then
``out_tready`` rises::

    617e719:  beat 24: trigger 1 entry 0 channel 92 spectrum 10 slice 0
              issue window 12362..56620, count 41..41, read 0 missing 1
              BENCH FAIL beat read where the record must be missing (test epoch_round, cycle 56620)
    f74bf4c:  checked 720 beats (0 read, 720 missing, 0 zero ...) of 6 triggers; BENCH PASS

Every held epoch (trigger queue, the address unit's two stages and its
entry queue, the window check's two stages) is set to 0 in the cycle after
a change of the epoch at the port. The change is the return stage's
existing restart flag, two bits of the epoch sampled on the free clock: a
request always moves the epoch's low two bits, 255 to 1 included. The
trigger in the port register was accepted in the cycle of the change or
later, and keeps the epoch that the top gave it. The control gate opens on
the flag. No register was added; the extractor has 4,975 registers after
synthesis (run r18: 4,967, the cap 5,000).

Looking for the same cause elsewhere: the top's skid buffer counts the
triggers that it holds at a request and sends them with epoch 0, which does
not come round; the return stage's restart window compares consecutive
samples of the epoch; the near-edge look compares counts over eight cycles.
The spectrum number of a held beat does come round: a beat or trigger held
while its slice completes 2^32 more spectra is read from a spectrum 2^32
later (design review row R43, at least 12.9 s of stalled output during a
running capture). It has no mend and stands open in the README.

Top reset. Run r18's top missed setup by 172.1 ps at global route on paths
from the one reset distribution register that synthesis left of the RTL's
twelve. The RTL now has three, each kept against merging: one for the four
slices' ``rst_n`` pins (east edges of the slices), one for the stream skid
buffers (west strip) and one for the top's own units with the extractor
(east column). With the common stage the top has 2,000 registers, which the
eight chains of 250 hold. The reset latency is unchanged.

CI
--

``.ci/run`` on a clean clone of 68493cb (the RTL and bench of this run),
with an empty home, passed all 12 parts in 809 s, beside the partitions'
ECO and the top's detailed routing. The mutant draws left the survivors of
run r18 and no new one:

====================== ============== ============== ==============
draw                   slice          extractor      top
====================== ============== ============== ==============
main (bar 26 of 30)    27             27             26
control (bar 14 of 20) 18             19             16
lines, branches        99.6, 99.6%    100, 100%      99.3, 99.2%
====================== ============== ============== ==============

The extractor's control survivor ``u_trigger_queue.accepted stuck at 1 in
'accepted && (fill == 2'd0 || head_pop)'`` loads the port register into
slot 0 only where slot 0 is then empty or about to be, so it changes no
output; it was in the draws of runs r15 and r17 too.

Layout
------

Make started both partitions at 06:20 and 06:21 (``make gds-LEVEL
abstract-LEVEL`` each), the top's synthesis at 06:32 against their placed
views, and ``make route-top`` once both were routed (06:59). The top's
final layout (``make gds-top``) followed the slice's final views at 08:56.
The runs repeat run r18's figures wherever the RTL is the same: the
slice's stages give the same slacks, and its ECO stopped on the same two
pins without access point (DRT-1231), once in the setup round and once in
the hold round, and the slew stage's hold session once more; each next
session ended clean.

=============== ======================= =========== ========== ==============================
level           stage                   setup (ps)  hold (ps)  note
=============== ======================= =========== ========== ==============================
tbc_slice       tree, SS                +16.9       +8.1       3,698 registers
tbc_slice       global route, SS        +4.0        +4.2       overflow 0
tbc_slice       ECO, before, SS         -17.5       -5.7       2 setup endpoints, 26 pins over
tbc_slice       ECO, all rounds         +19.6       +5.2 (FF)
tbc_slice       final                   +19.6 (SS)  +5.2 (FF)
tbc_extract     tree, SS                +23.3       +6.6       4,967 registers
tbc_extract     global route, SS        +8.7        +7.9       overflow 0
tbc_extract     ECO, before, SS         +20.6       +3.1       15 pins over the slew limit
tbc_extract     final                   +19.9 (SS)  +10.0 (FF)
tbc_top         placement, SS           -70.1       --         one scan path, as in run r18
tbc_top         tree, SS                +11.4       -41.4      before hold repair
tbc_top         hold repair, FF         --          +8.1
tbc_top         global route, SS        -22.7       +26.9      overflow 0
tbc_top         ECO, before, SS         -22.8       -33.3      73 setup endpoints from out_tready
tbc_top         ECO, after setup, SS    +4.0        --         137 nets routed again
tbc_top         ECO, after hold, FF     --          +1.4       shift mode
tbc_top         final                   +4.0 (SS)   +1.5 (FF)
=============== ======================= =========== ========== ==============================

The three reset registers end run r18's miss: the top's worst path at
global route starts at ``u_slice3`` (``in_ready`` into the capture control,
-22.7 ps), and the reset paths have +75 ps in the ECO's first timing. The
top's ECO first session was killed by the kernel for memory (19 GB) while
a clone's two partitions were routing beside it for a release record; the
clone's run was stopped, and the ECO's next session ended the round. No
release record from a fresh clone was made in this session.

Sign-off
--------

Each partition's whole ``--record`` run (which wrote its rows of
runs/signoff.csv) and then its ``--release`` run gave SIGNOFF PASS; the
top's ``--record`` run failed one check::

    SIGNOFF PASS tbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_extract: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  clocks       12 of 13 items passed, 899 s
            fail port_skew/func/SS/clk: 0.053662 ns (at most 0.05), u_core_registers.table_wdata[47]$_DFFE_PP_/CLK at 0.3905, mean 0.4441; 36 of 1817 port registers over
    SIGNOFF FAIL tbc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

=================== ============== ============== ==============
figure              tbc_slice      tbc_extract    tbc_top
=================== ============== ============== ==============
setup, SS           +19.61 ps      +19.85 ps      +3.99 ps
hold, FF            +5.15 ps       +10.02 ps      +1.16 ps
clock slew, TT      45.7 ps        33.6 ps        35.7 ps
port skew, SS       46.5 ps        14.0 ps        53.7 ps (fail)
drop                0.53%          0.37%          0.86%
power               35.79 mW       7.56 mW        157.16 mW
cell area           3,191.6 um2    4,029.7 um2    1,977.9 um2
DRC                 0              0              0 (358 of 1,786 windows)
=================== ============== ============== ==============

Own checks on these layouts (73dbde5, working tree with run r19's
settings): ``check-reset-x``, ``check-return-gate``, ``check-utilization``
(54.23% and 54.84%), ``check-scan`` (92 chains, 21,750 flops), ``check-slvt``
(5.7, 2.8 and 9.1%), ``check-channels`` (11.90 to 11.94 um),
``check-idle-power`` (7.04 of 63.76 mW, 11.0%), ``check-bad-inputs-layout``
and the IR split on the top's ``--record`` report (1.35%, VSS) passed.
``make handoff`` built the hand-off views from the final layouts, and its
``check-handoff-sdc`` passed all 18 cases (3 levels, func and shift, SS,
TT and FF) within 0.001 ps, with every register and memory timed at its
clock edge; both its bad inputs failed as they should. ``check-flat`` failed
three of six sessions::

    FAIL  clk skew 102.0 ps over 21633 sinks, target at most 100 ps      (func, SS)
    FAIL  hold WNS -3.1 ps, TNS -19.0 ps                                  (func, FF)
    FAIL  hold WNS -4.0 ps, TNS -32.5 ps                                  (shift, FF)

Setup held in flat timing (+9.8 ps at SS), and hold at SS (+27.5 ps). The
13 (func) and 15 (shift) hold misses all end at ``u_ingest3.skid_data[0]``,
from ``ch3_tdata``: the input delay counts from the mean clock arrival,
253.9 ps at FF, and the stream 3 skid buffer's gate is clocked at 308.2
ps. The mean clock arrival of each of the top's register groups, read
from the final layout at SS, shows two outliers of the tree's line
estimates: the fourth free band behind the extractor (36 registers, the
core registers' table and read words) 25 ps before every other group and
54 ps before the mean of the top's port registers, which is both the port
skew miss and the flat skew's earliest sink (390.5 ps, against the latest
at 492.4 ps in ``u_slice3``), and the stream 3 skid buffer's gate 25 to 32
ps after the gates of streams 0 to 2, whose input paths hold. 6617692 moves
the first group's target by +45 ps and the second's by -25 ps
(``group_delays``), and run r20 lays the top out again with it.

Run r20
-------

A clone of 6617692 with a copy of run r19's build (its partitions as they
are) reran the top from its floorplan, since the settings file is an
input of every stage; the floorplan and placement repeat run r19's. The
two groups' moves took the top's timing before its ECO from -22.8 to
+14.1 ps (SS), with 52 pins over the slew limit:

=============== ======================= =========== ========== ==============================
level           stage                   setup (ps)  hold (ps)  note
=============== ======================= =========== ========== ==============================
tbc_top         tree, SS                +10.8       -40.6      before hold repair
tbc_top         global route, SS        -19.2       +25.6      overflow 0
tbc_top         ECO, before, SS         +14.1       +2.8       0 endpoints failing
tbc_top         ECO, after setup, SS    +12.2       --         145 nets routed again
tbc_top         ECO, after hold, FF     --          +1.3       34 endpoints repaired
tbc_top         ECO, shift, FF          --          -22.1      before: 36 endpoints
tbc_top         ECO, all rounds, SS     -15.6       +15.5      4 setup endpoints failing
=============== ======================= =========== ========== ==============================

The ECO's last timing at SS fails four paths from ``out_tready`` into the
output skid buffer, the worst by 15.6 ps::

    out_tready (in)                          923.4
    hold3912/Y (BUFx2_ASAP7_75t_SL)   18.5   942.0
    input2389/Y (BUFx2_ASAP7_75t_SL)  27.3   969.3
    hold3913/Y (BUFx2_ASAP7_75t_R)    50.4  1019.7
    ...
    u_output.skid_data[0][61]$_DFFE_PP_/D   1382.3 against 1366.8 required

The hold and shift rounds each see FF alone, and each register with less
than 150 ps of setup slack at SS after the setup round gets extra setup
uncertainty so that hold repair adds at most what SS affords. Both rounds
read the same slacks of the setup round, so the shift round spends again
what the hold round (34 endpoints in func mode) has already spent on the
same paths; in run r19 the shift round had two endpoints and did not
reach them. The run was stopped in its slew stage, since that stage does
not repair setup. The flow's fix is for the shift round to read setup
slacks at SS taken after the hold round; it has not been made or run.
