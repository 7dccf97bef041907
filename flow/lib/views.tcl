# Abstract and timing views of a hardened block

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads
set view $::env(VIEW)
file mkdir $build_dir/views

read_db [stage_file place]

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  exit
}

# Timing model of one corner
# Each corner gets a session of its own, because with several loaded every
# model takes the slow clock-to-output. The constraints leave out the clock
# port's driving cell under ::timing_views, which write_timing_model would
# add to every arc.
set corner [string toupper $view]
read_timing [list $corner] $vts [dict create $corner [dict get $macro_libs $corner]]
set_dont_use $dont_use_cells
set ::timing_views 1
read_constraints $sdc_file
set_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/views/${design}_$view.lib
