# Verilog netlist of a layout database, for the scan shift simulation and the equivalence check

read_db $::env(DB)
write_verilog $::env(NETLIST)
