source [file join [file dirname [info script]] session.tcl]
open_stage place
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# CLOCK GATES
source [file join [file dirname [info script]] clock_gates.tcl]

# ENABLE NETS
# Every copy of a leaf gate is one more load on its enable net, so enables are buffered again
# before the tree is built.
estimate_parasitics -placement
set repair_start [clock seconds]
repair_design
puts "runtime: repair_design on the enable nets [expr {[clock seconds] - $repair_start}] s"

# SCAN ENABLE NETS
# Global-route estimates read the scan enable's nets at about half their extracted slew, since
# their many short branches run on M2 and M3. In F10 one BUFx24 drove 42 gate enables over
# 60 by 30 um, 206 ps estimated and 391 ps extracted against 320 ps, and such nets gave most of
# sign-off's slew misses. Every net with a scan enable pin is split by location into groups of
# at most 24 loads within 30 um, each behind a buffer of its own.
set enable_max_sinks 24
set enable_max_span 30.0
set scan_enable_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set sinks {}
    set scan_enable 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SE"} {
            set scan_enable 1
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {!$scan_enable} {
        continue
    }
    set groups [split_cluster $sinks $enable_max_sinks $enable_max_span]
    if {[llength $groups] == 1} {
        continue
    }
    foreach group $groups {
        set name "scan_enable_buffer_$scan_enable_buffers"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        place_at $buffer [centroid $group]
        $buffer setPlacementStatus PLACED
        incr scan_enable_buffers
    }
}
puts "scan enable: $scan_enable_buffers buffers on the scan enable's nets"
detailed_placement

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well before the
# registers around them. Their clock pins are taken off before the tree is built and hung on the
# register tree of the same clock afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
}

# CLOCK TREE
# Leaf gates drive their registers directly, so their output nets get no tree. The tree below
# the clock port and each root gate is clustered from the slew bar: 20 sinks within 40 um for
# one BUFx12f keeps a register clock pin near 40 ps at TT.
unset_case_analysis [get_ports scan_en]
set leaf_clock_nets {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [lsearch -exact $root_gates $inst] < 0} {
        lappend leaf_clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_cts_config -skip_nets [join $leaf_clock_nets " "]
set tree_start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets
puts "runtime: clock_tree_synthesis [expr {[clock seconds] - $tree_start}] s"
set_propagated_clock [all_clocks]

# Nets of the tree below a clock net, through tree buffers only, so never below a clock gate or
# an SRAM's own buffer.
# Dummy loads of the tree builder are buffers with no output net.
proc tree_nets {net_name} {
    global block
    set nets {}
    set pending [list [$block findNet $net_name]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"
                && ![string match sram_clock_buffer_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}

# Each SRAM clock pin joins the nearest driver of a leaf net of the tree of its own clock or root
# gate, which also clocks registers. A driver higher up the tree, clocked earlier, is taken only
# where it is more than 20 um nearer.
# The pin is driven by a buffer of its own beside the macro, on that net. An SRAM clock pin is
# 25 fF, as much as ten register clock pins, and in F11 every leaf net that carried one or two of
# them put its far registers over the clock slew bar (up to 91.8 ps at TT against 60 ps, where
# placement estimates had read 73 ps at SS), while no leaf net without one went over by more
# than 11 ps.
set sram_clock_buffers 0
foreach entry $sram_clocks {
    lassign $entry pin net_name
    set pin_box [$pin getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set best ""
    set best_distance 0
    foreach net [tree_nets $net_name] {
        set penalty [ord::microns_to_dbu 20.0]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set penalty 0
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                set wire [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                set distance [expr {$wire + $penalty}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                    set best_wire $wire
                }
            }
        }
    }
    if {$best eq ""} {
        error "no tree net below $net_name for [[$pin getInst] getName]"
    }
    set name "sram_clock_buffer_$sram_clock_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set macro_box [[$pin getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - [ord::microns_to_dbu 3.0]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.0]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    incr sram_clock_buffers
    puts "sram clock: [[$pin getInst] getName] behind $name on [$best getName], [expr {$best_wire / 1000.0}] um from its driver"
}
detailed_placement

# BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]

# SCAN ORDER
# Chains are reordered so that neighbours share a clock leaf, which leaves hold repair only the
# links between leaves.
source [file join [file dirname [info script]] scan_reorder.tcl]

write_db $flow/cts/hmt_cts_tree.odb
