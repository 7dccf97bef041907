# Registers, macros and supply wiring of an ECO's result against its start database
# START=start.odb ODB=result.odb openroad -no_init -exit scripts/check_frozen.tcl

set passed 0
set failed 0
proc verdict {name faults detail} {
  if {[llength $faults]} {
    incr ::failed
    set shown [lrange $faults 0 4]
    if {[llength $faults] > 5} {
      lappend shown "[expr {[llength $faults] - 5}] more"
    }
    puts "FAIL $name: [join $shown {; }]"
  } else {
    incr ::passed
    puts "PASS $name: $detail"
  }
}

proc finish {} {
  puts "check_frozen: $::passed checks passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc stop {name message} {
  verdict $name [list $message] ""
  finish
}

foreach name {START ODB} {
  if {![info exists ::env($name)]} {
    stop database "$name is not set"
  }
  if {![file exists $::env($name)]} {
    stop database "$::env($name) does not exist"
  }
}

# Both databases in one session, the start in a database of its own
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set start [[$start_db getChip] getBlock]
read_db $::env(ODB)
set result [ord::get_db_block]
if {[$start getName] ne [$result getName]} {
  stop database "$::env(START) holds [$start getName] and $::env(ODB) [$result getName]"
}
puts "checking $::env(ODB) against $::env(START)"
set dbu [$start getDefUnits]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Flip-flops, scan flops and latches of the kit, by master name. Clock gates belong to the
# clock tree, which the sign-off command's own frozen check holds.
set register_masters {^(DFF|SDF|DHL|DLL|ASYNC)}

proc frozen_instances {block kind} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$kind eq "macro" ? [$master isBlock] : [regexp $::register_masters [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return "[[$inst getMaster] getName] at [um $x] [um $y] [$inst getOrient]"
}

# Master, origin and orientation of every register and macro of the start
foreach {kind check} {register registers macro macros} {
  set faults {}
  set count 0
  foreach inst [frozen_instances $start $kind] {
    incr count
    set name [$inst getName]
    set other [$result findInst $name]
    if {$other eq "NULL"} {
      lappend faults "$name is gone"
    } elseif {[place_of $other] ne [place_of $inst]} {
      lappend faults "$name was [place_of $inst], is [place_of $other]"
    }
  }
  if {!$count} {
    lappend faults "the start database holds no ${kind}s"
  }
  verdict $check $faults "$count ${kind}s keep their master, place and orientation"
}

# Supply nets: every special wire and via, as layer or via, box and shape type
proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return [lsort $shapes]
}

proc describe {shape} {
  if {[lindex $shape 0] eq "via"} {
    return "[lindex $shape 1] at [um [lindex $shape 2]] [um [lindex $shape 3]]"
  }
  lassign $shape layer x0 y0 x1 y1 type
  return "$layer [string tolower $type] [um $x0] [um $y0] [um $x1] [um $y1]"
}

set faults {}
set nets 0
set shapes 0
foreach net [$start getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr nets
  set name [$net getName]
  set other [$result findNet $name]
  if {$other eq "NULL"} {
    lappend faults "supply net $name is gone"
    continue
  }
  if {[$other getSigType] ne [$net getSigType]} {
    lappend faults "$name is [$other getSigType], was [$net getSigType]"
  }
  set before [supply_shapes $net]
  set after [supply_shapes $other]
  incr shapes [llength $before]
  if {$before eq $after} {
    continue
  }
  set kept [dict create]
  foreach shape $after {
    dict incr kept $shape
  }
  set lost {}
  foreach shape $before {
    if {[dict exists $kept $shape] && [dict get $kept $shape] > 0} {
      dict incr kept $shape -1
    } else {
      lappend lost $shape
    }
  }
  set added {}
  dict for {shape left} $kept {
    lappend added {*}[lrepeat $left $shape]
  }
  lappend faults "$name lost [llength $lost] and gained [llength $added] of its [llength $before] wires and vias"
  foreach shape [lrange $lost 0 1] {
    lappend faults "$name lost [describe $shape]"
  }
  foreach shape [lrange $added 0 1] {
    lappend faults "$name gained [describe $shape]"
  }
}
foreach net [$result getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$start findNet [$net getName]] eq "NULL"} {
    lappend faults "new supply net [$net getName]"
  }
}
if {!$nets} {
  lappend faults "the start database has no supply net"
}
verdict supply $faults "$nets supply nets keep their $shapes wires and vias"

finish
