#------------------------------------------------------------------------------
# scan.tcl    Scan flop replacement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Clock gates are sdlclkp cells from the RTL with their test enable already
# on scan_en, and are left alone. Chains are stitched after global placement.
scan_replace

# Count what was swapped
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__s?df} $name]} {
        if {[regexp {__sdf|__sedf} $name]} { incr scan } else { incr plain }
    }
}
puts "scan: $scan scan flops, $plain plain flops"

report_design_area
write_db $::env(STAGE_OUTPUT)
