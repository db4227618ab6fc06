# ==============================================================================
# eco.tcl    Timing repair on the routed database
# ==============================================================================

# Both corners in one session, as in the tree stage. A run with KMMU_CORNER
# extracts the saved result and reports it at that corner alone.
set corners [expr {[info exists ::env(KMMU_CORNER)] ? $::env(KMMU_CORNER) : {slow fast}}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  foreach corner $::corners {
    set view [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $file] : $file}]
    if {[llength $::corners] > 1} {
      read_liberty_corner -corner $corner $view
    } else {
      read_liberty_corner $view
    }
  }
}

source flow/load.tcl


set constraints {flow/sdc/flow.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc}
set rc_rules $platform_dir/rcx_patterns.rules
set output_db $build/5_3_eco.odb
file mkdir $build/reports

# ------------------------------------------------------------------------------
# Report at one corner
# ------------------------------------------------------------------------------

if {[llength $corners] == 1} {
  read_db $output_db
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build/5_3_eco_$corners.spef
  read_spef $build/5_3_eco_$corners.spef
  set ::clock_tree_built 1
  read_constraints $constraints

  set report $build/reports/eco_$corners.txt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_clock_skew -setup >> $report
  report_clock_skew -hold >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  puts [exec grep -E "^(worst|tns)" $report]
  exit
}

# ------------------------------------------------------------------------------
# Routed design and its parasitics
# ------------------------------------------------------------------------------

read_db $build/5_2_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# The kit has one extraction rule set, so both corners read the same SPEF.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}

# The port budgets count from the registers' mean clock arrival, measured
# when the SDC is read. Read before the SPEF, the mean came out 17 ps early
# and the flow's input paths 17 ps better than sign-off's (run 11).
set ::clock_tree_built 1
read_constraints $constraints
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------------------
# Repair by threshold voltage swaps
# ------------------------------------------------------------------------------

# These swaps change no footprint, place or connection, so every routed wire
# and the extracted parasitics stay valid. A cell's L, R and SL versions
# have the same pins and obstructions (only the implant layer differs).
# A general repair rerouted among the kept wires failed on this block: with
# 746 nets unwired, the detailed router's first iteration reached 1,230,530
# violations at 30% (run 20), and routing the whole block again made a
# clock branch 200 ps late (run 19).
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    dict set state [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

proc slew_violators {} {
  set file $::build/reports/eco_slew.txt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] slew violations before repair"
set before [instance_state]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# A master swap marks its nets for the global router, which must be started
# for that (a crash in addDirtyNet otherwise). It is never ended, so that no
# net is routed again.
global_route -start_incremental
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# core_clk skew. The routed tree spread its registers over 89.8 ps at SS in
# run 21 (make check-layout, without derates), against the specification's
# 80 ps, from a walk's gated leaf (394.5 ps) to u_walks.rsp_slots[37]
# (484.3 ps). Clock buffers whose sinks all lie late or all early get one
# threshold voltage step faster or slower, the topmost such buffer of each
# branch, until the spread is within 70 ps at the slow corner with the
# SDC's 5% late derate (about 67 ps without it) and at the fast corner with
# its 5% early derate (about 74 ps without it).

# The core_clk tree from its port: each buffer's parent buffer, and the
# sink pins that each net clocks
proc core_clk_tree {} {
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm core_clk] getNet] ""]]
  set parents {}
  set sinks {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net above
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || [string match *DF* $name]} {
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $above]
      } elseif {[string match BUF* $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [expr {[string match BUF* $name] ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
        if {[$output getNet] ne "NULL"} {
          dict set parents [$inst getName] $above
          lappend pending [list [$output getNet] [$inst getName]]
        }
      }
    }
  }
  return [list $parents $sinks]
}

# A sink's clock arrival: the late one at the slow corner (max), or the
# early one at the fast corner (min), each with the SDC's derate.
proc pin_arrival {pin {bound max}} {
  set time [get_property [get_pins $pin] arrival_${bound}_rise]
  if {$time eq "" || abs($time) > 1.0e6} {
    error "eco: no clock arrival at $pin"
  }
  return $time
}

