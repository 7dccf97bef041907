# A copy of a routed database with one flop moved, one SRAM turned and one power via removed,
# on which every item of check_frozen must fail
# ODB=real.odb OUT=spoiled.odb openroad -no_init -exit tests/cases/spoil_frozen.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]

# First scan flop one site to the east
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + $site_width}] $y
puts "moved [$flop getName] by one site"

# First SRAM mirrored about its vertical axis
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
$macro setPlacementStatus $status
puts "turned [$macro getName] to [$macro getOrient]"

# First via of VDD removed
foreach box [[lindex [[$block findNet VDD] getSWires] 0] getWires] {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    odb::dbSBox_destroy $box
    puts "removed a VDD via at $x $y"
    break
  }
}

write_db $::env(OUT)
