if {$argc != 3} {
    puts "FAIL usage: check_views.tcl VIEWS DATABASE SPEF, with CORNERS=slow or CORNERS=fast"
    exit 2
}
lassign $argv views database spef
set corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {$corner ni {slow fast}} {
    puts "FAIL name the one corner of this session, CORNERS=slow or CORNERS=fast"
    exit 2
}
set abstract $views/hmt.lef
set model $views/hmt_$corner.lib
set constraints $views/hmt_views.sdc
foreach file [list $abstract $model $constraints $database $spef] {
    if {![file exists $file]} {
        puts "FAIL no file at $file"
        exit 1
    }
}

# The SDC copy places its port budgets on the built clock tree
set ::clock_tree_built 1
source [file join [file dirname [info script]] ../../flow/session.tcl]
set corner [lindex $corners 0]
set failures 0

# Arcs within this many ps of the block pass. The model is written by the same timer from the
# same database and constraints, so little more than the reading of its load tables parts them,
# while a model of another corner or another layout differs by tens of ps or more.
set tolerance 5.0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# A section passes only when it added no failure
proc pass {message before} {
    global failures
    if {$failures == $before} {
        puts "PASS $message"
    }
}

# ABSTRACT READER
# Returns the size and, for each pin, its use and its shapes as {layer x0 y0 x1 y1}.
proc read_abstract {file} {
    set channel [open $file]
    set state macro
    set size {}
    set pins [dict create]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        switch $state {
            macro {
                switch $keyword {
                    SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
                    PIN {
                        set pin [lindex $words 1]
                        dict set pins $pin use SIGNAL
                        dict set pins $pin shapes {}
                        set state pin
                    }
                    OBS { set state obstruction }
                }
            }
            pin {
                switch $keyword {
                    DIRECTION - SHAPE {}
                    USE { dict set pins $pin use [lindex $words 1] }
                    PORT { set state port; set layer "" }
                    END {
                        if {[lindex $words 1] ne $pin} { error "$file line $number: END of [lindex $words 1] inside $pin" }
                        set state macro
                    }
                    default {
                        if {![string match ANTENNA* $keyword]} { error "$file line $number: cannot read '$line'" }
                    }
                }
            }
            port {
                switch $keyword {
                    LAYER { set layer [lindex $words 1] }
                    RECT {
                        set corners [lrange $words 1 4]
                        if {$layer eq "" || [llength $corners] != 4} { error "$file line $number: cannot read '$line'" }
                        foreach value $corners {
                            if {![string is double -strict $value]} { error "$file line $number: cannot read '$line'" }
                        }
                        set shapes [dict get $pins $pin shapes]
                        lappend shapes [list $layer {*}$corners]
                        dict set pins $pin shapes $shapes
                    }
                    END { set state pin }
                    default { error "$file line $number: cannot read '$line'" }
                }
            }
            obstruction {
                if {$words eq "END"} { set state macro }
            }
        }
    }
    close $channel
    if {[llength $size] != 2} { error "$file has no SIZE" }
    return [list $size $pins]
}

# The die edges that a shape touches, in microns from the lower left corner
proc edges_of {shape width height} {
    lassign $shape layer x0 y0 x1 y1
    set found {}
    if {abs($y1 - $height) < 0.0005} { lappend found north }
    if {abs($y0) < 0.0005} { lappend found south }
    if {abs($x1 - $width) < 0.0005} { lappend found east }
    if {abs($x0) < 0.0005} { lappend found west }
    return $found
}

proc same_shapes {a b} {
    if {[llength $a] != [llength $b]} { return 0 }
    foreach first [lsort $a] second [lsort $b] {
        if {[lindex $first 0] ne [lindex $second 0]} { return 0 }
        foreach u [lrange $first 1 end] v [lrange $second 1 end] {
            if {abs($u - $v) > 0.0005} { return 0 }
        }
    }
    return 1
}

# LIBERTY READER
# The body of the group whose brace follows index start
proc group_body {text start} {
    set open [string first "\{" $text $start]
    if {$open < 0} { error "no group after index $start" }
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} { return [string range $text [expr {$open + 1}] [expr {$index - 1}]] }
            }
        }
    }
    error "unbalanced group after index $start"
}

