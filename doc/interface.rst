Gorizia-TBC interface
=====================

This document gives every port of the three levels and every register, with
the outcome wherever two requests can meet on one address or resource. The
function behind them is in the specification.

Top-level ports
---------------

All stream ports follow AXI4-Stream and all are sampled on ``clk``. The
AXI4-Lite ports are sampled on ``clk_axi``.

===================== === ===== ===== =================================================
port                  dir width side  meaning
===================== === ===== ===== =================================================
clk                   in  1     west  core clock, 1 GHz (100 MHz in shift)
rst_n                 in  1     north core reset, asynchronous, active low
axil_rst_n            in  1     north AXI reset, asynchronous, active low
test_mode             in  1     south 1 in shift mode: every clock gate open
scan_en               in  1     south scan shift enable
scan_in               in  92    south scan chain inputs
scan_out              out 92    south scan chain outputs
chN_tvalid            in  1     west  stream N beat valid (N = 0 to 3)
chN_tready            out 1     west  stream N ready
chN_tdata             in  64    west  four complex samples
chN_tuser             in  1     west  1 on channel 0
trig_tvalid           in  1     south trigger valid
trig_tready           out 1     south trigger ready
trig_tdata            in  64    south [31:0] spectrum count, [33:32] page
out_tvalid            out 1     east  output beat valid
out_tready            in  1     east  output ready
out_tdata             out 128   east  four lanes of 16-bit I and Q
out_tlast             out 1     east  last beat of a trigger
out_tuser             out 1     east  missing record
axi_phase             out 1     north 1 in the clk cycle that ends with a clk_axi edge
s_axil_awvalid        in  1     north
s_axil_awready        out 1     north
s_axil_awaddr         in  16    north byte address
s_axil_wvalid         in  1     north
s_axil_wready         out 1     north
s_axil_wdata          in  32    north
s_axil_wstrb          in  4     north must be all ones
s_axil_bvalid         out 1     north
s_axil_bready         in  1     north
s_axil_bresp          out 2     north OKAY (0) or SLVERR (2)
s_axil_arvalid        in  1     north
s_axil_arready        out 1     north
s_axil_araddr         in  16    north byte address
s_axil_rvalid         out 1     north
s_axil_rready         in  1     north
s_axil_rdata          out 32    north
s_axil_rresp          out 2     north OKAY (0) or SLVERR (2)
===================== === ===== ===== =================================================

Scan chains 0 to 15 belong to ``u_slice0``, 16 to 31 to ``u_slice1``, 32 to 47
to ``u_slice2``, 48 to 63 to ``u_slice3``, 64 to 83 to ``u_extract`` and 84 to
91 to the top's own registers. The extractor has 20 chains because its
registers do not fit in 16 chains of at most 250. Until chains are inserted
``scan_out`` is 0.

Stream rules
~~~~~~~~~~~~

* ``chN_tready`` is 1 whenever the core is out of reset. The slices never
  stall, so a beat is taken in every cycle in which ``tvalid`` is 1.
* ``trig_tready`` is 1 while the block has room for a trigger and the core
  is out of reset. How many triggers the block holds while an earlier one
  waits is free.
* ``out_tvalid`` may rise at any time and holds with its data until
  ``out_tready``. ``out_tready`` may fall in any cycle without a beat being
  lost.
* In reset the ready and valid outputs are 0.

AXI4-Lite
~~~~~~~~~

The slave serves one transaction at a time. A write needs ``awvalid`` and
``wvalid`` together and takes both in one cycle. A write is waiting once
``awvalid`` and ``wvalid`` are both 1. If a read and a write are both waiting
in the same cycle the write is served first, so a read of the same address
returns the new value. Every access is a full 32-bit word. ``wstrb`` other
than ``4'hf``, an address that is not a multiple of 4, an unmapped address, a
write to a read-only register, a depth write while the capture is busy and an
access to a core resource during the core reset all complete with SLVERR and
no effect. A read with SLVERR returns 0.

