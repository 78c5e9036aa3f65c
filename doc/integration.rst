Integration notes
=================

The controller carries sixteen copies of ``fdc``, each between one sequencer
output and one interpolator input. These notes give what the chip needs to
place, connect, clock and program a copy. The ports and registers are in the
interface document.

Views
-----

``make views`` writes the hand-off set under ``build/handoff/`` from the
routed database. Each timing model is written in a session that holds one
mode and one corner, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold misses at the top. The models and the
SDC come from the constraints without ``set_driving_cell``, so that the chip's
own drivers are not counted twice. No hand-off file sources a script or names
a path of the build machine, and ``make views`` fails if one does.

=========================  ====================================================  ===============  ==========
File                       Contents                                              Mode, corner     Run
=========================  ====================================================  ===============  ==========
``fdc.gds``                Layout, SRAM macros as empty cells                    all              014
``fdc.lef``                Abstract: pins, blockages, supply pins on M9          all              014
``fdc.v``                  Routed netlist without fill cells                     all              014
``fdc_func.sdc``           Clocks, port budgets and case values, flat            ``func``         014
``fdc_shift.sdc``          The same for scan shift at 10 ns                      ``shift``        014
``fdc_func_SS.lib``        Timing model                                          ``func``, SS     014
``fdc_func_TT.lib``        Timing model                                          ``func``, TT     014
``fdc_func_FF.lib``        Timing model                                          ``func``, FF     014
``fdc_shift_SS.lib``       Timing model with the scan ports' arcs                ``shift``, SS    014
``fdc_shift_TT.lib``       Timing model with the scan ports' arcs                ``shift``, TT    014
``fdc_shift_FF.lib``       Timing model with the scan ports' arcs                ``shift``, FF    014
``fdc_SS.spef``            Extracted parasitics                                  SS               014
``fdc_TT.spef``            Extracted parasitics                                  TT               014
``fdc_FF.spef``            Extracted parasitics                                  FF               014
``fdc_scan.def``           DEF ``SCANCHAINS`` section, 16 ordered chains         ``shift``        014
``fdc_scan.rpt``           Length, clock and inversion of each chain             ``shift``        014
=========================  ====================================================  ===============  ==========

One set of RC rules serves every corner, so the three SPEF files hold the
same values. The timing models leave out exceptions that name internal pins,
so the chip's timing run must take hold at the block's ports from the
models and check the block's inside by its own sign-off. The kit set-up
script (``flow/kit_setup.sh``) rebuilds the macro set from the installed
ASAP7 kit and leaves out the withdrawn 2048x39 macro.

Timing models
^^^^^^^^^^^^^

The Liberty models carry the block's derates (5% on cells and nets, 10% on
the macros) in every arc. The model writer puts them into the setup and hold
checks but leaves the clock-to-output arcs and the clock tree paths as
underated delays, so ``flow/model_derate.py`` scales those by 1.05 (late)
and 0.95 (early) after writing. A chip that times the block through its
model must set the block instance's derate to 1.0, or the derate is counted
twice::

   set_timing_derate -early 1.0 -cell_delay [get_cells u_fdc]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_fdc]

``make CONFIG=NAME check-models`` puts a register on every signal port of
the routed block and times the harness twice at SS and FF in both modes,
once flat (netlist and parasitics) and once through the model with the
instance derate at 1.0. Each input's setup and hold requirement and each
output's clock-to-output delay must agree within 2% or 5 ps, whichever is
larger.

==================  =====  ===================================  ===
Design              Ports  Worst difference                     Run
==================  =====  ===================================  ===
Release 1.2, P = 6  164    +2.95 ps (``scan_in[10]`` setup)     049
Release 1.2, P = 8  164    +1.62 ps (``scan_in[11]`` setup)     049
Release 1.3         164    +1.14 ps (``apb_pwdata[12]`` setup)  049
Release 1.4         164    +2.24 ps (``scan_in[11]`` setup)     049
Release 1.5         164    +3.14 ps (``scan_in[9]`` setup)      049
==================  =====  ===================================  ===

