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
specification, section RTL freeze). **Release 1.0 is made:** `make signoff` in a clone of this
repository, whose `build` was empty at its start, laid every level out and
gave SIGNOFF PASS under the release bars (`signoff run ... --release`) on
`tbc_slice`, `tbc_extract` and `tbc_top`, and every own check passed on the
same layouts (runs/release.rst). The make was started again in the same
clone and build across three working sessions, and the clone was brought
forward by fast-forward from e661bc6 to 894349a; make's content stamps kept
every finished stage. The layouts that were signed off come from the flow
of e661bc6 up to the ECO and of 894349a from the slew stage on, and every
`signoff` verdict and own check of the table was made at 894349a.
The commits after it change records, documents and `signoff/pending`, and
one moves the placement of an ECO's changed cells into a script that the
ECO and the slew stage share (0ec87c9). Re-run with that commit from the
release top's routed database, the top's ECO wrote the release's database
again byte for byte after each of its three rounds; its slew stage was
still running when this was written, and the partitions' ECO was not run
again with it (runs/release.rst).

**Faults found at the ports are mended, and the layouts are being made
again.** Cases run at the top level's ports from the specification found
faults in the RTL and in the hand-off views: triggers held across a capture
request, scale memory writes and accumulator updates under short spectra,
completions closer than three cycles, start and stop points across a cut
spectrum, a table write cut by a core reset, the TRIGGERS and MISSING counts
while the skid buffers hold transfers, and shift-mode hand-off SDCs that
timed no gated register with the kit's Liberty (design review, rows R20 to
R28), then a pick that missed the channels coming back soon after a short
last spectrum of a block, and a window margin too small for spectra of
three beats (rows R29 and R30), and then power sums that did not restart
for channels that a block's first spectrum missed, and a window that the
margin for short spectra cut for full spectra too (rows R31 and R35). Each
is mended where it lies, and each has a case in the project's testbench
that failed before its mend and passes now (runs/r13.rst, runs/r15.rst,
runs/r18.rst). The mends change the RTL of every level, so every layout is
made again. Runs r13 and r14 laid out the first
mends, and run r15 laid out the RTL with all of them. Its extractor gave
SIGNOFF PASS under `--release`, and its slice failed two checks, port skew
and hold at SS, through a copy of a clock gate that the tree builder made
and hung far from its registers. With that mended, run r17 laid every
level out again from an empty build (runs/r17.rst), and its extractor gave
SIGNOFF PASS under `--release` on the RTL of c78d1ee. The mends of rows R31
and R35 (32ae448, 74237be) changed both partitions again, and run r18 laid
every level out from their synthesis (runs/r18.rst). Its extractor gave
SIGNOFF PASS under `--release`, its slice's ECO met every round but its
final layout and sign-off were not made when this was written, and its top
missed setup by 172 ps at global route on its one reset distribution
register, so **the current RTL's layouts are not signed off yet**. Release
1.1 (power recovery) waits for it.

The table below gives release 1.0's figures (894349a), then release 1.1's
power candidate (run r12, laid out from the RTL before the mends), then the
figures of the current RTL and of run r13 so far. Release 1.0 stays
buildable from its own commit: a clone of 894349a, or of da596b0, whose flow
is the same, builds it.

## Targets and measured results

