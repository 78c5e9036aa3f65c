Release 1.4
===========

Release 1.4 of ``fdc`` is the P = 6 block at 1.4 GHz with its idle SRAM
macros clock-gated. It takes 222.4 mW in streaming operation against release
1.2's 262.5 mW, 15% less, with release 1.2's function, clock, ports,
latency, outline, signal pins, supply straps and bump feed points, so that a
chip drawn for release 1.2 takes it in its place.

==================  ============================  ========================  ======================
Design              Configuration                 Built by                  Hand-off views
==================  ============================  ========================  ======================
Release 1.4, P = 6  ``signoff/fdc_lp.toml``       ``make CONFIG=fdc_lp``    ``build/lp/handoff/``
==================  ============================  ========================  ======================

The views are those of release 1.2, written from the new layout: GDS,
abstract LEF, Liberty by mode (``func``, ``shift``) and corner (SS, TT, FF),
netlist, SPEF by corner, the SDC of both modes and the scan DEF.

Sign-off
--------

=============================================================  ================================  ===
Run                                                            Verdict                           Run
=============================================================  ================================  ===
``make CONFIG=fdc_lp signoff --record``, clean checkout        SIGNOFF PASS, every own check     042
of 089dfa2
``signoff run --release`` on that build                        SIGNOFF PASS                      042
Release 1.2 at P = 6, ``--release`` with its own checks,       SIGNOFF PASS                      042
same commit
=============================================================  ================================  ===

The power goal of at most 236.2 mW over four whole frames of streaming
stands in the locked limits, and sign-off's ``goals`` check reads 222.4 mW.
Setup is +45.4 ps at SS, hold +11.4 ps at FF, the static drop 2.28% on VDD
and 2.50% on VSS. The targets below give every figure with its run.

Targets
-------

==================================  ==================  ==============================  ===  =======
Target                              Specification       Measured                        Run  Commit
==================================  ==================  ==============================  ===  =======
Power in operation                  at most 236.2 mW    222.4 mW (release 1.2: 262.5)   042  089dfa2
Throughput                          1 sample per cycle  1.0, 87.5 MS/s a channel        042  089dfa2
Latency, RTL and routed netlist     at most 640 cycles  640 cycles, 457 ns              042  089dfa2
Setup at SS, 714 ps, 5% OCV         slack >= 0          +45.4 ps                        042  089dfa2
Hold at SS, TT and FF, both modes   slack >= 0          +11.4 ps (FF)                   042  089dfa2
Clock insertion delay at SS         at most 380 ps      343.4 ps                        042  089dfa2
Clock skew at SS                    at most 60 ps       52.8 ps                         042  089dfa2
Port registers from the mean clock  at most 35.7 ps     24.7 ps                         042  089dfa2
Clock-gating checks of macro gates  slack >= 0          +80.1 ps setup (SS)             042  089dfa2
Static IR drop per rail, operation  at most 3%          2.28% (VDD), 2.50% (VSS)        042  089dfa2
Standby power, kernel loading       no limit            153.0 mW (release 1.2: 229.7)   042  089dfa2
Die area, release 1.2's outline     at most 73,350 um2  73,349 um2                      042  089dfa2
Footprint against release 1.2       equal               equal                           042  089dfa2
SLVT share                          at most 35%         4.2%                            042  089dfa2
Spare cells                         1 to 2% of cells    1,391 (1.5%)                    042  089dfa2
SRAM macros, no 2048x39             24                  24, none                        042  089dfa2
Window and output high-water        at most 128         121 and 78                      042  089dfa2
Router markers and DRC              none                0 and 0                         042  089dfa2
Coverage, lines and branches        90%                 99.0% and 98.2%                 042  089dfa2
Mutants caught, all and control     85% and 70%         90% and 90%                     042  089dfa2
Sign-off, and release sign-off      SIGNOFF PASS        SIGNOFF PASS, SIGNOFF PASS      042  089dfa2
==================================  ==================  ==============================  ===  =======

Insertion and skew are the project's own measure over every clock sink.

What changed
------------

* Each single-port memory wrapper holds a clock gate on its macro's clock
  under the define ``FDC_MACRO_GATES``, which only ``design_lp.json`` sets:
  the 12 kernel macros, the 4 past-spectra banks, the input window and the
  output buffer, 20 in all. A macro sees a clock edge in exactly the cycles
  in which its enable is high, and in every cycle of reset and scan shift.
  The register files stay ungated, since they are busy in every cycle.
* Synthesis takes every define of the design description. The earlier
  designs' netlists are unchanged.
* The tree stage hangs each macro gate where release 1.2 hangs the macro's
  buffer, resized to ICGx8DC, and raises it a level where the macro comes out
  late. Designs without gates come out of the stage unchanged.
* Hold repair may take the kit's hold buffers (HB1xp67 to HB4xp67), which
  draw half the power of BUFx2 or less for each ps of delay. Hold cells take
  1.4 mW against release 1.2's 2.3 mW.
* The routed block goes through the ECO stage, which pads the inputs' hold
  by 25 ps more than the constraints ask, since sign-off reads these paths
  about 20 ps worse than the flow (run 041).

Power by group
--------------

=====================  ===========  ===========
Group, in operation    Release 1.2  Release 1.4
=====================  ===========  ===========
Macros, Liberty        109.1 mW     71.4 mW
Macros, fixed figure   72.0 mW      72.0 mW
Registers              37.6 mW      36.8 mW
Combinational logic    28.3 mW      28.3 mW
Clock tree             12.9 mW      11.9 mW
Hold cells             2.3 mW       1.4 mW
Clock gates            0.3 mW       0.6 mW
Whole block            262.5 mW     222.4 mW
=====================  ===========  ===========

The six macros of the unused kernel set take no clock edge in the window.
Standby, while the kernels load over APB with the datapath stopped, is
153.0 mW against release 1.2's 229.7 mW.

Known limitations
-----------------

* The macros are empty cells in the GDS and have a typical Liberty view
  only, as in release 1.2, so their power and timing are estimates.
* The workload streams on kernel set B; a block that runs on set A gates
  set B instead.
* The clock pins of the raised macro gates see up to 123 ps of slew; the
  macro pins stay under 50 ps.
