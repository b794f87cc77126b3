read_db $::env(EQCHECK_DB)
write_verilog $::env(EQCHECK_NETLIST)
