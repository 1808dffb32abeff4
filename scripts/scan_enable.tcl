# ---------------------------------------------------------------------------
# scan_enable.tcl: scan_en delays and protocol waits at one corner
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_corner.tcl]

# Every mode holds scan_en by case analysis, so no mode times scan_en_q to the
# SCE pins and the clock mux selects. This session frees scan_en in one test
# mode (TIMING_SIDE: capture or shift) and times it as an input at the mode's
# clock edge at 0 ns. A setup check at an SCE pin then gives the least time
# from a change of scan_en to the clock edge that follows it, and a hold check
# the least time from the clock edge that precedes it, at the pins.
set side $::env(TIMING_SIDE)

read_sdc constraints/coorg_aead_$side.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock [dict get {capture clk shift scan_clk} $side] [get_ports scan_en]
set_propagated_clock [all_clocks]
annotate

# OpenSTA checks no pulse width on a clock that an exception starts from, so
# the bounds between the group clocks, which no scan_en path crosses, are
# taken out of this session
if {$side eq "shift"} {
    foreach launch [get_clocks {scan_group* scan_lite}] {
        foreach capture [get_clocks {scan_group* scan_lite}] {
            if {$launch ne $capture} {
                unset_path_exceptions -from $launch -to $capture
            }
        }
    }
}

set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set enable_pins [get_pins -of_objects [concat $flops $gates] -filter "lib_pin_name == SCE"]

# The test-entry register loads 1 through D and holds its Q through SCD, so
# once it is set its SCE changes nothing and keeps no wait
set entry_pins [get_pins -of_objects [get_cells -hierarchical *test_entered*] -filter "lib_pin_name == SCE"]
set enable_pins [lmap pin $enable_pins {expr {$pin in $entry_pins ? [continue] : $pin}}]
set muxes [get_cells -hierarchical {*u_group?_mux.u_and_or *u_lite_mux.u_and_or}]
if {[llength $muxes] != 5} {
    error "found [llength $muxes] test clock muxes, not 5"
}

# The latest or earliest arrival over pins, each with its own transition
proc arrivals {pins bound transitions} {
    set values {}
    foreach pin $pins transition $transitions {
        set value [get_property $pin arrival_${bound}_$transition]
        if {![string is double -strict $value] || [string match *INF* $value]} {
            error "[get_full_name $pin] has no $bound $transition arrival"
        }
        lappend values $value
    }
    return [tcl::mathfunc::$bound {*}$values]
}

set report [open $reports/scan_enable_${side}_$corner.rpt w]
set times  [open $reports/scan_enable_${side}_$corner.txt w]
puts $report "scan_en timing, $side side, $corner corner, [file tail $database], [expr {$spef eq "" ? "placement estimates" : [file tail $spef]}]"
puts $report "Times in ns, $side mode constraints with scan_en free, OCV derates and clock uncertainty of the mode\n"

# ---------------------------------------------------------------------------
# Waits at the SCE pins
# ---------------------------------------------------------------------------
# The least time from a scan_en change to the clock edge after it (setup), or
# from the edge before it (hold), is the data delay against what the capture
# clock path leaves. The delay is taken from the path's own arrival, so that
# the launching period does not count. In shift the wait is counted from the
# scan_clk rise before a group's first edge, and to the scan_clk fall after its
# last edge, which comes 10 ns after a rising group's edge. The worst is kept
# for each capturing clock.
proc waits {ends check} {
    set worst {}
    foreach end $ends {
        set clock [get_name [[$end target_clk_edge] clock]]
        set path [$end path]
        set delay [expr {[ns [$path arrival]] - [ns [[$path start_path] arrival]]}]
        set edge [capture_edge $end]
        set required [ns [$end data_required_time]]
        set wait [expr {$check eq "setup" ? $delay - ($required - $edge) : $required - $edge - $delay}]
        if {$::side eq "shift"} {
            set offset [expr {fmod($edge + 40.0, 20.0)}]
            set wait [expr {$check eq "setup" ? $wait - $offset : $wait - 10.0 + $offset}]
        }
        if {![dict exists $worst $clock] || $wait > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $wait [get_full_name [$end pin]]]
        }
    }
    return $worst
}

