# Hand-off timing of one level in one mode at one corner, on the final
# database and its extracted wires: setup at SS, hold at FF

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/cts.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads

set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set out $::env(OUT)
if {![dict exists {SS max FF min} $corner]} {
  error "corner $corner: the hand-off times setup at SS and hold at FF"
}
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# One corner a session, as in sign-off, because a session with both loaded
# reads the top's hold wrong
read_db $build_dir/route/final.odb
read_timing [list $corner] $vts [dict create $corner [dict get $macro_libs $corner]]

# The parasitics come ahead of the constraints, because the port budgets
# count from the mean clock arrival that the SDC measures as it is read. Read
# the other way round, the bank's port paths came out 11 ps apart.
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc_file

# Timing that rests on estimated wires is no hand-off figure. Cell outputs
# and input ports without a load have no wire to extract and are left out.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count: $annotation"
}
set unannotated {}
foreach {-> name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if {![llength $net]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "$spef leaves [llength $unannotated] loaded drivers without parasitics or with part of them: [lrange $unannotated 0 9]"
}

set endpoints [sta::endpoint_count]
set failing [sta::endpoint_violation_count $side]
set wns [corner_slack $corner $side]
set tns [corner_tns $corner $side]
if {!$endpoints || abs($wns) > 1e6} {
  error "no $check path timed in $mode at $corner"
}

set summary [format "%s %s %s %s: wns %.1f ps, tns %.1f ps, %d of %d endpoints failing" \
  $design $mode $corner $check $wns $tns $failing $endpoints]
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel $summary
puts $channel "database $build_dir/route/final.odb"
puts $channel "parasitics $spef"
puts $channel "constraints $sdc_file"
close $channel
report_checks -path_delay $side -group_path_count 20 -format end >> $out
report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out
puts $summary
