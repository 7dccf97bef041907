# Clock tree: early SRAM clocks, stages after the tree, reports by corner

# A stage after the tree. The wire model is estimated ahead of the
# constraints, whose port budgets count from the tree's mean arrival.
proc open_clocked_stage {file} {
  read_db $file
  read_timing $::corners $::vts $::macro_libs
  set_dont_use $::dont_use_cells
  set_parasitics
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $::sdc_file
}

# The SRAMs' clock pins come off the clock net ahead of the tree, because the
# tree builder would put them on a macro tree of their own and balance them
# against nothing. Returns {instance pin} pairs.
proc detach_clock_pins {master pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach pin $pins {
      [$inst findITerm $pin] disconnect
      lappend detached [list [$inst getName] $pin]
    }
  }
  return $detached
}

# Arrival (ps) of a rising clock edge at a pin in one corner, midway between
# the early and late arrival, as the port budgets count it. The arrivals are
# read from the timer's paths, so they need a timing update first.
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

proc clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $scene && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Output pins of the buffers between a clock port and its first clock gate,
# root first. Only these carry the clock in every cycle.
proc free_tree_drivers {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set drivers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend drivers $output
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $drivers
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance (um) from a point to the nearest pin of a net
proc net_distance {net x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# The tap for one SRAM: the free tree's net whose predicted advance over the
# SRAM's flops is closest to advance_ps at SS and at least fast_ps at FF. A
# tap costs 1 ps for each um of wire that it adds to its net. The offset is
# the delay from the tap's driver to the SRAM's clock pins.
proc pick_tap {taps feeder_arrival offset advance_ps fast_ps x y tried} {
  set best ""
  foreach tap $taps {
    lassign $tap net tap_ss tap_ff
    if {$net in $tried} {
      continue
    }
    set early_ss [expr {[dict get $feeder_arrival SS] - $tap_ss - [dict get $offset SS]}]
    set early_ff [expr {[dict get $feeder_arrival FF] - $tap_ff - [dict get $offset FF]}]
    if {$early_ff < $fast_ps} {
      continue
    }
    set cost [expr {abs($early_ss - $advance_ps) + [net_distance $net $x $y]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost {*}$tap]
    }
  }
  return [lrange $best 1 end]
}

# Each SRAM's clock pins go back on the free tree through a buffer of their
# own beside the SRAM, at a tap ahead of the flops that drive the SRAM's
# inputs. The first tap is picked with a guessed offset. The advance is then
# measured, and the buffer moves to a better tap with the offset measured
# there, up to three times. Returns {SRAM tap advance_SS advance_FF} rows.
proc hang_sram_clocks {detached port buffer advance_ps fast_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  update_arrivals
  set taps {}
  foreach iterm [free_tree_drivers $port] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend taps [list [$iterm getNet] [clock_arrival $pin SS] [clock_arrival $pin FF]]
  }
  set offset [dict create SS 30.0 FF 15.0]
  set rows {}
  set number 0
  foreach name [lsort -unique [lmap item $detached {lindex $item 0}]] {
    set inst [$block findInst $name]
    set pins {}
    foreach item $detached {
      if {[lindex $item 0] eq $name} {
        lappend pins $name/[lindex $item 1]
      }
    }
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set feeders {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} {
        lappend feeders $clock_pin
      }
    }
    if {![llength $feeders]} {
      error "$name: no flop drives its inputs"
    }
    foreach scene {SS FF} {
      dict set feeder_arrival $scene [mean [lmap pin $feeders {clock_arrival $pin $scene}]]
    }
    lassign [iterm_center [$inst findITerm [lindex [split [lindex $pins 0] /] end]]] x y
    set tried {}
    set input ""
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set tap [pick_tap $taps $feeder_arrival $offset $advance_ps $fast_ps $x $y $tried]
      if {$tap eq ""} {
        break
      }
      lassign $tap net tap_ss tap_ff
      lappend tried $net
      # A net edited with the timing up to date stops insert_buffer (EST-0104)
      # until the wires are estimated again.
      if {$input eq ""} {
        foreach pin $pins {
          connect_pin [$net getName] $pin
        }
        estimate_parasitics -placement
        set driver [insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name sram_clock_$number -net_name sram_clock_$number]
        set input [get_full_name $driver]/A
        incr number
      } else {
        disconnect_pin [get_full_name [get_nets -of_objects [get_pins $input]]] $input
        connect_pin [$net getName] $input
        estimate_parasitics -placement
      }
      update_arrivals
      set row [list $name [$net getName]]
      foreach scene {SS FF} tap_arrival [list $tap_ss $tap_ff] {
        set arrival [clock_arrival [get_pins [lindex $pins 0]] $scene]
        dict set offset $scene [expr {$arrival - $tap_arrival}]
        lappend row [expr {[dict get $feeder_arrival $scene] - $arrival}]
      }
      puts [format "%s on %s: %.1f ps ahead at SS, %.1f ps at FF" {*}$row]
      if {abs([lindex $row 2] - $advance_ps) <= 10 && [lindex $row 3] >= $fast_ps} {
        break
      }
    }
    if {$input eq ""} {
      error "$name: no tap of the free tree is $fast_ps ps ahead of its flops at FF"
    }
    lappend rows $row
  }
  return $rows
}

