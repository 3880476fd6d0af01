set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
open_stage route
set_propagated_clock [all_clocks]
global_connect

# DATABASE, DEF AND NETLIST
write_db $flow/final/hmt_final.odb
write_def $flow/final/hmt_final.def
set physical_only [list $tap_cell]
foreach cell $filler_cells {
    lappend physical_only $cell [regsub {_L$} $cell _R]
}
write_verilog -remove_cells $physical_only $flow/final/hmt_final.v

# TIMING ON EXTRACTED PARASITICS
# One RC rule set exists for the kit, so both corners take the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow/final/hmt_final.spef
read_spef -corner slow $flow/final/hmt_final.spef
read_spef -corner fast $flow/final/hmt_final.spef
set report $flow/final/timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
save_stage_image final {Nets/Power false} {Nets/Ground false}
