011: whole sign-off with bump feeds and gated scan outputs
==========================================================

The block of commit 34db8d4, rebuilt from synthesis (scan outputs through an
AND with ``scan_mode``), signed off whole with ``--record`` and 8 jobs, with
the grid fed at bumps 50 um apart for each rail in place of the mesh's own
pins. 26 checks pass; two fail:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.8467 % (at most 3), 26.9 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
         fail drop/VSS: 5.2544 % (at most 3), 36.8 mV at u_fft_inverse.u_delay.u_macro (70.546, 17.352)
   SIGNOFF FAIL fdc (not signed off): 26 passed; failed: ir, electrical

Port buffers
------------

The AND gate that holds ``scan_out`` low in functional use drove the port
directly. The scan stage now puts a buffer between the gate and the port.

Static drop
-----------

With the grid fed over all its top straps (run 009) the drop was 1.90%.
Fed at bumps, the worst drop of 50 um tiles away from the register files is
7 to 13 mV (1.0 to 1.9%), but each of the four register files is a hot
spot of 20 to 37 mV. Sign-off takes a register file at 7.6 mW from its
Liberty view and adds the specification's 1.5 mW, so 9.1 mW comes out of
8.4 by 28 um, fed by one or two core M5 straps across its M4 supply bars.
VSS was worse than VDD because its bump rows sat 50 um from the south edge.

Fix for the next run: the register files get a macro grid of their own with
M5 straps at a fifth of the core pitch, joined to the M6 straps, and the
bump map puts both rails' rows 25 um from the edges, alternating every
25 um along a row, each 16 um pad joining its rail's straps at four points.

Figures
-------

=====================  ==============
Figure                 Run 011
=====================  ==============
Setup slack            +55.6 ps
Hold slack             +8.0 ps
Clock latency          315.1 ps
Clock skew             43.5 ps
Clock-pin slew (TT)    25.0 ps
Port skew              21.9 ps
Power                  230.1 mW
IR drop (worst rail)   5.25%
Placed cells           89,712
Utilization            65.7%
Router markers, DRC    0, 0
Line, branch coverage  99.0%, 98.2%
Mutants caught         93.3%, 90% control
=====================  ==============
