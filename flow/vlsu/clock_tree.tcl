# Top clock tree: gate copies, local levels, trunk and balanced branches

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tree_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# A register's clock pin, clock gates left out
proc is_register_clock_pin {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![is_tree_gate $inst] \
    && [regexp {^(DFF|SDF|ASYNC|DLL)} [[$inst getMaster] getName]]}]
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[is_tree_gate $inst]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_register_clock_pin $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pins_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc pins_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] px py
    incr x $px
    incr y $py
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Clock pins split at the median of the longer side until each group spans at
# most span (dbu, width plus height) and holds at most max_sinks pins
proc split_pins {iterms span max_sinks} {
  lassign [pins_box $iterms] x0 y0 x1 y1
  if {[llength $iterms] <= $max_sinks && ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return [list $iterms]
  }
  set axis [expr {($x1 - $x0) > ($y1 - $y0) ? 0 : 1}]
  set keyed [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_center $iterm] $axis]}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap item [lrange $keyed 0 $half-1] {lindex $item 0}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 0}]
  return [concat [split_pins $low $span $max_sinks] [split_pins $high $span $max_sinks]]
}

proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A new clock buffer between a driving net and some loads. The net is named
# apart from the buffer, since the SPEF reader takes the nodes of a net that
# shares its buffer's name for the buffer's pins.
proc new_clock_buffer {master name input_net loads point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  place_at $inst $point
  return $inst
}

# Buffer levels built from the bottom over clock pins. Each node is a pin and
# the number of stages below it, 0 for a register. The nodes of one level are
# clustered within that level's span (width plus height, um) and fanout, and
# each cluster gets a buffer at its centre, whose input is a node of the next
# level, so every register below a node sees the same number of stages. The
# build stops at stop_level, or once no node is deeper and the top level has
# at most top_fanout nodes within its span. Returns the nodes left.
set ::clock_level_count 0
proc build_levels {nodes master spans fanouts stop_level top_fanout} {
  set dbu [[ord::get_db_block] getDefUnits]
  set level 0
  while {1} {
    set current {}
    set deeper 0
    set kept {}
    foreach node $nodes {
      lassign $node pin depth
      if {$depth == $level} {
        lappend current $pin
      } else {
        lappend kept $node
        if {$depth > $level} {
          incr deeper
        }
      }
    }
    set span [expr {round([lindex $spans [expr {min($level, [llength $spans] - 1)}]] * $dbu)}]
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    if {$level >= $stop_level} {
      return $nodes
    }
    if {![llength $current]} {
      if {!$deeper} {
        return $nodes
      }
      incr level
      continue
    }
    if {!$deeper && [llength $current] <= $top_fanout} {
      lassign [pins_box $current] x0 y0 x1 y1
      if {($x1 - $x0) + ($y1 - $y0) <= $span} {
        return $nodes
      }
    }
    foreach group [split_pins $current $span $fanout] {
      set inst [new_clock_buffer $master clock_level_[incr ::clock_level_count] "" $group [pins_center $group]]
      lappend kept [list [$inst findITerm A] [expr {$level + 1}]]
    }
    set nodes $kept
    incr level
  }
}

# A clock gate's registers spread up to 300 um along the strip, so one gate
# would need a long tree of its own that reaches them later than the free
# registers. Each gate is copied for every band of band_um along the core's
# height that holds some of its registers. A copy shares the gate's enable and
# test enable, drives the registers of its band, and stands at their centre.
set ::clock_gate_copy_count 0
proc split_clock_gates {port band_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set band [expr {round($band_um * $dbu)}]
  set y_low [[$block getCoreArea] yMin]
  set net [[$block findBTerm $port] getNet]
  set gates 0
  set copies 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_tree_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set groups [dict create]
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[is_register_clock_pin $pin]} {
        dict lappend groups [expr {([lindex [iterm_center $pin] 1] - $y_low) / $band}] $pin
      }
    }
    if {![dict size $groups]} {
      continue
    }
    set ordered [lsort -integer -decreasing -index 1 [lmap key [dict keys $groups] {list $key [llength [dict get $groups $key]]}]]
    place_at $inst [pins_center [dict get $groups [lindex $ordered 0 0]]]
    foreach item [lrange $ordered 1 end] {
      set pins [dict get $groups [lindex $item 0]]
      set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_[incr ::clock_gate_copy_count]]
      foreach input [$inst getITerms] {
        set name [[$input getMTerm] getName]
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          [$copy findITerm $name] connect [$input getNet]
        }
      }
      set gated [odb::dbNet_create $block clock_gate_copy_[set ::clock_gate_copy_count]_net]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach pin $pins {
        $pin disconnect
        $pin connect $gated
      }
      place_at $copy [pins_center $pins]
      incr copies
    }
    incr gates
  }
  puts "$port: $gates clock gates, $copies copies for bands of $band_um um"
}

