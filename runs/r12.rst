r12: release 1.1 candidate, full run
====================================

Run r12 is ``make signoff`` in a fresh clone, with ``build`` a folder of its
own under /var/cache, of the candidate for release 1.1: no gain buffering in
placement, the data clock gates of 6ea9d8c, and the leaf trees of run r11.

Its first start, at 2360711, built both partitions' leaf trees on
``BUFx4`` buffers (trial E of run r11). The slice reached global route with
+44.0 ps of setup and +7.2 ps of hold (SS), but the extractor fell to
-17.0 ps of setup, TNS -276.5 ps, where the same RTL with ``BUFx8`` leaves
had +24.4 ps. Its worst paths all ran from the ``trg_valid`` input into the
trigger queue's port registers::

    Startpoint: trg_valid (input port clocked by clk)
    Endpoint: u_trigger_queue.port_beat[23]$_DFFE_PP_
                          264.1  264.1   clock network delay (propagated)
                          575.0  839.1 ^ input external delay
                           ...  1210.7   data arrival time
                          239.1 1239.1   clock network delay (propagated)
                                 -17.0   slack (VIOLATED)

The input budget counts from the mean clock arrival (264.1 ps), and these
registers arrived 25 ps earlier on their ``BUFx4`` leaf trees. The extractor
gains only 0.6 mW from ``BUFx4`` leaves, against 1.2 mW for the four slices,
so the leaf buffer became a setting of the level (5d5bc49): the slice names
``BUFx4``, and the extractor keeps the builder's choice. The clone was
brought to 5d5bc49 and the make started again. Its stamps redid the slice
from the floorplan (its settings changed) and the extractor from the clock
tree, and both came out as in the trials:

=========== ========== ======== ======== ========= ========
level       stage      WNS (ps) TNS (ps) hold (ps) overflow
=========== ========== ======== ======== ========= ========
tbc_slice   clock tree +22.8    0        +8.7      --
tbc_slice   global     +44.0    0        +7.2      0
tbc_extract clock tree +30.6    0        +6.9      --
tbc_extract global     +24.4    0        +6.6      0
=========== ========== ======== ======== ========= ========

