# Spoiled copies of a level's flat-timing views: one without its fast-corner parasitics, one
# with its netlist cut short
# tclsh tests/cases/spoil_views.tcl VIEWS OUT

lassign $argv views out

# No parasitics at FF
file mkdir $out/no_parasitics/layout $out/no_parasitics/parasitics
file copy -force $views/layout/final.v $out/no_parasitics/layout/final.v
file copy -force $views/parasitics/SS.spef $out/no_parasitics/parasitics/SS.spef

# The first 2,000 lines of the netlist
file mkdir $out/short_netlist/layout $out/short_netlist/parasitics
set source [open $views/layout/final.v]
set target [open $out/short_netlist/layout/final.v w]
for {set line 0} {$line < 2000 && [gets $source text] >= 0} {incr line} {
  puts $target $text
}
close $source
close $target
foreach corner {SS FF} {
  file copy -force $views/parasitics/$corner.spef $out/short_netlist/parasitics/$corner.spef
}
puts "spoiled views in $out/no_parasitics and $out/short_netlist"
