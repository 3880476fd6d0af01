set flow [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "build/flow"}]
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow/place/hmt_place.odb"}]
set synthesized $flow/synth/hmt_synth.odb
set platform_settings [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]/config.mk
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# A section passes only when it added no failure
proc pass {message before} {
    global failures
    if {$failures == $before} {
        puts "pass $message"
    }
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc bounds {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Two boxes overlap when they come closer than the halo
proc overlaps {a b halo} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 + $halo && $bx0 < $ax1 + $halo && $ay0 < $by1 + $halo && $by0 < $ay1 + $halo}]
}

# Tree nets of a clock are marked so by the tree builder and reach no clock pin. A leaf net,
# from the last buffer or gate to the clock pins, routes like a signal, as the global router
# keeps only the tree nets to the clock layers.
proc is_clock {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

set wire_opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_opcodes [set ::odb::dbWireDecoder_$name] $name
}
set wire_decoder [odb::dbWireDecoder]

# Metal of a routed wire as {shape layer length} items: each segment between two points of
# a path with its length, each patch, and the top layer of each via. dbWire has no shape
# list in this OpenROAD, so the wire is decoded.
proc wire_metal {wire} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set decoder $::wire_decoder
    $decoder begin $wire
    set points [dict create]
    set last {}
    set metal {}
    while 1 {
        set opcode [dict get $::wire_opcodes [$decoder next]]
        switch $opcode {
            END_DECODE { break }
            PATH { set last {} }
            JUNCTION - SHORT - VWIRE { set last [dict get $points [$decoder getJunctionValue]] }
            POINT - POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne "" && $point ne $last} {
                    set length [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
                    lappend metal [list wire [$decoder getLayer] $length]
                }
                dict set points [$decoder getJunctionId] $point
                set last $point
            }
            VIA - TECH_VIA {
                if {$opcode eq "VIA"} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                lappend metal [list via [$via getTopLayer] 0.0]
                dict set points [$decoder getJunctionId] $last
            }
            RECT { lappend metal [list patch [$decoder getLayer] 0.0] }
        }
    }
    return $metal
}

