Fredericia-FDC long-tail corrector: specification
==================================================

The block ``fdc`` removes the long-tail distortion of 16 flux lines. It takes
the sequencer's waveform, decimated to 87.5 MS/s per line, as one 16-bit
sample per cycle of the 1.4 GHz core clock, channels 0 to 15 in turn, and
returns one 16-bit correction sample per cycle in the same channel order to
the interpolators. The short-time-constant correction stays in the
interpolators. The controller carries sixteen copies of the block.

Each channel's correction is its input convolved with that channel's inverse
tail response of P x 64 taps. We compute it by uniformly partitioned
overlap-save convolution: 64-sample blocks, 128-point transforms with two real
channels packed per complex transform, and P kernel partitions of 64 taps
multiplied in P lanes and summed per bin. P is the parameter ``PARTITIONS``,
planned at 6 (384 taps, 4.4 us of tail) and legal from 2 to 8. Release 1.0
is built at P = 6, and a derivative at P = 8 (512 taps, 5.9 us) is built
from the same RTL under a configuration of its own. The section on the
derivative gives what changes with P. Release 1.2 adds spare cells to both
and read-to-clear counters, made at P = 6 as a metal-only change of a
signed-off base. Release 1.3 adds a 1.6 GHz speed grade of the P = 6 block
on release 1.2's footprint (last section).

What is seen at the ports and registers is in the interface document. This
document gives the schedule, the arithmetic, the units and memories, the
latency and buffer counts, the control sequences, clocks and resets, the
floorplan and the timing budget.

RTL freeze
----------

The RTL is frozen at commit 1315d39, with the die outline that 62%
utilization gave at P = 6: 342.576 by 214.110 um, core 336.528 by
207.630 um. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in ``runs/`` with that reason.
The one change since, at commit fd9b5f9, takes the default of
``PARTITIONS`` from the define ``FDC_PARTITIONS`` (``rtl/fdc_partitions.vh``,
6 unless a configuration sets it), for review finding D1. The release's
synthesized netlist, routed DEF and GDS are byte-identical to run 014's
(run 020).

Data flow
---------

.. code-block:: text

   in_* --> input window --> forward FFT --> split --> past-spectra delay line
                                                           |
                       P MAC lanes (kernel sets A/B) <-----+
                                 |
                            bin adder --> merge --> inverse FFT --> output buffer --> out_*

Channels are packed in pairs. Pair j holds channel 2j in the real part and
channel 2j+1 in the imaginary part. One forward transform of 128 points is
due every 128 cycles, and the eight pairs share it in turn, so both
transforms run back to back at one complex sample per cycle. After the split
the two channels of a pair alternate, one spectrum value per cycle, and
every lane works in every cycle.

Frame and schedule
------------------

A frame is 1024 cycles, 64 samples of each channel. The frame counter locks
to the first valid channel-0 sample after the clear sweep (the lock cycle
T0), and from then on the schedule runs from the counter alone. All cycles
below count from T0, and fc is the frame cycle (t - T0) mod 1024.

* Sample n of channel c is at the port in cycle 16n + c.
* The blocks of pair j begin at stream sample 8j + 64b, so the pairs' blocks
  are staggered by 8 samples and one block ends every 128 cycles.
* The forward transform of pair j's block b reads its window, samples
  8j + 64b - 64 to 8j + 64b + 63 of both channels oldest first, one per cycle
  from cycle t_s(j, b) = 1024b + 128j + 900. Pair 0 starts at fc = 900 and
  pair j >= 1 at fc = 128j - 124 of the next frame.
* Every slot from T0 on runs. The first is pair 1's block -1 at cycle 4,
  whose window is mostly the zeros that the sweep left.

The offset of 900 is the least that works for the worst pair, as the
window proof below shows. It puts the wait for the slot at 0 to 14 cycles
(2j cycles less for pair j than for pair 7).

Input window proof
^^^^^^^^^^^^^^^^^^

The input window keeps 128 samples per channel, one full window, in two
256x64 macros. Sample m of channel c lives in macro m[0] at word
{c[3:2], m[6:1]}, bits 16 c[1:0] + 15 to 16 c[1:0]. The sample port is
registered once, four channels are gathered, and the group word of channels
4g to 4g+3 is written in cycle 16m + 4g + 4, or one cycle later when the
transform reads the same macro in that cycle. The transform reads
consecutive samples, so it alternates between the macros and a write never
waits longer.

* Written before read. The newest sample of the window, m = 8j + 64b + 63,
  is written by the end of cycle 1024b + 128j + 1008 + 4g + 5 with g = j div 2.
  The transform reads it in cycle t_s + 127 = 1024b + 128j + 1027. The worst
  case, pairs 6 and 7 (g = 3), leaves one cycle between the write and the
  read. Each older sample is written 16 cycles earlier and read one cycle
  earlier, so its margin is larger.
* Read before overwritten. Sample m = 8j + 64b - 64 + i (i = 0 to 63) is
  read for the last time in cycle t_s(j, b) + i and is overwritten by sample
  m + 128, written no earlier than cycle 1024b + 128j + 1028 + 16i + 4g. The
  gap is 128 + 15i + 4g cycles, at least 128.

Both hold for every pair and every block, so the schedule needs no check in
hardware. The testbench checks the output of every channel, which would show
any sample read early or late.

Arithmetic
----------

The reference model (``model/fdc_arith.py`` for the datapath,
``model/fdc_model.py`` for the block at its ports) is bit exact to this
section, and the RTL is bit exact to the model.

=======================  ===============  ==============================================================
Step                     Word             Rule
=======================  ===============  ==============================================================
Input                    16 + 16 bits     Pair packed as real = channel 2j, imaginary = channel 2j+1
Forward FFT stages       17 + 17 bits     Butterfly, then (x + 1) >> 1, then saturate to 17 bits
Forward -j rotations     17 + 17 bits     (re, im) -> (im, -re), saturated
Twiddle multiply         17 x 16 bits     Q2.14 twiddles, (a w + 2^13) >> 14, saturate
Split                    16 + 16 bits     A = (Z[k] + conj Z[128-k]) / 2, B = (Z[k] - conj Z[128-k]) / 2j, halved as above, saturated to 16 bits
Slot 0                   16 + 16 bits     A = (Re Z[0], Re Z[64]), B = (Im Z[0], Im Z[64]), saturated to 16 bits
Kernel                   16 + 16 bits     Q1.15, slot 0 = (H[0], H[64])
Lane product             33 + 33 bits     Full complex product; slot 0 = (Xr Hr, Xi Hi)
Bin sum                  24 + 24 bits     Sum of P products, (s + 2^7) >> 8, saturate to 24 bits
Merge                    25 + 25 bits     W[k] = A + jB, W[128-k] = conj A + j conj B; W[0] and W[64] from slot 0
Inverse FFT stages       25 + 25 bits     Conjugate twiddles, +j rotations, halving as forward
Output                   16 bits          Samples 64 to 127 of the inverse transform, saturated to 16 bits
=======================  ===============  ==============================================================

The forward transform is radix-2^2 with decimation in frequency: stage pairs
of spans (64, 32), (16, 8) and (4, 2), a -j rotation of the last quarter of
each group after the first stage of a pair, a twiddle multiply after the
second, and a last stage of span 1. The inverse transform is its transpose,
with decimation in time: span 1, then pairs (2, 4), (8, 16) and (32, 64) with
the twiddle multiply before the first stage of a pair and a +j rotation
between its stages. Each radix-2 stage halves, so the forward result is
DFT/128 and the inverse result is the inverse DFT.

Scaling follows from the formats. With X = DFT(x)/128 from the forward
transform and H in Q1.15, the bin sum shifted by 8 is DFT(x) DFT(h) in
sample units, so the inverse transform gives the convolution with no further
scaling. A kernel whose spectrum stays inside the unit circle fits Q1.15,
which a tail correction of a few percent always does.

The forward words carry one guard bit. A packed pair at full scale reaches
sqrt(2) times a single channel's range (Im X[1] = 41,712 for two full-scale
square waves offset by 32 samples), which 17 bits hold, and the split's
halving brings each channel back to 16 bits.

Slot 0 packs two real values, DC in the real part and Nyquist in the
imaginary part, for spectra and kernels alike. A lane forms the two real
products Xr Hr and Xi Hi there and drops the cross products, and the merge
unpacks slot 0 into W[0] and W[64]. Multiplying slot 0 as a complex bin would
put A[0] H[64] into the Nyquist bin.

The model is checked against a floating-point direct convolution
(``model/check_model.py``), with DC, Nyquist, full-scale two-channel and
random cases.

Units and memories
------------------

