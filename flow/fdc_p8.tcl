# FLOORPLAN
# At P = 8 equal shares would leave 10.1 um between the banks, whose channel was already the most crowded
# place at 12.9 um at P = 6.
set channel_rule pins
set min_bank_channel 13.0
