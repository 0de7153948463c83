#------------------------------------------------------------------------------
# scan_flush_netlist.tcl    Netlist of a database for the scan flush
#------------------------------------------------------------------------------

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUTPUT)
