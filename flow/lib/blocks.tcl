# Hardened blocks on the top's clock tree

# A block's insertion delay (ps) at one corner, from the file that its own
# build writes ("CORNER mean least greatest" lines)
proc block_insertion {file corner} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $corner} {
      return [lindex $line 1]
    }
  }
  error "$file: no insertion delay for corner $corner"
}

# A chain of count buffers ahead of one clock pin, placed at the pin, made in
# the database directly as in trim_gated_branches
proc add_clock_delay {iterm master prefix count} {
  set block [ord::get_db_block]
  lassign [iterm_center $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::block_delay_count]
    set name ${prefix}_$number
    set delay [odb::dbInst_create $block $master $name]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$delay findITerm Y] connect $net
  }
}

# Each block's pin is delayed by buffers at the pin until the pin's arrival
# plus the block's mean insertion delay meets the top's registers' mean at
# SS, within the tolerance. The first round asks for two thirds of the
# buffers that the gap needs at 20 ps each, and each later round for what
# the gap left needs at the delay that a buffer was measured to add.
set ::block_delay_count 0
proc align_block_clocks {master clock buffer insertion_file tolerance_ps} {
  set insertion [block_insertion $insertion_file SS]
  set target [expr {[lindex [register_latency $clock SS] 1] - $insertion}]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set step 20.0
  set instances [get_cells -filter "ref_name == $master" *]
  foreach inst $instances {
    dict set added [get_full_name $inst] 0
  }
  set batch [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set before [dict create]
    set pending 0
    foreach inst $instances {
      set name [get_full_name $inst]
      set gap [expr {$target - [clock_arrival [get_pins $name/$clock] SS]}]
      dict set before $name $gap
      if {$gap <= $tolerance_ps} {
        continue
      }
      set count [expr {max(1, int(round($gap / $step / ($round == 0 ? 1.5 : 1.0))))}]
      if {$round > 0 && $gap < $step / 2} {
        continue
      }
      add_clock_delay [[[ord::get_db_block] findInst $name] findITerm $clock] $buffer_master block_clock_delay $count
      dict incr added $name $count
      dict set batch $name $count
      incr pending
    }
    if {!$pending} {
      break
    }
    estimate_parasitics -placement
    update_arrivals
    set steps {}
    foreach inst $instances {
      set name [get_full_name $inst]
      if {[dict exists $batch $name] && [dict get $batch $name]} {
        set gap [expr {$target - [clock_arrival [get_pins $name/$clock] SS]}]
        lappend steps [expr {([dict get $before $name] - $gap) / [dict get $batch $name]}]
      }
    }
    set batch [dict create]
    set step [mean $steps]
  }
  foreach inst $instances {
    set name [get_full_name $inst]
    foreach scene {SS FF} {
      set registers [lindex [register_latency $clock $scene] 1]
      set pin [clock_arrival [get_pins $name/$clock] $scene]
      puts [format "%s: %d buffers at %s; pin at %.1f ps at %s, %.1f ps ahead of the top's registers (block insertion %.1f)" \
        $name [dict get $added $name] $clock $pin $scene [expr {$registers - $pin}] [block_insertion $insertion_file $scene]]
    }
  }
}

# Buffers every spacing um along a path of points, as their locations (dbu)
proc points_along {path spacing} {
  set points {}
  set carried $spacing
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$spacing - $carried}]
    while {$position < $length} {
      set fraction [expr {$position / double($length)}]
      lappend points [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
      set position [expr {$position + $spacing}]
    }
    set carried [expr {$length - ($position - $spacing)}]
  }
  lappend points [lrange $path end-1 end]
  return $points
}

# The banks' clock pins come off the net ahead of the tree, since the tree
# builder balanced them against their latest register (the timing view's
# max_clock_tree_path, 397 ps) and gave every other branch up to twelve
# delay buffers to match. Those chains speed up at FF far more than the
# wires of the bank branches, and the top's registers then spread 116 ps
# further at FF than at SS, which hold repair could not make up. Each bank
# pin is fed instead by a chain of buffers from the clock port, one every
# spacing um: across to the middle of the logic strip, along it, and across
# to the pin. Returns the chains' first buffers' input pins.
proc route_block_clocks {detached port buffer spacing_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $buffer]
  set port_net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set x0 [$box xMax]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set heads {}
  foreach item $detached {
    lassign $item name pin_name
    set iterm [[$block findInst $name] findITerm $pin_name]
    lassign [iterm_center $iterm] xp yp
    set middle [expr {($x0 + $xp) / 2}]
    set end [expr {$xp - round(2.0 * $dbu)}]
    set path [list $x0 $y0 $middle $y0 $middle $yp $end $yp]
    set net $port_net
    set count 0
    foreach point [points_along $path [expr {round($spacing_um * $dbu)}]] {
      set buffer_name block_clock_[incr ::block_delay_count]
      set inst [odb::dbInst_create $block $master $buffer_name]
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      if {!$count} {
        lappend heads [$inst findITerm A]
      }
      set net [odb::dbNet_create $block $buffer_name]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      incr count
    }
    $iterm connect $net
    puts "$name: $count buffers from $port"
  }
  estimate_parasitics -placement
  return $heads
}

