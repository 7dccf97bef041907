# Floorplan and scan targets of one level, held against its placed database and the flow's settings
# BLOCK=vlsu_bank [ODB=file.odb] [SCAN_STAGE=before_stitching] openroad -no_init -exit scripts/check_floorplan.tcl

set level $::env(BLOCK)
set odb_file build/$level/place.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set before_stitching [expr {[info exists ::env(SCAN_STAGE)] && $::env(SCAN_STAGE) eq "before_stitching"}]

set passed 0
set failed 0
proc verdict {name faults detail} {
  if {[llength $faults]} {
    incr ::failed
    set shown [lrange $faults 0 7]
    if {[llength $faults] > 8} {
      lappend shown "and [expr {[llength $faults] - 8}] more"
    }
    puts "FAIL $name: [join $shown {; }]"
  } else {
    incr ::passed
    puts "PASS $name: $detail"
  }
}

proc finish {} {
  puts "check_floorplan $::level: $::passed targets met, $::failed missed"
  exit [expr {$::failed > 0}]
}

# Targets. A bank is a partition, held to the specification's 56% utilization within 2 points
# once routed and to a near-square outline, its longer side at most 10% over the shorter. The
# top is held to its channels between the banks.
set utilization_target 56.0
set utilization_tolerance 2.0
set max_aspect 1.10
set max_channel 10.0
set chain_count 8
set targets {
  vlsu_bank {
    partition 1
    signal_layer 6
    top_layer 6
    sides {
      west {in_* vrd_* ret_* sent_* in_stall bank_ready clk rst_n}
      east {cache_*}
    }
  }
  vlsu {
    partition 0
    signal_layer 7
    top_layer 9
    sides {
      west {seq_* rf_* clk rst_n}
      east {cache*}
      north {s_axi_* axi_clk axi_rst_n scan_*}
    }
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  incr failed
  finish
}
set target [dict get $targets $level]

# Database
if {![file exists $odb_file]} {
  puts "FAIL database: $odb_file does not exist"
  incr failed
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $odb_file"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc layer_level {layer} {
  return [$layer getRoutingLevel]
}

# Flow settings. The level's setup file is read in a namespace of its own, after the kit
# file that it calls into.
set settings_file flow/$level/setup.tcl
set have_settings [file exists $settings_file]
if {$have_settings} {
  foreach {name value} [list BUILD_DIR build/$level SDC_FILE constraints/$level.func.sdc THREADS 1] {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  source flow/lib/kit.tcl
  namespace eval settings [list source $settings_file]
}

# A single halo setting serves both axes.
proc setting {name} {
  if {[info exists ::settings::$name]} {
    return [set ::settings::$name]
  }
  if {$name in {halo_x halo_y} && [info exists ::settings::halo]} {
    return $::settings::halo
  }
  return ""
}

set faults {}
if {!$have_settings} {
  lappend faults "$settings_file does not exist"
} else {
  if {[dict get $target partition]} {
    set utilization [setting utilization]
    if {$utilization eq ""} {
      lappend faults "no utilization setting"
    } elseif {abs(100.0 * $utilization - $utilization_target) > 1e-6} {
      lappend faults "utilization set to [expr {100.0 * $utilization}]%, target $utilization_target%"
    }
  }
  set chains [setting scan_chains]
  if {$chains ne $chain_count} {
    lappend faults "scan_chains is '$chains', target $chain_count"
  }
  foreach name {halo_x halo_y} {
    set value [setting $name]
    if {$value eq "" || ![string is double $value] || $value <= 0} {
      lappend faults "no positive $name keep-out setting"
    }
  }
  foreach name [setting pin_layers] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [layer_level $layer] == 0} {
      lappend faults "pin layer $name is not a routing layer"
    } elseif {[layer_level $layer] > [dict get $target signal_layer]} {
      lappend faults "pin layer $name lies above M[dict get $target signal_layer]"
    }
  }
}
verdict settings $faults "utilization, chains, keep-outs and pin layers as targeted"

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Utilization: the outline is sized from the routed bank's cell and tap area, since the tree,
# hold and repair buffers still add cells after placement. The planned figure must meet the
# target, and the placed cells must not already exceed the routed area that it assumes.
if {[dict get $target partition]} {
  set faults {}
  set routed_area ""
  if {$have_settings} {
    set routed_cells [setting routed_cell_area]
    set routed_taps [setting routed_tap_area]
    if {[string is double -strict $routed_cells] && [string is double -strict $routed_taps]} {
      set routed_area [expr {$routed_cells + $routed_taps}]
    }
  }
  if {$routed_area eq ""} {
    lappend faults "no routed_cell_area and routed_tap_area settings"
    set planned 0.0
  } else {
    set planned [expr {100.0 * ($routed_area + $macro_area) / $core_area}]
    if {abs($planned - $utilization_target) > $utilization_tolerance} {
      lappend faults [format "%.1f%% planned once routed, target %.0f%% within %.0f points" \
        $planned $utilization_target $utilization_tolerance]
    }
    if {$cell_area > $routed_area} {
      lappend faults [format "placed cells and taps take %.0f um2, more than the %.0f um2 of the routed bank that sized the outline" \
        $cell_area $routed_area]
    }
  }
  verdict utilization $faults [format "%.1f%% planned once routed, %.1f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $planned $utilization $cell_area $macro_area $core_area]
} else {
  puts [format "note utilization: %.1f%%, not a partition" $utilization]
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
if {[dict get $target partition]} {
  set aspect [expr {max($width, $height) / min($width, $height)}]
  set faults {}
  if {$aspect > $max_aspect} {
    lappend faults [format "%.2f x %.2f um, aspect %.2f above %.2f" $width $height $aspect $max_aspect]
  }
  verdict outline $faults [format "%.2f x %.2f um, aspect %.2f" $width $height $aspect]
}

# Channels between the banks: each bank's nearest neighbour lies at most max_channel away
if {![dict get $target partition]} {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vlsu_bank"} {
      lappend banks $inst
    }
  }
  set faults {}
  set gaps {}
  if {[llength $banks] != 4} {
    lappend faults "[llength $banks] instances of vlsu_bank, expected 4"
  }
  foreach inst $banks {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set nearest inf
    foreach other $banks {
      if {$other eq $inst} {
        continue
      }
      lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
      set dx [expr {max(0, max($x0, $ox0) - min($x1, $ox1))}]
      set dy [expr {max(0, max($y0, $oy0) - min($y1, $oy1))}]
      if {$dx == 0 && $dy == 0} {
        lappend faults "[$inst getName] touches or overlaps [$other getName]"
      }
      set nearest [expr {min($nearest, [um [expr {max($dx, $dy)}]])}]
    }
    lappend gaps [format "%s %.2f" [$inst getName] $nearest]
    if {$nearest > $max_channel} {
      lappend faults [format "%s is %.2f um from the nearest bank" [$inst getName] $nearest]
    }
  }
  verdict channels $faults "nearest bank at most $max_channel um: [join $gaps {, }]"
}

