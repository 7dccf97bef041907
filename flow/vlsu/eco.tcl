# vlsu ECO on the routed database

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/cts.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/hold_eco.tcl
source flow/lib/blocks.tcl
source flow/lib/clock_repair.tcl
source flow/vlsu/setup.tcl
set_thread_count $threads
set step $::env(STEP)

read_db [stage_file route]
read_timing $corners $vts $macro_libs
set_dont_use $dont_use_cells
set_parasitics
puts "eco: [name_nets_apart] nets renamed apart from instances"

# Extraction of the routed database
# The repair reads these parasitics in a session of its own, because an
# extraction drops the router's patches, and a detailed route after it in the
# same session met 985,428 violations.
if {$step eq "extract"} {
  read_extracted $build_dir/reports/eco_before.spef
  set ::clock_tree_built 1
  read_constraints $sdc_file
  report_corners eco_before {clk axi_clk} $sram
  puts "eco: misses before: [join [eco_misses [slow_clock_leaves $eco_clock_slew_ps]] {, }]"
  exit
}

# The constraints come after the parasitics. The port budgets count from
# the register nearest the mean clock arrival, which is picked on the wires
# at hand, and one picked without the clock's wires put the sequencer's
# inputs 37 ps early at SS.
read_parasitics $build_dir/reports/eco_before.spef
set ::clock_tree_built 1
read_constraints $sdc_file

# Every edit from here on marks its nets for the global router
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set before [cell_snapshot]

# Clock buffers ready for B0's transition limit
# B0 keeps this tree and lowers the transition limit to 120 ps at SS, on the
# clock nets too. On top-a0-route-7's extracted wires one clock net read over
# 100 ps: trunk_4's, 121.6 ps at clock_tap_6/A (119.9 ps in top-a0-route-6),
# which the B0 ECO may not mend. Each clock buffer or inverter whose loads
# read over b0_clock_slew_ps at SS here is swapped to its SLVT flavour, which
# keeps its layout and wires, ahead of the bank pins' alignment.
set b0_clock_slew_ps 110
proc faster_clock_drivers {limit_ps} {
  set swapped {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit_ps} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL faster]} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        lappend swapped [format "%s (%.1f ps)" [$inst getName] $worst]
      }
    }
  }
  return $swapped
}
puts "eco: clock drivers swapped to SLVT: [faster_clock_drivers $b0_clock_slew_ps]"

# Bank clock pins on the extracted tree
set realigned [realign_block_clocks $bank clk $clock_buffer $bank_dir/views/${bank}_clock.txt 20]

# Transitions by threshold swaps of their drivers, which move no cell
puts "eco: [faster_slew_drivers] drivers of slow transitions swapped to SLVT"

# Setup by threshold swaps
repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -verbose

# Hold at FF with delay cells
# A delay cell costs about three times its FF delay at SS (an HB4xp67 gives
# 40 ps at FF and took 126 ps at SS behind seq_tag[0]), so each goes only
# where its loads keep that much setup slack. The input ports' own nets take
# no cell, since they often feed setup-critical logic as well.
set eco_hold_setup_margin_ps 130
set eco_hold_margin_ps 5
# Paths into the banks are repaired against a larger hold uncertainty at the
# banks' clock pins. On a copy of top-a0-route-4 with the pins realigned as
# above, flat timing read hold at bank 3's cache-response inputs at -0.6 ps
# at FF, where the top on the bank's views read them as met; those paths
# lost about 9.5 ps against the views. The SDC's 5 ps becomes 17 ps at these
# pins for the repair only.
set bank_hold_uncertainty_ps 17
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $bank" *] -filter "name == clk"]
set_clock_uncertainty -hold $bank_hold_uncertainty_ps $bank_clock_pins
repair_hold $hold_delay_cells $eco_hold_setup_margin_ps $eco_hold_margin_ps [input_port_nets]
unset_clock_uncertainty -hold $bank_clock_pins
report_corners eco_repair {clk axi_clk} $sram
puts "eco: misses after repair: [join [eco_misses [slow_clock_leaves $eco_clock_slew_ps]] {, }]"

# New and resized cells into free sites
# Each keeps two sites clear of the old cells, whose pins then keep the
# access points that their wires end on.
set changes [cell_changes $before]
legalize_alone [changed_cells $changes {added resized}] 2
set changes [cell_changes $before]
report_changes eco $changes [dict size $before]

# Nets of the changed cells, for new guides
# A threshold swap keeps the cell's layout and its wires.
set placed [changed_cells $changes {added resized moved}]
set nets [signal_nets [lmap name $placed {[ord::get_db_block] findInst $name}] 1]
# A net that the realignment named and then merged away is gone
foreach name $realigned {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
puts "eco: [destroy_wires $nets] of [llength $nets] nets of the changed cells to route again"
global_route -end_incremental -allow_congestion

# Detailed route: every signal net from its guides
# On make's rebuild of the top from a clean checkout (signoff-clean-1,
# top-a0-eco-1), the route of the changed nets alone stalled at 24 markers
# through the router's last passes, and routing again the nets of the
# markers and of the cells within a micron of them, three times, left the
# same 24. Of their twelve spots, seven lay among the address queues'
# crowded cells (x 7 to 48 um, y 317 to 382 um), four of them 5 to 22 um
# from any changed cell, where the router had ripped up and redrawn
# untouched nets; two lay 1 to 2.3 um from a changed cell elsewhere in the
# strip, and three were vias at bank 0's east pins, 1.3 to 1.9 um from new
# hold cells. The B0 ECO of this level draws
# every signal net again from its guides and left no marker in top-b0-eco-6
# and -7, so this stage does the same. The guides of the incremental global
# route stay, and so do the wires of the clock tree and the supply grid, so
# the tree is timed on the wires it had.
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend nets $net
  }
}
puts "eco: [destroy_wires $nets] signal nets to route again from their guides"
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set markers [router_markers $build_dir/reports/eco_drc.rpt]
puts "router markers: $markers"
set unrouted [unrouted_nets]
if {$markers || $unrouted} {
  # Kept for reading the markers against the changed cells
  write_db $build_dir/eco_markers.odb
  error "ECO route left $markers router markers and $unrouted nets without wires"
}
save_stage eco
