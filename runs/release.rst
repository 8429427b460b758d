Release 1.0
===========

Release 1.0 is the design as one ``make signoff`` builds it in a fresh
clone, with each level's ``signoff`` run under the release bars
(``--release``). This record follows that run. At landing both partitions
give SIGNOFF PASS under the release bars. The top has reached GDS with one
pin over its slew limit at SS, which fails ``signoff``'s electrical check,
and its whole ``signoff`` run and some own checks had not finished, so
release 1.0 is not made yet.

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
=========================== ============ ===========================================

Partitions
----------

``signoff run signoff/NAME.toml --release``, made by ``make`` at c6e1d99 on
the layouts of this run::

    SIGNOFF PASS tbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tbc_extract: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The check ``record`` passes on both (22 of 22 figures within 2% of
``runs/signoff.csv``). The slice's figures are within 0.1% of run r6's. The extractor's ECO rounds ended differently from run r6's, and
its slacks moved by a few picoseconds.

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

So the top of this run cannot give SIGNOFF PASS, and it stands in
``signoff/pending`` as ``tbc_top:electrical``. The ECO reads its figures
after each round in the routing session, just after ``extract_parasitics``
and ``write_spef``, and there the timer still uses the global router's
estimates. A session on the extractor's final database shows it: the worst
setup slack at SS reads -6.1 ps on placement estimates, the same after
``extract_parasitics``, and +32.0 ps once the written SPEF is read back.
So the ECO's figures after each round, and the setup slacks that the
setup round hands to the hold round, are estimates. The fix is a slew round at SS after the hold and shift rounds, with
figures read from the extracted SPEF. It changes the ECO stage, so every
level's ECO runs again.

Own checks
----------

The own checks run in the third part of ``make signoff``, each as a make
of its own. At landing:

======================= ====== ================================================
check                   result note
======================= ====== ================================================
check-reset-x           pass
check-scan              pass
check-utilization       pass
check-channels          pass
check-flat              pass   flat timing met in both modes at SS and FF, and
                               insertion and skew within their targets
check-slvt              failed the check did not run: two checks' makes wrote
                               the slice's abstract stamp at once (``mv: cannot
                               stat 'build/tbc_slice/abstract.stamp.new'``)
check-idle-power        --     running at landing
check-bad-inputs-layout --     running at landing
check-ir-split          --     not started, it needs the top's ``signoff`` run
======================= ====== ================================================

The stamp race is fixed in the commit that lands this record: each make
writes its stamp under a name of its own before comparing it.

Not run
-------

* The top's whole ``signoff`` run under the release bars, and the own
  checks that were still running or waiting at landing.
* ``make handoff`` on this build, which needs the top's final layout and
  Liberty.