The models leave out the block's exceptions on the asynchronous resets.
``rst_n`` and ``presetn`` keep their setup (recovery) arcs in the model, which
agree with flat timing, but have no hold arc, because the constraints bound
them by ``set_max_delay -ignore_clock_latency`` to one core period and cut
their hold with ``set_false_path -hold``. These cover two paths each, into
the two stages of the reset synchronisers (``u_core_reset.async_stage`` and
``u_apb_reset.async_stage``). The chip must carry the same two exceptions
for these ports. The clock crossings between ``pclk`` and ``clk`` lie inside
the block and have no arc either.

SRAM macros
-----------

The 24 macros (``fakeram7_256x256``, ``fakeram_256x128``, ``fakeram_256x64``,
``fakeregfile_64x64`` and ``fakeregfile_128x64``) are streamed into
``fdc.gds`` as empty cells with their names. The chip's GDS merge must bring
their layouts. The block's DRC ran with the macros as black boxes, so the
rules inside and at the edge of each macro were not checked here.

The macros have a typical Liberty view only. Their timing carries a 10%
derate at every corner, and every figure that rests on a macro's view is an
estimate: setup and hold on paths to and from the macros, their clock pins'
insertion delay, the macro power and the static drop.

Placement and pins
------------------

* The block is a rectangle of 1.6 to 1, wide side north. Keep it in that
  orientation, because the pin sides follow the data flow.
* The sample input is on the north edge in its west half, to face the
  sequencer, and the correction output on the south edge in its west half,
  to face the interpolators.
* APB and ``pclk`` are on the west edge, the test pins at the south end of the
  west edge.
* ``clk`` enters at the southwest corner, beside the DAC clocking.
* Signals of the block use M2 to M7. The chip may route over the block on M8
  and M9 only where it joins the block's supply pins on M9.

Clocks
------

``clk`` is the flux DAC sample clock, 1.4 GHz or 1.6 GHz by speed grade
(see Speed grades), and the block's insertion delay
from the ``clk`` pin to its registers and macros is matched to the
interpolators' clock from the same corner: at most 380 ps at SS. The chip
should balance ``clk`` to the block's pin so that the sample ports see the
budgets below. ``pclk`` is the 100 MHz APB clock and may have any phase to
``clk``. In scan shift both clocks run at 10 ns.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, at SS
with 5% OCV.

==========================  =======================================  ===========
Ports                       Time used outside the block              Clock
==========================  =======================================  ===========
``in_*``                    320 ps of 714 ps                         ``clk``
``out_*``                   285 ps of 714 ps                         ``clk``
``apb_*``                   5 ns of 10 ns, each way                  ``pclk``
``scan_in``, ``scan_out``   20% of the period, in ``shift``          own chain's
==========================  =======================================  ===========

Inputs are taken as driven by a BUFx4 cell and outputs as loaded with 4 fF.
The table gives the 1.4 GHz grade. The 1.6 GHz grade keeps the time outside
the block and is described under Speed grades.

Resets and start-up
-------------------

``rst_n`` and ``presetn`` may be asserted asynchronously and must be held low
for at least 50 ns with both clocks running. Each passes two asynchronous
and two plain register stages in its own clock domain, so that every
register of the domain enters and leaves reset on the same edge:

=============================================  ==================================
Event                                          Time
=============================================  ==================================
``rst_n`` low to ``out_valid`` low             at most 4 ``clk`` cycles
``rst_n`` low to APB accesses refused          at most 3 ``pclk`` cycles
``rst_n`` high to APB accesses reaching core   4 ``pclk`` cycles
``presetn`` low to APB registers reset         3 ``pclk`` edges
Kernel clear sweep after ``rst_n`` high        256 ``clk`` cycles
Window sweep after ``CTRL.ENABLE``             256 ``clk`` cycles
Lock sample to first correction                1648 ``clk`` cycles
Block's last sample to first correction        640 ``clk`` cycles
=============================================  ==================================

After power-up, software does:

1. Release both resets and wait 256 ``clk`` cycles for the kernel sweep
   (``STATUS.SWEEP`` low). Kernel writes are refused until then.
2. Write the kernel of every lane and channel through ``KERNEL_ADDRESS`` and
   ``KERNEL_DATA``. The address advances by itself, so a whole set is 1 + P x
   1024 writes, and only non-zero coefficients need to be written.
3. Write ``COMMAND.SWAP``. While the block is not locked the loaded set
   becomes active at once.
4. Set ``CTRL.ENABLE``. The block sweeps its windows and past spectra and
   locks on the first channel-0 sample after that.
