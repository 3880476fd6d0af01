set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
open_stage route
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc timed {label args} {
    set start [clock seconds]
    uplevel 1 $args
    puts "runtime: $label [expr {[clock seconds] - $start}] s"
}

# CELLS BEFORE THE ECO
# The hold session compares against this list to find the nets that must be routed again.
# Fillers go first, since every row is filled again after the repair.
remove_fillers
set cells [open $flow/eco/cells_route.txt w]
foreach inst [$block getInsts] {
    puts $cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $cells

# EXTRACTED PARASITICS
# One RC rule set exists for the kit, so both corners take the same extraction.
define_process_corner -ext_model_index 0 X
timed extraction extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow/eco/hmt_route.spef
read_spef -corner slow $flow/eco/hmt_route.spef
set report $flow/eco/timing_route.rpt
report_wns > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report

# ELECTRICAL AND SETUP REPAIR
# At SS alone, as at the tree and global route. Repair on F4's routed database sized 30 cells
# and swapped pins on 32, which took setup from -54.6 to -1.1 ps in 354 s. The scan enable is
# released from case analysis so that its nets, a third of F4's slew misses, are repaired too.
# Nets that the repair creates have no extracted parasitics and are read as pin loads alone
# (EST-0027) until the hold session routes and extracts them.
timed repair_design repair_design -slew_margin 10 -cap_margin 10
timed repair_timing_setup repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
report_wns > $flow/eco/timing_setup.rpt
report_tns >> $flow/eco/timing_setup.rpt
report_check_types -max_slew -max_capacitance -violators >> $flow/eco/timing_setup.rpt
write_db $flow/eco/hmt_eco_setup.odb
