# ECO on the routed database: extraction, misses and threshold swaps

# Extracted wires of the routed layout, read for every corner
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Drivers of pins over their transition limit go to the SLVT flavour of the
# same cell, whose layout and pins are those of the LVT and RVT ones. Flops
# keep theirs, since a faster flop broke hold on its scan path.
proc faster_slew_drivers {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set swapped 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL faster]} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
      }
    }
  }
  return $swapped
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

# Misses that an ECO would mend: setup at SS, hold at FF, transition, and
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
  if {![llength $misses]} {
    lappend misses none
  }
  return $misses
}

# Instance masters, by instance name
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The swaps that repair made, as lines of instance and new master
proc write_swaps {masters file} {
  set channel [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
      puts $channel [list [$inst getName] $master]
      incr count
    }
  }
  close $channel
  return $count
}

proc apply_swaps {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr count
  }
  close $channel
  return $count
}

# Signal nets with two pins or more and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
