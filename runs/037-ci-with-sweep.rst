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
