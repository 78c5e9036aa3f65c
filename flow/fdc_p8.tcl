# FLOORPLAN
# At P = 8 equal shares would leave 10.1 um between the banks, whose channel was already the most crowded
# place at 12.9 um at P = 6.
set channel_rule pins
set min_bank_channel 13.0

# POWER GRID
# The last row of the chip's bumps lies 52 um below the top of the core, against 36 um at P = 6, and the forward
# FFT at the north edge dropped 3.4% with 1.6 um straps at 8 um. M8 and M9 carry no signals, so each rail takes
# a third of them, in straps of the layers' greatest width kept 1 um apart as wide metal must be.
set mesh_width 2.0
set mesh_pitch 6.0

# CLOCK TREE
# Setup repair after the tree took out presetn's port buffer once (run 049).
set keep_port_buffers 1
