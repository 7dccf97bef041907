# Flat timing and clock skew of the top with its four bank copies, one mode and corner
# MODE=func CORNER=SS TOP_VIEWS=dir BANK_VIEWS=dir [CLOCKS=ideal] [OUT=dir] [REVISION_SDC=file] sta -no_splash -exit scripts/flat_timing.tcl
# REVISION_SDC names a revision's constraints, read after the mode's (B0's hold uncertainty
# and transition limit).

proc fail {message} {
  set label [expr {[info exists ::label] ? $::label : ""}]
  puts "FAIL flat_timing$label: $message"
  exit 1
}

proc need_file {path what} {
  if {![file exists $path]} {
    fail "$what $path does not exist"
  }
  return $path
}

foreach name {MODE CORNER TOP_VIEWS BANK_VIEWS FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set label " $mode $corner"
if {$mode ni {func scan} || $corner ni {SS FF}} {
  fail "no constraints for mode '$mode' at corner '$corner'"
}
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  fail "CLOCKS is '$clocks', not propagated or ideal"
}
set propagated [expr {$clocks eq "propagated"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/flat_timing"}]
set out_dir $out_dir/$mode/$corner
file mkdir $out_dir
set sdc_file [need_file constraints/vlsu.$mode.sdc constraints]
set revision_sdc {}
if {[info exists ::env(REVISION_SDC)] && $::env(REVISION_SDC) ne ""} {
  set revision_sdc [need_file $::env(REVISION_SDC) "revision constraints"]
}
set top_netlist [need_file $::env(TOP_VIEWS)/layout/final.v "top netlist"]
set bank_netlist [need_file $::env(BANK_VIEWS)/layout/final.v "bank netlist"]
set top_spef [need_file $::env(TOP_VIEWS)/parasitics/$corner.spef "top parasitics"]
set bank_spef [need_file $::env(BANK_VIEWS)/parasitics/$corner.spef "bank parasitics"]
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

# Capture a command's report, and stop on an error or on any warning that it gives.
# with_output_to_variable would drop the error.
proc quiet {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $command 0]: $result"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "[lindex $command 0] warned: [join [lrange $warnings 0 2] {; }]"
  }
  return $text
}

# Liberty of the corner. The kit's ps libraries come first, because the first one read sets
# the time unit, and the typical-only SRAM view is derated by the SDC.
source flow/lib/kit.tcl
suppress_msg 1212 1111
foreach lib [cell_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty [kit_macro_lib fakeregfile_64x64]

# Both netlists, linked flat
quiet [list read_verilog $bank_netlist]
quiet [list read_verilog $top_netlist]
quiet {link_design vlsu}
set banks [get_cells -quiet -filter "ref_name == vlsu_bank" *]
if {[llength $banks] != 4} {
  fail "the top holds [llength $banks] copies of vlsu_bank, not 4"
}
set bank_names [lsort [lmap inst $banks {get_full_name $inst}]]
set unbound {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $inst]
  }
}
if {[llength $unbound]} {
  fail "[llength $unbound] instances have no Liberty cell, such as [lindex $unbound 0]"
}

# Parasitics, the top's and each copy's under its instance. A layout whose flat names hold a
# slash is written with another divider, which the reader must be told.
proc read_parasitics {file args} {
  set divider /
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  quiet [list read_spef {*}$args $file]
  sta::set_path_divider /
}
read_parasitics $top_spef
foreach name $bank_names {
  read_parasitics $bank_spef -path $name
}

# Constraints of the top, with clocks propagated once the trees are built
set ::clock_tree_built $propagated
quiet [list read_sdc $sdc_file]
if {$revision_sdc ne ""} {
  quiet [list read_sdc $revision_sdc]
}

# Every loaded net must carry parasitics. Unused inputs and outputs drive no load, and tie
# cells are let off, because their constant is not timed and the placement estimate gives
# their short nets no wire.
proc exempt_driver {name} {
  if {[llength [get_pins -quiet $name]] == 1} {
    set pin [get_pins $name]
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
    return [expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] <= 1}]
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
    return [expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}]
  }
  fail "unparsed line of the parasitics report: $name"
}

