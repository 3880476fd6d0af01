if {$argc < 5 || $argc > 6} {
    puts "FAIL usage: idle_power.tcl DATABASE IDLE_VCD IDLE_SCOPE FULL_VCD FULL_SCOPE \[SDC\]"
    exit 2
}
lassign $argv database idle_vcd idle_scope full_vcd full_scope sdc
foreach file [list $database $idle_vcd $full_vcd] {
    if {![file exists $file]} {
        puts "FAIL no file at $file"
        exit 1
    }
}
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform [file normalize $::env(PLATFORM_DIR)]
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# TYPICAL CORNER
# Power is judged at TT, 0.7 V and 25 C. The SRAMs have one view, read for the timing graph alone.
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_{211120,220122,220123}.lib*]] {
    read_liberty $file
}
foreach name {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$name.lib
}

if {$sdc eq ""} {
    set sdc $project/constraints/func.sdc
}
read_db $database
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The limit compares the standard cells alone. Macros and pads are left out of both windows.
set limit 15.0
set least_annotated 90.0

# STANDARD-CELL POWER OF ONE WINDOW
# report_power lists Sequential, Combinational, Clock, Macro and Pad rows and their Total.
# Macros and pads are taken out of the total.
proc window_power {name vcd scope} {
    global least_annotated annotated_pins
    read_vcd -scope $scope $vcd
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    puts $annotation

    # The report has one row for each source of activity, such as vcd and unannotated
    set pins 0
    set annotated 0
    foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
        incr pins $count
        if {$source eq "vcd"} {
            set annotated $count
        }
    }
    if {$pins == 0} {
        error "$name: no pin count in report_activity_annotation"
    }
    set percent [expr {100.0 * $annotated / $pins}]
    if {$percent < $least_annotated} {
        error [format "%s: only %.1f%% of pins take their activity from %s" $name $percent $vcd]
    }

    # The second window must annotate the same pins, or some would keep the first one's activity
    if {[info exists annotated_pins] && $annotated != $annotated_pins} {
        error "$name: $annotated pins annotated against $annotated_pins in the other window"
    }
    set annotated_pins $annotated
    sta::redirect_string_begin
    report_power -digits 6
    set report [sta::redirect_string_end]
    puts $report
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
            error "$name: no $group row in report_power"
        }
        set power($group) $total
    }
    return [expr {$power(Total) - $power(Macro) - $power(Pad)}]
}

if {[catch {
    set idle [window_power idle $idle_vcd $idle_scope]
    set full [window_power full $full_vcd $full_scope]
} message]} {
    puts "FAIL $message"
    exit 1
}
if {$full <= 0} {
    puts "FAIL full-load standard-cell power is $full W"
    exit 1
}
set ratio [expr {100.0 * $idle / $full}]
puts [format "standard cells at TT 0.7 V 25 C, macros and pads left out: idle %.3f mW, full load %.3f mW" \
    [expr {$idle * 1e3}] [expr {$full * 1e3}]]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
if {$ratio > $limit} {
    puts [format "FAIL idle power is %.2f%% of full load, above %.0f%%" $ratio $limit]
    exit 1
}
puts [format "PASS idle power is %.2f%% of full load, at most %.0f%%" $ratio $limit]
exit 0
