051: CI after release 1.6's records
===================================

``.ci/run`` on a clean clone of commit 7720d43 (release 1.6's code and
checksums, with release 1.2's metal-change patch back in the tree outside
the build and the integration notes' layers stated once) with an empty
HOME, ``THREADS=4``, alone on the machine (15 cores, 47 GB), from 23:38 to
00:13 by the machine's clock.

.. code-block:: text

   steps that failed:
   160 passed, 0 failed

34.9 minutes from start to end (2,095 s), against an aim of 30 and a limit
of 180. The same 160 steps took 25.8 minutes in run 050. The longest steps
were the five sign-off function runs, 1,561 to 1,773 s each, against 1,195
to 1,362 s in run 050; the layouts' routes took 826 to 971 s. Nothing else
ran on the machine; why the same steps took about 30% longer was not found.

All six designs rebuilt to the bytes of their checksum files, and the spare
patch of the metal change at P = 6 was found current. No step reads
``eco/read_clear.eco``.

Seen and not mended: make's parse of ``CONFIG=fdc``, a configuration
without a settings file of its own under ``flow/``, prints one line on
standard error (the settings file it looks for is missing); the value that
it reads stays empty, as it should.
