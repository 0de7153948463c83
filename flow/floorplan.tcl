#------------------------------------------------------------------------------
# floorplan.tcl    Outline, rows, tracks and the fuse keep-out
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

# Area of the synthesized cells and the macros, in um2
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core was sized at RTL freeze for 45% utilization outside the keep-out
# (W = 1.6 H, with the taps at one every 28 um of row). It stays fixed since,
# so later netlists change the utilization and not the outline.
set site_width 0.46
set row_height 2.72
set width  [expr {7057 * $site_width}]
set height [expr {746 * $row_height}]

# The margin is a whole number of rows and sites, so the core stays on grid.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

set tap [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_share [expr {[$tap getWidth] / double($dbu) / 28.0}]
set usable [expr {$width * $height - (0.2 * $width + 10) * (0.25 * $height + 10)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%% with taps" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + (1 - $tap_share) * $macro_area + $tap_share * $usable) / $usable}]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

#------------------------------------------------------------------------------
# Fuse keep-out
#------------------------------------------------------------------------------

# The keep-out takes 20% of the core width by 25% of its height in the
# north-east corner, with a 10 um guard on its west and south sides, and runs
# out to the die edge.
set guard 10.0
set keepout_x [expr {$margin_x + 0.8 * $width - $guard}]
set keepout_y [expr {$margin_y + 0.75 * $height - $guard}]
set keepout_x [expr {floor($keepout_x / $site_width) * $site_width}]
set keepout_y [expr {floor($keepout_y / $row_height) * $row_height}]
set keepout [list $keepout_x $keepout_y $die_width $die_height]
puts [format "floorplan: keep-out %.2f %.2f %.2f %.2f um" {*}$keepout]

create_blockage -region $keepout

set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
foreach layer {li1 met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# Rows that reach into the keep-out end at its west edge. So does the row
# just below it, whose top rail would otherwise straddle the south edge.
lassign $keepout_dbu keepout_llx keepout_lly
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keepout_lly || [$box xMax] <= $keepout_llx} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_llx - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}

#------------------------------------------------------------------------------
# Save
#------------------------------------------------------------------------------

report_design_area
write_db $::env(STAGE_OUTPUT)
