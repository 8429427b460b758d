Bench and mutants
=================

The bench (``tb/``) drives all four streams, the trigger port and an
AXI4-Lite master aligned to ``axi_phase``, and checks every output beat
against the reference model. It has twelve runs, selected by ``+test``.
``signoff run --only lock,design,bench,mutants`` judges it at each level. The
partitions are tested where they stand, through the top's bench, and each
level draws its own mutants from its own RTL.

Figures of the workload run (``signoff`` on tbc_top, RTL 4c9ce6d, bench
596b14f; unchanged with the bench of 1e1530a)::

    bench_ingest_rate=1 bench_lane_rate=1 bench_round_trip_cycles=9
    bench_full_start_ns=10883 bench_full_end_ns=19075
    bench_idle_start_ns=22378 bench_idle_end_ns=26474

The round trip is derived from the ports: the bench measures 23 cycles from
a trigger's acceptance to its first output beat and subtracts the 14 cycles
that the specification gives outside the read round trip. The extractor's own
assertion holds the 9-cycle round trip from its request register.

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
tbc_slice, bench 1e1530a   24 of 30  18 of 20     fail (needs 26), open
tbc_extract, bench 1e1530a 27 of 30  19 of 20     pass
========================== ========= ============ =====================

The first top run left survivors in the capture control's initial scale and
epoch and in the slice's done count. The bench then gained a restart that
changes the initial scale while the previous capture drains, a sweep that
holds a trigger across 2^b capture requests for every epoch bit, and a
capture past 2,048 spectra with the done count read every 512 spectra. That
caught three of them. For the partitions the final bench adds a trigger of
65,792 missing beats before any capture (the missing count past its carry
boundaries), a trigger that waits across the stop of a capture, rule 5 at the
edge with the done count carrying into the next block while beats sit in the
window stages, and back-to-back reads of one scale memory across the first
spectrum of a block. The final bench is that of commit 1e1530a.

The slice's six survivors: two only open a clock gate more often (power
only); one is the done count's carry into its upper half, which needs 65,536
spectra (16.8 million cycles); one reloads a queued scale-memory address with
the same value; one rewrites the staged word with unchanged data; and one
drops the busy status two cycles early at the final stop, still after the
last word is in its bank. The control draw's survivors show only after an
alignment restart during a capture, whose ring contents the specification now
defines but the model does not yet cover.

Survivors that no test can show, with the reason:

* clock-gate enables that only open a gate more often (power only): the
  reset term and the test input of a bank's gate, the accumulator file's gate,
  the power estimator's busy term, the extractor's control gate;
* the slice's done count carry into its upper half, and the extractor's window
  bit 26 of slice 2's count, which need 2^16 and 2^26 spectra;
* a lost reset of the packer's dirty bit, cleared by the first beat of every
  capture before it is read; the capture control's stop pulse in its drain
  state; the block slot loaded a cycle early for slice 3; the depth write
  data latched a cycle early; the initial scale reloaded while idle. In each
  the mutated value equals the true one whenever it is used. signoff could
  not prove them equal within its time limit, so they count as survivors.

Coverage (``signoff --only coverage`` on tbc_top, bench 596b14f): lines
99.18% (1,213 of 1,223), branches 99.00% (493 of 498). What is not reached:
the done count's wrap bit (2^32 spectra), the default arms of three state
machines, and a new core request while the core still answers the previous
one.

The func-mode constraints give the paths from ``scan_en`` and ``test_mode``
ten cycles. Every bench run checks that neither input changes within ten
cycles of its last change. The check was seen to fail on a scratch copy of
the bench that toggles ``scan_en`` every five cycles ("BENCH FAIL scan_en or
test_mode changed within ten cycles of its last change").

A known difference between the model and the specification is left open:
the model takes the initial scale written together with the capture bit,
while the specification and the RTL take it when the capture control starts,
after an earlier capture has drained. No run writes the scale between those
two points.
