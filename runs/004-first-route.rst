004: first route
================

Tree, global route, repair on global routes, detailed route on M1 to M7,
fill and extraction on the RTL of commit 1315d39 (77,189 synthesized cells),
flow uncommitted, 8 threads. Placement gave WNS +24.6 ps with ideal clocks.

Fill
----

The first run routed clean and then stopped at fill:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

Rows that hold SLVT cells take SLVT fillers, so the fill list now names
``FILLER`` and ``FILLERxp5`` in both flavours.

Trunk width
-----------

The same run wrote the whole trunk, 269 um on two nets, at the least width:

.. code-block:: text

   Wires of wide rules on M6 M7 keep the least width and are written as taper ...
   276 um of the wire of nets with a non-default rule are written as TAPER.

M6 and M7 accept only the widths of their width table (0.032, 0.16, 0.288,
0.416, 0.544 um), and double width (0.064 um) is not one of them. The trunk
rule is now 0.16 um wide at 0.072 um spacing, the spacing that the layers ask
of wires over 0.033 um. The second run kept the rule on all but 5 um, at the
pins.

Result
------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Total          7612145       1077102           14.15%             1 /  0 /  1
   [INFO DRT-0199]   Number of violations = 0.
   route: setup_SS_wns_ps 39.2
   route: hold_FF_wns_ps 1.3
   check-clock-tree: PASS SS insertion 323.0 ps (limit 380), skew 45.5 ps (limit 60)

Global routes fill 14% of the tracks. The only crowded place, 102% of what
detailed routing can fill, is the mouth of the channel between the two north
spectra banks, where their 256-bit ports face each other; one gcell edge
there goes one track past the 25% that global routing holds back. The first
run had no such edge. Detailed routing took 10 s and ended with no marker.
Run 006 lowers the reserve to 20%, which leaves no edge over.

The extracted timing of ``func`` then showed a hold miss at FF that the flow
had not seen (run 005).

=====================  ==========  ==========  ==========
Figure                 Tree        Global      Extracted
=====================  ==========  ==========  ==========
Setup WNS SS           +24.6 ps    +36.5 ps    +39.2 ps
Hold WNS SS            +21.0 ps    +23.7 ps    +16.5 ps
Hold WNS FF            +8.5 ps     +10.0 ps    +1.3 ps
Clock insertion SS     336.0 ps    360.8 ps    323.0 ps
Clock skew SS          48.5 ps     56.1 ps     45.5 ps
Design area            45,403 um2  not taken   45,518 um2
=====================  ==========  ==========  ==========

The clock figures of the tree and global route columns are estimates over
the registers alone. Global-route estimates read the tree 35 ps slower than
extraction does.
