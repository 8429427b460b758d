Design review
=============

Before design work started, the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each row below is a fault shown with such a case.
Rows R1 to R8 came out of that review, rows R9 to R13 were found later by
reading the plan, and row R14 by a testbench run that cut spectra shorter
than any earlier run. Rows R15 to R19 came out of a second review of the
same kind, of the designed clock trees and the new clock pin places, by a
reviewer who was given only the requirements and the revised specification.
Rows R20 to R27 were found by cases run at the top level's ports from the
specification and the interface specification, row R28 in the hand-off
views, and rows R29 and R30 by more such cases under short spectra. Rows
R31 to R34 came out of a review of those two mends of the same kind, by a
reviewer who was given only the requirements and the revised specification.
Row R35 was found by a case run at the ports against the window of R30's
fix, and rows R36 to R42 came out of a review of the mends of R31 and R35,
again given only the requirements and the revised specification. Row R43
was found by reading the design for other tags that are compared after
they can come round, as R42's epoch was, and has no fix. The specification
and the interface specification carry every fix, and the fix column says
where.

The table was made by reading the plan, and the last column names the
testbench or flow run that shows each case. Every testbench run named here
passes on the current RTL (runs/bench.rst). The global route of R8 was
read from the router's congestion map in run r4.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Channels 0 to 254 at 4 bits and channel 255 at 0 give B = 8,160. When
       capture stops after spectrum 9, channels 253 and 254 stay in the
       half-full staging word, which was never written, and a read of them
       returned old bank contents as valid samples.
     - high
     - The packer also writes its staging word at the end of every spectrum
       and when capture stops, through a two-word queue. A spectrum is
       complete only once the word with its last bit is in its bank
       (specification, sections Completion and status, Pipeline and
       latencies).
     - ``test=window``, ``test=review``
   * - R2
     - Capture stops after spectrum 999 while a trigger covers spectra 974 to
       1005. The extractor waited for spectrum 1000 for ever, so
       ``out_tlast`` never came and ``trig_tready`` stayed low. A trigger with
       count 10 and offset -15 read spectrum -5 from a slot not written in
       this capture.
     - high
     - A trigger belongs to one capture. A spectrum before the capture start,
       or not complete once the capture has stopped or restarted, is missing
       and goes out as zero samples with ``out_tuser`` set (specification,
       section The window check).
     - ``test=window``
   * - R3
     - An AXI reset alone at channel 40 of a spectrum put the depth table back
       to its defaults while capture ran on, so channels 40 to 255 were packed
       at default depths and the packer ran past the spectrum's end over
       spectra still reported readable. A quick stop, depth write and start
       did the same.
     - high
     - The depth table and the initial scale live in the core and are fixed
       while a capture is busy. A depth write then ends with SLVERR,
       ``STATUS.running`` shows the busy state, and a start waits until the
       previous capture has stopped (specification, sections Capture control,
       What each reset does, and interface specification, section Where
       requests meet).
     - ``test=resets``, ``test=registers``
   * - R4
     - ``out_tready`` falls for eight cycles while up to ten returns are in
       flight. The slices cannot stall and only eight places could hold them,
       so at least two beats were lost unflagged.
     - medium
     - A 16-beat output FIFO in the extractor, and a request is issued only
       when a place for its return is reserved (specification, sections
       Pipeline and latencies, Sizes and margins).
     - ``test=backpressure``, ``test=workload``
   * - R5
     - With the divider's toggle on the core reset and a reset value of 0,
       ``clk_axi`` stopped during a core reset, and an AXI read hung instead
       of ending with SLVERR. With a reset value of 1 it ran at 1 GHz into
       logic timed for 2 ns. During an AXI reset with 0, no divided edge came,
       so the register file never reset.
     - medium
     - The toggle takes only the AXI reset, synchronized on ``clk``, and the
       divider's gate is held open while that reset is asserted. A core reset
       alone leaves the divider running (specification, section Clocks and
       resets).
     - ``test=resets``
   * - R6
     - At depth 1 a two's complement code is -1 or 0, so inputs of +40 and -40
       came back as 0 and -1/g, a rectified signal with an offset. At depth 2
       positive peaks clipped 6 dB below negative ones.
     - high
     - Mid-rise codes. A code v stands for v + 1/2, the requantizer takes
       floor(x * g) and saturates it, and the extractor outputs
       (2v + 1) / (2g) (specification, section Requantization and
       reconstruction).
     - ``test=scales``
   * - R7
     - One sample with I = Q = 46 gives 4,232, which overflows a 12-bit
       accumulator, and a full-scale block reaches 2^20. Shifting the squares
       down to fit read every channel below about -33 dBFS as zero, so the
       lowest scales were never picked.
     - medium
     - A 12-bit floating-point accumulator with a 4-bit exponent and an 8-bit
       mantissa (specification, sections Power estimate and scale,
       Accumulator files).
     - ``test=scales``
   * - R8
     - In a 2 x 2 array with the extractor at the east end of the channel
       between the rows, that 12 um channel had to carry the buses of all
       four slices and the streams of two. The returns and requests alone are
       672 wires, where M2, M4 and M6 give about 540 usable tracks.
     - high
     - A column of four slices along the west edge with the extractor in the
       east column. Two slices reach it across one 12 um gap and the other two
       through top-level area with every layer free, and no bus runs along a
       channel (specification, section Floorplan).
     - global route of ``tbc_top`` (``make congestion-top``, run r4): no
       overflow; the channels between slices are 36 to 39% used on average
       and at most 75%, the gap to the extractor 60% and at most 94%, and the
       east column 42 to 44% and at most 94%
   * - R9
     - ``axil_rst_n`` is released close to a ``clk`` edge, so the synchronizer
       catches the release on one edge or on the next, and ``clk_axi`` rises
       on even ``clk`` edges after one reset and on odd edges after another.
       A master with its own divider was then one ``clk`` cycle out, and its
       paths had 1 ns where 2 ns were timed.
     - medium
     - The top drives ``axi_phase``, registered on ``clk`` and 1 in every
       ``clk`` cycle that ends with a ``clk_axi`` edge, and the master aligns
       its clock to it (specification, section Clocks and resets, and
       interface specification, section Top-level ports).
     - ``test=resets``
   * - R10
     - With B = 8,192 the ring holds exactly 32 spectra, so spectrum 101 is
       written over spectrum 69. A check against a single count D = 100
       passed spectrum 69 while the slice could already be writing the first
       words of spectrum 101, because its count was a few cycles old. A slice
       up to 64 beats ahead of slice 0 overwrote its words earlier still, and
       block scales were read from a slot already reused.
     - high
     - The extractor takes each slice's own count, and rules 4 and 5 count
       from D + 8, which covers the reporting delay and the round trip even
       when spectra last three cycles (specification, sections The window
       check, Sizes and margins, and row R30).
     - ``test=window``
   * - R11
     - A trigger for spectra 500 to 520 of a capture with B = 8,192 waits in
       the queue while software stops and restarts capture with B = 512. It
       was then served with the new B against the new ring's counts, and data
       of the new capture went out as valid samples of the old trigger.
     - high
     - Captures are numbered by an 8-bit epoch that changes at every capture
       request, and every beat of a trigger from another epoch is missing
       (specification, sections The window check, Capture control).
     - ``test=window``
   * - R12
     - Software sets ``CTRL.capture`` and then writes a depth word while the
       capture control sums the depth table into B or waits for channel 128 of
       stream 0. The slices then pack with a table that B no longer matches,
       and every later ring address is wrong.
     - high
     - The capture is busy from the capture request (``STATUS.running`` is 1),
       and a depth write while it is busy ends with SLVERR and no effect
       (specification, section Capture control, and interface specification,
       sections AXI4-Lite, Where requests meet).
     - ``test=registers``
   * - R13
     - The extractor's clock gate was enabled only by its valid signals. A
       core reset while no trigger was pending gave its registers no edge, so
       the FIFO pointers and the reservation count kept their old values and
       ``out_tvalid`` could rise after reset with stale data.
     - high
     - The core reset is ORed into the enable of every core clock gate, and
       the minimum reset length of 8 ``clk`` cycles counts the edge that
       opens the gate (specification, sections Clocks and resets, Minimum
       reset lengths, Clock gating).
     - ``test=resets``
   * - R14
     - During a capture, ``tuser`` on every second beat of a stream ends a
       spectrum at every second beat. Each cut spectrum is complete, so the
       slice's status unit sees completions two cycles apart, against the
       three that it and the packer's two-word write queue are sized for,
       and the slice's own assertion on its status unit fails.
     - low
     - No RTL change. The specification now requires starts of spectrum at
       least three beats apart, and a closer pair is outside it (section
       Capture control).
     - ``test=registers`` cuts spectra down to three beats; the closer case
       was run once on a scratch copy of the bench and fails as described
   * - R15
     - With the stated stage delays the slice registers end 487 to 574 ps
       after the ``clk`` pin and the extractor's 463 to 541 ps, 111 ps apart
       at SS, because the extractor's tree is 54 to 63 ps shorter and its
       longer branch costs only 15 to 30 ps more. A request launched at
       463 ps and caught at 574 ps also eats the hold margin of the ``rq_``
       ports at FF.
     - high
     - Once the trunk is built, each partition's end (its pin's arrival plus
       its insertion delay from its timing view) is measured, and a branch
       that ends earlier than the latest gets short buffers ahead of its tap
       (specification, section Clock tree, Top).
     - run r7, ``flow/checks/clock_tree.tcl`` on the final top with the r6
       partitions: ``clk`` insertion at most 478.7 ps at SS with 69.6 ps of
       skew over 20,476 sinks (300.3 ps and 42.4 ps at FF), and flat
       timing meets hold on the ``rq_`` ports at FF (run r6 on the r5
       partitions: 131.6 ps of skew, most of it inside the r5 slice); the
       release run (runs/release.rst), ``make check-flat`` at 894349a:
       479.0 ps with 70.2 ps of skew at SS (300.6 ps and 42.7 ps at FF),
       and flat hold met at FF in both modes (+3.9 ps)
   * - R16
     - The top's delay lines were sized by buffer count alone. Over the
       209 um from its tap, the line of the ingest skid registers of
       ``u_slice0`` takes 246 to 263 ps with ``BUFx4`` buffers, so those
       registers end at 616 to 633 ps, over 600 ps and 153 to 170 ps after
       the earliest extractor register.
     - high
     - A line gets a repeater every 60 um (``BUFx16f`` every 80 um since
       run r6, on a path round the partitions), and short buffers only
       for what remains after the group's leaf tree, which is measured after
       the tree builder has made it. Each line starts at the latest trunk
       buffer from which it can still meet the target, and a measured
       correction follows.
     - run r5: the top's own registers arrive 491 to 539 ps at SS at
       placement parasitics, against 434 to 681 ps with lines by count; run
       r6, with ``BUFx16f`` lines on paths round the partitions: 469 to
       511 ps at global routing, port registers within 34.8 ps of the mean
       at sign-off; run r7 on the r6 partitions: port registers within
       26.6 ps of the mean at SS, insertion at most 478.7 ps; the release
       run's top sign-off (894349a): port registers within 29.7 ps of the
       mean at SS
   * - R17
     - The specification said that only trunks, taps and gates toggle at
       idle, but 173 ``clk_axi`` registers and, by the reviewer's count,
       2,560 depth-table registers have no gate.
     - low
     - No change. The depth-table registers of each slice stand behind
       ``u_gate_config`` and the top's behind ``u_depth_gate``, so only the
       ``clk_axi`` registers and the few free registers toggle. The text now
       names the free registers.
     - the idle power check, ``make check-idle-power``
   * - R18
     - The ``ICGx8DC`` that drives both 25 fF clock pins of an accumulator
       file gives 67 ps of slew at TT, and the top's centre buffer, which
       drives five branches, 95 to 117 ps at the tap inputs.
     - low
     - The top's trunk no longer has a centre that drives five branches
       (each node of the strip drives one run along its channel). The
       accumulator files keep one gate for both pins, since the slew limit
       of the sign-off (60 ps at TT) applies to registers, and 67 ps stays
       well inside the Liberty limit of 320 ps.
     - signoff checks clocks and electrical on every level
   * - R19
     - The top's trunk runs on M7 over the slices, where the first grid put
       M7 power straps every 10.8 um, parallel to the trunk and with no
       tracks kept for it.
     - low
     - The new grid keeps M7 to landing pairs every 21.6 um, 5% of its
       tracks (specification, section Power grid). The global router still
       took no M7 over the partitions, with or without the grid, so the
       trunk now keeps to the strips and channels.
     - run r5: global routing of the top with the trunk over the slices and
       with the trunk in the channels
   * - R20
     - Capture 1 stops, the output is stalled and triggers are offered until
       ``trig_tready`` falls. A capture request then finds two triggers in
       the top's trigger skid buffer, which took the new epoch at the
       extractor's port and went out later as capture 2's data with
       ``out_tuser`` clear.
     - high
     - The top counts the triggers that its skid buffer holds across a
       capture request and passes them on with epoch 0, so every beat of
       theirs is missing (specification, section The window check).
     - ``test=request_edges``
   * - R21
     - Every channel at 4 bits and the first spectrum of block 1 cut to 3
       or 8 beats. The scale writer wrote a group of four channels only
       when its fourth channel arrived in the block's first spectrum, so
       the groups that spectrum did not complete kept the scales of eight
       blocks before and read back at a wrong gain for the whole block.
     - high
     - A group is written when a spectrum reaches further into it than any
       earlier spectrum of the block, and a group left short by a cut is
       written when the cut is seen (specification, section Scale
       memories).
     - ``test=short_spectra``
   * - R22
     - A spectrum cut to 3 to 8 beats inside a block, or at a block's end.
       A channel came back before the power estimator had written its
       accumulator word, so its update was lost and the scale field of the
       word, read stale, was written back over the block's pick.
     - high
     - The estimator forwards the word of a visit 3 to 7 cycles back from
       its pipeline (specification, section Accumulator files, and row R29
       for the scale of such a visit).
     - ``test=short_spectra``
   * - R23
     - Sixty spectra of 3 beats at B = 8,096 with a trigger reading them as
       they come. A read held back the write of one spectrum's last word
       until just before that of the next, so two completions came two
       cycles apart and the slice's assertion on its status unit failed.
     - medium
     - The status unit counts completions that wait and steps ``st_done`` at
       most once in three cycles (specification, section Completion and
       status).
     - ``test=cut_capture``
   * - R24
     - Stream 2 runs 64 beats ahead of stream 0 and a spectrum is cut at
       180 beats. The start taken at stream 0's channel 128 found stream 2
       already in the next spectrum, so slice 2 started one spectrum late
       for the whole capture, and a stop across the same cut ended it one
       spectrum late.
     - high
     - The start and stop points are taken only at stream 0's channel 128
       in a cycle where every stream is at channel 64 or more, and the
       slices act on the beats after that point (specification, section
       Capture control).
     - ``test=cut_capture``
   * - R25
     - A ``TABLE_HI`` write with the core reset falling 2 to 6 cycles after
       its handshake answered SLVERR and still wrote the entry.
     - medium
     - A table access has priority over the walker and is granted in its
       first cycle, and the register file answers OKAY exactly when the
       extractor took the write (interface specification, Where requests
       meet).
     - ``test=request_edges``
   * - R26
     - With the output stalled and the trigger skid buffer full,
       ``TRIGGERS`` read 10 after 12 handshakes at ``trig_``, since the
       extractor counts at its own port.
     - low
     - The top adds the triggers that its skid buffer holds.
     - ``test=request_edges``
   * - R27
     - With the output stalled, ``MISSING`` read 3 before any missing beat
       had been sent at ``out_``, since the extractor counts a beat as it
       leaves and the output skid buffer still held it.
     - low
     - The top subtracts the missing beats that its output skid buffer
       holds.
     - ``test=request_edges``
   * - R28
     - The ``shift`` hand-off SDCs read with the kit's own Liberty. Holding
       ``scan_en`` at 1 meets the condition of the clock gate's fall-only
       arc, and OpenSTA then drops the gate's only arc that passes a rising
       edge, so no register behind a gate was timed (3,137 of the slice's
       3,440 clock pins).
     - medium
     - ``make handoff`` delivers the sequential libraries with that
       condition removed and each ``shift`` SDC names them. The check times
       the hand-off side from the hand-off folder alone and fails on a
       register without its clock edge (integration notes, Hand-off views).
     - ``make check-handoff-sdc`` and its bad input
       ``handoff_sdc_kit_liberty.sed``
   * - R29
     - Capture with initial scale 15 and loud inputs, spectrum 31 cut to 5
       beats. Channels 0 to 4 came back 5 cycles after their visit in the
       block's last spectrum, before the pick was written back, and kept
       index 15 for all of block 1 (input I 0, Q 0 read back as I 11, Q 11
       instead of I 1448, Q 1448).
     - high
     - The requantizer, the packer and the scale memory writer see each beat
       three cycles after the power estimator, and the beat takes the pick
       of a visit 3 to 5 cycles back as that visit leaves the estimator
       (specification, sections Power estimate and scale, Accumulator
       files).
     - ``test=scale_pick``
   * - R30
     - B = 512 and 600 spectra of 3 and 4 beats. A read that rule 5 allowed
       with D = 285 reached the scale memory in the cycle after slice 2 began
       block 9 at spectrum 288, and its beat was rescaled with block 9's
       index.
     - high
     - Rules 4 and 5 count from D + 2. A beat that they would refuse from
       D + 8 goes out missing if its slice's count has gained two by cycle 3
       of its read. Otherwise the writers are within D + 2, and D + 8 holds
       in any case (specification, sections The window check, Window
       margin).
     - ``test=window_margin``
   * - R31
     - The first spectrum of a block cut after channel 2 (spectrum 0 of a
       capture among them). Channel 3 first comes in the block's second
       spectrum, and its update adds to the accumulator that the previous
       block left, or after power-up to a word never written, so the next
       block's pick rests on the previous block's power or on unknown
       contents. A channel that no spectrum of block 0 reaches enters block
       1 with the file's old scale field.
     - high
     - The slice keeps the highest channel that the block and the capture
       have received. A beat above the block's starts the channel's sum
       afresh, and a beat above the capture's takes the initial scale
       (specification, section Power estimate and scale).
     - ``test=power_restart``
   * - R32
     - ``D = 2^32 - 3`` and ``s = 2^32 - 300``. Read as plain integers,
       rule 5 gives a negative block difference and reads a beat whose
       scales are eight blocks old.
     - low
     - Rules 4 and 5 state their modulus (specification, section The
       window check). The extractor and the model already computed them
       modulo 2^32.
     - ``test=window`` (the model's self-check of its rules)
   * - R33
     - Every depth at 0, so ``B = 0``, and a table entry of nonzero depth.
       ``N = floor((2^18 - 128) / B)`` is not defined.
     - low
     - The specification gives ``N`` = 8,191 for ``B = 0``, the value that
       the spectrum length unit sets.
     - ``test=depths`` (a capture at ``B = 0``)
   * - R34
     - ``B`` = 8,160 (channel 255 at depth 0) with spectra of three beats:
       three words enter the bank write queue within four cycles, against
       the argument of at most two in any four cycles.
     - medium
     - Words still enter at most one a cycle, so a read holds at most one
       of them and the two-word queue is enough. The specification argues
       it for cut spectra (section Write queues).
     - ``test=write_queue``, with the packer's assertion on the queue
   * - R35
     - ``B`` = 8,192, full spectra, the streams paused with ``DONE`` at 39,
       one entry of channel 251 over spectra 3 to 39. Rules 4 and 5 from
       D + 8 make spectra 10 to 15 missing, and at ``B`` = 512 with
       ``DONE`` at 317 a whole block (64 to 95), against the 29 and 222 to
       253 complete spectra of the window.
     - medium
     - Rules 4 and 5 count from D + 2, and D + 8 applies only to a beat
       near the edge whose slice's count gained two by cycle 3 of its read
       (specification, sections The window check, Window margin).
     - ``test=window_full``
   * - R36
     - Full spectra, initial scale 8, a pick of 4 in spectrum 31. The text
       said that a visit writes back the index with which its beat was
       requantized, which would give block 1 the index 8 again.
     - medium
     - The text says what the slice does: the pick after a visit in the
       block's last spectrum, otherwise the index used (specification,
       section Accumulator files).
     - ``test=blocks``, ``test=scale_pick``
   * - R37
     - Spectra 32b to 32b + 30 cut after channel 39 and the block's last
       spectrum full. Channel 40 sums one spectrum, so its pick is up to
       15 dB above the full-block pick and half of its next block's samples
       saturate at 4 bits.
     - low
     - None in the design: the pick follows the block's power as summed,
       which the requirements ask for. The specification states the effect
       (section Power estimate and scale).
     - ``test=power_restart`` (input A)
   * - R38
     - A trigger on channel 40 of spectrum 32b, which a cut left
       unreceived. Its word and scale slot are rewritten by the next
       spectrum at a time that depends on the cut, so its output was not
       defined.
     - low
     - The samples of a record that a cut spectrum did not receive are
       free, with ``out_tuser`` clear (specification, section Capture
       control).
     - the bench's model leaves such beats unchecked (``test=cut_capture``,
       ``test=scale_pick``)
   * - R39
     - ``B`` = 8,192, full spectra, ``D`` = 100, the count stepping to 101
       in cycle -2 of a read of spectrum 71. A first form of R35's fix read
       a beat near the edge only if the count stood still, so about 4% of
       those beats went out missing with full spectra although the writer
       could not have reached them.
     - medium
     - A beat near the edge is missing only if the count gained two by
       cycle 3, which full spectra never do (specification, section Window
       margin).
     - ``test=workload`` (every beat read), ``test=window_margin``
   * - R40
     - A stop after spectrum 500 and a trigger on spectrum 500 waiting. The
       text did not say that the slices stay busy until their last
       completion is counted and that the extractor takes the end of the
       capture no earlier than its counts, so the last spectrum could have
       gone out missing.
     - medium
     - The text now says both, as the design does (specification, section
       Capture control).
     - ``test=cut_capture``, ``test=short_spectra``
   * - R41
     - The window check took ``D`` in the cycle of the issue, while the
       margin's derivation took it four cycles earlier, and the cycles are
       not visible at the top's ports.
     - low
     - ``D`` is the count at the port in cycle -5 of the beat. The text
       says that at the top's ports a beat at a rule's boundary can go
       either way while the count moves (specification, section The window
       check).
     - the bench's model, which allows either outcome over the counts
       that a beat's life spans
   * - R42
     - A trigger of epoch E waits in the trigger queue while 255 capture
       requests are made and abandoned, and a new capture runs. The epoch
       has come round to E again, so the trigger's beats are read from the
       new capture as valid data.
     - low
     - The extractor sets the epoch of every trigger and beat that it
       holds ahead of the read to 0 in the cycle after each change of the
       epoch at its port, so rule 1 finds it missing however often the
       epoch comes round (specification, section The window check).
     - ``test=epoch_round``
   * - R43
     - A beat held at the head of the window check, with ``out_tready``
       low, or a trigger queued behind it, while its slice completes 2^32
       more spectra. Rules 2 to 5 compare ``s`` and ``D`` modulo 2^32, so
       the beat passes from missing to waiting and then to read, and is
       read from a spectrum 2^32 later. Counts step at most once in three
       cycles, so this needs the output stalled for at least 12.9 s of a
       running capture.
     - low
     - None. The extractor keeps no age of a held beat beyond its
       difference to the count, and the specification's rules give this
       outcome as written. It stands open in the README.
     - none