proc check_all {} {
    global placed synthesized platform_settings

    foreach file [list $placed $synthesized $platform_settings] {
        if {![file exists $file]} { error "missing $file" }
    }
    read_db $placed
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]
    set core_area [expr {$core_width * $core_height}]

    # CORE SHAPE
    set before $::failures
    set ratio [expr {$core_width / $core_height}]
    if {abs($ratio - 1.5) > 0.0075} {
        fail [format "core is %.2f x %.2f um, ratio %.3f, not 3:2" $core_width $core_height $ratio]
    }
    pass [format "core %.2f x %.2f um is 3:2" $core_width $core_height] $before

    # STARTING UTILIZATION
    set synthesis_db [odb::dbDatabase_create]
    odb::read_db $synthesis_db $synthesized
    set start_area 0.0
    foreach inst [[[$synthesis_db getChip] getBlock] getInsts] {
        set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
    }
    set before $::failures
    set start [expr {100 * $start_area / $core_area}]
    if {abs($start - 53.0) > 0.5} {
        fail [format "starting utilization %.2f%%, target 53%%" $start]
    }
    pass [format "starting utilization %.2f%%" $start] $before

    # PLACED UTILIZATION
    # The ceiling of 65% leaves room for the clock tree and later repair above the 53% start.
    # Filler and decap cells fill the rows after routing, so they are left out of the sum.
    set before $::failures
    set placed_area 0.0
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set placed_area [expr {$placed_area + [area_of $master]}]
        }
        if {[$master isBlock]} {
            lappend macros $inst
        } elseif {![$master isFiller]} {
            lappend cells $inst
        }
        if {![$inst isPlaced]} {
            fail "[$inst getName] is not placed"
        }
    }
    set utilization [expr {100 * $placed_area / $core_area}]
    if {$utilization > 65.0} {
        fail [format "placed utilization %.2f%% is above 65%%" $utilization]
    }
    pass [format "placed utilization %.2f%%" $utilization] $before

    # MACROS
    set before $::failures
    set expected {fakeram7_128x64 12 fakeram_256x64 4 fakeram7_64x256 4}
    foreach {name count} $expected {
        set found 0
        foreach macro $macros {
            if {[[$macro getMaster] getName] eq $name} { incr found }
        }
        if {$found != $count} {
            fail "$found $name macros, expected $count"
        }
    }
    set channel [ord::microns_to_dbu 10.0]
    set halo [ord::microns_to_dbu 2.0]
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        set others {}
        foreach other $macros {
            if {$other ne $macro} { lappend others [$other getName] [bounds [$other getBBox]] }
        }
        set orientation [$macro getOrient]
        if {$orientation ni {R0 MY}} {
            fail "$name is $orientation, only R0 and MY are allowed"
            continue
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$macro getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        foreach {other other_box} $others {
            if {[overlaps [bounds $box] $other_box 0]} {
                fail "$name overlaps $other"
            }
        }

        # The pins are on the west edge of the master, so on the east edge once mirrored. The
        # strip of channel width in front of them must be free of other macros and inside the core.
        if {$orientation eq "R0"} {
            set face [list [expr {[$box xMin] - $channel + 1}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel - 1}] [$box yMax]]
        }
        if {[lindex $face 0] < [$core xMin] || [lindex $face 2] > [$core xMax]} {
            fail "$name faces the core edge with its pins"
        }
        foreach {other other_box} $others {
            if {[overlaps $face $other_box 0]} {
                fail "$name has $other within 10 um of its pins"
            }
        }
    }
    pass "[llength $macros] macros checked for orientation, overlap and 10 um pin channels" $before

    # KEEP-OUTS
    set before $::failures
    set macro_boxes {}
    foreach macro $macros {
        lappend macro_boxes [$macro getName] [bounds [$macro getBBox]]
    }
    set crowded 0
    foreach cell $cells {
        set box [bounds [$cell getBBox]]
        foreach {macro macro_box} $macro_boxes {
            if {[overlaps $box $macro_box [expr {$halo - 1}]]} {
                incr crowded
                if {$crowded <= 5} { fail "[$cell getName] lies within 2 um of $macro" }
            }
        }
    }
    pass "no cell within 2 um of a macro" $before
    set before $::failures
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { incr soft }
    }
    if {$soft < 10} {
        fail "$soft soft blockages at channel mouths, expected at least 10"
    }
    pass "$soft soft blockages at channel mouths" $before

    # PINS
    set before $::failures
    set lane_width [ord::microns_to_dbu 45.0]
    set pin_count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob $name {
            mesh_* - drain_out_* { set side north; set layers {M5 M7} }
            drain_in_* { set side east; set layers {M4 M6} }
            default { set side south; set layers {M5 M7} }
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} {
            fail "$name has [llength $bpins] pins"
            continue
        }
        foreach box [[lindex $bpins 0] getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                fail "$name is on $layer, expected [join $layers { or }]"
            }
            switch $side {
                north { set on_side [expr {[$box yMax] == [$die yMax]}] }
                south { set on_side [expr {[$box yMin] == [$die yMin]}] }
                east { set on_side [expr {[$box xMax] == [$die xMax]}] }
            }
            if {!$on_side} {
                fail "$name is not on the $side edge"
            }
            if {[regexp {^mesh_(?:in|out)(\d)_} $name -> lane]} {
                set from [expr {[$core xMin] + $lane * $lane_width}]
                if {[$box xMin] < $from || [$box xMax] > $from + $lane_width} {
                    fail "$name lies outside lane $lane's 45 um segment"
                }
            }
        }
        incr pin_count
    }
    pass "$pin_count signal pins checked for edge, layer and lane segment" $before

    # ROUTING LAYERS
    set before $::failures
    set tech [ord::get_db_tech]
    set top_signal [[$tech findLayer M7] getRoutingLevel]
    if {[$block getMaxRoutingLayer] != $top_signal} {
        fail "the database routes signals up to level [$block getMaxRoutingLayer], expected M7"
    }
    set channel_file [open $platform_settings r]
    set settings [read $channel_file]
    close $channel_file
    if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings]} {
        fail "the platform settings do not end signal routing at M7"
    }

    # Via stacks down to the cell pins are allowed, so the lower bound holds for wires and
    # patches only. The upper bound holds for the top layer of every via as well.
    set lowest [dict create signal [[$tech findLayer M2] getRoutingLevel] clock [[$tech findLayer M4] getRoutingLevel]]
    set misplaced [dict create]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set kind [expr {[is_clock $net] ? "clock" : "signal"}]
        foreach metal [wire_metal $wire] {
            lassign $metal shape layer length
            set level [$layer getRoutingLevel]
            if {$level <= $top_signal && ($shape eq "via" || $level >= [dict get $lowest $kind])} continue
            set key [list $kind [$layer getName] $shape]
            if {![dict exists $misplaced $key]} {
                dict set misplaced $key [list 0 0.0 -1.0 ""]
            }
            lassign [dict get $misplaced $key] count total longest longest_net
            if {$length > $longest} {
                set longest $length
                set longest_net [$net getName]
            }
            dict set misplaced $key [list [incr count] [expr {$total + $length}] $longest $longest_net]
        }
    }
    foreach key [lsort [dict keys $misplaced]] {
        lassign $key kind layer shape
        lassign [dict get $misplaced $key] count total longest longest_net
        switch $shape {
            wire {
                fail [format "%d %s wires on %s, %.2f um in all, longest %.2f um on %s" \
                    $count $kind $layer $total $longest $longest_net]
            }
            patch { fail "$count $kind patches on $layer, first on $longest_net" }
            via { fail "$count $kind vias reach $layer, first on $longest_net" }
        }
    }
    if {$routed == 0} {
        pass "signals end at M7, no routed wires to check" $before
    } else {
        pass "$routed routed nets keep signals on M2 to M7 and clock tree nets on M4 to M7" $before
    }

    # UNROUTED NETS
    # On a routed database every signal net with two or more connections has a wire. A stage
    # that changes cells can drop the wires of their nets without an error (run F5's ECO).
    if {$routed > 0} {
        set before $::failures
        set unrouted {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[$net getWire] eq "NULL"} {
                lappend unrouted [$net getName]
            }
        }
        if {[llength $unrouted] > 0} {
            fail "[llength $unrouted] nets with two or more connections have no wire, first [lindex $unrouted 0]"
        }
        pass "every net with two or more connections has a wire" $before
    }

    # SUPPLIES
    foreach name {VDD VSS} {
        set before $::failures
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "no $name net"
            continue
        }
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        if {[lsort -unique $pin_layers] ne "M9"} {
            fail "$name pins are on [lsort -unique $pin_layers], expected M9 only"
        }
        set wire_layers {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} { lappend wire_layers [[$sbox getTechLayer] getName] }
            }
        }
        foreach layer {M8 M9} {
            if {$layer ni $wire_layers} { fail "$name has no straps on $layer" }
        }
        foreach macro $macros {
            set iterm [$macro findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                fail "[$macro getName] $name is not on the $name net"
            }
        }
        pass "$name has [llength $pin_layers] pins on M9 and straps on M8 and M9" $before
    }
}

