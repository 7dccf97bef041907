# Revision B0 on a copy of a level's routed A0 database

set step $::env(STEP)
set start_odb $::env(START_ODB)
set b0_sdc $::env(B0_SDC)
set_thread_count $threads
file mkdir $build_dir/reports

proc read_b0_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::sdc_file
  read_constraints $::b0_sdc
}

# Master and origin of every cell of a database other than fillers, read
# apart from the open one
proc start_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    set counted [expr {$signal && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"}]
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getOrigin] $counted]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

# Standard cells with signal pins, which the 4% counts. Fillers, taps and
# macros are left out.
proc counted_cells {cells} {
  set count 0
  dict for {name cell} $cells {
    incr count [lindex $cell 3]
  }
  return $count
}

# Changed cells as the sign-off goal adds them. A threshold swap counts as
# resized, and a resized cell that moved counts twice.
proc report_change_goal {changes counted} {
  set added [llength [dict get $changes added]]
  set resized [expr {[llength [dict get $changes resized]] + [llength [dict get $changes swapped]]}]
  set moved [llength [dict get $changes moved]]
  set limit [expr {int(0.04 * $counted)}]
  set total [expr {$added + $resized + $moved}]
  set line [format "b0: cells_added %d + cells_resized %d + cells_moved %d = %d of %d counted cells (%.2f%%), limit %d (4%%)" \
    $added $resized $moved $total $counted [expr {100.0 * $total / $counted}] $limit]
  puts $line
  set channel [open $::build_dir/reports/b0.changes.txt a]
  puts $channel $line
  close $channel
  if {$total > $limit} {
    error "B0 changed $total cells, more than the $limit allowed"
  }
}

# Cells that drive a clock net go back to their A0 masters, since the
# transition swaps pick drivers by their pins alone and the tree is frozen
proc restore_clock_masters {masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [dict get $masters [$inst getName]]
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
      if {[get_property $pin is_clock]} {
        set clocked 1
      }
    }
    if {$clocked} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  return $count
}

# Routing obstructions that keep the B0 route inside the A0 abstract
# The top's layout was made against the obstructions of the A0 bank's
# abstract, which B0 keeps. The abstract covers, on each layer, the extent of
# the A0 bank's shapes; a B0 route that reaches outside it moves the edge of
# the B0 abstract (bank-b0-eco-4 put 13 nets' M2 and M3 wires below
# y 2.029 um, where A0 had none). Each routing layer of the A0 abstract's
# obstructions is blocked where the die lies outside the abstract's rectangle
# on it. The obstructions are taken out again before a stage is saved, so
# that the databases and the B0 abstract hold only the design's shapes.
proc abstract_keep_outs {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obs]} {
    error "no obstructions in the abstract $lef"
  }
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set layer ""
  set keep_outs {}
  foreach line [split $obs "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      continue
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
      continue
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] ax1 ay1 ax2 ay2
    lassign $die_box dx1 dy1 dx2 dy2
    foreach box [list [list $dx1 $dy1 $dx2 $ay1] [list $dx1 $ay2 $dx2 $dy2] \
                   [list $dx1 $ay1 $ax1 $ay2] [list $ax2 $ay1 $dx2 $ay2]] {
      lassign $box bx1 by1 bx2 by2
      if {$bx2 > $bx1 && $by2 > $by1} {
        lappend keep_outs [odb::dbObstruction_create $block $tech_layer $bx1 $by1 $bx2 $by2]
      }
    }
  }
  if {![llength $keep_outs]} {
    error "the abstract $lef leaves no routing layer's edge to keep"
  }
  puts "b0: [llength $keep_outs] routing obstructions keep the route inside the A0 abstract"
  return $keep_outs
}

proc remove_keep_outs {} {
  foreach obstruction $::keep_outs {
    odb::dbObstruction_destroy $obstruction
  }
  set ::keep_outs {}
}

# Signal nets named by the router's markers. Clock and supply nets are
# left out, since the tree and the grid stay as they are.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set nets $name $net
  }
  return [dict values $nets]
}

