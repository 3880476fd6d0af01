set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set views $flow/views
file mkdir $views
read_db $flow/final/hmt_final.odb

# The integrator's own drivers stand at the block's pins, so the views are timed from a copy of
# the constraints without set_driving_cell, which would otherwise be counted into every arc.
set source [open $project/constraints/func.sdc]
set text [read $source]
close $source
set copy [open $views/hmt_views.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
close $copy
read_sdc $views/hmt_views.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $flow/final/hmt_final.spef

# One corner a session, so that the fast view never takes the slow corner's delays
set corner [lindex $corners 0]
write_timing_model -scene $corner $views/hmt_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hmt.lef
    write_sdc $views/hmt.sdc
    file copy -force $flow/final/hmt_final.v $views/hmt.v
    file copy -force $flow/final/hmt_final.spef $views/hmt.spef
    file copy -force $flow/final/hmt_final.gds $views/hmt.gds
}
