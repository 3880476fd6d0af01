set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
open_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SWAPS
# Twins share footprint and pins, so the wires and fillers stay as routed.
set file [open $flow/eco/swaps.txt]
set swaps [split [string trim [read $file]] "\n"]
close $file
set swapped 0
foreach line $swaps {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "swap list names $name ($master_name), which this database or library lacks"
    }
    if {[regsub {_(L|R|SL)$} $master_name {}] ne [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
        error "$master_name is not a twin of [[$inst getMaster] getName] on $name"
    }
    $inst swapMaster $master
    incr swapped
}
puts "eco: $swapped swaps applied to the routed database"

# Every net with two or more connections must still have its wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted nets lost their wires"
}

# TIMING AFTER THE ECO
# The wires are unchanged, so the extraction of the routed block still holds.
read_spef -corner slow $flow/eco/hmt_route.spef
read_spef -corner fast $flow/eco/hmt_route.spef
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
