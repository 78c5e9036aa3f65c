043: the compact outline at placement, global route and the first routes
=========================================================================

The first layouts of ``fdc_compact``: release 1.4's netlist (byte for byte
the same synthesis) in the fixed 323.136 x 201.960 um die, stacked west
columns, 8 threads, on the uncommitted flow that commit 71d4059 holds. Each
figure of release 1.4 is from its build of commit 089dfa2 (run 042),
rebuilt here to ``runs/fdc_lp.sha256`` with the new flow files, and read
with the same reports.

Floorplan
---------

.. code-block:: text

   floorplan: cells 11469 um2, macros 31865 um2, core 317.088 x 195.480 um, die 323.136 x 201.960 um
   floorplan: north tier west field 86.51 um (edge 2.00, column 16.72, channel 55.43, column 8.36, gap 4.00), east field 230.58 um, channels 12.94 um
   floorplan: middle band 23.48 um
   floorplan: west field 11328 um2 of free rows for 7088 um2 of its units' cells, 62.6% full
   floorplan: east field 11240 um2 of free rows for 4381 um2 of its units' cells, 39.0% full

Utilization and density by field
--------------------------------

``make field-density``: all placed standard cells (scan, hold padding,
repair buffers and spares included, taps and fill left out) and macros over
the core, and each field's cells over its free rows.

==========  ===================  ===================  ===================
Stage       Utilization          West field           East field
==========  ===================  ===================  ===================
Placement   72.6% (1.4: 64.4%)   61.0% (1.4: 47.3%)   55.2% (1.4: 38.8%)
Tree        73.3% (1.4: 64.8%)   63.2% (1.4: 48.3%)   56.9% (1.4: 39.8%)
Routed      73.9% (1.4: 65.3%)   65.5% (1.4: 49.7%)   58.0% (1.4: 40.5%)
==========  ===================  ===================  ===================

The tree and routed rows are those of the signed-off layout (run 046);
placement is the same in every layout of this run and after. Release 1.4's west field is
105.95 um wide (16,215 um2 of free rows), the compact's 86.51 um (11,328).

Paths by class before the tree
------------------------------

``make path-classes``: the worst setup at SS of each class, func mode, scan
flops, clock gates, 5% derates and uncertainty in; on the placed block with
ideal clocks, and on the tree's database routed globally again. A class
whose worst end is above 100 ps is not listed by the report.

========================================  =========  =========  =========  =========
Class, worst setup at SS                  Placed,    Placed,    Global     Global
                                          1.4 (042)  compact    routes,    routes,
                                                                1.4 (042)  compact
========================================  =========  =========  =========  =========
Multipliers (lane to lane register)       -5.1 ps    -1.7 ps    +40.5 ps   +70.2 ps
Bank tag to the lanes' macro addresses    +58.4 ps   -55.4 ps   +52.8 ps   above 100
Forward FFT twiddle                       +44.9 ps   +26.8 ps   +53.7 ps   +59.3 ps
Inverse FFT twiddle                       +36.7 ps   +34.5 ps   +49.9 ps   +47.7 ps
Forward FFT delay lines                   +40.4 ps   +25.9 ps   +39.6 ps   +51.6 ps
Inverse FFT delay lines                   +40.2 ps   +27.6 ps   +55.3 ps   +64.1 ps
Bin adder                                 +55.6 ps   +47.8 ps   +53.7 ps   +71.2 ps
Bin adder to the merge reorder            +35.5 ps   +37.3 ps   +27.0 ps   +24.6 ps
Schedule to the lanes' macro addresses    above 100  above 100  +22.2 ps   +37.4 ps
========================================  =========  =========  =========  =========

The global-route columns are the tree stages of the signed-off layouts
(runs 042 and 046), routed globally again at SS alone, before the route
stage's repair.

The placed block reads the bank tag (``u_spectra_delay.out_tag``) to the
lanes' macro addresses worst: across the narrower band, before any repair,
with ideal clocks; the tree stage's repair mends it. On global routes the
compact block's worst class is the bin adder into the merge reorder,
+24.6 ps. ``make kernel-read`` (the kernel read of every lane,
from the macro to the multiplier's register): worst +158.1 ps at lane 0
(release 1.4: +134.6 ps at lane 3). The FFT classes lose 13 to 18 ps in the
fuller west field and keep 26 ps or more.

Congestion
----------

``make channel-congestion``: global-route use of the vertical tracks at
each channel's mouth and worst row, and of the horizontal tracks of the
band's gcell rows. The west field's two columns leave one 55.43 um channel
in each tier.

====================================  =============  ================
Global route on the placed block      1.4 (042)      Compact
====================================  =============  ================
North bank channel, mouth and worst   77%, 89%       87%, 97%
South bank channel, mouth and worst   78%, 99%       81%, 99%
Lane channels, mouth                  33% to 56%     45% to 63%
West channels, mouth                  36% to 45%     44% (N), 41% (S)
Band west, all rows and worst row     51%, 69%       54%, 73%
Band east, all rows and worst row     58%, 75%       64%, 77%
====================================  =============  ================

On the tree's database of the signed-off layouts (runs 042 and 046) the
bank channels read 79% and 90% (north) and 79% and 99% (south) in release
1.4, and 87% and 97% and 82% and 99% in the compact block; its lane
channels 51% to 63% at the mouth, its west channels 45% and 42%, the band
55% and 64% of all rows west and east.

First route: abutting columns
-----------------------------

With the column's two macros abutting, the block routed through every
stage: setup +51.1 ps at SS, hold +8.9 ps at FF, 367.4 ps of insertion and
41.8 ps of skew at SS, and two router markers, each at a stacked column:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:u_output_buffer._0307_ inst:u_output_buffer.u_ram1.u_macro
       bbox = (21.7180, 45.1920) - (21.7420, 45.2400) on Layer M4
   violation type: Metal Spacing
       srcs: net:u_input_window._0302_ inst:u_input_window.u_ram1.u_macro
       bbox = (21.7180, 156.6240) - (21.7420, 156.6720) on Layer M4

The 256x64 macro's first and last pins lie 48 nm from its ends, so the wire
into the lower macro's last pin meets the upper macro's blockage. The
columns' macros now stand one row (0.27 um) apart (``stack_gap``).

Second route: columns one row apart
-----------------------------------

=====================================  ===============  ===============
Global route and route                 1.4 (042)        Compact
=====================================  ===============  ===============
Setup at SS on global routes           +23.6 ps         +12.0 ps
Hold at FF on global routes            -8.4 ps          +0.2 ps
Setup and hold after their repair      +23.6, +15.0 ps  +30.2, +14.6 ps
Routed setup at SS, hold at FF         +34.4, +7.7 ps   +36.7, +10.3 ps
Router markers                         0                0
=====================================  ===============  ===============

Setup was met on global routes, and the global router's last pass left no gcell edge over its real tracks (19 edges over
the capacity less the 20% that it holds back, all with free tracks, against
release 1.4's 9), so detailed routing went ahead. Its tightest place is the
south bank channel at (182.4, 50.2) um, 111% of what detailed routing can
fill, on 0.6% of the die.

Not run here
------------

The port sessions, the hold-cell moves and sign-off come in runs 044 to 046.