=======================  ==============================================================================  =========================================================  ==============================
Unit                     Module                                                                          Work per cycle                                             Memories
=======================  ==============================================================================  =========================================================  ==============================
Schedule                 ``fdc_schedule``                                                                Lock, frame counter, slots and tags, sweep, swap, re-lock  none
Control                  ``fdc_csr``                                                                     APB slave, registers, kernel loader, crossing              none
Input window             ``fdc_input_window`` Gathers 4 channels into a word, reads 32 bits for the FFT  2 x 256x64
Forward FFT              ``fdc_fft_forward``                                                             Radix-2^2 SDF, decimation in frequency                     1 x 64x64 1R1W (span-64 delay)
Split                    ``fdc_split``                                                                   Reorders and separates the two real channels               1 x 128x64 1R1W
Past-spectra delay line  ``fdc_spectra_delay`` One 256-bit read and one write-back, banks alternating    4 x 256x256
MAC lane (P)             ``fdc_mac_lane``                                                                Kernel read, 3 select levels, 16-bit complex multiply      2 x 256x128 (sets A and B)
Bin adder                ``fdc_bin_adder``                                                               Sums the P products of one bin                             none
Merge                    ``fdc_merge``                                                                   Forms the packed spectrum in bit-reversed order            1 x 128x64 1R1W
Inverse FFT              ``fdc_fft_inverse``                                                             Radix-2^2 SDF, decimation in time                          1 x 64x64 1R1W (span-64 delay)
Output buffer            ``fdc_output_buffer`` Discards the first 64 outputs, holds and drains blocks    2 x 256x64
=======================  ==============================================================================  =========================================================  ==============================

Every memory sits behind a wrapper (``fdc_sram_256x128``, ``fdc_sram_256x256``,
``fdc_sram_256x64``, ``fdc_regfile_64x64``, ``fdc_regfile_128x64``), and so do
the clock gate (``fdc_clock_gate``) and the synchronisers (``fdc_sync``,
``fdc_reset_sync``). The macros are the kit's ``fakeram_256x128``,
``fakeram7_256x256``, ``fakeram_256x64``, ``fakeregfile_64x64`` and
``fakeregfile_128x64``: 2P + 12 macros, 24 at P = 6. The kit set-up script
builds the macro set from the installed kit and leaves the withdrawn 2048x39
macro out, and a check fails on any netlist, DEF or GDS that holds one.

Streams and slot order
^^^^^^^^^^^^^^^^^^^^^^

Units pass blocks as streams of 128 cycles with a valid bit, a first-cycle
mark and a tag {set, block parity, pair} that stays with the block. Each unit
has a fixed latency from its input's first cycle to its output's.

The forward transform leaves in bit-reversed order, and the split needs bins
k and 128 - k together. It takes the 64 slots in the order in which both
their bins have arrived (0, 32, 48, 16, 24, 40, 56, 8, ... , 31, 33, 63, 1;
the full table is ``slot_order`` in the model), and reads the reorder memory
once per cycle: bin k at 33 + 2m and bin 128 - k at 34 + 2m after the
transform's first output, for the slot at place m. 33 is the least offset at
which every bin has been written before its read, and no bin is overwritten
by the next transform before its read (33 cycles to spare). The split then
emits channel 2j and channel 2j+1 of each slot in turn.

The merge writes W[k] and W[128-k] of each slot into its reorder memory in
two cycles and reads them back in bit-reversed order for the inverse
transform, position p at 64 + p cycles after its first input, again the
least offset that works, with 33 cycles to spare against the next block.

Word layouts
^^^^^^^^^^^^

* Past spectra. One 256-bit word per channel and slot holds eight
  spectra, X(k-1) in bits 31:0 up to X(k-8) in bits 255:224. Lanes 1 to 7
  take X(k-1) to X(k-7), and X(k-8) drops out at the write-back. Even channels
  live in banks 0 (pairs 0 to 3) and 1 (pairs 4 to 7), odd channels in banks
  2 and 3, at address {pair[1:0], m}. Because the split alternates channels,
  a bank is read in one cycle and written back in the next. The write-back
  shifts the word by one spectrum and inserts the current X(k).
* Kernel. Per lane, set A and set B each have a 256x128 macro. A word holds
  four coefficients in processing order, at address {pair, m[5:1]}: bits
  31:0 channel 2j at place 2q, 63:32 channel 2j+1 at 2q, 95:64 channel 2j at
  2q+1 and 127:96 channel 2j+1 at 2q+1. The macro of the block's set is read
  in every cycle, and two levels of word select and one of set select feed
  the multiplier register with no register between. The other set's macro is
  never read by the datapath, so the loader can read-modify-write it at any
  time (the macro has no write mask).
* Output buffer. 128 samples per channel in two 256x64 macros, macro
  pair[2], address {pair[1:0], m[6:1]}, each word holding samples m and m+1
  (m even) of both channels of a pair. Writes happen in odd frame cycles and
  reads in even ones, so they never meet on a macro.

Latency and buffers
-------------------

The latency is exactly 640 cycles from a block's last input sample to the
block's first correction sample, for every channel, every P and either set.
The sequencer's direct path is built on this figure, so the output buffer
holds each block until it is due, and the drain runs from the frame counter
alone: channel c's sample m leaves in cycle T0 + 1648 + 16m + c. The
processing latency only has to be short enough.

Buffer sizing
^^^^^^^^^^^^^

We size both buffers by counting each 64-sample burst against the one-in-16
drain cycle by cycle and taking the peak, the method of "Sizing a FIFO from
Burst Arithmetic" (model answer). As its note on the last word says, the
count must hold at the edge where a write and a read meet, so we count a
sample from the cycle after its write until the cycle in which its last read
is issued.

* Input window. A channel's samples arrive one in 16 cycles and are released
  64 at once, one per cycle, when the next block's transform reads its old
  half. The worst channel, channel 0 at fc = 897, holds 121 samples of its
  128 places.
* Output buffer. A pair's block arrives as a burst of 64 samples per channel
  in 64 cycles, written in cycles t_s + 468 to t_s + 531, and drains at one
  sample per channel in 16 cycles. The previous block's drain reads fall in
  cycles t_s - 278 + 2j + 16i, so by the end of the burst 51 of its samples
  have been read and 13 remain beside the 64 new ones. Counting a sample from
  its write through the cycle of its drain read, the peak is 78 of 128
  places.

Both marks are readable over APB, and the testbench checks 121 and 78 after a
start at every channel phase. The input window reports a pair's count at each
sample of its two channels. The output buffer reports a pair's count after
each write and before each drain read of that pair, the only cycles in which
it changes, so its mark sees every count within 16 cycles.

Latency
^^^^^^^

The processing latency L is the sum of the units' latencies, with no
register between units:

=========================  ======
Step                       Cycles
=========================  ======
Input window read          2
Forward FFT                144
Split (33 reorder + 4)     37
Past-spectra delay line    2
Lanes and bin adder        9
Merge (64 reorder + 2)     66
Inverse FFT                144
L                          404
=========================  ======

The first kept output of pair j's block b (inverse position 64) is written
into the output buffer by cycle t_s + L + 67 and read in cycle t_s + 746 + 2j,
so 274 cycles are left, and L may grow to 678 before the 640-cycle figure is
at risk. Every stage added for timing comes out of this hold and not out of
the latency. At P = 2 the bin adder is two cycles shorter and L is 402.

Control
-------

Clear sweep
^^^^^^^^^^^

A sweep writes zeros at one address of every swept memory per cycle, 256
cycles in all. After a core reset it clears both kernel sets, the input
windows and the past spectra. Setting ``ENABLE`` and a re-lock clear only
the input windows and the past spectra, so loaded kernels are kept. Kernel
accesses during any sweep complete with PSLVERR, which keeps a write from
landing behind the sweep pointer and being cleared later.

The output buffer and the reorder and delay memories are never swept. Every
word of them is written before it is read for a valid output, and the output
stage forces the sample to zero while ``out_valid`` is low, so the random
contents of an unwritten memory never reach a port.

Lock and re-lock
^^^^^^^^^^^^^^^^

The schedule stops on disable and on re-lock. Stopping flushes every unit
(valid bits cleared) and completes a pending swap. A re-lock then sweeps,
and a disable leaves the sweep to the next ``ENABLE``, so a lock always
follows a sweep. Only after the sweep does the block accept a new lock, on
a valid channel-0 sample. This keeps transforms of the old schedule from writing stale spectra
behind the sweep, and the lock sample is never one that the sweep refuses.
The interface document gives the exact cycles (R + 3, R + 4 and R + 300).

Set swap
^^^^^^^^

A swap requested while locked arms at the next frame start. The block whose
first sample is the frame start's (pair 0's block at fc = 900 of that frame)
is the first to take the new set, and every later block of every pair takes
it too, because the transforms run in the order in which the blocks end.
Pairs 1 to 7 change at their own block boundaries within the frame. The set
travels with each block as a tag, so the lanes read the old set's macro for
old blocks and the new one for new blocks. ``SWAP_PENDING`` clears only
after the last old-set product has left the bin adder, and kernel writes are
refused until then.

While the block is not locked its pipeline is empty, so a swap completes at
once for every pair. Software can therefore load the first set and make it
active before it enables streaming. A request that reaches the schedule in
the lock cycle, while ``locked`` is still low, also completes at once, and
the slots load the set that ``active_set`` takes in that edge, so every
block of the lock uses the new set.

