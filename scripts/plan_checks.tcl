# ==============================================================================
# plan_checks.tcl    Plan targets and checks shared by layout scripts
# ==============================================================================

# ------------------------------------------------------------------------------
# Plan targets
# ------------------------------------------------------------------------------

set plan_aspect          1.6
set plan_keepout_width   0.20
set plan_keepout_height  0.25
set plan_utilization     52.0
set plan_utilization_tolerance 3.0
set plan_west_band       45.0
set plan_bank_y          {20.0 104.0}
set plan_select_clearance 50.0
set plan_signal_layers   {M1 M2 M3 M4 M5 M6 M7}
set plan_supply_layers   {M8 M9}
set plan_bump_pitch      50.0

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# A miss listed in signoff/pending under CHECK/ITEM stays open and fails
# nothing; a listed item that passes must lose its row.
proc load_pending {check} {
  global pending failures
  set pending {}
  set failures 0
  if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
      if {[regexp "^$check/(\\S+)" $line -> item]} {
        lappend pending $item
      }
    }
    close $channel
  }
}

proc result {ok item detail} {
  global failures pending
  if {$ok && $item in $pending} {
    puts "FAIL  $item: $detail, but signoff/pending still lists it"
    incr failures
  } elseif {$ok} {
    puts "PASS  $item: $detail"
  } elseif {$item in $pending} {
    puts "OPEN  $item: $detail (signoff/pending)"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# The database rounds edges to its grid, so they are compared within one
# grid step (the keep-out's edge at 120.9375 um is stored as 120.938 um).
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set step [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {$ox0 <= $ix0 + $step && $oy0 <= $iy0 + $step && $ox1 >= $ix1 - $step && $oy1 >= $iy1 - $step}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cell and macro area over the core less the keep-out. Fillers are left
# out, so that the routed and filled layout reads as the placed one.
proc utilization {block} {
  global keepout_x0 keepout_y0 die_width die_height
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $unit}]
  set y0 [expr {double([$core yMin]) / $unit}]
  set x1 [expr {double([$core xMax]) / $unit}]
  set y1 [expr {double([$core yMax]) / $unit}]
  set keepout_area [expr {max(0.0, min($x1, $die_width) - max($x0, $keepout_x0)) *
                          max(0.0, min($y1, $die_height) - max($y0, $keepout_y0))}]
  set free [expr {($x1 - $x0) * ($y1 - $y0) - $keepout_area}]
  return [list [expr {100.0 * $area / $free}] $area $free]
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc pin_side {bterm} {
  global die_width die_height
  set box [box_um [[lindex [$bterm getBPins] 0] getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0.0}          { return [list west  $y0 $y1] }
  if {$x1 >= $die_width}   { return [list east  $y0 $y1] }
  if {$y0 <= 0.0}          { return [list south $x0 $x1] }
  if {$y1 >= $die_height}  { return [list north $x0 $x1] }
  return [list inside 0 0]
}

proc check_pin_sides {block} {
  global keepout_x0 keepout_y0

  # Each prefix: the edge, and the end of the stretch it may use (um)
  set pin_plan {
    miss_*     west  153.0
    l2_*       south 245.0
    inv_*      north keepout
    reg_*      north keepout
    cfg_clk    north keepout
    cfg_rst_n  north keepout
    core_clk   east  keepout
    core_rst_n east  keepout
    scan_*     east  keepout
  }
  set misplaced {}
  set reg_span {}
  set cfg_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern side limit} $pin_plan {
      if {[string match $pattern $name]} {
        set expected $side
        set end $limit
        break
      }
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    lassign [pin_side $bterm] side low high
    if {$expected eq ""} {
      lappend misplaced "$name has no interface"
    } elseif {$side ne $expected} {
      lappend misplaced "$name on $side, not $expected"
    } elseif {$end eq "keepout"} {
      set edge_end [expr {$side eq "north" ? $keepout_x0 : $keepout_y0}]
      if {$high > $edge_end} {
        lappend misplaced "$name beside the keep-out"
      }
    }
    if {[string match reg_* $name]} {
      lappend reg_span $low $high
    }
    if {$name in {cfg_clk cfg_rst_n}} {
      lappend cfg_pins $name $low
    }
  }
  result [expr {![llength $misplaced]}] pins/sides \
    "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first: [lindex $misplaced 0]" : ""}]"

  set far {}
  if {[llength $reg_span]} {
    set reg_low  [tcl::mathfunc::min {*}$reg_span]
    set reg_high [tcl::mathfunc::max {*}$reg_span]
    foreach {name position} $cfg_pins {
      if {$position < $reg_low - 20.0 || $position > $reg_high + 20.0} {
        lappend far $name
      }
    }
  }
  result [expr {[llength $reg_span] && ![llength $far]}] pins/cfg_clock \
    "cfg_clk and cfg_rst_n within 20 um of the register port[expr {[llength $far] ? ", not: $far" : ""}]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The side of a macro that its signal pins face, from the placed pin shapes
proc pin_face {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {$px0 - $x0 < $x1 - $px1} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && !$east} { return west }
  if {$east && !$west} { return east }
  return mixed
}

proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -real -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc check_macro_plan {} {
  global plan_bank_y plan_select_clearance plan_west_band keepout_x0 keepout_y0

  set entries [macros_named *hgc_entry_*]
  set bad_pairs {}
  if {[llength $entries] != 8} {
    lappend bad_pairs "[llength $entries] entry macros"
  } else {
    foreach {west east} $entries {
      set gap [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
      if {[pin_face $west] ne "east" || [pin_face $east] ne "west" || $gap <= 0.0 ||
          [$west getOrient] ne [expr {[$east getOrient] eq "R0" ? "MY" : "R0"}]} {
        lappend bad_pairs "[$west getName] ([$west getOrient], pins [pin_face $west]) and [$east getName] ([$east getOrient], pins [pin_face $east])"
      }
    }
  }
  result [expr {![llength $bad_pairs]}] macros/pairs \
    [expr {[llength $bad_pairs] ? "not mirrored toward a shared channel: [lindex $bad_pairs 0]" : "four mirrored pairs, pins facing their channels"}]

  set outside_bank {}
  foreach inst [concat $entries [macros_named *hgc_tag*]] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 < [lindex $plan_bank_y 0] - 2.0 || $y1 > [lindex $plan_bank_y 1] + 2.0} {
      lappend outside_bank [$inst getName]
    }
  }
  result [expr {![llength $outside_bank]}] macros/bank_rows \
    "host bank within y [lindex $plan_bank_y 0] to [lindex $plan_bank_y 1] um[expr {[llength $outside_bank] ? ", not: $outside_bank" : ""}]"

  set tag [lindex [macros_named *hgc_tag*] 0]
  if {$tag ne "" && [llength $entries] == 8} {
    lassign [box_um [$tag getBBox]] x0 y0 x1 y1
    set centre_low  [microns [[[lindex $entries 3] getBBox] xMax]]
    set centre_high [microns [[[lindex $entries 4] getBBox] xMin]]
    set clearance [expr {hypot(max(0.0, $keepout_x0 - $x1), max(0.0, $keepout_y0 - $y1))}]
    result [expr {$x0 >= $centre_low && $x1 <= $centre_high && $clearance >= $plan_select_clearance}] macros/bank_centre \
      [format "hgc_tag at x %.1f to %.1f, between %.1f and %.1f, %.1f um from the keep-out" \
         $x0 $x1 $centre_low $centre_high $clearance]
  } else {
    result 0 macros/bank_centre "hgc_tag or the entry macros not found"
  }

  set west_band_ok 1
  set pwc_found 0
  foreach inst [concat [macros_named *pwc_data*] [macros_named *pwc_tag*]] {
    incr pwc_found
    if {[microns [[$inst getBBox] xMax]] > $plan_west_band} {
      set west_band_ok 0
    }
  }
  result [expr {$pwc_found == 2 && $west_band_ok}] macros/west_band "$pwc_found PWC macros, west of x = $plan_west_band um"
}
