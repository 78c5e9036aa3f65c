007: track reserve and hold margin
==================================

Same RTL as runs 004 to 006 (commit 1315d39), flow uncommitted, with two
settings changed from run 005. This run's final DEF, GDS and views are those
in ``build/``.

Track reserve
-------------

Run 005's global route left one gcell edge one track over the 25% of each
layer that the platform's script holds back, at the mouth of the channel
between the north spectra banks. We tried the reserve on the tree's database
alone, at global route, before a full run:

.. code-block:: text

   reserve 0.25:  Total  7612357  1076558  14.14%  1 / 0 / 1
   reserve 0.20:  Total  8047277  1076085  13.37%  0 / 0 / 0
   reserve 0.15:  Total  8530384  1075573  12.61%  0 / 0 / 0

Detailed routing had met that edge without a marker, so the reserve was not
short; 20% leaves no edge over, and detailed routing again ended with none.

Hold margin
-----------

Extraction took 7.5 ps of FF hold from the global-route estimate in run 005,
which left 3.1 ps at sign-off (run 006). The margin of the repair on global
routes went from 10 to 15 ps. It added 3,226 more hold buffers, 240 um2.

=====================  ==========  ==========
Figure                 Run 005     Run 007
=====================  ==========  ==========
Overflow, gcell edges  1           0
Router markers         0           0
Setup WNS SS           +38.7 ps    +40.8 ps
Hold WNS SS            +16.6 ps    +26.2 ps
Hold WNS FF            +2.5 ps     +8.2 ps
Hold buffers, route    1,615       4,841
Clock insertion SS     325.1 ps    324.9 ps
Clock skew SS          47.2 ps     47.5 ps
Design area            45,548 um2  45,788 um2
=====================  ==========  ==========

Both modes give the same hold slack, since hold is repaired in each mode's
view (run 005). The clock tree check passes on the final DEF and SPEF:

.. code-block:: text

   check-clock-tree: PASS SS insertion 324.9 ps (limit 380), skew 47.5 ps (limit 60)
   check-clock-tree: INFO FF insertion 205.7 ps (limit 380), skew 33.9 ps (limit 60)
   check-slvt: PASS 3.1 % SLVT, 2732 of 89051 cells (limit 35 %)
