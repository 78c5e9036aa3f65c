015: release sign-off
=====================

``signoff run signoff/fdc.toml --release`` with 6 jobs on the build of run
014 (commit 10eac9c, clean checkout), in a folder of its own. It took 37
minutes (2,240 s), beside run 014's own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         all 93.333 % (at least 85), 28 of 30 caught
         control 90 % (at least 70), 18 of 20 caught
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS fdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release, with nothing left out and no pending
row. Its figures equal run 014's. Not applicable, with the command's
reasons: frozen (nothing is frozen), antenna (the kit has no antenna rules),
rebuilt (no committed view is compared), levels (no hardened block) and
faults (no project fault is listed).
