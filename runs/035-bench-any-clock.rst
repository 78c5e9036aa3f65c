035: the block testbench at any core period and APB clock ratio
================================================================

The grade's sign-off stayed open on two runs of the block testbench whose
expectations were tied to the 714 ps period (run 033). We read every wait,
timeout, search and period of the bench, fixed each at its cause, and ran
release 1.2's bench and the new one over core periods from 600 to 770 ps
with the RTL of release 1.2 (commit 52af165 for the fix, 9973fd2 with the
new lane case).

Causes
------

* ``apb_errors`` and ``start`` made two refused kernel accesses and then
  read ``STATUS.SWEEP``, all within one 256-cycle sweep. An access takes 5 or
  6 ``pclk`` cycles, so the read came after the sweep below 700 ps
  (``apb_errors``) and at 600 ps (``start``), and the check failed on a bench
  that had not made its scenario happen.
* ``counters`` looked for a calibrated ``pclk`` edge that puts a re-lock off
  the stream's channel-0 phase. At exactly 16:1 every edge has the same
  phase, so the search never ended.
* ``pclk`` was a fixed 10 ns with a fixed first edge, the edge pattern used
  ``10.0 * i`` for the next edges, and a pattern within 2% of a core period
  of a core edge was skipped in an unbounded loop. The swap run sized its
  kernel load with 80 ns a write, the watchdog was a time, and resets were
  held for 50 ns and 100 ns.

Fix
---

* ``pclk`` has a period, a frequency offset (40 ppm unless set) and a first
  edge from plusargs (``+pclk_ns``, ``+pclk_ppm``, ``+pclk_phase_ns``). The
  edge pattern uses the simulated ``pclk`` period, and the guard against a
  ``pclk`` edge on a core edge is 1 ps, since the simulation has no delays
  and only edges in one time step race. The search for a clear edge stops
  after 1,000 edges with its reason.
* A refused sweep access has a sweep of its own, and the ``STATUS`` read
  after it fails as a bench fault when it was set up more than 252 core
  cycles after the sweep began. Each such read prints how far into the sweep
  it came.
* Where 8 calibrated edges in turn all put the re-lock on the channel-0
  phase, the stream moves by half a frame, the block locks to it again, and
  a read clears that re-lock from ``RELOCKS`` (a new check). After 16 edges
  the run fails with its reason.
* Resets last 5 ``pclk`` cycles and at least 70 core cycles (10 and 140 at
  power-up), the swap run sizes its load with 8 ``pclk`` cycles a kernel
  write, and the watchdog bounds each run by 100,000 core cycles and its own
  number of ``pclk`` cycles.
* The review run also runs the new case ``all_lanes`` (see below).

The read-to-clear patch changed in its testbench hunk only. Its RTL hunks are
byte-identical, so ``build/changed/rtl`` is as before.

Check messages at 714 ps
------------------------

Every check line of release 1.2's bench at 714 ps is still printed by the
new one, with the same value. The new lines are the second sweep of the
split scenarios and the ``all_lanes`` case.

============================  ===========  ===========  =====================================================
Bench                         Release 1.2  New          Added check lines
============================  ===========  ===========  =====================================================
P = 6, release 1.2 (12 runs)  291          301          4 of the split sweeps, 6 of ``all_lanes`` in review
P = 8 (12 runs)               291          301          the same
Base, release 1.0 (11 runs)   265          275          the same
============================  ===========  ===========  =====================================================

The added lines are ``KERNEL_ADDRESS after the refused sweep accesses`` and
``STATUS.SWEEP`` (``apb_errors``), ``KERNEL_ADDRESS after the refused
accesses`` and ``STATUS.SWEEP after the refused accesses`` (``start``), and
the power-up, swap, output and counter checks of ``all_lanes``. ``RELOCKS
after the stream moved by half a frame`` is printed only where the stream
moves, at 625 ps with 0 and -100 ppm in this run.

Period and ratio sweep
----------------------

All runs on RTL (the changed sources at P = 6 and P = 8, release 1.0's at
P = 6), Verilator as sign-off builds it, seed 1.

==========================  =======================================  ============================
Period, ns                  Release 1.2's bench, 10 ns               New bench, every setting
==========================  =======================================  ============================
0.600                       P = 6 and P = 8 fail ``start`` and       pass
                            ``apb_errors`` (``registers``)
0.625                       fail ``apb_errors``, ``counters``        pass
                            (watchdog at 16:1)
0.650, 0.675                fail ``apb_errors``                      pass
0.700, 0.714, 0.740, 0.770  pass                                     pass
==========================  =======================================  ============================

