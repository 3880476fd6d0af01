set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
open_stage cts
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M4 to M7. M1 carries only the cells' own pins and rails.
set_routing_layers -signal M2-M7 -clock M4-M7
# F2's trial route left 26,871 of its 41,695 markers on M2 and 8,835 on M3, where cell pins
# are reached, while M7 was 9% used. Less capacity on M2 and M3 moves wires up.
# M5 to M7 keep 95% of their capacity. With 80% (F9), the north band's east-west header wires
# between the lanes and the egress ports found no horizontal room and were detoured through the
# middle of the die (u_egress.g_port[0].grant_hdr[71], 69 um apart, routed over 250 um, 52 fF).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.05
global_route -congestion_report_file $flow/grt/congestion.rpt -congestion_iterations 100 -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_wns > $flow/grt/timing_before_repair.rpt
report_tns >> $flow/grt/timing_before_repair.rpt
report_worst_slack -min >> $flow/grt/timing_before_repair.rpt

# REPAIR
# Electrical repair, then setup at SS on global-route parasitics, in a session with the slow
# corner alone, as in the clock tree stage. Moved and new cells are routed again incrementally.
# Slews are repaired to 20% under the limit, since F4's extraction read up to 30% more slew than
# these estimates on the scan enable's nets, and 411 pins missed the limit at sign-off.
proc timed {label args} {
    set start [clock seconds]
    uplevel 1 $args
    puts "runtime: $label [expr {[clock seconds] - $start}] s"
}
global_route -start_incremental
timed repair_design repair_design -slew_margin 20
timed repair_timing_setup repair_timing -setup -setup_margin 5 -repair_tns 20 -max_passes 10

# F7's repair left RVT cells on its worst paths, and the ECO's swaps of those cells to their LVT
# twins gained 30 ps on the routed block. The same swaps are made here on every endpoint within
# 10 ps of failing, where their pin capacitance can still be routed for.
timed repair_timing_vt_swap repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 \
    -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp

# F5's repair read -55.9 ps when it ended and the stage -79.7 ps after legalization and rerouting,
# so the worst paths are reported at each step to find where slack is lost.
set report $flow/grt/timing_steps.rpt
set channel [open $report w]
puts $channel "repaired, not legalized"
close $channel
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap} -digits 1 >> $report
detailed_placement
set channel [open $report a]
puts $channel "legalized, before incremental routing"
close $channel
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
global_route -end_incremental -congestion_report_file $flow/grt/congestion_repair.rpt
check_placement -verbose
global_connect

# TIMING AFTER REPAIR
estimate_parasitics -global_routing
set report $flow/grt/timing_setup.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report

write_db $flow/grt/hmt_grt_setup.odb
