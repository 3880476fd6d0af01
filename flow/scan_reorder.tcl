# SCAN REORDER
# Each chain keeps its flops and its port buffers, and is put in order of clock leaf, so that a
# shift path mostly runs between two flops on the same last buffer or leaf gate output.
set block [ord::get_db_block]

# Input pins that a net reaches, across cells whose master matches the pattern
proc pins_through {net pattern} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lappend pins $iterm
            set inst [$iterm getInst]
            if {[regexp $pattern [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $pins
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Scan flops of a chain in shift order, with the port buffers at both ends. Repair buffers
# between a QN and the next SI are crossed.
proc follow_chain {index} {
    global block
    set in_buffer ""
    foreach iterm [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set in_buffer [$iterm getInst]
        }
    }
    set out_buffer ""
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$in_buffer eq "" || $out_buffer eq ""} {
        error "chain $index has no port buffer on scan_in or scan_out"
    }
    set chain {}
    set seen [dict create]
    set net [[$in_buffer findITerm Y] getNet]
    while 1 {
        set next ""
        set ends 0
        foreach pin [pins_through $net {^BUF}] {
            set inst [$pin getInst]
            if {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
                if {$next ne ""} {
                    error "[$net getName] reaches two SI pins on chain $index"
                }
                set next $inst
            } elseif {$inst eq $out_buffer} {
                set ends 1
            }
        }
        if {$next eq ""} {
            if {!$ends} {
                error "chain $index stops at [$net getName] after [llength $chain] flops"
            }
            break
        }
        if {[dict exists $seen $next]} {
            error "chain $index reaches [$next getName] twice"
        }
        dict set seen $next 1
        lappend chain $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $in_buffer $out_buffer $chain]
}

# Neighbour pairs on one leaf net and Manhattan length from port buffer to port buffer, in um
proc chain_figures {in_buffer out_buffer chain} {
    set shared 0
    set length 0
    set previous ""
    set point [centre $in_buffer]
    foreach inst $chain {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf eq [[$previous findITerm CLK] getNet]} {
            incr shared
        }
        set next_point [centre $inst]
        incr length [manhattan $point $next_point]
        set point $next_point
        set previous $inst
    }
    incr length [manhattan $point [centre $out_buffer]]
    return [list $shared [format %.0f [ord::dbu_to_microns $length]]]
}

# Short path through {key x y} items from a start point to a finish point: nearest neighbour,
# then 2-opt with both ends held
proc path_order {items start finish} {
    set keys {}
    set xs [list [lindex $start 0]]
    set ys [list [lindex $start 1]]
    set x [lindex $start 0]
    set y [lindex $start 1]
    set left $items
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            set item_distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance < 0 || $item_distance < $best_distance} {
                set best $index
                set best_distance $item_distance
            }
            incr index
        }
        lassign [lindex $left $best] key x y
        lappend keys $key
        lappend xs $x
        lappend ys $y
        set left [lreplace $left $best $best]
    }
    lappend xs [lindex $finish 0]
    lappend ys [lindex $finish 1]

    # Position i of the path is key i-1, between the start at 0 and the finish at the end
    set last [llength $keys]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set y0 [lindex $ys [expr {$i - 1}]]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set x1 [lindex $xs $i]
                set y1 [lindex $ys $i]
                set x2 [lindex $xs $j]
                set y2 [lindex $ys $j]
                set x3 [lindex $xs [expr {$j + 1}]]
                set y3 [lindex $ys [expr {$j + 1}]]
                set gain [expr {abs($x1 - $x0) + abs($y1 - $y0) + abs($x3 - $x2) + abs($y3 - $y2)
                    - abs($x2 - $x0) - abs($y2 - $y0) - abs($x3 - $x1) - abs($y3 - $y1)}]
                if {$gain > 0} {
                    set keys [lreplace $keys [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $keys [expr {$i - 1}] [expr {$j - 1}]]]]
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $keys
}

