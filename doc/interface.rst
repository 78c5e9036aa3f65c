Interface of the corrector block
================================

The block ``fdc`` takes the sequencer's stream of 16-bit flux samples, one per
cycle of the core clock ``clk``, and returns one 16-bit correction sample per
cycle to the interpolators. Each channel's correction is its input convolved
with that channel's inverse tail response of P x 64 taps (P = ``PARTITIONS``).
Software loads the kernel spectra, swaps kernel sets and reads the counters
through a 32-bit APB4 slave on ``pclk``, which is asynchronous to ``clk``.

This document gives what is seen at the ports and registers. The internal
schedule and the arithmetic are in the plan.

Ports
-----

=================  =====  =====  ==========================================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================================
``clk``            in     1      Core clock, 1.4 GHz (714 ps) or 1.6 GHz (625 ps) by grade
``rst_n``          in     1      Core reset, active low, asynchronous assertion
``in_valid``       in     1      Sample present in this cycle
``in_channel``     in     4      Channel number of the sample
``in_sample``      in     16     Sample, two's complement
``out_valid``      out    1      Correction sample present in this cycle
``out_channel``    out    4      Channel number of the correction sample
``out_sample``     out    16     Correction sample, two's complement
``pclk``           in     1      APB clock, 100 MHz (10 ns)
``presetn``        in     1      APB reset, active low, asynchronous assertion
``apb_psel``       in     1      APB select
``apb_penable``    in     1      APB enable
``apb_pwrite``     in     1      APB write
``apb_paddr``      in     12     APB byte address
``apb_pwdata``     in     32     APB write data
``apb_pstrb``      in     4      APB write strobes
``apb_pprot``      in     3      APB protection, not used by the block
``apb_prdata``     out    32     APB read data
``apb_pready``     out    1      APB ready
``apb_pslverr``    out    1      APB error response
``scan_mode``      in     1      Test mode: holds off the asynchronous reset clear, 0 in functional use
``scan_en``        in     1      Scan shift enable, 0 in functional use
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs, low while ``scan_mode`` is low
=================  =====  =====  ==========================================================

Every output is driven by a register. ``out_channel`` and ``out_sample`` are
zero in every cycle in which ``out_valid`` is low, and ``apb_prdata`` is zero
outside the cycle that completes a read.

Speed grades
------------

The block comes in two speed grades, 1.4 GHz and 1.6 GHz, which differ only
in the period of ``clk``. Function, ports, registers and cycle behaviour are
the same, so every figure in cycles below holds for both. The 1.6 GHz grade
is built at P = 6 only.

===============================  ==========  ==========
Figure                           1.4 GHz     1.6 GHz
===============================  ==========  ==========
``clk`` period                   714 ps      625 ps
Samples per channel              87.5 MS/s   100 MS/s
Latency of 640 cycles            457 ns      400 ns
Tail at P = 6 (384 taps)         4.39 us     3.84 us
===============================  ==========  ==========

``pclk`` runs at 100 MHz with any phase and ratio to ``clk`` (16:1 at
1.6 GHz included), may drift against it, and may stop while no transfer is
in flight. No register behaviour depends on the ratio, only the number of
core cycles that an access takes. The block testbench holds to
this: it counts core cycles and ``pclk`` edges, and passes at core periods
from 600 to 770 ps with ``pclk`` at 10 ns, 100 ppm either side, or exactly
16 core periods.

Sample stream
-------------

Inputs are sampled on the rising edge of ``clk`` that ends the cycle. A cycle
with ``in_valid`` high carries one sample. The sequencer sends the channels in
the order 0, 1, ..., 15, 0, 1, ... and never stalls.

Lock
^^^^

When ``CTRL.ENABLE`` is set, the block first runs a clear sweep of its input
windows and past spectra (256 cycles, ``STATUS.SWEEP``) and then waits for lock.
The first cycle after the sweep with ``in_valid`` high and ``in_channel`` equal
to 0 is the lock cycle T0, and ``STATUS.LOCKED`` is set. Samples before T0 are
ignored.