Both partitions routed with no violation left (the slice's last
iteration ended with 0, the extractor's with 1 that the next cleared).

Power at the routed stage
-------------------------

``idle_power.sh --breakdown`` ran on the routed partitions (``5_3_route``
with the SPEF of the ECO's extraction, before the ECO) and the top's
synthesized netlist, as for release 1.0's partitions in run r9, so the two
compare like with like. Neither has the top's tree and wires or the ECO's
hold buffers, which took release 1.0 from 68.64 to 72.98 mW at full load
and from 4.69 to 6.58 mW at idle. Typical corner, mW:

======================================= ========== ========== ========== ==========
class                                   r9 slice   r12 slice  r9         r12
                                                              extractor  extractor
======================================= ========== ========== ========== ==========
registers, internal and leakage         4.450      3.745      6.347      5.850
repair buffers                          3.940      1.216      1.299      1.251
combinational logic                     2.163      2.248      1.564      1.551
leaf buffers                            1.414      0.903      2.334      2.191
register and memory clock pins          0.717      0.582      1.183      1.079
registers, output switching             0.177      0.691      0.187      0.200
hold buffers                            0.159      0.289      0.210      0.214
trunks, taps, balance stages, gates     0.270      0.237      0.185      0.177
level                                   13.29      9.91       13.31      12.51
======================================= ========== ========== ========== ==========

All levels take 54.35 mW at full load against 68.64 mW (-20.8%), and 4.35
mW at idle against 4.69 mW (8.0% of full load). The slices' registers take
an edge in 66.5% of the full-load cycles (83% in r9), the extractor's in
91.1% (99.9%). If the top and the ECO add what they added to release 1.0,
the final figures would be about 58.7 mW and 6.24 mW, against the targets
of 65.7 mW and 6.58 mW. That is an estimate: the final check needs the
run's top.

The tables, as the breakdown printed them, are in ``runs/r12/``.

The ECO started at 05:29. Its setup rounds began from +31.2 ps (slice, 84
pins over the slew limit) and +51.8 ps (extractor), both with no hold
endpoint failing at SS.

Partitions' final stage and sign-off
------------------------------------

Both partitions reached their final stage with no endpoint failing (flow's
own figures: slice +53.4 ps setup at SS and +3.6 ps hold at FF, extractor
+51.2 and +9.9 ps). The make was stopped at the end of a working session
with the top after its grid, and started again in the next in the same
clone and build; its content stamps kept every finished stage. Each
partition's ``signoff run --release`` then passed 28 checks and failed one,
``record``, whose figures are release 1.0's (runs/signoff.csv), as expected
after a power change. The figures against release 1.0's sign-offs:

=========================== ============ ============ ============ ============
figure                      1.0 slice    r12 slice    1.0 extract  r12 extract
=========================== ============ ============ ============ ============
setup slack, SS (ps)        +23.3        +53.4        +35.4        +51.2
hold slack, FF (ps)         +3.9         +3.6         +7.7         +9.9
``power_mw``                33.58        31.35        7.78         7.41
cell area (um2)             3,741        2,969        4,008        4,032
clock slew at TT (ps)       39.4         51.5         41.1         34.8
port-register skew (ps)     25.5         21.8         17.9         15.4
mutants (main, control)     26, 20       26, 20       28, 19       28, 19
=========================== ============ ============ ============ ============

The slice's hold is 0.3 ps thinner and its clock slew at TT 12.1 ps higher
than release 1.0's (the ``BUFx4`` leaf trees), both within their bars.
``power_mw`` of both partitions is below release 1.0's.

The top
-------

The top was placed and routed on the r12 partitions' views. Flow's own
figures (``reports/timing_summary.txt``):

============ ======== ======== ========= ===============================================
stage        WNS (ps) TNS (ps) hold (ps) note
============ ======== ======== ========= ===============================================
global       +5.1     0        +29.1     SS
ECO setup    +10.2    0        +18.8     SS, from -11.5 ps and 7 endpoints failing
ECO hold FF  +179.7   0        +3.8      from -8.3 ps, 1 endpoint
slew stage   +7.8     0        +22.1     SS, 4 pins over the slew limit before, 1 after
final FF     +179.7   0        +3.8      no endpoint failing
============ ======== ======== ========= ===============================================

Against release 1.0 (+10.6 ps setup at SS, +4.7 ps hold at FF) the top
gives back 2.8 ps of setup and 0.9 ps of hold, and one pin was still over
its slew limit after the slew stage.

The top's first ``signoff`` run on these layouts failed ``electrical`` on
that pin (``slew_buffer4351/A`` at 0.3336 ns against 0.32 ns, SS, both
modes) and ``mutants`` (25 of 30, signoff/pending); it was stopped in
``drc`` at the end of a session. The pin sits on a ``test_mode`` net of 87
um from ``wire4475`` to a clock gate's ``SE`` and to another buffer: the
slew stage's ``repair_design`` had put that ``BUFx2`` there, judging the new
net on estimates, and it read 333.6 ps once routed and extracted.

The slew stage now runs up to three rounds, each on the last one's
extracted routes (c92d2bc). A second ``repair_design`` on the extracted
routes counted the net as repaired and changed nothing, as the ECO's
rounds had seen at FF, so the later rounds step up the driver of each net
with a pin over instead, to the smallest cell of the same function and
threshold voltage with at least twice its drive (464fe54). The stage was
run again on run r12's top, from its ECO database, with that commit (the
partitions' slew stages, run again too, wrote their databases byte for
byte as before, so nothing after them was redone):

============ ======== ======== ========= ===============================================
round        WNS (ps) TNS (ps) hold (ps) note (SS, extracted routes)
============ ======== ======== ========= ===============================================
before       +10.1    0        +24.6     4 pins over the slew limit
round 1      +7.8     0        +22.1     ``repair_design``, 12 nets routed again; 1 over
round 2      +7.8     0        +22.1     ``wire4475`` ``BUFx2`` to ``BUFx4``, 2 nets; 0 over
final FF     +179.7   0        +3.8      no endpoint failing
============ ======== ======== ========= ===============================================

The stage took 84 minutes (17:05 to 18:29), beside the partitions' slew
stages and ``signoff`` runs.

The top's sign-off
------------------

``signoff run signoff/tbc_top.toml --release`` (11 jobs, 18:38 to 20:20) on
the top after the slew stage's second run, at 464fe54, beside the own
checks:

=========================== ============ ============
figure                      release 1.0  run r12
=========================== ============ ============
setup slack, SS (ps)        +10.6        +7.8
hold slack, FF (ps)         +4.7         +3.8
``power_mw``                148.18       138.84
clock slew at TT (ps)       55.2         32.4
port-register skew (ps)     29.7 (clk)   21.7
static drop, worst rail     0.81%        0.75%
pins over the slew limit    0            0
mutants (main, control)     26, passed   25, 16 of 20
=========================== ============ ============

Every check passed but three. ``mutants`` caught 25 of 30 (signoff/pending,
a 'tool:' row; the same survivors as before). ``levels`` failed because
both partitions' verdicts are FAIL, on ``record`` alone. ``record`` failed
on ``power_mw`` alone (138.84 mW, recorded 148.2 mW, within 2.96 mW), since
runs/signoff.csv still holds release 1.0's figures. ``electrical`` passed
with no pin over its limit, and ``drc`` passed on 358 of the top's 1,786
windows (6,068 s). The top's ``power_mw`` less its ``macro_power_mw``
(132.83 mW, each partition counted with its own run) leaves 6.01 mW for the
top's own cells, against 6.08 mW in release 1.0.

Both partitions' ``signoff --release`` runs were made again at 464fe54 (the
configuration's sources had changed) and gave the same figures as the
first: 28 checks passed, ``record`` failed.

``make check-ir-split`` on these three runs: the top's drop is 0.64% (VDD)
and 0.75% (VSS), the slice's 0.64% and 0.58%, and the worst sum of top and
slice 1.34% (VSS), against release 1.0's 1.41%; every share passes.

Power on the final layouts
--------------------------

``make power-breakdown`` on run r12's final layouts (e075e89; typical,
final SPEF of every level, the locked windows) shares the idle power
check's 58.66 mW at full load and 6.19 mW at idle out by level and class.
Its first run, at 464fe54, read the top's SPEF capacitances as fF where
the file gives pF, so the long wires between partitions took 0.000 mW;
e075e89 reads the file's unit, and only that class and the classes that
drive those wires moved. Full load, mW:

