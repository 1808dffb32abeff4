# ---------------------------------------------------------------------------
# scan_windows.tcl: scan port windows and SDF at one corner
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_corner.tcl]

# ---------------------------------------------------------------------------
# Delays for the shift simulation
# ---------------------------------------------------------------------------
# Written before any case analysis, so that the functional clocks' arcs through
# the test clock muxes carry delays as well; port drive and load as in the mode
# constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
annotate
write_sdf -include_typ -divider . -no_timestamp -no_version $reports/coorg_aead_$corner.sdf

# ---------------------------------------------------------------------------
# Shift mode with scan_clk at the scan ports
# ---------------------------------------------------------------------------
# The SDC is read before the clocks are propagated, so that its port budgets
# take no reference pin and the scan ports can be timed against scan_clk at the
# pin instead, as a tester drives and strobes them
read_sdc constraints/coorg_aead_shift.sdc
set_input_delay 0.0 -clock scan_clk [get_ports scan_in*]
set_output_delay 0.0 -clock scan_clk [get_ports scan_out*]
set_propagated_clock [all_clocks]
annotate

set period 20.0

# ---------------------------------------------------------------------------
# Group clock arrivals
# ---------------------------------------------------------------------------
# Mean, earliest and latest register arrival from the scan_clk rise, midway
# between early and late as the port budgets take them. The AXI4-Lite
# registers shift on scan_lite, in group 0.
set arrivals {}
foreach {group clock} {0 scan_group0 1 scan_group1 2 scan_group2 3 scan_group3 lite scan_lite} {
    lassign [::clock_arrival::measure $clock] name pins means
    set edge [expr {$group in {2 3} ? $period / 2 : 0.0}]
    set times {}
    dict for {pin corners} $pins {
        lappend times [expr {$edge + [ns [lindex [dict values $corners] 0]]}]
    }
    if {![llength $times]} {
        error "$clock reaches no register"
    }
    dict set arrivals $group [list [expr {$edge + [ns [lindex [dict values $means] 0]]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# ---------------------------------------------------------------------------
# Port windows
# ---------------------------------------------------------------------------
# scan_in must hold each bit from its setup deadline to its hold limit, both
# from the rise of the scan_clk cycle whose group edge samples it. scan_out
# changes between its earliest and latest arrival after the rise of the cycle
# that launched it, and holds until its earliest arrival in the next cycle.
set windows {}
for {set chain 0} {$chain < 16} {incr chain} {
    set input [get_ports "scan_in\[$chain\]"]
    set output [get_ports "scan_out\[$chain\]"]

    set setup [lindex [path_ends -from $input -path_delay max -group_path_count 1] 0]
    set from  [expr {[ns [$setup data_required_time]] - $period * floor([capture_edge $setup] / $period)}]
    set first [get_full_name [$setup pin]]
    set clock [get_name [[$setup target_clk_edge] clock]]
    set hold  [lindex [path_ends -from $input -path_delay min -group_path_count 1] 0]
    set until [expr {[ns [$hold data_required_time]] - $period * floor([capture_edge $hold] / $period)}]

    # The path's own arrival counts from the launching edge in its first period
    set late  [ns [[[lindex [path_ends -to $output -path_delay max -group_path_count 1] 0] path] arrival]]
    set early [ns [[[lindex [path_ends -to $output -path_delay min -group_path_count 1] 0] path] arrival]]

    dict set windows $chain [list $from $until $early $late $first $clock]
}

# ---------------------------------------------------------------------------
# Report and simulation times
# ---------------------------------------------------------------------------
set report [open $reports/scan_windows_$corner.rpt w]
set times  [open $reports/scan_windows_$corner.txt w]
puts $report "Scan port windows, $corner corner, [file tail $database], [expr {$spef eq "" ? "placement estimates" : [file tail $spef]}]"
puts $report "Times in ns from the scan_clk rise at the pin, shift mode, OCV derates and clock uncertainty of the shift constraints\n"

puts $report "Group clock arrivals at the registers"
puts $report [format "%-6s %9s %9s %9s %10s" group mean earliest latest registers]
dict for {group values} $arrivals {
    puts $report [format "%-6s %9.3f %9.3f %9.3f %10d" $group {*}$values]
}

puts $report "\nscan_in must be stable from 'valid from' to 'valid until' of its sampling cycle;"
puts $report "scan_out changes from 'changes from' to 'changes until' of its launching cycle.\n"
puts $report [format "%-6s %-6s %11s %12s %13s %14s  %s" chain group "valid from" "valid until" "changes from" "changes until" "first flip-flop"]
dict for {chain values} $windows {
    lassign $values from until early late first clock
    set group [expr {$chain / 4}]
    if {$clock ne "scan_group$group" && !($group == 0 && $clock eq "scan_lite")} {
        error "scan_in\[$chain\] reaches $first on $clock, not on scan_group$group"
    }
    puts $report [format "%-6d %-6d %11.3f %12.3f %13.3f %14.3f  %s" $chain $group $from $until $early $late $first]
}

# Each group's four chains are driven and strobed together, in the middle of
# the times that suit all four
puts $report "\nTester times, in the middle of each group's windows"
puts $report [format "%-6s %11s %12s %9s %12s %9s %9s" group "drive after" "drive before" drive "strobe after" "strobe before" strobe]
foreach group {0 1 2 3} {
    set froms {}
    set untils {}
    set earlies {}
    set lates {}
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        lassign [dict get $windows $chain] from until early late
        lappend froms $from
        lappend untils $until
        lappend earlies $early
        lappend lates $late
    }
    set drive_after   [expr {[tcl::mathfunc::max {*}$untils] - $period}]
    set drive_before  [tcl::mathfunc::min {*}$froms]
    set strobe_after  [tcl::mathfunc::max {*}$lates]
    set strobe_before [expr {[tcl::mathfunc::min {*}$earlies] + $period}]
    set drive  [expr {($drive_after + $drive_before) / 2}]
    set strobe [expr {($strobe_after + $strobe_before) / 2}]
    puts $report [format "%-6d %11.3f %12.3f %9.3f %12.3f %13.3f %9.3f" $group $drive_after $drive_before $drive $strobe_after $strobe_before $strobe]
    if {$drive_after >= $drive_before || $strobe_after >= $strobe_before} {
        puts $report "       group $group has no drive or strobe time within one scan_clk period"
    }

    # scan_out changes measured from the group's own scan_clk edge in the simulation
    set edge [expr {$group < 2 ? 0.0 : $period / 2}]
    puts $times [format "drive %d %.3f" $group $drive]
    puts $times [format "strobe %d %.3f" $group $strobe]
    puts $times [format "drive_window %d %.3f %.3f" $group $drive_after $drive_before]
    puts $times [format "strobe_window %d %.3f %.3f" $group $strobe_after $strobe_before]
    puts $times [format "change %d %.3f %.3f" $group [expr {[tcl::mathfunc::min {*}$earlies] - $edge}] [expr {$strobe_after - $edge}]]
}
close $report
close $times
puts [exec cat $reports/scan_windows_$corner.rpt]
