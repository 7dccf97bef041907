# Utilization, outline, channels, SLVT share and hold-buffer area of one level's final database
# BLOCK=vlsu_bank [ODB=file.odb] openroad -no_init -exit scripts/check_level.tcl

set passed 0
set failed 0
proc verdict {name faults detail} {
  if {[llength $faults]} {
    incr ::failed
    if {$detail ne ""} {
      lappend faults $detail
    }
    puts "FAIL $name: [join $faults {; }]"
  } else {
    incr ::passed
    puts "PASS $name: $detail"
  }
}

proc finish {} {
  puts "check_level $::level: $::passed targets met, $::failed missed"
  exit [expr {$::failed > 0}]
}

proc stop {name message} {
  verdict $name [list $message] ""
  finish
}

if {![info exists ::env(BLOCK)]} {
  set level unknown
  stop level "BLOCK is not set"
}
set level $::env(BLOCK)
set odb_file build/$level/route/final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}

# Targets of the specification. A partition is held to its 56% within 2 points, since its
# outline is fixed at RTL freeze from the measured cell area and the tree and repairs add a
# little after that. Its longer side may be at most 10% over the shorter.
set utilization_target 56.0
set utilization_tolerance 2.0
set max_aspect 1.10
set max_channel 10.0
set max_slvt_pct 28.0
set max_hold_pct 8.0
set partitions {vlsu_bank 1 vlsu 0}
if {![dict exists $partitions $level]} {
  stop level "no targets for $level"
}
set partition [dict get $partitions $level]

# repair_timing -hold names each buffer that it inserts holdN, and detailed placement and
# later resizing keep the name.
set hold_name {^(.*/)?hold[0-9]+$}

if {![file exists $odb_file]} {
  stop database "$odb_file does not exist"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[$block getName] ne $level} {
  stop database "$odb_file holds [$block getName], not $level"
}
puts "checking $odb_file"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Instances by kind. Cells without a signal pin are taps, fill or decap, and only taps count
# toward utilization.
set cells {}
set macros {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[signal_pins $master]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
}
if {![llength $cells]} {
  stop database "$odb_file holds no standard cell"
}
if {$unplaced} {
  stop database "$unplaced instances are not placed"
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  stop database "$odb_file has no core area (no rows)"
}

# Utilization: standard cells, taps and macros over the core
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set detail [format "%.2f%% (cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $tap_area $macro_area $core_area]
if {$partition} {
  set faults {}
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend faults [format "utilization %.2f%% is off target" $utilization]
  }
  verdict utilization $faults [format "%s; target %.0f%% within %.0f points" $detail $utilization_target $utilization_tolerance]
} else {
  puts "note utilization: $detail, not judged at the top, which is no partition"
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
set detail [format "die %.2f x %.2f um, aspect %.3f" $width $height $aspect]
if {$partition} {
  set faults {}
  if {$aspect > $max_aspect} {
    lappend faults "not near-square"
  }
  verdict outline $faults [format "%s, at most %.2f" $detail $max_aspect]
} else {
  puts "note outline: $detail, not judged at the top"
}

# Channels between the bank copies at the top: each copy's nearest neighbour, apart from it
# and at most max_channel away along the axis that separates them
if {!$partition} {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vlsu_bank"} {
      lappend banks $inst
    }
  }
  set faults {}
  set gaps {}
  if {[llength $banks] != 4} {
    lappend faults "[llength $banks] copies of vlsu_bank, expected 4"
  }
  foreach inst $banks {
    set box [$inst getBBox]
    set nearest inf
    foreach other $banks {
      if {$other eq $inst} {
        continue
      }
      set them [$other getBBox]
      set dx [expr {max([$box xMin], [$them xMin]) - min([$box xMax], [$them xMax])}]
      set dy [expr {max([$box yMin], [$them yMin]) - min([$box yMax], [$them yMax])}]
      if {$dx <= 0 && $dy <= 0} {
        lappend faults "[$inst getName] touches or overlaps [$other getName]"
      }
      set nearest [expr {min($nearest, [um [expr {max($dx, $dy)}]])}]
    }
    lappend gaps [format "%s %.2f um" [$inst getName] $nearest]
    if {$nearest > $max_channel} {
      lappend faults [format "%s is %.2f um from its nearest copy" [$inst getName] $nearest]
    }
  }
  verdict channels $faults "nearest copy [join $gaps {, }]; at most $max_channel um"
}

# SLVT share of the level's own cells. A cell of no known Vt fails the count.
set by_vt [dict create L 0 R 0 SL 0]
set unknown {}
set cell_masters {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr by_vt $vt
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
set total [llength $cells]
set slvt_pct [expr {100.0 * [dict get $by_vt SL] / $total}]
set faults {}
if {[llength $unknown]} {
  lappend faults "[llength $unknown] cells of no known Vt, such as [lindex $unknown 0]"
}
if {$slvt_pct > $max_slvt_pct} {
  lappend faults [format "SLVT share %.2f%% above %.0f%%" $slvt_pct $max_slvt_pct]
}
verdict slvt $faults [format "%d of %d cells SLVT (%.2f%%), %d LVT, %d RVT; at most %.0f%%" \
  [dict get $by_vt SL] $total $slvt_pct [dict get $by_vt L] [dict get $by_vt R] $max_slvt_pct]

# Hold-buffer area over the standard-cell area (no macros, taps, fill or decap)
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst $cells {
  if {[regexp $hold_name [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr hold_masters [$master getName]
  }
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set mix {}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  lappend mix "$count $master"
}
set faults {}
if {$hold_pct >= $max_hold_pct} {
  lappend faults [format "hold buffers %.2f%% of the cell area, not under %.0f%%" $hold_pct $max_hold_pct]
}
verdict hold_buffers $faults [format "%d hold buffers (instances named holdN by repair_timing -hold), %.1f of %.1f um2 (%.2f%%)%s; under %.0f%%" \
  $hold_count $hold_area $cell_area $hold_pct [expr {$hold_count ? " in [join [lrange $mix 0 3] {, }]" : ""}] $max_hold_pct]

finish
