# Sourced by the global route and ECO stages

# A twin of another threshold voltage keeps the outline and pins of its cell. Every SLVT cell is
# on the dont-use list, so a twin is allowed where the cell lists allow its LVT cell.
proc twin_allowed {name} {
    global dont_use_cells
    set lvt [regsub {_(R|SL)$} $name _L]
    foreach pattern $dont_use_cells {
        if {$pattern ne "*_ASAP7_75t_SL" && [string match $pattern $lvt]} {
            return 0
        }
    }
    return 1
}

# Swaps the cells of the worst path to their SLVT twins, the slowest first, until every endpoint
# meets the margin in ps or the worst path has no cell left. A repair call with the SLVT cells
# taken off the dont-use list made one swap on F11's route and gained nothing. A cell whose
# output has less than 15 ps of hold slack keeps its flavour, since SLVT makes its short paths
# faster too.
proc swap_worst_paths_to_slvt {margin label} {
    set swaps 0
    set kept {}
    for {set round 0} {$round < 200} {incr round} {
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq "" || [get_property $path slack] >= $margin} {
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
            if {![regexp {_(L|R)$} $master] || [lsearch -exact $kept [$inst getName]] >= 0} {
                continue
            }
            set twin_name [regsub {_(L|R)$} $master _SL]
            if {![twin_allowed $twin_name] || [[ord::get_db] findMaster $twin_name] eq "NULL"} {
                continue
            }
            if {[get_property $pin slack_min] < 15.0} {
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
            puts "$label: no cell left to swap on the path to [get_full_name [get_property $path endpoint]]"
            break
        }
        $best swapMaster [[ord::get_db] findMaster $best_twin]
        incr swaps
    }
    return $swaps
}
