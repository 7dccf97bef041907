# Abstract and timing views of a hardened block, from its routed database

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads
set view $::env(VIEW)
file mkdir $build_dir/views

read_db $build_dir/route/final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  exit
}

# Timing model of one corner
# Each corner gets a session of its own, because with several loaded every
# model takes the slow clock-to-output. The constraints leave out the clock
# port's driving cell under ::timing_views, which write_timing_model would
# add to every arc. The clock runs through the routed tree on the extracted
# wires, so the model's arcs carry the tree's insertion delay.
set corner [string toupper $view]
read_timing [list $corner] $vts [dict create $corner [dict get $macro_libs $corner]]
set_dont_use $dont_use_cells
read_spef $build_dir/route/final.spef
set ::timing_views 1
set ::clock_tree_built 1
read_constraints $sdc_file
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/views/${design}_$view.lib
