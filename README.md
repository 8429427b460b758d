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

![tbc_top of release 1.0, with the four slices in the west column and the extractor in the east column](runs/release/tbc_top_final.png)

The RTL was frozen for release 1.0 at commit bf4693b (outlines in the
specification, section RTL freeze).

## Status

**Release 1.0** (894349a) is signed off: `make signoff` in a clone whose
`build` was empty at its start gave SIGNOFF PASS under the release bars on
every level, and every own check passed on the same layouts
(runs/release.rst). A clone of 894349a builds it.

**The current RTL** holds the mends of the faults that cases at the top
level's ports found (design review, rows R20 to R42). Each mend has a case
in the project's testbench that fails on the RTL before it and passes now
(runs/r13.rst, runs/r15.rst, runs/r18.rst, runs/r19.rst). Release 1.0's
layouts have none of these mends. Run r19 laid every level of the RTL of
620611d out from an empty build with the flow of 859563c (runs/r19.rst):
both partitions gave SIGNOFF PASS in a whole `--record` run and then
under the release bars (`--release`, 29 checks each), and every own check
of the partitions passed on their layouts. The top passed every check of
its `--record` run but `clocks` (port skew at SS, 53.7 ps against 50 ps),
and flat timing missed hold at FF by 3.1 ps (func) and 4.0 ps (shift) and
skew at SS by 2.0 ps; the other own checks passed, and the hand-off views
were made from these layouts and passed `make check-handoff-sdc` in both
modes.

**The current RTL is not signed off at every level, and no release is made
of it.** Run r20 laid the top out again on run r19's partitions with the
targets of the two clock groups behind those misses moved (6617692): its
setup before the ECO rose from -22.8 to +14.1 ps, but its ECO ended at
-15.6 ps (SS) and the run was stopped (runs/r19.rst). A `make signoff`
from a clean checkout of 6c41849, with the same flow, failed the top's
setup at SS by 11.9 ps (19 endpoints, from `out_tready` into the output
skid buffer). The cause is in the ECO: its shift-mode hold round took the
setup allowance that its func-mode hold round had already spent on the
same paths. d65d97e makes the shift round read SS slacks timed after the
func round. Run r21 laid every level out with it from an empty build
(runs/r21.rst): both partitions' final figures equal run r19's, and the
partitions gave SIGNOFF PASS under the release bars (29 checks each). Run
r21 did not reach the top's ECO, so the top's setup with the mended flow
is not measured. The last layout signed off at
every level is release 1.0's (894349a), which lacks every mend of rows
R20 to R42.

Release 1.1 (power recovery) is deferred until the current RTL is
released. Its candidate, run r12, was laid out from the RTL before the
mends (runs/r12.rst).

## Targets and measured results

