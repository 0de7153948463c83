#------------------------------------------------------------------------------
# hold_share.tcl    Hold buffer area against standard-cell area
#------------------------------------------------------------------------------

# Run in openroad on CHECK_DB. Exits 1 when the share is 8% or more and 2
# when it can't run.

set limit_pct 8.0

#------------------------------------------------------------------------------
# Cell classes
#------------------------------------------------------------------------------

# Masters that the standard-cell area leaves out: macro, fill, decap or tap
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    # The platform LEF gives decaps CLASS CORE, so they are known by name.
    if {[string match *decap* $name]} {
        return decap
    }
    if {[$master getType] eq "CORE_SPACER" || [string match *__fill_* $name]} {
        return fill
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *__tap* $name]} {
        return tap
    }
    return standard
}

#------------------------------------------------------------------------------
# Areas
#------------------------------------------------------------------------------

# Hold repair names each buffer hold<N>, under the hierarchy of the net that
# it buffers.
proc measure {block} {
    set dbu [$block getDbUnitsPerMicron]
    set counts    [dict create macro 0 decap 0 fill 0 tap 0 standard 0]
    set cell_area 0.0
    set hold_area 0.0
    set hold_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set class  [cell_class $master]
        dict incr counts $class
        if {$class ne "standard"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            dict incr hold_masters [$master getName]
        }
    }
    set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
    return [dict merge $counts [dict create cell_area $cell_area hold_area $hold_area \
        hold_count $hold_count hold_masters $hold_masters]]
}

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

set status [catch {
    if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
        error "CHECK_DB does not name a readable database"
    }
    puts "== hold buffer share: $::env(CHECK_DB)"
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no block in $::env(CHECK_DB)"
    }
    set result [measure $block]
    if {[dict get $result standard] == 0} {
        error "no standard cells in $::env(CHECK_DB)"
    }

    set share [expr {100.0 * [dict get $result hold_area] / [dict get $result cell_area]}]
    puts [format "standard cells  %8d  %12.1f um2" [dict get $result standard] [dict get $result cell_area]]
    puts [format "hold buffers    %8d  %12.1f um2" [dict get $result hold_count] [dict get $result hold_area]]
    dict for {master count} [dict get $result hold_masters] {
        puts [format "  %-32s %6d" $master $count]
    }
    puts [format "left out        %d macros, %d fill, %d decap and %d tap cells" \
        [dict get $result macro] [dict get $result fill] [dict get $result decap] [dict get $result tap]]
    puts "FIGURE hold_buffer_count [dict get $result hold_count]"
    puts "FIGURE standard_cell_count [dict get $result standard]"
    puts [format "FIGURE hold_buffer_share_pct %.2f" $share]

    set message [format "hold buffers take %.2f%% of the standard-cell area (limit under %.0f%%)" $share $limit_pct]
    if {$share >= $limit_pct} {
        puts "FAIL  $message"
    } else {
        puts "PASS  $message"
    }
} result]

if {$status} {
    puts "ERROR $result"
    exit 2
}
exit [expr {$share >= $limit_pct}]
