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
write_verilog $netlist
