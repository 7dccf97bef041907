# ECO with new and resized cells on a routed database: repair on the
# extracted wires, legalization of the changed cells and a route of their nets

# Verilog holds nets and instances in one name space, and the clock stage
# names some buffers and the nets that they drive alike. The SPEF reader
# takes such a net's nodes for the buffer's pins and times the net without
# its wire, so these nets are renamed ahead of any extraction.
proc name_nets_apart {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr count
    }
  }
  return $count
}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Master and origin of every instance, by name
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $cells
}

# Instances added, resized, swapped to another threshold flavour of the same
# layout, moved and removed since a snapshot, as lists of names
proc cell_changes {snapshot} {
  set changes [dict create added {} resized {} swapped {} moved {} removed {}]
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $snapshot $name] old_name x y
    if {[$master getName] ne $old_name} {
      set old [[ord::get_db] findMaster $old_name]
      if {[$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight] \
          && [regsub {_ASAP7_75t_\w+$} $old_name {}] eq [regsub {_ASAP7_75t_\w+$} [$master getName] {}]} {
        dict lappend changes swapped $name
      } else {
        dict lappend changes resized $name
      }
    }
    if {[$inst getOrigin] ne [list $x $y]} {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $snapshot {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc changed_cells {changes {kinds {added resized swapped moved}}} {
  set names {}
  foreach kind $kinds {
    lappend names {*}[dict get $changes $kind]
  }
  return [lsort -unique $names]
}

# One line of counts, also written to the stage's change list, which names
# every changed instance
proc report_changes {stage changes total} {
  set changed [llength [changed_cells $changes]]
  set line [format "%s: %d added, %d resized, %d swapped, %d moved, %d removed; %d of %d instances changed (%.2f%%)" \
    $stage {*}[lmap kind {added resized swapped moved removed} {llength [dict get $changes $kind]}] \
    $changed $total [expr {100.0 * $changed / $total}]]
  puts $line
  set channel [open $::build_dir/reports/$stage.changes.txt w]
  puts $channel $line
  dict for {kind names} $changes {
    foreach name $names {
      puts $channel "$kind $name"
    }
  }
  close $channel
}

# Transition and capacitance repair by resizing drivers and buffering
proc repair_transitions {slew_margin cap_margin} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}

# Hold repair with the kit's delay cells and buffers. Repair on data paths
# never touches a clock net. A cell goes in only where its loads keep
# setup_margin_ps of setup slack, and the nets in keep_out take none.
proc repair_hold {delay_cells setup_margin_ps hold_margin_ps keep_out} {
  set delay_lib_cells [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
  unset_dont_use $delay_lib_cells
  if {[llength $keep_out]} {
    set_dont_touch $keep_out
  }
  repair_timing -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps -verbose
  if {[llength $keep_out]} {
    unset_dont_touch $keep_out
  }
  set_dont_use $delay_lib_cells
}

# Nets of the input ports other than clocks
proc input_port_nets {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $sources} {
      lappend names [[$bterm getNet] getName]
    }
  }
  return [get_nets $names]
}

# Detailed placement of the named instances alone, each kept padding_sites
# clear of its neighbours on both sides. Every other placed standard cell is
# locked meanwhile and placed again afterwards.
# With dense_bin_um above 0, bins of that size whose standard cells fill
# more than dense_limit_pct of them are closed to the new cells meanwhile.
proc legalize_alone {names padding_sites {dense_bin_um 0} {dense_limit_pct 100}} {
  if {![llength $names]} {
    return
  }
  set block [ord::get_db_block]
  set blockages {}
  if {$dense_bin_um > 0} {
    set blockages [dense_bin_blockages $names $dense_bin_um $dense_limit_pct]
  }
  set cells [lmap name $names {sta::find_instance $name}]
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances $cells -left $padding_sites -right $padding_sites
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $blockages]} {
    set inside 0
    foreach name $names {
      set box [[$block findInst $name] getBBox]
      foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
          incr inside
          break
        }
      }
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    puts "legalize_alone: $inside of [llength $names] new cells in the closed bins"
  }
  check_placement -verbose
}

