# Netlist and parasitics of one level's database, for flat timing in sta
# ODB=file.odb OUT=folder PARASITICS=extracted|estimated openroad -no_init -exit scripts/flat_views.tcl

proc fail {message} {
  puts "FAIL flat_views: $message"
  exit 1
}

foreach name {ODB OUT PARASITICS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set odb_file $::env(ODB)
set out_dir $::env(OUT)
set parasitics $::env(PARASITICS)
if {$parasitics ni {extracted estimated}} {
  fail "PARASITICS is '$parasitics', not extracted or estimated"
}
if {![file exists $odb_file]} {
  fail "$odb_file does not exist"
}
source flow/lib/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
file mkdir $out_dir/layout $out_dir/parasitics

read_db $odb_file
set block [ord::get_db_block]
if {[[ord::get_db] hasHierarchy]} {
  fail "$odb_file keeps its module hierarchy, and only flat databases are read here"
}

# Netlist without the cells that have no signal pin (taps, fill, decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v

# Parasitics
# The kit has one set of extraction rules and one wire model for every corner, so the
# slow and fast files are the same.
set spef $out_dir/parasitics/SS.spef
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $spef
} else {
  suppress_message STA 1212
  suppress_message STA 1111
  foreach lib [cell_libs SS {LVT RVT SLVT}] {
    read_liberty $lib
  }
  read_liberty [kit_macro_lib fakeregfile_64x64]
  set_parasitics
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef] || [file size $spef] == 0} {
  fail "no parasitics were written to $spef"
}
file copy -force $spef $out_dir/parasitics/FF.spef
puts "flat_views: [$block getName] from $odb_file, $parasitics parasitics in $out_dir"
