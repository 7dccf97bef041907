# vlsu placement: global (with scan), then repair and detailed

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/vlsu/setup.tcl
set_thread_count $threads
set step $::env(STEP)

if {$step eq "global"} {
  open_stage floorplan
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Scan flops, sized in before placement
  swap_scan_flops scan_en {rst_n axi_rst_n}

  # Timing- and routability-driven placement
  global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

  # Chains in placement order
  # Chain i passes through the four banks as in the RTL, from scan_in[i]
  # into bank 0 to the scan_out[i] pin of bank 3. The top's own segment
  # then runs from that pin, at the south end of the strip, north up one
  # column of the strip to the port scan_out[i] on the north edge. The
  # axi_clk flops take the segment of the last chain alone.
  set block [ord::get_db_block]
  set last_bank [$block findInst u_bank3]
  set core_flops {}
  set axi_flops {}
  foreach inst [scan_flops] {
    if {[clock_source $inst] eq "axi_clk"} {
      lappend axi_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set orders [lmap flops [chain_order $core_flops [expr {$scan_chains - 1}] $scan_band x 0] {lreverse $flops}]
  lappend orders [lreverse [lindex [chain_order $axi_flops 1 $scan_band x 0] 0]]
  set last [expr {$scan_chains - 1}]
  set chain 0
  foreach flops $orders {
    set bank_pin [$last_bank findITerm "scan_out\[$chain\]"]
    set bank_net [[$bank_pin getNet] getName]
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set port_net [[$sink getNet] getName]
    set source [odb::dbNet_create $block "u_bank3_scan_out_$chain"]
    $bank_pin disconnect
    $bank_pin connect $source
    stitch_chain $source $sink $flops

    # The placer buffered the long net from bank 3 to the port, and those
    # buffers now drive nothing
    set net [$block findNet $port_net]
    if {$net ne "NULL"} {
      remove_dangling_drivers $net
    }
    set net [$block findNet $bank_net]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }

    # A latch on clk, open while clk is low, hands the bit that a clk flop
    # of bank 3 launched to the first axi_clk flop. Its output changes half
    # a period after the clk edge, so the axi_clk flop keeps hold even where
    # axi_clk reaches it later than clk reached the launching flop.
    if {$chain == $last} {
      set first [lindex $flops 0]
      [lockup_latch [$first findITerm SI] clk $first] connect $source
    }
    puts "chain $chain: [llength $flops] flops"
    incr chain
  }

  # Checks that stop the flow
  global_connect
  require_legal_macros
  require_supplies
  require_constrained
  report_placed place_global
  save_stage place_global
  exit
}

open_stage place_global
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers and electrical repair
# The functional constraints hold the scan enable at 0, which keeps repair
# off its net, so the case analysis is lifted while repair runs.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# Legal placement
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_connect
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Reports and database
report_placed place
save_picture $build_dir/reports/place.png
save_stage place
