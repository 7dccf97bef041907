# Where a level's own register spread comes from: clk arrival at each register of the level
# (bank copies left out), on the extracted wires of the routed database, grouped by the
# clock gate above the register (or none), by the leaf buffer that drives it, and by place.
# It judges nothing: it prints figures for the run records.
# BLOCK=vlsu ODB=file.odb SPEF=file.spef [CORNER=SS] [BUILD_DIR=dir] openroad -no_init -exit scripts/clock_spread.tcl

proc stop {message} {
  puts "clock_spread: $message"
  exit 1
}

foreach name {BLOCK ODB SPEF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  if {$name ne "BLOCK" && ![file exists $::env($name)]} {
    stop "$name $::env($name) does not exist"
  }
}
set level $::env(BLOCK)
if {$level ni {vlsu vlsu_bank}} {
  stop "BLOCK is '$level', not vlsu or vlsu_bank"
}
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/$level
}
set ::env(SDC_FILE) constraints/$level.func.sdc
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/cts.tcl
source flow/$level/setup.tcl
source flow/vlsu/clock_tree.tcl
# Set after the setup scripts, whose loops over the corners use the same name
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_db $::env(ODB)
read_timing $corners $vts $macro_libs
read_constraints $sdc_file
read_spef -corner $corner $::env(SPEF)
set_propagated_clock [all_clocks]
update_arrivals

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock gate above a register, or "free", found by walking up through tree buffers
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return free
    }
    set inst [$driver getInst]
    if {[is_tree_gate $inst]} {
      return [$inst getName]
    }
    if {![is_tree_buffer $inst]} {
      return free
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return free
    }
  }
}

proc leaf_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [[$candidate getInst] getName]
    }
  }
  return none
}

proc stats {values} {
  set sorted [lsort -real $values]
  return [format "%d registers, %.1f to %.1f ps, mean %.1f, spread %.1f" [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] [mean $sorted] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set all {}
set by_gate [dict create]
set by_leaf [dict create]
set by_band [dict create]
set unknown 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![is_register_clock_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set time [clock_arrival [sta_pin $iterm] $corner]
    if {$time eq ""} {
      incr unknown
      continue
    }
    lappend all $time
    set gate [gate_above $iterm]
    dict lappend by_gate [expr {$gate eq "free" ? "free" : "gated"}] $time
    if {$gate ne "free"} {
      dict lappend by_gate "gate $gate" $time
    }
    set leaf [leaf_of $iterm]
    dict lappend by_leaf $leaf $time
    lassign [$inst getLocation] x y
    set band [expr {int($y / $dbu / 50.0) * 50}]
    dict lappend by_band $band $time
  }
}
if {![llength $all]} {
  stop "no register clock pin has an arrival at $corner"
}
puts "clock_spread $level $corner: all: [stats $all]; $unknown without an arrival"
foreach group {free gated} {
  if {[dict exists $by_gate $group]} {
    puts "clock_spread $level $corner: $group: [stats [dict get $by_gate $group]]"
  }
}

# Gates and leaves ranked by their registers' mean arrival
proc ranked {groups prefix} {
  set rows {}
  dict for {name times} $groups {
    if {$prefix ne "" && ![string match "$prefix*" $name]} {
      continue
    }
    lappend rows [list $name [mean $times] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return [lsort -real -index 1 $rows]
}
set gates [ranked $by_gate "gate "]
puts "clock_spread $level $corner: [llength $gates] clock gates, by mean arrival (name, mean, registers, least, greatest):"
foreach row $gates {
  puts [format "  %-60s %7.1f %6d %7.1f %7.1f" {*}$row]
}
set leaves [ranked $by_leaf ""]
puts "clock_spread $level $corner: [llength $leaves] leaf drivers; the ten earliest and ten latest by mean arrival:"
foreach row [concat [lrange $leaves 0 9] [lrange $leaves end-9 end]] {
  lassign $row name
  set inst [$block findInst $name]
  set where ""
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    set where [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts [format "  %-60s %7.1f %6d %7.1f %7.1f %s" {*}$row $where]
}
puts "clock_spread $level $corner: by 50 um band of y (band, registers, least, mean, greatest):"
foreach band [lsort -integer [dict keys $by_band]] {
  set times [dict get $by_band $band]
  puts [format "  %4d %6d %7.1f %7.1f %7.1f" $band [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
