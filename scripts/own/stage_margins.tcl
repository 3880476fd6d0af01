if {$argc != 1} {
    puts "FAIL usage: stage_margins.tcl FLOW_DIRECTORY"
    exit 2
}
set flow [lindex $argv 0]

# MARGINS
# Worst setup slack at SS in ps that each stage must reach, from Stage margins in the
# Trumpeter-HMT specification and plan
set margins {
    place 0
    cts   40
    grt   0
}

# STAGE REPORTS
# Only a plain decimal is read as a slack, so that INF or an unconstrained design never passes.
set failures 0
foreach {stage margin} $margins {
    set report [file join $flow $stage timing.rpt]
    if {![file readable $report]} {
        puts "FAIL $stage has no report at $report"
        incr failures
        continue
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel

    set values [regexp -all -inline -line {^worst slack max(.*)$} $text]
    if {[llength $values] == 0} {
        puts "FAIL $stage report $report has no worst slack max line"
        incr failures
        continue
    }
    set worst ""
    foreach {line value} $values {
        set value [string trim $value]
        if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $value]} {
            puts "FAIL $stage report $report has an unreadable line: $line"
            incr failures
            set worst ""
            break
        }
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} continue

    puts [format "FIGURE stage_margin_%s_ps %.2f" $stage $worst]
    if {$worst < $margin} {
        puts [format "FAIL %s worst setup slack %.2f ps misses the margin of %.2f ps" $stage $worst $margin]
        incr failures
    } else {
        puts [format "PASS %s worst setup slack %.2f ps meets the margin of %.2f ps" $stage $worst $margin]
    }
}

if {$failures} {
    puts "stage margins: $failures failures"
    exit 1
}
puts "stage margins: all met"
exit 0
