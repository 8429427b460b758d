Release 1.0
===========

Release 1.0 is the design as one ``make signoff`` builds it in a fresh
clone, with each level's ``signoff`` run under the release bars
(``--release``). This record follows that run, in one clone and build,
from e661bc6 to 894349a. Its first part laid every level out to GDS, and
both partitions gave SIGNOFF PASS under the release bars, but the top had
one pin over its slew limit at SS, which fails ``signoff``'s electrical
check. The second part added a slew stage after the ECO (6cf9f8f, 894349a)
and went on from it. The make ended at 12:45 on 27 December with::

    SIGNOFF PASS tbc_extract: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff PASS at 3 of 3 levels; own checks failed: none

so release 1.0 is made: every level signs off under the release bars, and
every own check passes on the same layouts.

The run
-------

The clone was made from e661bc6 on 27 December at 01:30, with ``build`` a
link to a folder of its own under /var/cache, and ``make signoff`` started
at once. The working session ended with both partitions in their ECO, and
the same clone and build went on at 03:21, where make's content stamps
took every stage up to detailed routing as done and ran the ECO stage again
from its start.

At 05:49 every level's ``signoff`` run stopped before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

e661bc6's ``make signoff`` passed ``--release`` together with ``--record``,
which ``signoff`` refuses, since a release compares its figures with the
committed record. c6e1d99 runs each level with ``--release`` alone and adds
``make signoff-record`` for the runs that write the record. The clone was
brought to c6e1d99 by fast-forward at 06:03. That commit changes only the
Makefile's sign-off rule, the records, the documents and ``signoff/pending``,
none of which is an input of a flow stage, so no stage was built again, and
make then ran both partitions' ``signoff`` under the release bars.