Clocks, resets and test
-----------------------

``clk`` (714 ps) and ``pclk`` (10 ns) are asynchronous. Every access crosses
through one four-phase request and acknowledge handshake, with address and
data held in ``pclk`` registers while the request is up. Each side returns
its own level to zero in reset and waits for the other side's level to be
zero before it starts again, so either side can be reset alone.

Each reset pin feeds a synchroniser of two asynchronously cleared flops
followed by two plain flops. The synchronous resets and the clock-gate
overrides are driven from the last plain flop, so reset both enters and
leaves every register on a clock edge and is timed. Without the plain flops
an assertion a few hundred picoseconds before a ``pclk`` edge could reset
the address and data registers of a request but not the request itself,
and the core would carry out a corrupted write. The minimum reset length of
50 ns covers the four flops of either domain and the three ``pclk`` cycles
that the APB side needs to see a core reset.

Registers use synchronous reset, since no ASAP7 scan flop has an
asynchronous reset. The clock gates are ICG cells with the test enable tied
to ``scan_en``, and the gate wrapper forces its enable while its domain's
reset is asserted, so every register behind a gate sees clock edges during
reset. In scan mode the asynchronous clear of the synchronisers is held off,
and the tester drives each domain's reset through the two plain flops, which
are on a chain. The reset pins then reach only the synchronisers' clear pins,
never a data path.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
and 16 chains are shifted, 15 on ``clk`` and one on ``pclk``, stitched by
location after global placement. No chain ends on a synchroniser's first
stage.

Floorplan
---------

The die is a rectangle of 1.6 to 1, wide side north, sized by the floorplan
script at 62% utilization of the synthesized cell and macro area (macros
included), with a 3 um margin to the core. At P = 6 the macros cover
31,865 um2 and the cells 11,414 um2, which gives a core of 336.5 by 207.6 um
and a die of 342.6 by 214.1 um (run 002).

The 84 um macros stand upright in two tiers against the north and south core
edges, pins on their side edges facing the logic they serve. The north tier
stands in R0 and MY and the south tier in MX and R180, so that the read ports
of both tiers face the middle band and the past-spectra write-back loop does
not share a channel with the read bus. Each tier runs west to east:

=========  ===============================================================  =============================================================
Tier       West field                                                       East field
=========  ===============================================================  =============================================================
North      Input window pair, forward FFT delay line and split reorder      Lane 0, even past-spectra banks, lanes 1 and 2
Middle     APB pins, control and schedule                                   Multiplier pipelines, bin adder, past-spectra select
South      Output buffer pair, inverse FFT delay line and merge reorder     Lane 3, odd past-spectra banks, lanes 4 and 5
=========  ===============================================================  =============================================================

A lane tile is its two kernel macros facing each other across the lane's own
channel. The channel width is what the tier leaves free divided among the
channels, 12.9 um at P = 6, and the middle band is the core height less two
tiers and their halos, 35.6 um. Both follow from P and the synthesized area.
Below P = 5 the band would fall under the script's limit of 12 um and the
script stops, since the tiers then need another arrangement.

Pins: the sample input on the north edge in its west half, the correction
output on the south edge in its west half, APB and ``pclk`` on the west edge
beside the control unit, the test pins at the south end of the west edge,
and ``clk`` and ``rst_n`` at the southwest corner, beside the DAC clocking.

Signals route on M2 to M7 (M1 inside the cells). M8 and M9 carry the power
mesh, with the block's supply pins on M9.

Power grid
----------

The mesh gives each rail a fifth of M8 and M9: 1.6 um straps in pairs at an
8 um pitch. M7 straps of 0.544 um at 8 um, M6 and M5 straps at 5.4 um and the
M1 and M2 rails carry the current down to the cells, and the M5 straps cross
the macros' M4 supply bars. The four register files draw the most power for
their size, so they get a macro grid of their own with M5 straps at a fifth of
the core pitch, joined to the M6 straps.

Signoff feeds the mesh at points that model the chip's bumps above the block:
rows 50 um apart starting 25 um from the south edge, each rail's bumps 50 um
apart along a row and the two rails alternating every 25 um. A 16 um pad
joins the M9 straps of its rail that pass under it, at four points along
each, at 2 um and 6 um either side of the bump's centre, and only pads that
fit inside the die are fed. ``flow/bump_feeds.py`` generates the points from
the M9 straps and the die outline of the routed DEF into an include of the
sign-off configuration (at P = 6, 28 VDD and 24 VSS bumps with 224 and 192
points), and CI fails when the committed include differs from a fresh one,
so a moved strap or a new die shows before sign-off.

Fed over all its top straps the grid dropped 1.90% (run 009). At the bumps,
with the register files on the core grid alone, it dropped 5.25% (run 011),
and with their own grid 2.53% on the worst rail (run 012 trial, and run 014
from a clean checkout).

The static drop target is 3% per rail, shared between this block and the
chip's grid above it. With 6 mW for each 256x256 macro, 3 mW for each
256x128 and 1.5 mW for the others, the macros draw 72 mW at P = 6, and the
logic's share comes from the workload run of the testbench.

Power and drop are judged in operation. From the first output of block P
every lane of every pair is in the output (pair 7's block P - 1, whose last
lane multiplies block 0, leaves the output there), and the workload streams
on for four whole frames from that cycle: lock + 1,648 + 1,024 (P + 4)
cycles in all, 11,895 at P = 6 and 13,943 at P = 8. The testbench prints the
window's first and last edge (``power_window_start_ns``,
``power_window_end_ns``), and every configuration takes power and drop over
it. Until run 038 the P = 6 configurations took the whole run, about 90 us
of power-up and kernel loading over APB with the datapath stopped and 5.9 us
of streaming, and P = 8 about one frame from block P. In operation release
1.2 draws 262.5 mW against 230.7 mW over the whole run, and drops
2.38% and 2.61% on VDD and VSS (run 038); the power by group is in run 038's
record.

Timing budget
-------------

The core period is 714 ps with 25 ps of setup and 8 ps of hold uncertainty,
5% OCV on cells and nets and 10% on the macros, which have a typical view
only. Inputs have 320 ps of the period outside the block and outputs 285 ps,
counted from the mean clock arrival at the registers, and APB has 5 ns each
way against ``pclk``.

* Kernel read. Macro access 218 ps (240 ps with derate), three select levels
  of about 110 to 140 ps, about 60 ps of wire and 50 ps of macro setup and
  uncertainty into the multiplier register, which leaves about 160 ps with
  the skew between macro and register clock pins. The path cannot take a
  register without changing the lane's read timing.
* Multipliers and adder trees. The lane's 16 by 16 complex multiply takes
  three stages, the FFTs' twiddle multiplies three, and the bin adder one
  level of the tree per cycle.
* Crossings. Every ``pclk`` to ``clk`` path and back is bounded by a maximum
  delay of one core period, ignoring clock latency, with no hold check. The
  handshake holds address and data for at least two ``clk`` cycles before
  the synchronised request samples them, and the response for at least two
  ``pclk`` cycles.
* Clock. ``clk`` enters at the southwest corner and crosses the macro field
  to the east on a trunk of wide M6 and M7 wires under a balanced tree. Every
  register and macro clock pin must see at most 380 ps of insertion delay,
  to match the interpolators' clock from the same corner, with at most 60 ps
  of skew at SS.

Verification
------------

* Reference model and its check against a floating-point direct convolution.
* Unit testbenches of the FFTs, the spectral units and the control unit
  against the model's functions.
* The block testbench, written from the interface document, reads the cases
  that the model writes into ``tests/cases`` and compares every output cycle.
  Its runs are a sustained workload (throughput and latency figures, and the
  activity for power), a start at every channel phase with the high-water
  marks, the review cases, a set swap with a kernel write right after
  pending clears, start-up with loads before enable, two slips and re-locks
  (the second flushes the inverse transform early in a block), sync errors
  with a clearing write in the cycle of an error, each reset alone (with the
  kernel sets read back after the core reset) and both together, resets in
  every cycle of a transfer, and APB errors. A case with a full-scale kernel
  in every lane (``all_lanes``) makes bits 0 to 3 of each lane's product
  move the output.
* The bench takes the core period, the ``pclk`` period, its frequency
  offset and its first edge as plusargs, and derives every wait and
  expectation from core cycles and ``pclk`` edges. A scenario that depends
  on timing (an access inside a sweep, a re-lock off the stream's channel
  phase) is made to happen at any period and ratio, and a run in which it
  did not happen fails with that reason. ``make bench-sweep`` runs every
  bench run at core periods from 600 to 770 ps and several ``pclk``
  settings.
* A scan shift simulation through all 16 chains of the routed netlist, and a
  four-state simulation in which no control output is unknown after reset.

Derivative at P = 8
-------------------

