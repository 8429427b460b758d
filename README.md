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

![tbc_top routed in run r6, with the four slices in the west column and the extractor in the east column](runs/tbc_top_final.png)

The RTL is frozen (commit bf4693b, outlines in the specification, section
RTL freeze). **The design is not signed off.** Both partitions sign off:
run r6 built them again with balanced clock trees and the ECO's new slew
repair, and `signoff` gives SIGNOFF PASS on `tbc_slice` and `tbc_extract`
(runs/r6.rst). The top of run r6 is routed for the first time with its
designed clock tree and new power grid, but it holds the partitions of run
r5, since it was laid out before the new partitions existed. Its sign-off
run, without DRC and mutants, misses two checks: setup at SS by 39.3 ps on
the output skid buffer's enable (and hold in `shift` at FF by 3.8 ps), and
the levels check, which waits for a top built on the partitions that sign
off. Three more checks read FAIL only because their open-item rows had
nothing left under them, and those rows are gone. Flat timing across
the hierarchy misses by 30.5 ps (setup) and 10.1 ps (shift hold), and the
clock skew over all sinks is 131.6 ps, most of it inside the r5 slice.

## Targets and measured results

Partition figures come from the whole `signoff` runs recorded in
`runs/signoff.csv` on the layouts of run r6 (placements of run r5, flow
5c3c6c4; trees of 335263e; ECO of 19227a1; recorded at e3fac6c). Top
figures come from the `signoff` run of run r6 on its layout (floorplan
44aaaf7, tree ce1009b, ECO of c3b3125, constraints of cdcfb52) with every
check but drc and mutants, which is not recorded, and flat figures from
`flow/checks/flat_checks.sh` of cdcfb52 on that top with the r5 partitions.
Timing is with extracted parasitics and 5% OCV, at SS (0.63 V, 100 C) for
setup and FF for hold. Memory timing and power rest on typical-only views
and an assumed 1.5 mW per macro, so those figures are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| ingest rate | 1 beat/cycle per stream | 1.0 | bench, 6015340; gate-level bench of the r6 sign-offs, e3fac6c and cdcfb52 | met |
| lane rate | 1 sample/lane/cycle | 1.0 | bench, 6015340; gate-level bench of the r6 sign-offs, e3fac6c and cdcfb52 | met |
| read round trip | at most 11 cycles | 9 | bench, 6015340; gate-level bench of the r6 sign-offs, e3fac6c and cdcfb52 | met |
| mutants (main, control) | 26 of 30, 14 of 20 | slice 26, 20; extractor 28, 19; top 26, 16 | bench (runs/bench.rst), 6015340 | met |
| coverage (lines, branches) | 90% | slice 99.6/99.5, extractor 100/100, top 99.2/99.0 | bench, 6015340 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS on both, 28 checks passing on each | r6, recorded at e3fac6c | met |
| slice setup, SS / hold, FF | slack at least 0 | +23.3 ps / +3.9 ps | r6 sign-off, e3fac6c | met |
| extractor setup, SS / hold, FF | slack at least 0 | +34.1 ps / +4.9 ps | r6 sign-off, e3fac6c | met |
| partition clocks (port-register skew, clock slew at TT) | 50 ps, 60 ps | slice 25.5 ps, 39.4 ps; extractor 18.0 ps, 41.1 ps | r6 sign-off, e3fac6c | met |
| slew, capacitance, fanout | Liberty limits | met on every level | r6 sign-off, e3fac6c | met |
| top setup, SS (partitions by their views) | slack at least 0 | -39.3 ps, 196 endpoints (out_tready into the output skid buffer) | r6 top sign-off without drc and mutants, cdcfb52 | open |
| top hold, SS and FF | slack at least 0 | func met; shift at FF -3.8 ps, 6 endpoints | r6 top sign-off without drc and mutants, cdcfb52 | open |
| top clocks, electrical, IR, LVS, routing, equivalence, gate-level bench | clean | pass | r6 top sign-off without drc and mutants, cdcfb52 | met |
| top DRC | clean | not run on the r6 top (r4: clean) | r4 sign-off, f34d524; not run in r6 | open (not run) |
| flat timing across the hierarchy, func | setup and hold met | setup -30.5 ps (SS), hold +30.3 ps (SS), met at FF | flat_checks.sh of cdcfb52, r6 top with r5 partitions | open |
| flat timing, shift | setup and hold met | met at SS, hold -10.1 ps at FF (s_axil_awaddr into u_axil_slave) | flat_checks.sh of cdcfb52, r6 top with r5 partitions | open |
| insertion delay, skew (clk) | 600 ps, 100 ps | 447.0 ps (mean 416.3 ps), skew 131.6 ps at SS (77.2 ps at FF); r6 partitions alone: skew 44.4 and 30.1 ps | clock_tree.tcl of cdcfb52 on the r6 top with r5 partitions; r6 sign-off, e3fac6c | open (skew) |
| insertion delay, skew (clk_axi) | 710 ps, 100 ps | 416.5 ps, 16.9 ps at SS | clock_tree.tcl of cdcfb52 on the r6 top | met |
| static IR drop | 3% per rail in all, 2% top | top 0.69% (VDD), 0.81% (VSS); slice 0.60%, extractor 0.30% | r6 sign-off, e3fac6c (partitions) and cdcfb52 (top, without drc and mutants) | met |
| IR split (top plus a partition, worst rail) | 3% | 1.36% (VSS, top with its r5 slice), 1.40% with the r6 slice | ir_split.py of cdcfb52 on the r6 sign-off reports | met |
| cells, whole design | about 116,000 | 109,635 at synthesis, LANES = 4 | r2, 4c9ce6d | LANES at its largest |
| slice starting utilization | 54% | 53.88% | make check-utilization, bf4693b | met |
| extractor starting utilization | 55% | 54.98% | make check-utilization, bf4693b | met |
| outlines fixed at RTL freeze | 29,776, 7,599.14 and 175,015.75 um2 | equal, fixed in the settings | size check of the r6 sign-offs, e3fac6c and cdcfb52 | met |
| SLVT share per level | at most 32% | slice 1.1%, extractor 3.4%, top 5.0% | slvt_share.tcl of cdcfb52 on the r6 layouts | met |
| channels between partitions | at most 12 um | 11.90 to 11.94 um | channels.tcl of cdcfb52 on the r6 top | met |
| scan chains | at most 250 flops, shift passes | at most 250 (the check fails above); shift of all 92 chains passes, and of the r6 partitions' 16 and 20 | scan_shift.tcl of cdcfb52 on the r6 layouts (top with r5 partitions) | met |
| idle standard-cell power | at most 15% of full load | 8.8% (6.38 of 72.48 mW, typical, final SPEF) | idle_power.sh of 939becb on the r6 top with r5 partitions | met (estimate) |
| port budgets | revised once from flat timing | revised (specification, Port budgets); port slack after the revision in the specification's table | flat_checks.sh of cdcfb52 on the r6 top with r5 partitions | met for the revision; the slack misses are those of flat timing |
| four-state reset | no unknown control output | 19 outputs known for 500 cycles | make check-reset-x, CI of 44641bc | met |

