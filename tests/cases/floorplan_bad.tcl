# Writes a copy of the placed database with one fault of each kind that the floorplan check
# must find: a rotated macro, a pin on a wrong layer and edge, a macro off its supply, signal
# routing allowed up to M8, and a scan chain cut before its seventh flop.
set flow [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "build/flow"}]
read_db $flow/place/hmt_place.odb
set block [ord::get_db_block]

set macro [$block findInst {u_xfer.g_directory\[0\].u_sram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R90

place_pin -pin_name {mesh_in2_hdr[5]} -layer M4 -location {10 0} -pin_size {0.048 0.192} -force_to_die_boundary

[[$block findInst {u_profiler.g_bank\[1\].u_sram.u_macro}] findITerm VDD] disconnect

$block setMaxRoutingLayer 8

set buffer [[[[$block findBTerm {scan_in[3]}] getNet] getITerms] getInst]
set net [[$buffer findITerm Y] getNet]
for {set step 0} {$step < 7} {incr step} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set cut $iterm
        }
    }
    set net [[[$cut getInst] findITerm QN] getNet]
}
$cut disconnect

file mkdir $flow/check-bad
write_db $flow/check-bad/hmt_place.odb
