027: the derivative at P = 8 with spares and the changed RTL, from a clean checkout
===================================================================================

Commit 5e49b47 was cloned beside the locked limits, with an empty build
folder, and ``make CONFIG=fdc_p8 THREADS=4 signoff SIGNOFF_OPTIONS=--record``
applied the read-to-clear patch to ``build/changed``, built the derivative
from that RTL with the spares of run 024 through the hand-off views, ran the
whole sign-off with 4 jobs and recorded the changed figures, then ran the own
checks. It took 73 minutes beside the base's sign-off (run 025) and, later,
the ECO'd release's (run 026). Make ended with status 0.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed, 2564 s
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS fdc_p8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   check-clock-tree: PASS SS insertion 361.5 ps (limit 380), skew 55.4 ps (limit 60), mean 319.2 ps over 16699 sinks, 32 on macros
   check-slvt: PASS 6.4 % SLVT, 6719 of 104447 cells (limit 35 %), 10383 fill and tap cells left out
   scan-def: PASS 16 chains, 16748 flops, lengths 83 to 1111, as stitched
   equivalence, routed netlist against the RTL: EQUIVALENT after 32 s
   check-spares: PASS 1735 of 1735 spares, 0 of them used, 352 tie nets, on build/p8/flow/final.def
   spare-distance: PASS over 102712 cells, limit 15.0 um for INV, BUF, NAND2, NOR2

The bench has twelve runs at P = 8: the release's eleven, with
``apb_errors`` and the new ``counters`` run in one run (``registers``), and
the full-scale last-lane case ``last_lane``. The routed DEF equals that of the
8-thread build of run 024 (first 16 digits of SHA-256: synthesized netlist
96bf33fa072df9d9, routed DEF 81244d89917e20f9, GDS c3ffd3deb1a0fdc0).

===============================  ==============  ======================
Figure                           Release 1.1     Release 1.2 (this run)
===============================  ==============  ======================
Setup at SS                      +53.3 ps        +69.4 ps
Hold at FF, sign-off             +6.3 ps         +8.3 ps
Clock insertion, every sink      368.3 ps        361.5 ps
Clock skew, every sink           48.1 ps         55.4 ps
Clock latency and skew, signoff  352.5, 46.4 ps  335.8, 53.6 ps
Static drop, VSS and VDD         2.59%, 2.30%    2.60%, 2.32%
SLVT share                       4.8%            6.4%
Synthesized cells                85,316          85,628
Placed cells                     104,367         104,447
Spares                           none            1,735
Coverage, lines and branches     99.0%, 98.2%    99.0%, 98.2%
Mutants, all and control         93.3%, 90%      93.3%, 90%
Latency, high-water marks        640, 121, 78    640, 121, 78
===============================  ==============  ======================

The worst hold at FF in sign-off is +8.3 ps, from ``apb_pwdata[25]`` under
the port budget; the hold report by class reads +7.4 ps there and +8.9 ps
register to register, three endpoints under 10 ps. Not run: DRC inside the
SRAM macros, which are empty cells.
