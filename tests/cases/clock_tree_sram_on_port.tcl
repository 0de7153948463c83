#------------------------------------------------------------------------------
# clock_tree_sram_on_port.tcl    Bad clock tree: SRAM clock on the port net
#------------------------------------------------------------------------------

# Reads CASE_INPUT, a database with clock trees, and writes CASE_OUTPUT with
# clk0 of the bank 5 SRAM taken off its tree and onto the clk_core port net.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set port_net [[$block findBTerm clk_core] getNet]
set sram [$block findInst {g_bank\[5\].u_bank/u_memory/u_sram/u_macro}]
if {$sram eq "NULL"} {
    error "no SRAM in bank 5"
}
set clock_pin [$sram findITerm clk0]
puts "moved [$sram getName]/clk0 from [[$clock_pin getNet] getName] to [$port_net getName]"
$clock_pin disconnect
$clock_pin connect $port_net

write_db $::env(CASE_OUTPUT)