Core resources (the depth table, the extraction table, ``STATUS``, the
counters and ``CLEAR``) are reached through a request held for whole
``clk_axi`` periods, so such an access takes a few cycles more than one to
``ID`` or ``CTRL``.

Registers
---------

=============== ======== ====== =============================================== =======
address         name     access fields                                          reset
=============== ======== ====== =============================================== =======
0x0000          ID       RO     0x54424331                                      const
0x0004          CTRL     RW     [0] capture, [7:4] initial scale index,         0x80
                                other bits are ignored and read as 0
0x0008          STATUS   RO     [0] running (busy), [1] alignment error,        0
                                [2] done count wrapped, [3] a capture was
                                requested since the core reset
0x000C          CLEAR    W1C    [1] writing 1 clears the alignment error,       --
                                reads as 0
0x0010          LENGTH   RO     [13:0] B, set when step 2 of a start ends; a    0
                                start abandoned before then leaves it
                                unchanged
0x0014          DONE     RO     slice 0's count of completed spectra            0
0x0018          MISSING  RO     missing beats sent since the core reset         0
0x001C          TRIGGERS RO     triggers accepted since the core reset          0
0x0020          EPOCH    RO     [7:0] capture epoch                             0
0x0100 + 4k     DEPTH[k] RW     channel 16k+i at [2i+1:2i], k = 0 to 15         all 3
0x0800 + 8i     TABLE_LO RW     entry i, bits [31:0]                            none
0x0804 + 8i     TABLE_HI RW     entry i, bits [63:32]                           none
=============== ======== ====== =============================================== =======

``CTRL``, ``ID`` and the staging register are in the AXI domain. The rest are
core resources. ``DEPTH`` resets with the core to code 3 (4 bits) on every
channel. The extraction table is an SRAM and holds whatever was last written.

Extraction table writes
~~~~~~~~~~~~~~~~~~~~~~~

An entry is 64 bits wide, so a write of ``TABLE_LO`` goes to a staging
register in the AXI domain and a write of ``TABLE_HI`` writes the staging
register and the new high word into the entry together. The staging register
is shared by all entries: a high write always pairs with the last low write.
A read of either word reads the entry from the table. A table access has
priority over the table walker at the table's single port, so it never waits
for an entry read.

Where requests meet
-------------------

==================================================== ===========================================================
case                                                 outcome
==================================================== ===========================================================
read and write of one bank in one cycle              read first. The write waits in the two-word queue.
read and write of one scale memory in one cycle      read first. The write waits in its one-word queue.
read of a word that the write queue still holds      the bank's old contents, which is only ever a word whose
                                                     bits for completed spectra are already in the bank
table write against the table walk                   the walker reads each entry once. A write that lands
                                                     before that read is used. The order is free for the
                                                     five entries after the last one with a request issued.
depth write while the capture is busy                SLVERR, no effect
depth write while no capture is busy                 takes effect at once in the top and all slices
trigger on a spectrum that is not complete yet       the trigger waits there while the capture runs
read near the window's edge against a completion     missing when the slice's count at cycle 3 of the read is
                                                     two or more above its count at cycle -5, except within
                                                     15 cycles after a capture request (specification, The
                                                     window check)
capture stop during a trigger                        beats of spectra completed before the stop are read.
                                                     The rest go out as missing once every slice has stopped.
                                                     A depth-0 entry is sent without a read or the window
                                                     check, so its beats never wait and are never missing.
capture restart during a trigger                     from the capture request on, every remaining beat of the
                                                     trigger is missing, except those of depth-0 entries
AXI access to a core resource during a core reset    SLVERR, no effect
AXI access in flight when the core reset starts      SLVERR and no effect, or OKAY and its effect
core reset alone                                     stream readys 0, output valid 0, capture state cleared,
                                                     AXI domain unchanged
AXI reset alone                                      AXI readys 0, register file to defaults, capture stops
                                                     at the next stop point, core state kept
both resets together                                 both of the above
==================================================== ===========================================================

Partition ports
---------------

Every partition port is registered inside the partition. ``rst_n`` of a
partition is the synchronized core reset from the top (synchronous, active
low).

tbc_slice
~~~~~~~~~