The derivative is the release RTL built with ``FDC_PARTITIONS`` = 8. It has
eight lanes, 512 taps per channel (5.9 us of tail) and 2P + 12 = 28 macros,
16 of them kernel macros. Its synthesized netlist holds 16
``fakeram_256x128``, 4 ``fakeram7_256x256``, 4 ``fakeram_256x64``, 2
``fakeregfile_128x64`` and 2 ``fakeregfile_64x64``.

In the datapath P reaches only the lane loop and the product bus in
``fdc.v``, ``LEVELS`` in ``fdc_bin_adder.v`` and its copy ``ADDER_LEVELS``
in ``fdc_schedule.v``. The control unit uses it for the ``PARTITIONS``
register and to refuse lane numbers of P or more, of which there are none at
P = 8.

Cells by unit at the first synthesis
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Trial synthesis at P = 8 (run 016) gave 85,344 cells, 16,752 of them
registers, in the netlist before scan and layout. The areas include the
macros of each unit.

=========================  ======  =========  ========
Unit                       Cells   Registers  Area um2
=========================  ======  =========  ========
MAC lane, each of 8        4,119   680        3,371.5
Bin adder                  2,531   607        403.1
Forward FFT                17,182  3,709      2,798.0
Inverse FFT                24,369  5,168      3,869.0
Past-spectra delay line    1,881   328        11,256.4
Split                      941     215        407.8
Merge                      1,077   184        421.3
Input window               1,089   287        1,536.8
Output buffer              1,110   272        1,535.7
Control                    1,030   329        164.0
Schedule                   368     95         51.9
Top glue                   798     110        83.4
Reset synchroniser, each   8       4          1.6
=========================  ======  =========  ========

Against the requirements' estimate, which counts placed cells:

========================  ================  ==============  ==============
Part                      Estimate, placed  Synthesized,    Synthesized,
                                            P = 8           P = 6
========================  ================  ==============  ==============
Lanes                     about 58,500      32,952          24,536
Forward FFT                                 17,182          17,351
Inverse FFT                                 24,369          24,817
Both FFTs                 32,000            41,551          42,168
Rest, bin adder included  8,000             10,841          10,485
Total                     about 98,500      85,344          77,189
========================  ================  ==============  ==============

A lane came out at about 4,100 cells against an estimate near 7,300 (44,000
for six lanes). Each of the eight lanes has 4,119 cells, and the six lanes
at P = 6 had 4,081 to 4,096. We therefore plan a lane at 4,100
synthesized cells. Its 680 registers are those of ``fdc_mac_lane.v``: 264 in
the first product stage, 132 in the second, 66 in the final adders, 72 Booth
digits, 32 kernel bits, 36 select and spectrum bits and 78 in the loader.

The estimate counts placed cells, which add the clock tree, hold buffers and
scan gates. At P = 6 they added about 16% (77,165 cells synthesized in the
sign-off flow, 89,468 placed). At P = 8 they added 22%, from 85,316 to
104,367 placed cells (run 019), 6% over the estimate. Most of the difference
is buffering: by instance name the layout holds 8,948 hold buffers against
7,562 at P = 6, and 3,631 repair buffers against 2,960. The lanes' shortfall
against their share is spent in the FFTs and the rest, as at P = 6.

From P = 6 to P = 8 the count grew by 8,155 cells. The two added lanes
account for 8,238. The bin adder grew by 121 cells and 68 registers, which
is one more 34-bit sum at level 1 in each of its two trees. The delay line
grew by 196 cells and 64 registers, the output bits 255:192 that lanes 6 and
7 now take and that synthesis drops at P = 6. The rest of the count came out
400 cells smaller, with the FFTs, whose RTL does not depend on P, 617 smaller.

Bin adder at P = 8
^^^^^^^^^^^^^^^^^^

A lane delivers its product as two 33-bit parts, real and imaginary. The bin
adder sums each part in its own tree of registered levels, level l
registering 33 + l bits, sign-extended to 36 between levels. ``LEVELS`` is 3
for P from 5 to 8, so P = 6 and P = 8 have the same depth and only the
number of sums per level differs.

==========  ====  =================  ======
Level       Bits  P = 6              P = 8
==========  ====  =================  ======
Products    33    6                  8
1           34    3 sums             4 sums
2           35    1 sum and 1 pass   2 sums
3           36    1 sum              1 sum
Scaling     24    1                  1
==========  ====  =================  ======

Level l adds at most 2^l products, which need 33 + l bits, the width of the
level. Eight full-scale 33-bit products sum to between -2^35 and 2^35 - 8,
which the 36 bits of level 3 hold, so the tree cannot overflow at P = 8.
Products of 16-bit operands stay well inside this. The real part lies within
plus or minus 2^31 - 2^15, the imaginary part between -(2^31 - 2^16) and 2^31
(all four operands at -2^15), and slot 0 within plus or minus 2^30, so the
sum of eight lanes never exceeds 2^34 in magnitude.

The scaling stage adds 2^7 in 36 bits, takes bits 31:8 when bits 35:31
agree, and otherwise saturates to 0x7FFFFF or 0x800000 by bit 35. The
rounding add would wrap only for a total above 2^35 - 129, which 16-bit
products cannot reach. The bin sum therefore saturates exactly when
(s + 2^7) >> 8 leaves the 24-bit range, for s of at least 2^31 - 2^7 or below
-2^31 - 2^7, as ``bin_sum`` of the model does. A short script compared the
RTL's widths, rounding and saturation with ``bin_sum`` for random and
extreme products at every P from 2 to 8 and found no difference.

The products leave a lane 5 cycles after its input (``LATENCY`` of
``fdc_mac_lane``, repeated as ``LANE_LATENCY`` in ``fdc.v``). Each level
takes one cycle and the scaling one more, so the sum follows the lanes'
input by 5 + 3 + 1 = 9 cycles at both P = 6 and P = 8. The schedule computes
``ADDER_LEVELS`` with the same expression as ``LEVELS`` and counts
``ADDER_LATENCY`` = 5 + 3 + 1 = 9, so its ``FRONT_LATENCY`` stays 195 and
``SWAP_PENDING`` still clears at frame cycle (899 + 195) mod 1024 = 70. The
two copies agree at every P from 2 to 8.

Latency at P = 8
^^^^^^^^^^^^^^^^

Pair j's block b starts its window read in cycle t_s = 1024b + 128j + 900.
Only the lanes and the bin adder could change with P, and neither does
between P = 6 and P = 8, so L is again 404 cycles:

=========================  ======  ==================
Step                       Cycles  First output cycle
=========================  ======  ==================
Input window read          2       t_s + 2
Forward FFT                144     t_s + 146
Split                      37      t_s + 183
Past-spectra delay line    2       t_s + 185
Lanes                      5       t_s + 190
Bin adder, 3 levels        4       t_s + 194
Merge                      66      t_s + 260
Inverse FFT                144     t_s + 404
L                          404
=========================  ======  ==================

=========  ======  ===============  ===
P          LEVELS  Lanes and adder  L
=========  ======  ===============  ===
2          1       7                402
3 and 4    2       8                403
5 to 8     3       9                404
=========  ======  ===============  ===

The inverse transform gives position 64, the first kept output, in cycle
t_s + 468 and position 65 in t_s + 469, which completes the first output
word. Words are written in odd frame cycles only, and t_s is even, so the
word is written in cycle t_s + 471 = t_s + L + 67.

The drain runs from the frame counter alone (``drain_due`` at tick 1645 and
``drain_next`` = tick + 403 in ``fdc_schedule.v``), and no term of it
depends on P. Channel c's sample m leaves in cycle 1648 + 16m + c, and its
read is issued two cycles earlier. The block's last input sample,
8j + 64b + 63, is at the port in cycle 16(8j + 64b + 63) + c, and its first
correction sample, 8j + 64b, leaves in cycle 1648 + 16(8j + 64b) + c. The
latency is exactly 640 cycles for every channel and block at P = 8.

The first kept sample of channel 2j is read in cycle t_s + 746 + 2j, so
274 cycles are left after its write for pair 0 and 274 + 2j for pair j. L
may grow to 678 before the 640 cycles are at risk, a margin of 274 cycles,
the same as at P = 6. Because L and the drain are unchanged, the output
buffer's peak stays at 78 of 128 places. The input window has no P in it,
and its peak stays at 121.

Past spectra at P = 8
^^^^^^^^^^^^^^^^^^^^^

Lane p takes ``history_spectra[32*p +: 32]`` in ``fdc.v``, which at P = 8
covers all 256 output bits of the delay line. The output register loads
``{history[223:0], stage_spectrum}``. Lane 0 therefore takes the current
spectrum X(k), registered once from the split and never stored, and lane p
from 1 to 7 takes bits 32p - 1 to 32p - 32 of the word read from the bank.

The write-back stores ``{bank_read[223:0], stage_spectrum}`` at the address
that was read. Each block shifts the word up by one spectrum and inserts
X(k) at the bottom, so block k finds the word as follows:

===============  ========  ====
Word bits        Spectrum  Lane
===============  ========  ====
none (register)  X(k)      0
31:0             X(k-1)    1
63:32            X(k-2)    2
95:64            X(k-3)    3
127:96           X(k-4)    4
159:128          X(k-5)    5
191:160          X(k-6)    6
223:192          X(k-7)    7
255:224          X(k-8)    none
===============  ========  ====

