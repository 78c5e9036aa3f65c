028: release runs of release 1.2, and CI
========================================

``signoff run signoff/fdc_p8.toml --release`` ran with 6 jobs on the build of
run 027 (clean checkout of 5e49b47, record renewed by that run), and
``signoff run signoff/fdc.toml --release`` with 6 jobs on the build of run
026 (clean checkout of a18f158). Nothing may be open in a release run.

.. code-block:: text

   P = 8, 46 minutes:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fdc_p8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   P = 6, the ECO'd release, 38 minutes:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       17 of 17 items passed, 367 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fdc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

The figures are those of runs 026 and 027 (setup +55.8 and +69.4 ps, hold
+3.8 and +8.3 ps at FF).

CI
--

``.ci/run`` ran on a clean clone of commit dd20eac with an empty HOME and 4
threads, beside the two sign-offs of runs 026 and 027: 75 steps passed, none
failed, in 3,329 s. Among them, after ``make changed`` had applied the patch
and the ECO stage had run in ``build/eco``:

.. code-block:: text

   PASS  base_flow_route (239 s)
   PASS  base_checksums (3 s)
   PASS  eco_cones (66 s)
   PASS  check_eco_map (4 s)
   PASS  eco_flow (105 s)
   PASS  eco_base_untouched (3 s)
   PASS  eco_frozen (189 s)
   PASS  eco_counters_on_base (5 s)

``base_checksums`` compares the rebuilt base's synthesized netlist, routed DEF
and GDS with ``runs/fdc_base.sha256``: the base rebuilds to the bytes of its
sign-off from the committed files after the RTL change. The run took about an
hour against CI's aim of 30 minutes, since it now builds three designs and
shared the machine.

After the fixes of commits a18f158 to e818ed5 (the ECO'd release's sign-off
target, the routed picture of a metal-only ECO and one shared scan_mode
trace), ``.ci/run`` ran again on a clean clone of e818ed5 with an empty HOME
and 6 threads, the ECO'd release's release run beside it for its first
minutes: 75 steps passed, none failed, in 2,959 s. The step
``test_check_eco_map``, added later in a17f821, was run on its own and failed
its bad patch as it should.
