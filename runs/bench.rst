Bench and mutants
=================

The bench (``tb/``) drives all four streams, the trigger port and an
AXI4-Lite master aligned to ``axi_phase``, and checks every output beat
against the reference model. It has twelve runs, selected by ``+test``.
``signoff run --only lock,design,bench,mutants`` judges it at each level. The
partitions are tested where they stand, through the top's bench, and each
level draws its own mutants from its own RTL.

Figures of the workload run (``signoff`` on tbc_top, RTL 4c9ce6d, bench
596b14f; unchanged with the final bench on RTL bf4693b)::

    bench_ingest_rate=1 bench_lane_rate=1 bench_round_trip_cycles=9
    bench_full_start_ns=10883 bench_full_end_ns=19075
    bench_idle_start_ns=22378 bench_idle_end_ns=26474

The round trip is derived from the ports: the bench measures 23 cycles from
a trigger's acceptance to its first output beat and subtracts the 14 cycles
that the specification gives outside the read round trip. The extractor's own
assertion holds the 9-cycle round trip from its request register.

Sustained run on the final netlists
-----------------------------------

``signoff``'s gate-level check runs every bench run on each level's final
netlist, with the other levels as RTL, from three random starts and from
all ones. The workload run on the final netlists printed the same figures
as on the RTL in every one of the four starts, on the top of run r7
(``gatesim/final/run.test=workload.*.log`` of its sign-off) and on both
partitions of run r6 (the same logs of their sign-offs)::

    FIGURE ingest_rate 1.0000
    FIGURE lane_rate 1.0000
    FIGURE round_trip_cycles 9

The full-load window runs from 10,883 to 19,075 ns and the idle window
(ingest stalled, no trigger, clocks running) from 22,378 to 26,474 ns.
The idle power check (``flow/checks/idle_power.sh``, typical corner, final
SPEF) ran the same workload on the r7 top's netlist with the r6
partitions' netlists under it and read, over those windows::

    POWER full total_mw 109.0170 macro_mw 36.0412 cells_mw 72.9758
    POWER idle total_mw 12.8957 macro_mw 6.3161 cells_mw 6.5796
    standard cells, full load 72.976 mW, idle 6.580 mW, ratio 0.0902, limit 0.15

The standard cells draw 9.0% of their full-load power at idle, within the
15% limit (run r6: 8.8%, on the r6 top with the r5 partitions; run r4:
10.9%). The memories' figures rest on the assumed 1.5 mW a macro, so the
total is an estimate.

Mutants
-------

========================== ========= ============ =====================
run                        main draw control draw verdict
========================== ========= ============ =====================
tbc_top, bench 870dc80     25 of 30  passed       fail (needs 26)
tbc_top, bench 596b14f     26 of 30  16 of 20     pass
tbc_slice, bench 596b14f   24 of 30  passed       fail (needs 26)
tbc_extract, bench 596b14f 25 of 30  passed       fail (needs 26)
tbc_top, bench 1e1530a     26 of 30  16 of 20     pass
tbc_slice, bench 1e1530a   24 of 30  18 of 20     fail (needs 26)
tbc_extract, bench 1e1530a 27 of 30  19 of 20     pass
tbc_slice, final bench     26 of 30  20 of 20     pass
tbc_extract, final bench   28 of 30  19 of 20     pass
tbc_top, final bench       26 of 30  16 of 20     pass
========================== ========= ============ =====================

The rows of the final bench are on the RTL of bf4693b, in which the
extractor takes its table request in a port register. The first top run left survivors in
the capture control's initial scale and epoch and in the slice's done
count. The bench then gained a restart that changes the initial scale while
the previous capture drains, a sweep that holds a trigger across 2^b capture
requests for every epoch bit, and a capture past 2,048 spectra with the done
count read every 512 spectra. That caught three of them. For the partitions
the bench of 1e1530a added a trigger of 65,792 missing beats before any
capture, a trigger that waits across the stop of a capture, rule 5 at the
edge with the done count carrying into the next block, and back-to-back
reads of one scale memory across the first spectrum of a block.

The slice draw of 1e1530a still left four survivors that a test can reach::

    survivor 7 (all): rtl/slice/tbc_slice_status.v:43: u_status.low_carry stuck at 0
    survivor 8 (all): rtl/slice/tbc_slice_scale_writer.v:88: u_scale_writer.push[0] stuck at 1
        as the condition of 'if (push[0]) begin', in the logic of u_scale_writer.queue_addr0
    survivor 108 (control): rtl/slice/tbc_slice_packer.v:108: 'ingest_channel == 8'd255' stuck at 1,
        in the logic of u_packer.last_c3
    survivor 109 (control): rtl/slice/tbc_slice_power.v:87: u_power.valid_c4 stuck at 0
        in 'valid_c3 || valid_c4', in the logic of u_power.busy

