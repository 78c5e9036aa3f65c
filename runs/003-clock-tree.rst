003: clock tree from the southwest corner
=========================================

Clock tree and repair on the placed database of run 002 (RTL before commit
0a75042, flow uncommitted), SS and FF loaded together, 8 threads. The figures
below come from placement estimates, with the insertion delay and skew taken
over every sink of ``clk`` (macro clock pins included) midway between early
and late arrival, as ``checks/clock_tree.tcl`` takes them.

Four taps
---------

We first built the trunk as an H along the middle band: the root buffer at
the ``clk`` pin, a repeater at the band on the west edge, a centre buffer,
two branch buffers and four taps, each tap taking the sinks of a quarter of
the die's width. The tree builder then grew one tree under each tap.

.. code-block:: text

   cts: trunk from 4.0 um to 4 taps at y 107.1 um, loads 7430 2754 2378 1721
   Latency 131.0 - 139.4 ps ... (tap 0)     Latency 96.4 - 98.1 ps ... (tap 2)
   By the timer the registers of clk lie 86.7 ps apart, over all ways and edges

The quarters are far from alike: the west quarter holds both FFTs and half of
the sinks. Each tree is built and balanced on its own, so the taps came out
43 ps apart. Listing the nets behind the clock gates as roots of their own
made it worse (200 ps), since the builder then no longer balances the gated
branches against the rest. The tool's own tree repair moved 95 ps of skew to
86 ps only. We dropped the H.

One tap
-------

The trunk now ends at one tap in the middle of the die, between the lane and
spectra macros, and the builder grows a single balanced tree from there. The
trunk is a root buffer at the pin and a repeater where the west edge meets
the middle band, both BUFx24, on wires of M7 and M6 kept apart by a
non-default rule.

Three further steps brought skew down:

* Seven clock gates drive registers up to 90 um apart (one in the input
  window has six flops 45 um from the gate), which gave 102 ps edges. The
  registers behind each gate are now grouped in 25 um squares of at most 16,
  each group behind a BUFx4f, before the tree is built, so the builder sees
  the branch delay.
* The SRAM clock pins (28 on 24 macros) come off before the tree and hang on
  it after, each behind a BUFx16f beside its pin, fed from the net that feeds
  the nearest leaf buffer.
* Those macros came out 40 to 60 ps after the registers. A macro more than
  15 ps late against the registers' median moves one level up the tree; 20
  of the 24 did.

=================================  =========  ========  ================
Tree                               Insertion  Skew      Slowest clock pin
=================================  =========  ========  ================
Four taps, gated nets as roots     not taken  200.8 ps
Four taps                          not taken  86.7 ps   102 ps
One tap                            377.1 ps   54.0 ps   102 ps
One tap, BUFx16f at macros         358.7 ps   43.0 ps   102 ps
Groups behind gates                392.4 ps   66.1 ps   57 ps
Macros one level up                361.7 ps   35.4 ps   57 ps
=================================  =========  ========  ================

Repair
------

After the tree, with the port budgets read again from the real arrivals, the
worst setup path ran from ``rst_n`` to about 1,000 data flops through the
reset multiplexer of scan mode, which case analysis on ``scan_mode`` did not
block. The input delay counts from the mean clock arrival, so these paths had
326 ps for 200 um and a fan-out of 1,000.

==========================  ============  =========  ==========
Repair                      Setup WNS SS  TNS        Hold FF
==========================  ============  =========  ==========
Before                      -264.6 ps     -93.2 ns   -41.2 ps
Normal effort               -60.3 ps      -8.2 ns    +6.2 ps
High effort, close within   -45.8 ps      -1.8 ns    +10.0 ps
==========================  ============  =========  ==========

Commit 1315d39 took the bypass out of the reset synchroniser. On that RTL the
tree stage meets setup at SS by 24 to 54 ps and hold at FF by 7.5 ps, with
the high-effort repair kept (run 004).
