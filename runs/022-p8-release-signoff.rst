022: the derivative's sign-off from a clean checkout, for release 1.1
=====================================================================

Commit d5f8426, with the two fixes of run 021, was cloned beside the locked
limits into an empty folder with an empty build folder, and ``make
CONFIG=fdc_p8 THREADS=8 signoff`` built the derivative from the RTL through
the hand-off views, ran ``signoff run signoff/fdc_p8.toml`` with 8 jobs,
then the own checks, the hold report by class and the bench figures. It took
34 minutes (2,043 s), with the release's second sign-off of run 020 beside
it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1575 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fdc_p8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed and make ended with status 0:

.. code-block:: text

   check-floorplan: PASS on build/p8/flow/final.def
   check-clock-tree: PASS SS insertion 368.3 ps (limit 380), skew 48.1 ps (limit 60), mean 335.2 ps over 16699 sinks, 32 on macros
   check-slvt: PASS 4.8 % SLVT, 5040 of 104367 cells (limit 35 %), 10383 fill and tap cells left out
   bump feeds: PASS, signoff/fdc_p8_bumps.toml equals the points of build/p8/flow/final.def
   chains: 16 chains, 16748 flops, lengths 83 to 1111, order as stitched
   16 passed, 0 failed
   four-state: PASS
   equivalence, routed netlist against the RTL: EQUIVALENT after 20 s

The synthesized netlist, routed DEF, GDS, hand-off netlist and LEF are
byte-identical to those of runs 019 and 021 (synthesized netlist
231908935eb61cc2, routed DEF 442d779677c14915, GDS d676289dc02265d1, first
16 digits of SHA-256), so the figures, the hold classes and the bench
figures of those runs hold for this build. Not run: DRC inside the SRAM
macros, which are empty cells, and the deck on every window of the die
(178 of 888 windows).
