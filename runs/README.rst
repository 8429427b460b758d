Runs
====

One row per run that decided something. Runs r1 and r2 stop at placement:
their figures are at SS (0.63 V, 100 C) in func mode with 5% OCV, 30 ps setup
uncertainty and ideal clocks, hold is at the same corner before any hold
repair, and area is the synthesized cell area. Runs r3, r4 and the partitions of r5 reach GDS:
their figures come from the whole ``signoff`` run on the final layout, setup
at SS and hold at FF with extracted parasitics, overflow is that of global
routing, DRC counts the router's markers, and area is the placed cell area.
The top of r5 reached global routing only, on a scratch build, and its row
gives the flow's own hold figure there (SS). The top of r6 comes from a ``signoff`` run
without drc and mutants, so its DRC column is empty, and its hold figure is
that of ``shift`` at FF (``func`` holds at +2.1 ps at FF). The top of r7
comes from a whole ``signoff`` run on the r6 partitions. The slice of r8
gives the flow's own final figures, since no ``signoff`` run was made on it. The partitions
of the release run (rel) come from their whole ``signoff`` run under the
release bars at 894349a, and so does the top's, laid out to its ECO with the
flow of e661bc6 and through the slew stage of 894349a. Run r9 rebuilt release
1.0 and gives the flow's own figures at global route (SS), since its ECO had
not ended, and run r10 the flow's figures after the clock tree (SS,
placement parasitics) of the slice without gain buffering, and run r11 the
same for both partitions with the data clock gates and the leaf trees of
the release candidate (trial E). Run r12, release 1.1's candidate, gives
its partitions' whole ``signoff`` runs under the release bars (every check
but ``record`` passed) and its top's, after the slew stage of 464fe54
(every check but ``mutants``, ``levels`` and ``record`` passed). Run r13,
the mended RTL, gives the flow's own final figures (SS and FF), since its
``signoff`` runs were still going; their ``clocks`` check failed on both
partitions (runs/r13.rst). Run r14 mended the partitions' clock trees in
the slew stage: the extractor's row is its whole ``signoff`` run under the
release bars, and the slice's the flow's own final figures of its first
mend, which failed ``clocks`` on port skew alone. Run r15 lays out the RTL
with the mends of rows R29 and R30. Its extractor's row is its whole
``signoff`` run under the release bars, and its slice's the flow's own
final figures, whose hold is that of SS, where ``signoff`` failed it (at
FF it holds +4.0 ps). Run r16 lays both partitions out again from the
clock tree, and its row gives the flow's own figures at global route (SS,
hold before repair); its build was lost before its ECO ended. Run r17 made
every level again from an empty build: its extractor's row is its whole
``signoff`` run (``--record``), its slice's the flow's own figures after
the ECO's setup round (SS) and hold round (FF), since the rest of its ECO
was still running, and its top's the flow's own
figures at global route, since the top's ECO waits for the slice. Run r18
laid the RTL with the mends of rows R31 and R35 out the same way: its
extractor's row is its whole ``signoff`` run, its slice's the flow's own
figures after every ECO round (setup at SS, hold at FF in shift mode), and
its top's the flow's own figures at global route. Run r19 laid the RTL
with the mend of row R42 and the top's three reset registers out from an
empty build: every row is its whole ``signoff --record`` run, the top's
with ``clocks`` failed (runs/r19.rst). Run r20 laid r19's top out again with
two clock groups' targets moved and gives the flow's own figures after its
ECO (setup at SS, hold at FF in func mode), where it was stopped. Run
r21 laid the partitions out from an empty build with the ECO's shift
round on the slacks that its hold round left: their rows are their whole
``signoff --release`` runs; its top did not reach its ECO. Areas are in um2, macros and
partitions excluded. The commit is that of the
RTL, then of the flow where they differ.

