# The top's chain segments reordered by clock arrival once the trees are built

# Each segment runs from the scan_out pin of the last bank to the scan_out
# port, and keeps its flops and its ends. Its flops are put in order from
# the latest clock arrival at FF to the earliest, in steps of bin_ps, and in
# placement order within a step. A shift path then never starts on a flop
# more than bin_ps earlier than the one it ends on.
proc reorder_top_chains {chains bank bin_ps} {
  set block [ord::get_db_block]
  set bank_inst [$block findInst $bank]
  update_arrivals
  set hops 0
  foreach chain $chains {
    # Flops from the port back to the bank. A port buffer stays, and the
    # chain ends at its input.
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set inst [[[$sink getNet] getFirstOutput] getInst]
    set current [list inst $inst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set sink [$inst findITerm A]
      set current [scan_driver $sink]
    }
    set flops {}
    while {[lindex $current 0] eq "inst" && [string match SDFH* [[[lindex $current 1] getMaster] getName]]} {
      set inst [lindex $current 1]
      set flops [linsert $flops 0 $inst]
      set current [scan_driver [$inst findITerm SI]]
    }
    if {$current ne [list inst $bank_inst] || ![llength $flops]} {
      error "scan chain $chain: scan_out\[$chain\] does not lead back through scan flops to $bank"
    }

    # Order by arrival, then the new links
    set keyed {}
    set index 0
    foreach inst $flops {
      set arrival [clock_arrival [get_pins [$inst getName]/CLK] FF]
      lappend keyed [list $inst [expr {-int(floor($arrival / $bin_ps))}] $index $arrival]
      incr index
    }
    set order {}
    set previous ""
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lassign $item inst bin index arrival
      if {$previous ne "" && $arrival - $previous > $bin_ps} {
        incr hops
      }
      set previous $arrival
      lappend order $inst
    }
    set source [[$bank_inst findITerm "scan_out\[$chain\]"] getNet]
    restitch_chain $source $order $sink
    puts "scan chain $chain: [llength $order] flops reordered"
  }
  puts "scan hops later than the flop before by over $bin_ps ps at FF: $hops"
}
