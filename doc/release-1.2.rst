Release 1.2
===========

Release 1.2 of ``fdc`` adds spare cells to both configurations on ASAP7 and
makes the event counters ``SYNC_ERRORS``, ``EMPTY_CYCLES``, ``RELOCKS`` and
``SWAPS_IGNORED`` clear on a read as well as on a write. At P = 6 the change
is a metal-only ECO of a signed-off base layout; at P = 8, which has not been
taped out, it goes through the normal flow.

=================  ==========================  ===========================  ==================
Design             Configuration               Built by                     Hand-off views
=================  ==========================  ===========================  ==================
Base, P = 6        ``signoff/fdc_base.toml``   ``make CONFIG=fdc_base``     ``build/base/``
Release, P = 6     ``signoff/fdc.toml``        ``make``                     ``build/eco/``
Derivative, P = 8  ``signoff/fdc_p8.toml``     ``make CONFIG=fdc_p8``       ``build/p8/``
=================  ==========================  ===========================  ==================

Sign-off
--------

==============================================================  ===========================  ===
Run                                                             Verdict                      Run
==============================================================  ===========================  ===
Base, ``make CONFIG=fdc_base signoff``                          SIGNOFF PASS, own checks     025
Release P = 6, ``make signoff``, clean checkout of a18f158      SIGNOFF PASS, own checks     026
Release P = 6, ``signoff run --release`` on the same build      SIGNOFF PASS                 028
Derivative, ``make CONFIG=fdc_p8 signoff``, clean checkout      SIGNOFF PASS, own checks     027
Derivative, ``signoff run --release`` on the same build         SIGNOFF PASS                 028
Base rebuilt in CI's clean checkout after the change            byte-identical               028
==============================================================  ===========================  ===

The figures against the specification are in the tables below and in the
run records. The pending list was empty.

Measured against targets
------------------------

The power and static drop in these tables were taken over the whole
workload run, which is mostly power-up and kernel loading with the datapath
stopped; see the correction at the end of these notes.

Targets at P = 6
^^^^^^^^^^^^^^^^

==================================  ==================  ==============================  ===  =======
Target                              Specification       Measured                        Run  Commit
==================================  ==================  ==============================  ===  =======
Throughput                          1 sample per cycle  1.0                             026  a18f158
Latency, RTL and routed netlist     at most 640 cycles  640 on every channel            026  a18f158
Setup at SS, 714 ps, 5% OCV         slack >= 0          +55.8 ps                        026  a18f158
Hold at SS, TT and FF, both modes   slack >= 0          +3.8 ps (FF)                    026  a18f158
Clock insertion delay at SS         at most 380 ps      328.3 ps                        026  a18f158
Clock skew at SS                    at most 60 ps       50.1 ps                         026  a18f158
SLVT share                          at most 35%         4.4%                            026  a18f158
Static IR drop per rail             at most 3%          2.53% (VSS), 2.32% (VDD)        026  a18f158
Die area, outline frozen            at most 73,350 um2  73,349 um2                      026  a18f158
Placed cells                        about 84,000        91,234                          026  a18f158
Spare cells                         1 to 2% of cells    1,391 (1.5%), 12 used           026  a18f158
Nearest spare, INV BUF NAND2 NOR2   about 15 um         12.9 um, 95% within 10.3 um     025  59f9e5b
SRAM macros, no 2048x39             24 at P = 6         24, none                        026  a18f158
Window and output high-water        at most 128         121 and 78                      026  a18f158
Router markers and DRC              none                0 and 0                         026  a18f158
Coverage, lines and branches        90%                 99.0% and 98.2%                 036  9973fd2
Mutants caught, all and control     85% and 70%         93.3% and 90%                   036  9973fd2
Cells changed against the base      none                0 added, removed, resized       026  a18f158
Cells moved against the base        none                0                               026  a18f158
Clock insertion and skew vs base    equal               equal (328.3 ps, 50.1 ps)       026  a18f158
Layers changed against the base     as few as needed    M1 to M4, V1 to V3              026  a18f158
Sign-off                            SIGNOFF PASS        SIGNOFF PASS                    026  a18f158
Release sign-off                    SIGNOFF PASS        SIGNOFF PASS                    036  9973fd2
Base rebuilt after the change       byte-identical      byte-identical                  028  dd20eac
==================================  ==================  ==============================  ===  =======

Insertion and skew are the project's own measure over every clock sink;
sign-off reads 311.9 ps and 46.2 ps over the registers. Synthesis of the new
RTL gave 77,333 cells. The layout is the base's, whose 91,234 placed cells are
the release's 77,165 synthesized cells with the tree, repair buffers, scan
gates and spares. The worst hold at FF is on an
input under the ports' budget of no hold time outside the block (+5.9 ps with
the constraints' own port drivers, +11.3 ps register to register, run 026).
The changed paths through the 12 used spares keep at least +129.8 ps of setup
at SS and +49.6 ps of hold at FF. The base itself reads +55.8 ps of setup and
+3.2 ps of hold (run 025).

