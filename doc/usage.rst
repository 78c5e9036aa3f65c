Using the repository
====================

``build/`` holds every generated file and is not committed. Make it a link
to a folder with room for several gigabytes before the first run.

Designs
-------

Each design has a sign-off configuration ``signoff/NAME.toml``, which names
its design description, its build folder and its limits.

===============  ======================  ==================  ==============================================
Configuration    Design description      Build folder        Design
===============  ======================  ==================  ==============================================
``fdc_compact``  ``design_lp.json``      ``build/compact``   Release 1.5, release 1.4 in the chip's slot
``fdc_lp``       ``design_lp.json``      ``build/lp``        Release 1.4, P = 6 with gated macros
``fdc_1600``     ``design_1600.json``    ``build/1600``      Release 1.3, the 1.6 GHz grade
``fdc``          ``design_eco.json``     ``build/eco``       Release 1.2, P = 6, metal-only ECO of the base
``fdc_p8``       ``design_p8.json``      ``build/p8``        Release 1.2, P = 8
``fdc_base``     ``design.json``         ``build/base``      Base of release 1.2 at P = 6
===============  ======================  ==================  ==============================================

``make CONFIG=NAME`` builds a design with its hand-off views in
``build/.../handoff/``, and ``make`` alone builds ``fdc``, with the base in
``build/base`` and the patched sources in ``build/changed``. The design
description's defines select the variant: ``FDC_PARTITIONS`` the lane count
(6 where none is given, ``rtl/fdc_partitions.vh``) and ``FDC_MACRO_GATES``
the macro clock gates. They reach synthesis and its stamp, the simulator,
the reference for equivalence and sign-off. Each configuration gives its
core period to the constraints (``FDC_CLK_PERIOD_PS`` of its ``func``
mode). A design's own layout settings are in ``flow/NAME.tcl``. The grade
and release 1.4 take their die and pins from ``flow/footprint_p6.tcl``
(``make footprint`` writes it from release 1.2's routed block) and the feed
points from ``signoff/fdc_bumps.toml``. The compact block fixes its own die
(``die_size``), places its pins by the edge rules and has feed points of
its own, ``signoff/fdc_compact_bumps.toml``, from its routed block.

Stages
------

The normal flow has the stages ``kit``, ``synth``, ``floorplan``, ``pdn``,
``scan``, ``place`` (with the spares), ``cts``, ``route``, ``final`` and
``views``, and ``eco`` for timing repair on a routed block; for the compact
block ``eco`` first repairs the ports' hold in a session of each corner
(``flow/eco_ports.tcl``). A stage runs
again when the content of its inputs changes. The metal-only change of
release 1.2 has ``eco-cones``, ``eco-map`` (which rewrites
``eco/metal_p6.eco``) and ``metal-eco``, which reads the base's routed
block and writes only into ``build/eco``.

Sign-off and reports
--------------------

* ``make signoff`` runs the whole sign-off of the configuration, then the
  own checks, the hold report by class (``make hold-classes``), the bench
  figures of each netlist (``make bench-figures``) and the power by group
  and macro instance (``make power-groups``). ``SIGNOFF_OPTIONS=--record``
  renews the record in ``runs/signoff.csv``.
* ``make standby-power`` reads the power while the workload loads its
  kernels (20 to 80 us), with sign-off's power group on a copy of the
  configuration and its limits.
* ``make enable-counts`` counts each macro port's clock edges and enabled
  edges in the power window on the design's RTL.
* ``make gate-checks`` reads the clock-gating setup and hold of the macro
  gates after placement, the tree and the route, in both modes at SS, TT and FF,
  and fails on a negative slack or a block without macro gates (``make
  test-gate-checks``).
* ``make check-clock-tree-cts`` reads insertion, skew and slew at the tree
  stage on placement estimates, ``make check-clock-tree`` on the routed
  block.
* ``make hold-padding`` lists the setup ends at SS by class with their hold
  cells, and ``make check-models`` compares the Liberty models with flat
  timing.
* ``make check-footprint`` compares a design's abstract with release 1.2's,
  ``make grid-drop`` reads its grid under the base's placed cells, and
  ``make bump-feeds`` writes the feed points from the routed block (``make
  check-bump-feeds`` fails when they differ from the committed ones).
* ``make checksums`` writes ``runs/NAME.sha256`` and ``make
  check-checksums`` compares a build with it.
* ``make bench-sweep`` runs every bench run at core periods from 600 to
  770 ps and five ``pclk`` settings (``BENCH_SWEEP_PERIODS`` and
  ``BENCH_SWEEP_PCLK`` take shorter lists). The bench takes ``+period_ns``,
  ``+pclk_ns``, ``+pclk_ppm`` and ``+pclk_phase_ns``.
* ``make channel-congestion`` and ``make kernel-read`` report the channels'
  and the band's global-route use (of the tree's database, or of
  ``CONGESTION_STAGE=place``) and the kernel-read slack; ``make
  path-classes`` the worst setup by class on the placed block and on global
  routes; ``make field-density`` utilization and each field's density after
  each stage.
* ``make port-timing`` reads each group of ports one corner a session and
  the flow's corners together, and ``make port-table`` sets it beside a
  sign-off run (``PORT_SIGNOFF``), failing where a hold slack differs by
  more than 3 ps.
* ``make same-design`` checks that two configurations name the same design
  description and macro models (``SAME_DESIGN_AS``, release 1.4's by
  default).

CI
--

``make ci`` (``checks/ci.sh``) runs the model check, applies the
read-to-clear patch, checks the lock of the limits and the power report on
broken inputs, then builds the six designs side by side at ``THREADS``
threads each (4 unless set). Each goes through detailed routing, GDS and
views, its checksums, early sign-off, the project's own checks (most also on
a bad input), the model comparison and sign-off's lock, design, bench,
coverage and mutant groups. The ECO'd release adds the cone comparison, the
metal-only ECO and sign-off's frozen check, and release 1.4 the clock-gating
checks of its macro gates, and the compact block those and the tests of its
field check, channel mouths and field report. The compact block's function
groups are release 1.4's: CI runs them once, after ``make same-design``.
The unit testbenches and mutant runners run
beside them, the top bench also on the changed sources and, with ``make
top-bench-before-mend``, on the sources without the lock and high-water
patch, where its lock and high-water checks must fail, and so does the block bench of the ECO'd release and of P = 8
at 600, 714 and 770 ps with every ``pclk`` setting. Last come the grade's
grid drop, the footprints of the grade and of release 1.4 against release
1.2's, and the gating report's test on release 1.2's ungated block. CI leaves the rest of sign-off (timing at every corner, gate
simulation, crossings, power, static drop, DRC and LVS) to ``make signoff``,
which takes 30 to 70 minutes and up to 23 GB a design; run it for one or two
designs at a time, since one process of P = 8's run takes 14.5 GB.

Folders
-------

=================  ===========================================================
Folder             Contents
=================  ===========================================================
``rtl/``           Verilog, one module per file, and the lane-count header
``tb/``            Block testbench and simulation models of the macros
``model/``         Reference model, its float check and the case generator
``tests/``         Bench cases (generated), unit testbenches and planted faults
``eco/``           The read-to-clear patch, its logic on the base's nets and spares
``constraints/``   SDC for the ``func`` and ``shift`` modes
``flow/``          Kit set-up and layout scripts, one per stage, and settings
``checks/``        The project's own checks
``signoff/``       Sign-off configurations, limits and bump feeds
``doc/``           Specification, interface, integration, review table, releases
``runs/``          Run table and records
``tools/``         Tool include, synthesis script and tool notes
=================  ===========================================================
