# vlsu GDS from the routed database, with the bank's GDS merged; the SRAMs
# have no layout

source flow/lib/kit.tcl
source flow/lib/final.tcl
source flow/vlsu/setup.tcl

set lefs [list $tech_lef {*}[cell_lefs $vts] {*}$macro_lefs]
set layouts [list {*}[cell_gds $vts] $bank_dir/final/$bank.gds]
stream_gds $design $build_dir/route/final.def $lefs $layouts "$sram.*" $build_dir/final/$design.gds
