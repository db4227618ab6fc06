# ==============================================================================
# clock_balance.tcl    Leaf balancing of the core_clk tree
# ==============================================================================

# Sourced by the tree and global route stages, with balance_parasitics set
# to placement or global_routing. The tree builder left the mean arrivals
# of its leaves about 90 ps apart on this block, and the gated branches
# ahead of the free tree. Each round, a leaf that is early by more than the
# tolerance gets one more buffer ahead of its driver, and a late leaf's
# driver, or the first buffer above it that is not yet at the largest size,
# is sized up one step.
source flow/scan_chains.tcl

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                   BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_tolerance 8.0
set balance_rounds 10

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------

# A leaf is a net that clocks registers or macros of core_clk, driven by a
# tree buffer.
proc core_clk_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin clk
    } elseif {[string match *DF* [$master getName]]} {
      set pin CLK
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [clock_port $net] ne "core_clk"} {
      continue
    }
    dict lappend leaves [$net getName] "[$inst getName]/$pin"
  }
  return $leaves
}

proc leaf_driver {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# The net that a leaf's pins sit on now, which a delay buffer on a mixed
# leaf has changed.
proc pin_net_name {pin_name} {
  set cut [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  return [[[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet] getName]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq ""} {
      error "clock balance: no arrival at $pin"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A leaf net that also feeds tree buffers gets its delay on the register
# and macro pins alone, since a buffer ahead of its driver would delay the
# leaves below as well.
proc delay_leaf {driver index} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set source [$input getNet]
  set leaf [[$driver findITerm Y] getNet]
  set sinks {}
  set branches 0
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *DF* [$master getName]]} {
      lappend sinks $iterm
    } elseif {[string match BUF* [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] ne "NULL"} {
      incr branches
    }
  }
  while {[$block findInst "clock_balance_$index"] ne "NULL" || [$block findNet "clock_balance_net_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $::balance_master "clock_balance_$index"]
  set net [odb::dbNet_create $block "clock_balance_net_$index"]
  $net setSigType CLOCK
  if {$branches} {
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    # The buffer stands at its sinks' centroid. At the first sink's place,
    # as up to run 27, walks[4]'s gppn[26] hung 35 um from a BUFx3 beside
    # gppn[7], and sign-off read 72.9 ps of clock-pin slew there at TT
    # (limit 60 ps).
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $sinks] - [$::balance_master getWidth] / 2}] \
      [expr {$sum_y / [llength $sinks] - [$::balance_master getHeight] / 2}]
  } else {
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
  }
  $buffer setPlacementStatus PLACED
  if {!$branches} {
    spread_feed $driver
  }
}

# Delay buffers ahead of a leaf driver stood on that driver, so the whole
# wire from the branch above ran to the first of them. In run 27 the leaf
# drivers of walks[0]'s progress tree stood beside their registers 90 um
# from clkbuf_1_0_0, with two delay buffers on them: 297 ps of routed slew
# at the first, and six registers 55 to 69 ps after the median arrival,
# the block's latest sinks. Where the feed is longer than feed_spread, the
# delay buffers above a leaf driver are set at even steps along it, so that
# each wire carries a share of the distance.
set feed_spread 60.0
set balance_macro_boxes {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set box [$macro getBBox]
    set halo [dbu $macro_halo]
    lappend balance_macro_boxes [$macro getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
proc spread_feed {driver} {
  set block [ord::get_db_block]
  set chain {}
  set head ""
  set inst $driver
  while {1} {
    set net [[$inst findITerm A] getNet]
    set above ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    if {$above eq ""} {
      return
    }
    if {$loads == 1 && [string match clock_balance_* [$above getName]]} {
      set chain [linsert $chain 0 $above]
      set inst $above
      continue
    }
    set head $above
    break
  }
  if {![llength $chain]} {
    return
  }
  lassign [[$head findITerm Y] getAvgXY] found start_x start_y
  lassign [[$driver findITerm A] getAvgXY] found end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  if {$length <= [dbu $::feed_spread]} {
    return
  }
  # The buffers go at even steps along one of the two L-shaped paths from
  # the branch point to the leaf driver, the first on which no step falls
  # on a macro or its halo. Where both do, a step on a macro goes to the
  # nearest point outside its halo on the path with fewer such steps.
  set steps [expr {[llength $chain] + 1}]
  set best {}
  set best_blocked -1
  foreach corner [list [list $end_x $start_y] [list $start_x $end_y]] {
    lassign $corner corner_x corner_y
    set first [expr {abs($corner_x - $start_x) + abs($corner_y - $start_y)}]
    set places {}
    set blocked 0
    for {set step 1} {$step < $steps} {incr step} {
      set along [expr {double($length) * $step / $steps}]
      if {$along <= $first} {
        set fraction [expr {$first > 0 ? $along / $first : 0.0}]
        set x [expr {$start_x + ($corner_x - $start_x) * $fraction}]
        set y [expr {$start_y + ($corner_y - $start_y) * $fraction}]
      } else {
        set fraction [expr {($along - $first) / ($length - $first)}]
        set x [expr {$corner_x + ($end_x - $corner_x) * $fraction}]
        set y [expr {$corner_y + ($end_y - $corner_y) * $fraction}]
      }
      foreach {name x0 y0 x1 y1} $::balance_macro_boxes {
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          incr blocked
          set moves [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                          [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]]
          set nearest ""
          foreach {distance point} $moves {
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
              lassign $point x y
            }
          }
        }
      }
      lappend places [list [expr {round($x - [$::balance_master getWidth] / 2)}] \
                           [expr {round($y - [$::balance_master getHeight] / 2)}]]
    }
    if {$best_blocked < 0 || $blocked < $best_blocked} {
      set best $places
      set best_blocked $blocked
    }
    if {!$blocked} {
      break
    }
  }
  set places $best
  if {$best_blocked} {
    puts [format "clock balance: feed of %s (%.1f um) crosses macros, %d steps set beside them" \
      [$driver getName] [microns $length] $best_blocked]
  }
  foreach buffer $chain place $places {
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
  }
  puts [format "clock balance: %d delay buffers above %s spread over %.1f um from %s" \
    [llength $chain] [$driver getName] [microns $length] [$head getName]]
}

