# SCAN CHAINS
# Sixteen chains: scan_in[0..14] to scan_out[0..14] on clk, scan_in[15] to scan_out[15] on pclk.
# Flops are ordered by their global placement, in vertical bands of equal count, up one band
# and down the next. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set clk_chains 15

# Clock port behind a flop, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# FLOPS BY CLOCK
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![info exists flops($source)]} {
        error "scan flop [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    lappend flops($source) [list $inst $x $y]
}
puts "scan flops: [llength $flops(clk)] on clk, [llength $flops(pclk)] on pclk"

# Synchronizer first stages
# A first stage only ever drives its own second stage, in the chain as in the design, so that
# no scan path leaves a flop that can be metastable.
proc second_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst} {
            continue
        }
        set load_master [[$load_inst getMaster] getName]
        if {[string match SDFH* $load_master] && [[$load getMTerm] getName] eq "D"} {
            return $load_inst
        }
        if {[string match INV* $load_master] || [string match BUF* $load_master]} {
            foreach next [[[$load_inst findITerm Y] getNet] getITerms] {
                if {[string match SDFH* [[[$next getInst] getMaster] getName]] &&
                    [[$next getMTerm] getName] eq "D"} {
                    return [$next getInst]
                }
            }
        }
    }
    error "no second stage found for [$inst getName]"
}

# ORDER
# Band by x, then serpentine in y. First stages are taken out and put back just ahead of their
# second stages.
proc order_flops {entries bands} {
    set first_stages {}
    set rest {}
    foreach entry $entries {
        if {[string match *first_stage* [[lindex $entry 0] getName]]} {
            lappend first_stages [lindex $entry 0]
        } else {
            lappend rest $entry
        }
    }
    set rest [lsort -integer -index 1 $rest]
    set per_band [expr {int(ceil(double([llength $rest]) / $bands))}]
    set chains {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $rest [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
        if {$band % 2 == 0} {
            set members [lsort -integer -index 2 $members]
        } else {
            set members [lsort -integer -decreasing -index 2 $members]
        }
        set chain {}
        foreach entry $members {
            lappend chain [lindex $entry 0]
        }
        lappend chains $chain
    }
    foreach first $first_stages {
        set second [second_stage $first]
        set placed 0
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            set position [lsearch -exact $chain $second]
            if {$position >= 0} {
                lset chains $index [linsert $chain $position $first]
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "second stage of [$first getName] is on no chain"
        }
    }
    return $chains
}

set chains [order_flops $flops(clk) $clk_chains]
lappend chains {*}[order_flops $flops(pclk) 1]

# PORT BUFFERS
# buffer_ports has run before the chains exist, so each scan port gets its buffer here, placed
# at the pin and legalized with the rest.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_y0 [[$block getCoreArea] yMin]
proc port_buffer {name bterm in_net out_net} {
    global block port_buffer core_y0
    set buffer [odb::dbInst_create $block $port_buffer $name]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $out_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] $core_y0
    $buffer setPlacementStatus PLACED
}

# STITCH
set chain_index 0
foreach chain $chains {
    set scan_input [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_output [$block findBTerm "scan_out\[$chain_index\]"]
    set pin_net [$scan_input getNet]
    if {$pin_net eq "NULL"} {
        set pin_net [odb::dbNet_create $block "scan_in_pin_$chain_index"]
        $scan_input connect $pin_net
    }
    set link [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
    port_buffer "scan_in_buffer_$chain_index" $scan_input $pin_net $link
    foreach inst $chain {
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
    }
    if {[string match *first_stage* [[lindex $chain end] getName]]} {
        error "chain $chain_index ends on a synchronizer first stage"
    }

    # The RTL ties scan_out low, so its tie cell goes and the last QN drives the port buffer
    set out_net [$scan_output getNet]
    foreach iterm [$out_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        } else {
            error "scan_out\[$chain_index\] has an unexpected driver [$inst getName]"
        }
    }
    port_buffer "scan_out_buffer_$chain_index" $scan_output $link $out_net
    puts "scan chain $chain_index: [llength $chain] flops"
    incr chain_index
}

# Every scan flop must now have SI connected
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan flop [$inst getName] is on no chain"
    }
}
