041: first sign-off of release 1.4, and hold at the inputs
==========================================================

``make CONFIG=fdc_lp signoff`` on the working build of commit ad8011c (the
layout of run 040's second route, rebuilt to the same bytes after the
hold-buffer setting was renamed), 8 threads, 26 minutes.

Verdict
-------

``SIGNOFF FAIL``: 27 checks passed, ``slack`` failed, and ``record`` had no
row for ``fdc_lp`` yet (a first run needs ``--record``). Every other check
passed, among them ``power`` (222.34 mW, the goal at most 236.2 mW), ``ir``
(2.28% on VDD, 2.50% on VSS), ``gatesim``, ``equiv``, ``crossings``,
``coverage``, ``mutants`` and ``drc``.

.. code-block:: text

   FAIL  slack        35 of 39 items passed, 394 s
         fail hold/func/TT: -0.002632 ns (at least 0), in_channel[1] to input_channel[1]$_DFF_P_/D; 4 of 33423 endpoints miss
         fail hold/func/FF: -0.00713 ns (at least 0), scan_in[8] to u_merge.out_real[19]$_DFF_P_/SI; 7 of 33423 endpoints miss

Setup met at every corner (+45.4 ps at SS). The misses are all on input
ports: ``in_channel[1]`` to ``in_channel[3]`` into the sample registers and
``scan_in[8]`` and ``scan_in[9]`` into the first flop of their chains.

Cause
-----

The input budgets count from the mean clock arrival at the registers, which
the constraints put on a reference pin chosen at the mean. Sign-off times one
corner a session and chooses that pin at the corner. The flow times its
corners together in one session (SS and FF; TT added for this reading), and
puts the same inputs well clear:

==========================================  ============  ===========
``in_channel[1]`` to its register, hold     Flow          Sign-off
==========================================  ============  ===========
FF, reference arrival                       192.1 ps      193.5 ps
FF, capture clock at the register           200.7 ps      221.2 ps
FF, slack                                   +12.4 ps      -6.6 ps
TT, slack                                   +16.7 ps      -2.6 ps
==========================================  ============  ===========

The two sessions disagree by 19 to 22 ps on these paths. Release 1.2's base
showed the same class as its worst hold in sign-off (+3.2 ps on
``in_channel[1]``), so the flow has always read these inputs optimistic; in
this layout the sample registers sit on a later leaf and the difference
turned into a miss.

Fix
---

The ECO stage on the routed database, as a stage of the flow for this
design (``set routed_eco 1`` in ``flow/fdc_lp.tcl``): it takes every input
port's earliest arrival 25 ps earlier than the constraints
(``eco_port_hold_margin``), repairs hold with its usual margin of 5 ps,
legalises only new and resized cells and routes only the touched nets again.
The constraints that sign-off reads do not change.

A trial on a copy of the build (``build/lp_eco``):

.. code-block:: text

   eco_before: hold_FF_wns_ps -28.8
   eco: 267 cells new, resized or moved, 484 nets to route again
   eco: setup_SS_wns_ps 34.3
   eco: hold_FF_wns_ps 12.1

Router markers 0; 7,914 hold cells (255 more). ``signoff run --only slack``
on that copy: ``PASS slack 39 of 39``, setup +45.4 ps at SS, hold +11.4 ps
at FF, +19.0 ps at TT and +31.0 ps at SS.

Mutants
-------

Sign-off's mutant run caught 90% of all mutants and 90% of the control ones
(bars 85% and 70%). Four survivors are release 1.2's (16, 20, 96 and 98),
each caught by a planted mutant of ``tests/mutants``; mutant 20 is now named
at the gate's enable net. The new survivor is 21, a macro gate's reset
override held high, so that the gate never closes. The block bench cannot
see a clock edge that changes nothing; the macro gate bench does, and
``tests/mutants/21_macro_gate_reset_held.patch`` now shows it
(``caught: FAIL sram_256x128 macro clock edges, 1941 cycles wrong``).

Not run here
------------

The clean-checkout sign-off and the release run of the committed ECO stage
are run 042.