Setting ``ENABLE`` while a sweep runs (the kernel sweep after a core reset,
or the sweep of an earlier enable or re-lock) adds no sweep, and the block
waits for lock when that sweep ends. Writing ``CTRL`` with ``ENABLE`` = 1
while it is set changes nothing.

From T0 on, the schedule runs from a counter and never slips. In cycle t the
due channel is c(t) = (t - T0) mod 16 and the sample index is
n(t) = (t - T0) div 16. Every cycle gives the due channel one sample:

* ``in_valid`` high: ``in_sample`` is taken as sample n(t) of channel c(t).
* ``in_valid`` low: the sample is taken as zero and ``EMPTY_CYCLES`` counts the cycle.
* ``in_valid`` high with ``in_channel`` not equal to c(t): the sample is still taken
  for c(t). ``SYNC_ERRORS`` counts it and ``STATUS.SYNC_ERROR`` is set.

Re-lock
^^^^^^^

A valid sample with ``in_channel`` = 0 in a cycle whose due channel is not 0 is
an out-of-phase channel-0 sample. When one arrives in cycle R and another
arrived in cycle R - 16, the block re-locks:

* The sample in cycle R is not taken. It counts as a sync error, and ``RELOCKS`` counts the re-lock.
* Outputs of the old lock continue up to and including cycle R + 3. From cycle R + 4, ``out_valid`` is low.
* The input windows and the past spectra are cleared. The kernel sets and the active set are kept.
* Samples before cycle R + 300 are ignored. The first valid channel-0 sample in a cycle at or after R + 300 is the new lock cycle T0.

Correction output
^^^^^^^^^^^^^^^^^

The correction of the sample taken in cycle t leaves the block in cycle
t + 1648, on the same channel, so output channel c appears in the same cycles
modulo 16 as input channel c. In blocks of 64 samples this is a latency of
exactly 640 cycles from a block's last input sample to the block's first
correction sample, for every channel, every P and either kernel set.

From T0 + 1648 on, ``out_valid`` is high in every cycle, with
``out_channel`` = c(t) and ``out_sample`` = y_c(t)[m], m = (t - T0 - 1648) div 16,
where y_c is channel c's input (zero before T0) convolved with its kernel.
``out_valid`` is low before T0 + 1648, from the third cycle after the core sees
``ENABLE`` cleared, while the block is disabled or waiting for lock, and from cycle R + 4 after a re-lock until the new T0 + 1648.

APB slave
---------

The slave follows APB4. Every access is 32 bits wide at an address whose two
low bits are zero. Every access that crosses to the core, a kernel
coefficient included, takes 3 or 4 wait states at the rated clocks, and one
refused for its address, its strobes or a core reset takes none.
``apb_pprot`` is not used.

The core carries out an access in one ``clk`` cycle c of the transfer,
counted like the sample ports:

===============================================================  =====================================================
Effect                                                           Cycle
===============================================================  =====================================================
A read sees ``LOCKED`` set                                       From c = T0
A clearing read returns the events of                            Cycles before c
A read sees ``SWAP_PENDING`` clear, and ``KERNEL_DATA`` is       From c = frame start + 1,092 at P = 5 to 8, 1,091
accepted                                                         at P = 3 and 4, 1,090 at P = 2
A swap request is ignored                                        Where a read in c + 2 sees ``SWAP_PENDING`` set
A swap request takes effect at once                              Where a read in c + 2 sees ``LOCKED`` clear
A swap request while locked takes effect                         At the first frame start at or after c + 6
Setting ``ENABLE``: the sweep covers the samples of              Cycles c + 4 to c + 259, so c + 260 is the first
                                                                 that can lock
Clearing ``ENABLE``: ``out_valid`` low                           From c + 7
===============================================================  =====================================================

An access completes with ``apb_pslverr`` high, changes nothing and returns zero
when any of these holds:

