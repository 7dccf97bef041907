# A hardened block's clock insertion delay: the mean arrival of its clock at
# its registers, SRAMs left out, on the routed tree and the extracted wires,
# for each corner. The top delivers the clock to the block's pin this much
# ahead of its own registers, since the block's port budgets count from the
# same mean. Written as "CORNER mean_ps least_ps greatest_ps" lines.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads
file mkdir $build_dir/views

read_db $build_dir/route/final.odb
read_timing $corners $vts $macro_libs
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $build_dir/route/final.spef
}
# Measured from the pin, as the timing views' arcs are, without the clock
# port's driving cell
set ::timing_views 1
set ::clock_tree_built 1
read_constraints $sdc_file

set channel [open $build_dir/views/${design}_clock.txt w]
foreach corner $corners {
  lassign [register_latency clk $corner] least average greatest
  puts $channel [format "%s %.1f %.1f %.1f" $corner $average $least $greatest]
  puts [format "%s: clk at the registers from %.1f to %.1f ps, mean %.1f" $corner $least $greatest $average]
}
close $channel
