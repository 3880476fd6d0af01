#!/usr/bin/env tclsh

if {$argc != 1} {
    puts "FAIL usage: check_setup.tcl PLATFORM_COPY"
    exit 2
}
set copy [lindex $argv 0]
if {![info exists ::env(FLOW_HOME)]} {
    puts "FAIL FLOW_HOME is not set, so the kit's platform cannot be found"
    exit 1
}
set kit $::env(FLOW_HOME)/platforms/asap7

# FILES
set missing 0
foreach file [list $kit/config.mk $copy/config.mk $copy/cells.tcl] {
    if {![file readable $file]} {
        puts "FAIL no file at $file"
        incr missing
    }
}
if {$missing} {
    exit 1
}

proc slurp {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# MAKEFILE VALUES
# Only plain assignments are evaluated. An assignment of a watched variable inside a conditional,
# or a value that refers to a variable other than PLATFORM_DIR, is reported as unreadable rather
# than guessed.
proc make_values {file names platform} {
    set text [regsub -all {\\\n} [slurp $file] " "]
    set values [dict create]
    set depth 0
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {[regexp {^(ifeq|ifneq|ifdef|ifndef)\M} $line]} {
            incr depth
            continue
        }
        if {$line eq "endif"} {
            incr depth -1
            continue
        }
        if {![regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\+=|\?=|::=|:=|=)\s*(.*)$} $line -> name operator value]} {
            continue
        }
        if {$name ni $names} {
            continue
        }
        if {$depth > 0} {
            error "$file line $number sets $name inside a conditional"
        }
        set value [string map [list {$(PLATFORM_DIR)} $platform] $value]
        if {[string first {$} $value] >= 0} {
            error "$file line $number sets $name from another variable"
        }
        switch -- $operator {
            += {
                if {[dict exists $values $name]} {
                    dict set values $name "[dict get $values $name] $value"
                } else {
                    dict set values $name $value
                }
            }
            ?= {
                if {![dict exists $values $name]} {
                    dict set values $name $value
                }
            }
            default {
                dict set values $name $value
            }
        }
    }
    return $values
}

set watched {DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER TECH_LEF}
if {[catch {make_values $kit/config.mk $watched $kit} kit_values]} {
    puts "FAIL kit settings unreadable: $kit_values"
    exit 1
}
if {[catch {make_values $copy/config.mk $watched $copy} copy_values]} {
    puts "FAIL copy settings unreadable: $copy_values"
    exit 1
}
foreach name {DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER TECH_LEF} {
    if {![dict exists $kit_values $name]} {
        puts "FAIL the kit's $kit/config.mk does not set $name"
        exit 1
    }
}

# The values judged must be the ones the set-up wrote, not the kit's lines above them
if {[string first "# TIGHTENED FOR HMT" [slurp $copy/config.mk]] < 0} {
    fail "$copy/config.mk has no TIGHTENED FOR HMT block, so the set-up did not write it"
}

# DONT-USE LIST
# A kit pattern is kept when the copy holds it as it is, or holds a broader pattern that matches
# it as text. The broader match is taken only where both use no wildcard but '*', because only
# then does it bar every cell that the kit's pattern bars.
proc covered {pattern patterns} {
    foreach candidate $patterns {
        if {$candidate eq $pattern} {
            return 1
        }
        if {![regexp {[?\[\]\\]} $candidate$pattern] && [string match $candidate $pattern]} {
            return 1
        }
    }
    return 0
}

proc check_dont_use {where patterns kit_patterns} {
    set kept 0
    foreach pattern $kit_patterns {
        if {[covered $pattern $patterns]} {
            incr kept
        } else {
            fail "$where misses the kit's dont-use pattern $pattern"
        }
    }
    return $kept
}

