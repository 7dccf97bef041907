# Clock tree repairs around the SRAM columns

# The SRAM columns as x ranges {xMin xMax} in database units, west first.
# Macros whose x ranges overlap form one column.
proc macro_columns {master} {
  set ranges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend ranges [list [$box xMin] [$box xMax]]
    }
  }
  set columns {}
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range low high
    if {[llength $columns] && $low <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max($high, [lindex $columns end 1])}]
    } else {
      lappend columns [list $low $high]
    }
  }
  return $columns
}

# Side of a point: the number of columns west of it. The columns cover
# nearly the full height, so a wire between two sides crosses one.
proc column_side {columns x} {
  set side 0
  foreach column $columns {
    if {$x >= [lindex $column 1]} {
      incr side
    }
  }
  return $side
}

proc is_clock_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first instance name PREFIX_N not yet taken, whose output net will be
# PREFIX_N_clk. A Verilog netlist cannot hold a cell and a wire of one name.
proc unused_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_clk] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# Output pin (OpenSTA) of a database pin
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock nets that drive registers and no clock buffer, below one driver
proc leaf_nets_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_clock_buffer $iterm]} {
        incr buffers
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[is_register_clock $iterm]} {
        incr registers
      }
    }
    if {$registers && !$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The net at the top of a clock net's branch: up through clock buffers to
# the port or the first clock gate
proc branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Registers on a clock net that also drives clock buffers move to the
# nearest leaf net of their branch on their own side of the columns, or get
# a leaf buffer of their own where no such leaf lies within reach_um. The
# global router takes a clock net with a register on it for a leaf and
# routes it on the signal layers: clknet_3_4_0_clk_regs, with one flop of
# the write-enable register among six leaf buffers, got 73 um of M3 and
# 155 ps of transition at that flop.
proc move_upper_registers {columns buffer reach_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set moved 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_clock_buffer $iterm]} {
        incr buffers
      } elseif {[is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} {
      continue
    }
    set leaves [leaf_nets_below [branch_root $net]]
    foreach iterm $registers {
      lassign [iterm_center $iterm] x y
      set side [column_side $columns $x]
      set best ""
      foreach leaf $leaves {
        lassign [iterm_center [net_driver $leaf]] lx ly
        if {[column_side $columns $lx] != $side} {
          continue
        }
        set distance [net_distance $leaf $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
      if {$best ne "" && [lindex $best 0] <= $reach_um} {
        $iterm disconnect
        $iterm connect [lindex $best 1]
        puts [format "%s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] \
          [[lindex $best 1] getName] [lindex $best 0]]
        incr moved
        continue
      }
      set name [unused_name clock_leaf]
      set leaf [odb::dbInst_create $block $master $name]
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block ${name}_clk]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      puts "[[$iterm getInst] getName] on [$net getName] given a leaf buffer of its own"
      incr added
    }
  }
  puts "move_upper_registers: $moved registers moved to leaf nets, $added given their own leaf buffer"
}

# Centre of a list of pins, in database units
proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_center $iterm] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc move_sinks {sinks net from} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "%d sinks of %s moved to %s" [llength $sinks] $from [$net getName]]
}

# Number of clock buffers from the port to a buffer's output
proc buffer_depth {output} {
  set depth 0
  while {$output ne "" && [is_clock_buffer $output]} {
    incr depth
    set output [net_driver [[[$output getInst] findITerm A] getNet]]
  }
  return $depth
}

