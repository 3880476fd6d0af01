set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
open_stage grt
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The seed is fixed so that a run repeats exactly at this thread count. DROUTE_END_ITER caps
# the passes when a run must end in a set time, and the markers left stand in drc.rpt.
set droute_end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $flow/route/drc.rpt -output_maze $flow/route/maze.log \
    -droute_end_iter $droute_end_iter -or_seed 42 -verbose 1
if {![design_is_routed]} {
    error "nets left unrouted"
}

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this check finds nothing by construction.
check_antennas -report_file $flow/route/antenna.rpt

# FILL
# Every row is filled, decap cells first, after routing as the stock flow does. Rows hold LVT
# and RVT cells and the SLVT twins of global route, and each implant needs fillers of its own
# flavour (without the SLVT ones, F18's fill stopped with DPL-0050 after a whole route).
set fillers {}
foreach cell $filler_cells {
    lappend fillers $cell [regsub {_L$} $cell _R] [regsub {_L$} $cell _SL]
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $flow/route/hmt_route.odb
save_stage_image route {Nets/Power false} {Nets/Ground false}
