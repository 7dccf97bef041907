# Pin groups along the die edges

# Port names matching each pattern, buses in bit order
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Consecutive stretches of one edge from one end toward the other, each as
# long as its group's share of the pins, each group kept in its order
proc edge_groups {side from to groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $from
  foreach group $groups {
    set end [expr {$start + ($to - $from) * [llength $group] / double($total)}]
    set low [format %.3f [expr {min($start, $end)}]]
    set high [format %.3f [expr {max($start, $end)}]]
    set_io_pin_constraint -pin_names $group -region $side:$low-$high -group -order
    set start $end
  }
}

# A pin on the west edge at the free track of the layer nearest to a height
# (um), once the groups are placed. A free track has no pin within two
# tracks on either side.
proc place_west_pin {name layer_name target} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set taken {}
  set size {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box xMin] == 0} {
          lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
          set size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
        }
      }
    }
  }
  set wanted [expr {round($target * $dbu)}]
  set ranked [lsort -integer -index 0 [lmap y $tracks {list [expr {abs($y - $wanted)}] $y}]]
  foreach candidate $ranked {
    set y [lindex $candidate 1]
    set clear 1
    foreach other $taken {
      if {abs($other - $y) <= 2 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  place_pin -pin_name $name -layer $layer_name -pin_size $size \
    -location [list [expr {[lindex $size 0] / 2}] [expr {double($y) / $dbu}]]
}
