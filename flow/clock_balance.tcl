# Sourced by the clock tree stage once the tree is built and the SRAM clock pins are joined

set block [ord::get_db_block]
estimate_parasitics -placement

proc pin_arrival {iterm} {
    set inst [$iterm getInst]
    return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc is_delay_buffer {inst} {
    return [string match delaybuf_* [$inst getName]]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Register clock pins below a net, through tree buffers, delay buffers and clock gates
proc register_pins_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [net_loads $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend pins $iterm
            } elseif {[string match ICG* $master]} {
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^BUF} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $pins
}

# Register clock pins at or below a list of clock sinks
proc register_pins_of {sinks} {
    set pins {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend pins $iterm
        } elseif {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                set pins [concat $pins [register_pins_below $output]]
            }
        }
    }
    return $pins
}

# An SRAM clock pin's own buffer hangs on a leaf net and moves with that leaf's registers
proc is_sram_clock_buffer {inst} {
    return [string match sram_clock_buffer_* [$inst getName]]
}

proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Worst slew at the input pins on a net, late at the slow corner
proc load_slew {net} {
    set worst 0.0
    foreach iterm [net_loads $net] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

proc late_arrival {pins} {
    set arrivals {}
    foreach iterm $pins {
        lappend arrivals [pin_arrival $iterm]
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# LEAF NETS OF THE TREE
# The tree's leaf clusters (20 sinks within 40 um) and the buffers on its long wires leave leaf
# nets that route like signals as well. On F17's route one long-wire buffer drove two registers
# 78 um away at 62.7 ps at TT. A leaf net whose wire bound, from its driver, is over the leaf
# gates' bound or whose driver is more than 40 um from a load is split by the leaf gates' rule.
# Every part but the first gets a copy of the driver on the driver's input net, at the part's
# centre, and the driver moves to the first part's centre, so that no register gets another
# stage of the tree. The split runs before the long tree wires are buffered, because a moved
# driver lengthens its input net.
set tree_leaf_max_sinks 20
set tree_leaf_max_span 40.0
set leaf_copies 0
set leaf_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
        if {[is_flop $inst]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]
        || [is_sram_clock_buffer $driver]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set farthest 0
    foreach sink $sinks {
        set farthest [expr {max($farthest, abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y))}]
    }
    if {[wire_bound [concat [list [list "" $driver_x $driver_y]] $sinks]] <= $leaf_max_bound
        && $farthest <= [ord::microns_to_dbu $tree_leaf_max_span]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach part [split_cluster $sinks $tree_leaf_max_sinks $tree_leaf_max_span $leaf_max_bound] {
        if {$index == 0} {
            set copy $driver
            incr leaf_moves
        } else {
            set name "[$driver getName]_copy_$index"
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            set output [odb::dbNet_create $block "${name}_net"]
            $output setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $output
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
            incr leaf_copies
        }
        place_at $copy [centroid $part]
        incr index
    }
}
puts "clock balance: $leaf_moves leaf nets of the tree split or moved, $leaf_copies driver copies"
detailed_placement
estimate_parasitics -placement

# LONG TREE NETS
# Upsizing cannot mend a tree net whose slew comes from its wire. In F9 the trunk nets of the
# root-gated trees spanned up to 245 um over 12 to 16 leaf buffers, up to 242 ps at SS. At about
# 24 ohm and 0.19 fF a micron, 80 um of wire adds about 30 ps of slew, so longer wires get buffers.
repair_clock_nets -max_wire_length 80
estimate_parasitics -placement

# LEAF SLEW
# The clock slew bar is 60 ps at TT, about 75 ps at SS on these estimates. The tree builder left
# leaf buffers driving up to 23 registers at 138 ps (F8), so each tree buffer whose loads see more
# than the limit is upsized until they do, or to the root buffer's size. Its loads then arrive
# earlier, which the next steps even out.
set slew_limit 75.0
set upsizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set upsized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set size [lsearch -exact $upsizes [[$driver getMaster] getName]]
    if {$size < 0} {
        continue
    }
    while {$size < [llength $upsizes] - 1 && [load_slew $net] > $slew_limit} {
        incr size
        $driver swapMaster [[ord::get_db] findMaster [lindex $upsizes $size]]
        incr upsized
    }
}
puts "clock balance: $upsized upsizing steps on tree buffers for slew"
estimate_parasitics -placement

# DELAY CHAIN TRIM
# The tree builder balances each gated branch against the registers beside it with chains of
# delay buffers, but it estimates the gates' own delay high, so the registers below a chain
# arrive about 45 ps after the gated ones (run F3's trial, 140 buffers). Chains are cut back
# from their ends until the latest twentieth of the registers below arrive no later than the
# mean of the clock's gated registers, and the early leaves that this leaves behind get delay
# buffers in the next step. Cutting whole chains to their registers' mean left leaf gates of
# the port registers below branching chains up to 115 ps after the mean (run F6's tree).
# A buffer is cut once the excess is half its delay, so that the registers land nearest the
# mean: cutting only at the full delay left F7's mesh port registers below a 44 ps buffer at
# 497 ps, 60 ps after the lane registers that they feed, and their paths were the worst ones.
# Arrivals are late ones at the slow corner.
# The trim runs after the long tree wires are buffered and the tree buffers upsized, because
# both move the arrivals that it reads. In F10 the trim ran first, and lane 2's queue registers
# ended 46 ps after the mean at sign-off, below two delay buffers that it had kept.
# The target is the mean over the registers of clk behind at least one gate
set gated {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[get_name $clocks] eq "clk"} {
            lappend gated $clock_pin
        }
    }
}
set target [mean_arrival $gated]
puts [format "clock balance: %d gated registers of clk arrive at %.1f ps on average" [llength $gated] $target]

