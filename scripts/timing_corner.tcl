# ---------------------------------------------------------------------------
# timing_corner.tcl: layout and timing views at one corner
# ---------------------------------------------------------------------------
# Sourced by the test timing reports. TIMING_DB names the database, TIMING_SPEF
# its parasitics at the corner (left empty before routing, for placement
# estimates), TIMING_CORNER the corner and TIMING_REPORTS the folder.
set project [file normalize [file join [file dirname [info script]] ..]]
set database [file normalize $::env(TIMING_DB)]
set spef     [expr {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne "" ? [file normalize $::env(TIMING_SPEF)] : ""}]
set corner   $::env(TIMING_CORNER)
set reports  [file normalize $::env(TIMING_REPORTS)]
file mkdir $reports

# The mode SDCs source each other by paths from the project root
cd $project

set views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach view [dict get $views $corner] {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$view.lib
}
read_db $database

# Extracted parasitics once, or placement estimates again after each SDC,
# since estimated clock nets take the clock wire values only once the SDC
# names the clocks
proc annotate {} {
    if {$::spef eq ""} {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
    } elseif {![info exists ::spef_read]} {
        read_spef $::spef
        set ::spef_read 1
    }
}

# Path ends, valid until the next query; a query that finds no path stops the
# report
proc path_ends {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        error "no path for find_timing_paths $args"
    }
    return $ends
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Ideal time of the capturing clock edge of a path end. The clock path's
# arrival holds the edge and its propagated latency; what rounding to the
# period leaves over is uncertainty and pessimism removal.
proc capture_edge {end} {
    set edge [$end target_clk_edge]
    set period [ns [[$edge clock] period]]
    set time [ns [$edge time]]
    set offset [expr {[ns [$end data_required_time]] - [ns [$end target_clk_delay]] - $time}]
    return [expr {$time + $period * round($offset / $period)}]
}

puts "timing_corner: [file tail $database] at $corner, [expr {$spef eq "" ? "placement estimates" : [file tail $spef]}]"