Bits 255:224 are read but reach no lane, and the write-back drops them. The
word thus holds the seven past blocks that lanes 1 to 7 need, with one field
to spare. After a clear sweep every field is zero, which stands for the
blocks before the lock.

A bank has 256 words, one for each place m (0 to 63) of four pairs at
address {pair[1:0], m}, and the bank number is {odd, pair[2]}. The four
banks hold both channels of all eight pairs. In the cycles below, counted
from the split's first output of pair j's block, A is the address
{j[1:0], m}, E = j[2] is the even channel's bank and O = 2 + j[2] the odd
channel's.

======  ============  ===========  ===================  ============
Cycle   Split output  Read         Write-back           Lanes' input
======  ============  ===========  ===================  ============
2m      even, m       E at A       O at A - 1, odd      even, m - 1
2m + 1  odd, m        O at A       E at A, even         odd, m - 1
2m + 2  even, m + 1   E at A + 1   O at A, odd          even, m
2m + 3  odd, m + 1    O at A + 1   E at A + 1, even     odd, m
======  ============  ===========  ===================  ============

Bank E is read in even cycles and written in odd ones, and bank O the other
way round, so no single-port bank is asked for a read and a write in the
same cycle. The word read in cycle 2m is on the macro's output in cycle
2m + 1, where the write-back data and the output register both take it,
before the write at the end of that cycle can change the output.

The split's odd flag is bit 0 of its step count, 0 to 127, and the blocks
follow each other without a gap, so the alternation holds across blocks.
In the first cycle of pair j + 1's block the read goes to an even bank and
the write-back of pair j's last odd value to an odd bank. The same address
is next read for pair j's following block, 1023 cycles after its write. A
sweep takes all four banks, and it runs only while the pipeline is empty,
after a reset or a flush.

``fdc_spectra_delay.v`` has no parameter, so the banks, addresses and timing
are the same at every P. At P = 6 lanes 6 and 7 are absent, and synthesis
drops the 64 output bits they would take (264 against 328 registers).

Kernel read at P = 8
^^^^^^^^^^^^^^^^^^^^

Each lane has its own two 256x128 kernel macros (``u_set_a`` and
``u_set_b``), 16 at P = 8. In the cycle in which a spectrum reaches the lane,
the macro of the block's set (``in_tag[4]``) is read at {pair, m[5:1]}, and
the channel, the place bit m[0] and the set are registered. In the next
cycle the macro output passes three levels of 2-to-1 select into
``kernel_real`` and ``kernel_imag``:

* channel, by ``select_odd``
* place 2q or 2q + 1 in the word, by ``select_upper``
* set A or B, by ``select_set``

The select bits come straight from registers, and no register lies between
the macro and the multiplier register.

``fdc_mac_lane`` has no ``PARTITIONS`` parameter. Its ``LANE`` parameter
appears only in its declaration and a port comment, and ``fdc.v`` builds
every lane from the same module with only ``LANE`` changed. The kernel path
is thus the same logic in every lane and at every P, and at P = 8 it is
still a macro access and three select levels into the multiplier register.
After placement at P = 8 the kernel read has at least 175.7 ps of slack at
SS, in lane 4, and the eight lanes read 175.7 to 292.3 ps
(``make kernel-read``, run 017).

Floorplan at P = 8
^^^^^^^^^^^^^^^^^^

The floorplan script derives the outline, the tiers and the channels from
the synthesized netlist, so the derivative uses the release's script with one
setting of its own (``flow/fdc_p8.tcl``). The outline comes from 62% of the
cell and macro area of the netlist before scan:

* Cells 12,719 um2 and macros 37,483 um2 make 50,202 um2, so the core needs
  80,971 um2.
* With margins of 3.024 um (14 sites) and 3.240 um (12 rows) to the die, the
  die height h solves (1.6 h - 6.048)(h - 6.480) = 80,971 um2. Rounded to
  whole rows and sites the core is 362.016 by 223.560 um (80,932 um2) and
  the die 368.064 by 230.040 um (84,669 um2), 1.600 to 1 (run 017).

The outline joins the derivative's configuration as a die-area goal of at
most 84,670 um2 with its first full pass (run 018). The locked limits of
P = 8 do not hold it yet. The tiers keep their
84 um macros and 2 um halos, so the band between them is 223.56 - 2 x 86 =
51.56 um, against 35.6 um at P = 6.

=========  ================================================  ===================================================
Tier       West field                                        East field
=========  ================================================  ===================================================
North      Input window pair, forward FFT delay and split    Lanes 0 and 1, even past-spectra banks, lanes 2 and 3
Middle     APB pins, control and schedule                    Multiplier pipelines, bin adder, past-spectra select
South      Output buffer pair, inverse FFT delay and merge   Lanes 4 and 5, odd past-spectra banks, lanes 6 and 7
=========  ================================================  ===================================================

Each tier's macros take 250.42 um of its 362.02 um: 33.44 um of input
window or output buffer macros, 16.72 um of register files, four lane tiles
of 33.44 um and the bank pair of 66.50 um. Five pairs stand back to back at
4 um, the west edge keeps its 2 um halo and the gap between the fields the
4 um of two halos, since both face only macro backs. The remaining 85.60 um
is shared among the seven channels that face pins, in proportion to the
signal pins on their two sides:

==============================  ===========  ========  ===================
Channel                         Signal pins  Width     Global route, mouth
==============================  ===========  ========  ===================
Input window, output buffer     278          6.14 um   62%, 49%
Register files                  418          9.23 um   48%, 54%
Each lane                       534          11.79 um  32% to 62%
Past-spectra banks              1,046        23.09 um  70%, 71%
==============================  ===========  ========  ===================

The banks' pins do not change with P (two 224-bit reads and two 256-bit
write-backs), and at P = 6 their 12.9 um channel was the most used place of
the block (78% at the mouth, 86% at its worst row). Shared equally at P = 8
the channels would be 10.2 um, and the bank channels reached 97% and 98% at
their worst rows in global routing (run 017). The script stops if a bank
channel comes out under 13 um.

Power grid at P = 8
^^^^^^^^^^^^^^^^^^^

The core is 16 um taller than at P = 6, and the chip's bump rows keep their
50 um pitch from y = 25 um, so the last row (y = 175 um) lies 51.8 um below
the top of the core, against 35.9 um. On the release's mesh, straps of
1.6 um at 8 um for each rail, the derivative dropped 3.12% on VDD and 3.44%
on VSS, at the forward FFT's delay line in the northwest corner, and at most
1.6% elsewhere (run 018). The derivative's settings therefore give each rail
a third of M8 and M9: straps of 2 um, the layers' greatest width, at a 6 um
pitch, which leaves the 1 um that wide metal needs to the other rail. M8
and M9 carry no signals. The drop is then 2.30% on VDD and 2.59% on VSS
(run 019), at 270 mW for the workload's window after block 8, of which the
28 macros take 84 mW at the specification's figures. The bump include has
304 feed points on VDD and 288 on VSS. In operation, over four whole frames
of streaming, the derivative draws 300.9 mW and drops 2.65% on VDD and 2.97%
on VSS (run 038), again in the northwest corner over the forward FFT's delay
line, 0.03 points under the limit.

Clock at P = 8
^^^^^^^^^^^^^^

The trunk runs from the southwest corner up the west edge on M7 and east on
M6 to the tap at the die's centre (184.0, 115.0 um), about 289 um against
268 um at P = 6. The tree below the tap reaches 16,699 sinks, 32 of them on
macros. On the routed block with the final grid the project's check reads
368.3 ps of insertion and 48.1 ps of skew at SS over every sink (limits 380
and 60 ps), and sign-off reads 352.5 ps and 46.4 ps over the registers
(run 019). The first pass, whose placement differed, read 350.3 ps (run
018), so the tree of the taller die keeps about 12 to 30 ps of the 380 ps.

Release 1.2: spare cells and a metal-only change
------------------------------------------------

A block that has been taped out must take a late change of function in its
metal layers only. Release 1.2 puts spare cells into the base layers of both
configurations, signs off that base at P = 6 with the release's RTL, and then
makes one change of function at P = 6 as a metal-only ECO on it. The
derivative at P = 8 has not been taped out, so it takes the changed RTL with
its spares through the normal flow.

=================  ==========================  ============================  ==============  ====================
Design             Configuration               RTL                           Build folder    Layout
=================  ==========================  ============================  ==============  ====================
Base, P = 6        ``signoff/fdc_base.toml``   release (``rtl/``)            ``build/base``  normal flow, spares
Release, P = 6     ``signoff/fdc.toml``        changed (``build/changed``)   ``build/eco``   base, metal-only ECO
Derivative, P = 8  ``signoff/fdc_p8.toml``     changed (``build/changed``)   ``build/p8``    normal flow, spares
=================  ==========================  ============================  ==============  ====================

