# Gated clock branches balanced on the global route's wires

# The tree builder balances each clock gate's branch on the placement
# estimate. On the routed bank of run bank-a0-route-6 the free registers
# spread 40 ps at SS, but the gated branches' means spread from 247 to
# 330 ps, the deep trees of 64-register gates late and some small ones
# early. A branch late by more than half a buffer's delay takes its gate's
# clock from the input of the buffer that drives the gate. An early one gets
# buffers ahead of its gate. The target is the free registers' mean. Run
# between global_route -start_incremental and -end_incremental, so that the
# changed nets are routed again.
set ::unloaded_clock_buffers {}

proc balance_gated_branches {clock buffer delay_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  update_arrivals

  # Branches and the free registers
  set gated [dict create]
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    foreach pin $sinks {
      dict set gated [get_full_name $pin] 1
    }
    lappend branches $inst [mean [lmap pin $sinks {clock_arrival $pin SS}]]
  }
  set free {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $gated [get_full_name $pin]] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set time [clock_arrival $pin SS]
    if {$time ne ""} {
      lappend free $time
    }
  }
  set target [mean $free]

  # Late branches skip buffers, early ones get them
  set skipped 0
  set added 0
  set late 0
  set early 0
  foreach {inst arrival} $branches {
    set offset [expr {$arrival - $target}]
    set clock_pin [$inst findITerm CLK]
    if {$offset > $delay_ps / 2.0} {
      incr late
      for {set step 0} {$step < round($offset / $delay_ps)} {incr step} {
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "" || ![is_clock_buffer $driver]} {
          break
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {[net_driver $input] eq ""} {
          break
        }
        $clock_pin disconnect
        $clock_pin connect $input
        incr skipped
        if {[llength [[$driver getNet] getITerms]] == 1} {
          lappend ::unloaded_clock_buffers [[$driver getInst] getName]
        }
      }
    } elseif {$offset < -$delay_ps} {
      incr early
      set box [$inst getBBox]
      for {set step 0} {$step < int(-$offset / $delay_ps)} {incr step} {
        set name [unused_name gate_balance]
        set delay [odb::dbInst_create $block $master $name]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$delay findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$delay findITerm Y] connect $net
        incr added
      }
    }
  }
  puts [format "%s: free registers at %.1f ps at SS; %d late gates skipped %d buffers, %d early gates got %d buffers" \
    $clock $target $late $skipped $early $added]
}

# A buffer that a late gate skipped and that drives nothing else is removed
# only once repair is over, because the resizer stopped with EST-0104 after
# an instance was destroyed under it.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $::unloaded_clock_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[net_driver_of $inst] getNet]
    if {[llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "$removed unloaded clock buffers removed"
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
