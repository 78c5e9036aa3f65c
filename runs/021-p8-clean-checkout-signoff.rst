021: whole sign-off of the derivative from a clean checkout
===========================================================

Commit 2763b51 was cloned beside the locked limits into an empty folder
with an empty build folder, and ``make CONFIG=fdc_p8 THREADS=8 signoff``
built the derivative from the RTL through the hand-off views, ran
``signoff run signoff/fdc_p8.toml`` with 8 jobs, then the own checks, the
hold report by class and the bench figures. It took 33 minutes (1,999 s),
with the release's sign-off of run 020 beside it for most of that time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 33 s
           note: the design has 85267 of the 197000 cells planned
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fdc_p8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist, the routed DEF, the GDS and the hand-off netlist
are byte-identical to those of run 019's build, so every figure of run 019
holds for this build too, and the record check found them within 2%.

Own checks
----------

Two own checks failed on this build, both on faults of the project's files
and not of the design:

* The bump feed check found the committed include different from a fresh
  one, in its first line alone: the include had been written from run 019's
  scratch build and named that folder. It was written again from
  ``build/p8`` (commit d5f8426), with the same points.
* The equivalence check stopped with ``INCONCLUSIVE``: lanes 6 and 7 of the
  netlist had no partner, because the reference was still elaborated without
  the lane count's define. The reference now takes the configuration's
  defines (commit 759ccb8).

Both were run again on the same build at commit d5f8426 and passed, the
equivalence with ``Verdict: EQUIVALENT`` after 20 s.

==============================  =================================================
Check                           Result
==============================  =================================================
Floorplan rules, final DEF      pass
Clock tree, all sinks           insertion 368.3 ps, skew 48.1 ps over 16,699 sinks
SLVT share                      4.8% (5,040 of 104,367 cells)
No 2048x39                      netlist, placed DEF and GDS clean
Bump feed points                pass after the include's first line was mended
Route gate                      no marker, no negative slack (worst hold 8.6 ps)
Scan shift, routed netlist      16 chains, 16,748 flops, order as stitched
Four-state runs                 RTL, synthesized and routed netlists pass
Equivalence, routed to RTL      equivalent, after the reference took the define
Scan chain DEF                  16 chains traced, 83 to 1,111 flops
Hand-off text                   15 files, no sourcing line and no local path
==============================  =================================================

Hold by class
-------------

===========  ===============  =======  ==========  =========
Clocks       Start to end     Worst    Endpoints   Below 10
===========  ===============  =======  ==========  =========
pclk         port to flop     +8.6 ps  41          2
clk          port to flop     +8.9     36          1
clk          flop to flop     +9.2     32,560      1
clk          flop to macro    +9.5     3,792       1
pclk         flop to flop     +15.4    124         0
clk          flop to port     +44.0    21          0
clk          flop to gate     +52.3    169         0
clk          macro to flop    +167.9   168         0
===========  ===============  =======  ==========  =========

Sign-off reads +6.3 ps at FF with its own port drivers. Four classes end
just under the tree stage's 10 ps margin, each on one or two endpoints.

Bench figures
-------------

==================  ==========  ==========  ============  ============
Netlist             Throughput  Latency     Window HW     Output HW
==================  ==========  ==========  ============  ============
RTL (1 run)         1.000       640         121           78
Synthesized (4)     1.000       640         121           78
Routed (4)          1.000       640         121           78
==================  ==========  ==========  ============  ============