======================================= ======= ========= =========== =======
class                                   top     extractor each slice  all
======================================= ======= ========= =========== =======
registers, internal and leakage         1.855   5.850     3.745       22.685
combinational logic                     0.438   1.551     2.244       10.962
clock, leaf buffers                     1.204   2.192     0.903       7.009
repair buffers                          0.525   1.253     1.220       6.659
clock, register and memory clock pins   0.311   1.079     0.582       3.720
registers, output switching             0.143   0.201     0.690       3.103
hold buffers, before the ECO            0.336   0.213     0.288       1.702
clock, top trunk and repeaters          1.174   --        --          1.174
clock, partition trunks and taps        --      0.109     0.141       0.672
clock, balance stages                   0.179   0.028     0.057       0.436
long wires between partitions           0.021   0.048     0.029-0.071 0.281
clock, register and memory gates        0.014   0.039     0.039       0.208
hold buffers, ECO                       0.001   0.003     0.011       0.048
level                                   6.202   12.566    9.95-9.99   58.660
======================================= ======= ========= =========== =======

At idle the levels take 2.254 mW (top), 0.298 mW (extractor) and 0.910
mW a slice. The top's trunk and repeaters (1.174 mW) run at idle as at
full load and are the largest single part of idle power; the extractor's
registers are clocked in 1.0% of idle cycles, the slices' in 8.8%. The
top's own cells take 6.20 mW here and 6.01 mW in ``signoff``'s
``power_mw`` less its memories; the partitions take 52.46 mW here against
``signoff``'s 4 x 7.05 + 5.74 = 33.94 mW after their memories, since
``signoff`` averages each partition over its whole workload run. One cell
(``split``, a ``BUFx6f`` of the ECO) falls in no class and takes 0.000 mW.
The tables, as the breakdown printed them, are in ``r12/final_full.txt``
and ``r12/final_idle.txt``.

Hand-off SDCs
-------------

``make handoff`` on run r12's final layouts at 464fe54 wrote the views and
one SDC for each level, mode and corner, with the port budgets resolved to
numbers, and its ``make check-handoff-sdc`` timed each of the 18 cases
with the project's SDC and then with the hand-off SDC, in sessions of
their own. Worst and total setup and hold agreed in every case, the
largest difference at any port was 0.001 ps (tolerance 0.1 ps), and the
bad input (one input budget changed by 20 ps) failed as it should. The
top's figures with either SDC: func +7.78 ps setup at SS, +3.83 ps hold
at FF; shift +954.6 ps and +3.83 ps. The table is in
``r12/handoff_sdc.txt``.