The same make also ran the final stage of both partitions again, for the
third time in this run. The final stage's four outputs were the targets of
one pattern rule, and GNU make 4.4 took them as out of date in every new
make that asked for more than one of them (a copy of the build with the
files' dates and ``make -d`` shows the decision). The DEF, and so the GDS,
came out the same, but the SPEF carries its date, so every sign-off run
would have been made again on each new make. cc27be6 makes the DEF, netlist
and SPEF depend on the database, and the clone was brought to it at 07:24,
during the top's ECO and before its final stage.

Times
-----

=========================== ============ ===========================================
stage                       wall time    note
=========================== ============ ===========================================
partitions, synthesis to    6 min        side by side
clock tree
partitions, detailed route  62, 66 min   extractor 8 threads, slice 7
slice ECO                   2 h 16 min   setup round in three sessions (two stopped
                                         on a pin without access point), hold, shift
extractor ECO               2 h 24 min   hold round in three sessions
top, floorplan to clock     10 min       the top was synthesized at 01:36
tree
top, detailed route         50 min       13 threads
top ECO                     1 h 21 min   one session a round
partitions' ``signoff``     37 and 30    4 jobs each, beside the top's route
                            min
second part: partitions'    2 min each   no pin over, database copied
slew stage
top, slew stage             about 35 min one session, 13 threads, beside the
                                         partitions' ``signoff`` runs
partitions' ``signoff``,    42 and 36    4 jobs each, beside the top's slew stage
again                       min
top's ``signoff``           1 h 30 min   11 jobs, beside the own checks; DRC ended
                                         last, 75 min in
own checks                  2 h          one at a time, beside the top's ``signoff``
``make handoff``            a few min    the top's Liberty and LEF, and copies
=========================== ============ ===========================================

Partitions
----------

``signoff run signoff/NAME.toml --release``, made by ``make`` at c6e1d99 on
the layouts of this run, and again at 894349a in the second part, on the
same layouts after the slew stage had passed them through, with the same
verdicts and the same figures as in the table below::

    SIGNOFF PASS tbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_extract: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` passes on both (22 of 22 figures within 2% of
``runs/signoff.csv``). The slice's figures are within 0.1% of run r6's.
The extractor's ECO rounds ended differently from run r6's, and its slacks
moved by a few picoseconds.

================================ =============== ================
figure (``signoff``)             tbc_slice       tbc_extract
================================ =============== ================
setup slack, SS                  +23.3 ps        +35.4 ps
hold slack, FF                   +3.9 ps         +7.7 ps
clock insertion (mean), SS       296.8 ps        231.2 ps
clock skew, SS                   44.4 ps         30.0 ps
port-register skew               25.5 ps         17.9 ps
clock slew, TT                   39.4 ps         41.1 ps
static IR drop                   0.60%           0.30%
power, workload                  33.6 mW         7.8 mW
cell area                        3,741 um2       4,008 um2
wire length                      356,261 um      169,401 um
mutants (main, control)          86.7%, 100%     93.3%, 95.0%
coverage (lines, branches)       99.6%, 99.5%    100%, 100%
routing violations, DRC          0, 0            0, 0
================================ =============== ================

DRC ran on the windows that ``signoff`` draws (66 of the slice's 330 and
36 of the extractor's 90). The other windows were not checked.

The ECO rounds of the partitions, from ``reports/timing_summary.txt``:

=========== ======== ==================================================== ==================
level       round    sessions                                             after (ps)
=========== ======== ==================================================== ==================
tbc_slice   setup    1 and 2 stopped on ``u_requant.level[48]`` and       setup +24.4, 61
                     ``level[53]`` (D, no access point); 3 clean          nets routed again
tbc_slice   hold     1                                                    hold +3.7 (FF), 50
tbc_slice   shift    1, no net changed                                    hold +3.9 (FF)
tbc_extract setup    1                                                    setup +60.5, 13
tbc_extract hold     1 and 2 stopped on ``u_address.current_channel[0]``  hold +8.5 (FF), 202
                     (SI) and ``u_address.slots[0][70]`` (SE); 3 clean
tbc_extract shift    1                                                    6 nets
=========== ======== ==================================================== ==================

The pins that stopped the router are those of the attempt on 14a8082, at
other thread counts, and each new session took the named net's wires out
and went on, as the restart in new sessions is meant to.

Top
---

The top was laid out on these partitions from 05:51. Detailed routing
ended with 0 violations and global routing with no overflow. The ECO's
rounds each needed one session, and the final stage gives, with extracted
parasitics (``reports/timing_summary.txt``):

============ ======== ================ ==============================================
stage        corner   setup, hold (ps) note
============ ======== ================ ==============================================
global route SS       +8.1, +30.8
ECO setup    SS       +10.2, +17.9     5 setup endpoints and 71 pins over the slew
                                       limit before; 84 nets routed again
ECO hold     FF       hold +5.0        34 hold endpoints before; 188 nets
ECO shift    FF       hold +4.7        15 hold endpoints before; 110 nets
final        SS, FF   +8.9, +4.7       0 setup and 0 hold endpoints failing
============ ======== ================ ==============================================

One pin is over its slew limit at SS in the ECO's last check and in the
final stage::

    output2633/A                          320.00  333.88  -13.88 (VIOLATED)

It is the input of the ``scan_out[3]`` port buffer on the south edge, at the
end of a 150 um wire from a buffer that the setup round's ``repair_design``
placed (``wire4346``, BUFx2, 31 fF of wire). A session that reads the setup
round's database and SPEF gives the same 333.9 ps, so the setup round left
it, although its own count after routing read no pin over the limit. No
round repairs slew at SS after the hold and shift rounds, which run at FF.

The top's GDS was written at 08:16. The third part of ``make signoff`` then
started the top's ``signoff`` run and the own checks with two jobs, but make
gave both jobs to the checks while it hashed the top's layout, and the top's
run waited behind them. cdc75d5 makes the checks wait for the top's stamp.
A ``signoff run --only electrical`` on the top, in a folder of its own,
confirms the miss::

    FAIL  electrical   11 of 13 items passed, 390 s
            fail slew/func/SS: 1 pins over; worst output2633/A 0.3339 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst output2633/A 0.3339 ns (at most 0.32)

So the top as the ECO left it could not give SIGNOFF PASS, and the miss
stood in ``signoff/pending`` as ``tbc_top:electrical`` until the second
part. The ECO reads its figures
after each round in the routing session, just after ``extract_parasitics``
and ``write_spef``, and there the timer still uses the global router's
estimates. A session on the extractor's final database shows it: the worst
setup slack at SS reads -6.1 ps on placement estimates, the same after
``extract_parasitics``, and +32.0 ps once the written SPEF is read back.
So the ECO's figures after each round, and the setup slacks that the
setup round hands to the hold round, are estimates.

Second part: the slew stage
---------------------------

A slew round inside the ECO would have changed the ECO's script, which is
an input of every level's ECO stage, so every level would have been laid
out again from its ECO (about six and a half hours, more than one working
session). 6cf9f8f adds a stage of its own after the ECO instead
(flow/scripts/eco_slew.tcl, ``make slew-top``). It reads the ECO's
database and SPEF at SS, and where a pin is over its slew or capacitance
limit it runs ``repair_design`` with the ECO's 10% margin, places the new
and resized cells with every other cell locked, routes their nets again (a
stop or violations list the nets for a new session, up to six, as in the
ECO), and reads its figures from the SPEF that it writes
and reads back. With no pin over, it copies the ECO's database and SPEF
unchanged. 894349a touches the copied database, since the copy kept the
ECO's date and make ran the stage again in each new make.

First on a copy of this run's top (5_4_eco.odb and its SPEF, 13 threads,
13 minutes): ``repair_design`` found 2 slew violations at the 10% margin
and inserted 2 buffers, 4 nets were routed again with 0 violations at the
end, and the stage read 0 pins over the limit and setup +9.4 ps at SS,
against 1 pin and +8.9 ps before.

Then in the release clone, brought to 6cf9f8f by fast-forward at 09:56 and
to 894349a at 10:01 (the first make of 6cf9f8f was stopped to take the
date fix; it had only run the partitions' slew stage and started their
``signoff`` runs). Make's content stamps kept every stage before the new
one. The stage, from ``reports/timing_summary.txt``:

=========== ================================ ==============================
level       before                           after
=========== ================================ ==============================
tbc_slice   0 pins over the limit            database and SPEF copied (the
                                             same bytes as the ECO's)
tbc_extract 0 pins over the limit            the same
tbc_top     1 pin over (output2633/A),       0 pins over, setup +9.4 ps,
            setup +8.9 ps, hold +15.9 ps     hold +16.3 ps (SS); 4 nets
            (SS)                             routed again, 0 violations
=========== ================================ ==============================

The partitions' final stage ran again, since its input is now the slew
stage's database, and their Liberty and LEF views came out byte for byte
as before, so the top kept its floorplan, placement, tree, route and ECO.
The top's session took about 35 minutes (iteration 0 took twice its time
in the test, beside the partitions' two ``signoff`` runs of 4 jobs each).
The top's final stage then gives setup +10.6 ps at SS and hold +4.7 ps at
FF with 0 failing endpoints, and its GDS was written at 10:42.

Top sign-off
------------

``signoff run signoff/tbc_top.toml --release``, made by ``make`` at
894349a on the top of this run, laid out on its partitions::

    SIGNOFF PASS tbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The check ``record`` passes (23 of 23 figures within its bounds of 2%, or
20 ps on a slack; the setup slack is +10.6 ps against +24.3 ps recorded
from run r7). The check lines of each level's run are in
release/tbc_slice_signoff.txt, release/tbc_extract_signoff.txt and
release/tbc_top_signoff.txt, and the picture of the top is
release/tbc_top_final.png.

================================ ===================================
figure (``signoff``)             tbc_top
================================ ===================================
setup slack, SS                  +10.6 ps
hold slack, FF, func and shift   +4.7 ps
slew, capacitance, fanout        13 of 13 items pass
clock insertion (mean), SS       447.9 ps
port-register skew, SS           29.7 ps (clk), 12.8 ps (clk_axi)
clock slew, TT                   55.2 ps
static IR drop                   0.74% (VDD), 0.81% (VSS)
power, workload                  148.2 mW
cell area                        1,876 um2
wire length                      247,295 um
mutants (main, control)          86.7% (26 of 30), 80% (16 of 20)
coverage (lines, branches)       99.2%, 99.0%
routing violations, DRC          0, 0
================================ ===================================

DRC ran on 358 of the top's 1,786 windows, which ``signoff`` draws. The
other windows were not checked. LVS traced the GDS's metal and vias to the
cells' pins, since the kit has no LVS deck, and traced the partitions to
their pins without checking inside them.

Own checks
----------

The own checks ran in the third part of ``make signoff`` at 894349a, each
as a make of its own, on the layouts above:

======================= ====== ===== ==============================================
check                   result ended note
======================= ====== ===== ==============================================
check-reset-x           pass   10:44 19 control outputs known in each of 500 cycles
check-scan              pass   10:52 shift of all chains: slice 16, extractor 20,
                                     top 92 (20,592 flops)
check-slvt              pass   10:52 SLVT 0.9%, 3.3% and 5.0% of cells
check-utilization       pass   10:53 starting utilization 53.88% and 54.98%
check-channels          pass   10:53 channels 11.90 to 11.94 um
check-flat              pass   11:06 func setup +8.2 ps (SS), hold +3.9 ps (FF);
                                     shift hold +3.9 ps (FF); clk 479.0 ps,
                                     skew 70.2 ps at SS (release/flat_checks.txt)
check-idle-power        pass   11:54 idle 6.59 of 72.96 mW of standard-cell
                                     power at full load, 9.0%
check-bad-inputs-layout pass   12:45 each of 9 checks fails on its bad input
check-ir-split          pass   12:45 worst rail VSS, 0.81% (top) plus 0.60%
                                     (slice), 1.41%
======================= ====== ===== ==============================================

Hand-off
--------

``make handoff`` on the release build copied the 27 views of
doc/integration.rst (section Hand-off views) into ``build/handoff``. Their
SHA-256 sums are in release/handoff.sha256. The SPEF files carry the date
of their extraction and the GDS files that of their writing, so a rebuild
of the release gives other sums for those.

After the release
-----------------

0ec87c9 moves the placement of an ECO's changed cells, which the ECO's
rounds and the slew stage held as the same 13 lines, into
flow/scripts/eco_place.tcl, which both source. That changes an input of
every level's ECO and slew stages. To show that the layouts stay the same,
the ECO and the slew stage were run again with that commit on a copy of
this run's routed top (5_3_route.odb, 13 threads, the partitions of this
run), in a folder of their own. Its setup round (13:23 to 13:50) and its
hold round (to 14:16) wrote 5_4_1_setup.odb and 5_4_2_hold.odb, and its
shift round (to 14:54) the ECO's result 5_4_eco.odb, byte for byte as in
this run (``cmp``). The slew stage was still running when this was
written. The partitions' ECO was not
run again with it.

Not run
-------

* ``make signoff-record`` on the release build: ``runs/signoff.csv`` still
  holds the working build's figures (runs r6 and r7), within whose bounds
  every level's release figures lie.
