# vlsu_bank GDS from the routed database; the SRAMs have no layout

source flow/lib/kit.tcl
source flow/lib/final.tcl
source flow/vlsu_bank/setup.tcl

set lefs [list $tech_lef {*}[cell_lefs $vts] {*}$macro_lefs]
stream_gds $design $build_dir/route/final.def $lefs [cell_gds $vts] "$sram.*" $build_dir/final/$design.gds
