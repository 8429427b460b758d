# Gorizia-TBC

Gorizia-TBC is the transient buffer controller of a radio array station
processor. It takes the channelized output of 16 inputs as four 64-bit
streams, keeps the last few microseconds of every channel in a ring of SRAM at
a depth chosen per channel (0, 1, 2 or 4 bits per component, with a scale per
32-spectrum block), and on a trigger reads a chosen set of channels and spectra
back out as 16-bit I and Q on a 128-bit AXI4-Stream. It is built in ASAP7 at
1.0 GHz as four copies of one hardened ring-buffer slice (`tbc_slice`, 12 SRAM
macros each) and one hardened extractor (`tbc_extract`, 1 macro) under the top
level `tbc_top`, with an AXI4-Lite register file on a divided 500 MHz clock.

![tbc_top routed, with the four slices in the west column and the extractor in the east column](runs/tbc_top_final.png)

The RTL is frozen (commit bf4693b, outlines in the specification, section
RTL freeze). **Nothing is signed off.** The partitions were laid out a second
time (run r5) with designed clock trees, the revised port budgets and an ECO
stage, and their remaining misses are a few picoseconds and a few slew and
clock placement items (runs/r5.rst). The top was placed and given its own
clock tree against them, but its global routing took the clock trunk round
the slices and its detailed routing stopped at the slices' clock pins, so
the top has no layout newer than run r4, and flat timing after the budget
revision has not been measured.

## Targets and measured results

Partition figures come from the whole `signoff` runs recorded in
`runs/signoff.csv`, on the layout of run r3 (flow 3d41fc0, RTL bf4693b), and
top figures from its whole run on the layout of run r4 (flow f34d524).
Timing is with extracted parasitics and 5% OCV, at SS (0.63 V, 100 C) for
setup and FF for hold. Memory timing and power rest on typical-only views and
an assumed 1.5 mW per macro, so those figures are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| ingest rate | 1 beat/cycle per stream | 1.0 | bench, 6015340 | met |
| lane rate | 1 sample/lane/cycle | 1.0 | bench, 6015340 | met |
| read round trip | at most 11 cycles | 9 | bench, 6015340 | met |
| mutants (main, control) | 26 of 30, 14 of 20 | slice 26, 20; extractor 28, 19; top 26, 16 | bench (runs/bench.rst), 6015340 | met |
| coverage (lines, branches) | 90% | slice 99.6/99.5, extractor 100/100, top 99.2/99.0 | bench, 6015340; CI of 09ae3c0 | met |
| slice setup, SS | slack at least 0 | -33.1 ps, 11 endpoints | r3 sign-off, 3d41fc0 | open |
| slice hold, FF | slack at least 0 | -8.7 ps, 3 endpoints | r3 sign-off, 3d41fc0 | open |
| extractor setup, SS | slack at least 0 | -16.1 ps, 46 endpoints | r3 sign-off, 3d41fc0 | open |
| extractor hold, FF | slack at least 0 | +1.1 ps | r3 sign-off, 3d41fc0 | met |
| top setup, SS (own registers, partitions by their views) | slack at least 0 | -116.3 ps, 29 endpoints | r4 sign-off, f34d524 | open |
| top hold, SS and FF | slack at least 0 | -79.2 ps (SS, 335 endpoints), -109.1 ps (FF, 626) | r4 sign-off, f34d524 | open |
| top, shift mode | slack at least 0 | setup -142.1 ps (SS, 2 endpoints), hold -109.1 ps (FF) | r4 sign-off, f34d524 | open |
| flat timing across the hierarchy, func | setup and hold met | setup -152.2 ps (SS), hold -164.5 ps (SS), -116.8 ps (FF) | flat_checks.sh on r4 (layout f34d524), bd9d4ab | open |
| flat timing, shift | setup and hold met | setup -38.6 ps (SS), hold -158.5 ps (SS); 78 gate SE pins unconstrained by the check | flat_checks.sh on r4 (layout f34d524), bd9d4ab | open |
| routing, DRC, LVS, equivalence, gate-level bench | clean | clean on every level | r3 sign-off (3d41fc0), r4 sign-off (f34d524) | met |
| cells, whole design | about 116,000 | 109,635 at synthesis, LANES = 4 | r2, 4c9ce6d | LANES at its largest |
| slice starting utilization | 54% | 53.88% | make check-utilization, bf4693b | met |
| extractor starting utilization | 55% | 54.98% | make check-utilization, bf4693b | met |
| SLVT share per level | at most 32% | slice 2.4%, extractor 3.2%, top 13.8% | slvt_share.tcl on r3 and r4 (layouts 3d41fc0, f34d524), bf4693b | met |
| channels between partitions | at most 12 um | 11.90 to 11.94 um | channels.tcl on r4 (layout f34d524), e2aa6a5 | met |
| scan chains | at most 250 flops, shift passes | 215, 246 and 247 flops; shift of all 92 chains passes, one lockup latch | scan_shift.tcl on r3 and r4 (layouts 3d41fc0, f34d524), bf4693b | met |
| insertion delay, skew (clk) | 600 ps, 100 ps | 863 to 1,090 ps, 227 ps | clock_tree.tcl on r4 (layout f34d524), 4178685 | open |
| insertion delay, skew (clk_axi) | 710 ps, 100 ps | 993 to 1,049 ps, 56 ps | clock_tree.tcl on r4 (layout f34d524), 4178685 | open (insertion) |
| static IR drop | 1% each partition, 2% top, 3% in all | slice 0.57%, extractor 0.20%, top 8.51% (VDD) | r3 sign-off (3d41fc0), r4 sign-off (f34d524) | open (top) |
| idle standard-cell power | at most 15% of full load | 10.9% (8.29 of 76.30 mW, typical, final SPEF) | idle_power.sh on r4 (layout f34d524), 3d41fc0 | met (estimate) |
| port budgets | revised once from flat timing | revised (specification, Port budgets); no layout uses them yet | from flat timing of r4, bd9d4ab | open: slack after the revision not measured |
| four-state reset | no unknown control output | 19 outputs known for 500 cycles | make check-reset-x, CI of 09ae3c0 | met |

