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

![tbc_top routed in run r4, with the four slices in the west column and the extractor in the east column](runs/tbc_top_final.png)

The RTL is frozen (commit bf4693b, outlines in the specification, section
RTL freeze). **Nothing is signed off.** The partitions were laid out a second
time (run r5) with designed clock trees, the revised port budgets and an ECO
stage, and each now misses one item: one early register on the slice's clock
tree and one slow net of the extractor at FF (runs/r5.rst). The top was
placed and given its own clock tree against them. Its first trunk, over the
slices, was routed round them, and its detailed routing stopped at the
slices' clock pins. The trunk now runs in the channels and has been taken
to global routing only, so the top has no layout newer than run r4, and
flat timing after the budget revision has not been measured.

## Targets and measured results

Partition figures come from the whole `signoff` runs recorded in
`runs/signoff.csv`, on the layouts of run r5 after its ECO stage (flow
5c3c6c4 to the route, ECO of f837dcc for the slice and of 2869fcc for the
extractor, RTL bf4693b). The slice ends OPEN on clocks alone and the
extractor on slew alone, with 27 checks passing on each (the extractor's
run read FAIL, because its slew row was added to the open items after the
run had read them). Top figures come from its whole run on the layout of
run r4 (flow f34d524), because the top of run r5 stops at detailed routing.
Timing is with extracted parasitics and 5% OCV, at SS (0.63 V, 100 C) for
setup and FF for hold. Memory timing and power rest on typical-only views and
an assumed 1.5 mW per macro, so those figures are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| ingest rate | 1 beat/cycle per stream | 1.0 | bench, 6015340 | met |
| lane rate | 1 sample/lane/cycle | 1.0 | bench, 6015340 | met |
| read round trip | at most 11 cycles | 9 | bench, 6015340 | met |
| mutants (main, control) | 26 of 30, 14 of 20 | slice 26, 20; extractor 28, 19; top 26, 16 | bench (runs/bench.rst), 6015340 | met |
| coverage (lines, branches) | 90% | slice 99.6/99.5, extractor 100/100, top 99.2/99.0 | bench, 6015340; CI of f837dcc | met |
| slice setup, SS | slack at least 0 | +38.4 ps (r3: -33.1 ps) | r5 sign-off after the ECO, f837dcc | met |
| slice hold, FF | slack at least 0 | +10.0 ps (r3: -8.7 ps) | r5 sign-off after the ECO, f837dcc | met |
| extractor setup, SS | slack at least 0 | +16.2 ps (r3: -16.1 ps) | r5 sign-off after the ECO, 2869fcc | met |
| extractor hold, FF | slack at least 0 | +8.6 ps | r5 sign-off after the ECO, 2869fcc | met |
| slew, capacitance, fanout (partitions) | Liberty limits | slice met; extractor 0.336 ns against 0.32 ns at FF on 23 loads of one net | r5 sign-off after the ECO (f837dcc, 2869fcc) | open (extractor) |
| partition clocks (port-register skew, clock slew) | 50 ps, 60 ps at TT | slice: one register 92 ps early, clock slew 38.5 ps; extractor: 48 ps, 40.0 ps | r5 sign-off after the ECO, 5c3c6c4 (trees) | open (slice) |
| top setup, SS (own registers, partitions by their views) | slack at least 0 | -116.3 ps, 29 endpoints | r4 sign-off, f34d524 | open |
| top hold, SS and FF | slack at least 0 | -79.2 ps (SS, 335 endpoints), -109.1 ps (FF, 626) | r4 sign-off, f34d524 | open |
| top, shift mode | slack at least 0 | setup -142.1 ps (SS, 2 endpoints, the reset input delay counted from the mean arrival, fixed in 5c3c6c4), hold -109.1 ps (FF) | r4 sign-off, f34d524 | open |
| flat timing across the hierarchy, func | setup and hold met | setup -25.9 ps (SS), hold -164.5 ps (SS), -116.8 ps (FF) | flat_checks.sh of 3c2aa5b on the r4 layouts | open |
| flat timing, shift | setup and hold met | setup met, hold -163.8 ps (SS), -118.1 ps (FF); every endpoint constrained | flat_checks.sh of 3c2aa5b on the r4 layouts | open |
| routing, DRC, LVS, equivalence, gate-level bench | clean | clean on every level | r5 sign-off of the partitions (f837dcc, 2869fcc), r4 sign-off of the top (f34d524) | met on the partitions; the top of r5 has no layout (open item top_layout) |
| cells, whole design | about 116,000 | 109,635 at synthesis, LANES = 4 | r2, 4c9ce6d | LANES at its largest |
| slice starting utilization | 54% | 53.88% | make check-utilization, bf4693b | met |
| extractor starting utilization | 55% | 54.98% | make check-utilization, bf4693b | met |
| outlines fixed at RTL freeze | 29,776, 7,599.14 and 175,015.75 um2 | equal, fixed in the settings | size check of the r5 sign-off (partitions), 5c3c6c4 | met |
| SLVT share per level | at most 32% | slice 1.1%, extractor 3.4%, top 13.8% | slvt_share.tcl on the r5 partitions after the ECO (layouts f837dcc, 2869fcc) and on r4's top (f34d524) | met |
| channels between partitions | at most 12 um | 11.90 to 11.94 um | channels.tcl on r4 (layout f34d524), e2aa6a5 | met |
| scan chains | at most 250 flops, shift passes | 215, 246 and 247 flops; shift of all 92 chains passes on r4, and of the slice's 16 and the extractor's 20 chains on r5 | scan_shift.tcl of 9983d25 on r4 (layout f34d524) and on the r5 partitions after the ECO (f837dcc, 2869fcc) | met |
| insertion delay, skew (clk) | 600 ps, 100 ps | r4 across the hierarchy: 863 to 1,090 ps, 227 ps; r5 partitions alone: slice mean 261.7 ps, skew 114 ps; extractor mean 213.9 ps, skew 66 ps | clock_tree.tcl on r4 (4178685); r5 sign-off of the partitions after the ECO (trees of 5c3c6c4) | open |
| insertion delay, skew (clk_axi) | 710 ps, 100 ps | 993 to 1,049 ps, 56 ps | clock_tree.tcl on r4 (layout f34d524), 4178685 | open (insertion) |
| static IR drop | 3% per rail in all, 2% top | slice 0.56%, extractor 0.22%; top 0.77% (VDD) and 0.81% (VSS) with the new grid on r4's routed top (8.51% with the first grid) | r5 sign-off (partitions); ir of the sign-off on r4's top with the grid of 6457231 | open (top of r5 not routed) |
| idle standard-cell power | at most 15% of full load | 10.9% (8.29 of 76.30 mW, typical, final SPEF) | idle_power.sh on r4 (layout f34d524), 3d41fc0 | met (estimate) |
| port budgets | revised once from flat timing | revised (specification, Port budgets), and used by the partitions of r5 | from flat timing of r4, bd9d4ab | open: slack after the revision not measured (no routed top) |
| four-state reset | no unknown control output | 19 outputs known for 500 cycles | make check-reset-x, CI of f837dcc | met |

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
