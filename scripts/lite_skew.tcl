# ---------------------------------------------------------------------------
# lite_skew.tcl: clk and lite_clk transfers and pin skew
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] timing_corner.tcl]

read_sdc constraints/coorg_aead_func.sdc
set_propagated_clock [all_clocks]
annotate

# A skew between the clk and lite_clk pins moves only the transfers between the
# two trees; the port budgets count from their own clock's mean arrival, so
# paths from and to ports are left out of this session.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

proc worst {launch capture delay} {
    set end [lindex [path_ends -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 1] 0]
    return [list [ns [$end slack]] [get_full_name [$end pin]]]
}

set report [open $reports/lite_skew_$corner.rpt w]
puts $report "clk and lite_clk transfers, $corner corner, [file tail $database], [expr {$spef eq "" ? "placement estimates" : [file tail $spef]}]"
puts $report "Times in ns, functional mode, OCV derates and clock uncertainty of the mode constraints\n"
puts $report [format "%-20s %-6s %8s  %s" transfer check slack endpoint]
set slacks {}
foreach {launch capture} {clk lite_clk lite_clk clk} {
    foreach check {setup hold} delay {max min} {
        lassign [worst $launch $capture $delay] slack pin
        dict set slacks $launch $check $slack
        puts $report [format "%-20s %-6s %8.3f  %s" "$launch to $capture" $check $slack $pin]
    }
}

# A hold uncertainty between the two clocks stands for this very skew, so the
# skew is taken from hold slacks with each clock's own uncertainty alone
unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks lite_clk]
unset_clock_uncertainty -hold -from [get_clocks lite_clk] -to [get_clocks clk]
puts $report "\nHold without an uncertainty between the clocks"
foreach {launch capture} {clk lite_clk lite_clk clk} {
    lassign [worst $launch $capture min] slack pin
    dict set slacks $launch hold $slack
    puts $report [format "%-20s %-6s %8.3f  %s" "$launch to $capture" hold $slack $pin]
}

# A lite_clk edge that comes late at its pin gives the clk to lite_clk
# transfers setup slack and takes hold slack from them, and the other way round
# for lite_clk to clk
set late  [expr {min([dict get $slacks clk hold], [dict get $slacks lite_clk setup])}]
set early [expr {min([dict get $slacks clk setup], [dict get $slacks lite_clk hold])}]
puts $report "\nAllowed skew between the pins"
puts $report [format "lite_clk after clk   %8.3f" $late]
puts $report [format "lite_clk before clk  %8.3f" $early]
close $report
puts [exec cat $reports/lite_skew_$corner.rpt]