The rows down to the four-state reset come from the release run
(runs/release.rst): the `signoff` runs under the release bars at 894349a,
or the own checks of 894349a, on the layouts of that run. Timing is with extracted parasitics
and 5% OCV, at SS (0.63 V, 100 C) for setup and FF for hold. Memory timing
and power rest on typical-only views and an assumed 1.5 mW per macro, so
those figures are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| sign-off of every level | SIGNOFF PASS | PASS under `--release` on tbc_slice and tbc_extract (29 checks each) and on tbc_top (30 checks) | release run, 894349a | met |
| release 1.0 | fresh-clone `make signoff`, `--release` on every level | made: every level PASS under `--release`, every own check passes; the make was restarted in one clone and build across three sessions (fast-forwarded from e661bc6 to 894349a), not run once without a stop | release run, 894349a | met |
| ingest rate | 1 beat/cycle per stream | 1.0 | bench, 6015340; gate-level bench of the release sign-offs, 894349a | met |
| lane rate | 1 sample/lane/cycle | 1.0 | bench, 6015340; gate-level bench of the release sign-offs, 894349a | met |
| read round trip | at most 11 cycles | 9 | bench, 6015340; gate-level bench of the release sign-offs, 894349a | met |
| mutants (main, control) | 26 of 30, 14 of 20 | slice 26, 20; extractor 28, 19; top 26, 16 | release sign-offs, 894349a (bench record: runs/bench.rst) | met |
| coverage (lines, branches) | 90% | slice 99.6/99.5, extractor 100/100, top 99.2/99.0 | release sign-offs, 894349a | met |
| slice setup, SS / hold, FF | slack at least 0 | +23.3 ps / +3.9 ps | release sign-off, 894349a | met |
| extractor setup, SS / hold, FF | slack at least 0 | +35.4 ps / +7.7 ps | release sign-off, 894349a | met |
| top setup, SS (partitions by their views) | slack at least 0 | +10.6 ps | release sign-off, 894349a | met |
| top hold, FF, func and shift | slack at least 0 | +4.7 ps in both modes | release sign-off, 894349a | met |
| port-register skew | 50 ps | slice 25.5 ps, extractor 17.9 ps, top 29.7 ps (clk) and 12.8 ps (clk_axi) | release sign-offs, 894349a | met |
| clock slew at TT | 60 ps | slice 39.4 ps, extractor 41.1 ps, top 55.2 ps | release sign-offs, 894349a | met |
| slew, capacitance, fanout | Liberty limits | met on every level | release sign-offs, 894349a (the top after the slew stage; before it, 1 pin over, runs/release.rst) | met |
| DRC, LVS, routing | clean | pass on every level (DRC on the windows that signoff draws: 358 of 1,786 at the top, 66 of 330 on the slice, 36 of 90 on the extractor; LVS traces metal and vias to the cells' pins, since the kit has no LVS deck) | release sign-offs, 894349a | met on the windows checked; the other windows not checked (open) |
| flat timing across the hierarchy, func | setup and hold met | setup +8.2 ps (SS), hold +13.9 ps (SS) and +3.9 ps (FF) | make check-flat, 894349a | met |
| flat timing, shift | setup and hold met | hold +14.0 ps (SS), +3.9 ps (FF) | make check-flat, 894349a | met |
| insertion delay, skew (clk) | 600 ps, 100 ps | 479.0 ps (mean 447.0 ps), skew 70.2 ps at SS; 300.6 ps, 42.7 ps at FF | make check-flat, 894349a | met |
| insertion delay, skew (clk_axi) | 710 ps, 100 ps | 442.0 ps, 21.0 ps at SS; 277.3 ps, 15.4 ps at FF | make check-flat, 894349a | met |
| static IR drop | 3% per rail in all, 2% top | top 0.74% (VDD), 0.81% (VSS); slice 0.60%, extractor 0.30% | release sign-offs, 894349a | met |
| IR split (top plus a partition, worst rail) | 3% | 1.41% (VSS, top with the slice; VDD 1.31%) | make check-ir-split, 894349a | met |
| cells, whole design | about 116,000 | 109,635 at synthesis, LANES = 4 | r2, 4c9ce6d | LANES at its largest |
| slice starting utilization | 54% | 53.88% | make check-utilization, 894349a | met |
| extractor starting utilization | 55% | 54.98% | make check-utilization, 894349a | met |
| outlines fixed at RTL freeze | 29,776, 7,599.14 and 175,015.75 um2 | equal, fixed in the settings | size and goals checks of the release sign-offs, 894349a | met |
| SLVT share per level | at most 32% | slice 0.9%, extractor 3.3%, top 5.0% | make check-slvt, 894349a | met |
| channels between partitions | at most 12 um | 11.90 to 11.94 um | make check-channels, 894349a | met |
| scan chains | at most 250 flops, shift passes | at most 250 (the check fails above); shift of all 92 chains passes, and of the partitions' 16 and 20 | make check-scan, 894349a | met |
| idle standard-cell power | at most 15% of full load | 9.0% (6.59 of 72.96 mW, typical, final SPEF) | make check-idle-power, 894349a | met (estimate) |
| port budgets | revised once from flat timing | revised (specification, Port budgets); every group meets setup and hold after the revision (least: 25.1 ps of hold at FF), table in the specification | make check-flat, 894349a | met |
| four-state reset | no unknown control output | 19 outputs known for 500 cycles | make check-reset-x, 894349a | met |
| release 1.1: standard-cell power, full load | at most 65.7 mW (10% below 72.98), typical, final SPEF | 58.66 mW (-19.6%; release 1.0: 72.98 mW) | make check-idle-power on run r12's final layouts, 5d5bc49 flow with the slew stage of 464fe54 | met on the candidate |
| release 1.1: idle standard-cell power | at most 6.58 mW and 15% | 6.19 mW, 10.6% of full load (release 1.0: 6.58 mW, 9.0%) | make check-idle-power, run r12, 464fe54 | met on the candidate |
| release 1.1: `signoff`'s `power_mw` | at most release 1.0's: 33.58, 7.78, 148.18 mW | slice 31.35, extractor 7.41, top 138.84 mW | `signoff --release` on run r12, 464fe54 | met on the candidate |
| release 1.1: partition sign-off | every check passes under `--release`, release 1.0's figures held | SIGNOFF PASS under `--release` on each partition, all 29 checks, against the record rewritten from run r12. Slice +53.4 ps (SS) / +3.6 ps (FF), clock slew at TT 51.5 ps (39.4); extractor +51.2 / +9.9 ps | `signoff --record`, then `signoff --release`, on run r12, e075e89 | met on the candidate; the slice's hold is 0.3 ps below release 1.0's, its clock slew 12.1 ps higher, within the bars |
| release 1.1: top sign-off | every check passes under `--release`, release 1.0's figures held | every check but `mutants` passes: 28 in the `--record` run (e075e89), `levels` among them; before it, under `--release` at 464fe54, all but `mutants`, `levels` and `record`. Setup +7.8 ps (SS), hold +3.8 ps (FF), clock slew at TT 32.4 ps (55.2), port skew 21.7 ps (29.7), drop 0.75% (0.81%), no pin over its slew limit, DRC clean on 358 windows | `signoff --release` on run r12, 464fe54; `signoff --record` on run r12, e075e89 | open: `mutants` missed (row below); 2.8 ps of setup and 0.9 ps of hold below release 1.0, within the bars |
| release 1.1: flat timing, clocks, IR split, own layout checks | release 1.0's figures held | flat setup +14.1 ps (SS), hold +3.6 ps (FF, both modes); clk 469.2 ps with 57.2 ps of skew, clk_axi 442.5 ps with 19.0 ps (SS); IR worst sum 1.34% (1.41%); SLVT 8.2/3.6/6.7%; channels, scan, utilization, reset, return-gate and the bad inputs on the layouts pass | own checks on run r12, 464fe54 | open: flat hold 0.3 ps and clk_axi insertion 0.5 ps below release 1.0's figures, within every bar |
| release 1.1: hand-off SDCs | stand alone, and time each level as the project's SDC (worst setup and hold, per mode and corner) | 18 cases of 3 levels, 2 modes and 3 corners agree within 0.001 ps; a changed budget fails. Both sides read the project's edited sequential libraries, and with the kit's own the shift SDCs time no register behind a clock gate | make check-handoff-sdc on run r12, 464fe54 | open: the hand-off now holds the sequential Liberty that shift mode needs, and the check reads the hand-off's own views. It passed on the slice's routed database of c21be5b (six cases), and has not run on a final layout, the extractor or the top |
| release 1.1: mutants of the top | at least 85% (main) | 25 of 30 (83.3%) on the gated RTL; survivor 25 is proved to change no output of the return stage (`make check-return-gate`), which `signoff`'s own proof does not decide on the top | CI's signoff-top, 2360711 and cf13222; run r12's top sign-off, 464fe54, and its record run, e075e89; check-return-gate, 7388361 | missed on that RTL; the testbench was locked, and 480 more runs of its own tests caught no survivor. The mended RTL's draw passes (below), and the 'tool:' row is gone |
| release 1.1: power breakdown by level and class | release 1.0's final layouts, with the top | not made; on run r12's final layouts: top 6.20, extractor 12.57, each slice about 9.97, long wires 0.28 of 58.66 mW | make power-breakdown on run r12, e075e89 | open: release 1.0's rebuild (run r9, da596b0) routed the top and ended its ECO, but had not made its final layout when this was written; in `signoff/pending` |
| release 1.1 | SIGNOFF PASS at every level under `--release` from a fresh clone, record rewritten | not made; runs/signoff.csv holds run r12's figures (`signoff --record`, e075e89) | -- | open: deferred until the mended RTL is signed off; in `signoff/pending` |
| mended RTL: faults found at the ports | each case fails before its mend and passes after | the cases of design review rows R20 to R27 fail on c21be5b and pass; R28 (shift hand-off SDCs) shown on the slice's routed database of c21be5b; R29 and R30 (`scale_pick`, `window_margin`) fail on 7f60c18 and pass; R31 and R35 (`power_restart`, `window_full`) fail on bcd90a8 and pass | bench (`review,short_spectra,request_edges,cut_capture,length_hold`), 10bccfa; `scale_pick,window_margin,window_ring,write_queue`, a3a9590; `power_restart,window_full`, eabca51; runs/r13.rst, runs/r15.rst, runs/r18.rst | met on the RTL |
| mended RTL: bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | bench 15 of 15 items at every level; coverage slice 99.6/99.6%, extractor 100/100%, top 99.3/99.1% (lines/branches); mutants slice 27 and 18, extractor 27 and 19, top 26 and 16 | CI on clean clones of d6050a5, 04da3ff and ac31506, the same figures (runs/r18.rst) | met |
| mended RTL: starting utilization | 54% and 55%, within 0.5 points | slice 54.23%, extractor 55.45% | run r18's floorplans, 32ae448 and 74237be | met |
| first mends (RTL of 10bccfa): extractor sign-off | SIGNOFF PASS under `--release` | PASS, 28 checks, against the record of a whole `--record` run on the same layout. Setup +0.04 ps (SS), hold +9.99 ps (FF), clock slew at TT 51.0 ps, port skew 26.8 ps, power 7.44 mW | run r14: r13's layout with the slew stage's clock mends, `signoff --release` started at 787de7b (runs/r14.rst) | met on that RTL, which the mends of rows R29 and R30 have changed since |
| RTL of c78d1ee: extractor sign-off | SIGNOFF PASS under `--release` | PASS, 29 checks, against the record of a whole `--record` run on the same layout (runs/signoff.csv). Setup +29.44 ps (SS), hold +8.59 ps (FF), clock slew at TT 38.1 ps, port skew 33.2 ps, drop 0.32%, power 7.32 mW | run r17, c78d1ee with the flow of 116b7de, from an empty build (runs/r17.rst) | met on that RTL, which 74237be has changed since |
| current RTL: extractor sign-off | SIGNOFF PASS under `--release` | PASS, 29 checks, against the record of a whole `--record` run on the same layout (runs/signoff.csv). Setup +25.68 ps (SS), hold +7.09 ps (FF), clock slew at TT 43.7 ps, port skew 15.5 ps, drop 0.34%, power 7.65 mW | run r18, 74237be with the flow of 859563c (runs/r18.rst) | met |
| current RTL: slice sign-off | SIGNOFF PASS under `--release` | not made. Run r18's ECO met every round: +9.6 ps at SS, +7.4 ps of hold at FF in shift mode; its slew stage was running when this was written. On the RTL of c78d1ee, run r15's slice failed port skew (136.0 ps at SS, under a clone of the read gate) and hold at SS (-4.8 ps) | run r18, 32ae448 with the flow of 859563c; run r15, c78d1ee with the flow of 7f5fa5f | open: final layout and sign-off not made; in `signoff/pending` |
| current RTL: top, flat timing, own checks, hand-off | SIGNOFF PASS under `--release`, every own check | not made. Run r18 routed the top against the partitions' routed views: -172.1 ps at global route (SS), every reported path from the one reset distribution register that synthesis leaves, overflow 0 (run r17, on the RTL of c78d1ee: +3.7 ps) | run r18, 74237be with the flow of 859563c; run r17, c78d1ee with the flow of 116b7de | open: setup missed by 172.1 ps at global route, and the ECO waits for the slice's final views; in `signoff/pending` |

The rows above the release 1.1 rows are release 1.0's, and no `signoff`
check failed on its layouts. The release 1.1 rows give where the power job
stood on its candidate's final layouts (run r12), from `signoff --release`
and the own checks at 464fe54, and from `signoff --record` at e075e89,
which wrote runs/signoff.csv from them. That candidate was laid out from
the RTL before the mends of the faults found at the ports. The last rows
are those of the current RTL. `signoff/pending` holds the deferred release
and the unsigned layout of the current RTL. What else stays open is listed
under Closed and open below. Each run that decided something is recorded in
`runs/`; the working build's runs r6 (partitions) and r7 (top) had signed
off before the release run, and their figures stay in their records.

## Closed and open

Closed: release 1.0. Every level gives SIGNOFF PASS under the release
bars on the layouts of one `make signoff` in a fresh clone, flat timing
meets setup and hold in both modes at SS and FF, `clk` reaches every
register within 479 ps with 70 ps of skew at SS, the static drop of every
path from bump to cell is within 1.41%, and every own check passes on
those layouts. The hand-off views (`make handoff`) come from that build.

Open:

* The mended RTL. Its faults and their cases are in the design review (rows
  R20 to R42), runs/r13.rst, runs/r15.rst and runs/r18.rst, and every case
  passes in the testbench. Its layouts are not signed off: run r18 lays
  every level out from the synthesis of the RTL with the mends of rows R31
  and R35 (runs/r18.rst), and only its extractor is signed off.
  runs/signoff.csv holds run r18's extractor figures, run r14's slice
  figures (RTL of 10bccfa) and run r12's top figures, and the last two must
  be written again from the new layouts by a `--record` run before a
  `--release` run of those levels can pass.
* Design review row R42: a trigger that waits in the extractor's queue
  while 255 capture requests are made sees its epoch come round again, and
  its beats are then read from the new capture. Clearing the epoch of
  queued triggers at a request is not made.
* The top's eight scan chains of 250 hold 2,000 registers, and the top has
  1,998 at run r13's synthesis (10bccfa), so a third added top register needs a
  ninth chain and two more scan ports.
* The extractor's worst setup path, from `trg_valid` into the trigger
  queue's port registers, met its input budget by 0.04 ps in run r14's
  sign-off, since the trigger's epoch widened those registers from 34 to
  42 bits and their hold buffers for the same port's hold budget sit on
  it. On run r15's layout of the current RTL the same path has 30.7 ps,
  and the reason for the gain was not traced.
* Release 1.1, power recovery, deferred until the mended RTL is signed off.
  Where it stood at 1.1's working commits, on the RTL before the mends:
  * The ECO's figures after each round, and the setup slacks that its
    setup round hands to the hold round, now come from the round's SPEF
    read back with the constraints read again (7baaae2). On a copy of the
    extractor's routed database the setup round printed +59.2 ps, as a
    separate session on its result did, where the old code had printed
    +60.6 ps (run r9).
  * `make power-breakdown` shares the idle power check's windows out by
    level and class. Its first run, on release 1.0's partitions as routed
    before the ECO, is in the specification (Standard-cell power) and run
    r9: registers 24.1 mW and repair buffers 17.0 mW of the partitions'
    66.4 mW at full load. The same run explains why `signoff`'s partition
    figures are lower: their configurations set no power window, so it
    averages them over the whole workload. On run r12's final layouts,
    with the top, it gives the top 6.20 mW (1.17 mW in its clock trunk),
    the extractor 12.57 mW and each slice about 9.97 mW, and the long
    wires between the partitions 0.28 mW, once it read the top's SPEF in
    its own unit (e075e89; the first run gave those wires 0.000 mW). The
    breakdown on release 1.0's final layouts, with the top, has not been
    made: release 1.0's rebuild (run r9) had not reached the top.
  * The slice's placement no longer uses gain buffering. After the clock
    tree that took all levels from 68.0 to 62.0 mW at full load (-8.9%,
    placement parasitics), with setup +16.6 ps against -2.0 ps (run r10).
    No layout with it has been routed or signed off yet.
  * Clock gates of their own, on the free clock, for data registers that
    take an edge in every busy cycle but change rarely: the slice's scale
    writer lanes, write-queue data words and read mux and return
    registers, and the extractor's return registers (6ea9d8c, specification
    Clock gating), and the partitions' leaf trees on ``BUFx4`` buffers
    without the builder's dummy loads (2360711). After the tree, with gain
    buffering off as well, all levels came to 53.8 mW at full load and
    4.44 mW at idle, against 68.0 and 4.75 mW for release 1.0's flow (run
    r11, placement parasitics). The slice's registers arrive at 298 to 332
    ps, against 308 to 339 ps. The
    extractor's FIFO entries get no gates: they would take its starting
    utilization from 55% to 45% (run r10). The extractor keeps ``BUFx8``
    leaf buffers (5d5bc49): with ``BUFx4`` its setup at global route fell
    from +24.4 to -17.0 ps (run r12).
  * Run r12 is release 1.1's candidate (5d5bc49), a `make signoff` in a
    fresh clone. Both partitions routed clean, and on their routed
    databases, with the top's synthesized netlist, all levels take 54.35
    mW at full load and 4.35 mW at idle, against 68.64 and 4.69 mW for
    release 1.0 at the same stage (run r9). Carried to the final layouts
    as release 1.0's top and ECO added, that is about 58.7 and 6.24 mW
    against the targets of 65.7 and 6.58 mW. On the final layouts `make
    check-idle-power` gave 58.66 mW at full load and 6.19 mW at idle
    (10.6%), so both power targets are met on the candidate. Both partitions then
    passed every check of `signoff --release` but `record` (release 1.0's
    figures), with `power_mw` 31.35 mW a slice and 7.41 mW for the
    extractor, below release 1.0's 33.58 and 7.78 mW. The top's first
    `signoff` run failed `electrical` on one pin that the slew stage had
    left at 333.6 ps (limit 320 ps), behind a `BUFx2` that the stage had
    itself placed on an estimate. The slew stage now runs up to three
    rounds on extracted routes, and steps up the driver of each net still
    over after the first (c92d2bc, 464fe54); run again on r12's top it
    left no pin over. The top's `signoff --release` at 464fe54 then passed
    every check but `mutants`, `levels` and `record`: +7.8 ps of setup
    and +3.8 ps of hold (release 1.0 +10.6 and +4.7 ps), `power_mw` 138.84
    mW (148.18), clock slew at TT 32.4 ps (55.2). The own checks passed
    again with the same figures, and `make check-ir-split` gave a worst
    sum of 1.34% (runs/r12.rst).
  * The top's mutant draw on the gated RTL (6ea9d8c, c21be5b) caught 25
    of 30 (bar 26) while the testbench was locked for this release. With
    the testbench open, the survivors were taken up again and none changes
    a value that the documents fix (runs/r13.rst). The mended RTL's draw
    catches 26 of 30 (CI at 10bccfa), so the check passes there, but the
    earlier survivors are still in it; the new draw replaced one that no
    documented behaviour shows.
  * The hand-off SDCs need no file of the sign-off tool: `make handoff`
    writes one for each level, mode and corner, with the port budgets
    resolved to numbers, and `make check-handoff-sdc` times each against
    the project's SDC on the final layout. On the partitions' routed
    databases of run r9 all twelve cases agreed within 0.001 ps, and on
    run r12's final layouts all 18 cases of the three levels did, the
    top's too (464fe54, runs/r12.rst).
  * The shift SDCs did not stand alone. Read with the kit's own Liberty,
    they leave every register and memory behind a clock gate without its
    rising clock edge, because holding SE at 1 lets OpenSTA drop the
    gate's only arc that passes one. Both sides of the check had read the
    project's edited sequential libraries, so it passed. `make handoff`
    now also writes those libraries of each corner into the hand-off, and
    each shift SDC names them in its header. The check times the hand-off
    side from the hand-off folder alone and fails on any register or
    memory without its clock edge or its setup and hold checks. On the
    slice's routed database of c21be5b it passed all six cases, where the
    shift SDC read with the kit's Liberty left 3,137 of 3,440 clock pins
    without their edge. The extractor and the top have not been checked
    this way.
  * The make recipes of four own checks (reset, flat timing, idle power,
    IR split) piped their output into `tee`, so make saw their exit status
    as `tee`'s and counted a failing check as passed. They now keep the
    check's status (`make check-ir-split` without reports: exit 0 before,
    2 now). Release 1.0's record shows a pass line from each of them.
  * Still to come: the breakdown on release 1.0's final layouts (its
    rebuild, run r9, was stopped again in the slice's ECO to leave memory
    for run r12; taken up again from the extractor's ECO on 2026-12-28,
    it routed the top and ended the top's ECO, but had not made the top's
    final layout when this was written), and the release
    run itself, which waits on the top's mutants.
  * runs/signoff.csv now holds run r12's figures: the commands of `make
    signoff-record` (`signoff run --record`, every check) ran on run r12's
    build at e075e89, the partitions side by side and then the top. The
    slice and the extractor passed all 28 checks of that run, the top 28
    with `mutants` open and `levels` passed. Against the new record each
    partition then gave SIGNOFF PASS under `--release`, all 29 checks
    (runs/r12.rst, Record). The release run from a fresh clone will be
    the first full build with fd755c9 (the ECO's last step moved to a
    shared file), and its figures must lie within 2% of this record.
* `signoff`'s partition power, and so the current that its IR analysis
  of each level draws, is the whole workload's average, 30% below a
  slice's full-load figure and 54% below the extractor's (run r9). The
  drops in the table were judged at that power.
* A release from an empty build takes hours, most of them in the
  partitions' ECO and the top's layout and sign-off. Release 1.0's make ran
  across three sessions (runs/release.rst), and each release record gives
  its own time.
* The ECO's restarts. A round whose router stops on a pin without access
  point fails, and make runs it again in a new session (up to six). In
  the release run, and again in run r9, the slice's setup round and the
  extractor's hold round each stopped twice and ended clean in their third
  session. The branch for a route that ends with violations has not run
  yet. Every session routes the whole level again, so a stop costs about
  half an hour. In run r18 the slice's setup and hold rounds each stopped
  once, on scan pins whose neighbours no edit had touched, so the cause
  is not an edit beside the pin, and it is not known (runs/r18.rst).
* The top's reset distribution. Synthesis merges the twelve reset copies
  that the RTL gives the top's units and the partitions into one register,
  which in run r18 was placed above the extractor and missed setup by
  172.1 ps at global route. Keeping the copies needs a ninth scan chain.
* `signoff` ran DRC on a draw of windows (358 of the top's 1,786, 66 of
  the slice's 330, 36 of the extractor's 90); the other windows were not
  checked.
* The top's clock slew at TT is 55.2 ps against 60 ps, the sign-off figure
  with the least margin after the top's hold slack.
* Release 1.0 was released against a `runs/signoff.csv` that held the
  working build's figures (runs r6 and r7), within the bounds of its
  `record` check on every level (2%, or 20 ps on a slack: the top's setup
  slack was +10.6 ps against +24.3 ps recorded). The file now holds
  release 1.1's candidate figures (run r12).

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