# Each clock gate's registers get a tree of their own, ending in one buffer
# that the gate drives. Returns the gates' clock pins as nodes, each with its
# depth: the tree's levels and the gate.
proc build_gated_trees {port master spans fanouts} {
  set nodes {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_tree_gate $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$gated getITerms] {
      if {[is_register_clock_pin $pin]} {
        lappend sinks $pin
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set top [build_levels [lmap pin $sinks {list $pin 0}] $master $spans $fanouts 100 1]
    lassign [lindex $top 0] head depth
    $head connect $gated
    lappend nodes [list $iterm [expr {$depth + 1}]]
  }
  return $nodes
}

# The trunk runs along the strip at x_um as a balanced binary tree from a root
# beside the clock port, levels deep, so that its 2^levels ends stand evenly
# along the core's height and each is the same wire and number of buffers
# from the port. A branch longer than repeat_um gets a repeater at its middle.
# Returns the trunk's nets as {net stage x y_low y_high} rows, where stage
# counts the buffers from the port and the net runs from y_low to y_high.
proc build_trunk {port master x_um levels repeat_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set x [expr {round($x_um * $dbu)}]
  set height [$core dy]
  set middle [expr {[$core yMin] + $height / 2}]
  set port_net [[$block findBTerm $port] getNet]
  set root [new_clock_buffer $master trunk_root $port_net {} [list $x $middle]]
  set rows [list [list $port_net 0 $x $middle $middle]]
  set parents [list [list [[$root findITerm Y] getNet] 1 $middle]]
  set count 0
  for {set level 1} {$level <= $levels} {incr level} {
    set step [expr {$height / (2 ** ($level + 1))}]
    set children {}
    foreach parent $parents {
      lassign $parent net stage py
      lappend rows [list $net $stage $x [expr {$py - $step}] [expr {$py + $step}]]
      foreach sign {-1 1} {
        set input $net
        set child_stage [expr {$stage + 1}]
        if {$step > $repeat_um * $dbu} {
          set repeater [new_clock_buffer $master trunk_repeater_[incr count] $input {} [list $x [expr {$py + $sign * $step / 2}]]]
          set input [[$repeater findITerm Y] getNet]
          lappend rows [list $input $child_stage $x [expr {min($py + $sign * $step / 2, $py + $sign * $step)}] [expr {max($py + $sign * $step / 2, $py + $sign * $step)}]]
          incr child_stage
        }
        set branch [new_clock_buffer $master trunk_[incr count] $input {} [list $x [expr {$py + $sign * $step}]]]
        lappend children [list [[$branch findITerm Y] getNet] $child_stage [expr {$py + $sign * $step}]]
      }
    }
    set parents $children
  }
  foreach parent $parents {
    lassign $parent net stage py
    lappend rows [list $net $stage $x $py $py]
  }
  return $rows
}

# Nodes hung on the trunk through tap buffers beside it, which keep the
# trunk's own nets to equal loads. A node of the strip's depth takes its clock
# from a tap on one of the trunk's ends, and a deeper node from a tap further
# up. A trunk stage, with its long wire, was measured at about one and a half
# levels of the local trees, so a node is hung up 0.6 stages for each level
# that it is deeper, rounded up. The nodes that one trunk net feeds are clustered
# within span_um and fanout, each cluster with a tap of its own.
set ::clock_tap_count 0
set ::trunk_stage_levels 0.6
proc hang_on_trunk {trunk nodes depth master span_um fanout} {
  set dbu [[ord::get_db_block] getDefUnits]
  set last [tcl::mathfunc::max {*}[lmap row $trunk {lindex $row 1}]]
  set feeds [dict create]
  foreach node $nodes {
    lassign $node pin node_depth
    lassign [iterm_center $pin] x y
    set stage [expr {max(0, $last - int(ceil(($node_depth - $depth) * $::trunk_stage_levels)))}]
    set best ""
    foreach row $trunk {
      lassign $row net net_stage tx y0 y1
      if {$net_stage != $stage} {
        continue
      }
      set distance [expr {abs($tx - $x) + max(0, $y0 - $y, $y - $y1)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $row $distance]
      }
    }
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    dict lappend feeds [lindex $best 0] $pin
  }
  dict for {row pins} $feeds {
    lassign $row net stage tx y0 y1
    foreach group [split_pins $pins [expr {round($span_um * $dbu)}] $fanout] {
      set y [expr {min(max([lindex [pins_center $group] 1], $y0), $y1)}]
      new_clock_buffer $master clock_tap_[incr ::clock_tap_count] $net $group [list $tx $y]
    }
  }
}

# The register tree of a clock port: the gated trees, the strip's levels over
# the free registers and the shallow gates, and the trunk with every node hung
# on it. The SRAMs' and the banks' clock pins must be off the port's net.
proc build_register_tree {port master spans fanouts strip_levels trunk_x_um trunk_levels repeat_um tap_span_um tap_fanout} {
  set gates [build_gated_trees $port $master $spans $fanouts]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nodes $gates
  foreach pin [$net getITerms] {
    if {[is_register_clock_pin $pin]} {
      lappend nodes [list $pin 0]
    }
  }
  set top [build_levels $nodes $master $spans $fanouts $strip_levels 0]
  set trunk [build_trunk $port $master $trunk_x_um $trunk_levels $repeat_um]
  hang_on_trunk $trunk $top $strip_levels $master $tap_span_um $tap_fanout
  set ::trunk_nodes [lmap node $top {lindex $node 0}]
  set deep 0
  foreach node $top {
    if {[lindex $node 1] > $strip_levels} {
      incr deep
    }
  }
  puts [format "%s: %d gates, %d nodes on the trunk (%d gates deeper than the strip's %d levels), %d level buffers" \
    $port [llength $gates] [llength $top] $deep $strip_levels $::clock_level_count]
  estimate_parasitics -placement
}

# A small clock's tree: levels up to a single buffer at the port
proc build_port_tree {port master spans fanouts} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nodes {}
  foreach pin [$net getITerms] {
    if {[is_register_clock_pin $pin]} {
      lappend nodes [list $pin 0]
    }
  }
  set top [build_levels $nodes $master $spans $fanouts 100 1]
  foreach node $top {
    [lindex $node 0] connect $net
  }
  estimate_parasitics -placement
}

