# Routed netlist with supply ports for LVS, and without them for simulation
read_db $::env(VIEWS_DB)
write_verilog -include_pwr_gnd $::env(VIEWS_SUPPLY_NETLIST)
write_verilog $::env(VIEWS_NETLIST)
