# ==============================================================================
# scan_chains.tcl    Chain order and connection procedures
# ==============================================================================

# Sixteen chains on core_clk and one, the last, on cfg_clk
set scan_core_chains 16

# ------------------------------------------------------------------------------
# Clock domain
# ------------------------------------------------------------------------------

# A clock net is followed back through buffers and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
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

# Scan flops by the clock port that reaches them
proc scan_flops_by_clock {} {
  set flops {core_clk {} cfg_clk {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
      error "scan: [$inst getName] is clocked from '$port', not core_clk or cfg_clk"
    }
    dict lappend flops $port $inst
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Rows of the given height, taken west to east and east to west in turn.
# Tcl's lsort is a merge sort, so the second sort keeps each row's order.
proc serpentine {items row_height} {
  set keyed {}
  foreach item $items {
    lassign [lindex $item 0] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [lindex $item 1]]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc placed_items {instances} {
  return [lmap inst $instances {list [$inst getLocation] $inst}]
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

# A chain that ended on a synchronizer's first stage would feed scan_out
# from a metastable flop, so such a flop trades places with the nearest
# ordinary flop before it.
proc synchronizer_first {inst} {
  return [string match *_sync.stage1* [$inst getName]]
}

proc end_off_synchronizer {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![synchronizer_first [lindex $chain $last]]} {
    return $chain
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_first [lindex $chain $index]]} {
      break
    }
  }
  set ending [lindex $chain $index]
  set chain [lreplace $chain $index $index [lindex $chain $last]]
  return [lreplace $chain $last $last $ending]
}

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------

# Each flop's SI takes the previous flop's QN, the first the given net.
# Returns the last flop's QN net and the Manhattan length of the links.
proc link_chain {chain head_net} {
  set block [ord::get_db_block]
  set previous $head_net
  set length 0
  set last_xy {}
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous

    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_link_[$inst getName]"]
    }
    set previous [$qn getNet]

    set xy [$inst getLocation]
    if {[llength $last_xy]} {
      incr length [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }
  return [list $previous $length]
}

proc write_chain_report {file chains} {
  set channel [open $file w]
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] chain length
    set port [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
    puts $channel [format "chain %2d  %-8s  %5d flops  %8.1f um  first %s  last %s" \
      $index $port [llength $chain] [microns $length] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $channel
  puts [exec cat $file]
}
