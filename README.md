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

![tbc_top of run r7, with the four slices in the west column and the extractor in the east column](runs/tbc_top_final.png)

The RTL is frozen (commit bf4693b, outlines in the specification, section
RTL freeze). **Every level signs off on the layouts of the working build:**
`signoff` gives SIGNOFF PASS on `tbc_slice` and `tbc_extract` (run r6) and
on `tbc_top` built on them (run r7), every run recorded in
`runs/signoff.csv`, and every own check passes on the same layouts
(runs/r7.rst). Those layouts were made stage by stage, not by one `make
signoff` from a clean checkout. The release run that does so
(runs/release.rst) gives SIGNOFF PASS under the release bars on `tbc_slice`
and `tbc_extract`, but its top fails `signoff`'s electrical check on one pin
over the slew limit, and its whole `signoff` run and the own checks had not
finished when this landed, so **release 1.0 is not made yet** and the design
is not released.

## Targets and measured results

Partition figures come from the whole `signoff` runs recorded on the
layouts of run r6 (placements of run r5, flow 5c3c6c4; trees of 335263e; ECO
of 19227a1; recorded at e3fac6c). Top figures come from the whole `signoff`
run recorded on the top of run r7 (floorplan to the ECO's func rounds with
the flow of 8d79d89, the ECO's shift round, final stage and constraints of
8c27e06), laid out on the r6 partitions. Flat figures and the own checks
come from the scripts of 8c27e06 on those layouts. Timing is with extracted
parasitics and 5% OCV, at SS (0.63 V, 100 C) for setup and FF for hold.
Memory timing and power rest on typical-only views and an assumed 1.5 mW per
macro, so those figures are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| sign-off of every level | SIGNOFF PASS | PASS on tbc_slice and tbc_extract (28 checks each), PASS on tbc_top (29 checks) | r6 partitions recorded at e3fac6c; r7 top, 8c27e06 | met |
| ingest rate | 1 beat/cycle per stream | 1.0 | bench, 6015340; gate-level bench of the r6 sign-offs (e3fac6c) and the r7 sign-off (8c27e06) | met |
| lane rate | 1 sample/lane/cycle | 1.0 | bench, 6015340; gate-level bench of the r6 sign-offs (e3fac6c) and the r7 sign-off (8c27e06) | met |
| read round trip | at most 11 cycles | 9 | bench, 6015340; gate-level bench of the r6 sign-offs (e3fac6c) and the r7 sign-off (8c27e06) | met |
| mutants (main, control) | 26 of 30, 14 of 20 | slice 26, 20; extractor 28, 19; top 26, 16 | bench (runs/bench.rst), 6015340; r6 sign-offs, e3fac6c; r7 top sign-off, 8c27e06 | met |
| coverage (lines, branches) | 90% | slice 99.6/99.5, extractor 100/100, top 99.2/99.0 | bench, 6015340 | met |
| slice setup, SS / hold, FF | slack at least 0 | +23.3 ps / +3.9 ps | r6 sign-off, e3fac6c | met |
| extractor setup, SS / hold, FF | slack at least 0 | +34.1 ps / +4.9 ps | r6 sign-off, e3fac6c | met |
| top setup, SS (partitions by their views) | slack at least 0 | +24.3 ps | r7 sign-off, 8c27e06 | met |
| top hold, FF, func and shift | slack at least 0 | +4.3 ps in both modes | r7 sign-off, 8c27e06 | met |
| port-register skew | 50 ps | slice 25.5 ps, extractor 18.0 ps, top 26.6 ps (clk) and 12.0 ps (clk_axi) | r6 sign-off, e3fac6c; r7 sign-off, 8c27e06 | met |
| clock slew at TT | 60 ps | slice 39.4 ps, extractor 41.1 ps, top 58.1 ps | r6 sign-off, e3fac6c; r7 sign-off, 8c27e06 | met |
| slew, capacitance, fanout | Liberty limits | met on every level of the working build; the release run's top has 1 pin over (output2633/A, 333.9 ps against 320 ps at SS) | r6 sign-offs, e3fac6c; r7 sign-off, 8c27e06; release run, `signoff --only electrical` at cc27be6 | met on the working build, open in the release run |
| DRC, LVS, routing | clean | pass on every level (DRC on the windows that signoff draws: 358 of 1,786 at the top; the other windows were not checked) | r6 sign-offs, e3fac6c; r7 sign-off, 8c27e06 | met |
| flat timing across the hierarchy, func | setup and hold met | setup +19.7 ps (SS), hold +15.2 ps (SS) and +3.9 ps (FF) | flat_checks.sh of 8c27e06, r7 top with r6 partitions | met |
| flat timing, shift | setup and hold met | hold +14.8 ps (SS), +3.9 ps (FF) | flat_checks.sh of 8c27e06, r7 top with r6 partitions | met |
| insertion delay, skew (clk) | 600 ps, 100 ps | 478.7 ps (mean 447.0 ps), skew 69.6 ps at SS; 300.3 ps, 42.4 ps at FF | clock_tree.tcl of 8c27e06 on the r7 top with r6 partitions | met |
| insertion delay, skew (clk_axi) | 710 ps, 100 ps | 440.2 ps, 17.7 ps at SS; 278.6 ps, 16.9 ps at FF | clock_tree.tcl of 8c27e06 on the r7 top | met |
| static IR drop | 3% per rail in all, 2% top | top 0.73% (VDD), 0.81% (VSS); slice 0.60%, extractor 0.30% | r6 sign-off, e3fac6c; r7 sign-off, 8c27e06 | met |
| IR split (top plus a partition, worst rail) | 3% | 1.41% (VSS, top with the slice) | ir_split.py of 8c27e06 on the r6 and r7 sign-off reports | met |
| cells, whole design | about 116,000 | 109,635 at synthesis, LANES = 4 | r2, 4c9ce6d | LANES at its largest |
| slice starting utilization | 54% | 53.88% | make check-utilization, ce9982d | met |
| extractor starting utilization | 55% | 54.98% | make check-utilization, ce9982d | met |
| outlines fixed at RTL freeze | 29,776, 7,599.14 and 175,015.75 um2 | equal, fixed in the settings | size and goals checks of the r6 sign-offs (e3fac6c) and the r7 sign-off (8c27e06) | met |
| SLVT share per level | at most 32% | slice 0.9%, extractor 3.3%, top 5.5% | slvt_share.tcl of 8c27e06 on the r6 partitions and r7 top | met |
| channels between partitions | at most 12 um | 11.90 to 11.94 um | channels.tcl of 8c27e06 on the r7 top | met |
| scan chains | at most 250 flops, shift passes | at most 250 (the check fails above); shift of all 92 chains passes, and of the partitions' 16 and 20 | scan_shift.tcl of 8c27e06 on the r6 partitions and r7 top | met |
| idle standard-cell power | at most 15% of full load | 9.0% (6.58 of 72.98 mW, typical, final SPEF) | idle_power.sh of 8c27e06 on the r7 top with r6 partitions | met (estimate) |
| port budgets | revised once from flat timing | revised (specification, Port budgets); every group meets setup and hold after the revision, table in the specification | flat_checks.sh of 8c27e06 on the r7 top with r6 partitions | met |
| four-state reset | no unknown control output | 19 outputs known for 500 cycles | make check-reset-x, 8c27e06 | met |
| release 1.0 | fresh-clone `make signoff`, `--release` on every level | not made: SIGNOFF PASS under `--release` on tbc_slice and tbc_extract (29 checks each: setup +23.3 and +35.4 ps, hold +3.9 and +7.7 ps); the top laid out to GDS (flow figures setup +8.9 ps at SS, hold +4.7 ps at FF, one pin over the slew limit at SS, which `signoff --only electrical` fails), its whole `signoff` run not made; own checks: reset-x, scan, utilization, channels and flat pass, check-slvt did not run (stamp race, fixed in cbc6730), idle power, bad inputs and IR split not finished | release run (runs/release.rst), clone of e661bc6 brought to c6e1d99 and cc27be6 | open |