=== =========== =============== ============= ======== ======== ========= ======== === =====
run level       commit          stage reached WNS (ps) TNS (ps) hold (ps) overflow DRC area
=== =========== =============== ============= ======== ======== ========= ======== === =====
r1  tbc_slice   3427e80         placement     -246.7   -1,044.5 +9.4      --       --  2,357
r1  tbc_extract 3427e80         placement     -255.9   -7,210.0 +9.6      --       --  3,159
r1  tbc_top     3427e80         placement     -61.6    -1,153.1 +21.8     --       --  1,316
r2  tbc_slice   4c9ce6d/d6a4b90 placement     +47.6    0        +8.3      --       --  2,384
r2  tbc_extract 4c9ce6d/d6a4b90 placement     +9.2     0        +9.2      --       --  3,251
r2  tbc_top     4c9ce6d/d6a4b90 placement     +9.1     0        +40.6     --       --  1,409
r3  tbc_slice   bf4693b/3d41fc0 GDS           -33.1    -214.5   -8.7      0        0   3,843
r3  tbc_extract bf4693b/3d41fc0 GDS           -16.1    -372.5   +1.1      0        0   4,123
r4  tbc_top     bf4693b/f34d524 GDS           -116.3   -513.9   -109.1    0        0   2,034
r5  tbc_slice   bf4693b/f837dcc GDS and ECO   +38.4    0        +10.0     0        0   3,734
r5  tbc_extract bf4693b/2869fcc GDS and ECO   +16.2    0        +8.6      0        0   3,990
r5  tbc_top     bf4693b/9983d25 global route  --       --       -60.6     0        --  --
r6  tbc_slice   bf4693b/19227a1 GDS and ECO   +23.3    0        +3.9      0        0   3,741
r6  tbc_extract bf4693b/19227a1 GDS and ECO   +34.1    0        +4.9      0        0   4,007
r6  tbc_top     bf4693b/c3b3125 GDS and ECO   -39.3    -2,003   -3.8      0        --  1,837
r7  tbc_top     bf4693b/8c27e06 GDS and ECO   +24.3    0        +4.3      0        0   1,881
r8  tbc_slice   bf4693b/14a8082 GDS and ECO   +23.3    0        +3.9      0        0   3,741
r8  tbc_extract bf4693b/14a8082 ECO, stopped  --       --       --        0        --  --
rel tbc_slice   bf4693b/e661bc6 GDS and ECO   +23.3    0        +3.9      0        0   3,741
rel tbc_extract bf4693b/e661bc6 GDS and ECO   +35.4    0        +7.7      0        0   4,008
rel tbc_top     bf4693b/894349a GDS and ECO   +10.6    0        +4.7      0        0   1,876
r9  tbc_slice   bf4693b/da596b0 routed, ECO   +11.5    0        +4.0      0        --  --
r9  tbc_extract bf4693b/da596b0 routed, ECO   +18.5    0        +5.9      0        --  --
r10 tbc_slice   bf4693b/ad27ef7 clock tree    +16.6    0        +8.2      --       --  --
r11 tbc_slice   6ea9d8c/2360711 clock tree    +22.8    0        +8.7      --       --  --
r11 tbc_extract 6ea9d8c/2360711 clock tree    +18.6    0        +9.1      --       --  --
r12 tbc_slice   6ea9d8c/5d5bc49 GDS and ECO   +53.4    0        +3.6      0        0   2,969
r12 tbc_extract 6ea9d8c/5d5bc49 GDS and ECO   +51.2    0        +9.9      0        0   4,032
r12 tbc_top     6ea9d8c/464fe54 GDS and ECO   +7.8     0        +3.8      0        0   1,868
r13 tbc_slice   10bccfa         GDS and ECO   +43.9    0        +4.2      0        0   --
r13 tbc_extract 10bccfa         GDS and ECO   +0.7     0        +9.9      0        0   --
r14 tbc_slice   10bccfa/6da3ebc GDS and ECO   +41.2    0        +9.7      0        --  3,060
r14 tbc_extract 10bccfa/787de7b GDS and ECO   +0.04    0        +10.0     0        0   4,033
r15 tbc_slice   c78d1ee/7f5fa5f GDS and ECO   +30.8    0        -4.8      0        --  --
r15 tbc_extract c78d1ee/7f5fa5f GDS and ECO   +30.7    0        +6.2      0        0   4,042
r16 tbc_slice   c78d1ee/85b14ad global route  +17.0    0        -4.5      0        --  --
r16 tbc_extract c78d1ee/85b14ad global route  +32.8    0        +6.4      0        --  --
r17 tbc_slice   c78d1ee/116b7de ECO, running  +40.5    0        +6.4      0        --  --
r17 tbc_extract c78d1ee/116b7de GDS and ECO   +29.4    0        +8.6      0        0   4,042
r17 tbc_top     c78d1ee/116b7de global route  +3.7     0        +22.2     0        --  --
r18 tbc_slice   32ae448/859563c ECO           +9.6     0        +7.4      0        --  --
r18 tbc_extract 74237be/859563c GDS and ECO   +25.7    0        +7.1      0        0   4,063
r18 tbc_top     74237be/859563c global route  -172.1   -33,495  +14.2     0        --  --
r19 tbc_slice   620611d/859563c GDS and ECO   +19.6    0        +5.2      0        0   3,192
r19 tbc_extract 620611d/859563c GDS and ECO   +19.9    0        +10.0     0        0   4,030
r19 tbc_top     620611d/859563c GDS and ECO   +4.0     0        +1.2      0        0   1,978
r20 tbc_top     620611d/6617692 ECO           -15.6    -18.8    +1.3      0        --  --
r21 tbc_slice   620611d/d65d97e GDS and ECO   +19.6    0        +5.2      0        0   3,192
r21 tbc_extract 620611d/d65d97e GDS and ECO   +19.9    0        +10.0     0        0   4,030
=== =========== =============== ============= ======== ======== ========= ======== === =====