The done count's carry into its upper half needed 65,536 spectra, which is
16.8 million cycles at 256 beats each. A start of spectrum at a channel
other than 0 ends the spectrum under way, and that spectrum still counts as
complete. The registers run now drives ``tuser`` on every third beat for
most of its long capture, so the count passes 2^16 in about 200,000 cycles,
and DONE is read on both sides of it. The run is also less than half as
long as before.

Survivor 8 reloads the address of a scale word that waits behind a read.
Within a spectrum the next beat gives the same address, so the mutant shows
only when a spectrum starts right after the last channel of a word. The
scales run now starts spectrum 65 on every stream right after channel 11 of
spectrum 64, the first of block 2, while reads of scale memory 0 run back
to back, and reads channels 2, 3, 10 and 11 of that block. The earlier test
read only channel 3, in a table whose other channels of that memory were at
depth 0.

Survivor 108 shows only after a spectrum cut short, which the registers run
now makes. Survivor 109 matters only for a beat with no other beat within
four cycles before it or three after it. The depths runs now capture the
random depth table from streams that pause for 0 to 7 cycles after every
beat, all four together.

The model now covers an alignment restart during a capture as the
specification settles it. The cut spectrum counts as complete and the ring
advances by B. Channels that it did not receive are not checked, because
their records hold older ring contents, and a scale word is checked only if
its four channels all arrived in the first spectrum of the block. The scale
field of the accumulator file is modelled as the RTL keeps it, so a channel
that misses the last spectrum of a block keeps its scale. The window run
also lets stream 2 skip ten beats in mid-spectrum and reads the spectra
around the cut.

The model also takes the initial scale at step 1 of the start, as the
specification says, rather than with the capture bit. The review run writes
CTRL twice while the old capture drains (scale 2 with the capture bit, then
scale 12), and the first block of the new ring is read back at scale 12. A
write of the scale inside the window of step 1 is reported by the model as
uncertain, so no run relies on it.

Survivors that no test can show, with the reason:

* clock-gate enables that only open a gate more often (power only): the
  reset term of bank 3's gate and the inverted test input of bank 0's gate
  in the slice draw, the walker's busy term in the extractor draw, and the
  reset term of an accumulator file's gate and a bank enable stuck at 1 in
  the top draw;
* the packer's dirty bit stuck at 1 in its staging logic (slice draw). It
  writes a clean staging word again, which is data that its bank already
  holds, or writes zeros at capture start into a word ahead of the new
  ring's write head, which the new capture writes before any read can reach
  it;
* the queue head left out of the slice's end-of-spectrum term (slice draw).
  Busy then falls two cycles early at the final stop, after the last word
  is in its bank. The trigger of the window run that waits across a stop
  still reads the last spectrum with this mutant, so the extractor sees the
  new count before the capture ends;
* the extractor's window bit 26 of slice 2's count (top draw), which needs
  2^26 spectra;
* registers that load more often than they should but are never used in
  between: the request address and block of slice 3 and the trigger queue's
  first slot (extractor and top draws), the capture control's stop pulse in
  its drain state, the depth write data and the initial scale reloaded while
  idle (top draw), and a lost reset of the packer's dirty bit, which the
  first beat of every capture clears before it is read. In each the mutated
  value equals the true one whenever it is used. signoff could not prove
  them equal within its time limit, so they count as survivors.

The top draw gives the same figures as with the bench of 1e1530a.

No run cuts a spectrum to fewer than three beats. The slice's status unit
works out the next count two cycles ahead and asserts that completions are
at least three cycles apart, while the specification gives no shortest
spectrum. A scratch copy of the registers run with ``tuser`` on every second
beat stops on that assertion (``tbc_slice_status.v:104``).

Coverage
--------

``signoff run signoff/<level>.toml --only coverage -j 4`` with the final
bench on RTL bf4693b:

=========== ======================= =================== =========
level       lines                   branches            wall time
=========== ======================= =================== =========
tbc_slice   99.56% (449 of 451)     99.45% (181 of 182) 46 s
tbc_extract 100% (432 of 432)       100% (150 of 150)   47 s
tbc_top     99.18% (1,217 of 1,227) 99.00% (495 of 500) 48 s
=========== ======================= =================== =========

What is not reached at the top: the done count's wrap bit (2^32 spectra),
the default arms of three state machines, and a new core request while the
core still answers the previous one. The slice misses only the wrap bit.

The twelve runs simulate 925 us together (1,221 us before the registers run
used short spectra) and took 9.3 to 14.8 s of wall time in the bench checks,
depending on the load of the machine. Every run checks that ``scan_en`` and ``test_mode`` do not
change within ten cycles of their last change, because the func-mode
constraints give the paths from them ten cycles. The check was seen to fail
on a scratch copy of the bench that toggles ``scan_en`` every five cycles
("BENCH FAIL scan_en or test_mode changed within ten cycles of its last
change").