The change makes ``SYNC_ERRORS``, ``EMPTY_CYCLES``, ``RELOCKS`` and
``SWAPS_IGNORED`` clear on a read as well as on a write, and an event in the
cycle of a clear is counted (see the interface document). Before it, every
event between software's read and its clearing write was lost.

Spare cells
^^^^^^^^^^^

A control fix is mostly a gate or two in a decode or an enable, an
inversion, a select between two values, a compare bit or one more register
stage. Each cluster therefore holds INV, BUF, NAND2 and NOR2 with its own
TIELO and TIEHI, and every other cluster, as on a chessboard, also holds
AOI21, OAI21, a second INV, XOR2, XNOR2, AO22 and a flip-flop. The library
has no MUX2, so a select is the AO22 with the second inverter on the select
line. Every spare is LVT at x1 or larger.

No point lies farther than a / sqrt(2) from the nodes of a square lattice of
pitch a. With 2 um allowed from a cluster's centre to its farthest member
(1.2 um in fact), a 15 um goal gives a pitch of at most 18.4 um, and we use
18 um. The full mix then lies within about 24 um. Clusters are added where
channels or the gaps of the west field leave rows more than 13 um from one.
A lattice square that holds at least a tenth of the ``u_csr`` and
``u_schedule`` cells gets four full clusters at half the pitch. Clusters are
kept out of the 5 um either side of every channel's mouth and out of the
3.5 um either side of the clock trunk's path, and they are fixed once placed
so that legalization cannot spread them along a channel.

Inputs are tied (NAND2 and OAI21 high, the others low), outputs are open, and
no spare is on a scan chain or the clock tree. Spare gates and their tie nets
are dont_touch. Spare flip-flops are not, since a dont_touch flip-flop stops
the tree builder, and their clock and data pins are tied low instead.
``make check-spares`` compares the spares after placement, the tree and
routing with the list that the insertion wrote, and fails on one removed,
resized, clocked or untied. ``make spare-distance`` gives the nearest spare
of each type from every standard cell.

======================================  ==================  ==================
Figure                                  P = 6               P = 8
======================================  ==================  ==================
Clusters (lattice, fill, control)       142 (116, 14, 12)   176 (134, 26, 16)
Spares, share of the placed cells       1,391 (1.5%)        1,735 (1.7%)
Nearest INV, BUF, NAND2, NOR2 (max)     12.9 um             12.9 um
Nearest INV, BUF, NAND2, NOR2 (95%)     10.3 um             10.0 um
Nearest full-mix type (max)             23.8 um             23.6 um
Clock tree sinks                        15,201              16,699
======================================  ==================  ==================

At P = 8 the tree's insertion was 368.3 of 380 ps before the spares, and
small changes of placement move it by tens of picoseconds, mostly where the
tree builder shifts the trunk's tap and adds a level. With the spares fixed
and kept 0, 3.5, 5 and 7 um off the trunk's path, the routed insertion was
376.9, 361.5, 380.1 and 381.6 ps, so we keep 3.5 um, which leaves the most
margin. The tree stage's estimate is read before routing (369.1 ps).

Metal-only change at P = 6
^^^^^^^^^^^^^^^^^^^^^^^^^^

The change is kept as a patch, ``eco/read_clear.patch``, on the release's RTL
and tests, so that ``rtl/``, ``tb/`` and ``tests/`` still build the base.
``make changed`` applies it to a copy in ``build/changed``, which the ECO'd
release and the derivative read. In the RTL the counter's clear is the access
strobe without its write qualifier, and bit 0 loads the event on a clear. The
clock gate opens on a read because its enable already holds the clear.

The ECO is found and made in four steps:

* ``make eco-cones`` synthesizes the new RTL and compares every register's
  next state, with its clock gates' enables, against the netlist of the base's
  routed block on 8,192 random patterns. The 64 counter bits differ, with the
  13 registers of the later change below.
* ``eco/read_clear.logic`` cuts each counter at its clear-or-reset net, the
  AO21 of the register decode, the write-qualified strobe and the core reset.
  A spare AO22 rebuilds that net from the decode, the strobe without its write
  qualifier and the reset, and every sink of the old net moves to it, the
  clock gates' enables among them. A NOR2 gives the event outside reset, and a
  second AO22 adds it to bit 0's old next value. That is three spares a
  counter, twelve in all. The same comparison with the logic patch applied to
  the base's netlist finds no difference, and without the bit 0 gate of
  ``SYNC_ERRORS`` it finds that bit (``make test-eco-cones``).
* ``make eco-map`` places each gate on the free spare of its type nearest to
  the pins that it joins, in the base's routed block, and writes the result as
  ``eco/metal_p6.eco``. Gates are placed in the order of the patch, so the
  ones with the least slack come first. The file is generated and committed,
  and ``make check-eco-map`` fails when it is not current.
* The stage ``metal-eco`` copies the base's routed block into its own build
  folder, moves the pins that the patch names and nothing else, and routes
  the nets whose pins changed. The router moves neighbouring wires to make
  way, so every other net is held for that session as fixed special wiring.
  A net that lost a pin is routed anew, and one that only gained a pin keeps
  its wiring and gets a branch. New wire lies on M2 to M4. The routed nets are
  spliced into the base's DEF, which keeps the fill, and the result is checked
  for opens and router markers over the whole block, extracted and timed. No
  repair and no placement runs.

The router routes anew a net that has wire above its top layer, so a net
that only gains a pin can lose segments above M4; the stage's report of
changed layers is read after every patch. The counters
alone changed M1 to M4 and V1 to V3 (run 026).

Lock-cycle swap and output high-water at P = 6
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two later faults of the RTL, the set tag of a swap taken in the lock cycle and
the output high-water after a clear, are mended in every design. The mend is a
second patch on the changed sources, ``eco/swap_high_water.patch``, so the
P = 6 release takes it in metal on the same base, with the counters, and the
other designs take it through their normal flows.

* ``slot_set`` loads ``active_set``'s next value. In the base's netlist that
  is the D net of ``active_set``'s flop, so two pins of one gate move to it and
  no spare is used.
* The output buffer's report takes the drained pair and ``read_now`` as well
  as the written pair, and each occupancy bit takes the plain count in odd
  frame cycles. Drain reads come only in even frame cycles, so ``frame_odd``
  tells the two kinds of report apart without a new register.
* ``eco/swap_high_water.logic`` names the base's routed nets, since several of
  the synthesized ones were rebuffered. It takes 30 spares (3 AO22, 7 AOI21,
  12 NOR2, 8 INV). The first tries, with the select of the count mux built
  from the drained register and the sparse AO22s, missed setup by up to
  552 ps. The last gate of each occupancy bit now takes the late reset and
  lock, and the old gates take ``report_valid`` in even frame cycles in place
  of their enable (run 048).
* The old D nets of ``report_valid`` and ``report_pair[2]``, and two bits of
  the drain channel from the schedule, ran on M5 to M7 in the base. They are
  routed again on M2 to M4, so their wiring above M4 is removed and the masks
  that change are M1 to M7 and V1 to V6. The configuration
  ``signoff/fdc.toml`` holds M8, M9, V7 to V9 and the pad layer in its frozen
  section, with the base layers, placement, pins, pin order and outline.

Release 1.3: a 1.6 GHz speed grade at P = 6
-------------------------------------------

Release 1.3 is a speed grade of the P = 6 block for a flux DAC sample clock
of 1.6 GHz, with ``clk`` at 625 ps instead of 714 ps and release 1.2's
function. A chip must be able to take either grade on one footprint, so the
outline, the signal pins and the supply pins are release 1.2's at P = 6. The
layout is new and goes through the normal flow with spare cells, as the
derivative at P = 8 did in release 1.2.

These stay as they are in release 1.2:

* The RTL of release 1.2, which is the release RTL with the read-to-clear
  patch, at P = 6 with 24 macros.
* The testbench and its cases. The speed grade changes no test.
* Every target that does not follow from the period, among them the
  uncertainties and derates, the time outside the block at the ports, APB
  and scan shift, the clock insertion and skew, the SLVT limit, the static
  drop limit, the frozen outline and the share of spare cells.

Period
^^^^^^

The chip keeps 320 ps of the period before the sample inputs and 285 ps
after the outputs, counted from the mean clock arrival at the registers, as
at 1.4 GHz. After 25 ps of setup uncertainty the block's share of the
625 ps is:

* 625 - 320 - 25 = 280 ps from ``in_*`` to the first register
* 625 - 285 - 25 = 315 ps from the last register to ``out_*``

At 714 ps the shares are 369 and 404 ps. From release 1.2's reports at
714 ps we estimate that the inputs keep about 90 to 115 ps of their share at
625 ps and the outputs about 200 ps. The crossings between ``pclk`` and ``clk`` are bounded
by one core period, now 625 ps, and by the same estimate need about 161 ps
of it.

Sign-off allows a port register's clock to arrive at most 5% of the period
from the mean, 31.25 ps at 625 ps. Release 1.0 measured 25.0 to 28.4 ps
against 35.7 ps at 714 ps (runs 009 and 013), so this margin is thin.

