# Data-path delays at the slow corner, either of the worst setup paths on a global-route database
# with estimated parasitics, or of the same paths on a routed database with its SPEF.
# openroad scripts/rc/paths.tcl estimate GRT_ODB TABLE COUNT OUT.csv
# openroad scripts/rc/paths.tcl extracted FINAL_ODB SPEF PATHS.csv OUT.csv
set ::clock_tree_built 1
set ::env(CORNERS) slow
source [file join [file dirname [info script]] .. .. flow session.tcl]
lassign $argv kind database source count_or_paths output

read_db $database
read_sdc $project/constraints/func.sdc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

proc path_delay {path_end} {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    return [expr {[get_property $last arrival] - [get_property $first arrival]}]
}

proc pin_or_port {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return $port
    }
    return [get_pins $name]
}

proc start_name {path_end} {
    return [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
}

# ESTIMATE
if {$kind eq "estimate"} {
    source $platform/setRC.tcl
    if {$source ne "-"} {
        source $source
    }
    estimate_parasitics -global_routing
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count_or_paths \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_property $path_end slack] $path_end]
    }
    set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count_or_paths - 1}]]
    set file [open $output w]
    puts $file "start,end,slack_ps,delay_ps"
    foreach item $ends {
        set path_end [lindex $item 1]
        puts $file "[start_name $path_end],[get_full_name [get_property $path_end endpoint]],[lindex $item 0],[path_delay $path_end]"
    }
    close $file
    puts "paths written: [llength $ends]"
    exit
}

# EXTRACTED
if {$kind ne "extracted"} {
    error "unknown kind $kind"
}
# A SPEF of "-" takes global-route estimates, to check the path matching on one database.
if {$source eq "-"} {
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
} else {
    read_spef $source
}
set input [open $count_or_paths]
gets $input
set pairs {}
while {[gets $input line] >= 0} {
    lappend pairs [lrange [split $line ,] 0 1]
}
close $input

# The ten worst paths into every endpoint in one search, then a search of its own for any pair
# whose start is not among them.
set endpoints {}
foreach pair $pairs {
    lappend endpoints [pin_or_port [lindex $pair 1]]
}
set delays [dict create]
foreach path_end [find_timing_paths -path_delay max -to $endpoints -endpoint_path_count 10 \
                      -unique_paths_to_endpoint -group_path_count [expr {20 * [llength $pairs]}]] {
    set key [list [start_name $path_end] [get_full_name [get_property $path_end endpoint]]]
    if {![dict exists $delays $key]} {
        dict set delays $key [path_delay $path_end]
    }
}

set file [open $output w]
puts $file "start,end,delay_ps"
set searched 0
set missing 0
foreach pair $pairs {
    lassign $pair start end
    if {![dict exists $delays $pair]} {
        incr searched
        if {[llength [get_ports -quiet $start]]} {
            set found [find_timing_paths -path_delay max -from [get_ports $start] -to [pin_or_port $end]]
        } else {
            set found [find_timing_paths -path_delay max -through [get_pins $start] -to [pin_or_port $end]]
        }
        if {[llength $found] == 0} {
            incr missing
            puts $file "$start,$end,"
            continue
        }
        dict set delays $pair [path_delay [lindex $found 0]]
    }
    puts $file "$start,$end,[dict get $delays $pair]"
}
close $file
puts "pairs searched alone: $searched, not found: $missing"