5. Corrections appear 1648 cycles after the lock sample. The sequencer's
   direct path must be built on the block latency of 640 cycles from a
   block's last sample to its first correction sample.

To change the kernel while streaming, write the new set into the shadow set,
write ``COMMAND.SWAP`` and wait for ``SWAP_PENDING`` to clear before writing
again.

Power
-----

The supply pins are on M9, where each rail has straps of 1.6 um in pairs at
an 8 um pitch. The static drop was signed off with the grid fed from a bump
map above the block, and the chip's bumps must be at least as dense:

==================  ==========================  ==========================
Rail                VDD                         VSS
==================  ==========================  ==========================
Bump rows           y = 25, 75, 125, 175 um     y = 25, 75, 125, 175 um
Bumps in a row      x = 25 um, then every 50    x = 50 um, then every 50
Pad                 16 um, feeding its rail's   16 um, feeding its rail's
                    M9 straps under it          M9 straps under it
Bumps and points    28 bumps, 224 points        24 bumps, 192 points
==================  ==========================  ==========================

Coordinates are from the block's southwest corner. The drop target is 3% per
rail, shared with the chip's grid above the block. The drop is read at the
power in operation, and both are in the table below. The macros were taken
at their Liberty power plus 6 mW for each 256x256, 3 mW for each 256x128 and
1.5 mW for each other macro, so the figures are pessimistic against the
macro power alone.

Power is given in two states, at TT with the routed block's parasitics and
the block testbench's workload as activity:

* In operation: four whole frames of streaming (4,096 cycles) after every
  lane reaches the output, the window that the workload run prints and
  sign-off takes (run 038). This is the figure for the chip's budget.
* Standby: clocks running and the datapath stopped while the kernels load
  over APB, from 20 to 80 us of the same run (``make standby-power``, run
  038). A block held in reset or with its clocks stopped was not measured.

==========================  ===============  ===============  ===============
Design                      In operation     Standby          Worst drop,
                                                              VDD and VSS
==========================  ===============  ===============  ===============
Release 1.2, P = 6          262.6 mW         229.7 mW         2.38% and 2.61%
Release 1.2, P = 8          298.2 mW         261.4 mW         2.62% and 2.96%
Release 1.3, 1.6 GHz grade  305.1 mW         263.4 mW         2.61% and 2.45%
Release 1.4, P = 6          223.3 mW         153.0 mW         2.28% and 2.50%
Release 1.5, P = 6          226.1 mW         154.8 mW         1.60% and 2.09%
==========================  ===============  ===============  ===============

Operation and drop are those of release 1.6's layouts (run 049); standby
was taken before release 1.6's fix (runs 038 to 046) and not again.

The macros' clock pins take their energy on every edge whatever the enable,
so standby is not far below operation.

Test
----

``scan_mode`` and ``scan_en`` are low in functional use. In test mode the
resets' asynchronous clear is held off, and each domain's reset comes from
two flops on the chains. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``, 15 on ``clk`` with 1,011 or 1,012 flops and chain 15 on
``pclk`` with 83. The ASAP7 scan flop has only an inverted output, so a chain
may invert its data. ``fdc_scan.def`` gives the order of every chain, and
``fdc_scan.rpt`` which chains invert. Each ``scan_out`` leaves through an AND
gate with ``scan_mode``, so it is low in functional use.

Derivative at P = 8
-------------------

The derivative is the same block with eight lanes and 512 taps, built by
``make CONFIG=fdc_p8`` into ``build/p8/`` and handed off from
``build/p8/handoff/`` with the same file names and the same set of views as
above. Its ports, registers, pin sides, clocks, port budgets, resets and
start-up are those of the release, with these differences:

* The outline is 368.064 by 230.040 um (84,669 um2), 1.6 to 1, with 28 SRAM
  macros: 16 ``fakeram_256x128``, 4 ``fakeram7_256x256``, 4
  ``fakeram_256x64`` and two of each register file.
* ``PARTITIONS`` reads 8, and a whole kernel set is 1 + 8 x 1024 writes.
* The supply straps on M9 are 2 um wide, each rail's 6 um apart, and M8
  likewise. The chip's bumps must be at least as dense as the map below, in
  which the last row lies 51.8 um below the top of the core.