Figures of the current RTL, from run r19's layouts (RTL of 620611d, flow of
859563c; each row names the commit at which `signoff` or the own check
ran). Run r21 (flow of d65d97e) laid the partitions out again with equal
figures and did not reach the top's ECO, so the top's rows are still run
r19's. Timing is with extracted parasitics and 5% OCV, at SS (0.63 V,
100 C) for setup and FF for hold. Memory timing and power rest on
typical-only views and an assumed 1.5 mW per macro, so those figures are
estimates. Release 1.0's figures are in runs/release.rst.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| sign-off of every level | SIGNOFF PASS under `--release` | tbc_slice PASS, 29 checks; tbc_extract PASS, 29 checks (r19 and r21); tbc_top not signed off: its `--record` run failed `clocks` (below), and with the flow of 6c41849 `make signoff` failed its setup | r19: partitions' `signoff --release` at 68493cb, the top's `--record` at 73dbde5; r21: the extractor's `--release` at d65d97e, the slice's at 9b8b57a | open: the top (runs/r19.rst, runs/r21.rst) |
| release record | fresh-clone `make signoff`, `--release` on every level | not made for the current RTL; release 1.0's is at 894349a | -- | open |
| mended faults (design review R20 to R42) | each case fails before its mend and passes after | every case passes; R42's `epoch_round` fails on 617e719 and passes on f74bf4c; the others as in runs/r13.rst, r15.rst and r18.rst | bench, f74bf4c; runs/r19.rst | met on the RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | bench 15 of 15 items at every level; coverage slice 99.6/99.6%, extractor 100/100%, top 99.3/99.2%; mutants slice 27 and 18, extractor 27 and 19, top 26 and 16 | CI on a clean clone of 68493cb | met |
| ingest rate, lane rate, read round trip | 1 beat/cycle, 1 sample/lane/cycle, at most 11 cycles | 1.0, 1.0, 9 cycles | `signoff` bench on every level, r19: partitions at 68493cb, top at 73dbde5 | met |
| slice setup, SS / hold, FF | slack at least 0 | +19.6 ps / +5.2 ps (shift) | r19, `signoff --release` at 68493cb; r21 (flow of d65d97e), `signoff --release` at 9b8b57a, the same figures | met |
| extractor setup, SS / hold, FF | slack at least 0 | +19.9 ps / +10.0 ps | r19, `signoff --release` at 68493cb; r21 (flow of d65d97e), `signoff --release` at d65d97e, the same figures | met |
| top setup, SS / hold, FF (partitions by their views) | slack at least 0 | +4.0 ps / +1.5 ps (func), +1.2 ps (shift) on run r19's top; setup -11.9 ps (19 of 7,391 endpoints, from `out_tready`) in a clean-checkout `make signoff` of 6c41849, whose top has the moved clock groups | r19, `signoff --record` at 73dbde5; `make signoff` at 6c41849 | missed with the flow of 6c41849 (open, `signoff/pending`); the mended flow (d65d97e, run r21) not measured at the top |
| port-register skew | 50 ps | slice 46.5 ps, extractor 14.0 ps; top 53.7 ps (clk, SS; 36 of 1,817 port registers over) and 8.0 ps (clk_axi) | r19: partitions `--release` at 68493cb, top `--record` at 73dbde5 | missed at the top (open, `signoff/pending`) |
| clock slew at TT | 60 ps | slice 45.7 ps, extractor 33.6 ps, top 35.7 ps | r19: partitions `--release` at 68493cb, top `--record` at 73dbde5 | met |
| slew, capacitance, fanout | Liberty limits | met on every level | r19: partitions `--release` at 68493cb, top `--record` at 73dbde5 | met |
| DRC, LVS, routing | clean | pass on every level (DRC on the windows that `signoff` draws: 358 of 1,786 at the top, 66 of 330 on the slice, 36 of 90 on the extractor; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck) | r19: partitions `--release` at 68493cb, top `--record` at 73dbde5 | met on the windows checked; the other windows not checked (open) |
| static IR drop | 3% per rail in all, 2% top | slice 0.53%, extractor 0.37%, top 0.73% (VDD), 0.86% (VSS) | r19: partitions `--release` at 68493cb, top `--record` at 73dbde5 | met |
| flat timing, func | setup and hold met | setup +9.8 ps (SS), hold +27.5 ps (SS), -3.1 ps (FF, 13 endpoints of the stream 3 skid buffer) | make check-flat, r19, 73dbde5 | missed at FF (open, `signoff/pending`) |
| flat timing, shift | setup and hold met | hold +27.5 ps (SS), -4.0 ps (FF, 15 endpoints, same registers) | make check-flat, r19, 73dbde5 | missed at FF (open, `signoff/pending`) |
| insertion delay, skew (clk) | 600 ps, 100 ps | 492.4 ps, skew 102.0 ps at SS; 305.9 ps, 60.8 ps at FF | make check-flat, r19, 73dbde5 | skew missed at SS (open, `signoff/pending`) |
| insertion delay, skew (clk_axi) | 710 ps, 100 ps | 432.6 ps, 15.5 ps at SS; 275.3 ps, 13.3 ps at FF | make check-flat, r19, 73dbde5 | met |
| IR split (top plus a partition, worst rail) | 3% | 1.35% (VSS, top with the slice; VDD 1.26%) | `flow/checks/ir_split.py` on the top's `--record` report and the partitions' `--release` reports, r19, 73dbde5 | met |
| slice, extractor starting utilization | 54%, 55%, within 0.5 points | 54.23%, 54.84% | make check-utilization, r19, 73dbde5 | met |
| outlines fixed at RTL freeze | 29,776, 7,599.14 and 175,015.75 um2 | equal, fixed in the settings | `signoff` size and goals checks, r19: 68493cb and 73dbde5 | met |
| SLVT share per level | at most 32% | slice 5.7%, extractor 2.8%, top 9.1% | make check-slvt, r19, 73dbde5 | met |
| channels between partitions | at most 12 um | 11.90 to 11.94 um | make check-channels, r19, 73dbde5 | met |
| scan chains | at most 250 flops, shift passes | at most 250 (the top's 2,000 registers fill its eight chains); shift of all 92 chains passes, and of the partitions' 16 and 20 | make check-scan, r19, 73dbde5 | met |
| idle standard-cell power | at most 15% of full load | 11.0% (7.04 of 63.76 mW, typical, final SPEF) | make check-idle-power, r19, 73dbde5 | met (estimate) |
| four-state reset | no unknown control output | 19 outputs known for 500 cycles | make check-reset-x, 73dbde5 | met |
| hand-off views and SDCs | stand alone, and time each level as the project's SDC | `make handoff` from the final layouts; 18 cases of 3 levels, 2 modes and 3 corners agree within 0.001 ps, every register and memory with its clock edge; a changed budget and the kit's own Liberty in shift mode each fail | make handoff (check-handoff-sdc), r19, 73dbde5 | met on r19's layouts, whose top is not signed off |
| cells, whole design | about 116,000 | 112,453 at synthesis (four slices of 18,907, the extractor's 24,723, the top's 12,102), LANES = 4 | r19, 620611d | LANES at its largest |

## Closed and open

Closed: release 1.0 (above). On the current RTL: every fault of design
review rows R20 to R42 is mended with a case that failed before its mend;
both partitions give SIGNOFF PASS under the release bars on run r19's
layouts.

Open:

* The top of the current RTL. Run r19's top failed `signoff`'s `clocks`
  check on port skew (53.7 ps at SS against 50 ps: the free registers of
  the extractor's fourth band, the core registers' table and read words,
  arrive 54 ps before the mean of the top's port registers), and flat
  timing missed hold at FF on the stream 3 skid buffer's inputs (-3.1 ps
  func, -4.0 ps shift) and skew at SS (102.0 ps against 100 ps, from the
  same early band). Both come from the top tree's line estimates, which
  put those two groups 54 ps early and about 28 ps late. 6617692 moves
  their targets by the measured error. With it, the top's ECO missed
  setup at SS (-15.6 ps in run r20, -11.9 ps in a clean-checkout `make
  signoff` of 6c41849, paths from `out_tready` into the output skid
  buffer), since its shift-mode hold round spent again the setup
  allowance that its func-mode round had spent. d65d97e mends the ECO;
  run r21 laid both partitions out with it and did not reach the top's
  ECO (runs/r21.rst), so whether the clock moves and the mend
  meet `clocks`, setup and flat timing together is not known.
* No release of the current RTL: a `make signoff` from a fresh clone has
  not been run on it. Run r19 started from an empty build, but stage by
  stage in the working checkout, and a clone's run beside it was stopped
  for memory (runs/r19.rst).
* Design review row R43: a beat or trigger held while its slice completes
  2^32 more spectra (at least 12.9 s of stalled output during a running
  capture) is read from a spectrum 2^32 later, since rules 2 to 5 compare
  spectrum numbers modulo 2^32. Not mended.
* The top's eight scan chains of 250 hold all of its 2,000 registers, so
  another top register needs a ninth chain and two more scan ports.
* The ECO's restarts. A round whose router stops on a pin without access
  point (DRT-1231) runs again in a new session, up to six times. In runs
  r18 and r19 the slice's setup and hold rounds each stopped once on the
  same scan pins, which no edit had touched, and each next session ended
  clean. The cause is not known.
* `signoff`'s partition power, and so the current that its IR analysis of
  each level draws, is the whole workload's average, below a partition's
  full-load figure (run r9). The drops in the table were judged at that
  power.
* `signoff` runs DRC on a draw of windows (358 of the top's 1,786, 66 of
  the slice's 330, 36 of the extractor's 90); the other windows are not
  checked.
* Release 1.1 (power recovery) waits for a release of the current RTL
  (runs/r12.rst holds its candidate on the RTL before the mends).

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
                         # cts, global, route, eco, slew, final, gds; slice,
                         # extract, top)
    make signoff         # everything above, signoff with the release bars on every
                         # level, and the own checks
    make signoff-record  # signoff on every level, writing runs/signoff.csv
    make handoff         # GDS, LEF and Liberty (SS, TT, FF) of every level,
                         # every level's netlist, SPEF and SDC (each mode and
                         # corner), and the kit's sequential Liberty with the
                         # clock gates' arc open for shift mode, in build/handoff
    make power-breakdown # the idle power check's windows by level and class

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
checks, the four-state reset run, the return gate's equivalence proof, and
every own check on its bad input from `tests/cases`.
