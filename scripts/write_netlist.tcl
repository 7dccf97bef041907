# Verilog netlist of a database, without physical-only cells

set database $::env(ODB)
set netlist $::env(NETLIST)
if {![file exists $database]} {
  puts "ERROR: missing database $database"
  exit 1
}

read_db $database
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "wrote $netlist from $database"
