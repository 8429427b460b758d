r12: release 1.1 candidate, full run
====================================

Run r12 is ``make signoff`` in a fresh clone, with ``build`` a folder of its
own under /var/cache, of the candidate for release 1.1: no gain buffering in
placement, the data clock gates of 6ea9d8c, and the leaf trees of run r11.

Its first start, at 2360711, built both partitions' leaf trees on
``BUFx4`` buffers (trial E of run r11). The slice reached global route with
+44.0 ps of setup and +7.2 ps of hold (SS), but the extractor fell to
-17.0 ps of setup, TNS -276.5 ps, where the same RTL with ``BUFx8`` leaves
had +24.4 ps. Its worst paths all ran from the ``trg_valid`` input into the
trigger queue's port registers::

    Startpoint: trg_valid (input port clocked by clk)
    Endpoint: u_trigger_queue.port_beat[23]$_DFFE_PP_
                          264.1  264.1   clock network delay (propagated)
                          575.0  839.1 ^ input external delay
                           ...  1210.7   data arrival time
                          239.1 1239.1   clock network delay (propagated)
                                 -17.0   slack (VIOLATED)

The input budget counts from the mean clock arrival (264.1 ps), and these
registers arrived 25 ps earlier on their ``BUFx4`` leaf trees. The extractor
gains only 0.6 mW from ``BUFx4`` leaves, against 1.2 mW for the four slices,
so the leaf buffer became a setting of the level (5d5bc49): the slice names
``BUFx4``, and the extractor keeps the builder's choice. The clone was
brought to 5d5bc49 and the make started again. Its stamps redid the slice
from the floorplan (its settings changed) and the extractor from the clock
tree, and both came out as in the trials:

=========== ========== ======== ======== ========= ========
level       stage      WNS (ps) TNS (ps) hold (ps) overflow
=========== ========== ======== ======== ========= ========
tbc_slice   clock tree +22.8    0        +8.7      --
tbc_slice   global     +44.0    0        +7.2      0
tbc_extract clock tree +30.6    0        +6.9      --
tbc_extract global     +24.4    0        +6.6      0
=========== ========== ======== ======== ========= ========

The run went on into detailed routing and the ECO. Its later stages, the
top and ``signoff`` had not run when this record was written.
