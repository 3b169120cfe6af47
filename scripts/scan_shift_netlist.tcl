# Verilog netlist of a flow database, for the scan and strobe checks
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
