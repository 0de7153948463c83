#------------------------------------------------------------------------------
# stage_slack_renamed.tcl    Bad case: step registers renamed
#------------------------------------------------------------------------------

# The step registers of every bank take other names, so the check finds no
# transport stage and must fail.
read_db $::env(CASE_INPUT)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regsub {u_memory/step_} $name {u_memory/moved_} new_name]} {
        $inst rename $new_name
        incr renamed
    }
}
if {$renamed == 0} {
    error "stage_slack_renamed: no step register found"
}
puts "stage_slack_renamed: $renamed step registers renamed"
write_db $::env(CASE_OUTPUT)