lassign [core_clk_tree] tree_parents tree_sinks
set tree_children {}
dict for {buffer parent} $tree_parents {
  if {$parent ne ""} {
    dict lappend tree_children $parent $buffer
  }
}
set skew_target 70.0
set skew_room 20.0
# Each round moves the late branch by one threshold-voltage step of its
# topmost buffers, 5 to 8 ps at SS. In run 28 six rounds took the spread
# from 124.1 to 91.0 ps and were still gaining 8 ps a round at the last.
set skew_rounds 16
set faster {R L L SL}
set slower {SL L L R}

# The rounds judge both corners: the late arrivals at the slow corner and
# the early ones at the fast corner. In run 28 they judged the slow corner
# alone, which they took to 66.8 ps (scripts/check_layout.tcl), while the
# spread at FF stayed at 80.8 ps: its latest sink, walks[2].vpn[15], hung
# 46 um from its leaf buffer, and that wire weighs more against the faster
# cells.
proc skew_side {range stats} {
  lassign $range low high
  lassign $stats earliest latest median
  if {$high > $median + $::skew_target / 2 && $low > $earliest + $::skew_room} {
    return late
  } elseif {$low < $median - $::skew_target / 2 && $high < $latest - $::skew_room} {
    return early
  }
  return ""
}
proc both_sides {buffer} {
  set sides {}
  foreach bound {max min} {
    lappend sides [skew_side [dict get $::below $bound $buffer] [dict get $::stats $bound]]
  }
  if {"late" in $sides && "early" ni $sides} {
    return late
  } elseif {"early" in $sides && "late" ni $sides} {
    return early
  }
  return ""
}
for {set round 1} {$round <= $skew_rounds} {incr round} {
  # Earliest and latest sink below each buffer, at each corner
  set below {}
  set stats {}
  set spreads {}
  foreach bound {max min} {
    set times {}
    set ranges {}
    foreach sink $tree_sinks {
      lassign $sink pin buffer
      set time [pin_arrival $pin $bound]
      lappend times $time
      if {![info exists latest_time] || $time > $latest_time} {
        set latest_time $time
        set latest_sink $sink
      }
      while {$buffer ne ""} {
        if {[dict exists $ranges $buffer]} {
          lassign [dict get $ranges $buffer] low high
          dict set ranges $buffer [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        } else {
          dict set ranges $buffer [list $time $time]
        }
        set buffer [dict get $tree_parents $buffer]
      }
    }
    dict set below $bound $ranges
    set times [lsort -real $times]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    set median [lindex $times [expr {[llength $times] / 2}]]
    dict set stats $bound [list $earliest $latest $median]
    lappend spreads [expr {$latest - $earliest}]
    puts [format "eco: skew round %d, core_clk %s %.1f to %.1f ps (%.1f ps) over %d sinks, median %.1f" \
      $round [expr {$bound eq "max" ? "late at SS" : "early at FF"}] $earliest $latest \
      [expr {$latest - $earliest}] [llength $times] $median]
    # The latest sink and the buffers and gates above it, for the log
    lassign $latest_sink pin buffer
    set chain {}
    while {$buffer ne ""} {
      lappend chain "$buffer ([[[[ord::get_db_block] findInst $buffer] getMaster] getName])"
      set buffer [dict get $tree_parents $buffer]
    }
    puts "eco: latest sink $pin, below [join $chain {, }]"
    unset latest_time
  }
  if {[tcl::mathfunc::max {*}$spreads] <= $skew_target} {
    break
  }

  # The topmost buffers whose sinks all lie on one side of the median, with
  # one of them beyond half the target, at either corner and on the other
  # side at neither: late ones one step faster, early ones one step slower.
  # A buffer already at its last step passes its turn to the buffers and
  # gates below it: in run 26 the late leaf under clkbuf_3_2_0 of
  # core_clk_regs, already SLVT, stopped the rounds at 102.5 ps while the
  # two buffers below it were still LVT.
  #
  # A buffer with late sinks may also hold sinks below the median, as long
  # as none lies within skew_room of the earliest sink (and likewise for
  # early sinks and the latest): in run 27 the six latest sinks, 55 to 69 ps
  # after the median, hung on walks[0]'s progress tree, whose other leaves
  # lay round the median, and no buffer above them had only late sinks left
  # to swap.
  set candidates {}
  foreach buffer [dict keys [dict get $below max]] {
    set side [both_sides $buffer]
    if {$side eq ""} {
      continue
    }
    set parent [dict get $tree_parents $buffer]
    if {$parent ne "" && [both_sides $parent] eq $side} {
      continue
    }
    lappend candidates [list $buffer $side]
  }
  set swapped 0
  while {[llength $candidates]} {
    lassign [lindex $candidates 0] buffer side
    set candidates [lrange $candidates 1 end]
    set steps [expr {$side eq "late" ? $faster : $slower}]
    set inst [[ord::get_db_block] findInst $buffer]
    set master NULL
    if {[regexp {^(.*)_(L|R|SL)$} [[$inst getMaster] getName] -> base flavour] && [dict exists $steps $flavour]} {
      set master [[ord::get_db] findMaster "${base}_[dict get $steps $flavour]"]
    }
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    } elseif {[dict exists $tree_children $buffer]} {
      foreach child [dict get $tree_children $buffer] {
        lappend candidates [list $child $side]
      }
    }
  }
  puts "eco: skew round $round, $swapped clock buffers swapped"
  if {!$swapped} {
    break
  }
}

