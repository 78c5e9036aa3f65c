Release 1.0
===========

Release 1.0 is the ``fdc`` block at P = 6 on ASAP7: 16 flux lines, 1.4 GHz,
24 SRAM macros, RTL frozen at commit 1315d39. It is built from commit
10eac9c by ``make`` in an empty build folder. Later commits change documents,
run records, the picture and the hold report's library loading, none of
which the database or the views depend on.

Sign-off
--------

============================================  ==============================  ===
Run                                           Verdict                         Run
============================================  ==============================  ===
``make signoff``, clean checkout, 8 threads   SIGNOFF PASS, 29 checks         014
``signoff run --release`` on the same build   SIGNOFF PASS, 29 checks         015
Own checks on the same build                  all passed                      014
============================================  ==============================  ===

The figures against the specification are in the table below and in the
run records. The pending list is empty.

Measured against targets
------------------------

This table is the README's at commit a869de8, the last that held it. The static drop was read at the power of the whole workload run,
which is mostly power-up and kernel loading with the datapath stopped.

==================================  ==================  ========================  ===  =======
Target                              Specification       Measured                  Run  Commit
==================================  ==================  ========================  ===  =======
Throughput                          1 sample per cycle  1.0                       014  10eac9c
Latency, RTL                        at most 640 cycles  640 on every channel      014  10eac9c
Latency, routed netlist             at most 640 cycles  640 on every channel      014  10eac9c
Setup at SS, 714 ps, 5% OCV         slack >= 0          +55.4 ps                  014  10eac9c
Hold at SS, TT and FF, both modes   slack >= 0          +7.6 ps (FF)              014  10eac9c
Clock insertion delay at SS         at most 380 ps      324.6 ps                  014  10eac9c
Clock skew at SS                    at most 60 ps       41.9 ps                   014  10eac9c
SLVT share                          at most 35%         4.0%                      014  10eac9c
Static IR drop per rail             at most 3%          2.53% (VSS), 2.32% (VDD)  014  10eac9c
Die area, outline frozen            at most 73,350 um2  73,349 um2                014  10eac9c
Placed cells                        about 84,000        89,468                    014  10eac9c
SRAM macros, no 2048x39             24 at P = 6         24, none                  014  10eac9c
Starting utilization                62%                 62% (65.6% routed)        014  10eac9c
Input window high-water, RTL        at most 128         121                       014  10eac9c
Input window high-water, routed     at most 128         121                       014  10eac9c
Output buffer high-water, RTL       at most 128         78                        014  10eac9c
Output buffer high-water, routed    at most 128         78                        014  10eac9c
Router markers and DRC              none                0 and 0                   014  10eac9c
Coverage, lines and branches        90%                 99.0% and 98.2%           014  10eac9c
Mutants caught, all and control     85% and 70%         93.3% and 90%             014  10eac9c
Sign-off                            SIGNOFF PASS        SIGNOFF PASS              014  10eac9c
Rebuild at the head                 byte-identical      byte-identical, PASS      020  ba26540
==================================  ==================  ========================  ===  =======

Insertion and skew are the project's own measure over every clock sink; the
sign-off run reads 315.2 ps and 43.1 ps over the registers alone. The placed
cell count includes the clock tree, hold buffers and the scan output gates
(77,165 cells after synthesis). The routed-netlist figures are those that the
block testbench prints in sign-off's simulation of the routed netlist, from
four random starts (``make bench-figures``).

The worst hold at FF is on three APB write-data inputs against the ports'
budget of no hold time outside the block (+7.6 ps in sign-off, +5.8 ps with
the constraints' own port drivers in ``make hold-classes``). Register to
register the worst is +11.1 ps, into the macros +14.3 ps, and out of the
macros +168 ps. Run 014 lists every class.


Views
-----

``make views`` builds the hand-off set: GDS, LEF, the routed netlist, SPEF
at SS, TT and FF, the SDC of ``func`` and ``shift``, a timing model for each
mode at each corner, and the scan chains as a DEF ``SCANCHAINS`` section.
The integration notes list every file with its mode and corner. No hand-off
file sources a script or names a path of the build machine.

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
* The worst hold at FF (+7.6 ps) is on APB write-data inputs, with the
  ports' minimum input delay of zero. The chip's APB paths must meet that
  budget at the block's pins.
* DRC ran on a sample of the die's windows, drawn by wire density.

Open items
----------

None fails a check. The inverse FFT has 24,957 cells against the plan's
16,000, and the model is 6 LSB rms from a floating-point convolution, as
recorded by the model check.
