source [file join [file dirname [info script]] session.tcl]
open_stage pdn
set_routing_layers -signal M2-M7 -clock M4-M7

# TIE CELLS
# Synthesis leaves one tie cell of each kind, so each load gets its own before placement.
repair_tie_fanout $tie_low_cell/L
repair_tie_fanout $tie_high_cell/H

# SCAN ENABLE
# buffer_ports and repair_design pass over an input held by case analysis, so the scan enable is
# released until its buffers are in.
unset_case_analysis [get_ports scan_en]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# SYNTHESIS AND PORT BUFFERS
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
# Each timing-driven pass rebuffers every net of the block, about 12 minutes at this size, so nets
# are reweighted once, at 30% overflow.
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -routability_driven -density 0.60

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
report_wns > $flow/place/timing_before_repair.rpt
report_tns >> $flow/place/timing_before_repair.rpt
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING AT SS
estimate_parasitics -placement
set report $flow/place/timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
if {![check_setup -unconstrained_endpoints]} {
    error "unconstrained endpoints after placement"
}

write_db $flow/place/hmt_place.odb
write_verilog $flow/place/hmt_place.v
save_stage_image place {Nets/Power false} {Nets/Ground false}