Own checks
----------

The own checks on run r12's final layouts, as ``make signoff`` ran them
before the slew stage's second run (make's status 0 for each that is
listed). After it they were run again at 464fe54, with the same targets
as ``make signoff`` names, and every figure below came out the same
(flat timing and clock trees to 0.1 ps, idle power to 0.001 mW):

=================================== ========================= =========================
check                               release 1.0               run r12
=================================== ========================= =========================
flat setup, func, SS                +8.2 ps                   +14.1 ps
flat hold, func and shift, FF       +3.9 ps                   +3.6 ps
clk insertion, skew, SS             479.0 ps, 70.2 ps         469.2 ps, 57.2 ps
clk_axi insertion, skew, SS         442.0 ps, 21.0 ps         442.5 ps, 19.0 ps
SLVT share (slice, extractor, top)  0.9%, 3.3%, 5.0%          8.2%, 3.6%, 6.7%
starting utilization (slice, extr.) 53.88%, 54.98%            53.58%, 55.04%
channels                            11.90 to 11.94 um         11.90 to 11.94 um
scan shift                          92, 16 and 20 chains pass 92, 16 and 20 chains pass
four-state reset                    19 outputs known          19 outputs known
return gate proof                   --                        passes; bad input fails
bad inputs on the layouts           each fails                each of 9 fails
=================================== ========================= =========================

Flat hold at FF is 0.3 ps thinner than release 1.0's, the slice's own
hold, and clk_axi's insertion 0.5 ps longer; every bar holds.

``make check-idle-power`` on the final layouts (typical, final SPEF, the
locked windows)::

    POWER full total_mw 94.6987 macro_mw 36.0412 cells_mw 58.6575
    POWER idle total_mw 12.5068 macro_mw 6.3161 cells_mw 6.1907
    standard cells, full load 58.657 mW, idle 6.191 mW, ratio 0.1055, limit 0.15
    IDLE_POWER PASS

Standard-cell power at full load is 58.66 mW against release 1.0's 72.98
mW (-19.6%, target at most 65.7 mW), and 6.19 mW at idle against 6.58 mW
(10.6% of full load, target at most 15%). The estimate from the routed
stage was 58.7 and 6.24 mW. After the slew stage's second run the check
gave 58.658 mW and 6.191 mW (status 0).

Record
------

``signoff run --record`` on run r12's final layouts, at e075e89 (the flow
of 464fe54 and the breakdown fix), rewrote ``runs/signoff.csv`` with the
candidate's figures: the partitions first, side by side, then the top.
The file had held earlier figures (release 1.0's ``power_mw``, and
slacks of runs r6 and r7). Each run was whole, with every check:

=========== ================================================== ====================
level       verdict of the ``--record`` run                    figures written
=========== ================================================== ====================
tbc_slice   SIGNOFF PASS, 28 checks passed                     20
tbc_extract SIGNOFF PASS, 28 checks passed                     20
tbc_top     SIGNOFF OPEN, 28 checks passed, ``mutants`` open   21
=========== ================================================== ====================

The top's ``levels`` check passed in its run, on the partitions' runs
before it. Among the figures: ``power_mw`` 31.354 (slice), 7.414
(extractor) and 138.84 mW (top); setup +53.4, +51.2 and +7.8 ps at SS;
hold +3.6, +9.9 and +3.8 ps at FF; the top's DRC ran on 358 windows with
no violation (5,687 s). Then each partition's ``signoff run --release``,
against the new record, gave SIGNOFF PASS with all 29 checks passed,
``record`` among them (22 of 22 items). The top's ``--release`` run was
not made again after the record: ``signoff`` refuses ``--release`` with
``--only`` ("a release runs every check"), and a whole run (about 1.6 h,
most of it DRC) would have slowed release 1.0's rebuild, which was
running beside it. Its last ``--release`` run, at 464fe54, failed
``mutants``, ``levels`` and ``record``; the ``--record`` run since passed
``levels``. The top's last lines and both release runs' are in
``r12/record.txt``.

The record comes from run r12's build at e075e89. Main has moved on since
in its flow by one change, fd755c9, which moves the ECO's and slew stage's
last step into a shared file with only an error message reworded; the release run from a
fresh clone is the first full build with it, and its figures must lie
within 2% of this record.
