source [file join [file dirname [info script]] session.tcl]
open_stage synth
set block [ord::get_db_block]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# OUTLINE
# The die is fixed at the 3:2 outline of RTL freeze, so that a later RTL change cannot move it.
# The core height is 316 pairs of rows, which keeps the rails of both supplies on every pair,
# and a 3:2 core of 2n rows is exactly 15n sites wide.
set row_pairs 316
set core_height [expr {$row_pairs * 0.54}]
set core_width [expr {$row_pairs * 0.81}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Starting utilization counts the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO QUERIES
proc find_macro {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string first $path [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

# Coordinates are core-relative, the lower-left corner of the placed macro
proc place_sram {inst x y orientation} {
    global margin
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$margin + $x}] [expr {$margin + $y}]]
    $inst setPlacementStatus FIRM
}

# Every fakeram has its pins on its west edge, so the west macro of a pair is mirrored (MY) and
# the pins of both face the channel between them.
set small [[ord::get_db] findMaster fakeram7_128x64]
set small_width [um [$small getWidth]]
set small_height [um [$small getHeight]]
set pair_channel 12.0
set pair_width [expr {2 * $small_width + $pair_channel}]

# Macros stacked in one column stand 2.16 um (eight rows) apart. Abutted, the lowest read_data
# pin of the upper macro left its M4 wire too close to the lower macro's outline (run F5's four
# remaining router markers).
set stack_gap 2.16

# DRAIN BUFFER
# A 2 x 2 block on the east edge, all pins facing the central channel, which opens south to the
# drain-in registers beside the drain_in pins and north to the drain-out registers.
set drain [[ord::get_db] findMaster fakeram7_64x256]
set drain_width [um [$drain getWidth]]
set drain_height [um [$drain getHeight]]
set drain_channel 16.0
set drain_in_band 40.0
set drain_x [expr {$core_width - 2 * $drain_width - $drain_channel}]
set drain_east [expr {$core_width - $drain_width}]
set drain_top [expr {$drain_in_band + 2 * $drain_height + $stack_gap}]
set drain_out_band [expr {$core_height - $drain_top}]
if {$drain_out_band < 25.0} {
    error [format "the drain-out band is %.1f um, under the 25 um its registers need" $drain_out_band]
}
set drain_upper [expr {$drain_in_band + $drain_height + $stack_gap}]
place_sram [find_macro fakeram7_64x256 {u_xfer.g_drain[0].}] $drain_x $drain_upper MY
place_sram [find_macro fakeram7_64x256 {u_xfer.g_drain[1].}] $drain_east $drain_upper R0
place_sram [find_macro fakeram7_64x256 {u_xfer.g_drain[2].}] $drain_x $drain_in_band MY
place_sram [find_macro fakeram7_64x256 {u_xfer.g_drain[3].}] $drain_east $drain_in_band R0

# FORWARDING TABLE
# The four bank pairs form a 2 x 2 block centred under the four lanes (x 0 to 180) and below the
# lane band, banks 0 and 1 above 2 and 3, with the crossbar in the channel between the rows.
set lane_band 30.0
set crossbar_channel 12.0
set table_width [expr {2 * $pair_width}]
set table_height [expr {2 * $small_height + $crossbar_channel}]
set table_x [expr {90.0 - $table_width / 2}]
set table_y [expr {$core_height - $lane_band - $table_height}]
if {$table_x + $table_width > $drain_x - 10.0} {
    error "the forwarding table comes within 10 um of the drain buffer"
}
foreach bank {0 1 2 3} {
    set x [expr {$table_x + ($bank % 2) * $pair_width}]
    set y [expr {$table_y + ($bank < 2 ? $small_height + $crossbar_channel : 0)}]
    place_sram [find_macro fakeram7_128x64 "u_ftable.g_bank\[$bank\].g_way\[0\]."] $x $y MY
    place_sram [find_macro fakeram7_128x64 "u_ftable.g_bank\[$bank\].g_way\[1\]."] \
        [expr {$x + $small_width + $pair_channel}] $y R0
}

# DIRECTORY BUFFER
# Two facing pairs abut the drain block's west side, back to back with it, and sit 10 um below
# the forwarding table, between the drain-in registers and the sequencer.
set directory_x [expr {$drain_x - $pair_width}]
set directory_y [expr {$table_y - 10.0 - 2 * $small_height - $stack_gap}]
set directory_east [expr {$directory_x + $small_width + $pair_channel}]
if {$directory_y < 20.0} {
    error [format "the directory buffer starts at y %.1f, under 20 um from the south edge" $directory_y]
}
set directory_upper [expr {$directory_y + $small_height + $stack_gap}]
place_sram [find_macro fakeram7_128x64 {u_xfer.g_directory[0].}] $directory_x $directory_upper MY
place_sram [find_macro fakeram7_128x64 {u_xfer.g_directory[1].}] $directory_east $directory_upper R0
place_sram [find_macro fakeram7_128x64 {u_xfer.g_directory[2].}] $directory_x $directory_y MY
place_sram [find_macro fakeram7_128x64 {u_xfer.g_directory[3].}] $directory_east $directory_y R0

