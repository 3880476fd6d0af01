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

# The parasitics must follow the constraints. Read the other way round, the timer is already up
# to date with derates when the model is written, and its output arcs keep them while its input
# arcs do not.
read_spef $flow/final/hmt_final.spef

# One corner a session, so that the fast view never takes the slow corner's delays
set corner [lindex $corners 0]
write_timing_model -scene $corner $views/hmt_$corner.lib
if {$corner ne "slow"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $views/hmt.lef
write_sdc $views/hmt.sdc
file copy -force $flow/final/hmt_final.v $views/hmt.v
file copy -force $flow/final/hmt_final.spef $views/hmt.spef
file copy -force $flow/final/hmt_final.gds $views/hmt.gds

# MODE CONSTRAINTS
# Each mode is written out with its port budgets resolved to reference registers of this layout.
# The copy lacks only the driving cells of func.sdc, so they are put back for the func mode.
foreach line [regexp -all -inline -line {^set_driving_cell .*$} $text] {
    eval $line
}
write_sdc $views/hmt_func.sdc

# A port budget that names a reference register can't be replaced in a session, so the shift
# mode is read by a session of its own at this corner. As here, its reference registers are
# picked before any parasitics are read.
set shift_session "
    set ::clock_tree_built 1
    source {$project/flow/session.tcl}
    read_db {$flow/final/hmt_final.odb}
    read_sdc {$project/constraints/shift.sdc}
    set_propagated_clock \[all_clocks\]
    write_sdc {$views/hmt_shift.sdc}
"
exec openroad -no_init -no_splash -threads $::env(THREADS) -log $views/shift_sdc.log -exit /dev/stdin \
    << $shift_session >@ stdout 2>@ stderr
