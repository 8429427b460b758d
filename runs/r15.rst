r15: the pick after a short last spectrum, the window margin, and the layouts again
===================================================================================

Two more faults were found at the top level's ports with legal input, on
the RTL of 7f60c18 where every case of run r13 passes (design review, rows
R29 and R30). Both are mended in the RTL, each has a case in the testbench
that fails before its mend, and the partitions are laid out again from the
mended RTL in a new working build (a clone at c78d1ee).

Causes
------

* R29. A block's last spectrum cut to 3 to 5 beats. Its first channels
  came back 3 to 5 cycles after their visit in that spectrum, and the power
  estimator forwarded them the scale that the visit had used, since the pick
  is made only as a visit leaves the estimator, six cycles after its read.
  With CTRL written 0xF1 and block 0 picking index 0, channels 0 to 4 kept
  index 15 for the whole of block 1. The specification had stated this as an
  exception. It is now removed, and the rule holds for every legal input.
* R30. Spectra of 3 and 4 beats at B = 512. Rules 4 and 5 counted from
  D + 2, a margin of one spectrum that covers the delays only when spectra
  last 256 cycles. A read that rule 5 passed with D = 285 reached the scale
  memory in the cycle after slice 2 began block 9 at spectrum 288, and its
  beat was rescaled with block 9's index.

Mends
-----

* dfb533e: the requantizer, the packer, the scale memory writer and the
  depth lookup see each beat three cycles after the power estimator
  (``tbc_slice_beat_delay``). While a beat waits there, it takes the scale
  of a visit of its channel that leaves the estimator, so a visit 5, 4 or 3
  cycles back gives its pick at the first, second or third stage. The word
  that a visit writes back carries the index that its beat was requantized
  with. The slice grows by 303 cells, 232 of them registers (18,634 cells
  and 3,700 registers at synthesis against 18,331 and 3,468 in run r14).
* c78d1ee: rules 4 and 5 count from D + 8. The specification (Window margin)
  derives the margin for spectra of 3 cycles: the writer is at most in
  spectrum D + 3 when the slice reports D, and in D + 5 when a read checked
  against that count reaches the memories six cycles later. Rule 4 needs
  the writer in D + 7 or earlier and rule 5 in D + 8 or earlier. The ring
  window at B = 8,192 falls from 29 to 23 complete spectra, and the scale
  window from 222 to 253 to 216 to 247.

A probe bound into the testbench for one run (not kept) read each slice's
writer position and ``st_done`` at every scale memory read during
``test=window_margin``: the writer was at most 3 spectra past the count of
the same cycle and 5 past the count of six cycles before, as derived.

Cases
-----

========================= ======================================================= ==========
test                      on the RTL of 7f60c18 (with the model of the mends)     mended RTL
========================= ======================================================= ==========
``scale_pick``            ``BENCH FAIL data ff5600a9000b000bff83007c00a900a9,     PASS
                          expected c8003800000b000bffa000a038003800``
``window_margin``         ``BENCH FAIL data 000b000b000b000b000b000b000b000b,     PASS
                          expected 00b500b50800080002d402d402d402d4``
``window_ring``           ``BENCH FAIL data 08003800f4002c001e00e2003800d800,     PASS
                          expected 08003800f80028002800c8003800d800``
========================= ======================================================= ==========

``scale_pick`` runs six captures with spectra 31 and 32 cut to (5, full),
(5, 5), (4, full), (4, 4), (3, full) and (3, 3) beats, and checks by hand
that every sample of channels 0 to 5 in spectra 32 to 40 is requantized and
rescaled with the pick. ``window_margin`` triggers on the oldest spectra
that rule 5 allowed with the old margin, while 1,200 spectra of 3 and 4
beats come. On the RTL of 7f60c18 it fails on the same beat with seeds 1
to 8, and 22 of its 33 triggers read wrong data.

``window_ring`` does the same for rule 4 at B = 8,192. It fails on the RTL
of 7f60c18, but on the fault of R29, not on the ring: with the old margin the
bank read still came one cycle before spectrum s + 32 rewrote the word
(probe run, not kept), because a 3-beat spectrum writes its only word at its
end and both the count and the writer sit after the packer. The test stays
as the case of rule 4 under short spectra.

The tests of rules 4 and 5 (``window``, ``blocks``) now derive their edges
from the model's margin. Every bench run of ``signoff`` passes on the
mended RTL.

Review
------