* The address is not in the register map below, or its two low bits are not zero.
* A write has ``apb_pstrb`` other than 4'b1111.
* The access is a write to a read-only register.
* The core is in reset (see Resets).
* A ``KERNEL_DATA`` access meets a running clear sweep, a pending swap, or a lane number of P or more in ``KERNEL_ADDRESS``.

Registers
^^^^^^^^^

======  =====================  ======  =====  ============================================================
Offset  Name                   Access  Reset  Description
======  =====================  ======  =====  ============================================================
0x000   ``CTRL``               RW      0x0    Bit 0 ``ENABLE``
0x004   ``COMMAND``            WO      0x0    Bit 0 ``SWAP``: write 1 to request a set swap, reads as zero
0x008   ``STATUS``             RO/W1C  0x0    Status and sticky flags, below
0x00C   ``PARTITIONS``         RO      P      Bits 3:0 the number of lanes P
0x010   ``KERNEL_ADDRESS``     RW      0x0    Bits 12:0 {lane[2:0], channel[3:0], bin[5:0]}
0x014   ``KERNEL_DATA``        RW      --     Coefficient at ``KERNEL_ADDRESS`` in the shadow set
0x018   ``SYNC_ERRORS``        RC/WC   0x0    Bits 15:0 sync errors
0x01C   ``EMPTY_CYCLES``       RC/WC   0x0    Bits 15:0 locked cycles without a sample
0x020   ``RELOCKS``            RC/WC   0x0    Bits 15:0 re-locks
0x024   ``SWAPS_IGNORED``      RC/WC   0x0    Bits 15:0 swap requests ignored while one was pending
0x028   ``WINDOW_HIGH_WATER``  RO/WC   0x0    Bits 7:0 the most samples of one channel held in the input window
0x02C   ``OUTPUT_HIGH_WATER``  RO/WC   0x0    Bits 7:0 the most samples of one channel held in the output buffer
======  =====================  ======  =====  ============================================================

An RC/WC register is cleared by a read, which returns the count from before
the clear, and by a write of any value. An RO/WC register is cleared by a
write of any value and left as it is by a read. An event in the ``clk``
cycle of a counter's clear, by read or by write, is counted after the clear,
so the counter then holds 1. A refused access clears nothing. The counters
stop at 0xFFFF. Unused bits read as zero. A high-water mark cleared while
the block is not locked reads 0 until the block locks again.

Releases 1.0 and 1.1 clear the counters by a write only, and there the clear
wins over an event in the same cycle.

``STATUS`` fields:

===  ===================  ======  ==========================================================
Bit  Name                 Access  Description
===  ===================  ======  ==========================================================
0    ``LOCKED``           RO      The schedule runs
1    ``SWEEP``            RO      A clear sweep is running
2    ``SWAP_PENDING``     RO      A requested swap has not completed
3    ``ACTIVE_SET``       RO      Set in use by new blocks, 0 = A, 1 = B
4    ``SYNC_ERROR``       W1C     A sync error has occurred
5    ``WINDOW_OVERFLOW``  W1C     A sample was written over one still needed in the input window
6    ``OUTPUT_OVERFLOW``  W1C     A correction sample was written over one not yet sent
7    ``SWAP_IGNORED``     W1C     A swap request was ignored
===  ===================  ======  ==========================================================

Kernel coefficients
^^^^^^^^^^^^^^^^^^^

Each lane p (0 to P - 1) holds partition p of every channel's kernel: taps
64p to 64p + 63 of the tail response, zero-padded to 128 and transformed.
A coefficient is 16-bit complex in Q1.15, ``KERNEL_DATA`` = {imag[15:0],
real[15:0]}. Bin 0 holds the DC value in the real half and the Nyquist
value (bin 64) in the imaginary half, and bins 1 to 63 hold H[k].

Writes to ``KERNEL_DATA`` go to the shadow set, the set not in use, and
advance ``KERNEL_ADDRESS`` by one (from 0x1FFF to 0). Reads return the shadow
set's coefficient and leave the address as it is. A refused access leaves
the address as it is.

Set swap
^^^^^^^^

A write of 1 to ``COMMAND.SWAP`` swaps the kernel sets:

* While the block is not locked, the swap takes effect at once and ``SWAP_PENDING`` is never seen set.
* While locked, ``SWAP_PENDING`` is set. The swap takes effect at the next frame start, a frame being 1024 cycles from T0. Every block whose first sample comes at or after that frame start uses the new set, and every earlier block the old set. ``SWAP_PENDING`` clears when the last product of the old set has left the bin adder, and a read sees it clear from c = frame start + 1,092 at P = 5 to 8 (1,091 at P = 3 and 4, 1,090 at P = 2), with c counted as in APB slave.
* A request while ``SWAP_PENDING`` is set is ignored, counted in ``SWAPS_IGNORED``, and sets ``STATUS.SWAP_IGNORED``.
* When the block stops while a swap is pending (disable or re-lock), the swap completes at once.

Clear sweep
^^^^^^^^^^^

After a core reset, a clear sweep writes zero to both kernel sets, the input
windows and the past spectra. Setting ``ENABLE`` and a re-lock start a sweep
of the input windows and past spectra only. A sweep takes 256 cycles.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Each is asserted
asynchronously at its pin and acts on its own clock through a synchroniser
followed by two more register stages, so that reset both enters and leaves
every register of its domain on a clock edge. Each must be held low for at
least 50 ns (5 ``pclk`` cycles, and 70 ``clk`` cycles at 1.4 GHz or 80 at
1.6 GHz) with both clocks running.

Core reset alone (``rst_n``):

* Every core register returns to its reset value, ``CTRL.ENABLE`` included, and the kernel active set returns to A. ``out_valid`` falls within 4 ``clk`` cycles of ``rst_n`` falling and stays low until the block has locked again.
* The APB side sees the core in reset from at most 3 ``pclk`` cycles after ``rst_n`` falls until 2 or 3 ``pclk`` cycles after it rises. An access in that time, or in flight when it begins, completes with PSLVERR. An access that starts in the first or second ``pclk`` cycle after ``rst_n`` rises completes with PSLVERR, and one that starts from the fourth reaches the core.
* After release, the kernel clear sweep runs for 256 cycles. A ``KERNEL_DATA`` access in that time completes with PSLVERR.

APB reset alone (``presetn``):

* The APB side's registers take their reset values on the third ``pclk`` edge after ``presetn`` falls, and the side returns to idle. An access that the core side has captured by then is carried out in full, and one that it has not is dropped, so a register takes either its old or its new value.
* A counter read that the core has carried out has cleared the count even when the reset drops its response. A master that holds the transfer through the reset sees it start again once the slave is out of reset and complete without error. It then returns only the events counted since the first read, whose count is lost.
* The core keeps running on its current set with its registers unchanged.
* The slave holds ``apb_pready`` low while it is in reset. The APB side takes an access held through its reset on the eighth ``pclk`` edge after ``presetn`` rises, and the rules of a core reset count the access as starting in the cycle that ends on that edge.

Both together: the whole block is as after power-up once both have been
released.

Where requests meet
-------------------

==========================================  =====================================================================
Case                                        Outcome
==========================================  =====================================================================
Kernel write while a swap is pending        PSLVERR, nothing written, address kept
Kernel write during a clear sweep           PSLVERR, nothing written, address kept
Kernel write and the datapath               Never meet: the datapath reads only the set in use
Swap request while one is pending           Ignored, counted, ``SWAP_IGNORED`` set
Swap request while not locked               Takes effect at once
Counter event and a clearing read           The read returns the count without the event, and the counter then holds 1
Counter event and a clearing write          The event is counted, so the counter holds 1
Refused read of a counter                   PSLVERR, the count is kept
Sticky flag event and its W1C write         The event wins, so the flag stays set
High-water update and clearing write        The clear wins in that cycle
``ENABLE`` cleared during a sweep           The sweep completes, then the block stays disabled
Any access while the core is in reset       PSLVERR, reads return zero
Any access while the APB side is in reset   Held with ``apb_pready`` low until the APB side is out of reset
==========================================  =====================================================================
