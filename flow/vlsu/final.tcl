# vlsu GDS from the routed database, with the bank's GDS merged; the SRAMs
# have no layout

source flow/lib/kit.tcl
source flow/lib/final.tcl
source flow/vlsu/setup.tcl

set lefs [list $tech_lef {*}[cell_lefs $vts] {*}$macro_lefs]
stream_gds $design $build_dir/route/final.def $lefs [cell_gds $vts] "$sram.*|$bank\$" $build_dir/final/$design.gds

# The bank's layout, its standard cells shared with the top's
exec klayout -zz -rd gds=[file normalize $build_dir/final/$design.gds] \
  -rd blocks=[file normalize $bank_dir/final/$bank.gds] -r flow/lib/merge_blocks.py >@ stdout 2>@ stderr
