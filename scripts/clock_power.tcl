#------------------------------------------------------------------------------
# clock_power.tcl    Logic power of a placed database on the workload's gates
#------------------------------------------------------------------------------

# Ranks clock-tree and gating choices before routing. Wires are placement
# estimates at the typical corner. Every clock net toggles at its clock's
# rate, except behind a clock gate, whose output switches in the share of
# workload cycles in which its enable was high (scripts/gate_duty.sv).

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(POWER_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Gate duties
#------------------------------------------------------------------------------

# A line "DUTY tb.dut.PATH.u_duty ENABLED CYCLES" names the clock-gate
# wrapper, whose cell is PATH/u_cell. Hierarchical names keep the dots of
# generate blocks (g_bank[0].u_bank/...).
proc netlist_name {path} {
    set parts {}
    set current ""
    foreach part [split $path .] {
        if {$current ne "" && [string match {g_*\[*\]} $current]} {
            set current "$current.$part"
        } else {
            if {$current ne ""} {
                lappend parts $current
            }
            set current $part
        }
    }
    lappend parts $current
    return [join $parts /]
}

set gate_duty {}
set file [open $::env(POWER_DUTY)]
while {[gets $file line] >= 0} {
    if {[regexp {^DUTY \S+?\.dut\.(\S+)\.u_duty (\d+) (\d+)$} $line -> path enabled cycles]} {
        dict set gate_duty "[netlist_name $path]/u_cell" [expr {double($enabled) / $cycles}]
    }
}
close $file

#------------------------------------------------------------------------------
# Activity
#------------------------------------------------------------------------------

# The workload spends most of its time programming the SRAMs, so data nets
# switch little. A gated clock makes two transitions in each enabled cycle,
# and the timer carries that on through the buffers behind the gate.
set_power_activity -input -activity 0.001
set_power_activity -pins [get_pins -of_objects [all_registers -cells] -filter "direction == output"] -activity 0.001

set gates 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $gate_duty $name]} {
        error "clock power: no duty for $name"
    }
    set duty [dict get $gate_duty $name]
    set_power_activity -pins [get_pins $name/GCLK] -activity [expr {2 * $duty}] -duty [expr {$duty / 2}]
    incr gates
}
puts "clock power: duty of $gates gates"

#------------------------------------------------------------------------------
# Sum by class
#------------------------------------------------------------------------------

proc class_of {inst master} {
    set name [get_full_name $inst]
    if {[string match *sdlclkp* $master]} {
        return "clock gates"
    }
    if {[string match clkdly* $name]} {
        return "delay chains"
    }
    if {[string match *sky130_sram* $master]} {
        return "macros"
    }
    if {[regexp {__(s?e?df|dlx|dlr)} $master]} {
        return "registers"
    }
    if {[string match *clkbuf* $master] || [string match *clkinv* $master]} {
        return "clock buffers"
    }
    return "other logic"
}

# Clock buffers by the part of the tree that placed them
proc tree_part {name} {
    foreach {pattern part} {
        clktrunk_* trunk clktap_* taps clkport_* "port roots" clkgate_buf_* "gate buffers"
        clkbuf_sram_* "SRAM drivers" clkdly* "delay chains"
    } {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    return "local trees and repair"
}

set corner [sta::cmd_scene]
set by_part {}
set part_counts {}
set part_switching {}
set totals_uw {}
set by_master {}
set counts {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set power  [sta::instance_power $inst $corner]
    lassign $power internal switching leakage total
    set class [class_of $inst $master]
    dict incr totals_uw $class [expr {round($total * 1e6)}]
    if {$class in {"clock buffers" "delay chains"}} {
        dict incr by_master "$class $master" [expr {round($total * 1e6)}]
        dict incr counts "$class $master"
        set part [tree_part [get_full_name $inst]]
        dict incr by_part $part [expr {round($total * 1e6)}]
        dict incr part_counts $part
        dict incr part_switching $part [expr {round($switching * 1e6)}]
    }
}

set logic 0.0
foreach class [lsort [dict keys $totals_uw]] {
    set value [expr {[dict get $totals_uw $class] * 1e-3}]
    puts [format "POWER %-26s %8.2f mW" $class $value]
    if {$class ne "macros"} {
        set logic [expr {$logic + $value}]
    }
}
foreach key [lsort [dict keys $by_master]] {
    puts [format "MASTER %-50s %5d %8.2f mW" $key [dict get $counts $key] [expr {[dict get $by_master $key] * 1e-3}]]
}
foreach key [lsort [dict keys $by_part]] {
    puts [format "PART %-30s %5d %8.2f mW, %.2f mW of it driving the loads" $key [dict get $part_counts $key] \
        [expr {[dict get $by_part $key] * 1e-3}] [expr {[dict get $part_switching $key] * 1e-3}]]
}
puts [format "POWER %-26s %8.2f mW" "logic (macros left out)" $logic]