The new bench passed all twelve runs at P = 6 and at P = 8, and release
1.0's eleven, at 0.600, 0.625, 0.650, 0.675, 0.700, 0.714, 0.740 and 0.770 ns
with the default ``pclk``, and at 0.600, 0.625, 0.714 and 0.770 ns with
``pclk`` at exactly 10 ns (16:1 at 625 ps) and at +100 and -100 ppm. At
16:1 with ``pclk_ns`` of 16 periods it passed at 0.600, 0.650, 0.700 and
0.770 ns, and at 625 ps with first edges at 3.0 and 3.453593 ns.

``make bench-sweep`` on a copy of 9973fd2 then ran the whole matrix, 12 runs
at 8 periods and 5 ``pclk`` settings: 10 ns exactly (``nominal``), +100 and
-100 ppm, 16 core periods (``ratio16``) and 16 core periods with the first
edge half a core period later (``ratio16_shifted``).

.. code-block:: text

   period_ns           nominal       plus100ppm      minus100ppm          ratio16  ratio16_shifted
   0.600                 12/12            12/12            12/12            12/12            12/12
   0.625                 12/12            12/12            12/12            12/12            12/12
   ...
   0.770                 12/12            12/12            12/12            12/12            12/12
   bench-sweep: PASS, 480 of 480 runs passed, 0 failed; logs in build/eco/bench_sweep/runs

==========  ================  ================  ========================
Design      Release 1.2's     New bench         Wall time, new bench
            bench
==========  ================  ================  ========================
fdc         450 of 480        480 of 480        625 s at 4 threads
fdc_p8      455 of 480        480 of 480        812 s at 4 threads
==========  ================  ================  ========================

Release 1.2's bench failed the points of the table above at every ``pclk``
setting, since it read none of the new plusargs. The whole matrix took 10 to
14 minutes a design on a loaded machine, so CI runs 600, 714 and 770 ps with
all five settings (180 runs a design). ``make test-bench-sweep`` passed: the
RTL passed at 714 ps, a copy whose lane 0 holds its product at zero failed
10 of 12 runs with ``BENCH FAIL 8 output mismatches``, and a missing bench
failed too. The sweep builds the bench with the team's simulator, which
builds in about a second and runs about 3.5 times slower than sign-off's
build (50 s against 13.5 s for the twelve runs at 714 ps).

Bad inputs
----------

* ``pclk`` at 20 ns and 600 ps: ``apb_errors`` fails with ``bench: for
  STATUS.SWEEP after disabling during the sweep the STATUS read was set up 400
  core cycles into the 256-cycle sweep``, and ``start`` alike at 298 cycles.
* A first ``pclk`` edge on a core edge at 16:1 (0.25 and 2.75 ns at 625 ps):
  ``phases``, ``sync`` and ``counters`` fail with ``bench: in 1000 pclk edges
  none is 0.001 ns clear of the core edges``. The other runs pass. Such a
  phase cannot be told from either order of the two edges, so the sweep
  keeps clear of it.
* The per-run watchdog stopped the P = 8 ``resets`` run with a bound of
  10,000 ``pclk`` cycles before the bounds were set per run.

The fail path after 16 edges of the re-lock search was not seen to fail:
no run needed more than one move of the stream.

Full-scale kernels in every lane
--------------------------------

The new case ``all_lanes`` (``tests/cases/README.rst``) puts a full-scale
impulse in one lane on both channels of each pair and trims the checked
block's bin sums onto their rounding boundary. The generator fails the case
unless inverting each of bits 0 to 3 of every lane's full-scale products
moves at least 12 checked bin sums, real and imaginary apart. It gives 15 to
58, and without the trims none.

Scratch copies of the changed RTL, not committed, forced one bit of one
lane's product (the register ``total`` of ``fdc_mac_lane``) in one run at a
time, at 714 ps. Every fault failed the bench.

===  =====  ====  ==================================  =============================
P    Lanes  Bits  Faults                              Result
===  =====  ====  ==================================  =============================
6    0-5    0-3   real and imaginary, stuck at 0, 1   96 of 96 fail
8    0-7    0-3   real and imaginary, stuck at 0, 1   128 of 128 fail
===  =====  ====  ==================================  =============================

The weakest lanes are the last one at either P and lane 5 at P = 8, which
are full scale on one even channel only: a stuck bit moves 3 to 9 outputs
there, against 11 to 90 elsewhere. Without the trims, a stuck bit 0 of lane
5 (P = 6) or lane 7 (P = 8) passed the bench. The faults were not run at
625 ps.

Time
----

The review run now takes about 23,500 ``pclk`` cycles, most of them loading
the case's 1,963 kernel words, and 2.2 to 3.6 s of wall time. Sign-off read
16.0 s for all twelve runs of the grade on RTL, 14.2 s for release 1.2 and
12.6 s for the base's eleven (run 036), against 13.9 s for the grade's
twelve before ``all_lanes``.
