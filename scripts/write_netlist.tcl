read_db $::env(CHECK_DATABASE)

# Physical cells have no ports and no model, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
