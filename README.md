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

![tbc_top placed, with the four slices in the west column and the extractor in the east column](runs/r2/tbc_top_place_small.png)

The design is at its trial netlist: every level is synthesized at full size
and placed on its designed floorplan. Clock trees, routing, GDS and the full
sign-off run are not done yet, so **nothing is signed off**.

## Targets and measured results

Figures at placement are at SS (0.63 V, 100 C) in func mode, with 5% OCV,
30 ps setup uncertainty, ideal clocks and the kit's wire estimate. Bench
figures come from `signoff run --only bench` on `tbc_top`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| ingest rate | 1 beat/cycle per stream | 1.0 | bench, see runs/bench.rst | met |
| lane rate | 1 sample/lane/cycle | 1.0 | bench, see runs/bench.rst | met |
| read round trip | at most 11 cycles | 9 | bench, see runs/bench.rst | met |
| mutants caught | 26 of 30, 14 of 20 | see runs/bench.rst | bench, see runs/bench.rst | see there |
| slice setup at placement | WNS no worse than -50 ps | see runs/r2.rst | r2 | see there |
| extractor setup at placement | WNS no worse than -50 ps | see runs/r2.rst | r2 | see there |
| top setup at placement | WNS no worse than -50 ps | see runs/r2.rst | r2 | see there |
| cells, whole design | about 116,000 | see runs/r2.rst | r2 | see there |
| slice starting utilization | 54% | see runs/r2.rst | r2 | see there |
| extractor starting utilization | 55% | see runs/r2.rst | r2 | see there |
| SLVT share per level | at most 32% | see runs/r2.rst | r2 | see there |
| channels between partitions | at most 12 um | 12 um (floorplan script) | r2 | met |
| insertion delay, skew | 600 ps (710 ps), 100 ps | not measured, no clock tree yet | none | open |
| static IR drop | 3% per rail (2% top, 1% each partition) | not measured | none | open |
| idle standard-cell power | at most 15% of full load | not measured | none | open |
| scan chains | at most 250 flops, full scan | flops swapped at placement, chains not yet stitched | r2 | open |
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
