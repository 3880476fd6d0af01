set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
open_stage route
set_propagated_clock [all_clocks]

proc timed {label args} {
    set start [clock seconds]
    uplevel 1 $args
    puts "runtime: $label [expr {[clock seconds] - $start}] s"
}

# EXTRACTED PARASITICS
# One RC rule set exists for the kit, so both corners take the same extraction. Extraction alone
# does not annotate the timer, so the SPEF is read back for each corner.
define_process_corner -ext_model_index 0 X
timed extraction extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow/eco/hmt_route.spef
read_spef -corner slow $flow/eco/hmt_route.spef
read_spef -corner fast $flow/eco/hmt_route.spef
set report $flow/eco/timing_route.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# SETUP REPAIR BY THRESHOLD VOLTAGE
# Cells on failing paths are swapped to their LVT twins, which share the footprint and pins, so
# no wire changes. Repairs that resize or add cells need their nets routed again, and on this
# router a detailed route over the routed block routed every net again on top of its wires
# (2.6 million markers at 60% of the first pass, against 14,622 in the block's own route), so the
# ECO keeps to swaps.
# Hold is repaired at global route and only reported here.
# The repair's later phases size cells and swap pins even with a move sequence given, so each is
# skipped, and every changed cell is checked to be its own twin.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
proc repair_by_swaps {} {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10 \
        -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_size_down -skip_last_gasp
}
timed repair_timing_setup repair_by_swaps

# SLVT TWINS
# What the LVT swaps leave goes to SLVT twins. F11's ECO ended 10.4 ps short on one endpoint
# (lane 1's to lane 3's queue register) and 9 ps over the slew limit on one net, with their
# cells LVT already. The SLVT share check holds the count under the specification's 28%.
source [file join [file dirname [info script]] vt_twins.tcl]
set start [clock seconds]
set slvt_swaps [swap_worst_paths_to_slvt 5.0 eco]
puts "eco: $slvt_swaps cells on failing paths swapped to their SLVT twins"
puts "runtime: slvt_swaps [expr {[clock seconds] - $start}] s"

# SLEW REPAIR BY THRESHOLD VOLTAGE
# The drivers of nets whose extracted slew misses the limit are swapped to their LVT twins, and
# where that is not enough to their SLVT twins. F11's misses were BUFx2 RVT repair buffers
# driving about 30 fF of wire along the north edge, which global route's estimates had read
# within the limit.
proc swap_slew_drivers {from to} {
    global flow
    set report $flow/eco/slew_violators_$to.rpt
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set swapped 0
    foreach line $lines {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {[llength $line] != 5} {
            error "unread slew report line: $line"
        }
        set pin [get_pins [regsub -all {([][])} [lindex $line 0] {\\\1}]]
        if {[llength $pin] != 1} {
            error "slew report names no single pin: $line"
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set master [[$inst getMaster] getName]
            if {![string match *_$from $master]} {
                continue
            }
            set twin_name [regsub "_${from}\$" $master _$to]
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin ne "NULL" && [twin_allowed $twin_name]} {
                $inst swapMaster $twin
                incr swapped
            }
        }
    }
    puts "eco: $swapped drivers of nets over the slew limit swapped from $from to $to"
}
swap_slew_drivers R L
swap_slew_drivers L SL
report_check_types -max_slew -violators

# HOLD REPAIR BY THRESHOLD VOLTAGE
# LVT cells on a hold path under the margin are swapped to their RVT twins, the slowest first, as the
# setup step swaps the other way, passing over any cell with less than 20 ps of setup slack at
# its output. F12's sign-off missed hold at FF by 4.3 ps on one scan input path, through an RVT
# hold buffer and the LVT scan input buffer, which the flow's extraction read at -11.4 ps. With
# the buffer swapped, sign-off's timer read -0.6 ps on F12's final database.
# The registers go last, the capturing one first. The RVT scan flop's hold time at SI is 3.7 ps
# shorter at FF than the LVT one's (+3.0 ps on that path in sign-off's timer), but its setup time
# and clock to output are longer, so every pin of it must keep 20 ps of setup slack. The cell
# lists bar scan flops, so the swap loop below never takes one. F17 missed hold at FF by 0.15 ps in
# sign-off on a scan path whose hold buffers and capturing flop were RVT already, so the launching
# flop, whose clock to output was 28 ps of it, is taken when the capturing one is not.
proc register_twin {pin} {
    global kept
    if {[get_property $pin is_port]} {
        return {}
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH).*_L$} $master] || [lsearch -exact $kept [$inst getName]] >= 0} {
        return {}
    }
    set twin_name [regsub {_L$} $master _R]
    if {[[ord::get_db] findMaster $twin_name] eq "NULL"} {
        return {}
    }
    foreach cell_pin [get_pins -of_objects $cell] {
        set slack [get_property $cell_pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < 20.0} {
            return {}
        }
    }
    return [list $inst $twin_name]
}

