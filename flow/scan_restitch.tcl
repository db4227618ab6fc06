# ==============================================================================
# scan_restitch.tcl    Scan chains ordered again by clock leaf
# ==============================================================================

# Sourced by the clock tree stage once the tree is built. Neighbours on a
# chain are taken from one leaf net wherever possible, so that a shift path
# sees no skew and needs no hold buffer. Only the links between leaves do.
source flow/scan_chains.tcl

set block [ord::get_db_block]
set chain_count [expr {$scan_core_chains + 1}]

# ------------------------------------------------------------------------------
# Chain heads and tails
# ------------------------------------------------------------------------------

# The head is the net that feeds a chain's first SI behind any port buffers,
# and the tail sink is the pin or port that the last QN drives toward
# scan_out.
proc scan_head {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* $master_name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "scan: scan_in\[$index\] reaches no SI"
    }
    set net $next
  }
  error "scan: scan_in\[$index\] passes too many buffers"
}

proc scan_tail_sink {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set sink $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq ""} {
      error "scan: scan_out\[$index\] has no driver"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $sink
    }
    if {![string match BUF* $master_name]} {
      error "scan: scan_out\[$index\] is driven by [[$driver getInst] getName] ($master_name)"
    }
    # A buffer whose output also feeds functional logic stays on its net:
    # moving its input to the new tail would rewire that logic (run 11:
    # load_slew18373 drove scan_out and a host-cache compare, and 44
    # registers then failed sign-off's equivalence check). The sink is then
    # the pin or port below it.
    if {$loads > 1} {
      return $sink
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  error "scan: scan_out\[$index\] passes too many buffers"
}

set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend heads [scan_head $index]
  lappend tails [scan_tail_sink $index]
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

# Leaves are visited in rows 30 um high by their centre, and the flops of
# each leaf in rows 5.4 um high, entered from the end nearer the last flop.
proc leaf_order {flops} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {net members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $net]
  }

  set order {}
  set last_xy {}
  foreach net [serpentine $centres [dbu 30.0]] {
    set members [serpentine [placed_items [dict get $leaves $net]] [dbu 5.4]]
    if {[llength $last_xy]} {
      lassign $last_xy x y
      lassign [[lindex $members 0] getLocation] x0 y0
      lassign [[lindex $members end] getLocation] x1 y1
      if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
        set members [lreverse $members]
      }
    }
    lappend order {*}$members
    set last_xy [[lindex $members end] getLocation]
  }
  return [list $order [dict size $leaves]]
}

set flops [scan_flops_by_clock]
lassign [leaf_order [dict get $flops core_clk]] core_order core_leaves
lassign [leaf_order [dict get $flops cfg_clk]] cfg_order cfg_leaves
puts "scan: core_clk flops on $core_leaves leaves, cfg_clk flops on $cfg_leaves"

set chains [split_run $core_order $scan_core_chains]
lappend chains $cfg_order
set chains [lmap chain $chains {end_off_synchronizer $chain}]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# A port's net keeps the port's name after the port leaves it. Written as
# Verilog, such a net is the port itself, so the old tail's functional loads
# would read the new tail (run 11: load_slew18374 on scan_out[2]). The net is
# renamed before the port moves.
for {set index 0} {$index < $chain_count} {incr index} {
  set tail [lindex $tails $index]
  set net [$tail getNet]
  if {[string match *dbBTerm* $tail] && $net ne "NULL" && [$net getName] eq [$tail getName]} {
    $net rename "scan_tail_functional_$index"
  }
  $tail disconnect
}
foreach group [dict values $flops] {
  foreach inst $group {
    [$inst findITerm SI] disconnect
  }
}

set stitched {}
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  lassign [link_chain $chain [lindex $heads $index]] tail_net length
  [lindex $tails $index] connect $tail_net
  lappend stitched [list $chain $length]
}

# Buffers that served the old links now drive nothing and are removed,
# with their nets, until none is left.
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
set empty {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend empty $net
  }
}
foreach net $empty {
  odb::dbNet_destroy $net
}
puts "scan: $removed idle link buffers removed"
write_chain_report $build/reports/scan_chains_cts.txt $stitched
