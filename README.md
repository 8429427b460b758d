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

**The current RTL** (620611d) holds the mends of the faults that cases at
the top level's ports found (design review, rows R20 to R42). Each mend has
a case in the project's testbench that fails on the RTL before it and
passes now. It is not signed off at every level, and no release is made of
it: the last layout signed off at every level is release 1.0's (894349a),
whose RTL has none of these mends, several of which give wrong data with
`out_tuser` clear.

Run r21 laid it out with the flow of d65d97e, from an empty build
(runs/r21.rst). Both partitions give SIGNOFF PASS under the release
bars (29 checks each). The top's `--record` run passes every check but two
items, and the own checks but one:

* `slack`, setup at SS in func mode: -14.7 ps on 3 of 7,391 endpoints, from
  `out_tready` into the output skid buffer.
* `clocks`, port skew at SS: 55.7 ps against 50 ps, one port register of
  1,817 (`u_capture_control.capture_level`).
* check-flat: setup at SS -11.4 ps (the same path) and hold at FF -0.3 ps
  on one scan path between two core registers.

The flow of 8c87362 mends the causes of all three in every level's ECO and
slew stage (`signoff/pending` names them), so every level is being laid
out again with it (run r22, runs/r22.rst). A trial of its top on run r21's
partitions met setup at SS (+15.8 ps) and hold at FF (func +8.5 ps,
shift +8.3 ps) in the flow's own timing, and flat timing in both modes
(setup +16.1 ps, hold +3.8 ps, clk skew 95.9 ps). The extractor's layout
of this flow is run r21's, and gives SIGNOFF PASS under the release bars
at 960f7ce; the slice of this flow is laid out (+19.9 ps at SS, +9.8 ps at FF in the
flow's own final timing), and neither it nor a top on it has a `signoff`
run yet.

Release 1.1 (power recovery) is deferred until the current RTL is
released. Its candidate, run r12, was laid out from the RTL before the
mends (runs/r12.rst).

## Targets and measured results

Figures of the current RTL (620611d) from run r21's layouts (flow of
d65d97e, from an empty build); each row names the commit at which
`signoff` or the own check ran. Timing is with extracted parasitics and 5%
OCV, at SS (0.63 V, 100 C) for setup and FF for hold. Memory timing and
power rest on typical-only views and an assumed 1.5 mW per macro, so those
figures are estimates. Release 1.0's figures are in runs/release.rst.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| sign-off of every level | SIGNOFF PASS under `--release` | tbc_slice PASS, 29 checks; tbc_extract PASS, 29 checks; tbc_top not signed off: its `--record` run passed every check but two items of `slack` and `clocks` (below) | r21: the slice's `--release` at 9b8b57a, the extractor's at d65d97e (and at 960f7ce, on the same layout from the flow of 8c87362, run r22), the top's `--record` at eab7dfa | open: the top |
| release record | fresh-clone `make signoff`, `--release` on every level | not made for the current RTL; release 1.0's is at 894349a | -- | open |
| mended faults (design review R20 to R42) | each case fails before its mend and passes after | every case passes; R42's `epoch_round` fails on 617e719 and passes on f74bf4c; the others as in runs/r13.rst, r15.rst and r18.rst | bench, f74bf4c; runs/r19.rst | met on the RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | bench 15 of 15 items at every level; coverage slice 99.6/99.6%, extractor 100/100%, top 99.3/99.2%; mutants slice 27 and 18, extractor 27 and 19, top 26 and 16 | CI on a clean clone of 68493cb | met |
| ingest rate, lane rate, read round trip | 1 beat/cycle, 1 sample/lane/cycle, at most 11 cycles | 1.0, 1.0, 9 cycles | `signoff` bench on every level, r21: the slice at 9b8b57a, the extractor at d65d97e, the top at eab7dfa | met |
| slice setup, SS / hold, FF | slack at least 0 | +19.6 ps / +5.2 ps (func and shift) | r21, `signoff --release` at 9b8b57a | met |
| extractor setup, SS / hold, FF | slack at least 0 | +19.9 ps / +10.0 ps (func and shift) | r21, `signoff --release` at d65d97e | met |
| top setup, SS / hold, FF (partitions by their views) | slack at least 0 | setup -14.7 ps (3 of 7,391 endpoints, from `out_tready` into the output skid buffer); hold +0.08 ps (func and shift) | r21, `signoff --record` at eab7dfa | setup missed (open, `signoff/pending`) |
| port-register skew | 50 ps | slice 46.5 ps, extractor 14.0 ps; top 55.7 ps (clk, SS; 1 of 1,817 port registers over, `u_capture_control.capture_level`) and 7.9 ps (clk_axi) | r21: the slice's `--release` at 9b8b57a, the extractor's at d65d97e, the top's `--record` at eab7dfa | missed at the top (open, `signoff/pending`) |
| clock slew at TT | 60 ps | slice 45.7 ps, extractor 33.6 ps, top 36.3 ps | r21, as above | met |
| slew, capacitance, fanout | Liberty limits | met on every level | r21, as above | met |
| DRC, LVS, routing | clean | pass on every level (DRC on the windows that `signoff` draws: 358 of 1,786 at the top, 66 of 330 on the slice, 36 of 90 on the extractor; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck) | r21, as above | met on the windows checked; the other windows not checked (open) |
| static IR drop | 3% per rail in all, 2% top | slice 0.53%, extractor 0.37%, top 0.73% (VDD), 0.86% (VSS) | r21, as above | met |
| flat timing, func | setup and hold met | setup -11.4 ps (SS, 1 endpoint, from `out_tready`), hold +15.3 ps (SS), -0.3 ps (FF, 1 endpoint: a scan path between two core registers) | make check-flat, r21, eab7dfa | missed (open, `signoff/pending`) |
| flat timing, shift | setup and hold met | hold +15.3 ps (SS), -0.3 ps (FF, the same endpoint) | make check-flat, r21, eab7dfa | missed at FF (open, `signoff/pending`) |
| insertion delay, skew (clk) | 600 ps, 100 ps | 495.1 ps, skew 98.1 ps at SS; 305.6 ps, 54.2 ps at FF | make check-flat, r21, eab7dfa | met |
| insertion delay, skew (clk_axi) | 710 ps, 100 ps | 455.0 ps, 14.9 ps at SS; 292.6 ps, 13.3 ps at FF | make check-flat, r21, eab7dfa | met |
| IR split (top plus a partition, worst rail) | 3% | 1.35% (VSS, top with the slice; VDD 1.26%) | `flow/checks/ir_split.py` on the top's `--record` report and the partitions' `--release` reports, r21, eab7dfa | met |
| slice, extractor starting utilization | 54%, 55%, within 0.5 points | 54.23%, 54.84% | make check-utilization, r21, eab7dfa | met |
| outlines fixed at RTL freeze | 29,776, 7,599.14 and 175,015.75 um2 | equal, fixed in the settings | `signoff` size and goals checks, r21, as above | met |
| SLVT share per level | at most 32% | slice 5.7%, extractor 2.8%, top 9.1% | make check-slvt, r21, eab7dfa | met |
| channels between partitions | at most 12 um | 11.90 to 11.94 um | make check-channels, r21, eab7dfa | met |
| scan chains | at most 250 flops, shift passes | at most 250 (the top's 2,000 registers fill its eight chains); shift of all 92 chains passes, and of the partitions' 16 and 20 | make check-scan, r21, eab7dfa | met |
| idle standard-cell power | at most 15% of full load | 11.0% (7.02 of 63.71 mW, typical, final SPEF) | make check-idle-power, r21, eab7dfa | met (estimate) |
| four-state reset | no unknown control output | 19 outputs known for 500 cycles | make check-reset-x, eab7dfa | met |
| hand-off views and SDCs | stand alone, and time each level as the project's SDC | `make handoff` from the final layouts; 18 cases of 3 levels, 2 modes and 3 corners agree within 0.1 ps, every register and memory with its clock edge; a changed budget and the kit's own Liberty in shift mode each fail | make handoff (check-handoff-sdc), r21, eab7dfa | met on r21's layouts, whose top is not signed off |
| cells, whole design | about 116,000 | 112,453 at synthesis (four slices of 18,907, the extractor's 24,723, the top's 12,102), LANES = 4 | r21, 620611d | LANES at its largest |

## Closed and open

Closed: release 1.0 (above). On the current RTL: every fault of design
review rows R20 to R42 is mended with a case that failed before its mend;
both partitions give SIGNOFF PASS under the release bars on run r21's
layouts.

Open:

* The top of the current RTL is not signed off: run r21's top fails two
  items and flat timing (`signoff/pending`). Their causes are mended in
  the flow of 8c87362, whose slice layout (run r22) is not yet judged by
  `signoff` and whose top is not yet laid out on it.
* No release of the current RTL: a `make signoff` from a fresh clone has
  not been run on it. From an empty build it takes longer than eight
  hours on this machine: run r21 took ten hours from synthesis to the
  top's GDS, over four and a half of them in the slice's ECO (two rounds
  of which ran twice after a DRT-1231 stop), before any `signoff` run.
* Design review row R43: a beat or trigger held while its slice completes
  2^32 more spectra (at least 12.9 s of stalled output during a running
  capture) is read from a spectrum 2^32 later, since rules 2 to 5 compare
  spectrum numbers modulo 2^32. Not mended.
* The top's eight scan chains of 250 hold all of its 2,000 registers, so
  another top register needs a ninth chain and two more scan ports.
* The ECO's restarts. A round whose router stops on a pin without access
  point (DRT-1231) runs again in a new session, up to six times. In runs
  r18, r19, r21 and r22 the slice's rounds stopped on scan pins (SE or
  SI) that no edit had touched, and each next session ended clean. The cause
  is not known.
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
