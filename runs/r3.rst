r3: first pass of the partitions through clock tree, routing and GDS
=====================================================================

Run by ``make gds-slice abstract-slice`` and ``make gds-extract
abstract-extract`` on the flow of commit 3d41fc0 (RTL of bf4693b). The clock
tree, routing and finishing stages were new in this pass (``cts.tcl``,
``route.tcl``, ``final.tcl``, ``timing.tcl``). Repair runs with the slow and
fast corners loaded together. Final timing is read in one session per corner
from the SPEF that the flow extracts (``reports/timing_summary.txt``).

========================= ============== ===================== ============== ==================
stage                     slice WNS (ps) slice TNS (ps), hold  extractor WNS  extractor TNS, hold
========================= ============== ===================== ============== ==================
placement (SS, estimate)  +47.6          0, +8.3               +11.6          0, +9.2
clock tree (both corners) -74.1          -5,218, +7.6          -37.1          -1,047, +6.5
global route (both)       -65.0          -1,430, -4.4          -24.8          -675, +3.8
final, SS, extracted      -40.8 (23)     -313, +7.5            -9.5 (28)      -133, +12.6
final, FF, extracted      +129.2         0, -8.7 (3)           +127.3         0, +1.1
========================= ============== ===================== ============== ==================

Figures in brackets count failing endpoints.

What we found and changed
-------------------------

The extractor's control clock gate took its enable straight from the table
request port. A gate sits near the root of the tree, 204 ps ahead of the mean
register arrival that the port budget counts from, so the path missed its
gating check by 53 ps after the tree. The request now passes a port register
on the free clock first (RTL, tbc_extract.v), and table accesses take one
cycle more. The top bench passes on it.

Global routing of both partitions ran into overflow with the platform's
capacity derating of 0.25. The slice spent over 40 rounds of overflow
removal in the logic band under its macro row, and the extractor kept 47
overflows at its north and south edges, where 144 return pins per slice
enter over 53 um. Both now route globally with 0.15 and no overflow.

The extractor's detailed routing then stalled at 5,236 violations. Its
placement log showed why:

    [INFO RSZ-0038] Inserted 6059 buffers in 8303 nets.

That was the gain buffering of ``repair_design -buffer_gain 4.0``, which
added 19% of cell area and took the extractor from 55% to 72% utilization.
Without it the placed utilization is 61.1% and setup at placement is
+11.6 ps, and detailed routing goes from 13,122 to 99 violations in five
rounds. The top now places without gain buffering as well. The slice
keeps it for this pass (5,403 gain buffers, 58.8%) because it routed clean.

Setup repair after hold repair had removed hold buffers, so hold now comes
last. The hold repair of the extractor found 1,971 endpoints, mostly port
registers of the returns and done counts, and stopped at its default limit
of a fifth of the cells (``RSZ-0060``) with -5.6 ps left. It now has 40%.

Port registers need hold buffers because their clock arrives up to 60 ps
after the mean at FF, which the budget's minimum of 0 counts from, while the
same registers sit up to 60 ps ahead of the mean at SS. The buffers then eat
the setup budget inside the partition. The 23 setup misses of the slice are
of this kind (``rq_addr`` to the read port's bank registers, the depth
table's write data). The spread comes from the tree. Clock tree synthesis
balances the ungated branch against the gated ones with a chain of up to 13
delay buffers, and the gates and buffers scale differently between SS and FF.

The bank clock gates are the kit's ``ICGx1`` and each drives one macro clock
pin, which takes 188 ps at SS. The slice's views give its insertion as 374
to 396 ps (early) and 547 to 571 ps (late) at SS, so the partition alone
comes close to the 600 ps target, and the spread inside it is above the
100 ps skew target. These are measured over the whole hierarchy by the flat
clock check once the top is routed.

A two-corner session that runs ``extract_parasitics`` annotates only one
corner: it reported -63.6 ps of hold at SS on the slice, where a session with
SS alone reads the same SPEF as +7.5 ps. Final timing is now read from the
SPEF, one corner a session.

An ECO stage for the last violations was tried on a copy of the slice's
routed database: repair with extracted parasitics (49 cells resized, 41 hold
buffers), old cells locked, the wires of 164 nets removed, incremental global
route and detailed route. The detailed route ended with broken connectivity
on 608 nets (``checkConnectivity break``), so the stage is not part of the
flow yet and the slice's misses stand.

Sign-off
--------

Both partitions then ran ``signoff`` in full (``make
build/signoff/tbc_slice.verdict``, the same for the extractor), with the
figures recorded in ``runs/signoff.csv``. Both end OPEN, and every check
passes but these (excerpts in ``r3/``):

=========== ============================================= ==================================================
level       open check                                    figure
=========== ============================================= ==================================================
tbc_slice   slack                                         setup -33.1 ps at SS (11 endpoints), hold -8.7 ps at FF (3)
tbc_slice   electrical                                    bank clock gate output slew 0.61 ns at SS (limit 0.32)
tbc_slice   clocks                                        port registers 105 ps from the mean at SS (limit 50), clock slew 118 ps at TT (limit 60)
tbc_extract slack                                         setup -16.1 ps at SS (46 endpoints)
tbc_extract electrical                                    table clock gate output slew 0.50 ns at SS
=========== ============================================= ==================================================

Gate-level bench, equivalence, RTL match, structure, crossings, placement,
macros, grid, routing, power, IR drop (slice 0.57%, extractor 0.20%, limit
1%), DRC and LVS pass on both. Their sign-off setup figures differ from the
flow's by up to 8 ps because sign-off extracts on its own.

Not done in this run: flat timing, the top, and the ECO.
