017: first placement at P = 8
=============================

Floorplan, power grid, scan and timing-driven placement of the run 016
netlist, 8 threads, at commit fd9b5f9.

.. code-block:: text

   floorplan: cells 12719 um2, macros 37483 um2, core 362.016 x 223.560 um, die 368.064 x 230.040 um
   floorplan: north tier edge 2.00 um, gap 4.00 um, channels 6.14 9.23 11.79 11.79 23.09 11.79 11.79 um
   floorplan: middle band 51.56 um
   [INFO DPL-0009] Utilization: 64.7%
   wns_ps -16.4
   tns_ps -94.2
   hold_wns_ps 7.3

The outline follows from 62% of the synthesized cell and macro area at
1.6:1, 368.064 by 230.040 um (84,669 um2). Each tier holds the two west
pairs, lanes 0 and 1 (4 and 5 in the south tier), the spectra banks, then
lanes 2 and 3 (6 and 7), so that every lane stands within two tiles of the
banks and the bin adder below them. The band between the tiers is 51.6 um
high, against 35.6 um at P = 6, because the core grows in height as well.

Channels
--------

Shared equally, the tier's free width would give every channel 10.2 um. The
derivative's floorplan settings (``flow/fdc_p8.tcl``) size each channel by
the signal pins that face it instead, and leave the west edge and the gap
between the fields, which face macro backs alone, at the halos. The banks'
channel, with 1,046 pins on its two sides, gets 23.1 um, a lane's 11.8 um
and the input window's 6.1 um.

``make channel-congestion`` global-routes the tree's database as the route
stage does and counts the vertical tracks (M3, M5, M7) across each channel
at its mouth, the row of gcells where the wires turn into the band, and the
most used row along the channel. The equal shares were run once from the
same netlist with only the channel rule changed, in a scratch copy of the
flow.

=====================  ==========  ============  =========  ============
Channel                Equal, um   Mouth, worst  Pins, um   Mouth, worst
=====================  ==========  ============  =========  ============
Banks 0 and 1 (north)  10.2        77%, 97%      23.1       70%, 72%
Banks 2 and 3 (south)  10.2        86%, 98%      23.1       71%, 81%
Lane 6 (worst lane)    10.2        40%, 81%      11.8       62%, 79%
Input window           10.2        39%, 47%      6.1        62%, 68%
Output buffer          10.2        35%, 53%      6.1        49%, 64%
=====================  ==========  ============  =========  ============

At P = 6 (run 014's tree, the same report) the banks' channel of 12.9 um
read 78% at the mouth and 86% at its worst row. The pins rule keeps every
channel at or below 81%, where equal shares would take the bank channels
to 97 and 98%. The global route of the whole block has no edge over
capacity, its tightest gcell (291.8, 57.0 um) at 100% of what detailed
routing can fill, on the east side of the south tier. The congestion
estimate of the placed nets is ``runs/congestion_p8.png``.

Timing
------

Timing at SS with the 5% derates, uncertainty and ideal clocks misses by
16.4 ps, on the bin adder's scaling register after its last level
(``u_bin_adder.gen_part[0].scaled[1]``), the inverse FFT's first twiddle
rounding and the lanes' final adders. The tree stage's repair closed them
(run 018).

The kernel read (``make kernel-read``) has at least 175.7 ps of slack at SS
after placement, in lane 4: 239.8 ps of macro access, an AO332 and an OR3
for the select levels, and two inverters that repair added for the wire to
the register. The lanes read 175.7 to 292.3 ps, and the plan's budget is
about 160 ps.

The early sign-off run on the placed DEF (``make CONFIG=fdc_p8 early``)
passed lock and placement.
