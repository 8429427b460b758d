r1: first placement of every level
==================================

Run on RTL 3427e80 with the flow of a56a9cd (the flow files were committed in
a56a9cd unchanged). Every level went through ORFS synthesis at the slow corner,
our floorplan, power grid and placement stages, with ideal clocks and no
timing repair. Timing is at SS (0.63 V, 100 C) in func mode with 5% OCV and
30 ps setup uncertainty.

=========== ====== ========= ======== ======== ========= ===========
level       cells  registers WNS (ps) TNS (ps) hold (ps) utilization
=========== ====== ========= ======== ======== ========= ===========
tbc_slice   18,067 3,404     -246.7   -1,044.5 +9.4      53.94%
tbc_extract 24,594 4,688     -255.9   -7,210.0 +9.6      54.99%
tbc_top     10,755 1,839     -61.6    -1,153.1 +21.8     --
=========== ====== ========= ======== ======== ========= ===========

The design has 4 x 18,067 + 24,594 + 10,755 = 107,617 cells with LANES at 4.
A synthesis of the extractor alone with LANES at 2 (same settings, RTL of the
working tree at 19:10, between e25bea0 and the port fixes of r2) gave 23,940
cells, or 106,963 in all. LANES stays at 4, the largest value allowed and the
one that comes nearest 116,000. The lane count moves the total by under 1%,
because the output FIFO, the return registers and the window check do not
depend on it.

Cause
-----

The worst paths of the slice and the extractor are 32-bit counters::

    -246.7  23  u_status.done_pulse$_SDFF_PN0_/QN   u_status.st_done[31]$_SDFFE_PP0P_/D
    -255.9  24  u_missing_counter.value[3]/QN       u_missing_counter.value[31]/D
    -244.0  25  trigger_accepted/QN                 u_trigger_counter.value[31]/D

Synthesis maps a 32-bit increment to a chain of AND5 gates (seven in a row
before the last XNOR), which meets 1 ns with ideal wires (675 ps) and misses
once placed, because the slice's logic is spread over the macros' pin channels
(picture below) rather than kept in the logic band. A second group is ports
that are not registered inside the extractor (``trg_valid`` into the trigger
queue, -68 ps; ``o_ready`` into the FIFO, -39 ps) and, at the top, the core
reset fanning out to every skid buffer (-40 ps) and a scan output passing
through in func mode (-62 ps).

An earlier placement of the same flow, on RTL e25bea0 before 3427e80, had the
extractor at -619 ps through the trigger port into the trigger count and the
top at -296 ps through the capture state into the extractor's trigger valid.
Commit 3427e80 registered both, which moved them to the figures above.

Fix that followed
-----------------

The counters are rebuilt so that no 32-bit carry chain sits in one cycle, the
extractor's trigger, ready and reset ports are registered, the core reset gets
a second distribution stage, cells are kept out of the macro pin channels and
placement repairs timing before legalization (run r2).

Pictures: ``r1/tbc_slice_place.png``, ``r1/tbc_extract_place.png``,
``r1/tbc_top_place.png``. Path lists: ``r1/*_long_paths.txt``.
