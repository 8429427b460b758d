r2: placement with the RTL fixes, channel blockages and timing repair
=====================================================================

Run on RTL 4c9ce6d with the flow committed in the commit that follows it on
main ("Placement keeps cells out of the macro pin channels ..."), by
``make flow``. Timing is at SS (0.63 V, 100 C) in func mode with 5% OCV,
30 ps setup and 10 ps hold uncertainty, ideal clocks and the kit's wire
estimate. Cell counts are from synthesis; utilization in the table counts
placed cells, taps and macros over the core after repair.

=========== ====== ========= ========== ======== ======== ========= ===========
level       cells  registers SLVT       WNS (ps) TNS (ps) hold (ps) utilization
=========== ====== ========= ========== ======== ======== ========= ===========
tbc_slice   18,291 3,438     12.2%      +47.6    0        +8.3      58.8%
tbc_extract 25,063 4,916     8.5%       +9.2     0        +9.2      72.2%
tbc_top     11,408 1,977     10.0%      +9.1     0        +40.6     --
=========== ====== ========= ========== ======== ======== ========= ===========

Before, in r1: slice -246.7 ps, extractor -255.9 ps, top -61.6 ps.

The design has 4 x 18,291 + 25,063 + 11,408 = 109,635 cells at LANES = 4.
The outlines follow the utilization rule at synthesis: the slice is 294.1 x
101.3 um with its core at 53.88% (target 54%), the extractor 53.5 x 142.3 um
at 54.99% (target 55%), and the top 379.6 x 461.2 um with 12 um channels.
The top is shorter than the plan's 476 um because the slice came out 101 um
tall rather than 105.

What changed
------------

* RTL (4c9ce6d): no 32-bit carry chain in one cycle. The slice's done count
  and the extractor's spectrum increment are precomputed over registered
  stages, and the extractor's status counters carry through a pipelined upper
  part, each exact in every cycle. The extractor registers its trigger, ready
  and reset ports. The core reset has a second distribution stage.
* Floorplan: a soft placement blockage over each memory's pin channel, from
  its keep-out to the north edge. The slice's logic now forms the band along
  the south edge (``r2/tbc_slice_place.png``) instead of spreading into the
  channels (``r1/tbc_slice_place.png``).
* Placement: repair_design, then two rounds of repair_timing for setup, each
  followed by legalization. One round left the extractor at -40.9 ps after
  legalization (it reached +0.95 ps before it).
* Constraints: in func mode the scan outputs have no setup check (they carry
  no function there and are timed in shift mode); their hold check stays.

Worst paths now::

    slice      +47.6  u_packer.staged_word -> u_packer.queue_data0
    extractor   +9.2  u_address.product_low (start address multiply)
    top         +9.1  reset distribution -> u_ingest3

Scan flops are swapped in before global placement and the chains stitched
by location after it: 16 chains of at most 215 flops in the slice, 20 of at
most 246 in the extractor and 8 of at most 247 in the top (from each level's
placement log). No shift through the chains has been simulated yet.

Not checked in this run: shift mode, the fast corner, clock trees (ideal
clocks), hold repair, routing. The extractor's utilization rises from 55% to 72% through
repair buffers and upsizing, which the first routing will have to absorb.

Pictures: ``r2/tbc_slice_place.png``, ``r2/tbc_extract_place.png``,
``r2/tbc_top_place.png``. Path lists: ``r2/*_long_paths.txt``.