# Keep-outs: no row within the flow's halo around any macro, and once the cells are
# legalized on the rows, no cell either. Global placement alone leaves cells off the rows.
set halo_x [setting halo_x]
set halo_y [setting halo_y]
set faults {}
set row_y {}
foreach row [$block getRows] {
  dict set row_y [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach inst $cells {
  if {![dict exists $row_y [lindex [$inst getLocation] 1]]} {
    set legalized 0
    break
  }
}
if {$halo_x eq "" || $halo_y eq ""} {
  lappend faults "the flow sets no halo, so the keep-out cannot be judged"
} else {
  set reach_x [expr {round($halo_x * $dbu)}]
  set reach_y [expr {round($halo_y * $dbu)}]
  set rows [lmap row [$block getRows] {box [$row getBBox]}]
  set cell_boxes [expr {$legalized ? [lmap inst $cells {box [$inst getBBox]}] : {}}]
  if {!$legalized} {
    puts "note keepouts: cells are not legalized yet, so only rows are judged"
  }
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set ring [list [expr {$x0 - $reach_x}] [expr {$y0 - $reach_y}] [expr {$x1 + $reach_x}] [expr {$y1 + $reach_y}]]
    set intruders 0
    foreach cell_box $cell_boxes {
      if {[overlaps $ring $cell_box]} {
        incr intruders
      }
    }
    set row_hits 0
    foreach row_box $rows {
      if {[overlaps $ring $row_box]} {
        incr row_hits
      }
    }
    if {$intruders || $row_hits} {
      lappend faults "[$inst getName]: $intruders cells and $row_hits rows within $halo_x x $halo_y um"
    }
  }
}
verdict keepouts $faults "[llength $macros] macros clear of rows[expr {$legalized ? { and cells} : {}}] by $halo_x um east-west and $halo_y um north-south"

# Pin sides
proc pin_side {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    return unplaced
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      return unplaced
    }
  }
  lassign [box [$bterm getBBox]] x0 y0 x1 y1
  lassign [box $::die] dx0 dy0 dx1 dy1
  if {$x0 <= $dx0} {
    return west
  }
  if {$x1 >= $dx1} {
    return east
  }
  if {$y1 >= $dy1} {
    return north
  }
  if {$y0 <= $dy0} {
    return south
  }
  return inside
}

