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

![tbc_top placed, with the four slices in the west column and the extractor in the east column](runs/tbc_top_placed.png)

The design is at its trial netlist: every level is synthesized at full size
and placed on its designed floorplan. Clock trees, routing, GDS and the full
sign-off run are not done yet, so **nothing is signed off**.

## Targets and measured results

Figures at placement are at SS (0.63 V, 100 C) in func mode, with 5% OCV,
30 ps setup uncertainty, ideal clocks and the kit's wire estimate. Bench
figures come from `signoff run --only bench` on `tbc_top`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| ingest rate | 1 beat/cycle per stream | 1.0 | bench (runs/bench.rst), 1e1530a | met |
| lane rate | 1 sample/lane/cycle | 1.0 | bench, 1e1530a | met |
| read round trip | at most 11 cycles | 9 | bench, 1e1530a | met |
| mutants, tbc_top | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | bench, 1e1530a | met |
| mutants, tbc_slice | 26 of 30 and 14 of 20 | 24 of 30, 18 of 20 | bench (runs/bench.rst), 1e1530a | open |
| mutants, tbc_extract | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | bench, 1e1530a | met |
| coverage (lines, branches) | 90% from RTL freeze | 99.2%, 99.0% | bench, 596b14f | met, not yet in CI |
| slice setup at placement, SS | WNS no worse than -50 ps | +47.6 ps | r2, 4c9ce6d/d6a4b90 | met |
| extractor setup at placement, SS | WNS no worse than -50 ps | +9.2 ps | r2, 4c9ce6d/d6a4b90 | met |
| top setup at placement, SS | WNS no worse than -50 ps | +9.1 ps | r2, 4c9ce6d/d6a4b90 | met |
| cells, whole design | about 116,000 | 109,635 at LANES = 4 | r2, 4c9ce6d | LANES at its largest |
| slice starting utilization | 54% | 53.88% | r2, d6a4b90 | met |
| extractor starting utilization | 55% | 54.99% | r2, d6a4b90 | met |
| SLVT share per level | at most 32% | 12.2%, 8.5%, 10.0% (synthesis) | r2, 4c9ce6d | met at synthesis |
| channels between partitions | at most 12 um | 12 um | r2, d6a4b90 | met |
| scan chains | at most 250 flops | 215, 246, 247 (slice, extractor, top) | r2, d6a4b90 | stitched, no shift simulated |
| insertion delay, skew | 600 ps (710 ps), 100 ps | not measured, no clock tree yet | none | open |
| static IR drop | 3% per rail (2% top, 1% each partition) | not measured | none | open |
| idle standard-cell power | at most 15% of full load | not measured | none | open |
| hold at FF, shift mode, routing, DRC, LVS | clean | not run | none | open |

What is open is listed with its reason in `signoff/pending`, and each run
that decided something is recorded in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the design review table and integration notes |
| `rtl/` | hand-written Verilog, one module per file: `common/` (wrappers of the kit's SRAMs, clock gate and synchronizer), `slice/`, `extract/`, `top/` |
| `model/` | the reference model used as the bench's scoreboard, and the SRAM macros' simulation models |
| `tb/` | the self-checking top testbench |
| `designs/`, `signoff/` | what `signoff` reads for each level, and the locked limits |
| `flow/` | synthesis settings, constraints by level and mode, and our own floorplan, power grid, placement and abstract stages |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is its sign-off and
judges every level; only `SIGNOFF PASS` is signed off. It also uses
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys,
OpenROAD, Verilator and KLayout with the ASAP7 kit that comes with the flow.

## Building

    make flow            # every level through placement, in build/
    make place-slice     # one stage of one level (synth, floorplan, pdn, place, abstract, image)
    make summary         # cells, outline and placement timing of every level

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes.

## Tests

The test command is `make ci` (run by `.ci/run`). It runs `signoff` with
`--only lock,design,bench,mutants` and with `--early` on every level, the
flow of `tbc_slice` through global placement with its checks, and our
floorplan and scan check together with its own check on a bad settings file.