================ === ===== =======================================================
port             dir width meaning
================ === ===== =======================================================
clk              in  1     core clock
rst_n            in  1     synchronous reset, active low
test_mode        in  1     holds the slice's clock gates open
scan_en          in  1     scan shift enable
scan_in          in  16    scan chain inputs
scan_out         out 16    scan chain outputs
in_valid         in  1     ingest beat valid
in_ready         out 1     1 out of reset
in_data          in  64    ingest beat
in_user          in  1     start of spectrum
cfg_arm          in  1     pulse: clear the count and wrap bit for a new capture
cfg_start        in  1     pulse: start at the next start of spectrum
cfg_stop         in  1     pulse: stop at the end of the current spectrum
cfg_scale        in  4     initial scale index, read at the start
cfg_depth_we     in  1     depth table write
cfg_depth_index  in  4     depth table word (16 channels)
cfg_depth_data   in  32    depth codes, channel 16k+i at [2i+1:2i]
cfg_clear_error  in  1     pulse: clear the alignment error
st_done          out 32    completed spectra since the capture request
st_wrapped       out 1     st_done has wrapped
st_running       out 1     started or armed to start, or not yet drained after stop
st_align_error   out 1     sticky alignment error
rq_valid         in  1     read request
rq_addr          in  11    ring word address
rq_channel       in  8     channel (selects scale memory and lane)
rq_block         in  3     block slot (block mod 8)
rt_valid         out 1     return valid, exactly 4 cycles after rq_valid at the port
rt_data          out 128   ring word
rt_scale         out 16    the channel's four scale indices for that block
================ === ===== =======================================================

tbc_extract
~~~~~~~~~~~

Ports ``rqN_`` and ``rtN_`` exist for N = 0 to 3, as do ``stN_done`` and
``stN_wrapped``.

The output handshake uses the registered ``o_ready``: a beat is transferred
in every cycle in which ``o_valid`` is 1 and ``o_ready`` was 1 in the cycle
before. The receiver must therefore take one more beat after it lowers
``o_ready``. On the trigger side a beat is taken when ``trg_valid`` and
``trg_ready`` are both 1, as usual, and ``trg_ready`` counts the beat held in
the port register as a queue entry.

================== === ===== =====================================================
port               dir width meaning
================== === ===== =====================================================
clk                in  1     core clock
rst_n              in  1     synchronous reset, active low
test_mode          in  1     holds the extractor's clock gates open
scan_en            in  1     scan shift enable
scan_in            in  20    scan chain inputs
scan_out           out 20    scan chain outputs
trg_valid          in  1     trigger valid
trg_ready          out 1     trigger queue has room
trg_data           in  34    [31:0] spectrum count, [33:32] page
trg_epoch          in  8     ``cfg_epoch``, or 0 for a trigger taken at ``trig_``
                             before the last capture request
cfg_epoch          in  8     current capture epoch (0: none)
cfg_running        in  1     the capture is busy
cfg_spectrum_bits  in  14    B
cfg_ring_spectra   in  13    N = floor((2^18 - 128) / B), all ones for B = 0
cfg_table_req      in  1     table access request, held until ack
cfg_table_write    in  1     1 for a write
cfg_table_addr     in  8     entry
cfg_table_wdata    in  64    entry to write
cfg_table_ack      out 1     one-cycle pulse: access done (req must fall before the next)
cfg_table_rdata    out 64    entry read, valid with ack
stN_done           in  32    slice N's count
stN_wrapped        in  1     slice N's wrap bit
rqN_valid          out 1     read request to slice N
rqN_addr           out 11    ring word address
rqN_channel        out 8     channel
rqN_block          out 3     block slot
rtN_valid          in  1     return from slice N
rtN_data           in  128   ring word
rtN_scale          in  16    scale indices
o_valid            out 1     output beat valid
o_ready            in  1     output ready, registered before use
o_data             out 128   output beat
o_last             out 1     last beat of a trigger
o_user             out 1     missing record
st_missing         out 32    missing beats sent since reset
st_triggers        out 32    triggers accepted since reset
================== === ===== =====================================================
