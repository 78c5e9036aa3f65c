048: lock-cycle swap and output high-water, metal-only at P = 6
===============================================================

Two RTL faults, found after release 1.5, hold in every design: a swap request
that reaches the schedule in the lock cycle loads ``slot_set`` from the old
``active_set``, so block -1 of pairs 1 to 7 runs on the old set and the
loader meets the datapath on the old set's macro; and the output buffer
reports a pair's count only after a write, so a clear of
``OUTPUT_HIGH_WATER`` in the first half of a slot reads 49 to 53 about 90
cycles later, where every cycle holds at least 70. The mend is
``eco/swap_high_water.patch`` on the changed sources. Release 1.2 at P = 6
has been taped out on the base, so it takes the mend in metal, with the
read-to-clear counters, on the base's routed block. Runs 049 lay the other
designs out again.

The RTL was chosen with the metal change in view. The report's pair is
registered (``report_pair`` takes the written pair or the drained pair), so
no gate lies ahead of the count mux, and ``frame_odd`` tells a write's
report from a drain read's, so no register is added.

Tries
-----

Each try is ``make CONFIG=fdc eco-map metal-eco`` on the same base, timed by
the stage at SS and FF. The spares include the counters' 12.

===  ==========================================================  ==========  ===========  ==================
Try  Logic                                                       Setup SS    Spares used  Layers changed
===  ==========================================================  ==========  ===========  ==================
1    ``report_pair`` D and occupancy selects on AO22s             -30.9 ps    30           M1 to M7, V1 to V6
2    count mux select from the drained register, NAND2s           -552.8 ps   63           M1 to M4, V1 to V3
3    ``report_pair`` D from the drained register's D nets        -341.9 ps   67           M1 to M6, V1 to V5
4    as 1, every select on NAND2s                                -90.7 ps    53           M1 to M7, V1 to V6
5    as 4, the old gates on ``report_valid``, AOI21 last         -60.8 ps    54           M1 to M7, V1 to V6
6    as 5, reset and lock at a last NOR2, AOI21 ahead of it      +2.9 ps     42           M1 to M7, V1 to V6
7    as 6, occupancy bit 7 placed first                          +39.4 ps    42           M1 to M7, V1 to V6
===  ==========================================================  ==========  ===========  ==================

Tries 2 and 3 took other RTL, which left the report's pair or its kind to
be found in the report cycle; the encoders of the drained register added
four to five levels with 40 to 66 um between spares, and try 2's worst path
reads:

.. code-block:: text

   168.08  488.23 v u_output_buffer.drained[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   228.65  716.88 ^ spare_c109_nand2_0/Y (NAND2x1_ASAP7_75t_L)
   ...
    32.24 1502.53 ^ spare_c094_nand2_0/Y (NAND2x1_ASAP7_75t_L)
                 -552.81   slack (VIOLATED)

Try 1 missed on its far AO22s (40 to 44 um from their pins). In tries 4 and
5 the reset and lock, which reach the occupancy gates late through the reset
tree, still passed two new gates. Try 6 gives the old gates of bits 1 to 7
``report_valid`` with ``frame_odd`` and brings the reset and lock in at the
last gate. The spares are taken in the patch's order, and try 7 puts the
worst bit first.

Result
------

``eco/metal_p6.eco`` from try 7: 42 spares, 12 for the counters as in
release 1.2 and 30 for the mend (3 AO22, 7 AOI21, 12 NOR2, 8 INV), and two
pins of ``slot_set``'s gate moved to ``active_set``'s D net with no spare.
109 nets are routed again, 42 of them new. No cell is added, removed,
resized or moved.

.. code-block:: text

   metal-eco: 42 spares used, 109 nets to route again
   metal-eco: 41 nets lost a pin and are routed anew
   layers whose wiring changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   setup_SS_wns_ps 39.4
   hold_FF_wns_ps 6.7

The changed paths keep +39.4 ps of setup at SS and +49.0 ps of hold at FF;
the block's worst hold at FF, +6.7 ps, is the base's. The old D nets of
``report_valid`` and ``report_pair[2]`` and two bits of the drain channel ran
on M5 to M7 in the base, and the router routes a touched net anew below M5,
so their wiring above M4 is removed: M1 to M7 and V1 to V6 change, where the
counters alone changed M1 to M4 and V1 to V3. ``signoff/fdc.toml`` now
freezes M8 and up.

``make eco-cones`` compares the new RTL's netlist with the base's routed
netlist: without the patches 77 registers differ (the 64 counter bits,
``slot_set``, seven occupancy bits, the overflow flag, ``report_pair`` and
``report_valid``), with them none. ``make test-eco-cones`` finds the counter
bit and ``slot_set`` again when a gate or one of the two moved pins is cut.

Not done here: a way to trim only the branch of a net that lost a pin, which
would keep M5 to M7; the tool's wire graph is not open to scripts.