Each open item is listed with its figure in `signoff/pending`, and each run
that decided something is recorded in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the design review table and integration notes |
| `rtl/` | hand-written Verilog, one module per file: `common/` (wrappers of the kit's SRAMs, clock gate and synchronizer), `slice/`, `extract/`, `top/` |
| `model/` | the reference model used as the testbench's scoreboard, and the SRAM macros' simulation models |
| `tb/` | the self-checking top testbench, the scan shift check (`scan/`), the four-state reset run (`reset_x/`) and the power window wrapper (`power/`) |
| `designs/`, `signoff/` | what `signoff` reads for each level, the locked limits and the open items |
| `flow/` | synthesis settings, constraints by level and mode, our own floorplan, power grid, placement, clock tree, routing, finishing and abstract stages, and the own checks (`checks/`) |
| `tests/cases/` | bad inputs that each own check must fail on |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is its sign-off and
judges every level; only `SIGNOFF PASS` is signed off. It also uses
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) for synthesis,
Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout with the
ASAP7 kit that comes with the flow.

## Building

    make layout          # every level to GDS, partitions first, in build/
    make gds-slice       # one stage of one level (synth, floorplan, pdn, place,
                         # cts, global, route, eco, final, gds; slice, extract, top)
    make signoff         # everything above, signoff on every level, and the own checks
    make handoff         # the top's GDS, LEF and Liberty, every level's netlist, SPEF and SDC

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes. `make signoff` takes hours.

## Tests

The test command is `make ci` (run by `.ci/run`). It runs `signoff` with
`--only lock,design,bench,coverage,mutants` and with `--early` on every level,
the flow of `tbc_slice` through global placement with its floorplan and scan
checks, the four-state reset run, and every own check on its bad input from
`tests/cases`.