=================================  ==========  ==========
Figure                             1.4 GHz     1.6 GHz
=================================  ==========  ==========
``clk`` period                     714 ps      625 ps
``in_*`` to the first register     369 ps      280 ps
Last register to ``out_*``         404 ps      315 ps
Crossing bound                     714 ps      625 ps
Port-register window (5%)          35.7 ps     31.25 ps
Latency of 640 cycles              457 ns      400 ns
Samples per channel                87.5 MS/s   100 MS/s
Tail of 384 taps                   4.39 us     3.84 us
=================================  ==========  ==========

The latency stays 640 cycles, which is 400 ns at 1.6 GHz and within the
457 ns that the sequencer's direct path allows. The block still takes one
sample per cycle, so each channel runs at 1.6 GHz / 16 = 100 MS/s and the
384-tap tail covers 3.84 us. The kernel read had about 160 ps of slack at
714 ps and keeps about 70 ps at 625 ps, so it does not limit the period.

Power and static drop
^^^^^^^^^^^^^^^^^^^^^

A macro's energy per access does not change with the clock, so the macro
figures of the limits scale by 1.6/1.4 to 6.86 mW for each 256x256, 3.43 mW
for each 256x128 and 1.71 mW for each other macro, 82.3 mW for the 24
macros against 72 mW. Release 1.2 at P = 6 drew 230.7 mW (run 026), which
scales to 264 mW at 1.6 GHz. The larger SLVT share adds leakage, and we
estimate 265 to 275 mW.

The static drop follows the current. Release 1.2's 2.53% on VSS becomes
about 2.9% at 265 mW on the present grid, too close to the 3% limit, so the
grid is strengthened before placement.

These figures were whole-run figures, mostly power-up and kernel loading.
Read again in operation on the unchanged layouts (run 038), release 1.2
draws 262.5 mW and the grade 303.6 mW, 1.16 times as much, near the
1.6/1.4 = 1.14 of the clock, and the grade drops 2.64% and 2.48% on VDD and
VSS, under the 3% limit on the strengthened grid.

Power grid
^^^^^^^^^^

The M9 straps are the block's supply pins, so they keep release 1.2's
centres and 8 um pitch. The P = 8 pattern of 2 um straps at 6 um lines up
with release 1.2's only every 24 um and would put some of release 1.2's VDD
feed points on VSS straps, and a chip drawn for one grade would then short
the rails of the other.

* M8 carries no pins and takes 2 um straps at a 6 um pitch for each rail.
* If the drop needs more, M9 widens around its own centres.
* The bump feed points equal release 1.2's, and the configuration reads
  release 1.2's feed-point include.
* The drop is read on the grid before placement (``make grid-drop``), with
  release 1.2's placed cells as the load. Run 029 read 12% less on VSS and
  7% less on VDD than release 1.2's grid at 625 ps, about 2.4% per rail when
  scaled to release 1.2's sign-off.

Footprint
^^^^^^^^^

The outline is release 1.2's, 342.576 by 214.110 um, and each signal pin
keeps release 1.2's name, layer, position and size at P = 6.
``flow/footprint.py`` takes them from release 1.2's routed DEF into
``flow/footprint_p6.tcl``, which the grade's settings name. The floorplan
script then takes the die from that file instead of sizing it, derives the
core from the die less its margins, places each pin as listed and stops on
a pin that the file does not hold. A check of the project compares the
block's LEF with release 1.2's, and its feed points with release 1.2's
include.

Timing at 625 ps
^^^^^^^^^^^^^^^^

Release 1.2's routed layout timed at 625 ps misses setup at SS by 38.7 ps
(run 029). The worst classes of path are:

* the twiddle multipliers' partial products in both FFTs
* the bin adder's slot line register, which fans out across the band to the
  merge reorder macro's write data
* a lane's pending-set bit into its kernel macros' addresses
* the past-spectra stage tag into a bank address
* the inverse FFT's delay line

Part of the delay on the paths into macro pins is hold padding. The macros
have a typical view only, with a flat 50 ps hold at every corner, so hold
repair at FF pads these paths, and a padding buffer costs about 1.6 times
its FF delay at SS. In release 1.2's layout five hold buffers take 171 ps at
SS on the pending-set path to a kernel macro's address, and two take 80 ps
on the slot line path to the merge reorder macro (run 029). Shorter wires and SLVT
cells shorten such a path at FF, and a later macro clock raises its hold
requirement, so each of them adds padding.

We use the levers in this order:

1. Count the hold padding per class of path, after the tree and after
   routing.
2. Repair hold with a setup margin, so that the padding moves onto the short
   branches ahead of the muxes.
3. Place high-fanout registers by their macros and duplicate their drivers
   in layout.
4. Move the critical cones to SLVT, within a planned share of about 15%
   against the limit of 35%.
5. Use the tree's skew last, after reading the FF hold at each macro pin
   whose clock would move.

No RTL change is planned. If a report shows that a path cannot close in
layout, the fix is a register duplication with that report as its reason.
It must keep every port's cycle behaviour and every register's equivalence.
It is kept as a patch of release 1.3 alone, applied to a separate copy that
only release 1.3's design description names. The copy from which release
1.2's designs are built then stays as it is, and so do their netlists.

Spare cells are inserted as in release 1.2, with the same mix, lattice and
keep-out rules.

Hand-off
^^^^^^^^

The views are written at 625 ps. Each released design's Liberty model is
compared with flat timing of its routed block. A harness with a register on
every port is timed once with the block flat, from its netlist and
parasitics, and once through the model, at SS and FF in both modes. Each
port's setup and hold requirement and each output's clock-to-output delay
must agree within 2% or 5 ps, whichever is larger. The model's arcs carry
the constraints' 5% derate, so the run through the model sets the block
instance's derate to 1.0. The model writer derates only the checks, so the
views fold the derate into the delay arcs after writing (run 032). A model
of the wrong corner must fail the comparison.

Names
^^^^^

==================  ===================================
Item                Name
==================  ===================================
Configuration       ``signoff/fdc_1600.toml``
Locked limits       ``signoff/fdc_1600.limits.toml``
Design description  ``design_1600.json``
Build folder        ``build/1600``
Layout settings     ``flow/fdc_1600.tcl``
Top module          ``fdc``
==================  ===================================

The design description reads release 1.2's patched copy in
``build/changed``. The configuration sets ``FDC_CLK_PERIOD_PS`` to 625 for
the ``func`` mode, and the constraints take the core period from it. The
build exports the same value and stops when the design description's clock
disagrees.

Release 1.4: power recovery at P = 6
------------------------------------

Release 1.4 is the P = 6 block at 1.4 GHz with at most 0.9 times release
1.2's power in streaming operation, 236.2 mW against 262.5 mW. Function,
clock, ports, latency, outline, signal pins, supply straps and every other
target are release 1.2's. The layout is new and goes through the normal flow
with spare cells.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

Every macro clock pin takes 1.345 pJ on each edge of its clock, whatever the
enable, which is 3.77 mW at 1.4 GHz and 105.5 mW for the 28 pins. Counted
over the power window (run 039), the workload keeps the macros enabled as
follows:

==============================  =====  ===========  =======  ==================
Macros                          Pins   Enabled      Idle     Clock-pin power
==============================  =====  ===========  =======  ==================
Kernel set in use, 6 x 256x128  6      every cycle  0%       22.6 mW
Kernel set not in use, 6        6      none         100%     22.6 mW
Past spectra, 4 x 256x256       4      1 in 2       50%      15.1 mW
Output buffer, 2 x 256x64       2      3 in 8       62.5%    7.5 mW
Input window, 2 x 256x64        2      5 in 8       37.5%    7.5 mW
Split and merge reorders        4      every cycle  0%       15.1 mW
FFT delay lines                 4      every cycle  0%       15.1 mW
==============================  =====  ===========  =======  ==================

Gating the 20 single-port macros by their enables takes 37.7 mW. The
registers (37.6 mW) change in nearly every cycle where they draw power, and
the leakage of the standard cells is 0.17 mW at TT, so neither is a lever.

Macro clock gates
^^^^^^^^^^^^^^^^^

Each single-port memory wrapper (``fdc_sram_256x128``, ``fdc_sram_256x256``,
``fdc_sram_256x64``) holds a clock gate ``u_gate``, an instance of the
clock-gate wrapper, between ``clk`` and the macro's clock pin. Its enable is
the macro's own enable (``ce_in``), so the macro sees a clock edge in exactly
the cycles in which it reads or writes. The wrapper forces the enable while
the core reset is asserted, and the gate's test enable is ``scan_en``, so
the macro is clocked in every cycle of reset and of scan shift, as every
register behind a gate is. A macro's read data and contents then follow the
same sequence as without the gate, since the model changes neither in a
cycle without enable.

=======================  ===========================================  =======
Macro                    Enable                                       Gates
=======================  ===========================================  =======
Kernel sets A and B      clear sweep, datapath read of the set,       12
                         loader read and write-back
