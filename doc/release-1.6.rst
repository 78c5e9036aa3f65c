Release 1.6
===========

Release 1.6 of ``fdc`` fixes two faults of the RTL in every released design
and keeps each design's outline, pins, targets and configuration:

* A swap request that the schedule takes in the lock cycle now puts every
  block of the lock on the new set. Before, block -1 of pairs 1 to 7 ran on
  the old set, and the loader met the datapath on the old set's macro, so
  shadow writes and reads in the first 1,500 cycles of the lock were lost or
  read back the datapath's word.
* The output buffer reports a pair's count before each drain read as well as
  after each write, so ``OUTPUT_HIGH_WATER`` sees every count. Before, a
  clear in the first half of a slot read 49 to 53 some 90 cycles later,
  where every cycle holds at least 70.

The fix is ``eco/swap_high_water.patch`` on the changed sources, with its
tests in the top bench. Release 1.2 at P = 6 has been taped out on the base,
so it takes the fix as a metal-only change of that base together with the
read-to-clear counters (plan, section Lock-cycle swap and output high-water
at P = 6). The other four designs are laid out again through their normal
flows. The base itself, release 1.2's RTL, stays as it is.

=================================  ============================  =================================
Design                             Configuration                 Layout
=================================  ============================  =================================
Release 1.2, P = 6                 ``signoff/fdc.toml``          base + metal change (run 048)
Release 1.2, P = 8                 ``signoff/fdc_p8.toml``       normal flow (run 049)
Release 1.3, 1.6 GHz grade         ``signoff/fdc_1600.toml``     normal flow (run 049)
Release 1.4, gated                 ``signoff/fdc_lp.toml``       normal flow (run 049)
Release 1.5, compact               ``signoff/fdc_compact.toml``  normal flow (run 049)
=================================  ============================  =================================

Sign-off
--------

Each design: ``make CONFIG=NAME SIGNOFF_OPTIONS=--record signoff`` on the
working build, with the project's own checks, then ``signoff run --release``
on the same build (run 049).

===============  ====================================  ========================  ===
Configuration    Verdict                               Release run               Run
===============  ====================================  ========================  ===
``fdc``          SIGNOFF PASS, 29 passed, frozen too   SIGNOFF PASS, 30 passed   049
``fdc_p8``       SIGNOFF PASS, 28 passed               SIGNOFF PASS, 29 passed   049
``fdc_1600``     SIGNOFF PASS, 28 passed               SIGNOFF PASS, 29 passed   049
``fdc_lp``       SIGNOFF PASS, 28 passed               SIGNOFF PASS, 29 passed   049
``fdc_compact``  SIGNOFF PASS, 28 passed               SIGNOFF PASS, 29 passed   049
===============  ====================================  ========================  ===

Every own check passed on each design. The project's equivalence of the
metal change proves the new RTL against its synthesized netlist and that
netlist against the routed one register by register, since the one proof
against the RTL gave no answer (run 049).

Figures
-------

===============  ========  ========  ========  =============  ==============
Configuration    Setup SS  Hold FF   Power     Drop VDD, VSS  Latency, skew
===============  ========  ========  ========  =============  ==============
``fdc``          +55.6 ps  +3.2 ps   262.6 mW  2.38%, 2.61%   311.8, 46.2 ps
``fdc_p8``       +29.7 ps  +8.0 ps   298.2 mW  2.62%, 2.96%   340.4, 51.9 ps
``fdc_1600``     +12.8 ps  +7.2 ps   305.1 mW  2.61%, 2.45%   306.0, 39.8 ps
``fdc_lp``       +53.4 ps  +12.8 ps  223.3 mW  2.28%, 2.50%   311.1, 47.1 ps
``fdc_compact``  +45.0 ps  +11.7 ps  226.1 mW  1.60%, 2.09%   331.8, 46.3 ps
===============  ========  ========  ========  =============  ==============

Every design keeps 640 cycles of latency, one sample a cycle and the marks'
peaks of 121 and 78. Coverage is 99.0% of lines and 98.2% of branches, and
sign-off's mutants are caught at 93.3% (90% for the gated designs), 90% of
the control mutants.

Setup and hold are sign-off's at SS and FF in both modes, power in the
streaming window and drop per rail in operation. The macros have a typical
view only, so their timing, power and drop are estimates.

What changed
------------

* ``slot_set`` loads the value that ``active_set`` takes in the same edge.
  Pair 0's tag reads ``active_set`` itself, which while locked changes only
  at frame cycle 1023.
* ``report_valid`` is set on a drain read as well as a write, and
  ``report_pair`` takes the drained pair. A report in an odd frame cycle is
  a drain read's and shows the plain count, since writes come only in odd
  frame cycles and drain reads only in even ones. The overflow flag keeps
  to writes.
* The metal change at P = 6 takes 30 more spares (3 AO22, 7 AOI21, 12 NOR2
  and 8 INV) and moves two pins to ``active_set``'s D net. Four nets that it
  routes again ran on M5 to M7 in the base, so M1 to M7 and V1 to V6
  change. The frozen section holds the base layers, the placement, the pins
  and M8 and up (0 changes, run 049).
* At P = 8 the tree stage's setup repair took out ``presetn``'s input
  buffer, which sign-off's electrical group refused. The configuration now
  holds its port buffers through that repair.
* The top bench of the changed sources has a lock sequence at ``pclk`` = 16
  ``clk`` and clears of ``OUTPUT_HIGH_WATER`` at every slot of a frame, and
  CI runs it on the changed sources and on the sources without the patch,
  where those checks, and only those, must fail.