# Detailed route of the nets without wires, in rounds of
# b0_route_iterations. A pin that the router finds without an access point
# (DRT-1231) sends the nets of every instance within a micron of it back
# for the next round, and so do the nets of the markers that a round leaves.
# With b0_route_signal_fallback set, markers left after the last round send
# every signal net back to the router.
proc route_b0 {drc_report rounds} {
  set command [list detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::b0_route_iterations]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[catch {tee -variable output $command} message]} {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$output\n$message"]
      if {![llength $pins]} {
        error $message
      }
      set insts [lsort -unique [lmap {-> pin} $pins {regsub {/[^/]+$} $pin {}}]]
      set count [destroy_wires [signal_nets [instances_near $insts 1.0 1.0]]]
      puts "b0: round $round stopped on pins without access at $insts, $count nets to route again"
      continue
    }
    set markers [router_markers $drc_report]
    set unrouted [unrouted_nets]
    puts "b0: round $round left $markers router markers and $unrouted nets without wires"
    if {!$markers && !$unrouted} {
      return
    }
    set count [destroy_wires [marker_nets $drc_report]]
    puts "b0: $count nets of the markers to route again"
  }
  if {!$::b0_route_signal_fallback} {
    error "B0 route left router markers or unrouted nets after $rounds rounds"
  }

  # Every signal net again, from its guides
  # Where the changed nets' rounds leave markers in a crowded area, the
  # untouched wires around them leave the router too little room. The
  # global route's guides stay, and so do the clock and supply wires, so
  # the tree is timed on the wires it had; only signal wires are drawn
  # anew, with the router's whole schedule of passes.
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  puts "b0: [destroy_wires $nets] signal nets to route again from their guides"
  if {$::b0_route_fresh_guides} {
    # New guides for every net from a global route of the whole level
    global_route -allow_congestion -verbose
    puts "b0: guides of every net drawn again by a global route of the whole level"
  }
  # The end iteration is given, since the rounds' limit stays set in the session
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
  set markers [router_markers $drc_report]
  set unrouted [unrouted_nets]
  puts "b0: the route of every signal net left $markers router markers and $unrouted nets without wires"
  if {$markers || $unrouted} {
    error "B0 route left router markers or unrouted nets after rerouting every signal net"
  }
}

# Extraction of the A0 database
# The repair reads these parasitics in a session of its own, because an
# extraction drops the router's patches and the repair ends in a detailed
# route.
if {$step eq "extract"} {
  read_db $start_odb
  read_timing $corners $vts $macro_libs
  set_dont_use $dont_use_cells
  set_parasitics
  puts "b0: [name_nets_apart] nets renamed apart from instances"
  read_extracted $build_dir/reports/b0_before.spef
  read_b0_constraints
  puts "b0: [counted_cells [start_cells $start_odb]] counted cells in the A0 database"
  puts "b0: misses before: [join [eco_misses {}] {, }]"

  # Drivers of slow transitions to SLVT
  # A swap keeps the cell's layout and wires, so the extracted wires still
  # hold. The swaps aim as far inside the limit as the repair does, and are
  # only written down here, because the resizer stops with EST-0104 on a
  # swap made after the parasitics were read. The scan enable's case
  # analysis is lifted, so that nets used only in shift count too.
  unset_case_analysis [get_ports scan_en]
  set_max_transition [expr {$b0_max_transition_ps * (100 - $b0_slew_margin) / 100.0}] [current_design]
  set masters [instance_masters]
  puts "b0: [faster_slew_drivers] drivers of slow transitions swapped to SLVT"
  puts "b0: [restore_clock_masters $masters] swaps on the clock tree taken back"
  puts "b0: [write_swaps $masters $build_dir/reports/b0_swaps.txt] swaps written"
  exit
}

# Extraction of the repaired and routed database
# A routed net can come out slower than the repair saw it, as the router
# moves the wires of untouched nets around the new cells. The mend step
# reads these parasitics in a session of its own.
if {$step eq "recheck"} {
  read_db [stage_file eco]
  read_timing $corners $vts $macro_libs
  set_dont_use $dont_use_cells
  set_parasitics
  read_extracted $build_dir/reports/b0_routed.spef
  read_b0_constraints
  puts "b0: misses after the first route: [join [eco_misses {}] {, }]"
  exit
}