# Clock port behind a pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                foreach name {CLK A} {
                    if {[$inst findITerm $name] ne "NULL"} { set next [[$inst findITerm $name] getNet]; break }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan input pin behind a net, through buffers
proc buffered_from {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
                set next [[[$candidate getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# The instance whose pin, or the output port, of this name a net reaches through buffers only
proc buffered_load {net name} {
    set pending [list $net]
    for {set depth 0} {[llength $pending] > 0 && $depth < 16} {incr depth} {
        set following {}
        foreach net $pending {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $name} { return $bterm }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq $name} { return $inst }
                if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $following
    }
    return ""
}

proc check_chains {} {
    set block [ord::get_db_block]

    # SCAN FLOPS
    set before $::failures
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            fail "[$inst getName] is a $master, not a scan flop"
        } elseif {[string match SDFH* $master]} {
            lappend scan_flops $inst
            if {[buffered_from [[$inst findITerm SE] getNet]] ne "scan_en"} {
                fail "[$inst getName] SE is not driven from scan_en"
            }
        }
    }
    pass "[llength $scan_flops] scan flops, every SE from scan_en" $before

    # CHAINS
    # Each chain is followed from its scan_in pin through SI and QN to its scan_out pin, across
    # port and hold buffers.
    set before $::failures
    set visited [dict create]
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set clock [expr {$chain < 15 ? "clk" : "pclk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {[set next [buffered_load $net SI]] ne ""} {
            if {[dict exists $visited [$next getName]]} {
                fail "[$next getName] is on two chains or twice on chain $chain"
                break
            }
            dict set visited [$next getName] $chain
            if {[clock_port [$next findITerm CLK]] ne $clock} {
                fail "[$next getName] on chain $chain is not clocked by $clock"
            }
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {[buffered_load $net "scan_out\[$chain\]"] eq ""} {
            fail "chain $chain does not end on scan_out\[$chain\] after $length flops"
        }
        if {$last ne "" && [string match *first_stage* [$last getName]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }
    if {[dict size $visited] != [llength $scan_flops]} {
        fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
    }
    pass "16 chains of [join $lengths { }] flops cover every scan flop" $before
}

if {[catch check_all message]} {
    fail "check could not run: $message"
} elseif {[catch check_chains message]} {
    fail "chain check could not run: $message"
}
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
exit 0
