012: register-file grid, bump map and scan-out buffers
======================================================

The fixes of run 011, built in a folder of their own from the committed
scripts of commit 2faf78c (RTL of 1315d39), and judged by
``signoff run --only power,ir,electrical -D build=build/next``:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 2.3151 % (at most 3), 16.2 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
         drop/VSS 2.5251 % (at most 3), 17.7 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)

The register files still hold the worst point, but their own M5 straps at
1.08 um take it from 26.9 and 36.8 mV to 16.2 and 17.7 mV. With both rails'
bump rows 25 um from the edges, VSS is no longer worse than VDD. Every
output port now has a buffer.

The route stage gave setup +51.9 ps at SS and hold +5.8 ps at FF, with no
router marker. The grid's regfile straps left one M2 rail segment beside the
merge's register file without a via up over two strap pitches (PDN-0257);
the power-grid check finds both nets in one piece.

===================  ==========  ==========
Figure               Run 011     Run 012
===================  ==========  ==========
IR drop, VDD         3.85%       2.32%
IR drop, VSS         5.25%       2.53%
Port buffers         16 missing  none
Setup WNS SS         +50.3 ps    +51.9 ps
Hold WNS FF          +8.0 ps     +5.8 ps
Power                230.1 mW    229.9 mW
===================  ==========  ==========

Sign-off counts each macro's power from its Liberty view and adds the
specification's figure (a register file 7.6 mW plus 1.5 mW), so these drops
are higher than the specification's macro figures alone would give.
