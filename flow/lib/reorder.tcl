# Scan chains reordered by clock arrival once the trees are built

# The flop or port that drives a scan input, through buffers
proc scan_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [$net getName]]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# Flops of one chain in shift order, from the net of its scan-in port to the
# first pin that is not a scan flop's SI
proc chain_flops {source_net follower} {
  set order {}
  set current [list port [$source_net getName]]
  while {[dict exists $follower $current]} {
    set inst [dict get $follower $current]
    lappend order $inst
    set current [list inst $inst]
  }
  return $order
}

# After the tree, neighbours in the placement-ordered chains sat on branches
# up to 80 ps apart at FF, and hold repair put up to 14 buffers on a shift
# path. Those buffers crowded the strip beside the reorder SRAMs until global
# routing overflowed (610 overflows after 50 iterations). Each chain keeps its
# flops and its ends, and runs through them from the latest clock arrival at
# FF to the earliest, in steps of bin_ps, in placement order within a step. A
# shift path then never starts on a flop more than bin_ps earlier than the
# one it ends on. On the tree that overflowed, this left no such hop where
# there were 54 to 110 a chain, and made the chains about twice as long
# (5.3 to 6.0 mm against 2.4 to 3.0 mm). Windows of 40 to 300 flops left 5
# to 30 such hops a chain for as much wire or more.
proc reorder_scan_chains {chains sink_inst bin_ps} {
  set block [ord::get_db_block]
  update_arrivals
  set follower [dict create]
  foreach inst [scan_flops] {
    set driver [scan_driver [$inst findITerm SI]]
    if {[llength $driver]} {
      dict set follower $driver $inst
    }
  }
  set hops_before 0
  set hops_after 0
  foreach chain $chains {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops [chain_flops $source $follower]
    if {![llength $flops]} {
      error "scan chain $chain: no flop follows scan_in\[$chain\]"
    }
    set sink [[$block findInst $sink_inst] findITerm "scan_in\[$chain\]"]
    if {[scan_driver $sink] ne [list inst [lindex $flops end]]} {
      error "scan chain $chain: [$sink getName] is not driven by the chain's last flop"
    }
    set arrivals [dict create]
    foreach inst $flops {
      dict set arrivals $inst [clock_arrival [get_pins [$inst getName]/CLK] FF]
    }
    set keyed {}
    set index 0
    foreach inst $flops {
      lappend keyed [list $inst [expr {-int(floor([dict get $arrivals $inst] / $bin_ps))}] $index]
      incr index
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
    foreach sequence [list $flops $order] counter {hops_before hops_after} {
      set previous ""
      foreach inst $sequence {
        if {$previous ne "" && [dict get $arrivals $inst] - [dict get $arrivals $previous] > $bin_ps} {
          incr $counter
        }
        set previous $inst
      }
    }
    restitch_chain $source $order $sink
    puts "scan chain $chain: [llength $order] flops reordered"
  }
  puts "scan hops later than the flop before by over $bin_ps ps at FF: $hops_before before, $hops_after after"
}

# Each SI onto the new predecessor's QN net, and the sink onto the last
# flop's. Buffers left driving nothing go.
proc restitch_chain {source_net flops sink} {
  set net $source_net
  foreach input [concat [lmap inst $flops {$inst findITerm SI}] [list $sink]] {
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_dangling_drivers $old
    if {$input ne $sink} {
      set net [[[$input getInst] findITerm QN] getNet]
    }
  }
}
