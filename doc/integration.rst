Integration notes
=================

The controller carries sixteen copies of ``fdc``, each between one sequencer
output and one interpolator input. These notes give what the chip needs to
place, connect, clock and program a copy. The ports and registers are in the
interface document.

Views
-----

``make views`` writes the hand-off set under ``build/handoff/``: the GDS, a
LEF abstract, Liberty timing views for the slow, typical and fast corners,
the final netlist, SPEF for each corner and the SDC of each mode. The kit
set-up script (``flow/kit_setup.sh``) rebuilds the macro set from the
installed ASAP7 kit and leaves out the withdrawn 2048x39 macro.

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

``clk`` is the 1.4 GHz flux DAC sample clock, and the block's insertion delay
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
``scan_in``, ``scan_out``   20% of the period, in ``shift``           own chain's
==========================  =======================================  ===========

Inputs are taken as driven by a BUFx4 cell and outputs as loaded with 4 fF.

Resets and start-up
-------------------

``rst_n`` and ``presetn`` may be asserted asynchronously and must be held low
for at least 50 ns with both clocks running. After power-up, software does:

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

The supply pins are on M9. Feed each rail from bumps above the block at a
pitch of 50 um or less. The block's static drop is held to its share of the
3% budget per rail, with the macros taken at 6 mW for each 256x256, 3 mW for
each 256x128 and 1.5 mW for each other macro.

Test
----

``scan_mode`` and ``scan_en`` are low in functional use. In test mode the
resets' asynchronous clear is held off, and each domain's reset comes from
two flops on the chains. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``, 15 on ``clk`` and chain 15 on ``pclk``. The ASAP7 scan flop
has only an inverted output, so a chain may invert its data; the chain order
and lengths are written by the scan stage to ``build/flow/reports/scan_chains.rpt``.
