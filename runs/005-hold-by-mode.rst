005: hold in each mode
======================

Same RTL and flow as run 004, with hold repaired again in each mode's view.

Cause
-----

The flow repairs with ``scan_en`` free, so that the shift paths get their hold
buffers. Timing ``func`` from its own constraints on the run 004 database
showed hold misses at FF that the flow had not seen:

.. code-block:: text

   final_func: hold_FF_wns_ps -8.8
   final_func: hold_tns_ps -11.2

The worst is inside a MAC lane, from ``stage1[32]`` through two full adders to
``stage2_sum[32]``. With ``scan_en`` held low the timer takes other
conditional arcs of the full adders, and their sum outputs read 19 ps and
16 ps faster, two of them below zero:

.. code-block:: text

   -0.21  204.11 ^ gen_lane[2].u_lane._5757_/SN (FAx1_ASAP7_75t_L)     scan_en held low
   -7.61  196.50 v gen_lane[2].u_lane._5758_/SN (FAx1_ASAP7_75t_L)
   19.14  223.46 ^ gen_lane[2].u_lane._5757_/SN (FAx1_ASAP7_75t_L)     scan_en free
    8.23  231.69 v gen_lane[2].u_lane._5758_/SN (FAx1_ASAP7_75t_L)

The capture flop also sat 35 ps later than the launch, at FF, in the same lane.

Fix
---

After each repair (tree, global routes, ECO), hold is repaired twice more:
with ``scan_en`` and ``scan_mode`` held at 0, as in operation, and at 1, as in
shift. Both are put back afterwards.

=================  =============  =============
Figure             Run 004        Run 005
=================  =============  =============
Setup WNS SS       +39.2 ps       +38.7 ps
Hold ``func`` SS   +9.5 ps        +16.6 ps
Hold ``func`` FF   -8.8 ps        +2.5 ps
Hold ``shift`` FF  +1.3 ps        +2.5 ps
Clock insertion    323.0 ps       325.1 ps
Clock skew         45.5 ps        47.2 ps
Router markers     0              0
=================  =============  =============

FF hold keeps 2.5 ps of the 10 ps margin that the repair aimed at on global
routes; extraction takes the rest.
