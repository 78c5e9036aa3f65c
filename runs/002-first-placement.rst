002: first placement at full size
=================================

Floorplan, power grid, scan and timing-driven placement of the run 001
netlist (commit 0a75042 RTL), 8 threads.

.. code-block:: text

   floorplan: cells 11414 um2, macros 31865 um2, core 336.528 x 207.630 um, die 342.576 x 214.110 um
   floorplan: north tier channel 12.94 um
   floorplan: middle band 35.6 um
   [INFO DPL-0009] Utilization: 64.7%
   wns_ps 21.8
   tns_ps 0.0
   hold_wns_ps 4.5

The core follows from 62% of the synthesized cell and macro area at 1.6:1.
The macros stand in two tiers against the north and south edges, the read
ports of both tiers facing the middle band, with 12.9 um channels between
the pairs. Scan swapped 15,166 flops and stitched 16 chains (15 on ``clk`` of
about 1,005 flops, one on ``pclk`` of 83).

Timing at SS with the 5% derates, uncertainty and ideal clocks meets with
21.8 ps to spare. The worst paths are the FFTs' flop delay lines and the
inverse FFT's twiddle multipliers, all within 33 ps of each other, so no
single path stands out. An earlier netlist, with the RTL still changing,
gave WNS -11.4 ps on an FFT twiddle path.

The early sign-off run on the placed DEF passed lock, placement and taps,
sdc, constrained and exceptions.

Open after this run: the clock tree and routing, hold at FF, and the port
buffers on ``scan_en`` and ``scan_mode``, which case analysis leaves without
one.