set faults {}
set counted 0
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} {
      break
    }
  }
  if {$wanted eq ""} {
    lappend unassigned $name
    continue
  }
  incr counted
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend faults "$name on $side, wanted $wanted"
  }
}

# At the top each cache port lies beside its own bank
if {![dict get $target partition]} {
  set bank_span {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vlsu_bank" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      dict set bank_span $number [list $y0 $y1]
    }
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^cache(\d)_} [$bterm getName] -> number] || [pin_side $bterm] eq "unplaced"} {
      continue
    }
    if {![dict exists $bank_span $number]} {
      lappend faults "[$bterm getName] has no bank $number"
      continue
    }
    lassign [dict get $bank_span $number] low high
    lassign [box [$bterm getBBox]] x0 y0 x1 y1
    if {$y0 < $low || $y1 > $high} {
      lappend faults "[$bterm getName] lies outside the span of bank $number"
    }
  }
}
if {[llength $unassigned]} {
  puts "note pins: no side is targeted for [llength $unassigned] ports ([join [lrange $unassigned 0 3] {, }] ...)"
}
verdict pin_sides $faults "$counted ports on their edges"

# Macro orientation. On each edge that carries signal pins, the pins' layer must run across
# the edge, the strip in front of them must lie in the die and hold no other macro, and
# most of the terminals they connect to must lie on that side of the macro's centre line.
# Nets of more than 32 terminals (clock, reset, enables) say nothing about where the logic
# lies and are left out, and so are edges with fewer than 16 terminals (the scan ports).
set faults {}
set reach(west) [expr {$halo_x eq "" ? 0 : round($halo_x * $dbu)}]
set reach(east) $reach(west)
set reach(north) [expr {$halo_y eq "" ? 0 : round($halo_y * $dbu)}]
set reach(south) $reach(north)
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box [$iterm getBBox]] px0 py0 px1 py1
    set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set edge ""
    set least inf
    foreach {side distance} $distances {
      if {$distance < $least} {
        set least $distance
        set edge $side
      }
    }
    dict lappend edges $edge $iterm
  }
  dict for {edge iterms} $edges {
    set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    set wrong_layer 0
    set beside 0
    set beyond 0
    foreach iterm $iterms {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getDirection] ne $across} {
            incr wrong_layer
          }
        }
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getTermCount] > 32} {
        continue
      }
      set others [$net getBTerms]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others $other
        }
      }
      foreach other $others {
        lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
        set x [expr {($ox0 + $ox1) / 2.0}]
        set y [expr {($oy0 + $oy1) / 2.0}]
        set facing [switch $edge {
          west {expr {$x < $centre_x}}
          east {expr {$x > $centre_x}}
          south {expr {$y < $centre_y}}
          north {expr {$y > $centre_y}}
        }]
        if {$facing} {
          incr beside
        } else {
          incr beyond
        }
      }
    }
    set name "[$inst getName] ([$inst getOrient])"
    if {$wrong_layer} {
      lappend faults "$name: $wrong_layer pin shapes on the $edge edge run along it"
    }
    switch $edge {
      west {set strip [list [expr {$x0 - $reach(west)}] $y0 $x0 $y1]}
      east {set strip [list $x1 $y0 [expr {$x1 + $reach(east)}] $y1]}
      south {set strip [list $x0 [expr {$y0 - $reach(south)}] $x1 $y0]}
      north {set strip [list $x0 $y1 $x1 [expr {$y1 + $reach(north)}]]}
    }
    lassign $strip sx0 sy0 sx1 sy1
    lassign [box $die] cx0 cy0 cx1 cy1
    if {$sx0 < $cx0 || $sy0 < $cy0 || $sx1 > $cx1 || $sy1 > $cy1} {
      lappend faults "$name: the pins on the $edge edge face the die boundary"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $strip [box [$other getBBox]]]} {
        lappend faults "$name: the pins on the $edge edge face [$other getName]"
      }
    }
    if {$beside + $beyond >= 16 && $beyond > $beside} {
      lappend faults "$name: the pins on the $edge edge face away from their logic ($beyond of [expr {$beside + $beyond}] terminals behind the macro)"
    }
  }
}
verdict macro_orientation $faults "[llength $macros] macros with their pins facing the logic"

