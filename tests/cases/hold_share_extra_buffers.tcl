#------------------------------------------------------------------------------
# hold_share_extra_buffers.tcl    Bad hold share: delay cells before flops
#------------------------------------------------------------------------------

# Reads CASE_INPUT and writes CASE_OUTPUT with hold<N> delay cells before
# flop D pins, in chains where the flops run out. Their area is 10% of every
# cell but the macros and decaps, which is no less than the standard-cell
# area, so the share is at least 9% whatever the database held before.
read_db $::env(CASE_INPUT)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# Cell area and the next free hold number
set cell_area 0.0
set number 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] && ![string match *decap* [$cell getName]]} {
        set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight]}]
    }
    if {[regexp {(?:^|/)hold(\d+)$} [$inst getName] -> found]} {
        set number [expr {max($number, $found)}]
    }
}
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set wanted [expr {int(ceil(0.1 * $cell_area / $buffer_area))}]

# Flop data pins
set pins {}
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {[string match *__sdf* [[$inst getMaster] getName]] && $data ne "NULL" && [$data getNet] ne "NULL"} {
        lappend pins $data
    }
}
if {![llength $pins]} {
    error "no flop data pins in $::env(CASE_INPUT)"
}

for {set index 0} {$index < $wanted} {incr index} {
    set data [lindex $pins [expr {$index % [llength $pins]}]]
    incr number
    set buffer [odb::dbInst_create $block $master hold$number]
    set net [odb::dbNet_create $block net_hold$number]
    if {$net eq "NULL"} {
        error "net net_hold$number exists already"
    }
    [$buffer findITerm A] connect [$data getNet]
    $data disconnect
    $data connect $net
    [$buffer findITerm X] connect $net
    set flop [$data getInst]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
}
puts "inserted $wanted hold buffers ([$master getName]) before flop data pins"

write_db $::env(CASE_OUTPUT)
