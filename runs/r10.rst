r10: power trials after the clock tree
======================================

Each trial took one partition of run r9 (release 1.0 rebuilt at da596b0)
from its synthesized netlist or its placed database to the end of the
clock tree stage with one change, and was judged there: timing from the
flow's own report, and standard-cell power from ``idle_power.sh
--breakdown`` on the trial's netlist with placement-estimated parasitics
(``estimate_parasitics -placement -spef_file``), beside r9's other
partition at the same stage and the top's synthesized netlist without
wires. The baseline is r9's two partitions at the same stage. Figures are
at the full-load window, typical corner. They are estimates before routing
and before the ECO, so they serve to compare trials, not to judge the
target.

Gain buffering off in the slice
-------------------------------

The slice's placement ran ``repair_design -buffer_gain 4`` (the extractor
and the top had turned it off, for area). It left 5,218 ``gain`` buffers in
each slice, 764 of them ``BUFx24``, spread over the logic, and the slice's
repair buffers took 3.8 mW of its 13.2 mW at full load, more than any
class but the registers (run r9). With ``place_buffer_gain 0``:

============================= ========= ========= ==================
figure                        baseline  trial     note
============================= ========= ========= ==================
placed utilization            58.8%     56.2%
setup after the tree (SS)     -2.0 ps   +16.6 ps
hold after the tree (SS)      +7.8 ps   +8.2 ps
setup at global route (SS)    +11.5 ps  +9.3 ps
hold at global route (SS)     +4.0 ps   +6.8 ps
buffers (all kinds)           8,493     4,429     hold buffers 961 to
                                                  1,730
repair buffers, a slice       3.84 mW   1.60 mW
hold buffers, a slice         0.15 mW   0.25 mW
register outputs, a slice     0.17 mW   0.71 mW   now drive the wires
                                                  the buffers drove
slice at full load            13.17 mW  11.66 mW
all levels at full load       68.04 mW  61.99 mW  -8.9%
all levels at idle            4.75 mW   4.73 mW
============================= ========= ========= ==================

The trial set ``place_buffer_gain 0`` in the slice's settings. Since no
level uses gain buffering any more, the placement stage now runs
``repair_design`` without it on every level, which leaves the extractor's
and the top's placement as they were, and the change is carried into the
next full run.

Register groups clocked while their data is unused
---------------------------------------------------

r9's breakdown shows that the registers' internal power is the largest
class (25.7 mW), about 1.3 uW for each flop and cycle that it is clocked,
and that at full load the group gates are open in nearly every cycle. A
trace of the workload on the RTL showed which registers take an edge in
every cycle but change rarely, each behind an enable that the RTL already
has. The trial gave each of these groups a clock gate of its own, on the
free clock and with the group's enable, and left the rest of the RTL as it
was:

=================================== ========= ====== ===========================
registers                           flops     open   enable
=================================== ========= ====== ===========================
slice: scale writer's lanes and     192       3.1%   ``collect``
queue words
slice: write queue, place 0 and 1   2 x 141   22%,   a word that will be valid
                                              0%     enters the place
slice: read mux and return          2 x 144   25%    ``access_valid``,
registers                                            ``mux_valid``
extractor: return registers         4 x 144   25%    the slice's return in that
                                                     cycle
extractor: output FIFO entries      16 x 130  6.2%   the entry's write
extractor: entry queue slots        4 x 87    rare   the slot's write
=================================== ========= ====== ===========================

The locked testbench passed all twelve runs on the changed RTL, and
``signoff --only design,bench,coverage,mutants`` passed on both partitions
with the same mutant scores as release 1.0 (slice 26 of 30 and 20 of 20,
extractor 28 of 30 and 19 of 20, both without the FIFO and slot gates).

The gates of the FIFO entries and slots replace the enable multiplexers
of 2,428 flops, which took the extractor from 25,001 to 16,307 cells and
its starting utilization from 54.98% to 45.19%, outside the specification's
55% within half a point for the outline fixed at RTL freeze. Those two
groups are therefore not taken further. The slice's changes take its
starting utilization from 53.88% to 53.58%, within the target.

The slice's clock tree did not hold up with the new groups. Equal cuts of
the registers' bounding box left the third region without a register once
placement had moved the packer's registers west, and the tree stage stopped
(``clock region 2 holds no register``). With regions cut to equal register
counts it built, but the registers arrived at 245 to 437 ps, mean 374 ps,
against 307 to 339 ps, mean 323 ps, in the baseline. The write queue's 13
word and flag registers stand away from its 128 data registers and were
joined to their copy of the gate, which made that branch the latest, and
every other branch got balance stages to match it (319 against 155). The
tree builder also cloned the read group's gate (``clone_1_u_gate_read``,
already in the database written right after the tree), and the two
registers on the clone arrived at 245 ps. A ``set_dont_touch`` on the gates
before the repair, and a smaller ``gate_minimum`` (8), changed neither. The
power figures below carry those faults.

Slice, full load:

=============================== ========= ========= ============
figure                          baseline  gain off  gain off and
                                                    gating
=============================== ========= ========= ============
registers, internal             4.45 mW   4.44 mW   3.72 mW
clock pins                      0.72 mW   0.72 mW   0.58 mW
balance stages                  0.08 mW   0.08 mW   0.13 mW
repair buffers                  3.84 mW   1.60 mW   1.23 mW
slice                           13.17 mW  11.66 mW  10.42 mW
all levels                      68.04 mW  61.99 mW  57.07 mW
all levels at idle              4.75 mW   4.73 mW   5.29 mW
=============================== ========= ========= ============

Extractor, full load (the return-register trial built its tree with the
regions cut to equal counts, the other with equal cuts of the bounding
box):

=============================== ========= ========= ============
figure                          baseline  return    return
                                          registers registers,
                                                    FIFO and
                                                    slots
=============================== ========= ========= ============
registers, internal             6.35 mW   5.85 mW   3.33 mW
leaf buffers                    2.32 mW   2.16 mW   1.49 mW
clock pins                      1.18 mW   1.08 mW   0.53 mW
extractor                       13.20 mW  12.47 mW  7.60 mW
all levels                      68.04 mW  67.31 mW  62.44 mW
all levels at idle              4.75 mW   4.79 mW   4.84 mW
=============================== ========= ========= ============

The FIFO and slot gates alone would save about 4.9 mW, 7% of the whole
full-load figure, at the cost of the extractor's starting utilization.

The builder's dummy loads (``clkload``, 520 cells on all levels) take
0.26 mW at full load, and its leaf buffers are ``BUFx8`` with 19 registers
each. A fourth trial built the gated slice's leaf trees on ``BUFx4``
without dummy loads. It ended the tree stage at +15.4 ps against +13.8 ps,
with the same late branches, and had no power run.

Each trial's full-load table, as ``--breakdown`` printed it, is in
``runs/r10/``.

Not run: any trial through detailed routing, the ECO or ``signoff``, and
any trial on the top. The gating stays out of the RTL until the tree keeps
a copy's registers together and its gates out of the builder's cloning.
