# ---------------------------------------------------------------------------
# drc_report.tcl: nets and area of a detailed-route violation report
# ---------------------------------------------------------------------------
# Returns {nets count x_min y_min x_max y_max}: the nets named in the report's srcs lines, the number of violations
# and the box round them in um. A report without a violation is an error.
proc drc_report_nets_area {file_name} {
    set report [open $file_name]
    set nets {}
    set x_min 1e9
    set y_min 1e9
    set x_max -1e9
    set y_max -1e9
    set count 0
    foreach line [split [read $report] "\n"] {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {net:\S+} $sources] {
                dict set nets [string range $source 4 end] 1
            }
        }
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            set x_min [expr {min($x_min, $x0)}]
            set y_min [expr {min($y_min, $y0)}]
            set x_max [expr {max($x_max, $x1)}]
            set y_max [expr {max($y_max, $y1)}]
            incr count
        }
    }
    close $report
    if {$count == 0} {
        error "drc_report_nets_area: no violation in $file_name"
    }
    return [list [dict keys $nets] $count $x_min $y_min $x_max $y_max]
}

# Database net of a report name (the report may keep the escapes of the database name or drop them)
proc drc_report_db_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "drc_report_db_net: net $name of the report not in the database"
    }
    return $net
}
