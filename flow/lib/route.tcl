# Routing: congestion, router markers, extraction and pictures

# The kit's filler cells. The filler placer wants fillers of each threshold
# implant that the rows' cells carry (DPL-0050 names the one it lacks), so
# every flavour the flow uses has its pair. The kit's LEF has neither antenna
# rules nor a diode cell.
set filler_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set extraction_rules $kit_dir/rcx_patterns.rules

# Global route that stops on any overflow, with the congestion report of
# each global-routing grid cell that overflows
proc route_globally {report} {
  global_route -congestion_report_file $report -verbose
}

# Incremental global route around a legalization, for the nets that repair
# moved
proc legalize_routed {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Markers in the detailed router's report
proc router_markers {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Routed layout picture with the wires of every net, for the run records
proc save_routed_picture {file} {
  gui::show [list draw_routed $file] false
}

proc draw_routed {file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  foreach layer {M1 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -resolution 0.18 $file
}

# Congestion map of the global route
proc save_congestion_picture {file} {
  gui::show [list draw_congestion $file] false
}

proc draw_congestion {file} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.18 $file
}