# Each group of sinks across an SRAM column from its driver, and farther
# than reach_um from it, goes to a buffer of the same depth on its own side
# that arrives within the tolerance at SS, else to a copy of the driver fed
# from the driver's input. Copies are made only below a clock buffer: copies
# of a gated tree's first buffer loaded the clock gate with their wires, and
# its registers came 70 ps late. On clknet_3_4_0_clk_regs, whose driver
# stands between the columns, the east strip's leaf saw 169 ps of
# transition, and its 30 port registers came 100 ps late.
proc split_crossing_nets {root columns tolerance_ps reach_um} {
  set block [ord::get_db_block]
  set reach_limit [expr {$reach_um * [$block getDefUnits]}]
  set drivers {}
  foreach iterm [tree_drivers $root] {
    lappend drivers [list $iterm [clock_arrival [sta_pin $iterm] SS] [buffer_depth $iterm]]
  }
  set copies 0
  set rehung 0
  set moves 0
  foreach entry $drivers {
    lassign $entry driver arrival depth
    set net [$driver getNet]
    lassign [iterm_center $driver] dx dy
    set own [column_side $columns $dx]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [iterm_center $iterm] x y
      dict lappend groups [column_side $columns $x] $iterm
    }
    if {[dict size $groups] == 1 && ![dict exists $groups $own]} {
      set sinks [lindex [dict values $groups] 0]
      lassign [centre $sinks] x y
      if {[llength [lsearch -all -inline -not [lmap iterm $sinks {is_register_clock $iterm}] 1]] == 0
          && abs($x - $dx) + abs($y - $dy) > $reach_limit} {
        [$driver getInst] setLocation [expr {round($x)}] [expr {round($y)}]
        puts [format "%s moved across to its %d registers" [[$driver getInst] getName] [llength $sinks]]
        incr moves
      }
      continue
    }
    if {[dict size $groups] < 2} {
      continue
    }

    # Groups that another driver serves from nearer
    foreach side [dict keys $groups] {
      if {$side == $own} {
        continue
      }
      set sinks [dict get $groups $side]
      lassign [centre $sinks] x y
      set reach [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$reach < $reach_limit} {
        dict lappend groups $own {*}$sinks
        dict unset groups $side
        continue
      }
      set best ""
      foreach other $drivers {
        lassign $other candidate candidate_arrival candidate_depth
        if {$candidate eq $driver || $candidate_depth != $depth || abs($candidate_arrival - $arrival) > $tolerance_ps} {
          continue
        }
        lassign [iterm_center $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {[column_side $columns $cx] == $side && $distance < $reach
            && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $candidate]
        }
      }
      if {$best ne ""} {
        move_sinks $sinks [[lindex $best 1] getNet] [$net getName]
        incr rehung [llength $sinks]
        dict unset groups $side
      }
    }

    # The rest get a copy of the driver, or the driver itself where its
    # own side is empty and one group is left
    foreach side [dict keys $groups] {
      if {$side == $own} {
        continue
      }
      set sinks [dict get $groups $side]
      if {[llength $sinks] == 1 && [is_clock_buffer [lindex $sinks 0]]} {
        set joined [join_crossing_net [lindex $sinks 0] $driver $drivers $columns $side $depth $arrival \
          $tolerance_ps $reach_limit]
        if {$joined ne ""} {
          move_sinks $sinks $joined [$net getName]
          incr rehung
          dict unset groups $side
        }
        continue
      }
      lassign [centre $sinks] x y
      if {![dict exists $groups $own] && [dict size $groups] == 1} {
        [$driver getInst] setLocation [expr {round($x)}] [expr {round($y)}]
        puts [format "%s moved across to its %d sinks" [[$driver getInst] getName] [llength $sinks]]
        incr moves
        continue
      }
      set source [$driver getInst]
      set feeder [net_driver [[$source findITerm A] getNet]]
      if {$feeder eq "" || ![is_clock_buffer $feeder]} {
        continue
      }
      set name [unused_name clock_split]
      set copy [odb::dbInst_create $block [$source getMaster] $name]
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      set target [odb::dbNet_create $block ${name}_clk]
      $target setSigType CLOCK
      [$copy findITerm A] connect [[$source findITerm A] getNet]
      [$copy findITerm Y] connect $target
      move_sinks $sinks $target [$net getName]
      incr copies
      dict unset groups $side
    }
    if {![dict size $groups]} {
      set inst [$driver getInst]
      puts "[$inst getName] removed, no sinks left"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  return [list $rehung $copies $moves]
}

# A lone clock buffer across a column joins a net of the same depth, within
# the tolerance at SS, that already reaches the buffer's side and has a
# sink there within reach; the net to join, or "" where none has. In
# bank-a0-route-7 clkbuf_leaf_29_clk_regs in the east strip hung alone on
# clknet_3_6_0_clk_regs from the channel between the columns. The router
# took that net round the north end of the east column, 70 um farther, and
# the leaf's input saw 124.7 ps of transition at SS and its registers came
# 30 ps after those of the strip's other leaves, which one net from the
# channel feeds.
proc join_crossing_net {sink driver drivers columns side depth arrival tolerance_ps reach_limit} {
  lassign [iterm_center $sink] x y
  set best ""
  foreach other $drivers {
    lassign $other candidate candidate_arrival candidate_depth
    if {$candidate eq $driver || $candidate_depth != $depth || abs($candidate_arrival - $arrival) > $tolerance_ps} {
      continue
    }
    set net [$candidate getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [iterm_center $iterm] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {[column_side $columns $sx] == $side && $distance <= $reach_limit
          && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $net]
      }
    }
  }
  return [lindex $best 1]
}

