# Abstract of a revision that keeps an earlier abstract
# B0 keeps the A0 bank's abstract, against which the top's layout was made.
# The earlier obstructions are declared on the routing layers. They cover the
# revision's own shapes, which its route kept inside them, so the abstract
# written must have exactly the earlier obstructions, or the step fails.

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
set_thread_count $threads
file mkdir $build_dir/views

# Obstructions of an abstract, as {layer x1 y1 x2 y2} in microns
proc abstract_obstructions {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obs]} {
    error "no obstructions in the abstract $lef"
  }
  set rects {}
  set layer ""
  foreach line [split $obs "\n"] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lappend rects [list $layer $x1 $y1 $x2 $y2]
    }
  }
  return $rects
}

read_db $build_dir/route/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set kept [abstract_obstructions $::env(KEEP_ABSTRACT)]
set declared 0
foreach rect $kept {
  lassign $rect layer x1 y1 x2 y2
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $tech_layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    incr declared
  }
}
if {!$declared} {
  error "$::env(KEEP_ABSTRACT) has no obstruction on a routing layer"
}
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
set written [abstract_obstructions $build_dir/views/$design.lef]
if {$written ne $kept} {
  error "the abstract's obstructions differ from those of $::env(KEEP_ABSTRACT): $written"
}
puts "views: $declared obstructions declared, [llength $written] written as in $::env(KEEP_ABSTRACT)"
