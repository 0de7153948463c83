#------------------------------------------------------------------------------
# detail_place.tcl    Legal placement
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# A tie cell abutting some cells breaks the npc.2 rule, so it keeps a site
# free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The legalizer keeps every other cell out of a region. Buffers that the
# placer and repair put in the control band, or beyond it across the die
# edge as port buffers are, join its group first, so they stay near where they were
# put.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        set beyond [expr {[$die dx] + [$die dy]}]
        set x1 [expr {[$box xMin] == [$core xMin] ? -$beyond : [$box xMin]}]
        set y1 [expr {[$box yMin] == [$core yMin] ? -$beyond : [$box yMin]}]
        set x2 [expr {[$box xMax] == [$core xMax] ? $beyond : [$box xMax]}]
        set y2 [expr {[$box yMax] == [$core yMax] ? $beyond : [$box yMax]}]
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                $group addInst $inst
            }
        }
    }
    puts "detail_place: [llength [$group getInsts]] cells in [$group getName]"
}

detailed_placement
optimize_mirroring
write_db $::env(STAGE_OUTPUT)
check_placement -verbose

estimate_parasitics -placement
report_clock_slack
report_design_area
