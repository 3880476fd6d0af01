set here [file dirname [info script]]
set out [lindex $argv 0]
set platform $::env(PLATFORM_DIR)
file mkdir $out

# DATABASE
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_verilog $here/bad_design.v
link_design bad_top

# The core is made far too small on purpose, so that utilization is above any bar
initialize_floorplan -site asap7sc7p5t -die_area {0 0 3.51 3.51} -core_area {0.54 0.54 2.97 2.97}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
write_db $out/bad_design.odb

# ACTIVITY
# Every pin toggles with the clock in both windows, so idle power equals full-load power.
# Pins are written in one scope for each instance, as a simulator dumps a netlist.
foreach name {idle full} {
    set channel [open $out/bad_$name.vcd w]
    puts $channel "\$timescale 1ps \$end"
    puts $channel "\$scope module bench \$end"
    puts $channel "\$scope module dut \$end"
    set codes {}
    foreach net [$block getNets] {
        set code($net) "n[llength $codes]"
        lappend codes $code($net)
    }
    foreach bterm [$block getBTerms] {
        regsub {\[(\d+)\]$} [$bterm getName] { [\1]} port
        puts $channel "\$var wire 1 $code([$bterm getNet]) $port \$end"
    }
    foreach inst [$block getInsts] {
        puts $channel "\$scope module [$inst getName] \$end"
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
            puts $channel "\$var wire 1 $code([$iterm getNet]) [[$iterm getMTerm] getName] \$end"
        }
        puts $channel "\$upscope \$end"
    }
    puts $channel "\$upscope \$end"
    puts $channel "\$upscope \$end"
    puts $channel "\$enddefinitions \$end"
    for {set step 0} {$step <= 40} {incr step} {
        puts $channel "#[expr {$step * 555}]"
        foreach item $codes {
            puts $channel "[expr {$step % 2}]$item"
        }
    }
    close $channel
}
