# vlsu_bank settings by stage

set design vlsu_bank
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set threads $::env(THREADS)

# Views
set corners {SS FF}
set vts {LVT RVT SLVT}
set sram fakeregfile_64x64
set macro_lefs [list [kit_macro_lef $sram]]
set macro_libs [dict create SS [kit_macro_lib $sram] FF [kit_macro_lib $sram] TT [kit_macro_lib $sram]]

# Synthesis
set synth_vts {LVT RVT}
set flop_vt LVT
set synth_macros [list $sram]
set synth_blackboxes {}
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
set utilization 0.56
# Standard-cell and tap area of the routed bank at RTL freeze (run
# bank-a0-route-6). Synthesis and scan came to 4,943 um2 of it, and the
# tree, hold and repair buffers add the rest, so the outline is sized from
# the routed figures.
set routed_cell_area 6855
set routed_tap_area 89.2
set core_margin 2.16
set sram_columns 2
set sram_channel 16.2
set east_strip 15.12
set pin_layers {M4 M5}
set halo_x 1.08
set halo_y 0.54
set tap_distance 25
set grid_pitch 5.4

# Placement
set place_density 0.62
set scan_chains 8
set signal_layers M2-M6
set clock_layers M4-M6
set cell_padding 1
set scan_band 2.0

# Repair and reports
set slew_margin 10
set cap_margin 10
set path_limit_ps -55

# Clock tree
# Each SRAM's clocks are taken ahead of the flops that drive its inputs, so
# that the clock meets the SRAM's 50 ps input hold: about 55 ps at SS and at
# least 30 ps at FF, where the tree is about twice as fast.
set clock_buffer BUFx12_ASAP7_75t_L
# Leaf clusters at most 20 um across. At the builder's default of 50 um, one
# leaf net of the bank reached two flops 33 um from the rest, whose clock
# transition was 75 ps at TT against the limit of 60.
set clock_cluster_diameter 20
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_advance_ps 55
set sram_clock_advance_fast_ps 30
set setup_margin_ps 10
set hold_margin_ps 10

# Hold repair uses plain BUFx2 buffers. With the kit's HB delay cells, which
# the dont-use list bars by their xp drive names, bank-a0-route-7 spent 8.18%
# of its cell area on hold cells, against a limit of under 8%; BUFx2 in
# bank-a0-route-8 spent 6.37%.
set hold_delay_cells {BUFx2_ASAP7_75t_*}

# Routing
# Global-route capacity held back for pin access and vias on the lower
# layers, where the cells' pins and the rails crowd. M5 and M6 keep all of
# theirs, because M6 is the only horizontal layer over the SRAMs.
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0 M6 0}

# Repair on the global route aims this far inside the limits, since the
# extracted wires of the first routed bank cost 24 ps of setup slack and
# took 25 nets past the 160 ps transition limit (to 176 ps)
set route_setup_margin_ps 35
set route_slew_margin 25

# Hold repair on the global route aims 17 ps past the limit. Extraction
# takes about 10 ps of it, and the bank keeps 6 ps at FF after extraction,
# since flat timing reads hold 4 to 6 ps worse than the bank alone. With
# BUFx2 hold cells, a margin of 14 ps left +3.1 ps and 6.37% of the cell area
# in hold cells (bank-a0-route-8), and 20 ps left +10.3 ps and 8.85%
# (bank-a0-route-9), about 0.4% of the area for each picosecond.
set route_hold_margin_ps 17

# ECO
# Sign-off holds clock pins to 60 ps of transition at TT. The ECO reads SS
# and FF, where the transition is higher, and splits any leaf with a clock
# pin over 60 ps there.
set eco_clock_slew_ps 60
