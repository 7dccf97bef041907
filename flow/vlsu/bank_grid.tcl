# vlsu: M7 and M8 supply straps over the bank copies at half the core's pitch
#
# The floorplan's core grid crosses the bank copies with M7 straps of each
# supply every 10.8 um, twice grid_pitch, and M8 straps every 21.6 um,
# upper_grid_pitch, and the banks' M6 supply pins join M7 there. The
# sign-off's drop analysis draws each bank copy's current (57.9 mW) from the
# middle of each of its 24 M6 pin straps of a net. That middle lies 4.96 um
# of 0.288 um M6 from the nearest VDD strap and 5.1 um from the nearest VSS
# strap, and the analysis read 3.44% on VDD and 3.03% on VSS there in the
# sign-off runs of signoff-clean-2, against the top's 2%. About 2.3 mA runs
# along each of those segments, and then up to 10.8 um along M7 to the
# nearest M8 strap; the two make most of the drop.
#
# This step adds a strap of each supply halfway between each pair of the
# core's M7 straps over each bank copy, so that the banks' pins join M7
# every 5.4 um, as the reorder SRAMs' do, and the middle of each pin lies
# within 0.44 um of a strap. It then adds an M8 strap of each supply halfway
# between each pair of the core's M8 straps over the bank, so that M7 meets
# M8 every 10.8 um there. Each new strap is a copy of its neighbour on the
# low side, moved by half the pitch and cut to the bank's outline, with the
# neighbour's vias in that span: down to the bank's M6 pins and up to M8
# for M7, and down to M7 and up to M9 for M8. The bank's pins and the straps
# across are uniform over a bank, so the copied vias meet the same shapes.
#
# The step runs on the final routed database because no signal wire of the
# top runs on M7 over a bank and M8 carries only supplies. It stops if a
# signal wire or via on M7 comes within the layer's spacing of a new strap,
# if a bank copy gets no strap, or if check_power_grid finds a shape that is
# not connected. The signal wires, the extraction and the netlist stay as
# they are; the database and DEF are written again.

source flow/lib/kit.tcl
source flow/vlsu/setup.tcl

proc stop {message} {
  puts "bank_grid: $message"
  exit 1
}

read_db $build_dir/route/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set m7 [$tech findLayer M7]
set spacing [$m7 getSpacing]

# The bank copies
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank} {
    set box [$inst getBBox]
    lappend outlines [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $outlines]} {
  stop "no instance of $bank"
}

# One layer's new straps and their vias over each bank copy, net by net.
# vertical: the layer's straps run along y and the copy moves east; else
# they run along x and the copy moves north. shift: the distance of the
# move, half the core's pitch on that layer.
set added {}
set straps_added 0
set vias_added 0
proc add_straps {layer vertical shift} {
  global block outlines added straps_added vias_added
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swires [$net getSWires]
    if {[llength $swires] != 1} {
      stop "$name has [llength $swires] special wires, not 1"
    }
    set swire [lindex $swires 0]
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      } elseif {[[$box getTechLayer] getName] eq $layer && ([$box getDY] > [$box getDX]) == $vertical} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
    # Along the straps (a) and across them (c), in the database's box order
    set a0 [expr {$vertical ? 1 : 0}]
    set a1 [expr {$a0 + 2}]
    set c0 [expr {$vertical ? 0 : 1}]
    set c1 [expr {$c0 + 2}]
    foreach outline $outlines {
      set inst [lindex $outline 0]
      set bounds [lrange $outline 1 4]
      # The core's straps over this bank copy, from low to high across
      set over {}
      foreach strap $straps {
        if {[lindex $strap $c0] >= [lindex $bounds $c0] && [lindex $strap $c1] <= [lindex $bounds $c1]
            && [lindex $strap $a0] < [lindex $bounds $a1] && [lindex $strap $a1] > [lindex $bounds $a0]} {
          lappend over $strap
        }
      }
      set over [lsort -integer -index $c0 $over]
      set count 0
      for {set k 0} {$k + 1 < [llength $over]} {incr k} {
        set strap [lindex $over $k]
        if {[lindex $over [expr {$k + 1}] $c0] - [lindex $strap $c0] != 2 * $shift} {
          continue
        }
        set centre [expr {([lindex $strap $c0] + [lindex $strap $c1]) / 2}]
        set new [lrange $strap 0 3]
        lset new $c0 [expr {[lindex $strap $c0] + $shift}]
        lset new $c1 [expr {[lindex $strap $c1] + $shift}]
        lset new $a0 [expr {max([lindex $bounds $a0], [lindex $strap $a0])}]
        lset new $a1 [expr {min([lindex $bounds $a1], [lindex $strap $a1])}]
        odb::dbSBox_create $swire [[lindex $strap 4] getTechLayer] {*}$new STRIPE
        lappend added [list $layer {*}$new]
        incr count
        incr straps_added
        foreach via $vias {
          set xy [$via getViaXY]
          set box [list [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
          if {[lindex $xy $c0] != $centre || [lindex $box $a0] < [lindex $new $a0] || [lindex $box $a1] > [lindex $new $a1]} {
            continue
          }
          lset xy $c0 [expr {[lindex $xy $c0] + $shift}]
          set block_via [$via getBlockVia]
          set definition [expr {$block_via ne "NULL" ? $block_via : [$via getTechVia]}]
          odb::dbSBox_create $swire $definition {*}$xy STRIPE
          incr vias_added
        }
      }
      if {!$count} {
        stop "$inst got no $name strap on $layer"
      }
      puts "bank_grid: $inst $name: $count straps added on $layer between [llength $over] of the core's"
    }
  }
}

# M7 first, so that the M8 straps that the new ones copy carry vias down to
# every M7 strap
add_straps M7 1 [expr {round($grid_pitch * $dbu)}]
add_straps M8 0 [expr {round($upper_grid_pitch / 2 * $dbu)}]

# No signal shape on M7 near a new strap
set clashes 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {"M7" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        foreach new $added {
          lassign $new layer nx0 ny0 nx1 ny1
          if {$layer ne "M7"} {
            continue
          }
          if {$bx1 + $spacing > $nx0 && $bx0 - $spacing < $nx1 && $by1 + $spacing > $ny0 && $by0 - $spacing < $ny1} {
            puts "bank_grid: [$net getName] has an M7 shape at ($bx0 $by0 $bx1 $by1) by a new strap"
            incr clashes
          }
        }
      }
    }
  }
}
if {$clashes} {
  stop "$clashes signal shapes on M7 lie by the new straps"
}
puts "bank_grid: $straps_added straps and $vias_added vias added; no signal shape on M7 by them"

foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name} result]} {
    stop "check_power_grid $name: $result"
  }
  if {$result != 1} {
    stop "check_power_grid $name found shapes that are not connected"
  }
}

write_db $build_dir/route/final.odb
write_def $build_dir/route/final.def
puts "bank_grid: final database and DEF written again"
