# ECO on the routed database: extraction, repair and incremental routing

# Extracted wires of the routed layout, read for every corner
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Instance masters before repair, so that only new and resized cells move
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_instances {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Register clock pins whose transition is over the limit at any loaded
# corner, as {net {pins}} pairs. The kit's time unit is the picosecond.
proc slow_clock_leaves {limit_ps} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    if {[get_property $pin slew_max] > $limit_ps} {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $leaves
}

# Mean place of some pins, in microns
proc pin_center {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Detailed placement that moves only the given instances. The others are
# locked around it.
proc place_changed {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every signal net loses its wires ahead of a detailed route. On a routed
# database the detailed router took every net from its guides again over the
# old wires, and its first iteration reported 1.4 million violations.
proc unroute_signal_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Misses that the ECO repairs: setup at SS, hold at FF, transition, and
# clock pins over their own limit
proc eco_misses {leaves} {
  set misses {}
  if {[corner_slack SS max] < 0} {
    lappend misses "setup [format %.1f [corner_slack SS max]] ps"
  }
  if {[corner_slack FF min] < 0} {
    lappend misses "hold [format %.1f [corner_slack FF min]] ps"
  }
  if {[sta::max_slew_violation_count] > 0} {
    lappend misses "[sta::max_slew_violation_count] pins over their transition limit"
  }
  if {[dict size $leaves]} {
    lappend misses "[dict size $leaves] clock leaves over the clock pins' limit"
  }
  return $misses
}
