r8: release attempts, and ECO restarts in new sessions
=====================================================

The machine was replaced between two working sessions, and the build of
the first release attempt (a fresh clone of 8c27e06 brought to 9fc0b50,
whose top had reached its ECO) went with it. A second attempt started from
a fresh clone of 14a8082 at 21:22, with ``make signoff`` giving each level's
``signoff`` run the release bars, and route threads pinned at 10 for the
slice, 4 for the extractor and 13 for the top. It was stopped at 01:30,
with the slice finished and the extractor in its ECO, for the fault below.
A third attempt started at 01:30 from a fresh clone of e661bc6, which has
the fix.

Partitions of the 14a8082 attempt
---------------------------------

Both partitions went from synthesis to the end of the clock tree stage in
8 minutes. Detailed routing took 37 minutes on the slice (10 threads) and
88 minutes on the extractor (4 threads), for about the same processor time
(5.2 and 5.4 hours), so e661bc6 gives them 7 and 8 threads. The slice's
flow figures, with extracted parasitics (``reports/timing_summary.txt``):

============ ======== ================ ==============================================
stage        corner   setup, hold (ps) note
============ ======== ================ ==============================================
global route SS       +11.5, +4.0
ECO setup    SS       +24.4, +5.9      13 pins over the slew limit before, 1 after;
                                       392 routing violations after
ECO hold     FF       hold +3.7        50 nets routed again, 0 routing violations
ECO shift    FF       hold +3.9        no net changed
final        SS, FF   +23.3, +3.9      0 setup and 0 hold endpoints failing
============ ======== ================ ==============================================

``signoff run signoff/tbc_slice.toml --release``, run by hand in that clone
on the slice's final layout, with the project's own row for release 1.0 in
``signoff/pending``, gives::

    SIGNOFF PASS tbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +23.3 ps, hold +3.87 ps and 33.6 mW, the figures of run r6, and
mutants passing with four survivors listed. So the release
bars pass on the slice, and an own row in ``signoff/pending`` is not counted
as an open item. The extractor was not finished, and no level has a
``--release`` verdict from ``make signoff`` itself.

ECO restarts in the same session
--------------------------------

The slice's setup round changed 59 nets. Its detailed route stopped twice
on a pin without access point, and the router was started again in the
same session each time, as runs r6 and r7 did::

    [ERROR DRT-1231] Pin u_requant.level\[48\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_requant.level\[53\]$_DFF_P_/D does not have access point

The third start began with 1,325 violations against 933 in the first, and
stayed at 392 from its third iteration to its 64th: 200 metal spacing, 178
cut spacing, 12 shorts and 2 end-of-line, many of them on the slice's clock
roots (``clknet_0_clk_packer``, ``clknet_0_clk_ingest_5``) and the supply
rails. The round still counted as finished. The hold round's detailed route
cleared them, so the slice's final layout had none, but nothing in the ECO
made sure of that. The extractor's hold round then stopped on two pins in
turn (``u_address.current_channel[0]`` SI, ``u_address.slots[0][70]`` SE) and
was in its third start when the attempt was stopped.

A round now ends at the first stop, writes the nets of the pins that the
router named, and make runs it again in a new session, which takes those
nets' wires out from the start, up to six times. A round whose route ends
with violations writes their nets the same way and fails, so it runs again
too. On a copy of the routed slice, with the same 10 threads:

======= ======================================== ================================
session route                                    result
======= ======================================== ================================
1       933, 199 violations, stops on level[48]  nets listed, session fails
2       933, 199, stops on level[53]             nets listed, session fails
3       933, 199, 187, 0                         61 nets routed again, setup
                                                 +24.4 ps, 1 pin over the slew limit
======= ======================================== ================================

So a new session ends clean where the same round restarted in one session
kept 392 violations. The branch for a route that ends with violations has
not run yet.

Third attempt
-------------

The run from e661bc6 started at 01:30 and reached the end of both
partitions' clock tree stage in 6 minutes. Detailed routing ended after 62
minutes on the extractor (8 threads) and 66 on the slice (7 threads), with
a 45-minute hand ``signoff`` run beside them. Both routed databases are
byte for byte those of the 14a8082 attempt, made with 4 and 10 threads. At
landing both partitions were in their ECO setup round, so this attempt has
no verdict yet.
