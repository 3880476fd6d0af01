if {$argc != 2} {
    puts stderr "usage: damage_views.tcl VIEWS OUT"
    exit 2
}
lassign $argv views out

proc slurp {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Two copies of the views, each with one fault, so that each FAIL is seen on its own
foreach copy {lef model} {
    file mkdir $out/$copy
    foreach name {hmt.lef hmt_slow.lib hmt_fast.lib hmt_views.sdc} {
        file copy -force $views/$name $out/$copy/$name
    }
}

# LEF PIN MOVED
# mesh_in0_valid leaves the north edge for the east edge on M4
set lef [slurp $views/hmt.lef]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $lef -> width height]} {
    error "no SIZE in $views/hmt.lef"
}
set start [string first "  PIN mesh_in0_valid\n" $lef]
set end [string first "  END mesh_in0_valid\n" $lef $start]
if {$start < 0 || $end < 0} {
    error "no pin mesh_in0_valid in $views/hmt.lef"
}
set pin [string range $lef $start $end]
set shape [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {$width - 0.12}] 100.0 $width 100.024]
if {[regsub -all {LAYER M[57] ;} $pin {LAYER M4 ;} pin] != 1 || [regsub -all {RECT [^;]*;} $pin $shape pin] != 1} {
    error "mesh_in0_valid in $views/hmt.lef is not one shape on M5 or M7"
}
spill $out/lef/hmt.lef [string replace $lef $start $end $pin]

# LIBERTY ARC 50 PS LATE
# The setup of drain_in_data[100] for a rising input grows by 50 ps at both corners
foreach corner {slow fast} {
    set file $views/hmt_$corner.lib
    set library [slurp $file]
    set start [string first {pin("drain_in_data[100]")} $library]
    set type [string first {timing_type : setup_rising;} $library $start]
    set table [string first {rise_constraint(scalar)} $library $type]
    set next [string first {pin("} $library [expr {$start + 1}]]
    if {$start < 0 || $type < 0 || $table < 0 || ($next >= 0 && $table > $next) ||
        ![regexp -start $table -indices {values\("([^"]+)"\)} $library -> span]} {
        error "no setup_rising rise_constraint for drain_in_data\[100\] in $file"
    }
    lassign $span first last
    set value [string range $library $first $last]
    set damaged [format %.5f [expr {$value + 50.0}]]
    spill $out/model/hmt_$corner.lib [string replace $library $first $last $damaged]
    puts "drain_in_data\[100\] setup_rising rise at $corner: $value ps made $damaged ps"
}
puts "mesh_in0_valid moved to M4 on the east edge: $shape"
