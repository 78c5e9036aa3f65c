# Release 1.5, the compact P = 6 block: release 1.4's design in the chip's smaller slot, 70% of the core taken
# by its synthesized cells and macros. A new footprint, so its pins are placed by the edge rules, not copied.
set die_size {323.136 201.960}
set utilization 0.70

# The east field keeps release 1.2's channels and width, and the west field's pairs stand in columns.
set channel_rule stacked
set east_channel 12.94

# CLOCK TREE
# As release 1.4: hold padding takes the kit's hold buffers.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# A shared hold cell pads only the loads that need it; the others move ahead of it.
set hold_unshare 1
# Layout holds every slew 10% below the cells' 320 ps: sign-off read 333.5 and 322.9 ps at two hold cells of
# the first routed block, which the flow read under the limit or did not see, since the ECO's new nets carry
# no extracted wires in its session.
set max_slew_ps 288

# ECO
# The routed block goes through the ECO stage. Hold at the ports is repaired there first in a session of each
# corner, TT included, against the reference pin that sign-off takes at that corner; the ECO stage then repairs
# the rest with both corners and routes the changed nets once.
set routed_eco 1
set eco_port_corners {SS TT FF}
# The port sessions read the inputs' hold up to 6 ps better than sign-off (the compact block's second
# clean route, against sign-off's slack group on it), beyond the 3 ps within which the margin could go, so
# they keep release 1.4's margin at the ports.
set eco_port_hold_margin 25

# PORT REFERENCE
# Every session reads the constraints again over its wires, so that the ports count from the register that
# sign-off takes with its parasitics.
set constraints_after_wires 1
