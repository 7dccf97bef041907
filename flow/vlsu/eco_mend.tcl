# vlsu: transitions mended on the final routed database
#
# The ECO swaps the drivers of slow transitions to SLVT before its route, on
# the wires extracted before the ECO, and then draws every signal net again.
# On make's rebuild of the top (top-a0-eco-2) the new wires left one net over
# the 160 ps limit at SS in the sign-off run: net17016, 162.7 ps at
# place17016/A, driven by a BUFx2 over 69 um. This step reads the final
# database with its extraction and swaps the drivers of pins within
# mend_slew_margin percent of the limit, or over it, to their SLVT flavour.
# A swap keeps the cell's layout, pins and wires, so the extraction still
# holds, and the database, DEF and netlist are written again. The margin
# covers the sign-off's own extraction, which read that pin slower than the
# limit where the flow's may not. The step stops if a pin is still over the
# limit, or if setup at SS or hold at FF is below 0.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/hold_eco.tcl
source flow/vlsu/setup.tcl
set_thread_count $threads

set mend_slew_margin 5

read_db $build_dir/route/final.odb
read_timing $corners $vts $macro_libs
set_dont_use $dont_use_cells
set_parasitics
read_parasitics $build_dir/route/final.spef
set ::clock_tree_built 1
read_constraints $sdc_file

set limit [sta::max_slew_check_limit]
set worst [expr {$limit - [sta::max_slew_check_slack]}]
puts [format "eco_mend: worst transition %.1f ps against %.1f ps, %d pins over" $worst $limit [sta::max_slew_violation_count]]

# Drivers of pins within the margin of the limit, then the limit again
set_max_transition [expr {$limit * (100 - $mend_slew_margin) / 100.0}] [current_design]
set swapped [faster_slew_drivers]
set_max_transition $limit [current_design]
puts "eco_mend: $swapped drivers of transitions over [expr {100 - $mend_slew_margin}]% of the limit swapped to SLVT"

set worst [expr {$limit - [sta::max_slew_check_slack]}]
puts [format "eco_mend: worst transition %.1f ps against %.1f ps, %d pins over" $worst $limit [sta::max_slew_violation_count]]
report_corners eco_mend {clk axi_clk} $sram
set misses [eco_misses {}]
puts "eco_mend: misses after the swaps: [join $misses {, }]"
if {$misses ne "none"} {
  error "eco_mend: misses remain on the final database: [join $misses {, }]"
}

if {$swapped} {
  write_db $build_dir/route/final.odb
  write_def $build_dir/route/final.def
  write_verilog -remove_cells $filler_cells $build_dir/route/final.v
  puts "eco_mend: final database, DEF and netlist written again"
}
