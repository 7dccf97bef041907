# A copy of the routed top whose M7 straps over bank 0 lose their vias to M8, on which
# ir_banks must fail
# ODB=real.odb OUT=spoiled.odb openroad -no_init -exit tests/cases/spoil_ir_banks.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set bank [[$block findInst u_bank0] getBBox]

foreach net {VDD VSS} {
  set removed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M7"} {
        continue
      }
      lassign [$box getViaXY] x y
      if {$x > [$bank xMin] && $x < [$bank xMax] && $y > [$bank yMin] && $y < [$bank yMax]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "removed $removed $net vias from M7 to M8 over u_bank0"
}

write_db $::env(OUT)