`signoff/pending` holds one `signoff` row, the top's slew miss in the
release run (`tbc_top:electrical`), and one own row, release 1.0. Each run
that decided something is recorded in `runs/`.

## Closed and open

Closed: every level gives SIGNOFF PASS (partitions in run r6, the top on
them in run r7), flat timing meets setup and hold in both modes at SS and
FF, `clk` reaches every register within 479 ps with 70 ps of skew at SS,
the static drop of every path from bump to cell is within 1.41%, and every
own check passes on those layouts.

Open:

* Release 1.0. `make signoff` in a fresh clone, whose per-level `signoff` runs
  apply the release bars, takes about seven hours here: about two and a half
  for both partitions to GDS with their ECO, about two for the top, and one
  to two for the top's `signoff` run. The run of runs/release.rst gives
  SIGNOFF PASS under the release bars on both partitions. The top reached
  GDS with the flow's figures of setup +8.9 ps at SS and hold +4.7 ps at FF,
  and one pin 13.9 ps over the slew limit at SS (the input of the
  `scan_out[3]` port buffer, at the end of a 150 um wire). `signoff run
  --only electrical` on it fails on that pin (333.9 ps against 320 ps at SS,
  in `func` and `shift`), so this top cannot sign off, and the miss stands
  in `signoff/pending`. The ECO has no slew round at SS after its hold and
  shift rounds, which run at FF, and its own figures after each round come
  from the global router's estimates, not from the extracted SPEF. The whole
  `signoff` run on the top had not started when this landed, because make
  gave both jobs of that step to the own checks (fixed in cdc75d5). Its
  partitions' first `signoff` runs stopped at once, because e661bc6 gave
  `--release` and `--record` together, which `signoff` refuses (fixed in
  c6e1d99), and make ran the final stage again in every new make (fixed in
  cc27be6).
