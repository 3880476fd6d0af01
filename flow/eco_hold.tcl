set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
read_db $flow/eco/hmt_eco_setup.odb
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef -corner slow $flow/eco/hmt_route.spef
read_spef -corner fast $flow/eco/hmt_route.spef

proc timed {label args} {
    set start [clock seconds]
    uplevel 1 $args
    puts "runtime: $label [expr {[clock seconds] - $start}] s"
}

# HOLD REPAIR
# Hold at SS and FF with both corners loaded, on the routed parasitics.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
timed repair_timing_hold repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked while the placer runs.
set before [dict create]
set cells [open $flow/eco/cells_route.txt]
while {[gets $cells line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $cells
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
timed detailed_placement detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when one of its cells is new, resized or moved, since its pins changed.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells new or changed, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $flow/eco/congestion.rpt

# DETAILED ROUTE AND FILL
timed detailed_route detailed_route -output_drc $flow/eco/drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
if {![design_is_routed]} {
    error "nets left unrouted"
}
check_antennas -report_file $flow/eco/antenna.rpt
set fillers {}
foreach cell $filler_cells {
    lappend fillers $cell [regsub {_L$} $cell _R]
}
filler_placement $fillers
check_placement -verbose
global_connect

# TIMING AFTER THE ECO
set_case_analysis 0 [get_ports scan_en]
define_process_corner -ext_model_index 0 X
timed extraction extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow/eco/hmt_eco.spef
read_spef -corner slow $flow/eco/hmt_eco.spef
read_spef -corner fast $flow/eco/hmt_eco.spef
set report $flow/eco/timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report

write_db $flow/eco/hmt_eco.odb
save_stage_image eco {Nets/Power false} {Nets/Ground false}
