# ---------------------------------------------------------------------------
# eco_patch.tcl: detailed routing of the changed nets alone
# ---------------------------------------------------------------------------
# The router does not read back the wires of a routed .odb of this design (DRT-1010 on SRAM pins and ports, and over a
# million violations with those nets taken out, run 017); on run 017's antenna round it read them from DEF. DEF drops
# the module hierarchy and the dont_touch marks, so the routes go back into the edited .odb rather than the DEF
# session's. A probe of run 020's databases found the cause: the router's own wires hold no diagonal, but
# extract_parasitics re-encodes every wire as ordered paths and drops the router's patch shapes, and the router reads
# an extended point after a turn in that encoding as a diagonal. A DEF written from such a database keeps the
# encoding, so the DEF session fails as well when the database was extracted before it was written.

# ---------------------------------------------------------------------------
# Edited database
# ---------------------------------------------------------------------------
# The DEF session also reads the stored guides: read from DEF without them, repair_antennas crashed (signal 11 in
# dbNetIsLocal)
proc eco_patch_export {names prefix} {
    write_db $prefix.odb
    write_def $prefix.def
    write_guides $prefix.guide
    eco_write_names $prefix.nets $names
}

# ---------------------------------------------------------------------------
# Routes of a DEF
# ---------------------------------------------------------------------------
# Routing statement of each net in the NETS section, from its wire type to the closing semicolon
proc eco_patch_def_routes {file_name} {
    set routes {}
    set file [open $file_name]
    set inside 0
    set name ""
    set text ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        set line [string trim $line]
        if {$name eq "" && [string match "- *" $line]} {
            set name [lindex [split $line " "] 1]
            set text ""
        }
        if {$name eq ""} {
            continue
        }
        if {[regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $line start]} {
            set text [string range $line [lindex $start 0] end]
        } elseif {$text ne ""} {
            append text " " $line
        }
        if {[string index $line end] eq ";"} {
            dict set routes $name $text
            set name ""
        }
    }
    close $file
    return $routes
}

# Nets whose routing differs between two DEFs of one design, new nets included
proc eco_patch_routed_names {before_file after_file} {
    set before [eco_patch_def_routes $before_file]
    set names {}
    dict for {name text} [eco_patch_def_routes $after_file] {
        if {![dict exists $before $name] || [dict get $before $name] ne $text} {
            dict set names $name 1
        }
    }
    return $names
}

# ---------------------------------------------------------------------------
# Wire from a DEF routing statement
# ---------------------------------------------------------------------------
# Same encoding as the DEF reader: one path a NEW, points with an optional extension, tech vias and patch rectangles
proc eco_patch_encode {net text} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set tokens [regexp -all -inline {\S+} $text]
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire

    set type ""
    set x 0
    set y 0
    set index 0
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        incr index
        switch -- $token {
            + -
            NEW {
                if {$token eq "+"} {
                    set type [lindex $tokens $index]
                    incr index
                    if {$type ni {ROUTED FIXED COVER NOSHIELD}} {
                        error "eco_patch_encode: [$net getName]: wire type $type"
                    }
                }
                set layer [$tech findLayer [lindex $tokens $index]]
                incr index
                if {$layer eq "NULL"} {
                    error "eco_patch_encode: [$net getName]: no layer [lindex $tokens $index-1]"
                }
                $encoder newPath $layer $type
            }
            ( {
                set end [lsearch -start $index -exact $tokens )]
                set values [lrange $tokens $index $end-1]
                set index [expr {$end + 1}]
                if {[lindex $values 0] ne "*"} {
                    set x [lindex $values 0]
                }
                if {[lindex $values 1] ne "*"} {
                    set y [lindex $values 1]
                }
                if {[llength $values] == 2} {
                    $encoder addPoint $x $y
                } elseif {[llength $values] == 3} {
                    $encoder addPoint $x $y [lindex $values 2]
                } else {
                    error "eco_patch_encode: [$net getName]: point ( $values )"
                }
            }
            RECT {
                set values [lrange $tokens $index+1 $index+4]
                if {[lindex $tokens $index] ne "(" || [lindex $tokens $index+5] ne ")"} {
                    error "eco_patch_encode: [$net getName]: rectangle [lrange $tokens $index $index+5]"
                }
                set index [expr {$index + 6}]
                $encoder addRect {*}$values
            }
            ; {
                break
            }
            default {
                set tech_via [$tech findVia $token]
                if {$tech_via ne "NULL"} {
                    $encoder addTechVia $tech_via
                    continue
                }
                set via [$block findVia $token]
                if {$via eq "NULL"} {
                    error "eco_patch_encode: [$net getName]: no via or keyword $token"
                }
                $encoder addVia $via
            }
        }
    }

    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# ---------------------------------------------------------------------------
# Route of the changed nets, in a session read from DEF
# ---------------------------------------------------------------------------
# Violations listed in a detailed-route report
proc eco_patch_violations {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    return $count
}

# The nets already carry guides from the export, without their new pins. A pin taken off and put back marks a net for
# the incremental global route, which then guides it to every pin.
# Wires of the listed nets out, with fresh global routes for them
proc eco_patch_open {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_patch_route: no net $name"
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

# The router also refuses wires of an extracted database, read back from DEF: in run 020 it stopped on 83 nets at SRAM
# pins and ports (DRT-1010, see above). Those nets are routed again too, up to four times.
proc eco_patch_route {names report log_file} {
    set block [ord::get_db_block]
    eco_patch_open $names
    set redone {}
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
            break
        }
        set unread {}
        set log [open $log_file]
        foreach line [split [read $log] "\n"] {
            if {[regexp {DRT-1010\].* on net (\S+)\s*$} $line -> name] && ![dict exists $redone $name]} {
                dict set unread $name 1
            }
        }
        close $log
        if {[dict size $unread] == 0 || $attempt >= 4} {
            error "eco_patch_route: detailed_route stopped: $message"
        }
        utl::report "Route: [dict size $unread] nets with wires the router cannot read are routed again"
        set redone [dict merge $redone $unread]
        set names [dict merge $names $unread]
        eco_patch_open $unread
    }
    set violations [eco_patch_violations $report]
    if {$violations > 0} {
        error "eco_patch_route: $violations violations left (see $report)"
    }

    set open 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            incr open
        }
    }
    if {$open > 0} {
        error "eco_patch_route: $open changed nets without wires after the route"
    }
}

# ---------------------------------------------------------------------------
# Routes back into the edited database
# ---------------------------------------------------------------------------
proc eco_patch_import {routed_def names} {
    set block [ord::get_db_block]
    set routes [eco_patch_def_routes $routed_def]
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $routes $name]} {
            error "eco_patch_import: net $name is missing from the database or from $routed_def"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[dict get $routes $name] ne ""} {
            eco_patch_encode $net [dict get $routes $name]
        }
    }
}
