# laypnr script: the Verilog netlist of a layout database, for the equivalence check
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_FILE)
