013: whole sign-off, SIGNOFF PASS
=================================

``make final views`` rebuilt the block from the committed scripts (commit
e15a8f4 and later, RTL of 1315d39; the flow's stages from the power grid on
changed with run 012's fixes), then ``signoff run signoff/fdc.toml --record``
with 8 jobs took 29 minutes:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 2.3151 % (at most 3), 16.2 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
         drop/VSS 2.5251 % (at most 3), 17.7 mV at u_fft_forward.u_delay.u_macro (70.546, 196.752)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS fdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same build all pass: floorplan and scan rules
on the final DEF, clock insertion 324.6 ps and skew 41.9 ps over 15,201 sinks
(28 of them macro clock pins), SLVT 4.0% of cells, no 2048x39 instance in the
synthesized netlist, placed DEF or GDS, the route gate (no marker, no negative
slack in either mode at SS or FF), the scan shift through all 16 chains of the
routed netlist, the four-state runs on the RTL, the synthesized and the routed netlists, and the equivalence of the routed netlist
with the RTL.

Not judged here: DRC inside the SRAM macros, which stream as empty cells
(run 010), and a deck run on all windows of the die, since the deck ran on a
sample of windows drawn by wire density. ``runs/signoff.csv`` holds this run's
recorded figures.

=========================  ==========  ==========
Figure                     Run 011     Run 013
=========================  ==========  ==========
Verdict                    FAIL        PASS
Setup slack                +55.6 ps    +55.4 ps
Hold slack                 +8.0 ps     +7.6 ps
Clock latency (sign-off)   315.1 ps    315.2 ps
Clock skew (sign-off)      43.5 ps     43.1 ps
Clock-pin slew at TT       25.0 ps     25.9 ps
Port skew                  21.9 ps     25.0 ps
IR drop, worst rail        5.25%       2.53%
Power                      230.1 mW    229.9 mW
Placed cells               89,712      89,468
Utilization                65.7%       65.6%
=========================  ==========  ==========
