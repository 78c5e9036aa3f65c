023: release bars for the derivative
====================================

``signoff run signoff/fdc_p8.toml --release`` with 4 jobs on run 022's
build (commit d5f8426, clean checkout beside the locked limits), which
holds the release bars: nothing may be open and nothing pending. It took 55
minutes (3,274 s), beside the CI run of commit 3f9269e for most of that time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 1235 s
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 3182 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fdc_p8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With run 022's make signoff and own checks, this is release 1.1. CI at
commit 3f9269e (``.ci/run`` on a clean clone with an empty HOME) passed 49
steps of both configurations in 1,734 s.