# PROFILER
# Two facing pairs along the south-west corner, flush with both edges.
set profiler [[ord::get_db] findMaster fakeram_256x64]
set profiler_width [um [$profiler getWidth]]
set profiler_height [um [$profiler getHeight]]
set profiler_pair [expr {2 * $profiler_width + $pair_channel}]
foreach bank {0 1 2 3} {
    set x [expr {($bank / 2) * $profiler_pair + ($bank % 2) * ($profiler_width + $pair_channel)}]
    place_sram [find_macro fakeram_256x64 "u_profiler.g_bank\[$bank\]."] $x 0 [expr {$bank % 2 ? "R0" : "MY"}]
}
set profiler_east [expr {2 * $profiler_pair}]
if {$table_y - $profiler_height < 20.0} {
    error "less than 20 um between the profiler and the forwarding table"
}

# CHANNELS
# Each channel between facing macros is at least 10 um wide, and its open ends carry soft
# blockages, so that global placement leaves room for the wires that enter it.
proc add_channel {west east} {
    global block
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set x0 [$west_box xMax]
    set x1 [$east_box xMin]
    if {$x1 - $x0 < [dbu 10.0]} {
        error "channel between [$west getName] and [$east getName] is under 10 um"
    }
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    set core [$block getCoreArea]
    set mouth [dbu 4.0]
    if {$y0 > [$core yMin]} {
        [odb::dbBlockage_create $block $x0 $y0 $x1 [expr {$y0 + $mouth}]] setSoft
    }
    if {$y1 < [$core yMax]} {
        [odb::dbBlockage_create $block $x0 [expr {$y1 - $mouth}] $x1 $y1] setSoft
    }
}

foreach bank {0 1 2 3} {
    add_channel [find_macro fakeram7_128x64 "u_ftable.g_bank\[$bank\].g_way\[0\]."] \
        [find_macro fakeram7_128x64 "u_ftable.g_bank\[$bank\].g_way\[1\]."]
}
foreach {west east} {0 1 2 3} {
    add_channel [find_macro fakeram7_128x64 "u_xfer.g_directory\[$west\]."] \
        [find_macro fakeram7_128x64 "u_xfer.g_directory\[$east\]."]
    add_channel [find_macro fakeram7_64x256 "u_xfer.g_drain\[$west\]."] \
        [find_macro fakeram7_64x256 "u_xfer.g_drain\[$east\]."]
    add_channel [find_macro fakeram_256x64 "u_profiler.g_bank\[$west\]."] \
        [find_macro fakeram_256x64 "u_profiler.g_bank\[$east\]."]
}

# PINS
# Pins alternate between the two layers of their edge, M5 and M7 on the north and south edges and
# M4 and M6 on the east edge, and are spread evenly over their segment in the order given. A pin
# is one minimum width wide and an odd number of minimum widths long, because the deck rejects
# a shape whose width is an even multiple of the layer's minimum (rules M4.W.3 to M6.W.3). Its
# long side runs along the layer's direction, into the die, or the router finds no access point.
set pin_sizes {M4 {0.024 0.168} M5 {0.024 0.168} M6 {0.032 0.160} M7 {0.032 0.160}}

proc place_pin_row {names edge from to layers} {
    global margin die_width die_height pin_sizes
    set count [llength $names]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$margin + $from + ($index + 0.5) * $pitch}]
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            east { set location [list $die_width $along] }
        }
        set size [dict get $pin_sizes $layer]
        if {$edge eq "east"} {
            set size [lreverse $size]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Each lane's inputs and outputs are interleaved bit by bit over its own 45 um of the north edge
set lane_segment 45.0
foreach lane {0 1 2 3} {
    set inputs [concat mesh_in${lane}_valid [bus mesh_in${lane}_vc 2] [bus mesh_in${lane}_hdr 96] \
        [bus mesh_out${lane}_credit 2]]
    set outputs [concat mesh_out${lane}_valid [bus mesh_out${lane}_vc 2] [bus mesh_out${lane}_hdr 96] \
        [bus mesh_in${lane}_credit 3]]
    set names {}
    foreach input $inputs output $outputs {
        lappend names {*}[concat $input $output]
    }
    place_pin_row $names north [expr {$lane * $lane_segment}] [expr {($lane + 1) * $lane_segment}] {M5 M7}
}

# drain_out leaves north above the drain block, east of the last lane's segment, and drain_in
# enters east beside its registers
set drain_out [concat drain_out_valid drain_out_credit [bus drain_out_tag 6] [bus drain_out_data 256]]
set drain_out_from [expr {max($drain_x, 4 * $lane_segment + 2.0)}]
place_pin_row $drain_out north $drain_out_from $core_width {M5 M7}
set drain_in [concat drain_in_valid drain_in_credit [bus drain_in_tag 6] [bus drain_in_data 256]]
place_pin_row $drain_in east 0 $drain_in_band {M4 M6}

# APB, scan, clocks and resets share the south edge between the profiler and the drain block,
# with clk near the middle of the core.
set south [concat [bus scan_in 16] pclk preset_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
    [bus apb_pwdata 32] clk rst_n scan_en [bus apb_prdata 32] apb_pready apb_pslverr [bus scan_out 16]]
place_pin_row $south south [expr {$profiler_east + 4.0}] [expr {$drain_x - 4.0}] {M5 M7}

# ROWS, TAPS AND ENDCAPS
# Rows stop 2 um from every macro, which is the halo that keeps cells off the macro edges.
cut_rows -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# REPORT
puts [format "die %.2f x %.2f um, drain-out band %.1f um, directory buffer at y %.1f" \
    $die_width $die_height $drain_out_band $directory_y]
write_db $flow/floorplan/hmt_floorplan.odb
save_stage_image floorplan
