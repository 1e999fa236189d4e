# Netlist of a database for simulation, without supply pins
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
