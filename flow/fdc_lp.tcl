# Release 1.4 at P = 6 keeps release 1.2's footprint: its die and signal pins come from the footprint file, and
# its grid is release 1.2's.
set footprint flow/footprint_p6.tcl

# CLOCK TREE
# Hold padding takes the kit's cell of least power per ps of delay: HB4xp67 draws 0.31 fJ an edge for 56 ps at
# SS, against 0.53 fJ for 25 ps of BUFx2, the padding of release 1.2.
set hold_buffer HB4xp67_ASAP7_75t_L
