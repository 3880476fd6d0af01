set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
open_stage eco
set_propagated_clock [all_clocks]
global_connect

# PIN SHAPES
# Pins drawn 0.048 um wide and 0.192 um long break the deck's rule against widths that are even
# multiples of the layer's minimum. Each such shape is cut to one minimum width across, centred
# where it was, and to an odd number of minimum widths from the die edge, so the routed wire that
# ends at its centre still lands on it. Pins placed by the current floorplan already comply.
set minimum_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set die [[ord::get_db_block] getDieArea]
set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $minimum_width $layer]} {
                continue
            }
            set width [ord::microns_to_dbu [dict get $minimum_width $layer]]
            set length [expr {5 * $width}]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set across [expr {min($x1 - $x0, $y1 - $y0)}]
            set along [expr {max($x1 - $x0, $y1 - $y0)}]
            if {($across / $width) % 2 == 1 && $across % $width == 0 && ($along / $width) % 2 == 1 && $along % $width == 0} {
                continue
            }
            if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
                set middle [expr {($y0 + $y1) / 2}]
                set y0 [expr {$middle - $width / 2}]
                set y1 [expr {$y0 + $width}]
                if {$x1 == [$die xMax]} { set x0 [expr {$x1 - $length}] } else { set x1 [expr {$x0 + $length}] }
            } else {
                set middle [expr {($x0 + $x1) / 2}]
                set x0 [expr {$middle - $width / 2}]
                set x1 [expr {$x0 + $width}]
                if {$y1 == [$die yMax]} { set y0 [expr {$y1 - $length}] } else { set y1 [expr {$y0 + $length}] }
            }
            set tech_layer [$box getTechLayer]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $tech_layer $x0 $y0 $x1 $y1
            incr resized
        }
    }
}
puts "pin shapes resized: $resized"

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
