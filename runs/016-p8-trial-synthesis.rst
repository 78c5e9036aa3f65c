016: trial synthesis at P = 8
=============================

Synthesis of the release RTL with ``FDC_PARTITIONS`` = 8 (the derivative's
design description), at the slow corner with every register kept, as for
the release. The first trial passed the lane count as a parameter; the
netlist of the committed flow, which passes it as a define (commit fd9b5f9),
has the same counts.

.. code-block:: text

   Note: [FLOW-040] 85344 cells, 16752 of them registers, area 49502.3; the clock of 714 ps is missed by 16 ps, at clk, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_fft_forward/u_line16/line[511]$_DFF_P_/QN to u_fft_forward/u_line16/line[3]$_DFF_P_/D
   Note: [SEQ-011] module fdc: 85 clock gates for 649 bits

The netlist holds 28 macros (16 ``fakeram_256x128``, 4 ``fakeram7_256x256``,
4 ``fakeram_256x64`` and two of each register file) and no 2048x39.

Cells by unit
-------------

===================  ===============  ===============  =========
Part                 P = 6 (run 014)  P = 8 (run 016)  Estimate
===================  ===============  ===============  =========
Lanes                24,536           32,952           58,500
Forward FFT          17,351           17,182
Inverse FFT          24,817           24,369
Both FFTs            42,168           41,551           32,000
Rest, adder in it    10,485           10,841           8,000
Total                77,189           85,344           98,500
===================  ===============  ===============  =========

A lane has 4,119 cells and 680 registers, against the plan's 7,300 a lane.
The FFTs take the lanes' shortfall, as at P = 6. The two added lanes account
for 8,238 cells; the bin adder grows by 121 cells (one more 34-bit sum at
the first level of each tree) and the delay line by 196, the output bits
255:192 that lanes 6 and 7 take.

The size check's bar is 0.75 of the limits' 197,000 cells, 147,750, which is
1.5 times the estimate of 98,500 placed cells; the netlist has 58% of it.

The estimated miss of 16 ps is on an FFT delay line, whose RTL does not
depend on P. Placement (run 017) met that path and missed by 16.4 ps on the
bin adder's scaling instead, and the tree stage's repair closed both.