# Scan chains. Chain i runs from scan_in[i] through SI to QN of scan flops, looking through
# buffers and inverters and, at the top, through each bank from its scan_in[j] to its
# scan_out[j], and ends at scan_out[i].
proc is_bterm {object} {
  return [string match *dbBTerm* $object]
}

proc pass_through {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found $iterm
      } elseif {[$master getName] eq "vlsu_bank" && [string match scan_in* $pin]} {
        lappend found $iterm
      } elseif {[pass_through $master]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# The clock port behind an instance's clock pin, through clock gates and buffers
proc clock_port {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] getFirstInput]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return ""
}

# The port that drives a net through buffers and inverters, with the number of inversions
proc driving_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![pass_through [[$driver getInst] getMaster]]} {
      return [list "" $inversions]
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return [list "" $inversions]
}

set faults {}
set notes {}
set on_chain {}
set lengths {}
set unstitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$start getNet]
  set flops 0
  set banks {}
  set ended ""
  set clock ""
  set latched 0
  while {$ended eq ""} {
    set next [chain_successors $net]
    if {![llength $next]} {
      set ended "stops after $flops flops"
      break
    }
    if {[llength $next] > 1} {
      set ended "forks into [llength $next] branches after $flops flops"
      break
    }
    set term [lindex $next 0]
    if {[is_bterm $term]} {
      if {[$term getName] eq "scan_out\[$chain\]"} {
        set ended done
      } else {
        set ended "ends at [$term getName]"
      }
      break
    }
    set inst [$term getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set flop_clock [clock_port $inst]
    if {$clock ne "" && $flop_clock ne $clock && !$latched} {
      lappend faults "chain $chain passes from $clock to $flop_clock at [$inst getName] without a lock-up latch"
    }
    set clock $flop_clock
    set latched 0
    set visit $inst
    if {[[$inst getMaster] getName] eq "vlsu_bank"} {
      regexp {\[(\d+)\]} [[$term getMTerm] getName] -> bit
      set visit "$inst $bit"
    }
    if {[dict exists $on_chain $visit]} {
      set ended "meets [$inst getName] a second time"
      break
    }
    dict set on_chain $visit $chain
    if {[[$inst getMaster] getName] eq "vlsu_bank"} {
      lappend banks [$inst getName]
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } else {
      incr flops
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$ended eq "done" && $flops == 0} {
    set ended "holds no scan flop of this level"
  }
  if {$ended eq "done" && ![dict get $target partition] && [llength [lsort -unique $banks]] != 4} {
    set ended "passes [llength $banks] banks, not all four once"
  }
  lappend lengths $flops
  if {$ended ne "done"} {
    incr unstitched
    lappend notes "chain $chain $ended"
  }
}

# A plain flop may stand only in a reset synchronizer: its D comes from a
# reset port, or from the first flop of such a pair, through buffers and inverters.
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![pass_through [$inst getMaster]]} {
      return ""
    }
    set net [[$inst getFirstInput] getNet]
  }
  return ""
}

# The bank registers its rst_n pin as a plain synchronous input, so only the
# top has synchronizers.
set reset_ports [expr {[dict get $target partition] ? {} : {rst_n axi_rst_n}}]

proc synchronizer_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {[lindex [driving_port $net] 0] in $::reset_ports} {
    return 1
  }
  set before [driving_flop $net]
  if {$before ne "" && [lindex [driving_port [[$before findITerm D] getNet]] 0] in $::reset_ports} {
    return 2
  }
  return 0
}

