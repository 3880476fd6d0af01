# TIMING WITH THE BUILT TREE
# Port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
read_db $flow/cts/hmt_cts_tree.odb
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $flow/cts/skew_before_repair.rpt
report_wns > $flow/cts/timing_before_repair.rpt
report_tns >> $flow/cts/timing_before_repair.rpt
report_worst_slack -min >> $flow/cts/timing_before_repair.rpt

# SETUP REPAIR
# Setup at SS on the worst fifth of the failing endpoints, in a session with the slow corner
# alone. With both corners loaded the first repair pass had not ended after 20 minutes on F3's
# tree, while the same repair at SS alone made 250 moves in 10 minutes. Each repair's runtime
# goes to the log, since a pass that runs long points at a cause that sizing cannot mend.
proc timed {label args} {
    set start [clock seconds]
    uplevel 1 $args
    puts "runtime: $label [expr {[clock seconds] - $start}] s"
}
timed repair_design repair_design
# The repair aims at 0 ps, not at the stage margin of +40 ps: on run F5 the higher aim took 2,479 s
# against 1,055 s on F4 and ended 2 ps worse, because the worst paths were structural.
timed repair_timing_setup repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 10
timed detailed_placement detailed_placement
estimate_parasitics -placement
report_wns > $flow/cts/timing_after_setup.rpt
report_tns >> $flow/cts/timing_after_setup.rpt
write_db $flow/cts/hmt_cts_setup.odb
