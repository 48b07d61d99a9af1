# Netlist of the placed design

# Write the placed database as Verilog for the equivalence check
read_db $::env(PLACED_ODB)
write_verilog $::env(PLACED_NETLIST)
