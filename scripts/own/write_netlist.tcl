if {$argc != 2} {
    puts "FAIL usage: write_netlist.tcl DATABASE NETLIST"
    exit 2
}
lassign $argv database netlist
if {![file exists $database]} {
    puts "FAIL no database at $database"
    exit 1
}
read_db $database
file mkdir [file dirname $netlist]

# Taps, fillers and decaps have no function and no simulation model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $netlist