* The ECO's restarts. A round whose router stopped on a pin without access
  point used to start the router again in the same session, and in run r8
  that left 392 routing violations which the round counted as finished.
  Since e661bc6 the round fails and make runs it again in a new session (up
  to six). In the release run the slice's setup round and the extractor's
  hold round each stopped twice and ended clean in their third session. A
  round whose route ends with violations now fails the same way. That
  branch has not run yet. Every session routes the whole level again, so
  a stop costs about half an hour.
* `signoff` ran DRC on a draw of windows (358 of the top's 1,786, 66 of
  the slice's 330, 36 of the extractor's 90); the other windows were not
  checked.
* The top's clock slew at TT is 58.1 ps against 60 ps: met with little
  margin.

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
    make signoff         # everything above, signoff with the release bars on every
                         # level, and the own checks
    make signoff-record  # signoff on every level, writing runs/signoff.csv
    make handoff         # GDS, LEF and Liberty (SS, TT, FF) of every level, and
                         # every level's netlist, SPEF and SDC, in build/handoff

`build/` may be a link to a folder elsewhere. A stage reruns when the content
of its inputs changes. `make signoff` takes hours: it lays both partitions out
side by side, runs each partition's `signoff` beside the top's layout and the
top's beside the own checks, and a stopped run goes on from the last stage,
and the last level's `signoff` run, that finished.

Under the release bars each level's main figures must lie within 2% of
`runs/signoff.csv`, so a change that moves them is followed by `make
signoff-record` and a commit of that file.

## Tests

The test command is `make ci` (run by `.ci/run`). It runs `signoff` with
`--only lock,design,bench,coverage,mutants` and with `--early` on every level,
the flow of `tbc_slice` through global placement with its floorplan and scan
checks, the four-state reset run, and every own check on its bad input from
`tests/cases`.