set annotation [quiet {report_parasitic_annotation -report_unannotated}]
set missing {}
set exempt 0
set counted {}
set kind ""
foreach line [split [string trim $annotation] \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counted $kind $count
  } elseif {$kind eq ""} {
    fail "unparsed line of the parasitics report: $line"
  } elseif {[exempt_driver $line]} {
    incr exempt
  } else {
    lappend missing "$line ($kind)"
  }
}
if {[lsort [dict keys $counted]] ne {{partially unannotated} unannotated}} {
  fail "the parasitics report gives no count of unannotated drivers: [string trim $annotation]"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers lack parasitics, such as [join [lrange $missing 0 2] {, }]"
}

# Worst setup and hold
proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no [expr {$side eq "max" ? "setup" : "hold"}] path is timed"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
lassign [worst max] setup_slack setup_end
lassign [worst min] hold_slack hold_end
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $out_dir/hold.rpt

# Clock arrival at every register, midway between early and late, as the SDC's helper
# measures it for port budgets. SRAMs are left out, because their clocks are advanced on
# purpose, and clock gates are no sinks.
set skew_limit_ps 100.0
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach bank $::bank_names {
    if {[string first $bank/ $name] == 0} {
      return $bank
    }
  }
  return top
}

proc range_of {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set skews {}
set skew_faults {}
if {!$propagated} {
  lappend skew_faults "clocks are ideal before the trees, so skew is not measured"
} else {
  set arrivals [::clock_arrival::latencies [list fakeregfile_64x64]]
  foreach clock {clk axi_clk} {
    if {![dict exists $arrivals $clock]} {
      lappend skew_faults "$clock reaches no register"
      continue
    }
    set by_level {}
    dict for {pin corners} [dict get $arrivals $clock] {
      dict for {scene seconds} $corners {
        dict lappend by_level [level_of $pin] [sta::time_sta_ui $seconds]
      }
    }
    set parts {}
    dict for {level values} $by_level {
      lassign [range_of $values] earliest latest
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend parts [format "%s %d at %.1f to %.1f, mean %.1f" $level [llength $values] $earliest $latest $mean]
    }
    set all [concat {*}[dict values $by_level]]
    lassign [range_of $all] earliest latest
    set spread [expr {$latest - $earliest}]
    lappend skews [format "%s %.1f ps over %d registers (%s)" $clock $spread [llength $all] [join $parts {; }]]
    if {$spread > $skew_limit_ps} {
      lappend skew_faults [format "%s spread %.1f ps above %.0f ps" $clock $spread $skew_limit_ps]
    }
    if {$clock eq "clk"} {
      foreach name $bank_names {
        if {![dict exists $by_level $name]} {
          lappend skew_faults "clk reaches no register in $name"
        }
      }
    }
  }
}

# Verdicts
set timing_faults {}
if {$setup_slack < 0} {
  lappend timing_faults [format "setup %.1f ps at %s" $setup_slack $setup_end]
}
if {$hold_slack < 0} {
  lappend timing_faults [format "hold %.1f ps at %s" $hold_slack $hold_end]
}
set figures [format "setup WNS %.1f ps (%s), hold WNS %.1f ps (%s)" $setup_slack $setup_end $hold_slack $hold_end]
set verdict [expr {[llength $timing_faults] ? "FAIL" : "PASS"}]
puts "$verdict flat_timing$label: $figures; $clocks clocks, parasitics $top_spef and $bank_spef ($exempt unloaded or tie drivers without)"
set skew_verdict [expr {[llength $skew_faults] ? "FAIL" : "PASS"}]
puts "$skew_verdict clock_skew$label: [join [concat $skew_faults $skews] {; }]"
puts "flat_timing$label: reports in $out_dir; limits: setup and hold slack at least 0, skew at most $skew_limit_ps ps"
exit [expr {[llength $timing_faults] || [llength $skew_faults]}]