set kit_patterns [dict get $kit_values DONT_USE_CELLS]
set before $failures
if {![dict exists $copy_values DONT_USE_CELLS]} {
    fail "$copy/config.mk does not set DONT_USE_CELLS"
} else {
    check_dont_use "DONT_USE_CELLS in $copy/config.mk" [dict get $copy_values DONT_USE_CELLS] $kit_patterns
}

# The OpenROAD stages take their dont-use list from cells.tcl, so it is held to the kit as well
set reader [interp create -safe]
if {[catch {$reader eval [slurp $copy/cells.tcl]; $reader eval {set dont_use_cells}} stage_patterns]} {
    fail "$copy/cells.tcl does not set dont_use_cells: $stage_patterns"
} else {
    check_dont_use "dont_use_cells in $copy/cells.tcl" $stage_patterns $kit_patterns
}
interp delete $reader
if {$failures == $before} {
    puts "PASS every dont-use pattern of the kit is kept ([llength $kit_patterns] patterns)"
}

# ROUTING LAYERS
# Layers are ordered as the kit's technology LEF lists its routing layers.
set tech_lef [dict get $kit_values TECH_LEF]
if {![file readable $tech_lef]} {
    puts "FAIL no file at $tech_lef"
    exit 1
}
set layers {}
set current ""
foreach line [split [slurp $tech_lef] \n] {
    set line [regsub {#.*$} $line ""]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set current $name
    } elseif {$current ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        if {$type eq "ROUTING"} {
            lappend layers $current
        }
        set current ""
    }
}
if {[llength $layers] < 2} {
    puts "FAIL $tech_lef lists [llength $layers] routing layers"
    exit 1
}

proc level {layer where} {
    global layers
    set index [lsearch -exact $layers $layer]
    if {$index < 0} {
        fail "$where names $layer, which is no routing layer of the kit"
    }
    return $index
}

set before $failures
foreach {name side} {MIN_ROUTING_LAYER below MAX_ROUTING_LAYER above MIN_CLK_ROUTING_LAYER below} {
    if {![dict exists $copy_values $name]} {
        fail "$copy/config.mk does not set $name"
        continue
    }
    set layer [string trim [dict get $copy_values $name]]
    set kit_layer [string trim [dict get $kit_values $name]]
    set index [level $layer "$name in $copy/config.mk"]
    set kit_index [level $kit_layer "$name in $kit/config.mk"]
    if {$index < 0 || $kit_index < 0} {
        continue
    }
    if {($side eq "below" && $index < $kit_index) || ($side eq "above" && $index > $kit_index)} {
        fail "$name $layer lies $side the kit's $kit_layer"
    }
}

# The clock range must also stay inside the signal range of the copy
if {$failures == $before} {
    set clock_low [lsearch -exact $layers [string trim [dict get $copy_values MIN_CLK_ROUTING_LAYER]]]
    set signal_low [lsearch -exact $layers [string trim [dict get $copy_values MIN_ROUTING_LAYER]]]
    set signal_high [lsearch -exact $layers [string trim [dict get $copy_values MAX_ROUTING_LAYER]]]
    if {$signal_low > $signal_high} {
        fail "MIN_ROUTING_LAYER lies above MAX_ROUTING_LAYER in $copy/config.mk"
    } elseif {$clock_low < $signal_low || $clock_low > $signal_high} {
        fail "MIN_CLK_ROUTING_LAYER lies outside the signal layers in $copy/config.mk"
    } else {
        puts [format "PASS signals on %s to %s and clocks from %s, inside the kit's %s to %s" \
            [dict get $copy_values MIN_ROUTING_LAYER] [dict get $copy_values MAX_ROUTING_LAYER] \
            [dict get $copy_values MIN_CLK_ROUTING_LAYER] [dict get $kit_values MIN_ROUTING_LAYER] \
            [dict get $kit_values MAX_ROUTING_LAYER]]
    }
}

if {$failures} {
    puts "set-up check: $failures failures"
    exit 1
}
puts "set-up check: the copy only tightens the kit"
exit 0
