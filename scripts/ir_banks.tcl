# Static drop of the top's grid with each bank's current drawn along its M6 supply pins
# ODB=build/vlsu/route/final.odb [BANK_POWER_MW=57.7] [SIGNOFF=build/signoff] [OUT=dir] openroad -no_init -threads 3 -exit scripts/ir_banks.tcl

proc stop {message} {
  puts "FAIL ir_banks: $message"
  exit 1
}

proc read_file {name} {
  if {![file exists $name]} {
    stop "$name does not exist"
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/vlsu/route/final.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/ir_banks"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "build/signoff"}]
set power_table $signoff_dir/vlsu/power/instances.tsv
set bank_report $signoff_dir/vlsu_bank/report.json
set supply 0.7
set tile_um 5.4

# Limit and assumed macro power
set limits [read_file signoff/vlsu.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  stop "no ir_drop_pct in the limits"
}
set limit_mv [expr {$limit_pct * $supply * 10}]
set extra_mw [dict create]
foreach {- master mw} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set extra_mw $master $mw
}

# Bank power from its own sign-off run
if {[info exists ::env(BANK_POWER_MW)]} {
  set bank_mw $::env(BANK_POWER_MW)
} elseif {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_file $bank_report] -> bank_mw]} {
  stop "no power_mw in $bank_report"
}

# Power of the top's own instances, from the sign-off's table, which drops the escapes
set power_w [dict create]
foreach line [lrange [split [read_file $power_table] \n] 1 end] {
  set fields [split $line \t]
  if {[llength $fields] == 6} {
    dict set power_w [lindex $fields 0] [lindex $fields 5]
  }
}

if {![file exists $odb_file]} {
  stop "$odb_file does not exist"
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne "vlsu"} {
  stop "$odb_file holds [$block getName], not vlsu"
}
set dbu [$block getDefUnits]
file mkdir $out

# M8 and M9 have no resistance in the kit's LEF. These are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Load tiles about tile_um long along each bank's supply pin straps, each with its share of
# the bank's power. The bank's own node then carries no current.
set banks {}
set tiles {}
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vlsu_bank"} {
    continue
  }
  set bank [$inst getName]
  lappend banks $bank
  foreach net {VDD VSS} {
    set count($bank,$net) 0
    foreach shape [[$inst findITerm $net] getGeometries] {
      lassign $shape layer box
      set along_x [expr {[$box dx] >= [$box dy]}]
      set length [expr {$along_x ? [$box dx] : [$box dy]}]
      set pieces [expr {max(1, round($length / ($tile_um * $dbu)))}]
      for {set k 0} {$k < $pieces} {incr k} {
        set start [expr {$k * $length / $pieces}]
        set end [expr {($k + 1) * $length / $pieces}]
        set width [expr {$along_x ? $end - $start : [$box dx]}]
        set height [expr {$along_x ? [$box dy] : $end - $start}]
        set master ir_load_${net}_[$layer getName]_${width}_$height
        dict set masters $master [list $net [$layer getName] $width $height]
        lappend tiles [list ir_load_${bank}_${net}_[incr count($bank,$net)] $master $net \
          [expr {[$box xMin] + ($along_x ? $start : 0)}] [expr {[$box yMin] + ($along_x ? 0 : $start)}]]
      }
    }
    if {!$count($bank,$net)} {
      stop "$bank has no $net pin"
    }
  }
}
if {![llength $banks]} {
  stop "$odb_file holds no vlsu_bank"
}

# The tiles' cells are read from a LEF, since the timing network does not learn of a master
# made in the database, and psm then crashes on it.
set lef [open $out/ir_loads.lef w]
puts $lef "VERSION 5.8 ;"
dict for {master shape} $masters {
  lassign $shape net layer width height
  set width [expr {double($width) / $dbu}]
  set height [expr {double($height) / $dbu}]
  puts $lef "MACRO $master\n  CLASS BLOCK ;\n  SIZE $width BY $height ;\n  PIN $net\n    DIRECTION INOUT ;"
  puts $lef "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 $width $height ;"
  puts $lef "    END\n  END $net\nEND $master"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $out/ir_loads.lef
set db [ord::get_db]
foreach tile $tiles {
  lassign $tile name master net x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm $net] connect [$block findNet $net]
}

# Instance power. Liberty is not read, as every instance is given its power here.
set missing {}
set total_w 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^ir_load_(.+)_(VDD|VSS)_\d+$} $name -> bank net]} {
    set_pdnsim_inst_power -inst $name -power [expr {$bank_mw * 1e-3 / $count($bank,$net)}]
    continue
  }
  if {$master eq "vlsu_bank"} {
    set power 0.0
  } elseif {[dict exists $power_w [string map {\\ {}} $name]]} {
    set power [dict get $power_w [string map {\\ {}} $name]]
    if {[dict exists $extra_mw $master]} {
      set power [expr {$power + [dict get $extra_mw $master] * 1e-3}]
    }
  } else {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  set total_w [expr {$total_w + $power}]
}
if {[llength $missing]} {
  stop "$power_table lacks [llength $missing] instances of the database, such as [lindex $missing 0]"
}
puts [format "note ir_banks: %.2f mW a bank over %d load tiles a net, %.2f mW in all" \
  $bank_mw $count([lindex $banks 0],VDD) [expr {$total_w * 1e3 + [llength $banks] * $bank_mw}]]

# Drop on each net, sourced on the M9 straps. Without Liberty psm finds no ground supply
# (PSM-0079), so VSS is marked a power net and solved as a rail at the supply voltage. The
# network is linear, so its drop is the ground's bounce.
set failed 0
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  if {[$net_object getSigType] eq "GROUND"} {
    $net_object setSigType POWER
  }
  set_pdnsim_net_voltage -net $net -voltage $supply
  set voltage_file $out/$net.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltage_file} message]} {
    stop "$net: analyze_power_grid: $message"
  }

  # Worst node of the net, and of each bank's tiles
  set worst 0.0
  set where ""
  set bank_worst [dict create]
  foreach line [lrange [split [read_file $voltage_file] \n] 1 end] {
    if {[llength [split $line ,]] != 6} {
      continue
    }
    lassign [split $line ,] inst - - x y voltage
    set drop [expr {1e3 * ($supply - $voltage)}]
    set bank ""
    if {[regexp {^ir_load_(.+)_(VDD|VSS)_\d+$} $inst -> bank]} {
      if {![dict exists $bank_worst $bank] || $drop > [dict get $bank_worst $bank]} {
        dict set bank_worst $bank $drop
      }
    }
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s (%.2f, %.2f)" [expr {$bank eq "" ? [string map {\\ {}} $inst] : "$bank $net pin"}] $x $y]
    }
  }
  set per_bank {}
  foreach bank [lsort $banks] {
    if {![dict exists $bank_worst $bank]} {
      stop "$net: no voltage for the tiles of $bank"
    }
    lappend per_bank [format "%s %.2f" $bank [dict get $bank_worst $bank]]
  }
  set verdict [expr {$worst > $limit_mv ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s ir_banks %s: worst %.2f mV (%.2f%%) at %s; banks at most %s mV; limit %s%% (%.1f mV)" \
    $verdict $net $worst [expr {$worst / $supply / 10}] $where [join $per_bank {, }] $limit_pct $limit_mv]
}
exit $failed
