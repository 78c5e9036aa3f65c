050: CI with release 1.6
========================

``.ci/run`` on a clean clone of commit 1c4431d (the code and checksums of
release 1.6) with an empty HOME, ``THREADS=4``, alone on the machine (15
cores, 47 GB).

.. code-block:: text

   steps that failed:
   160 passed, 0 failed

25.8 minutes from start to end (1,546 s), against an aim of 30 and a limit
of 180, with three steps more than run 047 (157 steps in 29.9 to 35.1
minutes): the top bench on the changed sources (199 s), the same bench on
the sources without the lock and high-water patch, where its lock and
high-water checks, and only those, must fail (69 s), and the test of the
metal change's equivalence (46 s). The groups' steps, summed:

=========================================  ==========  ================
Group                                      Steps       Time, summed
=========================================  ==========  ================
Base and metal-only change (release)       22          1,439 s
Sign-off function run, P = 8               1           1,362 s
Compact block (release 1.5)                23          1,306 s
Release 1.4 and 1.5 function run           3           1,300 s
Every other group                                      1,285 s at most
=========================================  ==========  ================

All six designs rebuilt to the bytes of their checksum files: the base, the
metal change at P = 6 and the four designs laid out again. The base's
rebuild with the tree stage's new port-buffer setting, which only P = 8
sets, gave its checksums of run 038. The metal change's steps: the cone
comparison against the base's routed netlist and its test, the spare patch
current, sign-off's frozen check, and the equivalence in two proofs with its
test.

Not learnt here: why this clone ran in 25.8 minutes where run 047's took
29.9 to 35.1 minutes with 157 steps; nothing else ran on the machine in
either.
