# ASAP7 kit: views and corners

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Cell-name suffix of each Vt
set vt_suffix {LVT L RVT R SLVT SL}

# Views by corner (SS, FF, TT, as the kit's files end) and Vt
proc cell_lefs {vts} {
  set lefs {}
  foreach vt $vts {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_[dict get $::vt_suffix $vt]_1x_220121a.lef
  }
  return $lefs
}

proc seq_lib {corner vt} {
  return $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc cell_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend libs $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $::kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs [seq_lib $corner $vt]
  }
  return $libs
}

proc kit_macro_lef {name} {
  return $::kit_dir/lef/$name.lef
}

proc kit_macro_lib {name} {
  return $::kit_dir/lib/NLDM/$name.lib
}

# Cells kept out of mapping and repair: the kit's thin drive strengths, scan
# flops and gates (placed by the flow and the RTL only), the flop with a Q
# output, which has no scan twin, and the negative-edge and latch cells.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
}

# OpenROAD: technology, cells, macros and one timing corner for each name.
# The first library read sets the time unit, so the kit's ps libraries come
# ahead of any macro view.
proc read_views {corners vts macro_lefs macro_libs} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $vts] {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_timing $corners $vts $macro_libs
}

proc read_timing {corners vts macro_libs} {
  source $::kit_dir/liberty_suppressions.tcl
  # The fast RVT SIMPLE library is a later release whose XOR and half-adder
  # arcs are split by sense; the slow one's single arcs still time them.
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $corner $vts] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Layer resistance and capacitance of the platform, with clock nets estimated
# on M5, where the tree will be routed.
proc set_parasitics {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# One tie cell for each load, so that the placer puts each beside its pin
proc separate_ties {tie} {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
