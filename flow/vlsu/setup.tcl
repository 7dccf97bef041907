# vlsu settings by stage

set design vlsu
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set threads $::env(THREADS)

# Views. The bank's come from its own build.
set bank vlsu_bank
set bank_dir [expr {[info exists ::env(BANK_DIR)] ? $::env(BANK_DIR) : "build/vlsu_bank"}]
set corners {SS FF}
set vts {LVT RVT SLVT}
set sram fakeregfile_64x64
set macro_lefs [list [kit_macro_lef $sram] $bank_dir/views/$bank.lef]
set macro_libs [dict create]
foreach {corner view} {SS ss FF ff TT tt} {
  dict set macro_libs $corner [list [kit_macro_lib $sram] $bank_dir/views/${bank}_$view.lib]
}

# Synthesis: flat, the bank as a black box
set synth_vts {LVT RVT}
set flop_vt LVT
set synth_macros [list $sram]
set synth_blackboxes [list $bank]
# Flops keep their RTL names. Flattened, most of the top's registers drive
# module outputs, and would be named after the top-level nets.
set synth_rtl_names 1
# ABC maps toward the logic budget of a register-to-register path: 1,111 ps less
# 30 ps uncertainty, 5% derate, about 90 ps clock to output, 40 ps scan-flop setup
# and a tenth for wires and repair buffers
set logic_delay_ps 820
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set feed_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set core_margin 2.16
set strip_width 48.0
set east_margin 4.0
set rob_band 21.6
set bank_channel 10.0
set pin_layers {M4 M5}
set halo 1.08
set tap_distance 25
set grid_pitch 5.4
set upper_grid_pitch 21.6

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set cell_padding 1
set scan_chains 8
set scan_band 2.0

# Repair and reports
set slew_margin 10
set cap_margin 10
set path_limit_ps -55

# Clock trees
# The banks stay on clk as macros whose timing views carry their insertion
# delay. Each reorder SRAM's clocks are taken ahead of the flops that drive
# its inputs, about 55 ps at SS and at least 30 ps at FF, so that the clock
# meets the SRAM's 50 ps input hold.
set clock_buffer BUFx12_ASAP7_75t_L
# Leaf clusters at most 20 um across, as in the bank, where the builder's
# default of 50 um let a leaf net reach flops 33 um from the rest and their
# clock transition exceed the limit of 60 ps at TT
set clock_cluster_diameter 20
# A BUFx12 ahead of a clock gate adds about 24 ps at SS
set gate_delay_ps 24
# axi_clk is timed together with clk, so its registers must see the same
# insertion delay, which is the banks' own in the clk tree.
set axi_clock_buffer BUFx4_ASAP7_75t_L
set axi_clock_tolerance_ps 10
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_advance_ps 55
set sram_clock_advance_fast_ps 30
set setup_margin_ps 10
set hold_margin_ps 10

# Hold repair may use the kit's delay cells, which the dont-use list bars by
# their xp drive names. An HB4xp67 gives about twice a BUFx2's delay at FF
# for 1.4 times its area, and the sequencer's inputs, whose least input
# delay is 0, need about 40 ps each at FF. With BUFx2 the clock stage took
# 14,108 hold buffers, 10.04% of the cell area (top-a0-route-5, stopped
# there), against 8,221 HB4xp67 and 8.34% in top-a0-route-4.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The repair takes HB4xp67 for nearly every stage, and 6,867 of the 9,207
# hold cells of top-a0-route-6 sat alone on a scan-shift hop (47 ps at FF,
# where about 10 ps was missing): 9.08% of the cell area against under 8%.
# After each hold repair, every hold cell is shrunk to the smallest delay
# cell that keeps 15 ps of hold slack, 5 ps more than the repair's margin so
# that B0's 10 ps of hold uncertainty (against A0's 5) is met without new
# cells where the estimate holds. On the clock stage's database of
# top-a0-route-6 this shrank 7,883 of 8,695 cells, from 887 to 647 um2.
set hold_shrink_margin_ps 15
set hold_shrink_slew_ps 60

# Routing
# Global-route capacity held back for pin access and vias on the lower
# layers, where the cells' pins and the rails crowd. M5 to M7 keep all of
# theirs, because M6 is the only horizontal layer over the SRAMs and M7 the
# only one over the banks.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0 M6 0 M7 0}

# Repair on the global route aims this far inside the limits, as in the
# bank, whose extracted wires cost 24 ps of setup slack against the global
# route's estimate and took 25 nets past the 160 ps transition limit
set route_setup_margin_ps 35
set route_slew_margin 25

# ECO
# Sign-off holds clock pins to 60 ps of transition at TT. The ECO reads SS
# and FF, where the transition is higher, and splits any leaf with a clock
# pin over 60 ps there.
set eco_clock_slew_ps 60