# Mean clock arrival (ps) at a set of pins in one corner
proc mean_arrival {iterms scene} {
  set times {}
  foreach iterm $iterms {
    set time [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [mean $times]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# A chain of buffers straight ahead of a clock pin
set ::clock_delay_count 0
proc delay_pin {iterm master count} {
  set point [iterm_center $iterm]
  for {set index 0} {$index < $count} {incr index} {
    new_clock_buffer $master clock_delay_[incr ::clock_delay_count] [$iterm getNet] [list $iterm] $point
  }
}

# Branches, each a head pin and the register clock pins below it, brought to
# a target arrival from their measured means. A branch early by more than the
# tolerance at SS gets delay buffers ahead of its head. A buffer's delay at FF
# is about 0.6 of that at SS, while a wire's is the same at both corners, so
# a branch that is early through wire alone is early by less at FF. The count
# therefore splits the miss between the corners, each gap in buffers of that
# corner, with targets and steps given as {SS FF} pairs.
proc balance_branches {branches means_ss means_ff master steps tolerance_ps targets} {
  lassign $steps step_ss step_ff
  lassign $targets target_ss target_ff
  set delayed 0
  set count_branches 0
  foreach branch $branches arrival_ss $means_ss arrival_ff $means_ff {
    if {$arrival_ss eq "" || $target_ss - $arrival_ss <= $tolerance_ps} {
      continue
    }
    set buffers [expr {(($target_ss - $arrival_ss) / $step_ss + ($target_ff - $arrival_ff) / $step_ff) / 2}]
    set count [expr {int(round($buffers))}]
    if {$count > 0} {
      delay_pin [lindex $branch 0] $master $count
      incr delayed $count
      incr count_branches
    }
  }
  estimate_parasitics -placement
  return [list $count_branches $delayed]
}

# The nodes hung on the trunk, each with its registers
proc trunk_branches {} {
  set branches {}
  foreach pin $::trunk_nodes {
    set inst [$pin getInst]
    set output [expr {[is_tree_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    lappend branches [list $pin [registers_below [$output getNet]]]
  }
  return $branches
}

proc branch_means {branches scene} {
  update_arrivals
  return [lmap branch $branches {mean_arrival [lindex $branch 1] $scene}]
}

proc report_register_spread {clock stage} {
  foreach scene {SS FF} {
    lassign [register_latency $clock $scene] least average greatest
    puts [format "%s: %s at its registers at %s from %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $stage $clock $scene $least $greatest $average [expr {$greatest - $least}]]
  }
}

# Each SRAM's clock pins go back on the free tree through a buffer of their
# own, as hang_sram_clocks does, but the buffer ends on the best of the taps
# tried rather than the last: the first with the advance at FF and nearest the
# advance at SS, else the one furthest ahead at FF. On the top's tree the third
# try left two SRAMs 26 and 28 ps ahead at FF where an earlier one gave 41.
proc hang_early_sram_clocks {detached port buffer advance_ps fast_ps} {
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
    set best ""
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
      set score [expr {[lindex $row 3] >= $fast_ps ? abs([lindex $row 2] - $advance_ps) : 1000 - [lindex $row 3]}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $row]
      }
      if {abs([lindex $row 2] - $advance_ps) <= 10 && [lindex $row 3] >= $fast_ps} {
        break
      }
    }
    if {$input eq ""} {
      error "$name: no tap of the free tree is $fast_ps ps ahead of its flops at FF"
    }
    lassign $best score net row
    if {$net ne [lindex $tried end]} {
      disconnect_pin [get_full_name [get_nets -of_objects [get_pins $input]]] $input
      connect_pin [$net getName] $input
      estimate_parasitics -placement
      update_arrivals
      puts [format "%s back on %s: %.1f ps ahead at SS, %.1f ps at FF" {*}$row]
    }
    lappend rows $row
  }
  return $rows
}
