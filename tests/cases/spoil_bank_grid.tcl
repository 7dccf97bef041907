# A copy of the top's ECO database with one signal wire on M7 over bank 0, where the
# step bank_grid puts a new VDD strap, on which that step must stop
# ODB=eco.odb OUT=dir/route/final.odb openroad -no_init -exit tests/cases/spoil_bank_grid.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set box [[$block findInst u_bank0] getBBox]

# The bank's middle, 5.4 um east of the core's VDD strap that lies nearest west of it
set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
set nearest ""
foreach strap [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if {[$strap isVia] || [$strap getTechLayer] ne $m7 || [$strap getDY] < [$strap getDX]} {
    continue
  }
  set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
  if {$centre < $middle_x && ($nearest eq "" || $centre > $nearest)} {
    set nearest $centre
  }
}
set x [expr {$nearest + 5400}]

set net [odb::dbNet_create $block spoil_bank_grid]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {$middle_y - 2000}]
$encoder addPoint $x [expr {$middle_y + 2000}]
$encoder end
puts "added a 4 um M7 wire of net spoil_bank_grid at x $x over u_bank0"

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
