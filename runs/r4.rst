r4: first pass of the top through clock tree, routing and GDS
==============================================================

The top was laid out against the partitions' final views of run r3, on the
flow of commit f34d524. Its stages ran by the Makefile's own commands
(``cts.tcl``, ``hold.tcl``, ``route.tcl``, ``final.tcl``, ``timing.tcl``, then
the GDS merge), started by hand: a make of the top walks the partitions'
content stamps, and the edits of ``cts.tcl`` and ``route.tcl`` for the top
had changed those stamps without changing what the scripts do at a
partition, so make would have rebuilt both partitions first. The top's
floorplan, power grid and placement are those of the make run just before
the change of its reset inputs' input delay, which moves only the two reset
paths.

Clock tree
----------

The first tree (both corners, with ``clk_axi`` defined during the build)
balanced the partitions' insertion delay from their views, 547 to 571 ps at
SS for a slice, with chains of about 30 delay buffers ahead of the top's
registers. It then balanced ``clk_axi`` once more below the divider's gate,
so the ``clk_axi`` registers came out at 1,753 ps against 933 ps for the
``clk`` registers:

    0* | ... | -770.877 | -74384.5 | -406767.6 | 1065 | u_core_registers.depth_data[7]

Setup repair cloned the divider's clock gate, and hold repair read -1,068 ps.
The tree is now built for ``clk`` alone, with ``clk_axi`` deleted for the
build and made again by the constraints read after it, and repair at the top
skips gate cloning. The two clocks' mean arrivals then agree within 7 ps at
FF (642 and 635 ps).

A repair with both corners loaded still saw the ``clk`` to ``clk_axi``
paths 371 ps short of hold, where a session with FF alone reads the same
path 13 ps short: with several corners loaded, the divided clock takes the
slow corner's latency up to its divider at the fast corner too. Its 6,536
hold buffers took setup to -1,390 ps. The top now repairs setup with SS
alone, and hold once after the tree in a session with FF alone
(``hold.tcl``), which gave +4.4 ps of hold and +71 ps of setup at FF, and
-27.8 ps of setup at SS before it.

R8
--

The global route of the tree database (``make congestion-top``) has no
overflow. The router's map, summed over the regions between the partitions
(``r4/tbc_top_congestion_regions.txt``):

================================== ========= ======== ================
region                             mean (%)  max (%)  gcells over 90%
================================== ========= ======== ================
channel u_slice0 to u_slice1       38.7      75.0     0
channel u_slice1 to u_slice2       37.7      71.4     0
channel u_slice2 to u_slice3       36.0      62.9     0
gap from the slices to u_extract   60.1      94.4     82
east column north of u_extract     43.7      94.4     21
east column south of u_extract     42.4      91.7     104
================================== ========= ======== ================

The returns of ``u_slice1`` and ``u_slice2`` load the 12 um gap to the
extractor most, as planned, and the channels between slices carry little
beyond the supply straps.

Route and final timing
----------------------

Global routing had no overflow, and detailed routing ended with no violation
after 9 rounds. The flow's own timing of the final top, with the partitions
by their views (``reports/timing_summary.txt``):

=========== ========= ========= ========== ===================================
corner      WNS (ps)  TNS (ps)  hold (ps)  failing endpoints
=========== ========= ========= ========== ===================================
SS          -87.2     -113.8    -101.0     3 setup, 401 hold
FF          0.0       0         -109.1     1 setup, 662 hold
=========== ========= ========= ========== ===================================

Hold was repaired once after the tree against placement estimates, and the
routed clock reaches the top's registers over a wider spread than those
estimates showed: the output skid buffer's registers at 1,160 ps against a
mean of 866 ps at SS.

Flat timing
-----------

``flow/checks/flat_checks.sh`` read the final netlists of all three levels,
each partition instance's SPEF by its path, the top's constraints and the
partitions' memory derates, one corner and mode a session. Every session
fails (``r4/flat_timing_*.txt``):

============ ========== ========== ============ ============= ==================================
mode, corner setup WNS  setup TNS  hold WNS     hold TNS      other
============ ========== ========== ============ ============= ==================================
func, SS     -152.2 ps  -279.3 ps  -164.5 ps    -31,306 ps    none
func, FF     0          0          -116.8 ps    -32,730 ps    none
shift, SS    -38.6 ps   -77.1 ps   -158.5 ps    -33,741 ps    78 clock-gate SE pins unconstrained
shift, FF    +290.3 ps  0          -111.8 ps    -33,751 ps    78 clock-gate SE pins unconstrained
============ ========== ========== ============ ============= ==================================

The worst setup path is the top's ``scan_in[14]`` into ``u_slice0``'s first
scan register, which functional mode times at 1 GHz, and the worst hold
paths end at the top's skid buffers. In shift mode, OpenSTA passes no rising
edge through the kit's clock gate once its SE pin is a constant, so the flat
check moves the scan select's case analysis from the ports to the scan
registers' own SE pins. The gates' SE pins are then left without a
constraint, and the check reports them rather than passing.

The clock measure over all 20,476 ``clk`` sinks of all levels at SS gives an
insertion of 863 to 1,090 ps (mean 933 ps) against 600 ps, and 227 ps of
skew against 100 ps. ``clk_axi`` reaches its 174 registers at 993 to
1,049 ps against 710 ps, with 56 ps of skew (``r4/clock_tree_ss.txt``).

The port slack of every partition instance is in
``r4/flat_ports_func_ss.txt``. The tightest groups are the slices'
configuration inputs (19 ps at ``u_slice3``), the scan inputs of
``u_slice0`` (-152 ps) and the extractor (39 ps), and the hold of the
extractor's output (-61 ps). These figures are the record before the budget
revision (specification, section Port budgets).

Own checks
----------

=================================== ============================================================
check                               result on the final layouts
=================================== ============================================================
scan shift (``tb/scan``)            pass on every level; the top's run shifts all 92 chains
                                    (20,592 flops and one lockup latch), 24,948 bits compared
SLVT share                          slice 2.4%, extractor 3.2%, top 13.8% (at most 32%)
channels                            11.90 to 11.94 um (at most 12 um)
idle standard-cell power            8.29 mW idle against 76.30 mW at full load, 10.9% (at most
                                    15%), typical corner with the final SPEF
four-state reset                    19 control outputs known in each of 500 cycles
flat timing, clock tree             fail, as above
=================================== ============================================================

Sign-off
--------

The top's whole ``signoff`` run (``make build/signoff/tbc_top.verdict``) read
the partitions by their final views and GDS. Lock, design, bench, coverage,
mutants, size, equivalence, RTL match, gate-level bench, power, placement,
grid, macros, parasitics, corners, routing, DRC (6,301 s into the run), LVS,
constraints, exceptions and the SDC checks pass, 22 in all, and the run ends
FAIL. Shift mode misses too: setup -142 ps on the reset input and hold down
to -109 ps at FF. It fails, with the figures listed in
``signoff/pending``, on slack, electrical, clocks and IR drop, and its levels
check stays open because both partitions end OPEN. It also found two
constant AXI response bits, 30 unused trigger bits and the two reset
synchronizers unlisted in the configuration; with those listed, structure
and crossings pass (``signoff run --only structure,crossings``).
