source [file join [file dirname [info script]] session.tcl]
open_stage place
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well before the
# registers around them. Their clock pins are taken off before the tree is built and hung on the
# register tree of the same clock afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# CLOCK TREE
# scan_en is left free from here on, so that the shift paths from QN to SI get hold repair too.
unset_case_analysis [get_ports scan_en]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaf nets below a clock net, through tree buffers only, so never below a clock gate. Dummy
# loads of the tree builder are buffers with no output net.
proc leaf_nets {net_name} {
    global block
    set leaves {}
    set pending [list [$block findNet $net_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set has_flops 1
            } elseif {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
        if {$has_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Nearest leaf driver to each SRAM clock pin
foreach entry $sram_clocks {
    lassign $entry pin net_name
    set pin_box [$pin getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $net_name] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no register leaf below $net_name for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts "sram clock: [[$pin getInst] getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

write_db $flow/cts/hmt_cts_tree.odb

# TIMING WITH THE BUILT TREE
# Port budgets now count from the registers' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $flow/cts/skew_before_repair.rpt
report_wns > $flow/cts/timing_before_repair.rpt
report_tns >> $flow/cts/timing_before_repair.rpt
report_worst_slack -min >> $flow/cts/timing_before_repair.rpt

# REPAIR
# Setup is not repaired here. Most misses after the tree are clock-gate enables, which sizing
# cannot mend, and repair_timing -setup ran for over 15 minutes without finishing its first pass
# even on the worst path alone. The database is written before hold repair, so that a hold
# repair that does not end still leaves a legal stage to route. Hold keeps a margin for the
# difference between these estimates and extracted parasitics at FF.
repair_design
detailed_placement
check_placement -verbose
global_connect
write_db $flow/cts/hmt_cts.odb
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 30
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