The two mends were reviewed from the requirements and the revised
specification alone. Rows R31 to R33 of the design review come from it. R31
is a fault of the accumulator's restart, which the mends do not touch: a
block whose first spectrum is cut restarts only the channels that spectrum
reaches. It stays open (README, Closed and open). R32 and R33 were gaps in
the specification's rules, which the extractor and the model already met.
The reviewer's other cases did not hold against the design: a channel that
comes back again after a forwarded pick gets it from the written-back word,
which carries the index its beat used (``scale_pick`` runs the (3, 3) case),
and a beat held before issue is checked again every cycle.

The reviewer also found that three words can enter the packer's bank write
queue within four cycles when spectra of 3 beats start off a word boundary
(row R34). ``write_queue`` runs such spectra at B = 8,160, 8,096 and 8,128
and at random tables, with reads following the count. It passes with seeds
1 to 4, and a probe in the packer (one run, not kept) saw at most two words
held, words entering one a cycle, and reads at least four cycles apart. The
specification's argument now covers cut spectra.

CI
--

``.ci/run`` on a clone of the working tree with the tests of ``scale_pick``,
``window_margin`` and ``window_ring`` (a3a9590 less ``write_queue``) passed
12 of 12 in 1,197 s, with two layout runs on the machine. A clean clone of
d66de60, with every test, passed 12 of 12 in 1,289 s under the same load,
with the same mutant figures.
Mutants: slice 26 of 30 and 18 of 20, extractor 28 and 19, top 26 and 16.
Three of the slice's and top's survivors remove the reset of the beat
delay's flags, or of registers that share it after flattening. Their inputs
are reset, so the flags are clear within three cycles of any reset, and the
specification's shortest reset is eight cycles, so no legal input tells them
apart.

A clean clone of 85b14ad, with the tree and slew stage changes of this
run, passed 12 of 12 in 1,177 s, with both partitions routing on the
machine. The changes touch no stage that CI runs.

Layout
------

The working build is a clone at c78d1ee, so its flow and RTL are those of
the mends; the later commits change only the testbench and documents. Both
partitions were made with ``make gds-top`` from an empty build. The flow's
figures (setup at SS, hold at FF, on placement estimates up to the global
route and on extracted routes from the ECO on):

=========== ===================== =========== ========== ===========
level       stage                 setup (ps)  hold (ps)  note
=========== ===================== =========== ========== ===========
tbc_slice   placement             +16.7       +9.1       56.4% used
tbc_slice   clock tree            +18.7       +8.4
tbc_slice   global route          -36.3       -11.3      TNS -74.2 ps
tbc_slice   ECO, routed input     -13.2       -5.4       1 setup, 2 hold
                                                         endpoints, 56
                                                         pins over slew
tbc_slice   ECO, after SS round   +12.1       --         117 nets
tbc_slice   ECO, FF round input   --          -8.1       42 endpoints
tbc_extract placement             +143.1      +9.4       61.1% used
tbc_extract clock tree            +59.7       +6.2
tbc_extract global route          +39.8       +6.9
tbc_extract ECO, routed input     +31.1       +5.1       67 pins over
                                                         slew
tbc_extract ECO, after SS round   +30.5       +4.5       14 nets
tbc_extract ECO, FF round input   --          -0.8       1 endpoint
=========== ===================== =========== ========== ===========

The slice's worst path at global route ran from the packer's queue word
(``u_packer.queue_word0[0]``) to the enable of bank 1's clock gate, 36.3 ps
short: three placement buffers carried it about 330 ps along a long wire
to the bank. The placed databases of both runs were read for the cause.
The packer's cells now sit about 56 um farther east (their mean x is
188.5 um, against 132.3 um in run r14). The requantizer that feeds them
moved east too, behind the new beat delay (mean x 65.7 um, against 33.0),
while bank 1's clock gate stays at the top edge at x = 67 um. Which pull
moved the packer was not traced. The ECO's setup round sized
and buffered the path to +12.1 ps.
Run r14's slice stood at +17.0 ps at the same stage. Each ECO round was
stopped by the router on a pin without access point (DRT-1231) once or
twice and ran again in a new session, as the flow provides.

The session that followed started the ECO again from its hold round on
the saved databases of the setup round. Each round routed clean at its
first attempt:

=========== ====================== =========== ========== ==============
level       stage                  setup (ps)  hold (ps)  note
=========== ====================== =========== ========== ==============
tbc_slice   ECO, after FF round    --          +4.5       695 nets
tbc_slice   ECO, after shift round --          +4.0       16 nets
tbc_slice   ECO, check at SS       +12.0       +0.3
tbc_slice   final, SS              +30.8       -4.8       1 endpoint
tbc_slice   final, FF              --          +4.0
tbc_extract ECO, after FF round    --          +8.1       195 nets
tbc_extract ECO, after shift round --          +8.4       4 nets
tbc_extract final, SS              +30.7       +13.5
tbc_extract final, FF              --          +6.2
=========== ====================== =========== ========== ==============

