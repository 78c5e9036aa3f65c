046: release 1.5 signed off from a clean checkout
==================================================

A clean clone of commit d757984 with an empty build folder, 6 threads:
``make CONFIG=fdc_compact final views``, ``make checksums``, ``make
CONFIG=fdc_compact SIGNOFF_OPTIONS=--record signoff``, ``signoff run
signoff/fdc_compact.toml --release`` on that build, then ``make
port-timing port-table test-port-table standby-power gate-checks
check-clock-tree-cts hold-padding field-density path-classes kernel-read
channel-congestion check-floorplan picture-routed`` and the congestion
report of the placed block.

The clean build's netlist, routed DEF and GDS gave ``runs/fdc_compact.sha256``;
the working build at 6 threads and another at 4 threads gave the same
bytes. ``runs/signoff.csv`` gains the rows of ``fdc_compact`` from the
record run.

Verdicts
--------

===================================================  ========================  ================
Run                                                  Verdict                   Own checks
===================================================  ========================  ================
``make CONFIG=fdc_compact signoff --record``         SIGNOFF PASS, 28 passed   every one passed
``signoff run signoff/fdc_compact.toml --release``   SIGNOFF PASS, 29 passed
===================================================  ========================  ================

From the release run's log:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 558 s
   PASS  slack        39 of 39 items passed, 561 s
   PASS  power        4 of 4 items passed, 1404 s
   PASS  ir           2 of 2 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 2414 s
   PASS  mutants      2 of 2 items passed, 2487 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fdc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks: the routed floorplan, the clock tree, SLVT (15.8%), the
2048x39 check, the bump include against a fresh one, the route gate, scan
shift (16 chains), four-state starts of the RTL, the synthesized and the
routed netlist, equivalence of the routed netlist, the spares (1,185, all
unused, within 15 um of every cell), the models against flat timing (1,312
times of 164 ports in 4 runs) and the power groups.

Figures
-------

=====================================  ==================  ==================
Figure                                 Release 1.4 (042)   Release 1.5
=====================================  ==================  ==================
Die                                    73,349 um2          65,260.5 um2
Core                                   336.528 x 207.630   317.088 x 195.480
Power in the window                    222.4 mW            227.2 mW
Standby, 20 to 80 us                   153.0 mW            154.8 mW
Static drop, VDD and VSS               2.28%, 2.50%        1.64%, 2.06%
Setup at SS                            +45.4 ps            +48.1 ps
Hold at FF, TT and SS                  +11.4, +19.0,       +12.4, +18.9,
                                       +31.0 ps            +27.4 ps
Clock insertion and skew at SS         343.4, 52.8 ps      334.3, 43.8 ps
The same at the tree stage, estimates  383.9, 48.0 ps      379.5, 48.4 ps
Sign-off's clock latency and skew      324.5, 54.4 ps      325.1, 39.0 ps
Slew at sinks and macro pins, most     44.1 ps             42.8 ps
Slew into the macro pins' drivers      123.2 ps            72.4 ps (tree
                                                           stage 89.6 ps)
Port registers from the mean clock     24.7 ps             25.0 ps
Gating setup at SS, worst, routed      +80.1 ps            +109.9 ps
Placed cells                           91,358              92,747
Cell area                              14,032 um2          13,939 um2
SLVT share                             4.2%                15.8%
Hold cells                             7,914               8,276
Synthesized cells                      77,208              77,208
=====================================  ==================  ==================

The drop's worst places: VDD at the clock buffer ``clkbuf_3_7__f`` (250.2,
76.4 um), VSS at the inverse FFT's delay-line register file (81.3,
17.4 um). The east-most VDD bump column, 48 um from the east edge, is not
where either rail is worst.

Clock
-----

``make check-clock-tree`` on the routed, extracted block (SS and FF):

.. code-block:: text

   check-clock-tree: PASS SS insertion 334.3 ps (limit 380), skew 43.8 ps (limit 60), mean 308.9 ps over 15201 sinks, 28 on macros
   check-clock-tree: INFO FF insertion 210.1 ps (limit 380), skew 31.9 ps (limit 60), mean 192.3 ps over 15201 sinks, 28 on macros
   check-clock-tree: INFO slew at 15201 clock sinks at most 42.8 ps at u_fft_inverse.u_delay.u_macro/rclk, the tree built to 50 ps at SS
   check-clock-tree: INFO slew at 24 clock inputs of the cells that drive macro clock pins at most 72.4 ps at u_spectra_delay.u_bank0.u_gate.u_cell/CLK, the tree built to 50 ps at SS

The tree stage's log: ``cts: 20 gated macro pins hung on the register
tree, 16 of them one level up`` (release 1.4: 20 of 20). The check reads
SS and FF, between which TT's slews lie; sign-off's clock group passes at
SS, TT and FF in both modes. ``make gate-checks``, worst of the 20 gates:

=========  ===================  ===================
Stage      Setup at SS, func    Hold at FF, func
=========  ===================  ===================
Placement  +37.8 ps             +71.7 ps
Tree       +108.5 ps            +88.5 ps
Route      +109.9 ps            +86.8 ps
=========  ===================  ===================

Shift mode reads more than 9.3 ns of setup at every stage, and the same
hold. At TT, read afterwards on the same build with the gating checks at
every corner (``GATE_CORNERS``): setup +213.6, +246.8 and +276.7 ps and
hold +96.2, +123.0 and +119.6 ps after placement, the tree and the route.

Power by group
--------------

``make power-groups`` on the record run: macros 71.47 mW of Liberty power
and 72.0 mW of fixed figures, registers 38.56 mW, combinational logic
30.46 mW, clock tree 12.67 mW, hold cells 1.48 mW, clock gates 0.54 mW,
whole block 227.18 mW (release 1.4: 71.38, 72.0, 36.75, 28.27, 11.95,
1.43, 0.59 and 222.37 mW). The six macros of the unused kernel set take
0.0000 mW of internal power each.

Ports
-----

``make port-table`` against this run is in run 044: the inputs' hold lies
within 3 ps of sign-off's but the sample inputs at FF (+3.4 ps), so the
table exits FAIL and the 25 ps margin at the ports stays. ``make
test-port-table`` passed: the table failed on a sample input's hold made
10 ps better, on a line that does not read and on a missing report.
