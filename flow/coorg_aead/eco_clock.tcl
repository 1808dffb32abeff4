# ---------------------------------------------------------------------------
# eco_clock.tcl: clock gate drive and late port branches
# ---------------------------------------------------------------------------
# Two clock faults of the routed block: 160 register clock pins behind clock gates saw up to 778 ps of slew at
# typical (limit 150 ps), where a gate (sg13g2_slgcp_1, the kit's only size) drives its registers' wire itself, and
# the word registers of the key port arrived 0.61 ns after the mean clock arrival at slow (limit 0.5 ns), behind
# balancing delay cells. Each such gate gets a 16x buffer on its output, and balancing cells in front of a late
# port branch are taken out until the branch is within 0.3 ns of the mean.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_route.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc pin_arrival {pin corner} {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $corners $corner]} {
            return [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return ""
}

# Nearest clock gate upstream of a register clock pin, through buffers and delay cells
proc upstream_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_slgcp* $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {^sg13g2_(?:buf|dlygate)} $master]} {
            return ""
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return ""
}

utl::report "Before the clock round"
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Gates whose registers see a slow clock edge
# ---------------------------------------------------------------------------
# 150 ps at typical is about 220 ps at slow on these nets
sta::redirect_string_begin
set_max_transition 0.22 -clock_path [get_clocks clk]
report_check_types -max_slew -violators -digits 3
set violations [sta::redirect_string_end]

set weak_drivers {}
foreach line [split $violations "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
        continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || [get_property $pin is_clock] != 1} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
        dict set weak_drivers [get_full_name [get_cells -of_objects $driver]] [get_property [get_cells -of_objects $driver] ref_name]
    }
}
utl::report "Clock: [dict size $weak_drivers] drivers of register clock pins over 0.22 ns at slow"

# ---------------------------------------------------------------------------
# Port branches that arrive late
# ---------------------------------------------------------------------------
set port_registers {}
foreach pin [get_pins -of_objects [all_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] -filter "direction == input"] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [all_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
    }
    dict set port_registers [get_full_name $cell] 1
}

set arrivals {}
set gate_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -cells] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
    }
    set arrival [pin_arrival $pin slow]
    if {$arrival eq ""} {
        continue
    }
    lappend arrivals $arrival
    if {[dict exists $port_registers [get_full_name $cell]]} {
        set gate [upstream_gate $pin]
        if {$gate ne ""} {
            dict lappend gate_arrivals $gate $arrival
        }
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::report [format "Clock: mean register arrival %.3f ns at slow" $mean]

# Delay of each balancing cell at slow, from the balancing run
set cell_delay {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.12}
set late_gates {}
dict for {gate gate_list} $gate_arrivals {
    set latest [tcl::mathfunc::max {*}$gate_list]
    set excess [expr {$latest - $mean - 0.3}]
    if {$excess > 0} {
        utl::report [format "Clock: %s port registers up to %.3f ns, %.3f ns over the mean" $gate $latest [expr {$latest - $mean}]]
        dict set late_gates $gate $excess
    }
}

# ---------------------------------------------------------------------------
# Open the routed nets, then buffer the weak gates
# ---------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched_nets {}
remove_fillers
global_route -start_incremental

# Balancing cells in front of late port branches; each drives its gate alone, whose clock pin takes the cell's input
set removed 0
set rejoined_nets {}
dict for {gate excess} $late_gates {
    set db_gate [$block findInst $gate]
    while {$excess > 0} {
        set input_net [[$db_gate findITerm CLK] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match clock_balance* [$cell getName]] || ![dict exists $cell_delay $master]} {
            break
        }
        if {[llength [$input_net getITerms]] != 2} {
            break
        }
        set upstream [[$cell findITerm A] getNet]
        [$db_gate findITerm CLK] disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $input_net
        [$db_gate findITerm CLK] connect $upstream
        dict set rejoined_nets [$upstream getName] $upstream
        set excess [expr {$excess - [dict get $cell_delay $master]}]
        incr removed
    }
}
utl::report "Clock: $removed balancing cells taken out"

# Drivers of slow clock edges: a clock gate or delay cell gets a 16x buffer, a smaller buffer the 16x size
set buffered 0
set sized 0
set drive_index 0
dict for {name master} $weak_drivers {
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
        continue
    }
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} $master]} {
        replace_cell [get_cells $name] sg13g2_buf_16
        incr sized
    } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_dlygate* $master]} {
        set output [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : "X"}]
        set net [[$db_inst findITerm $output] getNet]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
            -buffer_name clock_drive$drive_index -net_name clock_drive${drive_index}_net
        [$block findNet clock_drive${drive_index}_net] setSigType CLOCK
        incr drive_index
        incr buffered
    }
}
utl::report "Clock: $buffered 16x buffers after gates and delay cells, $sized buffers sized to 16x"

# ---------------------------------------------------------------------------
# Hold after the clock changes, and the chain links that miss hold in shift
# ---------------------------------------------------------------------------
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# eco_scan.tcl lists the links of this database; each gets a delay cell on its SCD pin, which only shift uses
set hold_index 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
        set hold_index [expr {max($hold_index, $number + 1)}]
    }
}
set links [open $::env(ECO_SCAN_LINKS)]
set link_count 0
foreach line [split [read $links] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line pin_name slack
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin_name] \
        -buffer_name hold$hold_index -net_name hold${hold_index}_net
    incr hold_index
    incr link_count
}
close $links
utl::report "Shift: $link_count chain links delayed"

# ---------------------------------------------------------------------------
# Legal places, then the changed nets routed again
# ---------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
# The gates that lost a balancing cell in front keep their places, but their clock input nets changed
dict for {name net} $rejoined_nets {
    dict set changed_nets $name $net
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "Clock: [dict size $changed_nets] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_7_eco_clock_drc.rpt -verbose 1]
set route_log [file join $::env(LOG_DIR) 5_7_eco_clock.log]
eco_detailed_route $route_args $route_log
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    repair_antennas
    eco_detailed_route $route_args $route_log
    incr antenna_round
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
