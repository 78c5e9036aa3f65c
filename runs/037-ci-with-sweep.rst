037: CI with the clock sweep
============================

``.ci/run`` ran on a clean clone of commit c62f8f4 (the bench of run 035,
``all_lanes`` and ``make bench-sweep``) with an empty HOME, alone on the
machine at 4 threads a design. All 105 steps passed in 29.1 minutes (14:05:20
to 14:34:25 by the machine's clock), within the 30-minute aim.

======================================  =====  ==========
Group                                   Steps  Time (s)
======================================  =====  ==========
Shared steps                            4      27
Unit benches and mutant runners         8      495
Sign-off function, base and release     2      1,410
Base and ECO'd release at P = 6         48     1,379
Derivative at P = 8                     18     1,679
1.6 GHz grade                           18     1,458
Clock sweep                             3      502
Across designs                          4      36
======================================  =====  ==========

The new group runs ``make CONFIG=fdc bench-sweep`` and ``make CONFIG=fdc_p8
bench-sweep`` at 600, 714 and 770 ps with all five ``pclk`` settings (180
runs each, 212 s and 258 s) and ``make CONFIG=fdc test-bench-sweep`` (32 s).
The groups run side by side, so the longest, P = 8 with its sign-off
function run (847 s), sets the length.

.. code-block:: text

   PASS  eco_bench_sweep (212 s)
   PASS  p8_bench_sweep (258 s)
   PASS  eco_test_bench_sweep (32 s)
   PASS  signoff_function_fdc_1600 (760 s)
   PASS  signoff_function_fdc_p8 (847 s)
   105 passed, 0 failed

The base, the ECO'd release and P = 8 rebuilt to their checksums again, and
the grade's function run, which ended SIGNOFF OPEN on pending rows in run
034, now passes with none. The commits after c62f8f4 change documents and
run records only.

Second run
----------

After two Makefile changes (the sweep's macro models read as the counter
run reads them, and no ``hold-padding`` in ``make signoff`` for the ECO'd
release), ``.ci/run`` ran again on a clean clone of 0980387, alone, at 4
threads a design with an empty HOME. All 105 steps passed in 32.2 minutes
(14:36:41 to 15:08:53), 3 minutes over the aim. Every group ran 10 to 15%
slower than in the first run, and P = 8 with its sign-off function run
(1,860 s, of which 925 s for the function run) again set the length. The
sweep group took 588 s.

==============================  ==========  ==========
Group                           First run   Second run
==============================  ==========  ==========
Unit benches, mutant runners    495         581
Sign-off function, base, fdc    1,410       1,554
Base and ECO'd release          1,379       1,557
Derivative at P = 8             1,679       1,860
1.6 GHz grade                   1,458       1,615
Clock sweep                     502         588
==============================  ==========  ==========

The two runs straddle the 30-minute aim. The second run's changes touch
only the sweep's file list and the end of ``make signoff``, which CI does
not call, yet every group was slower by a similar share, so the cause of
the difference was not found. CI's length is set by the longest group, not
by the sweep, which could move to a group that ends early if the aim must
hold every time.

Third run, groups rebalanced
----------------------------

P = 8's sign-off function run needs only the sources, so it moved from the
derivative's group, where it followed the layout, to the sweep group
(706132e); the case generator's two trim loops became one function with
byte-identical cases (a3e2edb). ``.ci/run`` on a clean clone of a3e2edb,
alone, at 4 threads a design and with an empty HOME, passed all 105 steps in
24.5 minutes (15:13:16 to 15:37:44).

==============================  ==========
Group                           Time (s)
==============================  ==========
Unit benches, mutant runners    496
Sign-off function, base, fdc    1,378
Base and ECO'd release          1,315
Derivative at P = 8             783
1.6 GHz grade                   1,408
Sweep and P = 8 function        1,364
==============================  ==========

The grade's group (its layout, checks and function run) now sets the length.
