# Netlist of a database stage, for the shift simulation
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