# Repair on the extracted wires: the A0 database with the swaps, then
# again on the routed repair for what its route left over the limit
if {$step in {repair mend}} {
  set cells_before [start_cells $start_odb]
  set counted [counted_cells $cells_before]
  if {$step eq "repair"} {
    read_db $start_odb
    set spef $build_dir/reports/b0_before.spef
    set slew_margin $b0_slew_margin
  } else {
    read_db [stage_file eco]
    set spef $build_dir/reports/b0_routed.spef
    set slew_margin $b0_mend_slew_margin
  }
  read_timing $corners $vts $macro_libs
  set_dont_use $dont_use_cells
  set_parasitics
  puts "b0: [name_nets_apart] nets renamed apart from instances"

  # Every edit from here on marks its nets for the global router. Fillers
  # come out so that new and resized cells find room.
  remove_fillers
  set ::keep_outs {}
  if {[info exists ::env(A0_ABSTRACT)]} {
    set ::keep_outs [abstract_keep_outs $::env(A0_ABSTRACT)]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set before [cell_snapshot]
  if {$step eq "repair"} {
    puts "b0: [apply_swaps $build_dir/reports/b0_swaps.txt] drivers swapped to SLVT"
  }

  # New nets are timed on placement estimates and the rest on the extracted
  # wires.
  estimate_parasitics -placement
  read_parasitics $spef
  read_b0_constraints

  # Transitions left after the swaps, by resizing and buffering
  # The resizer flags a net on its extracted wires but plans the buffers on
  # an estimate, which found most of the long nets of the A0 bank within the
  # limit and left them alone. Its wires are made as slow as the extracted
  # ones meanwhile.
  # Mend round n plans on wires scaled by the n-th factor of
  # b0_mend_wire_scale (the last one for later rounds): a net still over the
  # limit after the route was routed longer than its estimate.
  # Scaling both resistance and capacitance per micron by s times a wire as
  # if it were s times as long. Only nets over the limit are planned anew.
  lassign $b0_signal_wire_rc resistance capacitance
  if {$step eq "mend" && [info exists b0_mend_wire_scale]} {
    set round [expr {[info exists ::env(MEND_ROUND)] ? $::env(MEND_ROUND) : 1}]
    set scale [lindex $b0_mend_wire_scale [expr {min($round, [llength $b0_mend_wire_scale]) - 1}]]
    set resistance [expr {$resistance * $scale}]
    set capacitance [expr {$capacitance * $scale}]
    puts "b0: the mend plans on $resistance kohm/um and $capacitance fF/um"
  }
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  unset_case_analysis [get_ports scan_en]
  repair_transitions $slew_margin $cap_margin
  set_case_analysis 0 [get_ports scan_en]
  set_parasitics

  # Setup by threshold swaps, which move no cell
  repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -verbose

  # Hold at FF with delay cells on data paths
  set keep_out {}
  if {$b0_hold_keeps_input_ports} {
    set keep_out [input_port_nets]
  }
  set block_clock_pins {}
  if {[info exists b0_block_hold_uncertainty_ps]} {
    set block_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $bank" *] -filter "name == clk"]
    set_clock_uncertainty -hold $b0_block_hold_uncertainty_ps $block_clock_pins
  }
  repair_hold $hold_delay_cells $b0_hold_setup_margin_ps $b0_hold_margin_ps $keep_out
  if {[llength $block_clock_pins]} {
    unset_clock_uncertainty -hold $block_clock_pins
  }
  puts "b0: misses after $step: [join [eco_misses {}] {, }]"

  # New and resized cells into free sites, the rest held in place
  set changes [cell_changes $before]
  legalize_alone [changed_cells $changes {added resized}] $b0_padding_sites $b0_dense_bin_um $b0_dense_limit_pct
  set changes [cell_changes $before]
  report_changes b0_$step $changes $counted
  set placed [lmap name [changed_cells $changes {added resized moved}] {[ord::get_db_block] findInst $name}]

  # The goal counts from the A0 database
  set changes [cell_changes $cells_before]
  if {[llength [dict get $changes removed]]} {
    error "B0 removed [llength [dict get $changes removed]] cells: [lrange [dict get $changes removed] 0 9]"
  }
  report_changes b0 $changes $counted
  report_change_goal $changes $counted

  # Wires of the changed cells
  # Clock nets are left out. No cell on the frozen tree may change, and the
  # frozen check fails any that did.
  set nets [signal_nets $placed]
  puts "b0: [destroy_wires $nets] of [llength $nets] nets to route again"
  global_route -end_incremental -allow_congestion
  if {[llength $placed]} {
    route_b0 $build_dir/reports/b0_drc.rpt [expr {$step eq "repair" ? $b0_route_rounds : $b0_mend_route_rounds}]
  }
  remove_keep_outs
  save_stage eco
  exit
}

# Fill and final database
# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
if {$step eq "final"} {
  read_db [stage_file eco]
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  require_supplies

  file mkdir $build_dir/route
  write_db $build_dir/route/final.odb
  write_def $build_dir/route/final.def
  write_verilog -remove_cells $filler_cells $build_dir/route/final.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/route/final.spef
  exit
}

# Timing of one mode at one corner on the extracted wires
# A session with both corners loaded reads the top's hold wrong, so each
# corner gets a session of its own, as in sign-off.
if {$step ne "timing"} {
  error "unknown B0 step $step"
}
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $build_dir/route/final.odb
read_timing [list $corner] $vts [dict create $corner [dict get $macro_libs $corner]]
set_dont_use $dont_use_cells
read_spef $build_dir/route/final.spef
read_b0_constraints

set census [without_fillers [cell_census]]
lassign [hold_buffer_share] hold_count hold_area
set hold_pct [expr {100.0 * $hold_area / [dict get $census cell_area]}]
set stage b0_${mode}_$corner
set file [report_file $stage]
set slew_limit [sta::max_slew_check_limit]
set worst_slew [expr {$slew_limit - [sta::max_slew_check_slack]}]
set summary [format "%s: setup wns %.1f tns %.1f ps, hold wns %.1f tns %.1f ps, worst transition %.1f ps against %.0f, %d pins over their transition limit, SLVT %.2f%% of %d cells, %d hold cells (%.2f%% of cell area %.0f um2)" \
  $stage [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min] \
  $worst_slew $slew_limit [sta::max_slew_violation_count] [dict get $census slvt_pct] [dict get $census cells] \
  $hold_count $hold_pct [dict get $census cell_area]]
set channel [open $file w]
puts $channel $summary
close $channel
report_check_types -max_slew >> $file
report_checks -path_delay max -group_path_count 20 -format end >> $file
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $file
report_checks -path_delay min -group_path_count 20 -format end >> $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
puts $summary
set channel [open $build_dir/reports/summary.txt a]
puts $channel $summary
close $channel