Past spectra banks       sweep, read of the bank, write-back          4
Input window             write of a sample group, transform read      2
Output buffer            write of a result, output read               2
=======================  ===========================================  =======

The register files stay on the free clock: the split and merge reorders and
the FFT delay lines read and write in every cycle of streaming.

The gates are selected by the define ``FDC_MACRO_GATES``, which the design
description ``design_lp.json`` sets, as ``FDC_PARTITIONS`` selects the lane
count. Synthesis, the simulator, equivalence and sign-off all take the
design description's defines. Without the define every RTL file
preprocesses to the text of release 1.2, and the netlists of the other
designs are unchanged.

Clock tree
^^^^^^^^^^

The tree stage takes every macro clock pin off the tree before the tree is
built and hangs it back on the register tree afterwards, beside the pin and
fed from the nearest leaf's feed, one level up if the macro comes out late
against the registers' median. In release 1.2 a BUFx16f drives each pin. A
gated macro's gate takes the buffer's place: its clock pin is what the stage
hangs and raises, and it drives the macro pin. An ICGx1 would drive the
25 fF pin in 134 ps with a 268 ps slew at SS, so the stage resizes the gate to
ICGx8DC, which drives it in about 33 ps with a 45 ps slew, as the buffer does.
The flow's other steps never take that cell.

Insertion and skew over every register and macro clock pin must stay within
380 and 60 ps at SS, as in release 1.2 (328.3 and 50.1 ps routed). The gate's
enable meets the clock-gating setup check against the gate's clock, which is
the macro's clock less the gate's delay. The kernel and spectra enables come
from the lanes' datapath and pending-set registers and the stage tag, so the
gating checks are read at placement, after the tree and after routing.

Hold padding
^^^^^^^^^^^^

Hold repair may take the kit's hold buffers (HB1xp67 to HB4xp67), which the
flow otherwise bars. HB4xp67 delays 56 ps at SS for 0.31 fJ an edge at TT,
HB1xp67 22 ps for 0.23 fJ, and BUFx2, release 1.2's padding, 25 ps for
0.53 fJ. Release 1.2 carries 8,086 hold cells, of which 180 end on macro
inputs and 5,800 on scan inputs. Release 1.4 carries 7,914, of which 553 end
on macro inputs (run 042). The padding is counted by class with
``make hold-classes``.

Names
^^^^^

==================  ===================================
Item                Name
==================  ===================================
Configuration       ``signoff/fdc_lp.toml``
Locked limits       ``signoff/fdc_lp.limits.toml``
Design description  ``design_lp.json``
Build folder        ``build/lp``
Layout settings     ``flow/fdc_lp.tcl``
Top module          ``fdc``
==================  ===================================

The design description reads release 1.2's patched copy in
``build/changed`` and sets ``FDC_MACRO_GATES``. The limits hold the power
window and the goal of at most 236.2 mW, and the configuration sets no
window of its own. The outline and pins come from ``flow/footprint_p6.tcl``
and the feed points from ``signoff/fdc_bumps.toml``, as for the grade.

Release 1.5: area recovery at P = 6
------------------------------------

Release 1.5 is release 1.4's block (its RTL with the read-to-clear patch and
``FDC_MACRO_GATES``, P = 6, 24 macros, 714 ps, latency 640 cycles, one
sample per cycle, at most 236.2 mW in streaming operation, every target of
``fdc_lp``) in the chip's smaller slot for it: 70% utilization of the
synthesized cell and macro area instead of 62%. It is a new footprint, with
its own LEF, pins, grid and bump map; the pins keep their edges.

Outline
^^^^^^^

=====================================  ====================  ==========================================
Quantity                               Value                 From
=====================================  ====================  ==========================================
Synthesized cells and macros           11,469 + 31,865 um2   release 1.4's netlist, which this one equals
Core at 70%                            61,906 um2            43,334 / 0.70
Margins, die to core                   3.024 um, 3.240 um    56 sites, 12 rows
Core                                   317.088 x 195.480 um  5,872 sites by 724 rows, 61,984 um2
Die                                    323.136 x 201.960 um  65,260.5 um2, 1.6 to 1, 89.0% of 73,349 um2
Utilization, the plan's measure        69.9%                 43,334 / 61,984
=====================================  ====================  ==========================================

The configuration fixes the die (``die_size`` in ``flow/fdc_compact.tcl``),
as the grade fixes release 1.2's, rather than sizing it again from a netlist
that may move by a row.

Tiers, fields and channels
^^^^^^^^^^^^^^^^^^^^^^^^^^

Both tiers of 84 um macros keep their 2 um halos, so they take 172.0 um of
the core's height and the middle band falls to 23.48 um (release 1.4:
35.6 um). Each tier runs west to east as below (``channel_rule stacked``;
the floorplan prints these widths).

==========================  =========  ==============================================================
Part of a tier              Width      Holds
==========================  =========  ==============================================================
Edge                        2.00 um    a halo
Window column               16.72 um   north: the input window's two 256x64, south: the output buffer's
                                       two, one above the other, pins east
West channel                55.43 um   the west field's logic: FFTs, window, reorders, control
Register file column        8.36 um    north: forward FFT delay line and split reorder, south: inverse
                                       FFT delay line and merge reorder, pins west
Gap                         4.00 um    two halos
East field                  230.58 um  three lane pairs and the bank pair, four channels of 12.94 um,
                                       backs of 4 um: release 1.2's width and channels
==========================  =========  ==============================================================

The west field is 86.51 um wide (release 1.4: 105.95 um). The two macros of
a column stand one row (0.27 um) apart: abutting, the router could not keep
M4 spacing between the pin 48 nm from one macro's end and the other macro
(two markers on the first route, run 043). Sharing the channels by pins, as
at P = 8, would give the width that stacking saves to the east and leave the
west field about 140% full, so it is not used.

The floorplan prints each field's free rows (its rows less the taps)
against the synthesized area of the units that it holds, and stops where a
field would be more than 70% full (``field_limit``; ``make
test-floorplan-fields`` counts two lanes in the west and sees it stop):

=======  ==========  ===================================  ==============  ======
Field    Free rows   Units                                Synthesized     Full
=======  ==========  ===================================  ==============  ======
West     11,328 um2  FFTs, window, output buffer,         7,088 um2       62.6%
                     reorders, schedule, control
East     11,240 um2  lanes, banks, bin adder, the rest    4,381 um2       39.0%
=======  ==========  ===================================  ==============  ======

The spare clusters and the channel congestion report find a channel's mouth
by its neighbouring macros; they count a stacked column as one box, whose
edge toward the band is the mouth (``flow/columns.tcl``; ``make
test-channel-mouths`` raises the band-side register file and sees the west
channel's mouth move).

Ports against sign-off
^^^^^^^^^^^^^^^^^^^^^^

The constraints put each port's budget on the register nearest the mean
clock arrival, chosen when they are read. The flow read them before any
wires and repaired hold in one session of SS and FF, where sign-off reads
its own parasitics first and times one corner a session, TT included. The
compact flow reads the constraints again once a session's wires are in, and
its ECO stage first repairs the hold of the ports in a session of each of
SS, TT and FF, in both modes, with holds between registers left out there
(``eco_port_corners``); the ECO stage then repairs the rest with both
corners and routes the changed nets once. ``make port-timing`` reads each
group of ports one corner a session, and ``make port-table`` sets that
beside a sign-off run.

Hold padding and setup
^^^^^^^^^^^^^^^^^^^^^^

A hold cell that drives several loads delays every one of them. After each
hold repair the compact flow moves each load whose hold slack, less the
cell's least delay, stays at the margin ahead of the cell, and the repair
that follows pads any branch that the move left short (``hold_unshare``).
A port's own buffer keeps its loads. ``make hold-padding`` counts the hold
cells on the worst paths of the ends within 30 ps of the worst setup.

Clock and grid
^^^^^^^^^^^^^^

The tap moves with the die's centre. The gated macro pins are hung and
sized as in release 1.4. Insertion and skew are judged against 380 and 60 ps
on the routed, extracted block; at the tree stage, on placement estimates,
they are compared with release 1.4's 383.9 and 48.0 ps. The mesh and the
register files' grid keep release 1.2's pitches and widths. The chip's bump
rows keep their 50 um pitch from 25 um, so four rows fit the 201.96 um die
and the four positions lost are VDD: 24 VDD and 24 VSS bumps, the east-most
VDD column 48 um from the east edge, the last row 23.7 um below the core's
top.

Names
^^^^^

==================  ======================================================
Item                Name
==================  ======================================================
Configuration       ``signoff/fdc_compact.toml``
Locked limits       ``signoff/fdc_compact.limits.toml``
Design description  ``design_lp.json`` (release 1.4's)
Build folder        ``build/compact``
Layout settings     ``flow/fdc_compact.tcl``
Feed points         ``signoff/fdc_compact_bumps.toml``, from the routed DEF
Top module          ``fdc``
==================  ======================================================
