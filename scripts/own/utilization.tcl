if {$argc != 1} {
    puts "FAIL usage: utilization.tcl DATABASE"
    exit 2
}
set database [lindex $argv 0]
if {![file exists $database]} {
    puts "FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# AREAS
# Taps count with the cells, fillers do not.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0} {
    puts "FAIL $database has no core area"
    exit 1
}
if {$cells == 0} {
    puts "FAIL no cells in $database"
    exit 1
}

set dbu [$block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
puts [format "core %.1f um2, cells %.1f um2 (%d), macros %.1f um2 (%d)" [expr {$core_area / $square}] \
    [expr {$cell_area / $square}] $cells [expr {$macro_area / $square}] $macros]

# The specification starts the floorplan at 53%. The ceiling of 70% is our own routability bar
# for every later stage, not a limit of the specification.
set start 53.0
set ceiling 70.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "FIGURE core_utilization_pct %.2f" $utilization]
puts [format "start %.0f%%, now %+.2f points" $start [expr {$utilization - $start}]]
if {$utilization > $ceiling} {
    puts [format "FAIL utilization %.2f%% is above the routability bar of %.0f%%" $utilization $ceiling]
    exit 1
}
puts [format "PASS utilization %.2f%%, at most %.0f%%" $utilization $ceiling]
exit 0
