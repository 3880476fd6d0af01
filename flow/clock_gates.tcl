# Sourced by the clock tree stage on the placed database, before the tree is built
set block [ord::get_db_block]

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# GATE SIZES
# A leaf gate drives its registers directly, with no tree below it. ICGx8DC holds the slew at its
# own output near 30 ps at TT, but on F11's routed leaf gate nets the wire added up to 36 ps more:
# of the 69 gates with 20 to 24 registers the worst reached 68.1 ps against the 60 ps bar and
# four more were over 50 ps, while none of the 85 with 13 to 16 registers passed 45 ps. A gate
# therefore drives at most 16 registers in a 25 um box. Small clusters take ICGx5, which has half
# the area.
set leaf_max_sinks 16
set leaf_max_span 25.0
set small_gate ICGx5_ASAP7_75t_L
set large_gate ICGx8DC_ASAP7_75t_L
set small_gate_sinks 8
set root_gate ICGx8DC_ASAP7_75t_L

# LEAF WIRE BOUND
# A leaf net routes like a signal, mostly on M2 and M3, and the router may chain its registers.
# On F17's route hold buffer entry 6's gate met both limits above (15 registers over 18 x 23 um)
# and still reached 65.2 ps at TT: 26.6 ps at the gate, and 2.1 kohm of wire from the gate to
# the farthest register. A cluster's wire is therefore bounded as if routed in one chain along
# its minimum spanning tree: the whole tree's resistance on M2 and M3 times half its wire
# capacitance and all its clock pins. On F17's leaf nets the routed slew added at most twice
# this bound to the driver's own, so 20 ps keeps a register clock pin near 50 ps at TT.
set leaf_wire_ohm_um 30.0
set leaf_wire_ff_um 0.17
set leaf_pin_ff 0.46
set leaf_max_bound 20.0

# Rectilinear minimum spanning tree of a list of {iterm x y}, in um
proc spanning_length {sinks} {
    set count [llength $sinks]
    set reached [lrepeat $count 0]
    set distance [lrepeat $count Inf]
    lset distance 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $reached $i] && ($next < 0 || [lindex $distance $i] < [lindex $distance $next])} {
                set next $i
            }
        }
        lset reached $next 1
        set total [expr {$total + [lindex $distance $next]}]
        lassign [lindex $sinks $next] iterm next_x next_y
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $reached $i]} {
                continue
            }
            lassign [lindex $sinks $i] iterm x y
            set length [expr {abs($x - $next_x) + abs($y - $next_y)}]
            if {$length < [lindex $distance $i]} {
                lset distance $i $length
            }
        }
    }
    return [expr {$total / double([ord::microns_to_dbu 1.0])}]
}

# Chain bound of a cluster's leaf wire in ps
proc wire_bound {sinks} {
    global leaf_wire_ohm_um leaf_wire_ff_um leaf_pin_ff
    set length [spanning_length $sinks]
    set capacitance [expr {$leaf_wire_ff_um * $length / 2.0 + $leaf_pin_ff * [llength $sinks]}]
    return [expr {$leaf_wire_ohm_um * $length * $capacitance / 1000.0}]
}

# Splits a list of {iterm x y} in two at the median of its longer side, until every part has
# at most max_sinks loads within a box of max_span um on each side and, where max_bound is
# given, a wire bound of at most max_bound ps
proc split_cluster {sinks max_sinks max_span {max_bound 0}} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set limit [ord::microns_to_dbu $max_span]
    if {[llength $sinks] <= $max_sinks && $span_x <= $limit && $span_y <= $limit
        && ($max_bound == 0 || [llength $sinks] == 1 || [wire_bound $sinks] <= $max_bound)} {
        return [list $sinks]
    }
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span $max_bound] \
        [split_cluster [lrange $sorted $half end] $max_sinks $max_span $max_bound]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst location} {
    lassign $location x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# GATES BY QUERY
# A leaf gate drives registers only. A root gate drives leaf gates as well.
set leaf_gates {}
set root_gates {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set leaf 1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
            set leaf 0
        }
    }
    if {$leaf} {
        lappend leaf_gates $inst
    } else {
        lappend root_gates $inst
    }
}

# LEAF GATE SPLIT
# Every cluster but the first gets a copy of the gate on the same clock, enable and test input,
# placed at the cluster's centre, and the original moves to the first cluster's centre.
set copies 0
set gate_count 0
foreach gate $leaf_gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set clusters [split_cluster $sinks $leaf_max_sinks $leaf_max_span $leaf_max_bound]
    set index 0
    foreach cluster $clusters {
        set master [expr {[llength $cluster] <= $small_gate_sinks ? $small_gate : $large_gate}]
        if {$index == 0} {
            set copy $gate
            $copy swapMaster [[ord::get_db] findMaster $master]
        } else {
            set name "[$gate getName]_$index"
            set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        place_at $copy [centroid $cluster]
        incr index
    }
    incr gate_count
}
puts "clock gates: $gate_count leaf gates split into [expr {$gate_count + $copies}], [llength $root_gates] root gates"

# ROOT GATES
# Root gates sit in a row just inside the south edge beside the clk pin, so that their trees start
# where the ungated tree starts. Each takes the largest LVT gate, since it drives a tree.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set gate_width [[[ord::get_db] findMaster $root_gate] getWidth]
set pitch [expr {2 * $gate_width}]
set x [expr {[$pin_box xMin] - [llength $root_gates] * $pitch / 2}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 2.0]}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    $gate swapMaster [[ord::get_db] findMaster $root_gate]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set x [expr {$x + $pitch}]
}
detailed_placement
check_placement -verbose
