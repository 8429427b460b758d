r7: the top on the r6 partitions, and hold in shift mode
========================================================

The top was laid out again from its floorplan against the final views of
the r6 partitions, which sign off (``r6.rst``), with the flow of 8d79d89
through the ECO's setup and hold rounds, and with that of 8c27e06 from the
ECO's new shift round on. Every stage ran by the Makefile's own commands,
started by hand from scripts in ``build/runs``. The partitions are those of
run r6, unchanged.

Layout
------

At global routing, SS, setup read +5.0 ps and hold +30.9 ps. The slices'
clock pins see the edge at 217 to 227 ps and the extractor's at 274 ps, and
the top's registers arrive at 497 to 551 ps. Detailed routing took 36
minutes and ended without violations. The ECO then ran its rounds on the
routed database, with extracted parasitics (``reports/timing_summary.txt``
of the top):

============== ======= ================================ ===============================
round          corner  before                           after
============== ======= ================================ ===============================
setup (func)   SS      -10.1 ps, 17 endpoints; 68 pins  +10.2 ps, none; 100 nets routed
                       over the slew margin             again, no routing violation
hold (func)    FF      -10.3 ps, 21 endpoints           +4.2 ps, none; 161 nets routed
                                                        again, no routing violation
hold (shift)   FF      -14.2 ps, 27 endpoints           +4.3 ps, none; 131 nets routed
                                                        again, no routing violation
check (func)   SS                                       setup +24.3 ps, hold +16.3 ps
============== ======= ================================ ===============================

Hold in shift mode
------------------

A ``signoff`` run of the slack, clocks, electrical and levels checks on the
top after the func rounds passed setup (+23.2 ps at SS) and read::

    fail hold/shift/FF: -0.014156 ns (at least 0), s_axil_awaddr[11] to
    u_axil_slave.access_address[11]$_DFFE_PP_/D; 27 of 5426 endpoints miss

and -7.5 ps at TT on 15 endpoints. In ``shift`` every port keeps only the
tester's budget, with no minimum delay, against the register nearest the
mean arrival of ``clk``; in ``func`` the AXI4-Lite inputs count from the
mean of ``clk_axi``, which is earlier, so the func hold round had left these
paths 4 to 14 ps short in ``shift``.

The ECO repaired hold in ``func`` only. A new round repairs hold in
``shift`` at FF after the func round. Its first trial saw nothing to repair
(worst +4.8 ps), because an OpenROAD session in ``shift`` leaves every
register behind a clock gate without its clock check: the kit's gate has a
conditional clock arc that OpenSTA drops once the test controls are held at
1, the fault that the flat check had already met. The flat check's filter
that opens that arc in a copy of the sequential libraries now stands in
``flow/scripts/gate_arcs.tcl``, and both the flat check and every flow
session in ``shift`` use it. The session then read -14.16 ps on the same
path, as sign-off does, and the round ended at +4.3 ps.

That first trial also showed a fault of the ECO. The resizer tried a repair
on the net from ``core_reset_n``'s QN to a hold buffer and undid it, which
left the net with its pins and without wires. The round counted no changed
net, skipped routing and wrote the database, and the final timing read
-8.1 ps of hold at FF on ``extract_reset_n``; the flat check failed it too
(``loaded drivers without parasitics: 1 core_reset_n$_DFF_P_/QN``). Every
net without wires is now routed again with the changed ones, and every
round checks that the design is routed before it writes the database.

The ECO and the final timing sessions now read the parasitics before the
constraints, as sign-off does, since the port budgets count from the
register nearest the mean clock arrival, which is chosen when the SDC is
read. Before the shift round, with the constraints read first, the check
round read setup +9.5 ps at SS; after it, with the new order, the check
round and the final timing read +24.3 ps, the figure that sign-off gives.
The shift round also added hold buffers in between, so the two figures
were not taken on one database and the share of the order in the
difference is not measured. Run r6's gap between the flow (-6.5 ps) and
sign-off (-39.3 ps) may have had the same cause; it was not run again.

Sign-off
--------

``signoff run signoff/tbc_top.toml --record`` on the final top gives
``SIGNOFF PASS tbc_top: 29 passed`` (``r7/tbc_top_signoff.txt``). The levels
check passes, since both partitions' recorded runs of r6 say PASS on the
same GDS and RTL, so every level now signs off:

