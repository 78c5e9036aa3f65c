042: release 1.4 signed off from a clean checkout
=================================================

Clean clones of commit 089dfa2 with empty build folders, two at a time at 6
threads:

* ``make CONFIG=fdc_lp final views``, ``make CONFIG=fdc_lp check-checksums``,
  ``make CONFIG=fdc_lp SIGNOFF_OPTIONS=--record signoff``, ``signoff run
  signoff/fdc_lp.toml --release`` on that build, then ``make standby-power``,
  ``make gate-checks``, ``make check-clock-tree-cts`` and ``make
  enable-counts``.
* ``make CONFIG=fdc final views``, the checksums of the base and of the
  ECO'd release, and ``make CONFIG=fdc SIGNOFF_OPTIONS=--release signoff``:
  release 1.2 with every shared file of release 1.4 changed (the tree stage,
  settings, synthesis script, memory wrappers, clock-tree and hold-class
  checks).

Verdicts
--------

================================================  ========================  ================
Run                                               Verdict                   Own checks
================================================  ========================  ================
Release 1.4, ``make signoff --record``            SIGNOFF PASS, 28 passed   every one passed
Release 1.4, ``--release``                        SIGNOFF PASS, 29 passed
Release 1.2 at P = 6, ``make signoff --release``  SIGNOFF PASS, 30 passed   every one passed
================================================  ========================  ================

From the release run's log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  slack        39 of 39 items passed, 487 s
   PASS  power        4 of 4 items passed, 1394 s
   PASS  ir           2 of 2 items passed, 1788 s
   PASS  mutants      2 of 2 items passed, 2360 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fdc_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clean build of release 1.4 equals ``runs/fdc_lp.sha256``, and the base
and the ECO'd release equal theirs. ``runs/signoff.csv`` gains the rows of
``fdc_lp`` from the record run.

Figures
-------

=====================================  ==================  ==================
Figure                                 Release 1.2 (038)   Release 1.4
=====================================  ==================  ==================
Power in the window                    262.5 mW            222.4 mW
Standby, 20 to 80 us                   229.7 mW            153.0 mW
Static drop, VDD and VSS               2.38%, 2.61%        2.28%, 2.50%
Setup at SS                            +55.8 ps            +45.4 ps
Hold at FF, TT and SS                  +3.8 ps (FF)        +11.4, +19.0, +31.0 ps
Clock insertion and skew at SS         328.3, 50.1 ps      343.4, 52.8 ps
Sign-off's clock latency and skew      311.9, 46.2 ps      324.5, 54.4 ps
Port registers from the mean clock     17.6 ps             24.7 ps
SLVT share                             4.4%                4.2%
Placed cells                           91,234              91,358
Hold cells, of them at macro inputs    8,086, 180          7,914, 553
Coverage, lines and branches           99.0%, 98.2%        99.0%, 98.2%
Mutants caught, all and control        93.3%, 90%          90%, 90%
=====================================  ==================  ==================

Insertion and skew in the first row are the project's measure over every
sink (``make check-clock-tree``); sign-off's own figures follow.

Power by group
--------------

``make power-groups`` in the clone, against run 038's release 1.2:

=====================  ===========  ===========
Group                  Release 1.2  Release 1.4
=====================  ===========  ===========
Macros, Liberty        109.09 mW    71.38 mW
Macros, fixed figure   72.00 mW     72.00 mW
Registers              37.60 mW     36.75 mW
Combinational logic    28.32 mW     28.27 mW
Clock tree             12.93 mW     11.95 mW
Hold cells             2.29 mW      1.43 mW
Clock gates            0.29 mW      0.59 mW
Whole block            262.52 mW    222.37 mW
=====================  ===========  ===========

The macros give 37.7 mW, as run 039 counted: the six macros of kernel set A
take 0.0000 mW of internal power each, the past spectra, output buffer and
input window their enabled share. The clock tree gives 1.0 mW, since the
macro gates replace the macro buffers and pass only the enabled edges, and
the hold cells 0.9 mW. The 20 new gates cost 0.3 mW.

Gates and tree
--------------

``make gate-checks``, worst clock-gating slack over the 20 macro gates:

=========  ==========  ==========  ==========  ==========
Stage      Setup, SS   Hold, SS    Setup, FF   Hold, FF
=========  ==========  ==========  ==========  ==========
Placement  +108.6 ps   +197.1 ps   +353.8 ps   +97.9 ps
Tree       +62.5 ps    +234.1 ps   +325.2 ps   +105.4 ps
Routed     +80.1 ps    +215.5 ps   +375.0 ps   +103.9 ps
=========  ==========  ==========  ==========  ==========

In ``shift`` every gate has more than 9 ns of setup slack. Sign-off's
``slack`` check includes the gating checks at SS, TT and FF in both modes.

At the tree stage, on placement estimates (``make check-clock-tree-cts``):
insertion 383.9 ps and skew 48.0 ps at SS over every sink, against release
1.2's 374.3 and 49.3 ps at the same stage, so the check reports FAIL on the
insertion; routed, the same tree reads 343.4 ps (release 1.2: 328.3 ps).
Placement estimates read about 40 ps above extraction in both designs. The
slew at the 28 macro clock pins is at most 46.0 ps, and at the clock pins of
the cells that drive them 130.1 ps (release 1.2's buffers: 124.6 ps).

``make enable-counts`` on release 1.4's RTL counts at each macro pin the
clock edges in the window: every gated macro sees exactly its enabled edges (0 for the six macros of
set A, 2,048 for each bank, 1,536 and 2,560 for the output and window
macros), and every ungated port all 4,096.

CI
--

``.ci/run`` on clean clones with an empty HOME, alone on the machine, 4
threads a design:

==========  =====================  ==========  ============================
Commit      Steps                  Time        Longest group
==========  =====================  ==========  ============================
1f7575d     132 passed, 0 failed   30.8 min    grade, 1,744 s
9ebddf3     132 passed, 0 failed   31.3 min    release, 1,774 s
b8471ff     132 passed, 0 failed   29.1 min    release, 1,590 s
91973b3     132 passed, 0 failed   28.9 min    release, 1,583 s
==========  =====================  ==========  ============================

With release 1.4 as a fifth design every group ran slower than in run 038
(the layouts 410 to 541 s against 313 to 408 s, the sign-off function runs
785 to 1,047 s against 684 to 899 s), and the grade's group, which ran its
sign-off function run after its layout and checks, set the time. That run
needs only the sources, and moved into a group of its own (9ebddf3); the
release group then set the time, since it built the base, checked it and
only then made the metal-only ECO on it. In b8471ff every design's sign-off
function run is a group of its own from the start, and the base's checks run
beside the ECO once the base is built. For that, the content stamps take a
file of their own per call of make, as two calls now read the base's stamps
at once. The groups then end between 1,374 and 1,590 s, all under heavier
load (the layouts take 751 to 891 s), and no step was dropped. The last
run is of the head after the tree stage's leaf search became one procedure
for buffered and gated macros; every design's checksums passed in it. The new steps are the fifth design's flow, checksums and
their test, layout checks and gating checks, its sign-off function run, the
macro gate bench, its footprint against release 1.2's, and the tests of the
gating report and of the power counts.
