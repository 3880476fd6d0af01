set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
read_db $flow/grt/hmt_grt_setup.odb
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE AGAIN
# Global routes are not kept in the database, so the hold session routes the placement again with
# the settings of the setup session.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.05
global_route -congestion_report_file $flow/grt/congestion_hold.rpt -congestion_iterations 100
estimate_parasitics -global_routing

# HOLD REPAIR
# Hold at SS and FF with both corners loaded. F5's route missed hold at FF by up to 4.2 ps on ten
# profiler SRAM data inputs that had met the 10 ps margin here, and their short paths are RVT
# cells already, so no threshold swap can mend them after routing. The SRAMs' clock pins carry
# 20 ps more hold uncertainty than the constraints for this repair alone.
# F7's extraction took up to 23 ps off hold paths that met a 10 ps margin here (a transfer-path
# scan input and the event counters). The margin is the tree's 15 ps, because a larger one here
# reopens every short path that the tree repaired to 15 ps (F8: 10,964 endpoints under 20 ps, and
# a repair stopped after 81 minutes).
set sram_clocks [get_pins *u_macro/clk]
if {[llength $sram_clocks] != 20} {
    error "[llength $sram_clocks] SRAM clock pins found, not 20"
}
set_clock_uncertainty -hold 28 $sram_clocks

# With global-route parasitics, every hold buffer updates them through a whole global routing
# pass, with incremental routing or without it (F9: over 20 minutes for part of 1,939 endpoints).
# The hold repair runs on placement parasitics, as at the tree, and the block is routed again
# from scratch after it.
set report $flow/grt/timing_hold_steps.rpt
set channel [open $report w]
puts $channel "fresh route, before repair"
puts $channel "hold endpoints under the margin: [llength [find_timing_paths -path_delay min -slack_max 15 -group_path_count 100000 -endpoint_path_count 1]]"
close $channel
report_wns >> $report
report_worst_slack -min >> $report

# In F7 the setup session's incremental routing after its repairs left slews up to 442 ps
# against 320 ps, and this session's new global route up to 498 ps on lane 3's pass-buffer
# headers, with nothing after it to repair them. Slews are repaired again on this route before
# the hold buffers go in.
set start [clock seconds]
repair_design -slew_margin 20
puts "runtime: repair_design [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
set channel [open $report a]
puts $channel "slews repaired, placement parasitics"
puts $channel "hold endpoints under the margin: [llength [find_timing_paths -path_delay min -slack_max 15 -group_path_count 100000 -endpoint_path_count 1]]"
close $channel
report_wns >> $report
report_worst_slack -min >> $report
set start [clock seconds]
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 10
puts "runtime: repair_timing_hold [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
set channel [open $report a]
puts $channel "repaired and legalized, before the final route"
close $channel
report_wns >> $report
report_worst_slack -min >> $report

# FINAL GLOBAL ROUTE
global_route -congestion_report_file $flow/grt/congestion_final.rpt -congestion_iterations 100
estimate_parasitics -global_routing
set channel [open $report a]
puts $channel "final route, before its repairs"
puts $channel "hold endpoints under 15 ps: [llength [find_timing_paths -path_delay min -slack_max 15 -group_path_count 100000 -endpoint_path_count 1]]"
close $channel
report_wns >> $report
report_worst_slack -min >> $report

# REPAIR ON THE FINAL ROUTE
# The final route is the one that detailed routing follows, and nothing after it repaired F10's
# slews, setup or hold: the route read a scan enable net at 391 ps of slew, setup at -45.7 ps
# and hold at -8.1 ps here, and extraction lost 12 ps more of hold on the transfer path's scan
# inputs. Slews and setup are repaired on its parasitics with incremental routing, and then
# hold to 15 ps. On F9's final route a hold repair to 10 ps took 457 buffers and 322 s for
# 536 endpoints, hold from -23.0 to +5.5 ps, setup unchanged at -32.1 ps.
global_route -start_incremental
set start [clock seconds]
repair_design -slew_margin 20
puts "runtime: repair_design on global-route parasitics [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_passes 5
puts "runtime: repair_timing_setup on global-route parasitics [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 3
puts "runtime: repair_timing_hold on global-route parasitics [expr {[clock seconds] - $start}] s"
detailed_placement
global_route -end_incremental -congestion_report_file $flow/grt/congestion_hold_repair.rpt

# LAST SLEW AND HOLD REPAIR
# The setup and hold repairs, legalization and rerouting after the slew repair above left 35 pins
# over the limit in F12's report of this stage (output1414/A at 539.6 ps, which sign-off read at
# 395.0 ps), and nothing after this stage adds a buffer. Slews and hold are repaired again on the
# route that detailed routing follows, in up to three rounds, until no pin is over the slew limit
# and hold meets 10 ps. On F12's setup database, rounds of slew repair alone took 29 pins to none
# in two rounds, but their legalization and rerouting left hold at +2.8 ps; with hold repaired to
# 15 ps in each round, a third round was needed to end at +15.0 ps with no pin over.
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
    set violations [sta::max_slew_violation_count]
    set hold [worst_slack -min]
    puts "repair round $round: $violations pins over the slew limit, hold $hold ps"
    if {$violations == 0 && $hold >= 10.0} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin 20
    repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 1
    detailed_placement
    global_route -end_incremental -congestion_report_file $flow/grt/congestion_round_$round.rpt
    estimate_parasitics -global_routing
}
puts "after the last round: [sta::max_slew_violation_count] pins over the slew limit, hold [worst_slack -min] ps"

# SLVT TWINS
# The worst paths left here are the cross-lane issue logic: some 25 LVT cells between the lane
# registers of different root gates, whose clocks part at the root, so that the derate on over
# 400 ps of each tree does not cancel. Sizing left F18's setup session 52 ps short on them, and
# in F15 and F17 only the ECO's SLVT twins closed them after routing. The same swaps are made
# here, on the final route's parasitics and to the same 5 ps, so that detailed routing starts with
# setup met. A twin keeps its cell's outline and pins, so no wire changes.
source [file join [file dirname [info script]] vt_twins.tcl]
set start [clock seconds]
set slvt_swaps [swap_worst_paths_to_slvt 5.0 grt]
puts "grt: $slvt_swaps cells on failing paths swapped to their SLVT twins"
puts "runtime: slvt_swaps [expr {[clock seconds] - $start}] s"

# After the swaps the timer's worst slack read one endpoint at -502 ps while the paths that it
# reported met 5 ps (F18), so the parasitics are estimated again and the block timed anew.
estimate_parasitics -global_routing
check_placement -verbose
global_connect

# TIMING AFTER REPAIR
set report $flow/grt/timing.rpt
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

write_db $flow/grt/hmt_grt.odb
save_stage_image grt {Nets/Power false} {Nets/Ground false}
