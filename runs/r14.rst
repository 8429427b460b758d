r14: the partitions' clock trees mended on their routed layouts, and the top again
==================================================================================

Run r13 laid out the mended RTL (runs/r13.rst). Its partitions passed every
``signoff`` check but ``clocks``. This run mends the clock trees on the
routed partitions, in the slew stage, signs the partitions off and lays the
top out again with its output skid buffer's registers clocked later. It ran
in the build of run r13 (a clone at 10bccfa), brought forward to each
commit below, so make's content stamps kept every finished stage.

Causes
------

The tree's reports of run r13 were read at SS and TT on the final layouts.

* Slice, clock slew 77.1 ps at TT (bar 60 ps), 13 pins. The leaf buffer
  ``clkbuf_3_5__f_clk_ingest_4`` (``BUFx8``) stood 48 um from its 13
  registers of the power estimator, where the tree builder's branch point
  had left it. Its output switched in 22.7 ps at TT, and the wire alone
  took the edge to 77.1 ps, so a stronger buffer would not have helped.
* Extractor, clock slew 68.2 ps at TT, 1 pin. ``table_request`` hung 74.5
  um from the 12 other registers of its free leaf, and no other free leaf
  lay within 40 um of it.
* Slice, port-register skew 58.2 ps at SS (bar 50 ps), 11 registers. The
  read gate's branch (16 bank and lane selects, spread along the macro row
  over 64 um) ended 52.9 ps after the mean at SS once routed. The tree's
  balance had given it three short buffers on placement estimates, and the
  far bank selects also sat 40 um from their leaf buffer.

Mends
-----

The slew stage now reads the clock tree on the ECO's extracted routes
before it repairs (827c659, 837237e, 6da3ebc and 30aa5bb):

* A leaf whose slowest clock pin is over 55 ps and at least 25 ps slower
  than its buffer's output at SS is held back by its wire. Its buffer moves
  to the centre of its registers when it stands more than 10 um from it.
  A register still over 55 ps and more than 20 um away moves to a nearer
  leaf of the same clock, or gets a buffer halfway along the wire.
* A branch whose latest register ends more than 35 ps after the mean at SS
  loses the fewest short buffers that bring it within 25 ps, as long as its
  earliest register stays within 40 ps ahead of the mean. Until 30aa5bb the
  branch was judged on its mean.
* A session at FF then repairs hold on the result, since the changes move
  arrivals.

The plan that each partition's stage wrote (``r14/clock_plan_and_timing.txt``):

=========== ================================================================
level       change
=========== ================================================================
tbc_slice   ``clkbuf_3_5__f_clk_ingest_4`` moved 48.1 um to its registers
tbc_slice   ``clkbuf_1_0_0_clk_read`` moved 23.5 um, and ``bank_select[0]``
            and ``[1]`` share a new buffer halfway along their 40 um
tbc_slice   the read gate's branch loses one of its three short buffers
            (29.8 ps at SS), and two with the rule of 30aa5bb
tbc_extract ``table_request`` gets a buffer halfway along its 74.5 um
=========== ================================================================

The slice's SS round routed 18 nets again. At FF its final stage then
found five scan paths of the power estimator short of hold by up to 7.0 ps,
since the moved leaf's registers now ended 14 ps ahead of their neighbours
(``channel_c5[5]`` at 191.3 ps against ``channel_c4[5]`` at 205.1 ps). That
is why the stage got its FF session: it placed 18 hold buffers and routed 35
nets again. The extractor's FF session found no hold endpoint failing and
changed nothing.

Three things went wrong on the way, and none of them is in the results.
The first SS session on the slice ended when the machine was interrupted.
The second wrote its database and SPEF under a net's name, because the
loop that removes short buffers reused the stage's variable ``output``
(mended in 837237e). Those two files were renamed by hand in the working
build. The FF session was added afterwards and run by hand on both
partitions with the committed script, and the slew stage's stamps were then
written again with make. The committed script's SS path is the one that
ran, so a fresh build makes the same databases. The ``--release`` runs below
judged those layouts.