Extractor
---------

The first ``signoff --record`` run on the extractor's final layout failed
one check::

    FAIL  clocks       8 of 10 items passed, 1175 s
            fail slew/func/TT: 62.164 ps (at most 60), table_request$_SDFF_PN0_/CLK; 3 of 4916 pins over

``table_request``, ``reset_n`` and ``output_ready`` hung 60 um from the
BUFx8 of their leaf, whose ten other registers stand beside it. At SS they
read 72.0 ps against 47.6 ps at the buffer's output. The slew stage's leaf
rule asked for 25 ps between the two before it looked at a leaf, so it
passed this one over by 0.6 ps. The rule now moves a register over 55 ps
and more than 20 um from its buffer in every leaf, and moves the buffer
itself only where the 25 ps gap stands (7f5fa5f). The slew stage ran again
on both partitions. The three registers each got a buffer halfway along
their wire, and the extractor then gave SIGNOFF PASS under ``--release``,
with 28 checks, against the record of a whole ``--record`` run on the same
layout (runs/signoff.csv):

=================== ============= ============= ====================
figure              run r14       run r15       bar
=================== ============= ============= ====================
setup, SS           +0.04 ps      +30.67 ps     0
hold, FF            +9.99 ps      +6.19 ps      0
clock slew, TT      51.0 ps       41.1 ps       60 ps
port skew           26.8 ps       37.1 ps       50 ps
static drop         --            0.32%         the specification's
power               7.44 mW       7.32 mW       --
DRC                 0             0             36 of 90 windows
=================== ============= ============= ====================

The release run's mutant draw left three survivors, each a stuck-at-1:
the walker's ``busy``, slice 3's ``selected`` in the request issue, and the
trigger queue's ``accepted``. Both mutant bars were met, and no test was
added for them in this session.

Slice
-----

The slice's ``--record`` run was stopped once two checks had failed::

    FAIL  slack        34 of 36 items passed, 928 s
            fail hold/func/SS: -0.004796 ns (at least 0), scan_in[7] to u_packer.staged_data[82]$_DFFE_PP_/SI; 1 of 12507 endpoints miss
    FAIL  clocks       7 of 10 items passed, 1046 s
            fail port_skew/func/SS/clk: 0.13601 ns (at most 0.05), u_read_port.bank_select[0]$_DFF_P_/CLK at 0.1526, mean 0.2886; 2 of 3679 port registers over

The tree builder had cloned the read gate (``clone_1_u_gate_read.u_icg``,
seen in the tree stage's database and not in placement's) for two of its
14 registers, and hung the clone on the gate's own tap net, 175 um away.
Its clock pin read 301 ps of slew at SS, and the balance, which knew only
the gate, gave the clone none of the gate's three short buffers. The slew
stage moved the clone to the leaf beside it, so the two bank selects then
came 136 ps ahead of the mean. Run r14's slice had no clone. The hold miss
at SS followed the slew stage's clock changes: its SS session left 35.2 ps
of hold missing at SS, and the FF session repairs hold at FF only. The
tree stage now hangs each clone on the tap of its own region and pads it as
a branch of its own (e18ab18). On the slice's placed database the two bank
selects then end 12.8 ps ahead of the mean at SS on placement estimates,
and the clone's clock pin reads 26.9 ps.

Every other check of the slice's run that had ended passed, among them
``electrical``, ``corners``, ``power``, ``bench``, ``routing``, ``ir``,
``coverage``, ``macros`` and ``gatesim``, and ``clocks``' slew at TT.
``drc`` and ``mutants`` had not ended.

The change reruns both partitions from the clock tree, and the extractor's
tree stage gave a database that differs from the first in eight cells'
orientation only, so its signed-off layout will be made again too. Two
runs of the same tree stage on the slice also differed in two cells'
orientation, so the stage does not repeat byte for byte. At landing both
partitions were in detailed routing (run r16, at 85b14ad). The slice's
global route is at +17.0 ps of setup (SS), against -36.3 ps with the clone.
The slew stage now ends with a hold session at SS, after the one at FF.
Run on a copy of this run's slice, it found the one endpoint at -4.8 ps
and put one hold buffer on it (21.2 ps at SS on estimates); its detailed
route had not ended at landing, so the stage's result with it is not
known. The top's layout, its ``signoff`` run, flat timing, the own checks
and the hand-off views were not made.
