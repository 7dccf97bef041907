# Scan: flop swap and chain stitching by odb

# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt, with the same name, place
# and nets, and its SE on the enable. The reset synchronizers stay plain
# flops and out of the chains: they are found by structure, as the flop
# whose D comes from a reset port through buffers and inverters, and the
# flop behind it.
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc synchronizer_flops {reset_ports} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set found {}
  set sources $reset_ports
  foreach stage {first second} {
    set stage_flops {}
    foreach inst $flops {
      if {[net_source [[$inst findITerm D] getNet]] in $sources} {
        lappend stage_flops [$inst getName]
      }
    }
    set found [concat $found $stage_flops]
    set sources $stage_flops
  }
  return $found
}

proc swap_scan_flops {enable_port reset_ports} {
  set synchronizers [synchronizer_flops $reset_ports]
  puts "reset synchronizer flops: [join $synchronizers {, }]"
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    if {[$inst getName] in $synchronizers} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  global_connect
  puts "swapped $swapped flops for scan flops"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Placement order. The flops are cut into one stripe for each chain, across
# x (columns, west first) or across y (rows, north first). A chain runs along
# its stripe in bands, turning back at each band's end: north to south in a
# column, west to east in a row. With loop set it goes out along one half of
# the stripe and back along the other, so that it ends where it began.
proc chain_order {flops chains band_um across loop} {
  set dbu [[ord::get_db_block] getDefUnits]
  set band [expr {round($band_um * $dbu)}]
  set placed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    if {$across eq "x"} {
      lappend placed [list $inst $x [expr {-$y}]]
    } else {
      lappend placed [list $inst [expr {-$y}] $x]
    }
  }
  set placed [lsort -integer -index 1 $placed]
  set orders {}
  set total [llength $placed]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    if {$loop} {
      set half [expr {[llength $stripe] / 2}]
      set out [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1]
      set back [serpentine [lrange $stripe $half end] $band 0]
      lappend orders [concat $out $back]
    } else {
      lappend orders [serpentine $stripe $band 1]
    }
  }
  return $orders
}

# Items {inst across along}, in bands of the along coordinate, forward or back
proc serpentine {placed band forward} {
  set keyed {}
  foreach item $placed {
    lassign $item inst across along
    set row [expr {$forward ? $along / $band : -($along / $band)}]
    set turn [expr {$row % 2 ? -$across : $across}]
    lappend keyed [list $inst $row $turn]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# One chain: its head's SI on the source net, each QN on the next SI, and
# the last QN on the sink, which is an output port or a pin of a block.
proc stitch_chain {source_net sink flops} {
  set block [ord::get_db_block]
  set net $source_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  if {[$sink getObjectType] eq "dbBTerm"} {
    set old [$sink getNet]
    $sink connect $net
    remove_dangling_drivers $old
  } else {
    $sink disconnect
    $sink connect $net
  }
}

# A tie or buffer left driving nothing once a port moved to a chain
proc remove_dangling_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [$inst getName]"
}

# A low-transparent latch on the launching clock, placed beside the last
# flop of a chain segment, between that flop and the sink pin. It returns
# the latch's D pin, which then takes the chain in place of the sink.
proc lockup_latch {sink clock_port near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_$clock_port]
  [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
  set net [odb::dbNet_create $block scan_lockup_${clock_port}_q]
  [$latch findITerm Q] connect $net
  $sink disconnect
  $sink connect $net
  set box [$near getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return [$latch findITerm D]
}