proc numbers {text} {
    set found {}
    foreach value [split [regsub -all {[\s"]} $text ""] ,] {
        if {![string is double -strict $value]} { error "cannot read the number '$value'" }
        lappend found $value
    }
    return $found
}

# The table of one timing group of a pin, as {index values}, with an empty index for a scalar
proc model_table {cell pin clock type table} {
    set start [string first "pin(\"$pin\")" $cell]
    if {$start < 0} { error "no pin $pin in the model" }
    set body [group_body $cell $start]
    set found {}
    foreach {match} [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $body] {
        set timing [group_body $body [lindex $match 0]]
        if {![regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related] || $related ne $clock} continue
        if {![regexp {timing_type\s*:\s*(\w+)} $timing -> timing_type] || $timing_type ne $type} continue
        lappend found $timing
    }
    if {[llength $found] != 1} { error "$pin has [llength $found] $type arcs from $clock in the model" }
    set timing [lindex $found 0]
    if {![regexp -indices "$table\\s*\\(\[^)\]*\\)\\s*\\\{" $timing match]} { error "$pin has no $table in its $type arc" }
    set group [group_body $timing [lindex $match 0]]
    if {![regexp {values\s*\(\s*("[^"]*")\s*\)} $group -> values]} { error "cannot read the values of $pin $table" }
    set index {}
    if {[regexp {index_1\s*\(\s*("[^"]*")\s*\)} $group -> index_text]} {
        set index [numbers $index_text]
    }
    set values [numbers $values]
    if {[llength $index] == 0 && [llength $values] != 1 || [llength $index] > 0 && [llength $index] != [llength $values]} {
        error "$pin $table has [llength $index] indices for [llength $values] values"
    }
    return [list $index $values]
}

# The capacitance attribute of a pin. The model puts an output's wire inside the block there, and a
# timer adds it to the load that the output's tables are read at.
proc model_pin_cap {cell pin} {
    set start [string first "pin(\"$pin\")" $cell]
    if {$start < 0} { error "no pin $pin in the model" }
    set body [group_body $cell $start]
    if {![regexp {^[^\{]*?\mcapacitance\s*:\s*([-0-9.eE+]+)\s*;} $body -> cap]} { error "$pin has no capacitance in the model" }
    return $cap
}

# Linear between the two nearest indices, as a timer reads the table
proc table_at {table load} {
    lassign $table index values
    if {[llength $index] == 0} { return [lindex $values 0] }
    if {$load < [lindex $index 0] || $load > [lindex $index end]} { error "load $load fF lies outside the table" }
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$load <= [lindex $index $i]} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# BLOCK TIMING
# write_timing_model states an input as setup and hold on the clock pin and an output as clock
# to output, both against the clock's ideal edge at the pin. The same figures come from the
# worst path of each transition: the latest arrival at the input that still meets setup, the
# earliest that still meets hold, and the arrival at the output.
proc worst_path {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] == 0} { error "no path for $args" }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

proc input_figures {port clock} {
    set period [get_property [get_clocks $clock] period]
    set figures {}
    foreach transition {rise fall} {
        set setup [worst_path -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
        set arrival [get_property [lindex [get_property $setup points] 0] arrival]
        dict set figures setup_rising $transition [expr {$period - $arrival - [get_property $setup slack]}]
        set hold [worst_path -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
        set arrival [get_property [lindex [get_property $hold points] 0] arrival]
        dict set figures hold_rising $transition [expr {$arrival - [get_property $hold slack]}]
    }
    return $figures
}

proc output_figures {port clock} {
    set figures {}
    foreach transition {rise fall} {
        set path [worst_path -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        dict set figures rising_edge $transition $arrival
    }
    return $figures
}

proc block_figures {arcs} {
    set figures {}
    foreach {port clock direction} $arcs {
        dict set figures $port [${direction}_figures $port $clock]
    }
    return $figures
}

proc check_abstract {} {
    global abstract

    lassign [read_abstract $abstract] size pins
    lassign $size width height
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set before $::failures
    set die_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    if {abs($width - [lindex $die_size 0]) > 0.0005 || abs($height - [lindex $die_size 1]) > 0.0005} {
        fail "the LEF macro is $width x $height um, the die [join $die_size { x }] um"
    }
    pass "LEF macro size $width x $height um matches the die" $before

    # The database's own pins, in microns from the die's lower left corner
    set drawn [dict create]
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set corners {}
                foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] origin {x y x y} {
                    lappend corners [ord::dbu_to_microns [expr {$value - ($origin eq "x" ? [$die xMin] : [$die yMin])}]]
                }
                lappend shapes [list [[$box getTechLayer] getName] {*}$corners]
            }
        }
        dict set drawn [$bterm getName] [list [$bterm getSigType] $shapes]
    }

    # SIGNAL PINS
    # Sides and layers as the floorplan places them: mesh and drain_out north, drain_in east,
    # the rest south.
    set before $::failures
    set signals 0
    dict for {name pin} $drawn {
        lassign $pin type shapes
        if {$type in {POWER GROUND}} continue
        incr signals
        switch -glob $name {
            mesh_* - drain_out_* { set side north; set layers {M5 M7} }
            drain_in_* { set side east; set layers {M4 M6} }
            default { set side south; set layers {M5 M7} }
        }
        if {![dict exists $pins $name]} {
            fail "$name is missing from the LEF"
            continue
        }
        set placed [dict get $pins $name shapes]
        if {[llength $placed] == 0} {
            fail "$name has no shape in the LEF"
        }
        foreach shape $placed {
            set layer [lindex $shape 0]
            set edges [edges_of $shape $width $height]
            if {$layer ni $layers || $side ni $edges} {
                fail "$name is on $layer at the [join [expr {$edges eq "" ? "inside" : $edges}] /] edge in the LEF, expected [join $layers { or }] on the $side edge"
            }
        }
        if {![same_shapes $placed $shapes]} {
            fail "$name in the LEF ([join $placed {, }]) differs from the database ([join $shapes {, }])"
        }
    }
    dict for {name pin} $pins {
        if {![dict exists $drawn $name]} {
            fail "$name is in the LEF but not in the database"
        }
    }
    pass "$signals signal pins in the LEF on their edge and layer, as in the database" $before

    # SUPPLY PINS
    foreach name {VDD VSS} use {POWER GROUND} {
        set before $::failures
        if {![dict exists $pins $name] || [dict get $pins $name use] ne $use} {
            fail "the LEF has no $use pin $name"
            continue
        }
        set placed [dict get $pins $name shapes]
        set layers [lsort -unique [lmap shape $placed {lindex $shape 0}]]
        if {$layers ne "M9"} {
            fail "$name is on [join $layers { and }] in the LEF, expected M9 only"
        }
        if {![dict exists $drawn $name] || ![same_shapes $placed [lindex [dict get $drawn $name] 1]]} {
            fail "$name in the LEF differs from the database's supply pins"
        }
        pass "$name has [llength $placed] shapes on M9, as in the database" $before
    }
}

proc check_model {} {
    global model corner tolerance

    set channel [open $model]
    set library [read $channel]
    close $channel
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $library] || ![regexp {time_unit\s*:\s*"1ps"} $library]} {
        error "$model is not in ps and fF"
    }
    if {![regexp -indices {cell\s*\(\s*"?hmt"?\s*\)\s*\{} $library match]} {
        error "$model has no cell hmt"
    }
    set cell [group_body $library [lindex $match 0]]

    # One arc of each interface: mesh, drain and APB, input and output
    set arcs {
        mesh_in1_hdr[17] clk input
        mesh_out2_hdr[60] clk output
        drain_in_data[100] clk input
        drain_out_data[200] clk output
        apb_pwdata[5] pclk input
        apb_prdata[9] pclk output
    }

    # The model's arcs carry none of the constraints' timing derates, so the block is compared
    # without them. The derated figures are printed beside them.
    set derated [block_figures $arcs]
    unset_timing_derate
    set plain [block_figures $arcs]

    foreach {port clock direction} $arcs {
        set before $::failures
        set load 0.0
        if {$direction eq "output"} {
            set external [expr {1e15 * ([sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max])}]
            set load [expr {$external + [model_pin_cap $cell $port]}]
            puts [format "FIGURE %s %s load %.3f fF, %.3f fF of it the model's pin capacitance" $corner $port $load \
                [expr {$load - $external}]]
        }
        dict for {type transitions} [dict get $plain $port] {
            dict for {transition block} $transitions {
                set table [expr {$type eq "rising_edge" ? "cell_$transition" : "${transition}_constraint"}]
                set value [table_at [model_table $cell $port $clock $type $table] $load]
                set with_derates [dict get $derated $port $type $transition]
                puts [format "FIGURE %s %s %s %s model %.2f block %.2f difference %.2f, block with derates %.2f ps" \
                    $corner $port $type $transition $value $block [expr {$value - $block}] $with_derates]
                if {abs($value - $block) > $tolerance} {
                    fail [format "%s %s %s %s is %.2f ps in the model and %.2f ps in the block, %.2f ps apart" \
                        $corner $port $type $transition $value $block [expr {$value - $block}]]
                }
            }
        }
        pass [format "%s %s arcs of %s within %.0f ps of the block" $corner $direction $port $tolerance] $before
    }
}

# SESSION
# The same SDC copy and parasitics as the model. The model leaves out the clock uncertainty, so
# it is set to zero here.
if {[catch {
    read_db $database
    source $platform/setRC.tcl
    read_spef $spef
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
} message]} {
    puts "FAIL the block could not be loaded: $message"
    exit 1
}
if {[catch check_abstract message]} {
    fail "LEF check could not run: $message"
}
if {[catch check_model message]} {
    fail "model check could not run: $message"
}
if {$failures} {
    puts "views check: $failures failures at the $corner corner"
    exit 1
}
puts "views check: all passed at the $corner corner"
exit 0
