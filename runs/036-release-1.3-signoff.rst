036: sign-off of release 1.3 and of release 1.2 with the new bench
==================================================================

Three clean checkouts of commit 9973fd2 (the bench of run 035 and the case
``all_lanes``), each with an empty build folder, ran side by side at 6
threads each. The RTL, constraints and flow are those of runs 031 and 033,
so only the bench's checks could move.

* The grade: ``make CONFIG=fdc_1600 SIGNOFF_OPTIONS=--record signoff``, then
  ``signoff run signoff/fdc_1600.toml --release`` on that build.
* Release 1.2 at P = 6: ``make CONFIG=fdc final views``, which builds the
  base first, the checksums of both, ``signoff run
  signoff/fdc_base.toml --only lock,design,bench,gatesim,coverage,mutants
  --record`` on the base, ``make CONFIG=fdc SIGNOFF_OPTIONS=--release
  signoff`` and ``signoff run signoff/fdc.toml --only bench --record``.
* P = 8: ``make CONFIG=fdc_p8 final views``, its checksums, and ``make
  CONFIG=fdc_p8 SIGNOFF_OPTIONS=--release signoff``.

Three whole sign-offs at once left 2.3 GB of the machine's 47 GB free, so
the first P = 8 sign-off was stopped seven minutes in and started again once
release 1.2's had finished. Its run below is the second.

Verdicts
--------

=========================================  ======================================  =====================
Run                                        Verdict                                 Own checks
=========================================  ======================================  =====================
Grade, ``make signoff`` with ``--record``  SIGNOFF PASS, 28 passed                 every one passed
Grade, ``--release`` on that build         SIGNOFF PASS, 29 passed (record too)
Release 1.2, P = 6, ``--release``          SIGNOFF PASS, 30 passed                 every one passed
Base, function groups with ``--record``    6 passed (lock, design, bench,
                                           gatesim, coverage, mutants)
P = 8, ``--release``                       SIGNOFF PASS, 29 passed                 every one passed
=========================================  ======================================  =====================

.. code-block:: text

   PASS  bench        16 of 16 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 1606 s
   PASS  gatesim      24 of 24 items passed, 1966 s
   PASS  mutants      2 of 2 items passed, 2792 s
   SIGNOFF PASS fdc_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fdc_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       17 of 17 items passed, 433 s
   SIGNOFF PASS fdc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's layout came out with the figures of run 033 (setup +33.1 ps at
SS, hold +4.5 ps at FF, skew 48.8 ps and latency 319.5 ps in sign-off's
measure, static drop 2.57%, 92,760 placed cells), and its power with the new
bench's activity window reads 264.9 mW. The base's netlist, routed DEF and
GDS equal ``runs/fdc_base.sha256``, and the ECO'd block's
``runs/fdc.sha256``, and P = 8's netlist, DEF and GDS equal
``runs/fdc_p8.sha256``. P = 8 read +69.4 ps of setup, +8.3 ps of hold and
272.6 mW (270.1 mW in its record, within the 2% that the record allows).

Function figures
----------------

=====================  ===========  ===========  ===========  ===========
Figure                 Grade        Release 1.2  Base         P = 8
=====================  ===========  ===========  ===========  ===========
Lines covered          99.0%        99.0%        99.0%        99.0%
Branches covered       98.2%        98.2%        98.2%        98.2%
Mutants, all           93.3%        93.3%        93.3%        93.3%
Mutants, control       90%          90%          90%          90%
Gate runs              24 of 24     24 of 24     22 of 22     24 of 24
Bench on RTL           16.0 s       14.2 s       12.6 s       15.9 s
Power window           95,424 ns    96,188 ns    96,188 ns    103,951 ns
=====================  ===========  ===========  ===========  ===========

The mutants drawn are release 1.2's, and so are the four survivors at P = 6
(16, 20, 96 and 98): a reset of the merge's write mirror, a held enable of a
lane 3 kernel macro, a schedule tick that runs while unlocked and a lane
pending word taken early. P = 8 keeps the same four at the same lines
(numbered 16, 20, 97 and 106 there). Each has a planted copy in
``tests/mutants`` that a unit testbench fails, which CI runs at P = 6 and
P = 8. The bars are 85% and 70%.

Coverage did not move with ``all_lanes``, since the datapath lines were
reached before. The new bench moved the power window by 14 ns at 714 ps,
through the ``pclk`` offset, and the records of the base and release 1.2
were renewed for it.