Records:

* ``r1.rst``: first placement of every level, the cell count and the choice
  of LANES.
* ``r2.rst``: placement after the RTL fixes, the channel blockages and timing
  repair.
* ``r3.rst``: the partitions' first pass through clock tree, routing and
  GDS, and their whole sign-off runs.
* ``r4.rst``: the top's first pass to GDS, its clock tree, the R8 congestion
  study, flat timing across the hierarchy and the own checks.
* ``r5.rst``: the partitions again with designed clock trees, the revised
  budgets and the ECO stage, and the top's tree and grid, which reached
  global routing.
* ``r6.rst``: the top routed with its clock lines round the partitions and
  its slices on the M5 tracks, the partitions again with balanced trees and
  the ECO's slew repair (both sign off), and flat timing after the budget
  revision.
* ``r7.rst``: the top on the r6 partitions, the ECO's hold round in
  ``shift``, and the sign-off of every level.
* ``r8.rst``: release attempts, and the ECO's restarts in new sessions.
* ``release.rst``: the release run of release 1.0, and the slew stage
  after the ECO.
* ``r9.rst``: release 1.0 rebuilt, the ECO's figures read back, and a
  first power breakdown.
* ``r10.rst``: power trials after the clock tree: gain buffering off in
  the slice, and clock gates for register groups.
* ``r11.rst``: the data clock gates with their grouping fixed, judged
  after the clock tree on both partitions.
* ``r12.rst``: release 1.1's candidate (its sign-off log excerpts in ``r12/``), and why the extractor keeps its
  leaf buffers.
* ``r13.rst``: the faults found at the ports, their cases before and after
  the mends, and every level laid out again from the mended RTL.
* ``r14.rst``: the partitions' clock trees mended on their routed layouts,
  the extractor signed off, and the top's output skid buffer clocked later.
* ``r15.rst``: the pick after a short last spectrum and the window margin,
  their cases, the review of both mends, the partitions laid out again, the
  extractor signed off, and the slice's gate clone (pictures in ``r15/``).
* ``r17.rst``: every level again from an empty build, the top laid out
  beside the partitions' ECO against their routed views (pictures in
  ``r17/``).
* ``r18.rst``: the power sum's restart and the window of full spectra,
  their cases and review, every level laid out again, the extractor signed
  off (picture in ``r18/``).
* ``r19.rst``: held triggers across 255 requests and the top's reset
  distribution, their case and mend, every level laid out from an empty
  build, both partitions signed off, the top's clock misses and run r20
  (pictures in ``r19/``).
* ``r21.rst``: the ECO's shift round on the setup slack that its hold
  round left, every level laid out with it from an empty build, both
  partitions signed off, the top's misses and their causes, and a trial
  of a mend of the ECO's hold rounds on the top.
* ``r22.rst``: the ECO's hold rounds within the setup allowance and the
  slew stage's clock buffers mended, a trial of the top on run r21's
  partitions, and the partitions laid out again.
* ``bench.rst``: the testbench and mutant runs of ``signoff``.

The picture ``tbc_top_final.png`` is the top of run r7,
``tbc_top_placed.png`` the top of run r2, ``release/tbc_top_final.png``
the top of release 1.0, ``r12/tbc_top_final.png`` the top of run r12,
and ``r21/tbc_top_final.png`` the top of run r21.
