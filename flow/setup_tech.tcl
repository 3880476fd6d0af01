#!/usr/bin/env tclsh

set kit $::env(FLOW_HOME)/platforms/asap7
set platform [file normalize [lindex $argv 0]]

# RUN-TIME COPY
file delete -force $platform
file mkdir [file dirname $platform]
file copy $kit $platform

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# CELL LISTS
# LVT is the primary flavour, so flops, clock buffers, ties, taps and fillers are LVT, and RVT is
# offered beside it. Every SLVT cell is barred, which holds the SLVT share at 0% against the 28% cap.
set flavour L
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_ASAP7_75t_*
    *_ASAP7_75t_SL
}

# DFFHQx4 is barred because it has no scan twin, so yosys maps flops to DFFHQN and the scan swap
# finds an SDFH for each. BUFx2, BUFx3 and the small inverters never drive a clock net. Clock gates
# stay barred as in the kit, so that no tool adds or resizes one. The RTL instantiates ICGx2 LVT
# and the clock tree stage sizes each gate by its load.
set clock_buffers [list BUFx4_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour BUFx12f_ASAP7_75t_$flavour]
set clock_root_buffer BUFx16f_ASAP7_75t_$flavour
set clock_inverters [list CKINVDCx8_ASAP7_75t_$flavour CKINVDCx12_ASAP7_75t_$flavour CKINVDCx16_ASAP7_75t_$flavour]
set tie_high TIEHIx1_ASAP7_75t_$flavour
set tie_low TIELOx1_ASAP7_75t_$flavour
set tap_cell TAPCELL_ASAP7_75t_$flavour
set filler_cells {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavour
}
set hold_buffer BUFx2_ASAP7_75t_$flavour

write_file $platform/cells.tcl [subst {set dont_use_cells [list [string trim [regsub -all {\s+} $dont_use " "]]]
set clock_buffers [list $clock_buffers]
set clock_root_buffer $clock_root_buffer
set clock_inverters [list $clock_inverters]
set tie_high_cell $tie_high
set tie_low_cell $tie_low
set tap_cell $tap_cell
set filler_cells [list $filler_cells]
set hold_buffer $hold_buffer
}]

# PLATFORM SETTINGS
set settings [read_file $platform/config.mk]
append settings [subst {
# TIGHTENED FOR HMT
export DONT_USE_CELLS = [string trim [regsub -all {\s+} $dont_use " "]]
export CTS_BUF_LIST = $clock_buffers
export CTS_ROOT_BUFFER = $clock_root_buffer
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
}]
write_file $platform/config.mk $settings

# PIN ACCESS
# Scan flops, clock gates and a few logic cells draw an M2 bar on some pins, joined by their own V1
# cuts to M1 fingers. A router via on such a finger can land within 23 nm of the cell's cut, which
# the V1.S.2 rule of the kit's DRC deck forbids but the tech LEF (18 nm) does not know. These pins
# are offered on their M2 bar alone, and the fingers and cuts become obstructions. Every V1 cut that
# a cell draws is grown by 5 nm in its obstruction, so that router vias keep the deck's 23 nm.
proc bar_access_only {text} {
    set result {}
    set moved {}
    set in_pin 0
    set in_port 0
    set in_obs 0
    foreach line [split $text \n] {
        set word {}
        regexp {^\s*(\S+)} $line -> word
        if {$in_port} {
            if {$word eq "END"} {
                set in_port 0
                if {$signal && [dict exists $shapes M2]} {
                    lappend result "    PORT"
                    dict for {layer items} $shapes {
                        if {$layer in {M1 V1}} {
                            foreach shape $items {
                                lappend moved [list $layer $shape]
                            }
                        } else {
                            lappend result "      LAYER $layer ;"
                            foreach shape $items {
                                lappend result "        $shape"
                            }
                        }
                    }
                } else {
                    lappend result {*}$port_lines
                }
                lappend result $line
                continue
            }
            lappend port_lines $line
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                continue
            }
            dict lappend shapes $layer [string trim $line]
            continue
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> obs_layer]} {
            lappend result $line
            continue
        }
        if {$in_obs && $obs_layer eq "V1" && $word eq "RECT"} {
            lappend result "      [grown_cut [string trim $line]]"
            continue
        }
        switch -- $word {
            MACRO {
                set moved {}
            }
            PIN {
                set in_pin 1
                set signal 1
            }
            USE {
                if {$in_pin && [regexp {POWER|GROUND} $line]} {
                    set signal 0
                }
            }
            PORT {
                set in_port 1
                set port_lines [list $line]
                set shapes [dict create]
                set layer PORT
                continue
            }
            OBS {
                set in_obs 1
                set obs_layer {}
            }
            END {
                if {$in_obs && [llength [string trim $line]] == 1} {
                    lappend result {*}[obstruction_lines $moved]
                    set moved {}
                    set in_obs 0
                } elseif {!$in_obs && [llength [string trim $line]] == 2 && $in_pin} {
                    set in_pin 0
                } elseif {[llength $moved] > 0 && [string match "END *" [string trim $line]]} {
                    lappend result "  OBS" {*}[obstruction_lines $moved] "  END"
                    set moved {}
                }
            }
        }
        lappend result $line
    }
    return [join $result \n]
}

proc grown_cut {shape} {
    if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $shape -> x1 y1 x2 y2]} {
        error "V1 shape not read: $shape"
    }
    return [format "RECT %.3f %.3f %.3f %.3f ;" \
        [expr {$x1 - 0.005}] [expr {$y1 - 0.005}] [expr {$x2 + 0.005}] [expr {$y2 + 0.005}]]
}

proc obstruction_lines {moved} {
    set lines {}
    foreach layer {M1 V1} {
        set rects {}
        foreach item $moved {
            lassign $item item_layer shape
            if {$item_layer ne $layer} {
                continue
            }
            if {$layer eq "V1"} {
                set shape [grown_cut $shape]
            }
            lappend rects "      $shape"
        }
        if {[llength $rects] > 0} {
            lappend lines "    LAYER $layer ;" {*}$rects
        }
    }
    return $lines
}

foreach path [glob $platform/lef/asap7sc7p5t_*.lef] {
    write_file $path [bar_access_only [read_file $path]]
}

# LAYER RC
# The kit estimates every clock wire at 51 ohm/um, well above M5's 19, so clock wires take M5's
# figures. M8 and M9 carry no resistance in the kit, which stops grid analysis, so they take the
# extraction rules' values and M7's capacitance. Where flow/rc_table.tcl exists, its figures,
# fitted to this block's own extraction, replace the kit's for the signal layers and vias.
set rc [read_file $platform/setRC.tcl]
set rc [regsub -line {^set_wire_rc -clock .*$} $rc {set_wire_rc -clock -layer M5}]
if {[file exists [file join [file dirname [info script]] rc_table.tcl]]} {
    append rc "\n" [read_file [file join [file dirname [info script]] rc_table.tcl]]
}
append rc {
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
}
write_file $platform/setRC.tcl $rc

puts "platform written to $platform"
