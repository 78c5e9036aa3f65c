read_db $::env(NETLIST_ODB)

# Taps, fill and decap carry no logic, and the checks that read this netlist have no model for them.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
