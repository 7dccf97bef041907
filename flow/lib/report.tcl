# Stage reports: size, Vt mix, timing and a summary line

proc report_file {stage} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports/$stage.rpt
}

# Cells by kind, with areas in um2. Taps and macros are counted apart, as
# the utilization counts them.
proc cell_census {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set census [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 \
    flops 0 scan_flops 0 buffers 0 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr census macros
      dict set census macro_area [expr {[dict get $census macro_area] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr census taps
      dict set census tap_area [expr {[dict get $census tap_area] + $area}]
      continue
    }
    dict incr census cells
    dict set census cell_area [expr {[dict get $census cell_area] + $area}]
    if {[regexp {^(DFF|SDF|ASYNC|DFFASR)} $name]} {
      dict incr census flops
    }
    if {[string match SDF* $name]} {
      dict incr census scan_flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr census buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr census $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set census core_area $core_area
  dict set census utilization [expr {100.0 * ([dict get $census cell_area] + [dict get $census tap_area] \
    + [dict get $census macro_area]) / $core_area}]
  dict set census slvt_pct [expr {100.0 * [dict get $census SL] / max(1, [dict get $census cells])}]
  return $census
}

# The number that a one-line report ends with
proc reported_number {command} {
  tee -quiet -variable text $command
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    return nan
  }
  return $value
}

proc report_floorplan {stage} {
  set census [cell_census]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set channel [open [report_file $stage] w]
  puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um at %.3f %.3f" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
  dict for {key value} $census {
    puts $channel [format "%-12s %s" $key $value]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel [format "macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    }
  }
  close $channel
  puts [format "%s: core %.0f um2, utilization %.1f%%, %d cells, %d taps, %d macros" $stage \
    [dict get $census core_area] [dict get $census utilization] [dict get $census cells] \
    [dict get $census taps] [dict get $census macros]]
}

# Setup at the slow corner, hold at the fast one, both on estimated wires
proc report_placed {stage} {
  estimate_parasitics -placement
  set census [cell_census]
  set wns [reported_number {report_worst_slack -max -digits 1}]
  set tns [reported_number {report_tns -max -digits 1}]
  set hold [reported_number {report_worst_slack -min -digits 1}]
  set file [report_file $stage]
  set channel [open $file w]
  dict for {key value} $census {
    puts $channel [format "%-12s %s" $key $value]
  }
  puts $channel "setup_wns_ps $wns"
  puts $channel "setup_tns_ps $tns"
  puts $channel "hold_wns_ps $hold"
  close $channel
  report_design_area >> $file
  report_checks -path_delay max -scenes SS -group_path_count 40 -format end >> $file
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_failing_groups [report_file $stage.paths] $::path_limit_ps
  set summary [format "%s: wns %s ps, tns %s ps, hold %s ps, utilization %.1f%%, %d cells (%d flops, %d scan), SLVT %.1f%%, cell area %.0f um2" \
    $stage $wns $tns $hold [dict get $census utilization] [dict get $census cells] [dict get $census flops] \
    [dict get $census scan_flops] [dict get $census slvt_pct] [dict get $census cell_area]]
  puts $summary
  set channel [open $::build_dir/reports/summary.txt a]
  puts $channel $summary
  close $channel
}

# Layout picture through the GUI's off-screen renderer (QT_QPA_PLATFORM=offscreen)
proc save_picture {file} {
  gui::show [list draw_picture $file] false
}

proc draw_picture {file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach layer {M1 M2 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -resolution 0.18 $file
}

proc register_group {pin} {
  return [regsub -all {\[\d+\]} [regsub {/[^/]+$} $pin {}] {[*]}]
}

# Failing paths grouped by start and end register, with bit indices dropped,
# so that the owners of the RTL see which registers and units are short
proc report_failing_groups {file limit_ps} {
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit_ps -sort_by_slack] {
    set slack [get_property $path_end slack]
    set from [register_group [get_full_name [get_property $path_end startpoint]]]
    set to [register_group [get_full_name [get_property $path_end endpoint]]]
    set key [list $from $to]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [list {*}$key {*}$value]
  }
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %-60s %s" "worst ps" count from to]
  foreach row [lsort -real -index 3 $rows] {
    lassign $row from to count worst
    puts $channel [format "%-10.1f %-6d %-60s %s" $worst $count $from $to]
  }
  close $channel
}
