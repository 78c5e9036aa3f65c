026: the read-to-clear counters as a metal-only ECO at P = 6, from a clean checkout
===================================================================================

Commit a18f158 was cloned beside the locked limits, with an empty build
folder, and ``make CONFIG=fdc THREADS=4 signoff SIGNOFF_OPTIONS=--record``
built the base (``build/base``, to the bytes of ``runs/fdc_base.sha256`` for
its synthesized netlist and routed DEF), applied the read-to-clear patch in
``build/changed``, synthesized the new RTL, ran the metal-only stage into
``build/eco``, wrote the views, ran the whole sign-off of ``signoff/fdc.toml``
with 4 jobs and recorded the figures, then the own checks. It took 66 minutes
beside the derivative's run 027 and CI. An earlier clone of commit 756459d
stopped at sign-off, because nothing had made the new RTL's netlist or
``build/changed`` (fixed in a18f158).

The comparison of the new RTL's netlist with the base's found exactly the 64
counter bits changed, and none once the logic patch was applied; the patch
without the first-bit gate of ``SYNC_ERRORS`` leaves that bit changed
(``make test-eco-cones``). The mapping put the 12 gates on the nearest free
spares of their types:

==================  ===================  ======  ===================  ======
Counter             Clear or reset       um      Event and first bit  um
==================  ===================  ======  ===================  ======
``SYNC_ERRORS``     AO22 ``c093``        2.4     NOR2, AO22 ``c091``  4.7,
                                                 ``c092``             7.7
``EMPTY_CYCLES``    AO22 ``c071``        9.2     NOR2, AO22 ``c092``  6.3,
                                                 ``c094``             10.9
``RELOCKS``         AO22 ``c072``        11.8    NOR2, AO22 ``c069``  8.1,
                                                 ``c070``             11.6
``SWAPS_IGNORED``   AO22 ``c069``        21.9    NOR2, AO22 ``c070``  8.0,
                                                 ``c091``             22.8
==================  ===================  ======  ===================  ======

The AO22s lie in the full clusters, every other one, so the last counter's
two AO22s are 22 to 23 um from their pins. The stage moved only pins and
routed 38 nets again, 12 of them new, with no router marker:

.. code-block:: text

   38 nets routed again, 12 of them new
   layers whose wiring changed: M1 M2 M3 M4 V1 V2 V3
   PASS  frozen       17 of 17 items passed, 340 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS fdc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

The masks that a chip would re-spin are M1 to M4 and V1 to V3. Equivalence
proved all 15,258 registers' next states, clocks and resets and every macro
input of the ECO'd netlist equal to the new RTL's synthesized netlist, with
the counters' clock gates taken as enables, and the same against the RTL
(nothing left in ``points.txt``). The slack of the changed paths, worst
through each used spare:

==================  ==========  ==========
Corner              Setup       Hold
==================  ==========  ==========
SS                  +129.8 ps   +113.1 ps
FF                  +393.7 ps   +49.6 ps
==================  ==========  ==========

No hold buffer was needed. Against the base (run 025):

=============================  ==============  ==============
Figure                         Base            ECO'd release
=============================  ==============  ==============
Setup at SS, sign-off          +55.8 ps        +55.8 ps
Hold at FF, sign-off           +3.2 ps         +3.8 ps
Clock insertion, every sink    328.3 ps        328.3 ps
Clock skew, every sink         50.1 ps         50.1 ps
Clock latency, sign-off        311.85 ps       311.85 ps
Clock skew, sign-off           46.25 ps        46.23 ps
Static drop, VSS and VDD       2.53%, 2.32%    2.53%, 2.32%
Synthesized cells              77,165          77,333
Placed cells                   91,234          91,234
=============================  ==============  ==============

The clock figures of the project's own check are equal to 0.1 ps. Sign-off's
skew differs by 0.02 ps, from the extraction around the rerouted nets. Every
own check passed, make ended with status 0:

.. code-block:: text

   check-clock-tree: PASS SS insertion 328.3 ps (limit 380), skew 50.1 ps (limit 60), mean 297.1 ps over 15201 sinks
   check-spares: PASS 1391 of 1391 spares, 12 of them used, 284 tie nets, on build/eco/flow/final.def
   eco-cones: EQUAL, 0 points differ, 0 unmatched
   check-eco-map: PASS, the committed patch is current
   base RTL: BENCH FAIL SWAPS_IGNORED after its read is 0x2, expected 0x0
   base routed netlist: BENCH FAIL SWAPS_IGNORED after its read is 0x2, expected 0x0
   the counter run failed on the base RTL and on its routed netlist, as it should
   equivalence, routed netlist against the RTL: EQUIVALENT after 21 s
   16 passed, 0 failed
   four-state: PASS

The counter run (``make counters-on-base``) is expected to fail on the base:
its first failing line on the base RTL and on the base's routed netlist is
``SWAPS_IGNORED`` reading 2 after a clearing read. The run passes in the
ECO'd release's bench and gate simulation. Not run: DRC inside the SRAM
macros, which are empty cells.
