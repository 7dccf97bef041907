# vlsu floorplan

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/pins.tcl
source flow/vlsu/setup.tcl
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

# Banks and SRAMs by query
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set banks {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank {lappend banks $inst} \
    $sram {lappend srams $inst}
}
set banks [lmap name [lsort -dictionary [lmap inst $banks {$inst getName}]] {$block findInst $name}]
set bank_master [$db findMaster $bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set sram_master [$db findMaster $sram]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Outline
# The banks stand in one column on the east edge, bank 0 at the north, flush
# with the north and south core edges. Their origins sit on a 2.16 um grid in
# y (rows and M4 tracks) and a 1.728 um grid in x (sites and the tracks up to
# M7), so that the bank's pins and rows line up with the top's. A channel is
# the widest gap within its limit that keeps that grid.
set row_height 0.27
set bank_y_grid 2.16
set bank_x_grid 1.728
set bank_pitch [expr {floor(($bank_height + $bank_channel) / $bank_y_grid) * $bank_y_grid}]
set core_height [expr {([llength $banks] - 1) * $bank_pitch + $bank_height}]
set bank_x [expr {ceil(($core_margin + $strip_width) / $bank_x_grid) * $bank_x_grid}]
set core_right [expr {ceil(($bank_x + $bank_width + $east_margin) / 0.432) * 0.432}]
set core_top [expr {$core_margin + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "bank %.3f x %.3f um, pitch %.3f um, die %.3f x %.3f um" $bank_width $bank_height $bank_pitch $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl

set bank_number 0
foreach inst $banks {
  set y [expr {$core_top - $bank_height - $bank_number * $bank_pitch}]
  place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation R0
  puts [format "%s at %.3f %.3f" [$inst getName] $bank_x $y]
  incr bank_number
}

# Reorder SRAMs
# One column at mid height, pins west toward the register-file port, SRAM 0
# at the north. The band between them and the west pins holds their port
# registers and is wide enough for rows that get taps after the halo.
set y_grid 0.048
set sram_pitch [expr {ceil($sram_height / $y_grid) * $y_grid}]
set column_height [expr {([llength $srams] - 1) * $sram_pitch + $sram_height}]
set column_top [expr {floor(($core_margin + ($core_height + $column_height) / 2) / $y_grid) * $y_grid}]
set rob_x [expr {ceil(($core_margin + $rob_band) / 0.432) * 0.432}]
foreach inst $srams {
  set word [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  set y [expr {$column_top - $sram_height - $word * $sram_pitch}]
  place_macro -macro_name [$inst getName] -location [list $rob_x $y] -orientation R0
}
require_legal_macros

# Channels between the banks, for power straps only
# Rows in a channel stop at the strip, so that no cell lands in it.
set strip_end [expr {round(($bank_x - $halo) * $dbu)}]
set channels {}
for {set gap 0} {$gap < [llength $banks] - 1} {incr gap} {
  set top [expr {round(($core_top - $bank_height - $gap * $bank_pitch) * $dbu)}]
  lappend channels [list [expr {$top - round(($bank_pitch - $bank_height) * $dbu)}] $top]
}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  foreach channel $channels {
    lassign $channel bottom top
    if {$y >= $bottom && $y < $top} {
      set site [$row getSite]
      set name [$row getName]
      set orient [$row getOrient]
      set sites [expr {($strip_end - $x) / [$site getWidth]}]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
      break
    }
  }
}

# Pins
# Sequencer above the centre of the west edge and register file below it,
# with the clock at the centre; each bank's cache port on the east edge
# beside that bank; AXI4-Lite, its clock and reset, and scan on the north.
set middle [expr {$core_margin + $core_height / 2}]
edge_groups left [expr {$middle + 150}] [expr {$middle + 2}] [list \
  [pin_names {seq_valid seq_ready seq_scatter seq_indexed seq_width* seq_vl* seq_tag* seq_mask*}] \
  [pin_names {seq_base* seq_stride*}] \
  [pin_names {seq_index[*]}] \
  [pin_names {seq_data*}] \
  [pin_names {seq_ordered* seq_done*}]]
set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$middle - 1}]-[expr {$middle + 1}]
edge_groups left [expr {$middle - 2}] [expr {$middle - 150}] [list \
  [pin_names {rf_valid rf_ready rf_tag* rf_group* rf_last rf_mask* rf_err*}] \
  [pin_names {rf_data*}]]
set bank_number 0
foreach inst $banks {
  set top [expr {$core_top - $bank_number * $bank_pitch}]
  edge_groups right $top [expr {$top - $bank_height}] [list \
    [pin_names [list cache${bank_number}_req_valid cache${bank_number}_req_write cache${bank_number}_req_last \
      cache${bank_number}_req_credit cache${bank_number}_req_tag* cache${bank_number}_req_be* cache${bank_number}_req_addr*]] \
    [pin_names [list cache${bank_number}_req_data*]] \
    [pin_names [list cache${bank_number}_rsp_valid cache${bank_number}_rsp_last cache${bank_number}_rsp_err \
      cache${bank_number}_rsp_credit cache${bank_number}_rsp_tag*]] \
    [pin_names [list cache${bank_number}_rsp_data*]]]
  incr bank_number
}
edge_groups top $core_margin [expr {$bank_x - 2}] [list \
  [pin_names {axi_clk axi_rst_n s_axi_aw* s_axi_w* s_axi_b*}] \
  [pin_names {s_axi_ar* s_axi_r*}] \
  [pin_names {scan_en scan_in* scan_out*}]]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
# Rails and M5/M6 straps over the top's own rows as in the bank, M7 straps
# over everything, denser M5 and M7 straps over the reorder SRAMs, and M8/M9
# straps over the whole die with the supply pins on M9. The banks' M6 pins
# join the M7 straps. The cut pitches on M6/M7 and M8/M9 keep the via
# spacing of the kit's rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch [expr {2 * $grid_pitch}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_grid_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $upper_grid_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name banks -macro -cells $bank -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
# Each reorder SRAM draws 6.5 mW at sign-off, its Liberty's 5 mW and the
# 1.5 mW assumed. On the core's straps alone it hung on one M5 strap, fed
# over 4 um of M6 from the nearest M7 strap, and dropped 22 mV (3.1%), so
# its M4 bars get an M5 strap every 1.35 um and M7 comes down every 5.4 um.
define_pdn_grid -name srams -macro -cells $sram -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$grid_pitch / 4}] -offset 0.3
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.192 -pitch $grid_pitch -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Reports and database
report_floorplan floorplan
save_stage floorplan
