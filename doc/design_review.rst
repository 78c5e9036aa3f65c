Design review
=============

The plan was reviewed before design work against the requirements alone,
with concrete cases worked through it. Each finding below holds for the plan
as it stood, and the specification carries the fix. The last column names
the test or run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Channel 0 at a constant 1000 with H[0] = 0.77 and H[64] = 0.49. A complex multiply of the packed slot 0 puts A[0] H[64] into the Nyquist bin, so the output alternates between 1255 and 284 instead of holding 770. The merge also gave W[0] twice and never W[64].
     - High
     - Slot 0 multiplied as two real products (Xr Hr, Xi Hi). The merge unpacks slot 0 into W[0] and W[64]. The model is checked against a floating-point direct convolution.
     - Model check ``dc_gain_770``; bench run ``review`` (constant, Nyquist tone, kernel with different DC and Nyquist gains)
   * - R2
     - Pair 7's old-set block is read by the lanes until about 1,090 cycles after the swap frame's start. Software that sees pending clear at the frame boundary and writes a coefficient corrupts that block or meets the datapath read on the single-port macro.
     - High
     - The set travels with each block. Pending clears only after the last old-set product has left the bin adder, and kernel writes get PSLVERR until then.
     - Bench run ``swap``: a kernel write in the first APB cycle after pending clears, with every output block checked
   * - R3
     - Software loads the shadow set while disabled, swaps and enables, and the sweep zeroes both sets. A kernel write just after core reset lands behind the sweep pointer.
     - High
     - Kernel sets are cleared only after a core reset. Enable and re-lock clear windows and past spectra only. Kernel accesses during any sweep get PSLVERR.
     - Bench run ``start``: load, swap and enable with the output checked, and kernel writes in the first cycle after core reset and after enable
   * - R4
     - The sequencer slips one cycle. Every later sample sets the sync error and is taken as the due channel's, so line c+1 is corrected from line c's waveform for good.
     - Medium
     - Re-lock on two out-of-phase channel-0 samples 16 cycles apart, with a sweep of windows and past spectra and ``out_valid`` low until the first new block is due. Kernels are kept and re-locks counted.
     - Bench run ``relock``
   * - R5
     - Channels 2j and 2j+1 at plus and minus full scale, 64 samples each, offset by 32. Im X[1] reaches 41,712 and a 16-bit packed transform saturates A[1] with 4,472 LSB of error.
     - Medium
     - One guard bit, 17-bit words through the forward transform into the split, whose halving returns each channel to 16 bits.
     - Model check ``full_scale_pair``; bench run ``review``
   * - R6
     - A register behind a clock gate whose enable is low during reset keeps its random start value, and a read after reset returns it.
     - Medium
     - The clock-gate wrapper forces its enable while its domain's reset is asserted.
     - Gate-level bench runs from random starts; four-state simulation with no unknown control output after reset
   * - R7
     - With the south tier in R0 and MY, the channel between the odd-bank macros carries 822 wires against 673 tracks.
     - Medium
     - South tier in MX and R180, so both tiers' read ports face the middle band.
     - Global route of the first full floorplan with its congestion map in ``runs/``; the floorplan check holds the orientations
   * - R8
     - At P = 4 and 62% the band between the tiers is 16 to 18 um for lane cells that need 113 to 116% of it.
     - Medium
     - The floorplan script derives tile, channel and band sizes from P and the synthesized area. At P of 4 or less the tiers are redesigned before placement.
     - Placement at the P that trial synthesis sets, recorded in ``runs/``

Second review
-------------

A second reading of the plan raised three more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The reset synchronisers assert asynchronously and drive synchronous resets. An APB reset a few hundred picoseconds before the ``pclk`` edge that raises a request can miss the request flop but clear the address and data flops, so the core carries out a write to a wrong address. Timing analysis does not time the asynchronous assertion, and zero-delay simulation resets every flop on one edge.
     - High
     - Two plain flops after each synchroniser. Every synchronous reset and clock-gate override is driven from the second, so assertion and release are both synchronous and timed.
     - Bench run ``reset_transfer`` (each reset in every cycle of a transfer); timing of the reset nets at sign-off
   * - S2
     - Re-lock restarts the counter while the sweep is still clearing. Pair 1's transform reads words the sweep has not reached, and its spectrum is written back behind the sweep pointer, so stale spectra feed valid outputs for five blocks. The counter also started on a sample that the sweep refuses.
     - High
     - On re-lock the schedule stops, every unit is flushed and the sweep completes. Only then does the block lock to the next valid channel-0 sample, at least 300 cycles after the re-lock. Enable follows the same sequence.
     - Bench runs ``relock`` and ``relock_late`` (flush early in an inverse transform block), checked against the model cycle by cycle after the new lock
   * - S3
     - Both sets are zero after reset and only the shadow set can be written. A swap waits for a frame start, which needs a lock, so a driver that waits for the swap before enabling hangs, and one that enables first sends samples 0 to 55 of channels 14 and 15 through the zero set.
     - Medium
     - While the block is not locked its pipeline is empty, and a swap completes at once for every pair. The block-boundary rule stays for a running stream.
     - Bench run ``start``: ``ACTIVE_SET`` changes at once while disabled and the first outputs match the loaded kernel

Noted without a fault
---------------------

* The kernel read has about 160 ps of slack, not 300, because three AO22
  select levels cost 110 to 140 ps and skew and OCV come on top.
* The clock insertion over a trunk of about 500 um on wide M7 comes to about
  310 to 330 ps against 380.
* Static drop is 1.6% with 20% of M8 and M9 per rail and feeds 50 um apart,
  and 3.3% with 10%, so the mesh starts at 20%.
* The frame and slot stagger, the input window's read and overwrite order,
  the split and merge reorder depths (33 and 64 cycles), the past-spectra
  banking across pair boundaries, the output buffer peak, the latency, the
  handshake under one-sided resets, the macro counts over P = 2 to 8 and the
  port and pin budgets were worked through and found sound.
