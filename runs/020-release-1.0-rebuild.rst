020: release 1.0 rebuilt at the head
====================================

Commit d8e8e2a, which holds the define for the lane count, the
configurations, the floorplan's channel rule and the grid settings of the
derivative, was cloned into an empty folder with an empty build
folder, and ``make THREADS=8 final views`` built the release (2 min 26 s).
The flow inputs are the same at the later commits to which the clone was
brought for the sign-off runs (``make THREADS=4 signoff`` in a checkout
beside the locked limits), which found every stage up to date and ran
``signoff run signoff/fdc.toml`` and the own checks.

Checksums against run 014's build (SHA-256, first 16 digits):

===========================  ================  ==========
File                         Run 020           Run 014
===========================  ================  ==========
Synthesized netlist          657c3bd6e2cb6d13  equal
Routed DEF                   f60159c7a43110ef  equal
GDS                          33d98874659af8e6  equal
Hand-off LEF                 aed600a3f8fd3ced  equal
Hand-off netlist             af453bf2475f9f3d  equal
Timing model, func SS        003c067d331bf4bd  equal
SPEF, SS                     1511ad3853565cef  equal
Scan chain DEF               2bed29aaf3802b8d  equal
SDC, func                    4184acb0d470b65a  equal
===========================  ================  ==========

Sign-off
--------

The first whole run at commit 2763b51 failed one item of one check:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_power_window_ns
   SIGNOFF FAIL fdc (not signed off): 28 passed; failed: record

The bench now prints the start of the power window at every P, and the
release's record had no row for it. ``signoff run signoff/fdc.toml --only
bench --record`` wrote the row (96,174.6 ns) and nothing else, at commit
ba26540. The release's configuration takes its power from the whole
workload run as before, so its power and drop did not move.

The second whole run, with ``make THREADS=4 signoff`` at commit ba26540 on
the same build, passed, and so did every own check (47 minutes, 2,832 s,
beside run 022):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-clock-tree: PASS SS insertion 324.6 ps (limit 380), skew 41.9 ps (limit 60), mean 300.6 ps over 15201 sinks, 28 on macros
   check-slvt: PASS 4.0 % SLVT, 3552 of 89468 cells (limit 35 %), 10006 fill and tap cells left out
   bump feeds: PASS, signoff/fdc_bumps.toml equals the points of build/flow/final.def
   equivalence, routed netlist against the RTL: EQUIVALENT after 20 s

Setup (+55.4 ps), hold (+7.6 ps), 77,165 synthesized cells and the die
(73,349 um2) equal run 014's, and the bench reads throughput 1, latency 640
and high-water marks 121 and 78. The workload's power reads 230.0 mW against
229.9 mW: the workload run now also reads the ``PARTITIONS`` register after
power-up, the one change to its activity that we know of. The static drop
reads 2.53% on VSS and 2.32% on VDD, as in run 014 (2.5264% against
2.5251%).
