Release 1.3
===========

Release 1.3 of ``fdc`` is a 1.6 GHz speed grade of the P = 6 block for a
1.6 GHz flux DAC sample clock: ``clk`` at 625 ps, release 1.2's function and
RTL (with the read-to-clear counters), laid out anew on release 1.2's
footprint, so that a chip drawn for one grade takes the other.

=====================  ============================  ===========================  ======================
Design                 Configuration                 Built by                     Hand-off views
=====================  ============================  ===========================  ======================
1.6 GHz grade, P = 6   ``signoff/fdc_1600.toml``     ``make CONFIG=fdc_1600``     ``build/1600/handoff/``
=====================  ============================  ===========================  ======================

The views are those of release 1.2, written at 625 ps: GDS, abstract LEF,
Liberty by mode (``func``, ``shift``) and corner (SS, TT, FF), netlist, SPEF
by corner, the SDC of both modes and the scan DEF. What differs between the
grades is in the integration notes, section Speed grades.

Sign-off
--------

===============================================================  ===================================  ===
Run                                                              Verdict                              Run
===============================================================  ===================================  ===
``make CONFIG=fdc_1600 signoff``, clean checkout of 9973fd2      SIGNOFF PASS, every own check        036
``signoff run --release`` on that build                          SIGNOFF PASS                         036
Release 1.2 at P = 6 and P = 8, ``--release``, same commit       SIGNOFF PASS for both                036
Bench sweep, 600 to 770 ps and five ``pclk`` settings            480 of 480 runs at P = 6 and P = 8   035
CI on a clean clone of a3e2edb, with the sweep                   105 steps passed in 24.5 minutes     037
Models against flat timing, all three released designs           PASS                                 032
===============================================================  ===================================  ===

The grade is signed off. Its layout is that of run 033, with setup +33.1 ps
at SS, hold +4.5 ps at FF, clock insertion 334.5 ps and skew 48.1 ps over
every sink, SLVT 13.2%, static drop 2.57% (VDD) and 2.40% (VSS), 264.9 mW,
no router marker and no DRC marker. With the new bench, coverage reads
99.0% of lines and 98.2% of branches and the mutant runs catch 93.3% of all
mutants and 90% of the control ones, as release 1.2 does at 714 ps. The
targets table below has every figure with its run.

The sign-off of run 033 stayed open on two runs of the testbench whose
expectations were tied to the 714 ps period. The bench now counts core
cycles and ``pclk`` edges for every wait and expectation, makes each
scenario that depends on timing happen at any period and ratio, and fails
with the reason where one did not happen (run 035).

Targets
-------

==================================  ==================  ==============================  ===  =======
Target                              Specification       Measured                        Run  Commit
==================================  ==================  ==============================  ===  =======
Throughput                          1 sample per cycle  1.0, 100 MS/s a channel         033  1b34913
Latency, RTL and routed netlist     at most 640 cycles  640 cycles, 400 ns              033  1b34913
Setup at SS, 625 ps, 5% OCV         slack >= 0          +33.1 ps                        033  1b34913
Hold at SS, TT and FF, both modes   slack >= 0          +4.5 ps (FF)                    033  1b34913
Clock insertion delay at SS         at most 380 ps      334.5 ps                        031  773555e
Clock skew at SS                    at most 60 ps       48.1 ps                         031  773555e
Port registers from the mean clock  at most 31.25 ps    22.5 ps                         033  1b34913
SLVT share                          at most 35%         13.2%                           031  773555e
Static IR drop per rail, operation  at most 3%          2.64% (VDD), 2.48% (VSS)        038  fb4fa23
Power in operation                  no limit            303.6 mW                        038  fb4fa23
Die area, release 1.2's outline     at most 73,350 um2  73,349 um2                      033  1b34913
Footprint against release 1.2       equal               168 pins, 84 straps, 416 feeds  031  773555e
Placed cells                        about 84,000        92,760                          033  1b34913
Spare cells                         1 to 2% of cells    1,384 (1.5%)                    031  773555e
Nearest spare, INV BUF NAND2 NOR2   about 15 um         12.9 um, 95% within 10.3 um     031  773555e
SRAM macros, no 2048x39             24 at P = 6         24, none                        033  1b34913
Window and output high-water        at most 128         121 and 78                      033  1b34913
Router markers and DRC              none                0 and 0                         033  1b34913
Models against flat timing          2% or 5 ps          within 3.2 ps                   032  f19e442
Bench across clock settings         every run passes    480 of 480 at P = 6 and P = 8   038  6e1db50
Coverage, lines and branches        90%                 99.0% and 98.2%                 038  fb4fa23
Mutants caught, all and control     85% and 70%         93.3% and 90%                   038  fb4fa23
Sign-off                            SIGNOFF PASS        SIGNOFF PASS                    038  fb4fa23
Release sign-off                    SIGNOFF PASS        SIGNOFF PASS                    038  fb4fa23
==================================  ==================  ==============================  ===  =======

Insertion and skew are the project's own measure over every clock sink;
sign-off reads 319.5 ps and 48.8 ps. The power of the grade was estimated
at 265 to 275 mW from release 1.2's whole-run figure; in operation the two
read 303.6 mW and 262.5 mW (run 038).

What changed
------------

* The core period of each configuration is a variable of its ``func`` mode
  (``FDC_CLK_PERIOD_PS``), which the constraints read. Release 1.2's designs
  keep 714 ps and rebuild to the same bytes.
* The grade takes its die and signal pins from ``flow/footprint_p6.tcl``,
  written from release 1.2's routed block. M9 keeps release 1.2's straps, and
  M8 takes 2 um straps every 6 um.
* The tree stage may return a raised macro to its leaf when it would come
  before every register (``macro_floor``, on for the grade only).
* The Liberty models of every design carry the derates in their delay arcs
  too (``flow/model_derate.py``); release 1.2's views were written again.
  A chip sets the block instance's derate to 1.0.
* The block testbench takes the ``pclk`` period, frequency offset and first
  edge as plusargs, and ``make bench-sweep`` runs it at core periods from
  600 to 770 ps. The refused sweep accesses of ``start`` and ``apb_errors``
  each meet a sweep of their own, and the counter run moves the stream by
  half a frame when every access puts a re-lock on the channel-0 phase. The
  read-to-clear patch changed in its testbench hunk only.
* The case ``all_lanes`` gives every lane full-scale kernels, so that bits
  0 to 3 of each lane's product move the output at P = 6 and P = 8.

Known limitations
-----------------

* The models leave out the hold cuts on ``rst_n`` and ``presetn``.
* The SRAM macros are empty cells in the GDS and have a typical Liberty view
  only, as in release 1.2.
* The worst hold at FF is +4.5 ps.
* The bench's calibrated runs fail by their bound when ``pclk`` runs at an
  exact ratio with its edges on core edges. CI runs the clock sweep at three
  of its eight periods.

Correction: power in operation (run 038)
----------------------------------------

The grade's 264.9 mW and its static drop of 2.57% (VDD) and 2.40% (VSS)
were taken over the whole workload run, about 90 us of power-up and kernel
loading over APB with the datapath stopped and 5.9 us of streaming. Over four
whole frames of streaming after every lane reaches the output, on the
unchanged layout, the grade draws 303.6 mW and drops 2.64% (VDD), 2.48% (VSS), under the
3% limit on each rail, and ``--release`` passed again (run 038). The
checksums of its netlist, routed DEF and GDS are now in
``runs/fdc_1600.sha256``, from a clean build of 9973fd2, and CI checks them.
