Release 1.1
===========

Release 1.1 adds the derivative of ``fdc`` at P = 8 on ASAP7: 16 flux lines,
1.4 GHz, 512 taps per channel (5.9 us of tail), 28 SRAM macros. It is the
RTL of release 1.0 with the lane count set to 8 by the define
``FDC_PARTITIONS`` in ``design_p8.json``, built by ``make CONFIG=fdc_p8`` in an
empty build folder from commit d5f8426 and signed off under
``signoff/fdc_p8.toml``. Later commits change documents, run records and
the model check, none of which the derivative's database or views depend on.

Release 1.0 at P = 6 is unchanged. A clean build at commit d8e8e2a, whose
flow inputs commit d5f8426 shares, is byte-identical to run 014, and its
sign-off passes from commit ba26540 on, which records the bench's new
power-window figure for the release (run 020).

Sign-off
--------

=====================================================  ==============================  ===
Run                                                    Verdict                         Run
=====================================================  ==============================  ===
``make CONFIG=fdc_p8 signoff``, clean checkout         SIGNOFF PASS, 29 checks         022
``signoff run --release`` on the same build            SIGNOFF PASS, 29 checks         023
Own checks on the same build                           all passed                      022
Release 1.0 rebuilt, ``signoff run signoff/fdc.toml``  byte-identical, SIGNOFF PASS    020
=====================================================  ==============================  ===

The figures against the specification are in the table below and in the
run records. The pending list is empty.

Measured against targets
------------------------

This table is the README's at commit a869de8, the last that held it. The static drop was read at the power of the workload from the first output
of block P to its end, about one frame of streaming.

==================================  ==================  ========================  ===  =======
Target                              Specification       Measured                  Run  Commit
==================================  ==================  ========================  ===  =======
Throughput                          1 sample per cycle  1.0                       022  d5f8426
Latency, RTL                        at most 640 cycles  640 on every channel      022  d5f8426
Latency, routed netlist             at most 640 cycles  640 on every channel      022  d5f8426
Setup at SS, 714 ps, 5% OCV         slack >= 0          +53.3 ps                  022  d5f8426
Hold at SS, TT and FF, both modes   slack >= 0          +6.3 ps (FF)              022  d5f8426
Clock insertion delay at SS         at most 380 ps      368.3 ps                  022  d5f8426
Clock skew at SS                    at most 60 ps       48.1 ps                   022  d5f8426
SLVT share                          at most 35%         4.8%                      022  d5f8426
Static IR drop per rail             at most 3%          2.59% (VSS), 2.30% (VDD)  022  d5f8426
Die area, first full pass           at most 84,670 um2  84,669 um2                022  d5f8426
Placed cells                        about 98,500        104,367                   022  d5f8426
SRAM macros, no 2048x39             28 at P = 8         28, none                  022  d5f8426
Starting utilization                62%                 62% (65.7% routed)        022  d5f8426
Input window high-water, RTL        at most 128         121                       022  d5f8426
Input window high-water, routed     at most 128         121                       022  d5f8426
Output buffer high-water, RTL       at most 128         78                        022  d5f8426
Output buffer high-water, routed    at most 128         78                        022  d5f8426
Router markers and DRC              none                0 and 0                   022  d5f8426
Coverage, lines and branches        90%                 99.0% and 98.2%           022  d5f8426
Mutants caught, all and control     85% and 70%         93.3% and 90%             022  d5f8426
Sign-off                            SIGNOFF PASS        SIGNOFF PASS              022  d5f8426
==================================  ==================  ========================  ===  =======

The clock figures are the project's own over every sink; the sign-off run
reads 352.5 ps and 46.4 ps over the registers. Synthesis gave 85,316 cells,
and the layout added 22% (hold and repair buffers, the tree and the scan
gates), against 16% at P = 6. The die-area goal is the outline of the first
full pass (run 018), held in the derivative's configuration. The M8 and M9
straps are 2 um wide at a 6 um pitch for each rail, against 1.6 um at 8 um
in the release, because the chip's last bump row lies 52 um below the top
of the taller core (run 018).


Views
-----

``make CONFIG=fdc_p8 views`` builds the hand-off set in
``build/p8/handoff/`` with the file names and modes of release 1.0: GDS, LEF,
the routed netlist, SPEF at SS, TT and FF, the SDC of ``func`` and
``shift``, a timing model for each mode at each corner, and the scan chains
as a DEF ``SCANCHAINS`` section. No hand-off file sources a script or names
a path of the build machine.

What differs from release 1.0
-----------------------------

* Outline 368.064 by 230.040 um (84,669 um2), 1.6 to 1, from 62% of the P = 8
  synthesized area, with the macro channels sized by the pins that face
  them (23.1 um between the past-spectra banks).
* M8 and M9 straps of 2 um at a 6 um pitch for each rail, so that the drop
  stays under 3% where the chip's last bump row lies 52 um below the top of
  the core.
* Clock insertion 368.3 ps at SS over every sink, against 324.6 ps, and
  ``PARTITIONS`` reads 8.

Known limitations
-----------------

* The SRAM macros are empty cells in the GDS. The chip's GDS merge must bring
  their layouts, and DRC inside them was not run here.
* The macros have a typical Liberty view only, so macro path timing, macro
  power and static drop are estimates, with a 10% derate on the macros at
  every corner.
* The static drop was signed off with the bump map of the integration notes.
  A chip with sparser bumps must run its own analysis.
* The timing models leave out exceptions on internal pins. They were not
  compared with flat timing of a chip.
* The clock insertion leaves 11.7 ps of the 380 ps, and the worst hold at FF
  is +6.3 ps.
* The die-area goal is held in the derivative's configuration. The locked
  limits of P = 8 hold no outline yet.
* DRC ran on a sample of the die's windows, drawn by wire density.