=================== ================== ================== ==================
figure              tbc_slice (r6)     tbc_extract (r6)   tbc_top (r7)
=================== ================== ================== ==================
verdict             PASS, 28 checks    PASS, 28 checks    PASS, 29 checks
setup at SS         +23.3 ps           +34.1 ps           +24.3 ps
hold at FF          +3.9 ps            +4.9 ps            +4.3 ps (func and
                                                          shift)
port register skew  25.5 ps            18.0 ps            26.6 ps (clk),
                                                          12.0 ps (clk_axi)
clock slew at TT    39.4 ps            41.1 ps            58.1 ps
static drop         0.60%              0.30%              0.73% VDD,
                                                          0.81% VSS
mutants (main,      26, 20             28, 19             26, 16
control)
DRC                 pass               pass               pass
=================== ================== ================== ==================

The top's DRC ran the kit's deck on 358 of the die's 1,786 windows, as
``signoff`` drew them (the partitions': 66 of 330 and 36 of 90), and left
out 221,840 markers in 17 rules that ``signoff`` does not judge because
stock blocks break them too (13 rules on each partition). The other
windows were not checked in these runs. The top's clock slew (58.1 ps at TT on a ``clk_axi`` register of the
register file, limit 60 ps) has the least margin of any figure.

Flat timing and own checks
--------------------------

``flow/checks/flat_checks.sh`` on the r7 top with the r6 partitions
(``r7/flat_timing.txt``, port slack in the specification's section Port
budgets) passes all six sessions:

=========== ======================= ========================
session     SS                      FF
=========== ======================= ========================
func        setup +19.7 ps,         setup +174.4 ps,
            hold +15.2 ps           hold +3.9 ps
shift       setup +954.6 ps,        setup +975.0 ps,
            hold +14.8 ps           hold +3.9 ps
clk tree    478.7 ps, skew 69.6 ps  300.3 ps, skew 42.4 ps
clk_axi     440.2 ps, skew 17.7 ps  278.6 ps, skew 16.9 ps
=========== ======================= ========================

Before the shift round the same check failed ``shift`` at FF by -10.8 ps,
on the path that sign-off had read at -14.2 ps.

The other own checks, run by the Makefile's commands on the same layouts:

* scan shift: all 92 chains of the top (20,592 flops), 16 of the slice and
  20 of the extractor pass;
* SLVT share: slice 0.9%, extractor 3.3%, top 5.5% (limit 32%);
* starting utilization: slice 53.88%, extractor 54.98%;
* channels: 11.90 to 11.94 um (limit 12 um);
* IR split: top 0.73% (VDD) and 0.81% (VSS), with the slice 1.30% and
  1.41%, the worst sums (limit 3%);
* idle power: 9.0% (6.58 of 72.98 mW of standard-cell power, typical
  corner, final SPEF);
* four-state reset: 19 control outputs known in each of 500 cycles;
* every own check fails on its bad input from ``tests/cases``.

The utilization check's make recipe failed after printing both partitions'
passes, because the top's line, which has no target, matched nothing that
the recipe looked for. The recipe now takes that line too.

Not run
-------

This top and the r6 partitions were built stage by stage from scripts in
``build/runs``, not by one ``make signoff`` from a clean checkout, and the
partitions by the flow of their own run. The release run, a ``make
signoff`` in a fresh clone, was started on the flow of 8c27e06; it is not
part of this record.

After the run
-------------

The top's worst clock slew, 58.1 ps at TT against 60 ps, was a ``clk_axi``
leaf buffer that the tree builder had left at its branch point of the
H-tree, 35 um from the 14 register-file registers that it drives. The top's
tree now moves every leaf buffer whose loads are registers to their centre
(9fc0b50). On a copy of this run's placed top, at TT with placement
parasitics, the worst register clock slew falls from 63.8 ps to 50.9 ps and
the pins over 45 ps from 19 to 2, with 26 buffers moved and the same setup
slack after the tree stage (+13.4 ps). The change is not in the layout of
this run, and has not yet been carried through routing.

The release run showed a weakness of the ECO: a round that ends with
routing violations counts as finished. The extractor's hold round there
ended with 185, after two restarts on pins without access points, and its
shift round's detailed route cleared them to 0. It stands in
``signoff/pending`` as the project's own row.
