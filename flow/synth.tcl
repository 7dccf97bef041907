# Yosys synthesis of one level (yosys -c flow/synth.tcl)

yosys -import
package require json

set block $::env(BLOCK)
set out_dir $::env(SYNTH_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
file mkdir $out_dir

# Libraries at the slow corner
set map_libs [cell_libs SS $synth_vts]
set kit_libs [cell_libs SS {LVT RVT SLVT}]
foreach lib $kit_libs {
  read_liberty -lib $lib
}
foreach macro $synth_macros {
  read_liberty -lib [kit_macro_lib $macro]
}

# RTL
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set slang_args [list --top $block --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $block

# Register arrays as flops, word by word, where the level asks for RTL
# names. Left to synth, memory_share widens a small FIFO into fewer, wider
# words, and the flops then take word numbers that the RTL does not have.
set rtl_names [expr {[info exists synth_rtl_names] && $synth_rtl_names}]
if {$rtl_names} {
  yosys proc
  memory -nowiden
}

# Generic synthesis, flat, with Kogge-Stone carry trees in place of the
# default Brent-Kung ones, which have nearly twice the depth
synth -flatten -top $block -noabc -extra-map +/choices/kogge-stone.v
chformal -remove

# Register names follow the RTL, so that equivalence pairs them by name.
# The purging clean renames each net after a top-level port, or else after
# the alphabetically first of its aliases, so a flop that drives a module
# output would take the outside net's name. Where RTL names are asked for,
# the flops are named before it. The nets are split only after it, since a
# one-bit net that a flop drives whole would win over the port, and the
# port would then be fed through a buffer.
if {$rtl_names} {
  yosys rename -wire t:*DFF*
}
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

# Flops: the DFFHQN family alone, since each has a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_lib SS $flop_vt] {*}$dont_use_args
opt

# Logic, timing-driven toward the register-to-register logic budget
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -D $logic_delay_ps -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# Ties and feed-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feed_buffer
opt_clean -purge

# Reports and netlist
set stat_libs {}
foreach lib [concat $kit_libs [lmap macro $synth_macros {kit_macro_lib $macro}]] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/check.rpt check -mapped
tee -o $out_dir/stat.rpt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$block.v