# A gated branch hung on a register leaf adds its own levels after that
# leaf, and no size step above the gate can pull it in. Its gate is moved
# one level up the tree instead, onto the net that feeds its present driver.
proc gate_above {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  for {set level 0} {$level < 8} {incr level} {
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
    if {[string match ICG* $master_name]} {
      return $driver
    }
    if {![string match BUF* $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A move takes out about one stage (the parent driver and its wire), so it
# is made only where the branch is late by most of that stage. A smaller
# move would turn it early by more than it was late.
proc lift_branch {inst pin_name late} {
  set clock_pin [$inst findITerm $pin_name]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  if {[llength [$parent getBTerms]]} {
    return 0
  }
  set stage [expr {[get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
                   - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  if {$late < 0.75 * $stage} {
    return 0
  }
  set old_net [[$driver findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  puts "clock balance: [$inst getName] moved from [$old_net getName] to [$parent getName]"
  # A driver left without loads would stay in the tree unrouted (run 16:
  # four delay buffers, whose nets then had no parasitics), so it goes.
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    puts "clock balance: [$driver getName] drives nothing after the move and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
  return 1
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

set leaves [core_clk_leaves]
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1
detailed_placement
set inserted 0
set resized 0
set moved 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -$balance_parasitics

  set means {}
  set weighted {}
  dict for {net pins} $leaves {
    set mean [mean_arrival $pins]
    dict set means $net $mean
    foreach pin $pins {
      lappend weighted $mean
    }
  }
  set weighted [lsort -real $weighted]
  set target [lindex $weighted [expr {[llength $weighted] / 2}]]
  set spread [expr {[lindex $weighted end] - [lindex $weighted 0]}]
  puts [format "clock balance: round %d, %d leaves, median %.1f ps, leaf means %.1f to %.1f ps" \
    $round [dict size $leaves] $target [lindex $weighted 0] [lindex $weighted end]]

  set changed 0
  set lifted {}
  dict for {net mean} $means {
    set driver [leaf_driver [pin_net_name [lindex [dict get $leaves $net] 0]]]
    if {$driver eq ""} {
      continue
    }
    if {$mean < $target - $balance_tolerance} {
      delay_leaf $driver $inserted
      incr inserted
      incr changed
    } elseif {$mean > $target + $balance_tolerance} {
      set late [expr {$mean - $target}]
      set gate [gate_above [pin_net_name [lindex [dict get $leaves $net] 0]]]
      if {$gate ne "" && $late > 2 * $balance_tolerance} {
        if {[dict exists $lifted [$gate getName]]} {
          continue
        }
        if {[lift_branch $gate CLK $late]} {
          dict set lifted [$gate getName] $round
          incr moved
          incr changed
          continue
        }
      }
      for {set level 0} {$level < 4 && $driver ne ""} {incr level} {
        set size [lsearch $balance_sizes [[$driver getMaster] getName]]
        if {$size >= 0 && $size < [llength $balance_sizes] - 1} {
          $driver swapMaster [[ord::get_db] findMaster [lindex $balance_sizes [expr {$size + 1}]]]
          incr resized
          incr changed
          break
        }
        set driver [leaf_driver [[[$driver findITerm A] getNet] getName]]
      }
    }
  }
  if {!$changed} {
    break
  }

  # A new buffer stands on its driver until legalised. Left to the repair
  # session, legalisation moved balance buffers up to 23 um in the bank and
  # put one gated leaf 100 ps late, so each round is legalised before the
  # next one measures.
  detailed_placement
}
puts "clock balance: $inserted buffers inserted, $resized drivers sized up, $moved gates moved up"
