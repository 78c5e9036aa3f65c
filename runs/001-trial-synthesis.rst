001: trial synthesis and the choice of P
========================================

Run on the full RTL at ``PARTITIONS`` = 6, the flow's synthesis at the slow
corner (LVT and SLVT, every register kept, ICG clock gating), on the RTL of
commit 0a75042. Report lines:

.. code-block:: text

   Note: [FLOW-040] 76696 cells, 15172 of them registers, area 42693.5; the clock of 714 ps is met with 3 ps to spare, by an estimate of the layout
   Note: [SEQ-011] module fdc: 107 clock gates for 818 bits

Cells by unit (``cells_by_unit.rpt``):

===================  ======  =========  ========
Unit                 Cells   Registers  Area um2
===================  ======  =========  ========
MAC lane, each       4,000   680        3,370
Bin adder            2,444   539        360
Forward FFT          17,386  3,709      2,819
Inverse FFT          24,957  5,168      3,907
Past-spectra delay   1,682   264        11,221
Split                944     215        409
Merge                1,176   184        430
Input window         914     266        1,521
Output buffer        902     249        1,515
Control              1,305   329        193
Schedule             398     93         53
Top and resets       472     76         49
===================  ======  =========  ========

The areas include the macros of each unit.

Choice of P
-----------

The lanes and their share of the bin adder cost about 4,400 cells each. The
plan's estimate was 44,000 for six lanes, 32,000 for the two FFTs and 8,000
for the rest. We measured 26,600 for six lanes with the adder, 42,300 for the
FFTs and 7,800 for the rest. The inverse FFT is over its share because its
25-bit words and flop delay lines (spans 1 to 32) hold 5,168 registers.

At P = 6 the placed design holds 81,201 cells besides 10,006 tap cells and 24
macros (run 002), 3.3% under the planned 84,000. P = 7 would add about 4,400
cells and two macros, about 85,600 placed cells, 1.9% over. We keep P = 6:

* The clock tree and the hold repair add cells after placement. The tree
  stage of run 003 already brings the count to 84,466, so at P = 7 the
  routed design would end near 89,000.
* The floorplan's two tiers of three lane tiles are built for an even P,
  and the requirements plan the block at P = 6 with 24 macros.

The design is not padded or cut to reach the figure.
