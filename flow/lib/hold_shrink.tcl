# Hold cells shrunk to the smallest delay cell that keeps the margin

# Slowest transition at a list of pins, at any corner
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Hold cells down to the smallest delay cell that keeps the hold margin
# repair_timing -hold puts in the delay cell of the largest delay, one per
# stage: on the top of top-a0-route-6, 6,867 scan-shift hops each took one
# HB4xp67 (47 ps at FF) where about 10 ps was missing. Each hold cell, named
# hold*, is tried as each smaller cell of delay_cells, from the smallest
# area up, and keeps the first one with which the worst hold slack through
# its output stays at margin_ps or more at every corner, the setup slack
# there stays at setup_margin_ps or at what it was, and the transition at
# its output and loads stays within max_slew_ps. A smaller cell drives less,
# and on a loaded net can be slower than the larger one.
proc shrink_hold_cells {delay_cells margin_ps setup_margin_ps max_slew_ps} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {}
  foreach pattern $delay_cells {
    foreach lib_cell [get_lib_cells */$pattern] {
      set name [get_name $lib_cell]
      if {[$db findMaster $name] ne "NULL" && $name ni $masters} {
        lappend masters $name
      }
    }
  }
  # Smallest area first
  set sized [lsort -real -index 1 [lmap name $masters {
    set master [$db findMaster $name]
    list $name [expr {double([$master getWidth]) * [$master getHeight]}]
  }]]
  set order [lmap item $sized {lindex $item 0}]
  set area_before 0.0
  set area_after 0.0
  set shrunk 0
  set tried 0
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set rank [lsearch -exact $order $master]
    if {$rank < 0} {
      continue
    }
    incr tried
    set area_before [expr {$area_before + [lindex $sized $rank 1]}]
    set cell [sta::find_instance [$inst getName]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set kept $master
    set setup_floor [expr {min([get_property $output slack_max], $setup_margin_ps)}]
    for {set index 0} {$index < $rank} {incr index} {
      set candidate [lindex $order $index]
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set slack [get_property $output slack_min]
      if {$slack eq "INF" || $slack < $margin_ps} {
        continue
      }
      if {[get_property $output slack_max] < $setup_floor || [worst_slew [concat $output $loads]] > $max_slew_ps} {
        continue
      }
      set kept $candidate
      break
    }
    if {$kept ne [[$inst getMaster] getName]} {
      replace_cell $cell [lindex [get_lib_cells */$kept] 0]
    }
    if {$kept ne $master} {
      incr shrunk
    }
    set area_after [expr {$area_after + [lindex $sized [lsearch -exact $order $kept] 1]}]
  }
  puts [format "hold cells: %d of %d shrunk, area %.1f to %.1f um2" $shrunk $tried \
    [expr {$area_before / $dbu / $dbu}] [expr {$area_after / $dbu / $dbu}]]
}
