# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ==============================================================================

source flow/load.tcl

read_db $build/3_1_global_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set core_chains 16
set cfg_chain   16

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# A clock net is followed back through buffers, inverters and clock gates
# to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master_name] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

set flops {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan: [$inst getName] is clocked from '$port', not core_clk or cfg_clk"
  }
  dict lappend flops $port $inst
}
puts "scan: [llength [dict get $flops core_clk]] core_clk flops, [llength [dict get $flops cfg_clk]] cfg_clk flops"

# ------------------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------------------

# Flops are taken in rows 5.4 um high, west to east in even rows and east to
# west in odd ones, so that each link is short; the run is then cut into
# chains of equal length.
set row_height [dbu 5.4]
proc serpentine {instances} {
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }

  # Tcl's lsort is a merge sort, so the second sort keeps each row's order.
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc split_run {instances count} {
  set total [llength $instances]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $instances $first $last]
  }
  return $chains
}

set chains [split_run [serpentine [dict get $flops core_clk]] $core_chains]
lappend chains [serpentine [dict get $flops cfg_clk]]

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A chain that ended on a synchronizer's first stage would feed scan_out
# from a metastable flop, so such a flop trades places with the nearest
# ordinary flop before it.
proc synchronizer_first {inst} {
  return [string match *_sync.stage1* [$inst getName]]
}

set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[synchronizer_first [lindex $chain $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![synchronizer_first [lindex $chain $index]]} {
        break
      }
    }
    set ending [lindex $chain $index]
    set chain [lreplace $chain $index $index [lindex $chain $last]]
    set chain [lreplace $chain $last $last $ending]
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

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

set report [open $build/reports/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set previous [scan_input_net $index]
  set length 0.0
  set last_xy {}
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous

    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $qn connect $net
    }
    set previous [$qn getNet]

    set xy [$inst getLocation]
    if {[llength $last_xy]} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }

  connect_scan_output $index $previous

  set domain [expr {$index == $cfg_chain ? "cfg_clk" : "core_clk"}]
  puts $report [format "chain %2d  %-8s  %5d flops  %8.1f um  first %s  last %s" \
    $index $domain [llength $chain] [microns $length] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

global_connect
check_supplies
write_db $build/3_1_scan_chains.odb
