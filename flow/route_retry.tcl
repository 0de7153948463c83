#------------------------------------------------------------------------------
# route_retry.tcl    Detailed route with recovery from DRT-1231
#------------------------------------------------------------------------------

# The router can stop with DRT-1231 (a pin without access point). The wires
# of the nets named are removed and the router runs again, at most three
# more times. Returns the nets whose wires were removed.
proc detailed_route_retry {route_args} {
    set block [ord::get_db_block]
    set removed {}
    set attempt 0
    while {[catch {tee -variable route_log [concat detailed_route $route_args]} message]} {
        set pins [lsort -unique [lmap {match pin} [regexp -all -inline \
            {DRT-1231\] Pin (\S+) does not have access point} $route_log] { set pin }]]
        if {![llength $pins] || [incr attempt] > 3} {
            error $message
        }
        foreach pin $pins {
            set split [string last / $pin]
            # The name as the message gives it, else without its escapes
            set name  [string range $pin 0 [expr {$split - 1}]]
            set inst  [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map [list "\\" ""] $name]]
            }
            if {$inst eq "NULL"} {
                error "no instance for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend removed $net
        }
        puts "route: attempt $attempt, wires of [llength $pins] nets with a pin without access removed: $pins"
    }
    return $removed
}