Targets at P = 8
^^^^^^^^^^^^^^^^

==================================  ==================  ==============================  ===  =======
Target                              Specification       Measured                        Run  Commit
==================================  ==================  ==============================  ===  =======
Throughput                          1 sample per cycle  1.0                             027  5e49b47
Latency, RTL and routed netlist     at most 640 cycles  640 on every channel            027  5e49b47
Setup at SS, 714 ps, 5% OCV         slack >= 0          +69.4 ps                        027  5e49b47
Hold at SS, TT and FF, both modes   slack >= 0          +8.3 ps (FF)                    027  5e49b47
Clock insertion delay at SS         at most 380 ps      361.5 ps                        027  5e49b47
Clock skew at SS                    at most 60 ps       55.4 ps                         027  5e49b47
SLVT share                          at most 35%         6.4%                            027  5e49b47
Static IR drop per rail             at most 3%          2.60% (VSS), 2.32% (VDD)        027  5e49b47
Die area, first full pass           at most 84,670 um2  84,669 um2                      027  5e49b47
Placed cells                        about 98,500        104,447                         027  5e49b47
Spare cells                         1 to 2% of cells    1,735 (1.7%)                    027  5e49b47
Nearest spare, INV BUF NAND2 NOR2   about 15 um         12.9 um, 95% within 10.0 um     027  5e49b47
SRAM macros, no 2048x39             28 at P = 8         28, none                        027  5e49b47
Window and output high-water        at most 128         121 and 78                      027  5e49b47
Router markers and DRC              none                0 and 0                         027  5e49b47
Coverage, lines and branches        90%                 99.0% and 98.2%                 036  9973fd2
Mutants caught, all and control     85% and 70%         93.3% and 90%                   036  9973fd2
Sign-off                            SIGNOFF PASS        SIGNOFF PASS                    027  5e49b47
Release sign-off                    SIGNOFF PASS        SIGNOFF PASS                    036  9973fd2
==================================  ==================  ==============================  ===  =======

The clock figures are the project's own over every sink; sign-off reads
335.8 ps and 53.6 ps over the registers. The tree stage's estimate was 369.1
ps and 62.0 ps before routing. Synthesis gave 85,628 cells. The die-area goal
is the outline of the first full pass, now held by the locked limits.


What changed
------------

* Counters: RC/WC access, an event in the cycle of a clear is counted, and a
  read that an APB reset drops has still cleared the count (interface
  document). ``STATUS`` and the high-water marks are unchanged.
* Spares: 1,391 at P = 6 and 1,735 at P = 8, in clusters named
  ``spare_c*`` with their own ties, every standard cell within 12.9 um of an
  INV, BUF, NAND2 and NOR2.
* At P = 6 the change takes 12 spares (four AO22 pairs and four NOR2) and
  re-spins M1 to M4 and V1 to V3. Outline, pins, placement, base layers, M5
  to M9 and the clock tree are the base's.
* At P = 8 the layout is new: setup +69.4 ps, hold +8.3 ps, clock insertion
  361.5 ps (368.3 ps in release 1.1).

Known limitations
-----------------

* The SRAM macros are empty cells in the GDS. The chip's GDS merge must bring
  their layouts, and DRC inside them was not run here.
* The macros have a typical Liberty view only, so macro path timing, macro
  power and static drop are estimates, with a 10% derate on the macros at
  every corner.
* The timing models leave out exceptions on internal pins. They were not
  compared with flat timing of a chip.
* The base's worst hold at FF is +3.2 ps, and +3.8 ps after the ECO, on an
  input under the ports' budget. At P = 8 the skew is 55.4 of 60 ps.
* At P = 8 the bench's ``counters`` run shares a run with ``apb_errors``.
* DRC ran on a sample of the die's windows, drawn by wire density.

Correction: power in operation (run 038)
----------------------------------------

Release 1.2's power and static drop were taken over the whole workload run
at P = 6, about 90 us of power-up and kernel loading over APB with the
datapath stopped and 5.9 us of streaming, and from the first output of block
8 to the end, about one frame, at P = 8. They described a mostly idle block
at P = 6. Run 038 took them again, on the unchanged layouts, over four whole
frames of streaming after every lane reaches the output:

=================  ==========================  ==========================
Design             Before                      In operation (run 038)
=================  ==========================  ==========================
Release, P = 6     230.7 mW (run 026);         262.5 mW;
                   2.32% VDD, 2.53% VSS        2.38% (VDD), 2.61% (VSS)
Derivative, P = 8  270.1 mW (run 027);         300.9 mW;
                   2.32% VDD, 2.60% VSS        2.65% (VDD), 2.97% (VSS)
=================  ==========================  ==========================

Both stay under the 3% drop limit on each rail, and both designs passed
``--release`` again with the new window (run 038). The layouts, netlists,
DEFs and GDS are unchanged.
