# ---------------------------------------------------------------------------
# eco_lib.tcl: steps shared by the closing ECO sessions
# ---------------------------------------------------------------------------

set ::eco_project_root [file normalize [file join [file dirname [info script]] .. ..]]

# Master, place, orient and pin nets of every instance; a pin swap changes only the nets
proc eco_cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [eco_cell_state $inst]
    }
    return $cells
}

# The database net of a timing net; timing names carry no escapes, database names do
proc eco_db_net {net} {
    return [sta::sta_to_db_net $net]
}

# Nets of the file, one name a line, as a dict
proc eco_read_names {file_name} {
    set names {}
    if {![file exists $file_name]} {
        return $names
    }
    set file [open $file_name]
    foreach line [split [read $file] "\n"] {
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $file
    return $names
}

proc eco_write_names {file_name names} {
    set file [open $file_name w]
    foreach name [dict keys $names] {
        puts $file $name
    }
    close $file
}

# Routed extraction for each net that the sessions before have not changed (scripts/spef_drop.py writes the copies),
# one copy a corner: the slow corner at maximum RC and the fast at minimum, capacitance 1.12 and 0.88 times nominal,
# as the sign-off command reads them
set ::eco_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc eco_read_spef {spef changed_file} {
    foreach corner $::env(CORNERS) {
        if {![dict exists $::eco_capacitance_scale $corner]} {
            error "eco_read_spef: no capacitance scale for corner $corner"
        }
        set kept [file rootname $changed_file]_$corner.spef
        exec python3 [file join $::eco_project_root scripts spef_drop.py] $spef $changed_file $kept \
            [dict get $::eco_capacitance_scale $corner]
        read_spef -corner $corner $kept
    }
}

# Parasitics from the global routes for the listed nets (the global-route estimate for every net, then each corner's
# copy of the listed nets, spef_keep.py: nets over 80 fF 1.3 times longer at slow and typical, capacitance scaled as
# the routed extraction), and the routed extraction for the others
proc eco_read_global_parasitics {spef changed_file} {
    set global [file rootname $changed_file]_global.spef
    estimate_parasitics -global_routing -spef_file $global
    foreach corner $::env(CORNERS) {
        set large [expr {$corner eq "fast" ? 1.0 : 1.3}]
        set kept [file rootname $global]_${corner}_kept.spef
        exec python3 [file join $::eco_project_root scripts spef_keep.py] [file rootname $global]_$corner.spef \
            $changed_file $kept 0.08 $large [dict get $::eco_capacitance_scale $corner]
        read_spef -corner $corner $kept
    }
    eco_read_spef $spef $changed_file
}

# Parasitics: placement estimates for every net, then the routed extraction for the unchanged ones. Edits outside the
# resizer's own commands (a cell swap, a filler removal) leave the estimator inconsistent (EST-0104), so they come
# before this call.
proc eco_read_parasitics {spef changed_file} {
    estimate_parasitics -placement
    eco_read_spef $spef $changed_file
}

# Unchanged cells are locked, so that legalisation moves only new, resized and moved ones
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        if {[lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets of a cell that differ from the snapshot: all of them for a new, resized or moved cell, else those of the pins
# whose net changed (swaps, and loads moved to a new driver)
proc eco_cell_changes {before inst} {
    set name [$inst getName]
    set now [eco_cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        return {}
    }
    set nets {}
    set whole [expr {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $now 0 2]}]
    set old_nets [expr {$whole ? {} : [lindex [dict get $before $name] 3]}]
    set index 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set old_name [lindex $old_nets $index]
        incr index
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {$whole || $old_name ne [$net getName]} {
            lappend nets [$net getName]
            if {$old_name ne ""} {
                lappend nets $old_name
            }
        }
    }
    return $nets
}

# Nets on new, resized or moved cells, and on changed pins, join the changed list
proc eco_changed_nets {before changed} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach net [eco_cell_changes $before $inst] {
            dict set changed $net 1
        }
    }
    return $changed
}

# Every changed net loses its wires; the names join the changed list
proc eco_open_changed {before changed} {
    set changed [eco_changed_nets $before $changed]
    set block [ord::get_db_block]
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $changed
}

# The listed nets lose their wires
proc eco_open_nets {names} {
    set block [ord::get_db_block]
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_open_nets: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Slack report of the session's mode at every loaded corner
proc eco_report {title} {
    utl::report "$title"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Next free number for instances named PREFIX<n>
proc eco_next_index {prefix} {
    set next 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "(?:^|/)${prefix}(\\d+)\$" [$inst getName] -> number]} {
            set next [expr {max($next, [scan $number %d] + 1)}]
        }
    }
    return $next
}