# scan_en falls before the first capture edge and rises after the last; it
# rises before the first shift edge and falls after the last
lassign [dict get {capture {fall rise} shift {rise fall}} $side] before_change after_change
set count [expr {[llength $enable_pins] + 10}]
set ends [path_ends -${before_change}_from [get_ports scan_en] -to $enable_pins -path_delay max -group_path_count $count -endpoint_path_count 1]
set before [waits $ends setup]
set clocked {}
foreach end $ends {
    dict set clocked [get_full_name [$end pin]] 1
}
set ends [path_ends -${after_change}_from [get_ports scan_en] -to $enable_pins -path_delay min -group_path_count $count -endpoint_path_count 1]
set after [waits $ends hold]
set names [dict get {
    capture {enable_to_capture "scan_en fall to the first capture edge" capture_to_enable "last capture edge to the scan_en rise"}
    shift   {enable_to_shift "scan_en rise to the first scan_clk rise" shift_to_enable "last scan_clk fall to the scan_en fall"}
} $side]
puts $report "SCE pins: [llength $enable_pins], clocked in $side: [dict size $clocked]"
set unclocked [lmap pin $enable_pins {expr {[dict exists $clocked [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
if {[llength $unclocked]} {
    puts $report "Not clocked in $side, [llength $unclocked] pins, first [lindex [lsort $unclocked] 0]"
}
puts $report ""

puts $report "Least wait at the SCE pins, by capturing clock"
puts $report [format "%-40s %-12s %8s  %s" wait clock ns "worst pin"]
foreach {key text} $names worst [list $before $after] {
    dict for {clock values} $worst {
        puts $report [format "%-40s %-12s %8.3f  %s" $text $clock {*}$values]
    }
    dict set pin_waits $key [tcl::mathfunc::max {*}[lmap values [dict values $worst] {lindex $values 0}]]
}

# ---------------------------------------------------------------------------
# Waits at the test clock muxes
# ---------------------------------------------------------------------------
# A select change must come a pulse width before the clock edge that follows
# it at the mux, and a pulse width after the edge that precedes it, so that the
# mux output pulse between them is as wide as the widest that a register on
# the mux's clock requires (the mode's min pulse width checks)
sta::redirect_string_begin
report_check_types -min_pulse_width -verbose -max_count [expr {4 * $count}]
set pulses {}
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^Pin: (\S+)} $line -> pin]} {
        set clock ""
    } elseif {$clock eq "" && [regexp {\sclock (\S+) \((?:rise|fall) edge\)} $line -> clock]} {
        continue
    } elseif {[regexp {(\d+\.\d+)\s+required pulse width} $line -> width]} {
        if {![dict exists $pulses $clock] || $width > [lindex [dict get $pulses $clock] 0]} {
            dict set pulses $clock [list $width $pin]
        }
    }
}
puts $report "\nWidest pulse required at a clock pin, by clock"
dict for {clock values} $pulses {
    puts $report [format "%-12s %8.3f  %s" $clock {*}$values]
}

# The select reaches the AND-OR cell directly at B2 and inverted at A2; the
# clock that the change meets comes at A1 in capture and at B1 in shift
set clock_pin [dict get {capture A1 shift B1} $side]
set select_transitions [dict get {rise {rise fall} fall {fall rise}} $before_change]
set after_transitions  [dict get {rise {rise fall} fall {fall rise}} $after_change]
set shift_offset [expr {$side eq "shift" ? 10.0 : 0.0}]

puts $report "\nTest clock muxes: clock edge at the mux input, select change at the AND-OR cell, and the least wait"
puts $report [format "%-32s %9s %9s %12s %12s %11s %11s" mux "edge min" "edge max" "select max" "select min" before after]
set mux_waits {before {} after {}}
foreach mux $muxes {
    set name [get_full_name $mux]
    set select_pins [list [get_pins $name/B2] [get_pins $name/A2]]
    set edge_min [arrivals [get_pins $name/$clock_pin] min rise]
    set edge_max [arrivals [get_pins $name/$clock_pin] max rise]
    set select_late  [arrivals $select_pins max $select_transitions]
    set select_early [arrivals $select_pins min $after_transitions]
    set key [regsub {.*\.u_(\w+)_mux\.u_and_or$} $name {\1}]
    if {$side eq "capture"} {
        set mux_clock [expr {$key eq "lite" ? "lite_clk" : "clk"}]
    } else {
        set mux_clock [expr {$key eq "lite" ? "scan_lite" : "scan_$key"}]
    }
    set pulse [lindex [dict get $pulses $mux_clock] 0]
    set before_wait [expr {$select_late + $pulse - $edge_min}]
    set after_wait  [expr {$edge_max + $pulse - $select_early - $shift_offset}]
    dict lappend mux_waits before $before_wait
    dict lappend mux_waits after $after_wait
    puts $report [format "%-32s %9.3f %9.3f %12.3f %12.3f %11.3f %11.3f" [string map {.u_and_or {}} $name] \
        $edge_min $edge_max $select_late $select_early $before_wait $after_wait]
}

# ---------------------------------------------------------------------------
# Least waits of the protocol
# ---------------------------------------------------------------------------
puts $report "\nLeast waits, SCE pins and muxes together"
foreach {key text} $names which {before after} {
    set wait [expr {max([dict get $pin_waits $key], [tcl::mathfunc::max {*}[dict get $mux_waits $which]])}]
    puts $report [format "%-40s %8.3f ns" $text $wait]
    puts $times [format "wait %s %.3f" $key $wait]
}

close $times

# ---------------------------------------------------------------------------
# Delays from scan_en and scan_en_q
# ---------------------------------------------------------------------------
# The capture session lists them, pin by pin in a file of their own;
# scan_en_q is the AND of scan_en, scan_mode and the test-entry register, ahead
# of the buffers to every SCE pin and select
if {$side eq "capture"} {
    set enable_driver [get_pins -of_objects [get_nets scan_en_q] -filter "direction == output"]
    if {[llength $enable_driver] != 1} {
        error "scan_en_q has [llength $enable_driver] drivers"
    }
    set selects [get_pins [concat {*}[lmap mux $muxes {list [get_full_name $mux]/B2 [string map {u_and_or u_select_invert} [get_full_name $mux]]/A}]]]

    set listing [open $reports/scan_enable_delays_$corner.rpt w]
    puts $listing "Delays in ns from scan_en and scan_en_q, $corner corner, late (max) and early (min) over both transitions"
    puts $listing [format "%-12s %10s %10s %10s %10s  %s" kind "scan_en" "scan_en" "scan_en_q" "scan_en_q" pin]
    puts $listing [format "%-12s %10s %10s %10s %10s" "" max min max min]
    set summary {}
    set constant {}
    foreach pin [concat $selects $entry_pins $enable_pins] {
        if {[string match *INF* [get_property $pin arrival_max_rise]]} {
            lappend constant [get_full_name $pin]
            continue
        }
        set figures {}
        foreach start [list {} $enable_driver] {
            set latest {}
            set earliest {}
            foreach transition {rise fall} {
                set offset_max [expr {$start eq "" ? 0.0 : [arrivals $start max $transition]}]
                set offset_min [expr {$start eq "" ? 0.0 : [arrivals $start min $transition]}]
                lappend latest [expr {[arrivals $pin max $transition] - $offset_max}]
                lappend earliest [expr {[arrivals $pin min $transition] - $offset_min}]
            }
            lappend figures [tcl::mathfunc::max {*}$latest] [tcl::mathfunc::min {*}$earliest]
        }
        set kind [expr {[lsearch -exact $selects $pin] >= 0 ? "select" : [regsub {^sg13g2_(\w+)_\d+$} [get_property [get_cells -of_objects $pin] ref_name] {\1}]}]
        puts $listing [format "%-12s %10.3f %10.3f %10.3f %10.3f  %s" $kind {*}$figures [get_full_name $pin]]
        foreach index {0 1 2 3} operator {max min max min} {
            if {![dict exists $summary $kind $index]} {
                dict set summary $kind $index [lindex $figures $index]
            }
            dict set summary $kind $index [tcl::mathfunc::$operator [dict get $summary $kind $index] [lindex $figures $index]]
        }
        dict incr counts $kind
    }
    close $listing

    puts $report "\nDelays from scan_en and scan_en_q by kind of pin (pin by pin in scan_enable_delays_$corner.rpt)"
    puts $report [format "%-12s %6s %10s %10s %10s %10s" kind pins "scan_en" "scan_en" "scan_en_q" "scan_en_q"]
    puts $report [format "%-12s %6s %10s %10s %10s %10s" "" "" max min max min]
    dict for {kind values} $summary {
        puts $report [format "%-12s %6d %10.3f %10.3f %10.3f %10.3f" $kind [dict get $counts $kind] {*}[dict values $values]]
    }
    foreach name $constant {
        puts $report "Held constant: $name"
    }
}
close $report
puts [exec cat $reports/scan_enable_${side}_$corner.rpt]
