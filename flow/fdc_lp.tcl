# Release 1.4 at P = 6 keeps release 1.2's footprint: its die and signal pins come from the footprint file, and
# its grid is release 1.2's.
set footprint flow/footprint_p6.tcl

# CLOCK TREE
# Hold padding takes the kit's hold buffers, which draw less power for each ps of delay than any other buffer:
# HB4xp67 0.31 fJ an edge for 56 ps at SS and HB1xp67 0.23 fJ for 22 ps, against 0.53 fJ for 25 ps of BUFx2,
# the padding of release 1.2.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ECO
# The routed block goes through the ECO stage, which pads the inputs' hold by what sign-off reads beyond this
# flow's sessions of two corners (run 041).
set routed_eco 1
set eco_port_hold_margin 25
