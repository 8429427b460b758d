r9: release 1.0 rebuilt, the ECO's figures read back, and a first power breakdown
=================================================================================

The machine of release 1.0 had been replaced, so release 1.0 was built again
from da596b0 (``make -j3 layout`` in a clone of its own, started at 19:43
on 27 December), to give the power breakdown its layouts and the ECO fix a
routed database. Both partitions were routed by 21:00. The slice's ECO setup
round and the extractor's hold round each stopped twice on a pin without
access point (DRT-1231) and went on in a third session, as in the release
run, so neither partition had reached its final stage when this record was
written, and the top had not started. The breakdown below therefore stops
at the partitions' routed databases.

The ECO's figures
-----------------

Up to 894349a the ECO timed each round's result in the routing session
right after ``extract_parasitics`` and ``write_spef``, while the timer still
held the global router's estimates, so its "after" figures, and the setup
slacks that the setup round hands to the hold round, were estimates.
7baaae2 reads the SPEF back, and then reads the constraints again, because
the port budgets' reference register is chosen on the parasitics that are
loaded when the constraints are read.

The setup round ran twice on the same copy of the extractor's routed
database and SPEF (``5_3_route``), with 4 routing threads rather than the
flow's 8, each time followed by a separate session that read the round's
database and SPEF (``ECO_STEP=check ECO_INPUT=5_4_1_setup``). Both rounds
changed the same 13 nets. ``reports/timing_summary.txt``, at SS:

======================================== ========= ========= ==========================
session                                  setup     hold      note
======================================== ========= ========= ==========================
setup round, before                      +60.5 ps  -4.2 ps   19 pins over the slew limit
setup round, after, SPEF read back only  +60.6 ps  -4.6 ps
separate session on its result           +59.2 ps  -5.2 ps
setup round, after, constraints read     +59.2 ps  -5.2 ps   7baaae2
again
separate session on its result           +59.2 ps  -5.2 ps
======================================== ========= ========= ==========================

The worst path of both sessions is the same (``trg_valid`` to
``u_trigger_queue.port_beat[20]``) with the same data delays. Only the
clock arrival at the reference register of the input budget differed,
248.0 ps against 249.4 ps, because the round had chosen that register on
the input's parasitics. A scratch session that read the round's database
with the input's SPEF, then the round's SPEF, then the constraints again,
printed +60.54, +60.57 and +59.23 ps, so the constraints must be read
again after the SPEF. The hold figure at SS is a by-product of a setup
round. The hold round, started on the result, stopped twice on a pin
without access point (DRT-1231), as the release run's did, and was in its
third session when this was written, so its figures are not recorded.

A first power breakdown
-----------------------

``make power-breakdown`` shares the idle power check's two windows out by
level and class, in the check's own session (specification, Standard-cell
power). It ran on the routed partitions (``5_3_route`` with their SPEF,
before the ECO) and the top's synthesized netlist, which has no tree,
placement or wires, so the top's row and the long wires between
partitions are not measured here. The classes add up to the check's
standard-cell figure within 0.003%. Full-load window, typical corner, mW:

======================================= ========== ========= ====== ==========
class                                   each slice extractor top    all levels
======================================= ========== ========= ====== ==========
partition trunks and taps               0.151      0.102     --     0.707
balance stages                          0.078      0.049     --     0.360
register and memory gates               0.041      0.034     0.008  0.206
leaf buffers                            1.414      2.334     --     7.990
register and memory clock pins          0.717      1.183     0.208  4.258
registers, internal and leakage         4.450      6.347     1.513  25.656
registers, output switching             0.177      0.187     0.071  0.967
combinational logic                     2.163      1.564     0.391  10.607
hold buffers                            0.159      0.210     --     0.847
repair buffers                          3.940      1.299     --     17.042
level                                   13.29      13.31     2.19   68.64
======================================= ========== ========= ====== ==========

At idle the same layouts take 4.69 mW, of which 2.02 mW is registers and
1.26 mW leaf buffers. Leakage is 0.19 mW at full load. The slices'
registers are clocked in 83% of the full-load cycles and their outputs
toggle 0.20 times a cycle. The extractor's are clocked in 99.9% of them
and toggle 0.044 times a cycle.

The same layouts over the whole workload run (0 to 26,600 ns, with
``--windows``) give 9.31 mW a slice and 6.07 mW for the extractor, against
``signoff``'s 9.28 and 6.10 mW (its ``power_mw`` less ``macro_power_mw``
of release 1.0). The partitions' configurations set no power window, so
``signoff`` averages them over the whole run, of which full load is 31%,
while the top's configuration takes the full-load window. That accounts
for 23.2 mW of the 23.7 mW between ``signoff``'s 49.3 mW and the check's
73.0 mW.

Both windows' tables, as ``idle_power.sh --breakdown`` printed them, are in
``runs/r9/``.

Not run: the breakdown on the final layouts, which needs the top, and
``signoff``'s own power check on a partition of this build.

The same clone and build went on twice on 28 December, to give the
breakdown the final layouts. The first start (03:26) was stopped at 03:39
by a watch on free memory, with run r12 routing beside it, and the second
(04:33) was stopped by hand at 05:45 with the slice's setup round in its
second session, to leave memory for run r12's ECO. Its partitions' ECO
starts again from the extraction when the make next runs.
A third start (09:36, ``make -j1 layout``, one partition at a time beside
run r12's top) finished the slice's setup round and was stopped by hand at
14:45, in the slice's hold round, to leave the machine to CI and to run
r12's sign-off. The extractor's ECO and the top were not reached, so the
breakdown on release 1.0's final layouts is still not made.
