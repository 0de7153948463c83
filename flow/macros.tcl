#------------------------------------------------------------------------------
# macros.tcl    SRAM rows and columns by data flow
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

#------------------------------------------------------------------------------
# Banks
#------------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "macros: no bank index in [$inst getName]"
    }
    dict set srams $bank $inst
    set sram_width  [expr {[$master getWidth] / double($dbu)}]
    set sram_height [expr {[$master getHeight] / double($dbu)}]
}
set banks   [dict size $srams]
set columns [expr {($banks + 1) / 2}]
puts "macros: $banks SRAMs in $columns columns"

#------------------------------------------------------------------------------
# Columns
#------------------------------------------------------------------------------

# The outer columns are flush with the core edges and the gaps between
# columns are equal, on the site grid.
set site_width 0.46
set gap [expr {($core_urx - $core_llx - $columns * $sram_width) / ($columns - 1)}]
set gap [expr {floor($gap / $site_width) * $site_width}]
if {$gap < 60.0} {
    error "macros: gaps of $gap um between SRAM columns"
}
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_x [expr {$core_llx + $column * ($sram_width + $gap)}]
}
lset column_x end [expr {$core_urx - $sram_width}]

#------------------------------------------------------------------------------
# Rows
#------------------------------------------------------------------------------

# The global router takes every vertical track of the gcell row that holds
# an SRAM's top edge, so logic placed above that edge could not leave it.
# Each row's top edge is set 0.2 um below a gcell boundary (6.9 um), which
# leaves the gcell row above it whole for the pins and their logic.
proc row_top {top} {
    return [expr {round(($top + 0.2) / 6.9) * 6.9 - 0.2}]
}

set channel_band   350.0
set access_channel 150.0
set lower_top [row_top [expr {$core_lly + $channel_band + $sram_height}]]
set upper_top [row_top [expr {$lower_top + $access_channel + $sram_height}]]
set lower_y   [expr {$lower_top - $sram_height}]
set upper_y   [expr {$upper_top - $sram_height}]
puts [format "macros: lower row %.2f to %.2f um, upper row %.2f to %.2f um" \
    $lower_y $lower_top $upper_y $upper_top]

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Even banks take the lower row, mirrored so that port 0 faces north into the
# access channel. Odd banks take the upper row with port 0 facing south.
dict for {bank inst} $srams {
    set column [expr {$bank / 2}]
    set x [lindex $column_x $column]
    if {$bank % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# The keep-out is the only hard placement blockage.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
dict for {bank inst} $srams {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        error "macros: bank $bank reaches into the keep-out"
    }
}

#------------------------------------------------------------------------------
# Gaps between columns
#------------------------------------------------------------------------------

# The gaps carry every north-south wire past the SRAM rows. The placer would
# fill them with logic and crowd their mouths, so they get soft blockages.
foreach row_y [list $lower_y $upper_y] {
    for {set column 0} {$column < $columns - 1} {incr column} {
        set x1 [expr {[lindex $column_x $column] + $sram_width}]
        set x2 [lindex $column_x [expr {$column + 1}]]
        create_blockage -soft -region [list $x1 $row_y $x2 [expr {$row_y + $sram_height}]]
    }
}

#------------------------------------------------------------------------------
# Save
#------------------------------------------------------------------------------

report_design_area
write_db $::env(STAGE_OUTPUT)