set scan_flops 0
set plain_flops {}
set synchronizers 0
set scan_synchronizers {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[synchronizer_stage $inst]} {
      lappend scan_synchronizers [$inst getName]
    }
  } elseif {[regexp {^DFF} $master] && [synchronizer_stage $inst]} {
    incr synchronizers
  } elseif {[regexp {^DFF} $master]} {
    lappend plain_flops [$inst getName]
  }
}
set chained_flops 0
foreach inst [dict keys $on_chain] {
  if {[llength $inst] == 1 && [string match SDF* [[$inst getMaster] getName]]} {
    incr chained_flops
  }
}
set off_chain [expr {$scan_flops - $chained_flops}]

# Every scan flop and clock gate takes its enable from scan_en
set enable_faults 0
set enable_cache {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {![dict exists $enable_cache $net]} {
    dict set enable_cache $net [driving_port $net]
  }
  lassign [dict get $enable_cache $net] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    incr enable_faults
  }
}

if {$unstitched && $before_stitching} {
  puts "note scan_chains: not stitched, as expected before stitching ([join [lrange $notes 0 1] {; }])"
} elseif {$unstitched == $chain_count} {
  lappend faults "not stitched: [join $notes {; }]"
} elseif {$unstitched} {
  lappend faults "broken: [join $notes {; }]"
}
if {!$before_stitching || !$unstitched} {
  if {[llength $plain_flops]} {
    lappend faults "[llength $plain_flops] flops are not scan flops ([join [lrange $plain_flops 0 2] {, }])"
  }
  if {[llength $scan_synchronizers]} {
    lappend faults "reset synchronizer flops are scan flops ([join $scan_synchronizers {, }])"
  }
  if {$off_chain} {
    lappend faults "$off_chain scan flops lie on no chain"
  }
}
if {$enable_faults} {
  lappend faults "$enable_faults scan flops or clock gates do not take scan_en as their enable"
}
set detail [expr {$unstitched ? "before stitching: $scan_flops scan flops, $synchronizers reset synchronizer flops" \
  : "$chain_count chains of [join $lengths {, }] flops, $synchronizers reset synchronizer flops outside them"}]
verdict scan_chains $faults $detail

# Routing layers: the database's signal range, pins and wires, and nothing above the level's
# top layer
set signal_layer [dict get $target signal_layer]
set top_layer [dict get $target top_layer]
set faults {}
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
if {$highest < 1} {
  lappend faults "the database records no signal layer range (set_routing_layers)"
} elseif {$lowest < 1 || $highest != $signal_layer} {
  lappend faults "signal routing on levels $lowest to $highest, target M1 to M$signal_layer"
}

# Supply pins may reach the level's top supply layer, signal pins only its signal layers.
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_layer : $signal_layer}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [layer_level $layer] > $limit} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {[llength $high_pins]} {
  lappend faults "[llength $high_pins] pins above their layers: [join [lrange $high_pins 0 2] {, }]"
}

proc via_top_level {object} {
  foreach via [list [$object getTechVia] [$object getBlockVia]] {
    if {$via ne "NULL"} {
      return [layer_level [$via getTopLayer]]
    }
  }
  return 0
}

set signal_wires 0
set high_wires 0
set high_supply 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set shape_level [expr {[$shape isVia] ? [via_top_level $shape] : [layer_level [$shape getTechLayer]]}]
        if {$shape_level > $top_layer} {
          incr high_supply
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr signal_wires
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set highest_used 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set highest_used [expr {max($highest_used, [layer_level [$decoder getLayer]])}]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set highest_used [expr {max($highest_used, [layer_level [[$decoder getTechVia] getTopLayer]])}]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set highest_used [expr {max($highest_used, [layer_level [[$decoder getVia] getTopLayer]])}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$highest_used > $signal_layer} {
    incr high_wires
  }
}
if {$high_wires} {
  lappend faults "$high_wires signal nets routed above M$signal_layer"
}
if {$high_supply} {
  lappend faults "$high_supply supply shapes above M$top_layer"
}
verdict routing_layers $faults "signal M$lowest to M$highest, signal pins at most M$signal_layer, $signal_wires routed signal nets, supply at most M$top_layer"

finish