# The setup and hold rounds below leave the clock tree as the skew round
# set it. Swapped on the launch side of critical paths, its buffers had
# put a walk's gated leaf 14 ps early (run 21).
proc clock_cell {inst} {
  if {[dict exists $::tree_parents [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Slew misses: the driver of each violating pin goes to SLVT
set swapped 0
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "eco: slew report names $name, which is neither a pin nor a port"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[ord::get_db] findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
    if {$master ne "NULL" && $master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "eco: $swapped slew drivers swapped to SLVT, [llength [slew_violators]] slew violations left, [unwired_nets] nets without wires"

# Setup: every L or R cell on a path with less than 10 ps of slack goes to
# SLVT, and the wires, which stay, are extracted again after each round. The
# resizer's own threshold voltage moves are not used, since they take the
# changed cells' nets from their wires (405 nets in run 20).
set margin 10
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      dict set cells [get_full_name $cell] $cell
    }
  }
  set swapped 0
  foreach cell [dict values $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[clock_cell $inst]} {
      continue
    }
    set master [[ord::get_db] findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
    if {$master ne "NULL" && $master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build/5_3_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
  }
  puts "eco: round $round, $swapped of [dict size $cells] cells on paths under $margin ps swapped to SLVT, [unwired_nets] nets without wires"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  if {!$swapped} {
    break
  }
}

# Hold: the global-route stage's hold repair stops where a buffer would
# cost setup (RSZ-0064), and in run 21 it left 3.1 ps at FF on
# u_walks.rsp_root[24], launched from a walk's gated branch 72 ps ahead of
# its capture. So each data cell on a path with less than hold_margin of
# hold slack at either corner goes one step slower (SL to L, L to R) while
# the setup slack through it, read again after every swap, stays at
# setup_room or more. Registers and clock cells are left as they are. The
# wires are extracted again after each round, as in the setup rounds: without
# that, the session read setup at -1,429 ps where the saved result's own
# extraction reads +12.35 ps (run 21).
set hold_margin 12.0
set setup_room 30.0
set slower {SL L L R}
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(S?DF|ICG|DHL|DLL)} $master]} {
        continue
      }
      dict set cells [get_full_name $cell] $cell
    }
  }
  set swapped 0
  foreach cell [dict values $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[clock_cell $inst]
        || ![regexp {^(.*)_(L|R|SL)$} [[$inst getMaster] getName] -> base flavour]
        || ![dict exists $slower $flavour]} {
      continue
    }
    set setup ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
    }
    if {$setup eq "" || $setup < $setup_room} {
      continue
    }
    set master [[ord::get_db] findMaster "${base}_[dict get $slower $flavour]"]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build/5_3_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/5_3_eco.spef
  }
  puts "eco: hold round $round, $swapped of [dict size $cells] cells on paths under $hold_margin ps of hold slack made one step slower"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  if {!$swapped} {
    break
  }
}

set changed 0
dict for {name state} [instance_state] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    puts "eco: $name changed beyond its threshold voltage"
    incr changed
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  error "eco: $changed instances changed footprint, place or connections; their routes would not fit"
}
set unwired [unwired_nets]
if {$unwired} {
  error "eco: $unwired nets lost their wires"
}

set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "eco: [llength [slew_violators]] slew violations after repair, $slvt SLVT cells"

# extract_parasitics drops the detailed router's patches, and a database
# written here broke the deck's end-cap and corner spacing rules and lost 4
# M2 wires from the GDS (run 20). So this session writes only the list of
# swaps, and flow/eco_apply.tcl makes them on the routed database.
set swaps [open $build/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
