Release 1.5
===========

Release 1.5 of ``fdc`` is release 1.4's block in the chip's smaller slot for
it: release 1.4's RTL with the read-to-clear patch and the macro clock gates,
P = 6, 24 macros, 714 ps, 640 cycles of latency and every target of
``fdc_lp``, laid out at 70% utilization of its synthesized cell and macro
area instead of 62%. The die is 323.136 x 201.960 um, 65,260.5 um2, 89.0% of
release 1.2's. It is a new footprint, with its own LEF, pins, grid and bump
map (see the integration notes, section Release 1.5).

==================  =============================  ===========================  ===========================
Design              Configuration                  Built by                     Hand-off views
==================  =============================  ===========================  ===========================
Release 1.5, P = 6  ``signoff/fdc_compact.toml``   ``make CONFIG=fdc_compact``  ``build/compact/handoff/``
==================  =============================  ===========================  ===========================

The views are those of release 1.2, written from the new layout: GDS,
abstract LEF, Liberty by mode (``func``, ``shift``) and corner (SS, TT, FF),
netlist, SPEF by corner, the SDC of both modes and the scan DEF. The Liberty
models were compared with the block's flat timing (``make check-models``:
1,312 times of 164 ports in 4 runs agree, run 046).

Sign-off
--------

==============================================================  ================================  ===
Run                                                             Verdict                           Run
==============================================================  ================================  ===
``make CONFIG=fdc_compact signoff --record``, clean checkout     SIGNOFF PASS, 28 passed, every    046
of d757984                                                      own check passed
``signoff run --release`` on that build                         SIGNOFF PASS, 29 passed           046
==============================================================  ================================  ===

The die area goal of at most 65,300 um2 and the power goal of at most
236.2 mW stand in the locked limits, and sign-off's ``goals`` check reads
65,260.5 um2 and 227.2 mW. The README's targets table has every figure with
its run.

What changed
------------

* The configuration fixes the die at the chip's slot. The east field keeps
  release 1.2's width and channels, and the west field stacks each of its
  pairs in one column: the input window's two macros (the output buffer's
  in the south), and the two register files, one row apart, facing across
  the west field's logic. The floorplan stops where a field would be more
  than 70% full; the west field is 62.6% full of its units' synthesized
  cells, the east 39.0%.
* The spare clusters and the channel congestion report take a stacked
  column's edge toward the band as the mouth of its channel.
* Hold at the ports is repaired in a session of each corner, TT included,
  with the constraints read over the session's wires, so that each port
  counts from the register that sign-off takes. The flow still reads the
  inputs up to 6 ps better than sign-off, so release 1.4's 25 ps margin at
  the ports stays (run 044).
* After each hold repair, loads that keep their hold without a shared hold
  cell move ahead of it. On the routed block no hold cell on the paths
  within 30 ps of the worst setup drives more than one load (release 1.4:
  4 of 118).
* Layout holds every slew 10% inside the cells' 320 ps limit, after the
  first sign-off found two hold cells over it at SS (run 045).
* The other designs keep their flows and bytes: every new setting is off
  for them.

Figures
-------

=======================================  ===================  ===================
Figure                                   Release 1.4 (042)    Release 1.5 (046)
=======================================  ===================  ===================
Die                                      73,349 um2           65,260.5 um2
Utilization, synthesized over the core   62.0%                69.9%
Utilization, routed, every placed cell   65.3%                73.9%
West field, east field, routed           49.7%, 40.5%         65.5%, 58.0%
Power in operation                       222.4 mW             227.2 mW
Standby, 20 to 80 us                     153.0 mW             154.8 mW
Static drop, VDD and VSS                 2.28%, 2.50%         1.64%, 2.06%
Setup at SS                              +45.4 ps             +48.1 ps
Hold at FF, TT and SS                    +11.4, +19.0,        +12.4, +18.9,
                                         +31.0 ps             +27.4 ps
Clock insertion and skew at SS           343.4, 52.8 ps       334.3, 43.8 ps
Slew into the macro pins' drivers        123.2 ps             72.4 ps
Placed cells                             91,358               92,747
SLVT share                               4.2%                 15.8%
=======================================  ===================  ===================

Power by group
--------------

=====================  ===========  ===========
Group, in operation    Release 1.4  Release 1.5
=====================  ===========  ===========
Macros, Liberty        71.4 mW      71.5 mW
Macros, fixed figure   72.0 mW      72.0 mW
Registers              36.8 mW      38.6 mW
Combinational logic    28.3 mW      30.5 mW
Clock tree             11.9 mW      12.7 mW
Hold cells             1.4 mW       1.5 mW
Clock gates            0.6 mW       0.5 mW
Whole block            222.4 mW     227.2 mW
=====================  ===========  ===========

The registers and the logic take 4 mW more in the fuller fields, where
timing repair took more SLVT cells (15.8% against 4.2%) and more buffers.

Known limitations
-----------------

* The macros are empty cells in the GDS and have a typical Liberty view
  only, as in every release, so their power and timing are estimates.
* The flow reads the inputs' hold up to 6 ps better than sign-off, since
  its extraction and sign-off's differ; the 25 ps margin at the ports covers
  it (run 044).
* The bank channels are the block's fullest places on global routes
  (97% to 100% of their tracks at the worst row); the block routed clean.