==================  ==========================  ==========================
Rail                VDD                         VSS
==================  ==========================  ==========================
Bump rows           y = 25, 75, 125, 175 um     y = 25, 75, 125, 175 um
Bumps in a row      x = 25 um, then every 50    x = 50 um, then every 50
Pad                 16 um, feeding its rail's   16 um, feeding its rail's
                    M9 straps under it          M9 straps under it
Bumps and points    28 bumps, 304 points        28 bumps, 288 points
==================  ==========================  ==========================

The worst drop per rail is in the table of section Power; it rests on the
macros' Liberty power and the specification's macro figures, as for the
release. The insertion delay of ``clk`` at SS is 360.0 ps over every
register and macro clock pin, against 328.3 ps at P = 6 (the project's
measure, run 049), so a chip that places both kinds of block must balance
``clk`` to each on its own.

Release 1.2
-----------

Release 1.2 made ``SYNC_ERRORS``, ``EMPTY_CYCLES``, ``RELOCKS`` and
``SWAPS_IGNORED`` clear on a read as well as on a write, and put spare cells
into every block. At P = 6 it was delivered as a metal-only change of the
base layout of ``signoff/fdc_base.toml``: 12 spares (four AO22 pairs and four
NOR2), which re-spun M1 to M4 and V1 to V3 (run 026). That patch is
``eco/read_clear.eco``, kept outside the build (README, section Earlier
metal changes). At P = 8 the derivative took the change and its spares
through the normal flow, so its layout differed from release 1.1.

* Spare cells lie in clusters named ``spare_c*``, each with its own TIELO
  and TIEHI, for a later metal fix at the chip (their counts are under
  Release 1.6).
* The counters' access is RC/WC (interface document). Software that read a
  counter and then cleared it by a write now loses nothing between the two,
  and the clearing write may be left out.

Speed grades
------------

The block at P = 6 comes in two speed grades, release 1.2 at 1.4 GHz and
release 1.3 at 1.6 GHz. Both have the same footprint, so a chip drawn for
one grade can take the other:

* the outline, 342.576 by 214.110 um
* every signal pin, with its name, layer, position and size
* the M9 supply straps, on the same centres at an 8 um pitch
* the bump feed points of the map under Power

Function, ports, registers, cycle behaviour, resets, start-up, pin sides,
the time outside the block at the ports and the limit on clock insertion are
the same. The 1.6 GHz grade is built by ``make CONFIG=fdc_1600`` into
``build/1600/`` and handed off from ``build/1600/handoff/`` with the same
file names and views as above, written at 625 ps. These differ:

==================================  ==================  =========================
Figure                              1.4 GHz             1.6 GHz
==================================  ==================  =========================
``clk`` period                      714 ps              625 ps
``in_*`` to the first register      369 ps              280 ps
Last register to ``out_*``          404 ps              315 ps
Crossing bound                      714 ps              625 ps
M8 straps, each rail                1.6 um at 8 um      2 um at 6 um
==================================  ==================  =========================

The block's share of the period is what remains inside it after the 320 and
285 ps outside and 25 ps of setup uncertainty. The power of both grades
is sign-off's in operation (section Power); the plan's estimate of 265 to
275 mW for the 1.6 GHz grade was scaled from release 1.2's whole-run figure.
M8 lies inside the block and carries no pins. The layout of the 1.6 GHz grade
is new, so its clock insertion delay is not release 1.2's, and the chip
balances ``clk`` to the grade that it carries.

Release 1.4
-----------

Release 1.4 is the P = 6 block at 1.4 GHz with its idle macros clock-gated,
built by ``make CONFIG=fdc_lp`` into ``build/lp/`` and handed off from
``build/lp/handoff/`` with the same file names and views as release 1.2. Its
function, ports, registers, cycle behaviour, resets, start-up, clock, port
budgets, outline, signal pins, M9 straps and bump feed points are release
1.2's at P = 6, so a chip drawn for release 1.2 takes it in its place. These
differ:

* Power in operation and in standby is lower than release 1.2's (section
  Power).
* Each of the 20 single-port macros is clocked through a clock gate of its
  own (``u_gate`` in its memory wrapper), open in exactly the cycles in
  which the macro reads or writes, and in every cycle of reset and of scan
  shift. The four register files stay on the free clock.
