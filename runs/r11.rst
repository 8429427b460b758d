r11: data clock gates, judged after the clock tree
==================================================

Run r10 left the data gates out of the RTL because the slice's tree got
worse with them. Two faults stood behind that, and both were in the RTL's
grouping rather than in the tree script:

* The write queue's word, flag and end bits (13 flops a place) stand beside
  the banks' grant logic at x = 245 to 254 um, and the data words (128 flops
  a place) at x = 73 to 138 um. Under one gate the tree builder gave that
  copy a leaf tree with an average sink wire of 96 um, three levels deep,
  and it became the slice's latest branch. The word, flag and end bits now
  stay on the packer's clock, and only the data words take the new gates.
* With the read mux and return registers on their own gates, the read gate
  kept only the bank and lane selects, 16 flops spread over the banks from
  x = 87 to 263 um. Moved to the free clock they cost 0.06 mW a slice at
  idle, mostly in the free branch's leaf tree, so they stay on the read gate.
  A probe placed after each step of the tree script showed that the clone
  of the read gate (``clone_1_u_gate_read``) appears inside
  ``clock_tree_synthesis`` itself. With the read gate's group as in D below
  and the regions cut as before, it no longer appears.

The cuts of the clock regions by register count, which r10 used to avoid an
empty region, made the regions long and thin, and every branch of the
slice got two to four balance stages. With the grouping fixed the usual
cuts of the registers' bounding box leave no region empty, so they stay.

Each trial took both partitions from synthesis to the end of the clock
tree stage, and was judged there with the flow's own figures (SS) and with
``idle_power.sh --breakdown`` on netlists and placement-estimated SPEF of
that stage, beside the top's synthesized netlist. Baseline is release 1.0's
flow, and "gain off" is r10's trial. Power is in mW at the typical corner.

========================= ======== ======== ======== ======== ======== ======== ========
figure                    baseline gain off A        B        C        D        E
========================= ======== ======== ======== ======== ======== ======== ========
region cuts               box      box      count    count    box      box      box
leaf buffers              BUFx8    BUFx8    BUFx4    BUFx8    BUFx8    BUFx8    BUFx4
bank and lane selects     read     read     free     free     free     read     read
slice setup after tree    -2.0 ps  +16.6 ps +9.7 ps  +18.6 ps +15.7 ps +27.6 ps +22.8 ps
extractor setup           +4.4 ps  --       +27.3 ps +24.8 ps +30.6 ps as C     +18.6 ps
slice registers arrive    308-339  --       354-402  357-400  312-355  298-333  298-332
extractor registers       242-271  --       244-287  --       240-268  as C     234-274
all levels, full load     68.04    61.99    54.68    56.53    55.55    55.57    53.76
all levels, idle          4.75     4.73     5.51     5.80     4.97     4.63     4.44
========================= ======== ======== ======== ======== ======== ======== ========

All trials carry the data gates of both partitions. Trial D is the RTL of
6ea9d8c, and its slice gives 10.24 mW at full load (11.66 mW with gain
buffering off alone), its extractor 12.42 mW (13.20 mW). The leaf buffers,
the registers' internal power and the clock pins take the savings.

The idle figure matters as much as the full-load one. Release 1.0 gave 6.58
mW at idle on its final layouts, and that figure is also the limit for
release 1.1, so the design may add nothing that toggles at idle. Trial D
is 0.12 mW below the baseline at this stage.

Against trial A, B shows that the ``BUFx4`` leaf buffers without the
builder's dummy loads save about 1.9 mW at full load and 0.3 mW at idle.
Trial E is D with that change (2360711): 1.8 mW less at full load and 0.19
mW less at idle, for 5 ps of the slice's setup and 12 ps of the
extractor's after the tree. Its worst register clock slew at TT, with
placement parasitics, is 48 ps in the extractor (31 ps in C) and 54 ps in
the slice, at the read gate's clock pin as in D (limit 60). The release
candidate (run r12) took E, and then kept ``BUFx8`` leaves in the
extractor, whose setup at global route E took from +24.4 to -17.0 ps.

Each trial's tables, as ``--breakdown`` printed them, are in ``runs/r11/``
(``g2`` is A, ``g2b`` B, ``g2c`` C, ``g3`` D and ``g4`` E).

The locked testbench passes on D's RTL: ``signoff --only
design,bench,coverage,mutants`` passed on both partitions with release
1.0's mutant scores (slice 26 of 30 and 20 of 20, extractor 28 of 30 and
19 of 20), and ``make check-reset-x`` passed (19 control outputs known in
each of 500 cycles after reset). Not run on these trials: routing, the ECO,
``signoff``'s layout checks, and the top.
