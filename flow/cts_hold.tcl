set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
read_db $flow/cts/hmt_cts_setup.odb
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# USEFUL SKEW
# The worst endpoints after the tree's setup repair are cross-lane issue registers. Their data
# starts behind a lane's root gate, late in the tree, and ends at an always-clocked register that
# the balance left early: in F17, lane 0's l3_valid at 498.9 ps and credit_owed[2] at 400.5 ps
# with the derate, so 98 ps of adverse skew, while l3_valid had 587 ps of setup slack at its own
# input and credit_owed[2] 606 ps at its output. Balancing to the mean does not see paths, so
# such registers are moved by their slack. A register whose outgoing paths fail takes its clock
# from a new buffer on its tree buffer's input net, one stage earlier, and a register whose
# incoming paths fail takes it from a delay buffer after its leaf. Each shift leaves 10 ps of
# setup slack on the other side of the register, and a later clock leaves 20 ps of hold slack at
# its data input. A register stays below the same clock gates. Port registers keep their clock,
# since the port budgets count from the balanced arrival.
set block [ord::get_db_block]
set skew_margin 10.0
set skew_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Port registers take data from an input port, or drive an output port, through buffers and
# inverters only
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
        continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pending [list $net]
    for {set depth 0} {$depth < 8 && [llength $pending] > 0} {incr depth} {
        set next {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] != $output} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq ($output ? "QN" : "D")} {
                    dict set port_registers [$inst getName] 1
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set other [$inst findITerm [expr {$output ? "A" : "Y"}]]
                    if {$other ne "NULL" && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set pending $next
    }
}
puts "useful skew: [dict size $port_registers] port registers keep their clock"

proc clock_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Moves groups of register clock pins to new buffers, each on a source net of its own, and keeps
# for each buffer the size whose shift is largest while no register of its group shifts by more
# than the group allows. Groups are {source_net name pins limit}, and shifts and limits count in
# the direction given, 1 for later and -1 for earlier.
proc shift_groups {groups direction} {
    global block skew_buffers
    set added {}
    foreach group $groups {
        lassign $group source name pins limit
        set before {}
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            lappend before [clock_arrival $iterm]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set old_net [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $skew_buffers 0]] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        lappend added [list $buffer $old_net $pins $before $limit]
    }
    estimate_parasitics -placement
    set kept 0
    foreach entry $added {
        lassign $entry buffer old_net pins before limit
        set best ""
        set best_shift 0.0
        foreach master_name $skew_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            set least Inf
            set most -Inf
            foreach iterm $pins old $before {
                set shift [expr {$direction * ([clock_arrival $iterm] - $old)}]
                set least [expr {min($least, $shift)}]
                set most [expr {max($most, $shift)}]
            }
            if {$most <= $limit && $least > $best_shift} {
                set best $master_name
                set best_shift $least
            }
        }
        if {$best eq ""} {
            set output [[$buffer findITerm Y] getNet]
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $old_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        puts [format "useful skew: %s %s, %d registers %.1f ps %s (at most %.1f)" [$buffer getName] $best \
            [llength $pins] $best_shift [expr {$direction > 0 ? "later" : "earlier"}] $limit]
        incr kept
    }
    estimate_parasitics -placement
    return $kept
}

# Candidates by leaf net, as {pin limit}: registers whose inputs fail, for a later clock, or
# whose outputs fail, for an earlier one, where the other side leaves room
proc skew_candidates {direction} {
    global block port_registers skew_margin
    set candidates [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $port_registers $name]} {
            continue
        }
        if {[get_name [get_property [get_pins $name/CLK] clocks]] ne "clk"} {
            continue
        }
        set input [get_property [get_pins $name/D] slack_max]
        set output [get_property [get_pins $name/QN] slack_max]
        if {$direction > 0} {
            set hold [get_property [get_pins $name/D] slack_min]
            if {$input >= 0} {
                continue
            }
            set limit [tcl::mathfunc::min [expr {$skew_margin - $input}] [expr {$output - $skew_margin}] \
                [expr {$hold - 2 * $skew_margin}]]
        } else {
            if {$output >= 0} {
                continue
            }
            set limit [tcl::mathfunc::min [expr {$skew_margin - $output}] [expr {$input - $skew_margin}]]
        }
        if {$limit < $skew_margin} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {[string match useful_skew_* [[$clock_pin getNet] getName]]} {
            continue
        }
        dict lappend candidates [[$clock_pin getNet] getName] [list $clock_pin $limit]
    }
    return $candidates
}

# Each leaf net's group holds the registers that allow at least three quarters of the largest
# shift among them
proc skew_groups {candidates direction round} {
    global block
    set groups {}
    foreach net_name [dict keys $candidates] {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$direction < 0 && ($driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]])} {
            continue
        }
        set entries [lsort -real -decreasing -index 1 [dict get $candidates $net_name]]
        set largest [lindex $entries 0 1]
        set pins {}
        set limit $largest
        foreach entry $entries {
            lassign $entry pin allowed
            if {$allowed >= 0.75 * $largest} {
                lappend pins $pin
                set limit $allowed
            }
        }
        set source [expr {$direction > 0 ? $net : [[$driver findITerm A] getNet]}]
        set name "useful_skew_[expr {$direction > 0 ? "later" : "earlier"}]_${round}_[llength $groups]"
        lappend groups [list $source $name $pins $limit]
    }
    return $groups
}

# Each round exposes the registers behind the ones that it moved, so rounds go on while they
# move any, at most three. A register moves once.
for {set round 1} {$round <= 3} {incr round} {
    set earlier [shift_groups [skew_groups [skew_candidates -1] -1 $round] -1]
    set later [shift_groups [skew_groups [skew_candidates 1] 1 $round] 1]
    puts "useful skew: round $round, $earlier groups of registers clocked earlier, $later later"
    if {$earlier + $later == 0} {
        break
    }
}
detailed_placement
estimate_parasitics -placement
report_wns
report_tns

# HOLD REPAIR
# Hold at SS and FF with both corners loaded, keeping a margin for the difference between
# these estimates and extracted parasitics at FF.
set start [clock seconds]
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 30
puts "runtime: repair_timing_hold [expr {[clock seconds] - $start}] s"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# TIMING AFTER THE TREE
estimate_parasitics -placement
set report $flow/cts/timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_clock_min_period >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report

write_db $flow/cts/hmt_cts.odb
save_stage_image cts {Nets/Power false} {Nets/Ground false}