# Hard placement blockages over the bins of bin_um square whose standard
# cells, the named ones left out, fill more than limit_pct of them; bins
# that a macro touches are left open. A cell counts in the bin of its
# centre. The repair's buffers then land beside a crowded spot, not in it:
# in top-b0-eco-2 the router stalled at 1,271 markers, 620 of them in
# x 10 to 20 um and y 300 to 325 um, whose A0 cells filled 90.1%, 82.0%
# and 80.7% of three bins before the ECO added 79 buffers around them.
proc dense_bin_blockages {names bin_um limit_pct} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set bin [expr {round($bin_um * $dbu)}]
  set skip [dict create]
  foreach name $names {
    dict set skip $name 1
  }
  set area [dict create]
  set macro [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
          dict set macro "$i $j" 1
        }
      }
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [dict exists $skip [$inst getName]]} {
      continue
    }
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    set before [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
    dict set area $key [expr {$before + double([$box getDX]) * [$box getDY]}]
  }
  set core [$block getCoreArea]
  set blockages {}
  dict for {key filled} $area {
    if {[dict exists $macro $key]} {
      continue
    }
    lassign $key i j
    set x0 [expr {max($i * $bin, [$core xMin])}]
    set y0 [expr {max($j * $bin, [$core yMin])}]
    set x1 [expr {min(($i + 1) * $bin, [$core xMax])}]
    set y1 [expr {min(($j + 1) * $bin, [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    set pct [expr {100.0 * $filled / (double($x1 - $x0) * ($y1 - $y0))}]
    if {$pct > $limit_pct} {
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      puts [format "dense bin at %.1f %.1f um: %.1f%% filled, closed to new cells" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $pct]
    }
  }
  return $blockages
}

# Instances whose outline comes within x_um sideways and y_um up or down of
# a named one, the named ones included. With y_um at 0 only the same row
# counts. Instances are sorted into square bins first.
proc instances_near {names x_um y_um} {
  set block [ord::get_db_block]
  set x_gap [expr {round($x_um * [$block getDefUnits])}]
  set y_gap [expr {round($y_um * [$block getDefUnits])}]
  set bin [expr {10 * [$block getDefUnits]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend bins $i,$j $inst
      }
    }
  }
  set found [dict create]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $x_gap}]
    set y0 [expr {[$box yMin] - $y_gap}]
    set x1 [expr {[$box xMax] + $x_gap}]
    set y1 [expr {[$box yMax] + $y_gap}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $bins $i,$j]} {
          continue
        }
        foreach inst [dict get $bins $i,$j] {
          set other [$inst getBBox]
          if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            dict set found [$inst getName] $inst
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Signal nets on the pins of the given instances. Clock nets are left out
# unless asked for, since the tree's wires stay as they are.
proc signal_nets {insts {clocks 0}} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {!$clocks && [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Detailed route of the nets without wires. The router can stop on an old
# pin with no access point (DRT-1231) when it rips up that pin's wire near a
# change. Routed afresh, such a pin finds one, so the nets of every instance
# within distance_um of it lose their wires as well and the route runs again,
# at most attempts times in all. Each run keeps the wires of the one before.
proc route_changed_nets {drc_report distance_um {attempts 2}} {
  set command [list detailed_route -output_drc $drc_report -verbose 1]
  for {set attempt 1} {[catch {tee -variable output $command} message]} {incr attempt} {
    if {$attempt >= $attempts || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set inst [regsub {/[^/]+$} $pin {}]
    set count [destroy_wires [signal_nets [instances_near [list $inst] $distance_um $distance_um] 1]]
    puts "eco: $count more nets to route again around $inst"
  }
}
