# vlsu_bank floorplan

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/pins.tcl
source flow/vlsu_bank/setup.tcl
set_thread_count $threads

read_views $corners $vts $macro_lefs $macro_libs
read_verilog $build_dir/synth/$design.v
link_design $design
set_dont_use $dont_use_cells
read_constraints $sdc_file
set_parasitics

# Synthesis buffers out, ties split
remove_buffers
separate_ties $tie_low
separate_ties $tie_high

# Cell area, scan and repair growth
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set scan_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set placed_area [expr {max($routed_cell_area, $cell_area + $scan_area)}]
puts [format "cells %.0f um2, scan %.0f um2, SRAMs %.0f um2" $cell_area $scan_area $sram_area]

# Outline
# Near-square at the target utilization, and at least as tall as a column
# of SRAMs. Height and margins keep to a 2.16 um grid (rows and M4 tracks)
# so that the top can place the bank on its own.
set row_height 0.27
set y_grid 0.048
set x_grid 0.432
set bank_grid 2.16
set per_column [expr {[llength $srams] / $sram_columns}]
set sram_pitch [expr {ceil($sram_height / $y_grid) * $y_grid}]
set column_height [expr {($per_column - 1) * $sram_pitch + $sram_height}]
set core_area [expr {($placed_area + $routed_tap_area + $sram_area) / $utilization}]
set core_height [expr {round(max(sqrt($core_area), $column_height) / $bank_grid) * $bank_grid}]
set core_width [expr {ceil($core_area / $core_height / $x_grid) * $x_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Line-store SRAMs
# Two columns in the east half at mid height, mirrored so that their pins
# face each other across the channel, where their port registers sit
# between the element logic to the west and the cache port to the east.
# Each SRAM stands on a multiple of 0.048 um so that its M4 pins lie on
# tracks. Beat k of a line reads words 2k and 2k+1, so a row holds one even
# and one odd word, beat 0 at the north. The channel and the strip east of
# the SRAMs keep rows of 14 um or more after the halo, because shorter rows
# get no taps.
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set column_top [expr {$core_margin + ($core_height + $column_height) / 2}]
set column_x {}
set x [expr {$core_right - $east_strip - $sram_width}]
for {set column [expr {$sram_columns - 1}]} {$column >= 0} {incr column -1} {
  set column_x [linsert $column_x 0 [expr {floor($x / $x_grid) * $x_grid}]]
  set x [expr {$x - $sram_channel - $sram_width}]
}
foreach inst $srams {
  set word [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  set column [expr {$word % $sram_columns}]
  set row [expr {$word / $sram_columns}]
  set y [expr {$column_top - $sram_height - $row * $sram_pitch}]
  set y [expr {floor($y / $y_grid) * $y_grid}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] -orientation $orient
  puts [format "%s word %d at %.3f %.3f %s" [$inst getName] $word [lindex $column_x $column] $y $orient]
}
require_legal_macros

# Pins
# Crossbar slots, verdicts and returns down the west edge, the cache channels
# down the east edge. Scan chains run in rows, each out and back from its
# pair of pins on the west edge, so that the top chains the banks through
# its strip.
set west [list \
  [pin_names {in_valid* in_end* in_scatter* in_width* in_itag* in_stamp* in_offset* in_line*}] \
  [pin_names {in_slot* in_data*}] \
  [pin_names {in_stall bank_ready clk rst_n scan_en}] \
  [pin_names {vrd_* sent_*}] \
  [pin_names {ret_credit* ret_valid* ret_err* ret_slot* ret_data*}]]
edge_groups left $core_top $core_margin $west
set east [list \
  [pin_names {cache_req_valid cache_req_write cache_req_last cache_req_credit cache_req_tag* cache_req_be* cache_req_addr*}] \
  [pin_names {cache_req_data*}] \
  [pin_names {cache_rsp_valid cache_rsp_last cache_rsp_err cache_rsp_credit cache_rsp_tag*}] \
  [pin_names {cache_rsp_data*}]]
edge_groups right $core_top $core_margin $east
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
set chain_height [expr {$core_height / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {$core_top - ($chain + 0.5) * $chain_height}]
  place_west_pin "scan_in\[$chain\]" [lindex $pin_layers 0] [expr {$middle + 0.5}]
  place_west_pin "scan_out\[$chain\]" [lindex $pin_layers 0] [expr {$middle - 0.5}]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Power grid
# M1 and M2 rails, M5 and M6 straps every 20 rows, supply pins on M6. The M5
# straps over the SRAMs land on their M4 supply bars.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Over the SRAMs the M5 straps come at half the pitch. With the core's pitch
# the drop at an SRAM was 1.04% of VDD, above the bank's share of 1%.
define_pdn_grid -name sram -macro -cells $sram -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$grid_pitch / 2}] \
  -offset [expr {0.3 + $grid_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Reports and database
report_floorplan floorplan
save_stage floorplan