# Worst slack and total negative slack (ps) of one corner, max or min
proc corner_slack {scene side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
}

proc corner_tns {scene side} {
  return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
}

# Clock arrival at the flops of a clock, macros left out: least, mean and
# greatest (ps)
proc register_latency {clock scene} {
  set blocks {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  update_arrivals
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $blocks} {
      continue
    }
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# Worst slack (ps) of the paths into one set of pins
proc slack_into {pins scene side} {
  set path [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1]
  if {![llength $path]} {
    return nan
  }
  return [get_property $path slack]
}

# Repair cells: area of the hold buffers over the standard cells
proc hold_buffer_share {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $count $area]
}

# The census with the filler cells taken out, as the utilization counts it
proc without_fillers {census} {
  set dbu [[ord::get_db_block] getDefUnits]
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr census $vt -1
      }
    }
  }
  dict incr census cells [expr {-$count}]
  dict set census slvt_pct [expr {100.0 * [dict get $census SL] / max(1, [dict get $census cells])}]
  dict set census cell_area [expr {[dict get $census cell_area] - $area}]
  dict set census utilization [expr {100.0 * ([dict get $census cell_area] + [dict get $census tap_area] \
    + [dict get $census macro_area]) / [dict get $census core_area]}]
  return $census
}

# Stage report with setup and hold at both corners, the clocks' arrivals at
# their registers, the SRAM inputs at FF and the hold buffers
proc report_corners {stage clocks sram_master} {
  set census [without_fillers [cell_census]]
  set figures [dict create]
  foreach scene {SS FF} {
    dict set figures setup_wns_$scene [corner_slack $scene max]
    dict set figures setup_tns_$scene [corner_tns $scene max]
    dict set figures hold_wns_$scene [corner_slack $scene min]
    dict set figures hold_tns_$scene [corner_tns $scene min]
  }
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
  dict set figures sram_input_hold_FF [slack_into $sram_inputs FF min]
  dict set figures sram_input_setup_SS [slack_into $sram_inputs SS max]
  foreach clock $clocks {
    foreach scene {SS FF} {
      lassign [register_latency $clock $scene] least average greatest
      dict set figures latency_${clock}_$scene [format "%.1f %.1f %.1f" $least $average $greatest]
    }
  }
  lassign [hold_buffer_share] count area
  dict set figures hold_buffers $count
  dict set figures hold_buffer_pct [expr {100.0 * $area / [dict get $census cell_area]}]
  set file [report_file $stage]
  set channel [open $file w]
  dict for {key value} $census {
    puts $channel [format "%-22s %s" $key $value]
  }
  dict for {key value} $figures {
    puts $channel [format "%-22s %s" $key $value]
  }
  close $channel
  report_design_area >> $file
  report_clock_skew -scenes SS >> $file
  report_clock_skew -scenes FF >> $file
  report_checks -path_delay max -scenes SS -group_path_count 40 -format end >> $file
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -scenes FF -group_path_count 40 -format end >> $file
  report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $file
  report_checks -path_delay min -scenes FF -to $sram_inputs -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_failing_groups [report_file $stage.paths] $::path_limit_ps
  set summary [format "%s: SS wns %.1f tns %.1f ps, hold %.1f ps; FF wns %.1f, hold %.1f tns %.1f ps; SRAM input hold at FF %.1f ps; %d cells, cell area %.0f um2, utilization %.1f%%, SLVT %.1f%%, %d hold buffers (%.2f%% of cell area)" \
    $stage [dict get $figures setup_wns_SS] [dict get $figures setup_tns_SS] [dict get $figures hold_wns_SS] \
    [dict get $figures setup_wns_FF] [dict get $figures hold_wns_FF] [dict get $figures hold_tns_FF] \
    [dict get $figures sram_input_hold_FF] [dict get $census cells] [dict get $census cell_area] \
    [dict get $census utilization] [dict get $census slvt_pct] $count [dict get $figures hold_buffer_pct]]
  puts $summary
  foreach clock $clocks {
    puts "$stage: $clock at its registers (least, mean, greatest ps): SS [dict get $figures latency_${clock}_SS], FF [dict get $figures latency_${clock}_FF]"
  }
  set channel [open $::build_dir/reports/summary.txt a]
  puts $channel $summary
  close $channel
  return $figures
}

