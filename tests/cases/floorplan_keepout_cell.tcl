#------------------------------------------------------------------------------
# floorplan_keepout_cell.tcl    Bad floorplan: cell in keep-out, rails swapped
#------------------------------------------------------------------------------

# Reads CASE_INPUT, a placed database, and writes CASE_OUTPUT with one cell
# moved into the keep-out and rail_sel[0] and rail_sel[1] exchanged.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}

# Cell into the keep-out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$keepout xMin] + 20 * $dbu}] [expr {[$keepout yMin] + 20 * $dbu}]
        puts "moved [$inst getName] into the keep-out"
        break
    }
}

# Rails out of channel order
set first  [$block findBTerm {rail_sel[0]}]
set second [$block findBTerm {rail_sel[1]}]
set first_box  [$first getBBox]
set second_box [$second getBBox]
foreach {bterm box} [list $first $second_box $second $first_box] {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    place_pin -pin_name [$bterm getName] -layer met2 -location [list $x $y] -pin_size $size
}
puts "exchanged rail_sel\[0\] and rail_sel\[1\]"

write_db $::env(CASE_OUTPUT)
