# Stage databases and the checks that stop a run

proc stage_file {name} {
  return $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db [stage_file $name]
  puts "saved [stage_file $name]"
}

# A stage starts from the database of the one before, with the timing views,
# the constraints and the wire model read again.
proc open_stage {name} {
  read_db [stage_file $name]
  read_timing $::corners $::vts $::macro_libs
  set_dont_use $::dont_use_cells
  read_constraints $::sdc_file
  set_parasitics
}

# Warnings that must stop a run: a constraint that names nothing, and an
# endpoint without a constraint.
proc read_constraints {file} {
  tee -quiet -variable text [list read_sdc $file]
  puts -nonewline $text
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found} $text]
  if {$unmatched} {
    error "$file: $unmatched constraints name no object"
  }
}

proc require_constrained {} {
  tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is not fixed"
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "[llength $macros] macros placed legally"
}

# Every supply pin of every instance on a supply net
proc require_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
  }
}
