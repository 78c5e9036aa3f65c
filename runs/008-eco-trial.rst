008: ECO stage on the routed block
==================================

``flow/eco.tcl`` on a copy of run 007's routed database and SPEF, in a
scratch folder, so that the block's final files stayed those of run 007. The
routed block had no violation left; the run shows that the stage works and
what it costs.

The stage repairs on the extracted parasitics with fill taken out, locks
every cell that the repair left alone around detailed placement, destroys the
wires of each net whose pins changed or moved, and routes again from the
incremental global routes. Then fill, extraction and timing as in the route
stage.

With the route stage's hold margin of 15 ps the repair padded ends that
already met it and added 8,449 hold buffers (632 um2) for 8 ps of FF hold.
The ECO now aims at 5 ps:

.. code-block:: text

   eco_before: hold_FF_wns_ps 8.2
   [INFO RSZ-0032] Inserted 78 hold buffers.
   eco: 105 cells new, resized or moved, 210 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: hold_FF_wns_ps 10.5

===================  ==========  ===========  ==========
Figure               Run 007     ECO, 15 ps   ECO, 5 ps
===================  ==========  ===========  ==========
Setup WNS SS         +40.8 ps    +40.7 ps     +40.8 ps
Hold WNS FF          +8.2 ps     +16.1 ps     +10.5 ps
Hold buffers added               8,449        88
Nets routed again                17,646       210
Router markers       0           0            0
Design area          45,788 um2  46,420 um2   45,795 um2
Run time                         23 s         19 s
===================  ==========  ===========  ==========

We keep run 007 as the final database. ``make eco`` writes ``final.odb`` and
``final.def`` anew when a routed block needs it.
