# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ==============================================================================

source flow/load.tcl
source flow/scan_chains.tcl

read_db $build/3_1_global_place.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------------------

# Flops are taken in rows 5.4 um high, west to east and east to west in
# turn, so that each link is short. The run is then cut into chains of
# equal length. The clock tree stage orders them again by clock leaf.
set flops [scan_flops_by_clock]
puts "scan: [llength [dict get $flops core_clk]] core_clk flops, [llength [dict get $flops cfg_clk]] cfg_clk flops"

set row_height [dbu 5.4]
set chains [split_run [serpentine [placed_items [dict get $flops core_clk]] $row_height] $scan_core_chains]
lappend chains [serpentine [placed_items [dict get $flops cfg_clk]] $row_height]
set chains [lmap chain $chains {end_off_synchronizer $chain}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The scan input is taken behind its port buffer when it has one.
proc scan_input_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match BUF* $master_name]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The synthesized netlist ties each scan output low. The port, or the input
# of its port buffer, takes the chain's last flop instead, and a tie cell
# left without loads is removed.
proc connect_scan_output {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $net
  } else {
    set old_net $port_net
    $bterm disconnect
    $bterm connect $net
  }

  if {$old_net eq "NULL" || [llength [$old_net getBTerms]]} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$tie ne ""} {
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan: scan_out\[$index\] was driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set stitched {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  lassign [link_chain $chain [scan_input_net $index]] tail length
  connect_scan_output $index $tail
  lappend stitched [list $chain $length]
}
write_chain_report $build/reports/scan_chains.txt $stitched

global_connect
check_supplies
write_db $build/3_1_scan_chains.odb
