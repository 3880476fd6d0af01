if {$argc != 1} {
    puts "FAIL usage: slvt_share.tcl DATABASE"
    exit 2
}
set database [lindex $argv 0]
if {![file exists $database]} {
    puts "FAIL no database at $database"
    exit 1
}
read_db $database

# COUNT BY FLAVOR
# Physical cells (taps, fillers, decaps) and macros carry no logic and are not counted.
set limit 28.0
array set count {L 0 R 0 SL 0}
array set area {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    if {[string match DECAP* [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        lappend unknown [$master getName]
        continue
    }
    incr count($flavor)
    set area($flavor) [expr {$area($flavor) + [$master getWidth] * [$master getHeight]}]
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
set total_area [expr {$area(L) + $area(R) + $area(SL)}]
if {[llength $unknown]} {
    puts "FAIL [llength $unknown] cells of no known flavor, such as [lindex [lsort -unique $unknown] 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL no standard cells in $database"
    exit 1
}

foreach flavor {L R SL} {
    puts [format "%-3s %6d cells %5.1f%%, area %5.1f%%" $flavor $count($flavor) \
        [expr {100.0 * $count($flavor) / $total}] [expr {100.0 * $area($flavor) / $total_area}]]
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
    puts [format "FAIL SLVT is %.2f%% of %d cells, above %.0f%%" $share $total $limit]
    exit 1
}
puts [format "PASS SLVT is %.2f%% of %d cells, at most %.0f%%" $share $total $limit]
exit 0