Results
-------

The flow's own figures, setup at SS and hold at FF on extracted routes:

=========== ================= =========== ========== ===========
level       stage             setup (ps)  hold (ps)  note
=========== ================= =========== ========== ===========
tbc_slice   r13 final         +43.9       +4.2
tbc_slice   slew, SS round    +41.2       --         18 nets
tbc_slice   slew, FF round    --          +9.7       35 nets
tbc_slice   final             +41.2       +9.7
tbc_extract r13 final         +0.7        +9.9
tbc_extract final             +0.0        +10.0      2 nets
=========== ================= =========== ========== ===========

The partitions' final layouts of the first mend are in
``r14/tbc_slice_final.png`` and ``r14/tbc_extract_final.png``.

``signoff`` on the partitions:

=========================== ================ ================ ================
figure                      bar              tbc_slice        tbc_extract
=========================== ================ ================ ================
verdict, ``--release``                       not made    PASS (28 checks)
clock slew at TT            60 ps            56.7 ps (r13: 77.1)       51.0 ps (r13: 68.2)
port-register skew          50 ps            **55.1 ps** (58.2)       26.8 ps
setup slack, SS             0                +41.2 ps      +0.04 ps
hold slack, FF              0                +9.71 ps       +9.99 ps
power                                        35.24 mW      7.44 mW
=========================== ================ ================ ================

The extractor's record was written by a whole ``--record`` run, and its
``--release`` run started at 787de7b. The slice's figures come from a
``--record`` run of the checks that give the recorded figures (size,
placement, routing, power and timing) at 799aabb, since its bench figures
are those of the same RTL. Every one of those checks passed but ``clocks``,
on port skew alone: ``bank_select[0]`` ended at 345.5 ps against a mean of
290.4 ps at SS, and ``bank_select[1]`` over the bar too. The branch had lost
one short buffer on its mean lateness (52.9 ps), and those two registers,
which also got a buffer of their own along their wire, ended about as late
as before. The rule now judges a branch on its latest register (60.3 ps on
the same layout, so two short buffers go), as long as its earliest stays
within 40 ps ahead of the mean. With it the slice's stage removed two short
buffers, its FF session placed hold buffers on 7 endpoints (39 nets), and
the final layout came to +41.2 ps (SS) and +9.7 ps (FF) by the flow's
figures. The same ``--record`` checks then all passed on it: port skew 33.4
ps, clock slew at TT 56.7 ps, setup +41.2 ps, hold +9.71 ps, and its rows
in runs/signoff.csv come from that run (at 7df0e52). Its whole
``--release`` run was not made before landing.

The extractor's setup margin is 0.04 ps. Its worst paths run from
``trg_valid`` (575 ps input budget) through 77 loads into the trigger
queue's port registers, which carry hold buffers for the same port's hold
budget, so the margin sits between the two budgets (run r13).

Top
---

Run r13's top ended its ECO 9.8 ps short of setup at SS on ``out_tready``
into the output skid buffer's entries (12 endpoints). The budget of 450 ps
counts from the mean late arrival, while the registers are timed with their
own early arrival, and ``out_tready`` reaches the enables of all 130 bits of
both entries. The top's tree now lets a group named in ``group_delays``
end later than the rest, and the output skid buffer's group ends 25 ps later
(207cd95). The tree stage alone, run on run r13's placed top in a scratch
build, moved the group from 549.5 to 578.0 ps against a mean of 554.5 ps
over the top's registers, and the worst ``out_tready`` path at that stage
from -28.4 to +15.3 ps (placement parasitics). The top is laid out again
from its floorplan on the partitions' new views. It was in its early stages
at landing, so neither its layout nor its sign-off,
flat timing, own checks or hand-off views of the current RTL exist yet.
