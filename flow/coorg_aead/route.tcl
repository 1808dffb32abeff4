# ---------------------------------------------------------------------------
# route.tcl: routing resources ahead of global routing
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Layer reservations
# ---------------------------------------------------------------------------
# About 1,000 nets cross each SRAM stack in the channels beside it, where Metal2 and Metal4 are the only upright
# layers. With 100 um edge channels the west channel had about 390 tracks for about 390 nets, and global routing sent
# the rest over the macros (11,000 gcells of zero capacity, run 008). The channels are now 160 and 300 um wide, which
# leaves room to hold back 0.3 of Metal2 and 0.25 of Metal3 for pin access in the bands. A region adjustment for the
# channels alone reported more than the layer's full capacity, so none is used.
# The horizontal layers' gcells at x = 461 um over the offset unit of share A overflowed at 0.25 on Metal3 and
# 0.15 on Metal5 (three Metal3 gcells and one Metal5 gcell after 50 extra iterations, run 026's first global route);
# 0.20 and 0.10 give them one track more each.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Clock wiring rules
# ---------------------------------------------------------------------------
# The tree builder gives its trunk nets double spacing. Global routing charged one such net 200 tracks in every
# gcell it crossed beside an SRAM stack, and the stacks overflowed by 12,000 gcells, so the trunks route as signals.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ---------------------------------------------------------------------------
# Buffer chains of the timing repair
# ---------------------------------------------------------------------------
# Setup repair after the tree strung up to 30 buffers in series on side branches, 29 chains of four or more with
# 668 cells (run 011), and those chains then led the worst paths. Every chain of three or more is taken out before
# routing; later repairs run without buffering moves (SETUP_MOVE_SEQUENCE).
set chain_block [ord::get_db_block]
set chain_next [dict create]
foreach inst [$chain_block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
        }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]
        && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        dict set chain_next [$inst getName] [[lindex $loads 0] getName]
    }
}
set chain_members {}
set chain_tails [dict values $chain_next]
dict for {head tail} $chain_next {
    if {$head in $chain_tails} {
        continue
    }
    set chain [list $head]
    while {[dict exists $chain_next [lindex $chain end]]} {
        lappend chain [dict get $chain_next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
        lappend chain_members {*}$chain
    }
}
utl::report "Buffer chains: [llength $chain_members] cells in chains of three or more"
if {[llength $chain_members] > 0} {
    remove_buffers {*}[get_cells $chain_members]
}