Each open item is listed with its figure in `signoff/pending`, and each run
that decided something is recorded in `runs/`.

## Closed and open

Closed: both partitions sign off (run r6), the top's clock tree, power grid,
electrical limits, LVS and routing pass, the top's port registers are within
35 ps of the mean, insertion is within 600 ps (710 ps for `clk_axi`) at every
corner, and the static drop of every path from bump to cell is within 3%.

Open, with the next step for each:

* The top holds the partitions of run r5. It has to be built again on those
  of run r6, which also brings the flat skew of `clk` (131.6 ps, from the r5
  slice) under 100 ps and lets the levels check pass. That build was started
  in run r6 and had routed clean, with its ECO's setup round at +10.2 ps, when
  these records were written (runs/r6.rst).
* Top setup at SS, -39.3 ps on the output skid buffer's enable: the ECO's
  slew repair puts many loads behind one small buffer, which the flow's own
  timing reads 33 ps better than sign-off does.
* Top hold in `shift` at FF, -3.8 ps on `s_axil_awaddr` (flat: -10.1 ps).
* DRC of the r6 top was not run.
* Release 1.0 (a `make signoff` from a fresh clone, and `signoff run
  --release` on every level) has not been made, so there is no release
  commit.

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
    make handoff         # GDS, LEF and Liberty (SS, TT, FF) of every level, and
                         # every level's netlist, SPEF and SDC, in build/handoff

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes. `make signoff` takes hours.

## Tests

The test command is `make ci` (run by `.ci/run`). It runs `signoff` with
`--only lock,design,bench,coverage,mutants` and with `--early` on every level,
the flow of `tbc_slice` through global placement with its floorplan and scan
checks, the four-state reset run, and every own check on its bad input from
`tests/cases`.
