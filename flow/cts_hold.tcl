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
