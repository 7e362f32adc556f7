# Netlist of a placed or routed database for the scan flush
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST_OUT)
