047: CI with six designs
========================

``.ci/run`` on clean clones with an empty HOME, ``THREADS=4``, alone on the
machine (15 cores, 47 GB): first of commit 5a0c226 (the code and checksums
of run 046), then of three later commits.

First run
---------

.. code-block:: text

   steps that failed:
   157 passed, 0 failed

35.1 minutes from start to end, against an aim of 30 and a limit of 40
(run 042 with five designs: 132 steps in 28.9 minutes). The groups' steps,
summed:

=========================================  ==========  ================
Group                                      Steps       Time, summed
=========================================  ==========  ================
Sign-off function run, P = 8               1           1,913 s
Base and metal-only ECO (release)          21          1,910 s
P = 8 layout and checks                    17          1,856 s
Release 1.4 and 1.5 function run           3           1,854 s
Compact block (release 1.5)                23          1,850 s
Release 1.4 layout and checks              19          1,818 s
Every other group                                      1,771 s at most
=========================================  ==========  ================

The compact block's group: its flow through detailed routing and views in
1,096 s, checksums and their test, early sign-off (378 s), the route gate,
both floorplan checks, the 2048x39 check, the clock tree, SLVT, the bump
include against a fresh one and its test, spares and their distance, scan
shift, the four-state starts, equivalence, the models against flat timing,
the gating checks and the tests of the field check, the channel mouths and
the field report. Release 1.4's function group first ran ``make
same-design`` and its test (3 and 5 s) and then release 1.4's function run,
which serves both configurations. All six designs rebuilt to their
checksum files.

Second and third runs
---------------------

A second clean clone, of a59310a (the gating checks at TT as well), took
34.2 minutes and failed one step of 157, ``compact_check_clock_tree``: two
calls of make copied and patched the sources into ``build/changed`` at once,
and the second found the patch already applied. The scan scripts leave
Python byte code in ``tests/scan/__pycache__`` when they first run, and the
sources' digest counted it, so the sources looked changed in the middle of
the run. Commit cb56499 leaves byte code out of the digest.

A third clean clone, of cb56499, passed all 157 steps in 30.5 minutes alone
(07:26:51 to 07:57:23 by the machine's clock), with the gating checks at
SS, TT and FF (44 s for the compact block, 43 s for release 1.4). Its
longest groups summed 1,664 s (P = 8's function run), 1,640 s (release),
1,608 s (P = 8), 1,606 s (compact) and 1,593 s (release 1.4): the same work
as the first run, on a machine that ran it faster.

A fourth clean clone, of 411417c (the ECO stage and the port sessions
sharing their procedures for cell states and legalisation), passed all 157
steps in 29.9 minutes alone (08:09:55 to 08:39:51).

Why 30 to 35 minutes
--------------------

Every group runs from the start, and eight of them take 26 to 32 minutes
side by side: five sign-off function runs, most of each in its mutant runs,
and the layouts of the base, P = 8, release 1.4 and the compact block. The
sixth design adds a layout and its checks to a machine that the five
already kept busy, so each group stretches, and the same work took 29.9 to
35.1 minutes on the clean clones. No check of any design was dropped.
