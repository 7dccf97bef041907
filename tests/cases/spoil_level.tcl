# A spoiled copy of a level's database, on which every target of check_level must fail
# ODB=real.odb OUT=spoiled.odb openroad -no_init -exit tests/cases/spoil_level.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Outline half as wide again
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 3 * [$die dx] / 2}] [$die yMax]]

# Every buffer renamed as a hold buffer, a third of the other cells to SLVT, and a quarter
# of the rest removed
set count 0
set renamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
    continue
  }
  if {[regexp {^(TAP|FILL|DECAP)} $base]} {
    continue
  }
  incr count
  if {[regexp {^(BUF|HB)} $base]} {
    $inst rename hold[incr renamed]
  } elseif {$count % 3 == 0} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  } elseif {$count % 4 == 1 && ![regexp {^(DFF|SDF|ICG|TIE)} $base]} {
    odb::dbInst_destroy $inst
  }
}

# At the top, the southern bank copy 5 um further south
set south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vlsu_bank" && ($south eq "" || [lindex [$inst getLocation] 1] < [lindex [$south getLocation] 1])} {
    set south $inst
  }
}
if {$south ne ""} {
  set status [$south getPlacementStatus]
  $south setPlacementStatus PLACED
  lassign [$south getLocation] x y
  $south setLocation $x [expr {$y - 5 * $dbu}]
  $south setPlacementStatus $status
}

write_db $::env(OUT)
puts "spoiled copy of [$block getName] in $::env(OUT)"
