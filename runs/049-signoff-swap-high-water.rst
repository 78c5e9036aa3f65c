049: the five designs signed off with the lock-cycle swap and high-water fix
============================================================================

The working build, commits 33b8189 to b1f9005: ``make CONFIG=NAME final
views`` at 4 threads for the four designs laid out again (P = 8 again from
the tree stage after its port buffers were held), the metal change of run
048 for ``fdc``, ``make checksums``, then ``make CONFIG=NAME
SIGNOFF_OPTIONS=--record signoff`` for each, and after CI (run 050)
``signoff run signoff/NAME.toml --release`` on the same builds, two or three
at a time.

Verdicts
--------

===============  =====================================  ===========================
Configuration    Sign-off                               Own checks
===============  =====================================  ===========================
``fdc``          SIGNOFF PASS, 29 passed (frozen too)   equivalence first gave no
                                                        answer, see below; the rest
                                                        passed
``fdc_p8``       SIGNOFF PASS, 28 passed                every one passed
``fdc_1600``     SIGNOFF PASS, 28 passed                every one passed
``fdc_lp``       SIGNOFF PASS, 28 passed                every one passed
``fdc_compact``  SIGNOFF PASS, 28 passed                every one passed
===============  =====================================  ===========================

The release runs, which add the record check: ``fdc`` SIGNOFF PASS, 30
passed; ``fdc_p8`` SIGNOFF PASS, 29 passed; ``fdc_1600``, ``fdc_lp`` and ``fdc_compact``
SIGNOFF PASS, 29 passed each.

From the release runs of ``fdc`` and ``fdc_p8``:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 314 s
   PASS  slack        39 of 39 items passed, 369 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1557 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fdc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 3899 s
   SIGNOFF PASS fdc_p8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four and then three runs side by side ran out of memory: ``fdc`` and then
``fdc_p8`` were killed in sign-off (one process of 8.5 and one of 14.5 GB)
and run again beside at most two others. The first ``fdc_p8`` run failed the electrical
group:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1069 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

The tree stage's setup repair had taken out ``presetn``'s input buffer,
which placement had put in. ``flow/fdc_p8.tcl`` now sets
``keep_port_buffers``, which marks the 92 buffers on the inputs dont_touch
before that repair; relaid from the tree stage, ``presetn`` keeps its buffer
and the group passes.

The project's equivalence of ``fdc``'s routed netlist to the new RTL ended
with no answer at 600 s, since no relation between the registers was found
(the tool's message is in ``tools/README.rst``), again at 1,800 s and with
the reset named, while
sign-off's own equivalence group passed, and the same check of release
1.2's earlier metal change proved in 26 s on this machine. The search pairs
registers through hints from the new RTL's synthesis, whose structure the
base does not share. The check now proves the new RTL against its
synthesized netlist (22 s) and that netlist against the routed one register
by register, with the 1,349 idle spare cells left out (5 s); a gate of the
output buffer turned from AND to OR fails the second proof on the register
that it feeds.

Figures
-------

Sign-off's figures, setup at SS and hold at FF in both modes:

===============  ========  ========  ========  =============  ==============  ============  =======
Design           Setup     Hold      Power     Drop VDD, VSS  Latency, skew   Synthesized   Placed
===============  ========  ========  ========  =============  ==============  ============  =======
``fdc``          +55.6 ps  +3.2 ps   262.6 mW  2.38%, 2.61%   311.8, 46.2 ps  77,277 (new)  91,234
``fdc_p8``       +29.7 ps  +8.0 ps   298.2 mW  2.62%, 2.96%   340.4, 51.9 ps  85,799        101,835
``fdc_1600``     +12.8 ps  +7.2 ps   305.1 mW  2.61%, 2.45%   306.0, 39.8 ps  78,131        98,184
``fdc_lp``       +53.4 ps  +12.8 ps  223.3 mW  2.28%, 2.50%   311.1, 47.1 ps  77,315        91,025
``fdc_compact``  +45.0 ps  +11.7 ps  226.1 mW  1.60%, 2.09%   331.8, 46.3 ps  77,315        92,100
===============  ========  ========  ========  =============  ==============  ============  =======

Before the fix (runs 038, 042, 046): ``fdc`` +55.8 / +3.8 ps and 262.5 mW,
``fdc_p8`` +69.4 / +8.3 ps and 300.9 mW, ``fdc_1600`` +33.1 / +4.5 ps and
303.6 mW, ``fdc_lp`` +45.4 / +11.4 ps and 222.4 mW, ``fdc_compact``
+48.1 / +12.4 ps and 227.2 mW. ``fdc``'s synthesized count is that of the new RTL's
netlist, which the equivalence proof passes through; its layout is the
base's with 42 spares in use.

The project's own measures:

===============  ==================  =====  ==========  ==============
Design           Insertion, skew SS  SLVT   Spares      Window, output
===============  ==================  =====  ==========  ==============
``fdc``          328.3, 50.1 ps      4.4%   1,391 (42)  121, 78
``fdc_p8``       360.0, 55.7 ps      5.4%   1,709       121, 78
``fdc_1600``     321.9, 42.9 ps      11.6%  1,430       121, 78
``fdc_lp``       326.4, 46.1 ps      7.5%   1,437       121, 78
``fdc_compact``  345.4, 52.1 ps      8.3%   1,211       121, 78
===============  ==================  =====  ==========  ==============

``fdc``'s frozen section: 0 changes to the base layers, the placement, the
pins, their order, the outline and V7 to V9, M8, M9 and the pad layer; 109
nets routed again, no cell added, removed, resized or moved. The compact
block's gating checks pass at every stage, corner and mode (``make
gate-checks``: worst setup at SS +104.4, +66.1 and +102.9 ps after
placement, the tree and the route, worst hold at FF +91.4, +103.5 and
+97.1 ps), and its field density reads 72.6, 73.2 and 73.9% (west 61.3 to
65.7%, east 54.9 to 58.0%).

Probe
-----

A probe copy of the top bench compared each of the 16 high-water reads of
the lock sequence at P = 6 with the largest level of the cycles that the
mark covers, taken from the units' counts: every read of both marks equals
it, and no report exceeds its level. A level reaches the mark three cycles
after it occurs, so a mark can show a level from one cycle before its
clearing write (the 77 of the clear at frame cycle 416, where the level was
76 from the clear on). The probe is not part of the bench.

Not run: standby power, and the port table and hold padding reports of the
compact block.
