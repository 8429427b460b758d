r5: designed clock trees, revised budgets, the top's new grid and the ECO stage
==============================================================================

Both partitions were laid out again from synthesis with the revised port
budgets, the fixed outlines, per-load tie cells and the designed clock tree
of ``flow/scripts/tree.tcl`` (flow of commit 5c3c6c4, RTL bf4693b). The top
was placed against their final views with the new grid and its own tree
script, and stopped at detailed routing. Its stages, and the partitions'
finishing after the first final, ran by the Makefile's own commands started
by hand (``build`` scripts named in the text), because a make of the top
walked the partitions' final stages again after an interrupted run.

Partition trees
---------------

The slice's registers fall into four columns of about 70 x 40 um, the
extractor's into four rows of about 50 x 35 um. After the tree, at placement
parasitics and SS, the trunk reached every tap at 140 to 149 ps in the slice,
and the gate copies at 185 to 198 ps. The slice's registers then arrived 237
to 324 ps after its pin and its memories 249 to 291 ps. The extractor's
registers arrived 183 to 261 ps after its pin. In run r3 the slice's
registers arrived 374 to 571 ps after its pin, behind chains of up to 13
delay buffers.

Two trials decided the settings. With the clock pin at the east edge, as in
r3, the slice's clock crossed 137 um to the trunk's centre, which cost
94 ps, and the registers arrived at up to 400 ps, so the pin moved to the
middle of the south edge. Regions of equal register counts instead of equal
size made one region 210 um wide and put its tap's memory gates on long
wires (up to 512 ps), and copies of at most 150 registers instead of 400
spread the slice to 235 to 447 ps, so both were dropped.

Sign-off of the partitions, before the ECO
-------------------------------------------

