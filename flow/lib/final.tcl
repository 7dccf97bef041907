# GDS: the routed DEF streamed by KLayout, with the cells' layouts merged

proc cell_gds {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::kit_dir/gds/asap7sc7p5t_28_[dict get $::vt_suffix $vt]_220121a.gds
  }
  return $files
}

# The platform's KLayout technology with the LEFs by absolute path. A
# relative path counts from the DEF's folder, and a DEF read from elsewhere
# loses its vias with only a warning.
proc write_klayout_tech {lefs file} {
  set channel [open $::kit_dir/KLayout/asap7.lyt]
  set tech [read $channel]
  close $channel
  set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
  if {![regsub {<lef-files>.*?</lef-files>} $tech $entries tech]} {
    error "no LEF entry in the platform's KLayout technology"
  }
  set channel [open $file w]
  puts -nonewline $channel $tech
  close $channel
}

# The flow's merge script stops on a cell with no layout unless its name
# matches allow_empty.
proc stream_gds {design def lefs gds_files allow_empty out} {
  file mkdir [file dirname $out]
  set tech [file rootname $out].lyt
  write_klayout_tech $lefs $tech
  set ::env(GDS_ALLOW_EMPTY) $allow_empty
  exec klayout -zz -rd design_name=$design -rd in_def=[file normalize $def] -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=[file normalize $out] -rd tech_file=$tech -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
