# ---------------------------------------------------------------------------
# clock_fanout.tcl: clock buffers within the fanout limit
# ---------------------------------------------------------------------------
# The kit's Liberty limits every output to a fanout of 8, clock nets too. The tree builder left a few gated-branch
# roots driving 16 leaf buffers; each gets a twin of the same size on the same input, which takes the loads right of
# the median, so that both halves keep the stage's delay.
set block       [ord::get_db_block]
set fanout_max  8
set split_count 0

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match "sg13g2_buf_*" [$master getName]]} {
        continue
    }
    set loads [clock_loads $net]
    if {[llength $loads] <= $fanout_max} {
        continue
    }

    # Loads ordered by x; the twin takes the right half
    set ordered {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend ordered [list $x $y $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    set moved [lrange $ordered $half end]

    set name "clock_split$split_count"
    set twin [odb::dbInst_create $block $master $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    set input_net [[$inst findITerm A] getNet]
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net

    set sum_x 0
    set sum_y 0
    foreach entry $moved {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $x
        incr sum_y $y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    utl::report "Clock: [$net getName] drove [llength $loads] loads; [llength $moved] moved to $name"
    incr split_count
}
utl::report "Clock: $split_count buffers split at the fanout limit"
