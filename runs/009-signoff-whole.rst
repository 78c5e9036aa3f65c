009: whole sign-off run on run 007
==================================

``make signoff`` (``signoff run signoff/fdc.toml --out build/signoff/fdc``)
with 4 jobs on the final DEF and GDS of run 007, RTL of commit 1315d39, flow
uncommitted. It took 52 minutes and stayed under 13 GB.

.. code-block:: text

   SIGNOFF FAIL fdc (not signed off): 24 passed; failed: gatesim, structure, crossings, drc, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

==================  ==================  ================
Figure              Sign-off            Limit
==================  ==================  ================
Setup slack         +49.3 ps            0
Hold slack          +6.4 ps             0
Clock latency       310.7 ps            380 ps
Clock skew          46.6 ps             60 ps
Clock pin slew, TT  27.2 ps             60 ps
Port skew           28.4 ps             35.7 ps
IR drop, VDD        1.90% (13.3 mV)     3%
IR drop, VSS        1.85% (13.0 mV)     3%
Power, TT           229.7 mW
Utilisation         65.5%
Router markers      0                   0
==================  ==================  ================

Slack, clocks, electrical, corners, parasitics, IR drop, power, LVS,
equivalence, the bench and the goals pass. The worst drop sits at the
forward FFT's register file in the northwest corner, the farthest point from
the M9 pins along the west edge.

Failures
--------

``drc`` is the layout's: 446 M4.S.2 and 152 M4.W.5 markers, all inside the
SRAM and register-file outlines. The flow streamed the macros with the
abstracts from the kit step, which draw every LEF pin as metal. Their supply
bars on M4 end 24 nm from the signal pins on the same track, and the pins
are 24 nm squares, both under the deck's 40 nm and 44 nm. Sign-off judges a
macro as a black box, and leaves out the markers on its pins, only when the
GDS holds no metal for it. Run 010 streams them so.

The other four are not the layout's:

* ``gatesim`` fails on the synthesized netlist as on the final one: the
  bench finds ``apb_prdata`` unknown outside a read 3.1 ns after start.
* ``structure``: ``apb_penable`` and ``apb_pprot[2:0]`` are read by nothing.
* ``crossings``: 105 crossings between ``clk`` and ``pclk`` have no
  ``[[crossing]]`` entry; sign-off drafted them in
  ``build/signoff/fdc/crossings/unlisted.toml``.
* ``record``: ``runs/signoff.csv`` has no row, which a run with ``--record``
  writes at release.
