025: the base at P = 6, signed off
==================================

The base is release 1.0's RTL with the spare cells of run 024, under its
own configuration (``signoff/fdc_base.toml``) and build folder
(``build/base``). ``make CONFIG=fdc_base THREADS=8 signoff
SIGNOFF_OPTIONS=--record`` ran the whole sign-off on the build of run 024
(the flow of commit 59f9e5b) and recorded the new configuration's figures in
``runs/signoff.csv``, then the own checks. It took 30 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 484 s
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS fdc_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was being written, so it was not compared. Every own check passed
but the bump-feed check, which compared the include's header line too; that
names the build folder of the DEF that it came from (``build/flow`` for the
release, ``build/base`` here). The check now leaves comment lines out
(commit 695b96f), and then passed on the same build:

.. code-block:: text

   check-clock-tree: PASS SS insertion 328.3 ps (limit 380), skew 50.1 ps (limit 60), mean 297.1 ps over 15201 sinks, 28 on macros
   check-slvt: PASS 4.4 % SLVT, 3976 of 91234 cells (limit 35 %), 10006 fill and tap cells left out
   bump feeds: PASS, signoff/fdc_bumps.toml equals the points of build/base/flow/final.def
   16 passed, 0 failed
   four-state: PASS
   equivalence, routed netlist against the RTL: EQUIVALENT after 16 s
   check-spares: PASS 1391 of 1391 spares, 0 of them used, 284 tie nets, on build/base/flow/final.def
   spare-distance: PASS over 89843 cells, limit 15.0 um for INV, BUF, NAND2, NOR2

=============================  ===============  ==================
Figure                         Release 1.0      Base (spares)
=============================  ===============  ==================
Setup at SS                    +55.4 ps         +55.8 ps
Hold at FF, sign-off           +7.6 ps          +3.2 ps
Clock insertion, every sink    324.6 ps         328.3 ps
Clock skew, every sink         41.9 ps          50.1 ps
Static drop, VSS and VDD       2.53%, 2.32%     2.53%, 2.32%
SLVT share                     4.0%             4.4%
Placed cells                   89,468           91,234
Synthesized cells              77,165           77,165
Coverage, lines and branches   99.0%, 98.2%     99.0%, 98.2%
Mutants, all and control       93.3%, 90%       93.3%, 90%
=============================  ===============  ==================

The worst hold at FF in sign-off is +3.2 ps from ``in_channel[1]`` under the
port budget of no hold time outside the block; with the constraints' own
port drivers the hold report reads +5.9 ps, and register to register +11.3
ps. The checksums of the synthesized netlist, routed DEF and GDS are in
``runs/fdc_base.sha256`` (first 16 digits 657c3bd6e2cb6d13, 9f97b4c075d1c118
and 661100f9853a173c). Not run: DRC inside the SRAM macros, which are empty
cells.
