if {$argc < 1 || $argc > 2} {
    puts "FAIL usage: clock_insertion.tcl DATABASE \[SDC\]"
    exit 2
}
lassign $argv database sdc
if {![file exists $database]} {
    puts "FAIL no database at $database"
    exit 1
}
# The constraints time the clock ports as on a built tree only with this flag, as every flow
# stage after the tree sets it. Without it F7's global-route database read 358.6 ps at the latest
# register, where the stage's own timing put one register at 436 ps.
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../../flow/session.tcl]
if {$sdc eq ""} {
    set sdc $project/constraints/func.sdc
}
read_db $database
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# LIMIT
# The plan allows about 300 ps of insertion on clk. pclk gets the same bar: its reset and
# handshake crossings are bounded with -ignore_clock_latency, so its latency is not seen there.
set limit 300.0
set failures 0

# A clock port that still drives many pins directly has no tree, and its arrivals mean nothing
proc tree_built {clock} {
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set bterm [[ord::get_db_block] findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
    set net [$bterm getNet]
    return [expr {[llength [$net getITerms]] <= 8}]
}

# ARRIVALS AT THE SINKS
# Late arrivals at the slow corner, with the constraints' derates and the port's driving cell.
foreach clock {clk pclk} {
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
        puts "FAIL no register is clocked by $clock"
        incr failures
        continue
    }
    set least 1e9
    set most -1e9
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL no arrival at [get_full_name $pin]"
            incr failures
            break
        }
        set sum [expr {$sum + $arrival}]
        set least [expr {min($least, $arrival)}]
        set most [expr {max($most, $arrival)}]
    }
    set mean [expr {$sum / [llength $pins]}]
    puts [format "%s: %d sinks, insertion min %.1f mean %.1f max %.1f ps" $clock [llength $pins] $least $mean $most]
    puts [format "FIGURE insertion_%s_max_ps %.1f" $clock $most]
    if {![tree_built $clock]} {
        puts "FAIL $clock has no clock tree in $database"
        incr failures
    } elseif {$most > $limit} {
        puts [format "FAIL %s reaches a sink %.1f ps after its edge, above %.0f ps" $clock $most $limit]
        incr failures
    } else {
        puts [format "PASS %s insertion at most %.1f ps, within %.0f ps" $clock $most $limit]
    }
}
exit [expr {$failures ? 1 : 0}]