# An RVT twin drives its net more slowly. F15's step swapped a drain-out register whose output
# runs to a far scan input and an output buffer, and the net went 17 ps over the slew limit for
# 1.8 ps of hold, so a swap that puts a net of the cell over the limit is undone and the cell
# kept.
proc slew_violator_nets {} {
    global flow
    set report $flow/eco/slew_violators_hold.rpt
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set nets {}
    foreach line $lines {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {[llength $line] != 5} {
            error "unread slew report line: $line"
        }
        set pin [get_pins [regsub -all {([][])} [lindex $line 0] {\\\1}]]
        if {[llength $pin] != 1} {
            error "slew report names no single pin: $line"
        }
        lappend nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    }
    return $nets
}

proc new_slew_violation {inst before} {
    set after [slew_violator_nets]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {[lsearch -exact $after $name] >= 0 && [lsearch -exact $before $name] < 0} {
            return 1
        }
    }
    return 0
}

# The step works to 8 ps, because the flow's extraction and sign-off's timer differ by that much
# on these scan input paths: F13's worst read -6.3 ps here and +1.1 ps in sign-off, F14's +1.8 ps
# here and -2.4 ps in sign-off. An endpoint with no cell left is passed over, not the step ended.
set hold_margin 8.0
set rvt_swaps 0
set kept {}
set passed_over {}
for {set round 0} {$round < 200} {incr round} {
    set path ""
    foreach candidate [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $candidate slack] >= $hold_margin} {
            break
        }
        if {[get_full_name [get_property $candidate endpoint]] ni $passed_over} {
            set path $candidate
            break
        }
    }
    if {$path eq ""} {
        break
    }
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
            continue
        }
        if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [[$inst getMaster] getName]
        if {![string match *_L $master] || [lsearch -exact $kept [$inst getName]] >= 0} {
            continue
        }
        set twin_name [regsub {_L$} $master _R]
        if {![twin_allowed $twin_name] || [[ord::get_db] findMaster $twin_name] eq "NULL"} {
            continue
        }
        if {[get_property $pin slack_max] < 20.0} {
            lappend kept [$inst getName]
            continue
        }
        if {$delay > $best_delay} {
            set best $inst
            set best_delay $delay
            set best_twin $twin_name
        }
    }
    if {$best eq ""} {
        set register [register_twin [get_property $path endpoint]]
        if {$register eq ""} {
            set register [register_twin [get_property $path startpoint]]
        }
        if {$register eq ""} {
            puts "eco: no cell left to swap on the hold path to [get_full_name [get_property $path endpoint]]"
            lappend passed_over [get_full_name [get_property $path endpoint]]
            continue
        }
        lassign $register best best_twin
    }
    set best_master [[$best getMaster] getName]
    set violators [slew_violator_nets]
    $best swapMaster [[ord::get_db] findMaster $best_twin]
    lappend kept [$best getName]
    if {[new_slew_violation $best $violators]} {
        $best swapMaster [[ord::get_db] findMaster $best_master]
        puts "eco: [$best getName] stays $best_master, its RVT twin puts a pin over the slew limit"
        continue
    }
    incr rvt_swaps
}
puts "eco: $rvt_swaps cells on failing hold paths swapped to their RVT twins"

set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        error "the ECO added $name ($master)"
    }
    set before [dict get $masters $name]
    if {$master eq $before} {
        continue
    }
    if {[regsub {_(L|R|SL)$} $master {}] ne [regsub {_(L|R|SL)$} $before {}]} {
        error "the ECO changed $name from $before to $master"
    }
    lappend swaps [list $name $master]
}
puts "eco: [llength $swaps] cells swapped to their threshold-voltage twins"

# SWAP LIST
# The incremental global router drops the detailed wires of every net on a changed cell, so
# this session's database is not kept (run F5 lost 858 nets so). The swaps are applied to the
# routed database in a session of their own.
set file [open $flow/eco/swaps.txt w]
puts $file [join $swaps "\n"]
close $file

report_worst_slack -max
report_worst_slack -min