* The layout is new, so the clock insertion delay (326.4 ps at SS, run
  049), the scan chains' order and the hold padding are not release 1.2's.
  The chip balances ``clk`` to the block it carries.

Release 1.5
-----------

Release 1.5 is release 1.4's block in a smaller outline, built by ``make
CONFIG=fdc_compact`` into ``build/compact/`` and handed off from
``build/compact/handoff/`` with the same file names and views. Its function,
ports, registers, cycle behaviour, resets, start-up, clock, port budgets and
power in operation (section Power) follow release 1.4. It is a different
footprint: its outline, pin positions, supply straps and bump map are its
own, and a chip drawn for release 1.2 or 1.4 does not take it in their
place.

=========================  ===================================  ===================================
Footprint                  Release 1.4 (and 1.2)                Release 1.5
=========================  ===================================  ===================================
Die                        342.576 x 214.110 um, 73,349 um2     323.136 x 201.960 um, 65,260.5 um2
Core, from the die's       3.024 um west and east, 3.240 um     the same margins
edges                      south and north
Sample inputs, north       21 pins on M5, x = 37.2 to 79.3 um   21 pins on M5, x = 24.0 to 108.5 um
Correction outputs, south  21 pins on M5, x = 35.0 to 43.6 um   21 pins on M5, x = 23.6 to 26.9 um
APB, west                  88 pins on M4, y = 47.2 to 166.9 um  88 pins on M4, y = 47.2 to 154.7 um
``pclk``, ``presetn``      west, y = 120.6 and 53.2 um          west, y = 112.8 and 73.5 um
Test pins, west            y = 6.1 to 45.2 um                   y = 6.1 to 45.2 um
``clk``, ``rst_n``         south, x = 4.0 and 10.2 um           south, x = 4.0 and 7.1 um
M9 straps, 1.6 um          42 VDD from x = 9.024 um, 42 VSS     39 VDD from x = 9.024 um, 40 VSS
                           from 5.024 um, 8 um pitch each       from 5.024 um, 8 um pitch each
Bumps                      28 VDD, 24 VSS                       24 VDD, 24 VSS
=========================  ===================================  ===================================

Pin positions are the centres of the pins from the die's southwest corner;
every pin's exact place is in the abstract (``fdc.lef``). The bump rows keep
their 50 um pitch from y = 25 um, so all four rows fit the 201.96 um die;
the last row lies 23.7 um below the core's top, and the four positions that
the narrower die loses are VDD, so the east-most VDD column stands 48 um
from the east edge. The feed points that sign-off took are in
``signoff/fdc_compact_bumps.toml``, generated from the routed DEF. The worst
drop lies at the inverse FFT's delay-line register file (81.3, 17.4 um) on
both rails (run 049).

The layout is new, so the clock insertion delay (345.4 ps at SS, run 049),
the scan chains' order and the hold padding are not release 1.4's.

Release 1.6
-----------

Release 1.6 keeps every footprint, pin, grid and bump map. The GDS, the
netlists, the parasitics and the timing views of all five released designs
are new. Software sees the fixes only in the first blocks of a lock that
starts with a swap request and in ``OUTPUT_HIGH_WATER`` read after a clear.

* Release 1.2 at P = 6 takes the fix as a metal-only change of the base, on
  top of release 1.2's: ``make`` builds the base in ``build/base``, applies
  ``eco/metal_p6.eco`` to a copy of its routed block and writes the hand-off
  set under ``build/eco/handoff/``. The patch takes 42 of the base's 1,391
  spares, release 1.2's 12 and 30 more, and re-spins M1 to M7 and V1 to V6
  (run 048). M8, M9, V7 to V9 and the pad layer are the base's, as are the
  outline, the pins and their order, the placement, the base layers and the
  clock tree, whose nets are none of the 109 routed again.
* The other four are laid out again, with new scan chain orders and hold
  padding, and carry free spares of their own: 1,709 at P = 8, and 1,430,
  1,437 and 1,211 in releases 1.3, 1.4 and 1.5 (run 049).

Not run
-------

* DRC inside the SRAM macros, which are empty cells here. The deck ran on a
  sample of the die's windows, drawn by wire density.
* Flat timing of a chip with these models. The models were checked against
  the block's flat timing in a harness with a register on every port (run
  032), not inside a chip.
* Any silicon measurement.
