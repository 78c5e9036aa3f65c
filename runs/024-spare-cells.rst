024: spare cells at P = 6 and P = 8
===================================

Spare clusters went into both configurations after global placement
(``flow/spares.tcl``), and each design was routed with ``make route`` at 8
threads in ``build/base`` (P = 6, the release's RTL) and ``build/p8`` (P = 8,
the RTL with the read-to-clear patch). The flow is that of commit 59f9e5b.
The comparison is the same flow without spares on the same netlists.

The tree builder answers small changes of placement with moves of the
trunk's tap, by up to 10 um, and each such move can add a level below it.
Trial placements that differed only in where the spares lay gave tree
estimates from 322 to 373 ps at P = 6. At P = 8 a lattice row fell on the
trunk's line through the middle band, with a node on the tap. With the
spares fixed in place and kept 0, 3.5, 5 and 7 um off the trunk's path, the
routed insertion at P = 8 read 376.9, 361.5, 380.1 and 381.6 ps, so the
setting is 3.5 um. When legalization was free to move spares, it spread one
P = 8 cluster 16 um along a 2 um channel and the nearest NOR2 lay 18.6 um
away, so the spares are placed as fixed.

Without the spares, the P = 8 netlist with the patch read 381.9 ps of
insertion, over the limit, and repair buffered ``scan_mode``, which the scan
checkers did not follow. They now trace the scan-out gates through buffers on
``scan_mode``.

====================================  ============  ============  ==============  ==============
Figure                                P = 6 before  P = 6 spares  P = 8 before    P = 8 spares
====================================  ============  ============  ==============  ==============
Clock tree sinks                      15,201        15,201        16,699          16,699
Tree stage estimate, insertion (ps)   329.4         337.4         392.8           369.1
Insertion at SS, every sink (ps)      324.6         328.3         381.9           361.5
Skew at SS, every sink (ps)           41.9          50.1          47.9            55.4
Setup at SS (ps)                      +51.9         +50.3         +45.3           +66.2
Hold at FF (ps)                       +5.8          +6.7          +3.1            +7.4
SLVT share                            4.0%          4.4%          5.9%            6.4%
Placed cells, fill and taps aside     89,468        91,234        104,744         104,447
Spares                                none          1,391         none            1,735
Router markers                        0             0             0               0
====================================  ============  ============  ==============  ==============

.. code-block:: text

   check-spares: PASS 1391 of 1391 spares, 0 of them used, 284 tie nets, on build/base/flow/final.def
   type     spares  max_um  p95_um  judged   farthest cell at
   BUF         142   12.83   10.28  PASS     (35.9, 124.6)
   INV         219   12.73   10.18  PASS     (35.5, 88.4)
   NAND2       142   12.81   10.28  PASS     (36.3, 88.4)
   NOR2        142   12.85   10.28  PASS     (36.5, 124.6)
   AO22         77   23.54   16.31  -        (128.4, 3.6)
   spare-distance: PASS over 89843 cells, limit 15.0 um for INV, BUF, NAND2, NOR2, on build/base/flow/final.def

At P = 8 the basic types lie at most 12.9 um away (95th percentile 10.0
um) and the full mix at most 23.6 um. ``make test-check-spares`` (one spare
removed and one resized) and ``make test-spare-distance`` (the west
quarter's spares removed) fail as they should at both P, as do both on a
missing DEF. Repeated runs at 3 and at 8 threads gave byte-identical
placement and routed DEFs.

The P = 8 tree stage's skew estimate, 62.0 ps, is over the 60 ps limit; the
routed block reads 55.4 ps. Not run in this record: sign-off, which runs 025
and 027 hold.