``signoff run --record`` on the final layouts (``r5/*_signoff_before_eco.txt``):

=================== =========================== ==========================
figure              tbc_slice                   tbc_extract
=================== =========================== ==========================
verdict             OPEN, 25 checks pass        OPEN, 26 checks pass
setup at SS         -0.9 ps, 2 endpoints        +16.7 ps
hold                +5.7 ps                     -2.9 ps at FF, 1 endpoint
slew over limit     13 signal pins, 0.51 ns     22 signal pins at FF,
                    at SS                       0.335 ns
clock latency, SS   262.5 ps (mean)             213.6 ps (mean)
clock skew          111 ps                      66 ps
port-register skew  89 ps (one register)        48 ps
clock slew at TT    38.5 ps                     40.0 ps
static IR drop      0.56%                       0.22%
DRC, LVS, routing   clean                       clean
=================== =========================== ==========================

Against run r3 the slice's setup went from -33.1 to -0.9 ps and its clock
slew from 118 to 38.5 ps, and the memory gates' slew misses (0.61 and
0.50 ns) are gone. The extractor passes the clocks check. The one slice
register over the port skew bar is ``u_read_port.bank_select[4]``. It is
the only read-port register in its region, so its gate copy drives it
directly and the tree builder skips the one-sink net. It arrives 89 ps
before the mean. The slew misses are signal nets whose routed wires are
longer than the placement estimates that repair saw.

The SPEF of the first final read ``clock_trunk_0_0:42`` as a pin of the
buffer ``clock_trunk_0_0``, because the tree script named each buffer's
output net like the buffer. The flow's final timing after that extraction
missed the parasitics of 13 clock nets and read setup at +6.2 ps, against
-0.9 ps once they were read. ``final.tcl`` now
renames such nets, and the tree scripts name them apart.

ECO
---

``flow/scripts/eco.tcl`` runs on the routed database in four sessions:
extraction alone, slew and setup repair at SS, hold repair at FF with the SS
setup slack kept by a clock uncertainty on the registers that need it, and a
last timing at SS. Only nets whose pins changed lose their wires. On a copy
of the r3 slice it took setup from -11.1 to +8.8 ps (35 nets routed again)
and hold at FF from -8.6 to +8.1 ps (188 nets), with no routing violation,
in 66 minutes. The earlier attempt, which broke 608 nets, extracted in the
session that then routed: ``extract_parasitics`` rewrites every net's wires
and drops the router's patches, so the detailed route saw wires that no
longer matched the guides.

On the r5 partitions the stage ran with the Makefile's own commands
(``build`` scripts, flow f837dcc for the slice and 2869fcc, with a 10% slew
margin, for the extractor's hold round). The whole sign-off runs after it
(``runs/signoff.csv``):

=================== ================== ================== ================== ==================
figure              slice before       slice after        extractor before   extractor after
=================== ================== ================== ================== ==================
setup at SS         -0.9 ps            +38.4 ps           +16.7 ps           +16.2 ps
hold                +5.7 ps            +10.0 ps           -2.9 ps (FF)       +8.6 ps
slew over limit     13 pins, 0.51 ns   none               22 pins at FF,     23 pins at FF,
                                                          0.335 ns           0.336 ns
nets routed again   --                 26 (setup), 62     --                 194 (hold)
                                       (hold)
verdict             OPEN, 25 pass      OPEN, 27 pass      OPEN, 26 pass      FAIL, 27 pass
=================== ================== ================== ================== ==================

The slice now misses only the clocks check (its one early register). The
extractor misses only slew at FF, on 23 loads of one net (a ``BUFx10`` to
87 loads), which the ECO's own extraction at FF did not read as over the
limit even with a 10% margin. Its verdict reads FAIL because its row was
added to the open items after the run had read them. A slice ECO session
broke when ``eco.tcl`` was edited under it, since OpenROAD reads a script as
it runs, and its hold round was run again from the setup round's database.
Layout pictures: ``r5/tbc_slice_final.png`` and ``r5/tbc_extract_final.png``.

Top
---

The top's placement against the r5 views had -69.9 ps of setup at SS, on
the scan hop from the lockup latch to the next chain register. After the
tree, at placement parasitics and SS, the four slice pins got the edge at
236 to 241 ps, the extractor's at 289 ps, and the top's own registers
arrived at 491 to 539 ps, which with the slices' own trees puts every sink
between about 472 and 565 ps. The first version of the top script, with
lines sized by buffer count, gave 434 to 681 ps.

Global routing then took the trunk round the slices instead of over them:
the spine from the channel between ``u_slice0`` and ``u_slice1`` to the
centre ran west along the channel, up the west strip and back, about
400 um of M5 and M6 instead of 113 um of M7. The router used no M7 over any
partition: not with the trunk's column on a landing pair or 10.8 um off it,
not with M6 to M7 as the clock layers, and not with every supply wire on M7
to M9 removed from the database (scratch sessions of global routing on the
tree database), so the cause lies in how
the global router sees the partitions and not in the grid. The slices' pins
got the edge at 1,026 ps, and hold read -286 ps at global route. Detailed routing then
stopped at pin access: ``DRT-0073 No access point for u_slice2/clk`` and
``u_slice0/clk``. Both clock pins face a channel that holds the trunk's
centre or spine buffers and their line buffers, and lie under the grid's M7
landing pair on the middle of the partition's pins. The top has no final
layout in this run.

The trunk then moved to the strips and channels (specification, section
Clock tree, Top). On a placement of the top with the clk pin moved to the
west edge (scratch build of the committed flow, partitions by their views before
the ECO), global routing kept the trunk in the channels, and at its
parasitics the slices' pins got the edge at 218 to 224 ps and the
extractor's at 266 ps, with two short buffers added to its branch by the
measured correction. The top's own registers arrived at 476 to 633 ps, so
with the partitions' trees every sink lies between about 449 and 633 ps:
the groups of the east column (``clk_axi`` behind the divider's gate and
the output skid buffer) arrive up to 150 ps after the extractor's registers,
which read -60.6 ps of hold at global route. The first order of the next
pass is lines from sources nearer the east column, and then the pin access
of detailed routing.

Grid
----

The new grid (specification, section Power grid) was measured by the drop
analysis of the sign-off on a copy of r4's routed top with only its grid and
bumps replaced: 0.77% on VDD and 0.81% on VSS, against 8.51% and 5.85% with
the first grid (``r5/tbc_top_ir_VDD.png``). It takes 5% of M7.

Not run
-------

The top's detailed route, final layout, sign-off and GDS with the channel
trunk; flat timing, the clock measure across the hierarchy, idle power and
channels on r5 layouts; the port slack after the budget revision, which
needs a routed top.