# A hardened block's clock pin against the top's own registers: the time
# that the top leaves for the block's tree is their mean arrival less the
# arrival at the pin, to be held to the block's insertion delay
proc report_bank_clocks {master clock} {
  foreach scene {SS FF} {
    set registers [lindex [register_latency $clock $scene] 1]
    foreach inst [get_cells -filter "ref_name == $master" *] {
      set arrival [clock_arrival [get_pins [get_full_name $inst]/$clock] $scene]
      puts [format "%s %s: %s at %.1f ps, %.1f ps ahead of the top's registers" \
        $scene [get_full_name $inst] $clock $arrival [expr {$registers - $arrival}]]
    }
  }
}

# A clock that is timed together with another but enters on a port of its
# own gets a tree of its own, far shorter than one that is balanced to the
# banks. Buffers go in at its root until its registers' mean arrival at SS
# is within the tolerance of the other clock's. Each timing update costs
# about half a minute, so each round adds half the buffers that the last
# round's delay asks for. Rounds of the full count overshot by 18 ps, since
# the first buffer, which drives the tree, is slower than the rest.
proc match_clock_latency {clock reference buffer tolerance_ps} {
  set target [lindex [register_latency $reference SS] 1]
  set bterm [[ord::get_db_block] findBTerm $clock]
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set count 0
  set step 0.0
  set gap [expr {$target - [lindex [register_latency $clock SS] 1]}]
  while {$gap > $tolerance_ps} {
    set batch [expr {$step > 0 ? max(1, int(($gap - $tolerance_ps) / $step / 2)) : 1}]
    if {$count + $batch > 100} {
      error "$clock: 100 buffers at the root would leave it $gap ps early"
    }
    for {set index 0} {$index < $batch} {incr index} {
      estimate_parasitics -placement
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer -location $location \
        -buffer_name ${clock}_delay_$count -net_name ${clock}_delay_$count
      incr count
    }
    estimate_parasitics -placement
    set last $gap
    set gap [expr {$target - [lindex [register_latency $clock SS] 1]}]
    set step [expr {($last - $gap) / $batch}]
  }
  foreach scene {SS FF} {
    puts [format "%s: %d buffers at the root; registers at %.1f ps at %s, %s at %.1f ps" $clock $count \
      [lindex [register_latency $clock $scene] 1] $scene $reference [lindex [register_latency $reference $scene] 1]]
  }
}

# Register clock pins below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $sinks
}

# The tree builder delays each clock gate's input to balance its branch
# against the free registers, but the gated registers of the top still came
# out up to 90 ps early. Each gate whose registers' mean arrival at SS is
# early by a buffer's delay or more gets that many buffers ahead of its clock
# pin. They are made in the database directly, since insert_buffer needs the
# wires estimated again before each one, which takes minutes here.
proc trim_gated_branches {clock buffer delay_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set target [lindex [register_latency $clock SS] 1]
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set count [expr {int(($target - [mean [lmap pin $sinks {clock_arrival $pin SS}]]) / $delay_ps)}]
    if {$count >= 1} {
      lappend counts $inst $count
    }
  }
  set added 0
  foreach {inst count} $counts {
    set clock_pin [$inst findITerm CLK]
    set box [$inst getBBox]
    for {set index 0} {$index < $count} {incr index} {
      set name gate_delay_$added
      set delay [odb::dbInst_create $block $master $name]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$delay findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$delay findITerm Y] connect $net
      incr added
    }
  }
  estimate_parasitics -placement
  lassign [register_latency $clock SS] least average greatest
  puts [format "%s: %d buffers ahead of %d clock gates; registers from %.1f to %.1f ps at SS, mean %.1f (%.1f before)" \
    $clock $added [expr {[llength $counts] / 2}] $least $greatest $average $target]
}
