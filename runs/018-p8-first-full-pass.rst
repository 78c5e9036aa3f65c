018: first full pass at P = 8
=============================

The run 017 placement through the tree, routing, fill, extraction, GDS and
hand-off views (``make CONFIG=fdc_p8 final views``, 8 threads, commit
e7f5129), then sign-off in parts while the bench cases were written, and a
whole sign-off run once they were in (commit 081df1f).

Flow
----

.. code-block:: text

   cts: trunk from x 4.0 um to the tap at 184.0 115.0 um, 15496 loads
   [INFO GRT-9011] Tightest area (291.8, 57.0) (294.1, 59.3) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   route: setup_SS_wns_ps 37.0
   route: hold_FF_wns_ps 9.9
   check-clock-tree: PASS SS insertion 350.3 ps (limit 380), skew 49.1 ps (limit 60), mean 317.6 ps over 16699 sinks, 32 on macros
   check-slvt: PASS 5.1 % SLVT, 5445 of 106269 cells (limit 35 %)

The floorplan rules, the 2048x39 check and the route gate passed on the
routed block. The block holds 106,269 cells besides fill and taps, 24.5%
over the synthesized count, against 15.9% at P = 6. By instance name the
layout added 9,392 hold buffers (7,562 at P = 6), 3,825 repair buffers
(2,960) and 3,554 remapped cells (1,210).

Sign-off
--------

The lane count reaches every check (``--only design,bench,equiv``): the
design description elaborates at P = 8, all 11 bench runs pass on the RTL in
62 s and each log reads ``PARTITIONS register reads 8, bench built for 8``,
and the routed netlist is proved equal to the synthesized one.

The whole run failed two checks:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1259 s
           fail drop/VDD: 3.1217 % (at most 3), 21.9 mV at u_fft_forward.u_delay.u_macro (52.78, 212.64)
           fail drop/VSS: 3.4414 % (at most 3), 24.1 mV at u_fft_forward.u_delay.u_macro (52.78, 212.64)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fdc_p8: run once with --record, and commit it
   SIGNOFF FAIL fdc_p8 (not signed off): 27 passed; failed: ir, record

Everything else passed: setup +41.1 ps at SS and hold +10.2 ps at FF,
clock latency 337.8 ps and skew 49.2 ps, coverage 98.97% of lines and
98.20% of branches, mutants 28 of 30 and 18 of 20, the gate-level runs,
DRC (178 of 888 windows) and LVS. The power of the workload's window after
block 8 is 270 mW. The four surviving mutants are the lines of the four at
P = 6; ``MUTANT_PARTITIONS=8 tests/mutants/run.sh`` catches each with the
unit benches at P = 8.

Static drop
-----------

The drop map of the failing run stays at 0.5 to 1.6% over most of the die
and rises to 3.1% only in the northwest corner, 40 to 80 um from the west
edge and above y = 200 um, where the forward FFT's logic sits around its
delay line and the split's reorder memory at the north edge. The chip's last
bump row is at y = 175 um, 51.8 um below the top of the core, against
35.9 um at P = 6, where the same macro dropped 2.53% (run 014). The lateral
path from that row north runs on the vertical M9 straps, a fifth of the
layer for each rail.

Since M8 and M9 carry no signals, the derivative's settings give each rail
more of them. The first two tries failed at the tool and at the router:
straps of 3.2 um at 8 um (``PDN-0107``, M8 takes at most 2 um), and 1.6 um
straps at 4 um, which left 290 spacing markers on M8 and M9, because wide
metal needs 1 um to the other rail. Straps of 2 um at a 6 um pitch, a third
of each layer for each rail, routed clean.

.. code-block:: text

   route: setup_SS_wns_ps 36.3
   route: hold_FF_wns_ps 8.6
   [INFO DRT-0199]   Number of violations = 0.
   PASS  ir           2 of 2 items passed, 732 s
           drop/VDD 2.2953 % (at most 3), 16.1 mV at u_fft_forward.u_delay.u_macro (52.78, 212.64)
           drop/VSS 2.5929 % (at most 3), 18.1 mV at clk_macro8017 (60.534, 222.48)

=====================  ================  =================
Figure                 1.6 um at 8 um    2 um at 6 um
=====================  ================  =================
Static drop, VDD       3.12%             2.30%
Static drop, VSS       3.44%             2.59%
Feed points, VDD/VSS   224 / 224         304 / 288
Setup SS, flow         +37.0 ps          +36.3 ps
Hold FF, flow          +9.9 ps           +8.6 ps
Router markers         0                 0
=====================  ================  =================

The drop rests on the macros' Liberty power and the specification's macro
figures, so it is an estimate, as at P = 6. The record row for the
derivative was written by a whole run on this build (run 019).