# When the banks' chains reach them later than the top's registers less the
# banks' insertion delay, the register tree is delayed at its root by the
# difference, in buffers ahead of every pin that the port drives outside the
# chains
proc delay_register_tree {port heads blocks clock buffer insertion_file} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set insertion [block_insertion $insertion_file SS]
  # A BUFx12 at the root adds about 22 ps at SS with the clock wires at their
  # extracted resistance. Each round adds what the gap asks for at the delay
  # that the round before measured. The 10 ps more leaves the banks early, for
  # the buffers at their pins to make up.
  set step 22.0
  set added 0
  set late [blocks_late $blocks $clock $insertion]
  puts [format "%s: the banks' registers %.1f ps after the top's" $clock $late]
  for {set round 0} {$round < 3} {incr round} {
    set count [expr {int(ceil(($late + 10.0) / $step))}]
    if {$count <= 0} {
      break
    }
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {$iterm ni $heads && [$iterm isInputSignal]} {
        add_clock_delay $iterm $master register_clock_delay $count
      }
    }
    estimate_parasitics -placement
    set before $late
    set late [blocks_late $blocks $clock $insertion]
    set step [expr {max(10.0, ($before - $late) / $count)}]
    incr added $count
  }
  puts [format "%s: %d buffers at the register tree's root; the banks' registers %.1f ps after the top's" $clock $added $late]
}

# How late (ps) the latest block's registers are against the top's at SS
proc blocks_late {blocks clock insertion} {
  set registers [lindex [register_latency $clock SS] 1]
  set late -1e9
  foreach inst $blocks {
    set arrival [clock_arrival [get_pins [get_full_name $inst]/$clock] SS]
    if {$arrival eq ""} {
      error "[get_full_name $inst]: no arrival of $clock"
    }
    set late [expr {max($late, $arrival + $insertion - $registers)}]
  }
  return $late
}

# Each block's clock pin brought back to the top's registers' mean at SS on
# the extracted wires. The clock stage aligns the pins on estimated wires,
# which read the delay chains at the pins nearly as extracted but the top's
# own tree 36 ps late, so that the banks' means came out 16 ps early to 25 ps
# late (run top-a0-route-4). A late pin drops buffers of its delay chain and
# an early one gains some, a buffer for each step_ps of the gap. Returns the
# nets whose wires no longer fit.
proc realign_block_clocks {master clock buffer insertion_file step_ps} {
  set block [ord::get_db_block]
  set target [expr {[lindex [register_latency $clock SS] 1] - [block_insertion $insertion_file SS]}]
  set buffer_master [[ord::get_db] findMaster $buffer]
  set touched {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    set name [get_full_name $inst]
    set pin [[$block findInst $name] findITerm $clock]
    set before [clock_arrival [get_pins $name/$clock] SS]
    set count [expr {int(round(($before - $target) / $step_ps))}]
    set changed 0
    if {$count < 0} {
      lappend touched [[$pin getNet] getName]
      add_clock_delay $pin $buffer_master block_clock_realign [expr {-$count}]
      set changed [expr {-$count}]
    }
    for {set index 0} {$index < $count} {incr index} {
      set driver [net_driver [$pin getNet]]
      if {$driver eq "" || ![string match block_clock_delay* [[$driver getInst] getName]]} {
        break
      }
      set output [$driver getNet]
      set input [[[$driver getInst] findITerm A] getNet]
      foreach sink [$output getITerms] {
        if {$sink ne $driver} {
          $sink disconnect
          $sink connect $input
        }
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $output
      lappend touched [$input getName]
      incr changed -1
    }
    puts [format "%s: pin at %.1f ps at SS against %.1f ps, %+d buffers" $name $before $target $changed]
  }
  return [lsort -unique $touched]
}