# Removes a repair buffer left without loads, and the buffers ahead of it that it leaves
# without loads in turn, and returns how many went
proc drop_unloaded {net} {
    set removed 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return $removed
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            return $removed
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "[$net getName] is left without loads"
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

for {set chain_index 0} {$chain_index < 16} {incr chain_index} {
    lassign [follow_chain $chain_index] in_buffer out_buffer chain
    lassign [chain_figures $in_buffer $out_buffer $chain] shared_before length_before

    # SYNCHRONIZER PAIRS
    # A first stage travels with the flop that its QN feeds through buffers or inverters, its
    # own second stage, so the pair is one unit for the ordering below.
    set second_of [dict create]
    foreach inst $chain {
        if {![string match *first_stage* [$inst getName]]} {
            continue
        }
        set stages {}
        foreach pin [pins_through [[$inst findITerm QN] getNet] {^(BUF|INV)}] {
            if {[is_scan_flop [$pin getInst]] && [[$pin getMTerm] getName] eq "D"} {
                lappend stages [$pin getInst]
            }
        }
        if {[llength $stages] != 1 || [lsearch -exact $chain [lindex $stages 0]] < 0} {
            error "[$inst getName] has no second stage of its own on chain $chain_index"
        }
        dict set second_of $inst [lindex $stages 0]
    }
    set seconds [dict values $second_of]

    # LEAF GROUPS
    set groups [dict create]
    foreach inst $chain {
        if {[lsearch -exact $seconds $inst] >= 0} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend unit [dict get $second_of $inst]
        }
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $unit {*}[centre $inst]]
    }
    set group_items {}
    dict for {leaf units} $groups {
        set x 0
        set y 0
        foreach unit $units {
            incr x [lindex $unit 1]
            incr y [lindex $unit 2]
        }
        lappend group_items [list $leaf [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
    }

    # ORDER
    # Groups are visited from the scan_in end, and the flops of each group from where the last
    # group left off towards the next group's centre.
    set scan_in_point [centre $in_buffer]
    set scan_out_point [centre $out_buffer]
    set group_order [path_order $group_items $scan_in_point $scan_out_point]
    set group_centres [dict create]
    foreach item $group_items {
        dict set group_centres [lindex $item 0] [lrange $item 1 2]
    }
    set order {}
    set point $scan_in_point
    for {set index 0} {$index < [llength $group_order]} {incr index} {
        set leaf [lindex $group_order $index]
        if {$index + 1 < [llength $group_order]} {
            set target [dict get $group_centres [lindex $group_order [expr {$index + 1}]]]
        } else {
            set target $scan_out_point
        }
        foreach unit [path_order [dict get $groups $leaf] $point $target] {
            lappend order {*}$unit
        }
        set point [centre [lindex $order end]]
    }

    if {[lsort $order] ne [lsort $chain]} {
        error "chain $chain_index lost or gained flops in the reorder"
    }
    if {[string match *first_stage* [[lindex $order end] getName]]} {
        error "chain $chain_index would end on the synchronizer stage [[lindex $order end] getName]"
    }

    # REWIRE
    # SI pins hang on the QN nets themselves. Repair buffers that fed only an SI are removed,
    # and repair_design buffers the new links again later in this stage.
    set old_nets {}
    foreach inst $chain {
        set pin [$inst findITerm SI]
        lappend old_nets [$pin getNet]
        $pin disconnect
    }
    set out_pin [$out_buffer findITerm A]
    lappend old_nets [$out_pin getNet]
    $out_pin disconnect
    set link [[$in_buffer findITerm Y] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
    }
    $out_pin connect $link
    set removed 0
    foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            incr removed [drop_unloaded $net]
        }
    }

    lassign [follow_chain $chain_index] in_after out_after chain_after
    if {$chain_after ne $order || $in_after ne $in_buffer || $out_after ne $out_buffer} {
        error "chain $chain_index does not read back in its new order"
    }
    lassign [chain_figures $in_buffer $out_buffer $order] shared_after length_after
    set pairs [expr {[llength $order] - 1}]
    puts "scan reorder: chain $chain_index, [llength $order] flops, [dict size $groups] leaf groups,\
        shared leaf pairs $shared_before to $shared_after of $pairs, links $length_before to $length_after um,\
        $removed repair buffers removed"
}
