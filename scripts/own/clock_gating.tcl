if {$argc != 1} {
    puts "FAIL usage: clock_gating.tcl DATABASE"
    exit 2
}
set database [lindex $argv 0]
if {![file exists $database]} {
    puts "FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set limit 90.0

# CLOCK SOURCE OF A NET
# Walks back from a net through buffers and inverters, and gives the first clock gate, clock
# port or other driver as {kind name}. Results are kept for each net.
proc source_of {net} {
    global source
    set start $net
    set seen {}
    while {1} {
        set name [$net getName]
        if {[info exists source($name)]} {
            set result $source($name)
            break
        }
        if {$name in $seen} {
            set result [list loop $name]
            break
        }
        lappend seen $name
        set driver ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver port
                set result [list port [$bterm getName]]
            }
        }
        if {$driver eq "port"} break
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set result [list undriven $name]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            # A gate whose enable is tied high never stops its clock, so it counts as none
            set enable [[$inst findITerm ENA] getNet]
            set result [list gate [$inst getName]]
            if {$enable ne "NULL"} {
                foreach iterm [$enable getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT" && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
                        set result [list tied "[$inst getName] (enable tied high)"]
                    }
                }
            }
            break
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set result [list other "$master [$inst getName]"]
            break
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            set result [list undriven "[$inst getName] input"]
            break
        }
        set net $input
    }
    foreach name $seen {
        set source($name) $result
    }
    return $result
}

# FLOPS
set total 0
set gated 0
array set ungated {}
array set roots {}
set broken {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} continue
    incr total
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        lappend broken "[$inst getName] has no clock net"
        continue
    }
    lassign [source_of [$clock getNet]] kind name
    switch $kind {
        gate {
            incr gated
        }
        port - tied {
            # Register names lose their bit index and the synthesis suffix, so a bus counts as one group
            regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {} group
            regsub {\$_[A-Za-z0-9_]+_$} $group {} group
            incr ungated([list $name $group])
            incr roots($name)
        }
        default {
            lappend broken "[$inst getName] is clocked from $kind $name"
        }
    }
}

if {$total == 0} {
    puts "FAIL no flops in $database"
    exit 1
}
foreach root [lsort [array names roots]] {
    puts "ungated on $root: $roots($root)"
}
# Largest groups first, then by name
foreach key [lsort -command {apply {{a b} {upvar ungated u; expr {$u($b) - $u($a)}}}} [lsort [array names ungated]]] {
    lassign $key root group
    puts [format "  %5d  %s on %s" $ungated($key) $group $root]
}
set share [expr {100.0 * $gated / $total}]
puts "gated $gated of $total flops"
puts [format "FIGURE gated_flops_pct %.2f" $share]
if {[llength $broken]} {
    foreach line [lrange $broken 0 9] {
        puts "  $line"
    }
    puts "FAIL [llength $broken] flops whose clock comes neither from a clock gate nor from a clock port"
    exit 1
}
if {$share < $limit} {
    puts [format "FAIL %.2f%% of flops behind a clock gate, below %.0f%%" $share $limit]
    exit 1
}
puts [format "PASS %.2f%% of flops behind a clock gate, at least %.0f%%" $share $limit]
exit 0
