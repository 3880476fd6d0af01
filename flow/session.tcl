set project [file normalize [file join [file dirname [info script]] ..]]
set flow [file normalize $::env(FLOW)]
set platform [file normalize $::env(PLATFORM_DIR)]
source $platform/cells.tcl
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl

# CORNERS
# Setup is judged at SS and hold at both SS and FF. The SRAMs have one view, read at each corner.
# A session for one corner's views loads that corner alone (CORNERS=fast).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
    if {$corner ni $corners} {
        continue
    }
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${tag}_nldm_{211120,220122,220123}.lib*]] {
        read_liberty -corner $corner $file
    }
    foreach name {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
        read_liberty -corner $corner $platform/lib/NLDM/$name.lib
    }
}

proc open_stage {stage} {
    global flow platform project dont_use_cells
    read_db $flow/$stage/hmt_$stage.odb
    read_sdc $project/constraints/func.sdc
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}

# One picture a stage, of the whole block, with display options such as {Nets/Power false}
proc save_stage_image {stage args} {
    global flow
    set options {}
    foreach option $args {
        lappend options -display_option $option
    }
    save_image -resolution 0.25 {*}$options $flow/$stage/hmt_$stage.png
}
