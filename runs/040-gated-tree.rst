040: the gated macros on the clock tree, and the first route
============================================================

The first layouts of ``fdc_lp``: release 1.2's RTL with the macro clock gates
(``FDC_MACRO_GATES``), through the normal flow with spare cells, on release
1.2's footprint, 8 threads. Uncommitted flow between commits eb69a3e and the
next; the netlist is that of eb69a3e.

Synthesis
---------

The synthesized netlist has 174 clock gates against release 1.2's 154: one
on each of the 20 single-port macros, its ``GCLK`` on the macro's clock pin and
its ``SE`` on ``scan_en``. Synthesis of the four released designs with the
same script and RTL gave their netlists byte for byte (``runs/*.sha256``).

Tree, first try: gate ahead of the macro buffer
------------------------------------------------

The stage took each gate's clock pin off the tree, kept the gate on its macro
pin, put a BUFx16f between gate and pin, and hung the gate one level above
the nearest leaf's feed, one more level up where the macro still came out
more than 15 ps late (14 of 20 gates). The whole tree came out late and
skewed, at the tree stage on placement estimates
(``CHECK_ODB=cts.odb CHECK_SPEF=placement``, checks/clock_tree.tcl):

.. code-block:: text

   check-clock-tree: FAIL SS insertion 404.1 ps (limit 380), skew 86.2 ps (limit 60)
   check-clock-tree:      SS earliest 317.9 ps at u_spectra_delay.u_bank1.u_macro/clk
   check-clock-tree:      SS latest 404.1 ps at gen_lane[5].u_lane.pending_data[0]$_DFFE_PP_/CLK
   check-clock-tree: INFO slew at 26 ... pins at most 215.9 ps at u_spectra_delay.u_bank2.u_gate.u_cell/CLK

Two levels up, the gates hang on the upper branches of the tree, whose wires
run tens of microns to each gate. Eight gate pins on one such branch slowed
it and everything below it (lane 5's registers), and the raised banks came
out earliest. Gate and buffer take about one buffer's delay more than the
buffer alone, and one tree level is more than that, so the step is too
coarse to balance.

Tree, second try: the gate in the buffer's place
-------------------------------------------------

The gate takes the macro buffer's place: resized to ICGx8DC, placed beside
the pin where the buffer stood, fed from the nearest leaf's feed and raised
one level where late, exactly as release 1.2's buffers are. At 28 fF and a
10 ps input slew its Liberty gives 33 ps and a 44 ps slew at SS, against 32 ps
for BUFx16f. All 20 gates were raised one level, as all 24 buffers of
release 1.2 are.

===============================  ==================  ==================
Tree stage, placement estimates  Release 1.2 (base)  ``fdc_lp``
===============================  ==================  ==================
Insertion at SS                  374.3 ps            384.1 ps
Skew at SS                       49.3 ps             47.8 ps
Slew at the macro pins, most     46.3 ps             46.0 ps
Slew into the macro drivers      124.6 ps            130.0 ps
===============================  ==================  ==================

The placement estimate reads the insertion about 40 ps above extraction in
both (release 1.2 routed: 328.3 ps). The raised drivers' inputs see long
wires in both designs, 125 to 130 ps of slew, while every macro pin stays
under the 50 ps that the tree is built to.

First route
-----------

==============================  ==================  ==================
Routed, extracted               Release 1.2 (base)  ``fdc_lp`` try 1
==============================  ==================  ==================
Setup at SS                     +55.8 ps            +39.1 ps
Hold at FF                      +3.8 ps             +6.2 ps
Insertion and skew at SS        328.3 / 50.1 ps     341.4 / 50.4 ps
Router DRC                      0                   0
Cell area                       46,017 um2          46,320 um2
Hold cells                      8,086               7,980
Gating setup at SS, worst                           +127.0 ps
Gating hold at FF, worst                            +93.2 ps
Power in the window             262.5 mW            227.98 mW
==============================  ==================  ==================

The power is ``signoff run signoff/fdc_lp.toml --only power`` on this build.
By group, against run 038:

======================  ===========  ==========
Group                   Release 1.2  Try 1
======================  ===========  ==========
Macros, Liberty         109.09 mW    71.38 mW
Macros, fixed figure    72.00 mW     72.00 mW
Registers               37.60 mW     40.77 mW
Combinational logic     28.32 mW     28.72 mW
Clock tree              12.93 mW     12.15 mW
Hold cells              2.29 mW      2.37 mW
Clock gates             0.29 mW      0.59 mW
Whole block             262.52 mW    227.98 mW
======================  ===========  ==========

The six macros of kernel set A take no clock-pin power in the window (0.0000
mW internal each, leakage 0.129 mW), and the gated macros' clock-pin power
falls by the idle shares of run 039.

The registers rose by 3.2 mW. The tree stage repaired setup and hold
apart here (``repair_timing -setup``, then ``-hold`` with the hold buffers
free), and the setup repair's second pass resized 13,553 cells, 10,894 of
them up: the design holds 2,291 SDFHx4 flops against release 1.2's 133, and
2,095 SDFHx2 against 713. The next run repairs both in one call, as release
1.2 does, with the hold buffers free in that call.

Hold buffers: with HB4xp67 free, the repair took it for 908 of 7,980 hold
cells and BUFx2 for the rest (6,197). The next run frees HB1xp67 to HB4xp67,
each with less power for each ps of delay than BUFx2.