# Delay buffers form chains that branch. A buffer with no delay buffer below it is taken out
# while the registers below it stay at or after the target, and its loads move to its input
# net. Its parent may then be last in line, so the trim repeats until a pass takes out nothing.
proc clock_of {pins} {
    set first [lindex $pins 0]
    return [get_name [get_property [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]] clocks]]
}

set removed 0
for {set pass 1} {$pass <= 20} {incr pass} {
    set last_buffers {}
    foreach inst [$block getInsts] {
        if {![is_delay_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set last 1
        foreach iterm [net_loads $output] {
            if {[is_delay_buffer [$iterm getInst]]} {
                set last 0
            }
        }
        if {$last} {
            lappend last_buffers $inst
        }
    }

    set cut {}
    foreach buffer $last_buffers {
        set pins [register_pins_below [[$buffer findITerm Y] getNet]]
        if {[llength $pins] == 0 || [clock_of $pins] ne "clk"} {
            continue
        }
        set excess [expr {[late_arrival $pins] - $target}]
        set delay [expr {[pin_arrival [$buffer findITerm Y]] - [pin_arrival [$buffer findITerm A]]}]
        if {$excess >= 0.5 * $delay} {
            lappend cut $buffer
        }
    }
    foreach buffer $cut {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [net_loads $output] {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    puts "clock balance: trim pass $pass, [llength $cut] of [llength $last_buffers] last delay buffers taken out"
    incr removed [llength $cut]
    if {[llength $cut] == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "clock balance: $removed delay buffers removed"

# EARLY LEAVES
# Leaf nets of the tree whose registers still arrive well before the mean get a delay buffer
# between their driver and their loads, one round at a time. A leaf net here drives only
# register and clock gate clock pins, so a delay ahead of a leaf gate also moves its enable's
# required time later. Leaf gates' own nets are left as they are.
# The tree builder hangs dummy loads (inverters with no output net) on some leaf nets, and the
# SRAM clock pins' own buffers hang on the nearest leaf net. Such a net still counts as a leaf: in F8's
# trees the mesh output header gates sat on one and reached their registers at 280 to 309 ps
# against a mean of 428 ps.
# A BUFx4 on a leaf load adds about 50 ps at SS, so a leaf 20 ps early ended 30 ps late (run
# F5's worst path). Each new buffer is therefore tried in four sizes and keeps the one that
# lands nearest the mean, and it is taken out again where none beats the leaf's own arrival.
# Within the slew limit a leaf often takes only a BUFx8 of about 22 ps a round, so five rounds
# left F10's crossbar bank request gates 75 ps before the mean, with 905 ps of enable logic
# behind them. Rounds go on until no leaf is 12 ps early, at most ten.
set delay_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set early_limit 12.0
set all_registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_pin [$inst findITerm CLK]
        if {[get_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq "clk"} {
            lappend all_registers $clock_pin
        }
    }
}
set delays_added 0
set over_limit 0
set refused {}
for {set round 1} {$round <= 10} {incr round} {
    set target [mean_arrival $all_registers]
    set added {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [lsearch -exact $refused [$net getName]] >= 0} {
            continue
        }
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* $master] || [string match ICG* $master] \
                || [string match fakeram* $master]} {
                lappend sinks $iterm
            } elseif {![is_dummy_load [$iterm getInst]] && ![is_sram_clock_buffer [$iterm getInst]]} {
                set leaf 0
            }
        }
        if {[llength $sinks] == 0 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        set pins [register_pins_of $sinks]
        if {[llength $pins] == 0} {
            continue
        }

        # Registers and gates that hang on a net of the tree itself, beside its buffers, are moved
        # behind a delay buffer of their own. F10's lane 3 port_class[0] sat on such a net, 123 ps
        # before the port registers' mean at SS, and set the port skew at every corner.
        set moved [expr {$leaf ? [net_loads $net] : $sinks}]

        # pclk is asynchronous to clk, so its leaves are not held to clk's mean
        set first [lindex $pins 0]
        set first_pin [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]
        if {[get_name [get_property $first_pin clocks]] ne "clk"} {
            continue
        }
        set early [expr {$target - [mean_arrival $pins]}]
        if {$early < $early_limit} {
            continue
        }
        set name "clock_delay_${round}_[llength $added]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_buffers 0]] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output

        # The buffer sits among its loads, so that the leaf's wire stays with the stronger tree
        # buffer. At the driver, one of F10's BUFx4 delay buffers drove 22 fF of wire to a single
        # gate of the drain-out port registers.
        set sum_x 0
        set sum_y 0
        set loads [net_loads $output]
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        lappend added [list $buffer $net $pins $early]
    }
    if {[llength $added] == 0} {
        puts [format "clock balance: round %d, target %.1f ps, no leaf early by %.0f ps or more" \
            $round $target $early_limit]
        break
    }
    estimate_parasitics -placement

    set kept 0
    foreach entry $added {
        lassign $entry buffer net pins early
        # A weak buffer delays most, but on a leaf with SRAM clock pins or several gates F8's
        # BUFx4 choices gave up to 249 ps of slew. Sizes over the slew limit are passed over,
        # and where every size is over it the one with the least slew is kept if it helps.
        set best_master ""
        set best_error $early
        set fallback_master ""
        set fallback_slew 0.0
        set output [[$buffer findITerm Y] getNet]
        foreach master_name $delay_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            set deviation [expr {abs([mean_arrival $pins] - $target)}]
            set slew [load_slew $output]
            if {$slew > $slew_limit} {
                if {$deviation < $early && ($fallback_master eq "" || $slew < $fallback_slew)} {
                    set fallback_master $master_name
                    set fallback_slew $slew
                }
                continue
            }
            if {$deviation < $best_error} {
                set best_master $master_name
                set best_error $deviation
            }
        }
        if {$best_master eq "" && $fallback_master ne ""} {
            set best_master $fallback_master
            incr over_limit
        }
        if {$best_master eq ""} {
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [net_loads $output] {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            lappend refused [$net getName]
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_master]
        incr kept
    }
    puts [format "clock balance: round %d, target %.1f ps, %d delay buffers tried, %d kept" \
        $round $target [llength $added] $kept]
    incr delays_added $kept
    estimate_parasitics -placement
}
puts "clock balance: $delays_added delay buffers on early leaves, $over_limit of them over the slew limit, [llength $refused] leaves left as they were"
detailed_placement
estimate_parasitics -placement
