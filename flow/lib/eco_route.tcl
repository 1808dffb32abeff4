# ---------------------------------------------------------------------------
# eco_route.tcl: detailed routing of an ECO round
# ---------------------------------------------------------------------------
# The router does not read back some wires that an earlier incremental round wrote (DRT-1010, a non-orthogonal
# segment on a pin's jog). Their nets are named in the log; their wires are taken out and the round is routed
# again on the session's global routes. A second global routing cycle for them rerouted the whole die (run 016).
proc eco_detailed_route {route_args log_file} {
    set block [ord::get_db_block]
    set redone {}
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        set unread {}
        set log [open $log_file]
        foreach line [split [read $log] "\n"] {
            if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name] && ![dict exists $redone $name]} {
                dict set unread $name 1
            }
        }
        close $log
        if {[dict size $unread] == 0} {
            error $message
        }
        utl::report "Route: [dict size $unread] nets with wires the router cannot read are routed again"
        foreach name [dict keys $unread] {
            dict set redone $name 1
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    error "eco_detailed_route: routing failed after $attempt attempts"
}