# Clock buffer outputs below a clock net, root first
proc tree_drivers {net} {
  set queue [list $net]
  set drivers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_clock_buffer $iterm]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend drivers $output
        lappend queue [$output getNet]
      }
    }
  }
  return $drivers
}

# The split on the free tree from the port and on each clock gate's tree
proc split_clock_trees {port gate_output columns tolerance_ps reach_um} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm $port] getNet]]
  foreach inst [$block getInsts] {
    set output [$inst findITerm $gate_output]
    if {[string match ICG* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend roots [$output getNet]
    }
  }
  update_arrivals
  set totals {0 0 0}
  foreach root $roots {
    set totals [lmap total $totals count [split_crossing_nets $root $columns $tolerance_ps $reach_um] {expr {$total + $count}}]
  }
  puts [format "split_clock_trees: %d sinks moved to other drivers, %d copies, %d drivers moved" {*}$totals]
}

# Mean clock arrival of the flops that drive an instance's inputs, less the
# arrival at one of its pins (ps)
proc clock_advance {inst_name pin scene} {
  set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set feeders {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} {
      lappend feeders $clock_pin
    }
  }
  return [expr {[mean [lmap clock_pin $feeders {clock_arrival $clock_pin $scene}]] - [clock_arrival [get_pins $inst_name/$pin] $scene]}]
}

# An SRAM clock buffer farther than the limit from the nearest other pin of
# its tap net gets a repeater beside that pin, which drives the long wire to
# it. Taps picked for their arrival lay up to 93 um from their SRAMs, and two
# buffers beside their SRAMs on one tap net saw 211 and 217 ps of transition
# at their inputs. The buffer itself stays beside its SRAM, whose two clock
# pins at the end of a long wire took 107 ps of wire delay and 245 ps of
# transition.
proc repeat_sram_clock_taps {sram_master clock_pin buffer limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $buffer]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set input [[net_driver [[$inst findITerm $clock_pin] getNet]] getInst]
    set input [$input findITerm A]
    set tap [$input getNet]
    lassign [iterm_center $input] bx by
    set nearest ""
    foreach iterm [$tap getITerms] {
      if {$iterm eq $input || [string match sram_clock_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [iterm_center $iterm] x y
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    lassign $nearest distance x y
    if {$nearest eq "" || $distance <= $limit_um} {
      continue
    }
    set name [unused_name sram_tap]
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $input disconnect
    [$repeater findITerm A] connect $tap
    [$repeater findITerm Y] connect $net
    $input connect $net
    puts [format "%s: repeater on %s, %.1f um from its SRAM's clock buffer" $name [$tap getName] $distance]
    incr added
  }
  estimate_parasitics -placement
  update_arrivals
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      puts [format "%s: clock %.1f ps ahead of its flops at SS, %.1f ps at FF" [$inst getName] \
        [clock_advance [$inst getName] $clock_pin SS] [clock_advance [$inst getName] $clock_pin FF]]
    }
  }
  return $added
}
