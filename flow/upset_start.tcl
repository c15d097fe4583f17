# Netlist of the routed 1.0 design, which the functional patch is written against
read_db $::env(UPSET_DB_IN)
write_verilog $::env(UPSET_NETLIST)
