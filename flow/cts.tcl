# ==============================================================================
# cts.tcl    Clock trees, macro clock pins and repair at two corners
# ==============================================================================

# Repair sees the slow and the fast corner in one session. The fast Liberty
# carries the slow one's name with FF for SS; the macros' one view serves
# both. A run with KMMU_CORNER reports the saved tree at that corner alone.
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
set output_db $build/4_1_cts.odb

# ------------------------------------------------------------------------------
# Report at one corner
# ------------------------------------------------------------------------------

if {[llength $corners] == 1} {
  read_db $output_db
  set ::clock_tree_built 1
  read_constraints $constraints
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  file mkdir $build/reports
  set report $build/reports/cts_$corners.txt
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
# Repair, in a session of its own
# ------------------------------------------------------------------------------

# The tree session saves its database (the tree, the macro clock hook-up,
# the chains ordered by leaf and leaf balancing) as 4_0_tree.odb, and repair
# starts from it in a session of its own, so that a change to repair reruns
# only repair.
set tree_db $build/4_0_tree.odb
if {[info exists ::env(KMMU_CTS_STEP)] && $::env(KMMU_CTS_STEP) eq "repair"} {
  read_db $tree_db
  source $platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
  set_wire_rc -clock -layer M5

  # The port delays are counted from the registers' mean clock arrival,
  # which exists only now.
  set ::clock_tree_built 1
  read_constraints $constraints
  estimate_parasitics -placement
  report_clock_skew -setup
  report_clock_skew -hold
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min

  # The hold margin covers the fast corner's 50 ps hold at every macro input
  # with room for the extraction that follows routing.
  # repair_design skips nets under case analysis, and scan_mode's inverter
  # drove 120 um of wire at 592 ps (run 16, global route). Shift mode drives
  # those nets, so they are repaired with the case lifted.
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 75
  repair_timing -hold -hold_margin 20 -setup_margin 0 -max_buffer_percent 30 -max_utilization 75

  set_placement_padding -global -left 1 -right 1
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
  check_supplies

  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min

  write_db $output_db
  exit
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $build/3_2_placed.odb
read_constraints $constraints
check_constrained
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# The tree is routed on M4 to M7 (M4 and M5 have about the same resistance,
# M6 and M7 less), so its wires are estimated with M5's RC and not the
# platform's 51 ohm/um.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the 11 macros a tree of their own, clocked well
# ahead of their capture flops, so their pins leave the net until the
# register tree is built, and each then gets a buffer of its own (below).
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Clusters of 16 sinks within 30 um keep the clock pins' slew at the typical
# corner under the 60 ps limit. With 30 sinks within 60 um, 165 pins passed
# 50 ps and the worst reached 76 ps (placement estimate, 142 ps routed);
# with 16 within 30, 6 passed 50 ps and the worst was 54 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Far loads of upper tree nets
# ------------------------------------------------------------------------------

# The H-tree ends in the open core, and the clusters beside the west macros
# hang on branch points up to 100 um away (clknet_4_4, 12 leaf drivers, 308
# ps of routed slew at FF). Each group of far loads gets a copy of its
# driver, fed from the same net, so that no leaf gains a stage.
set split_distance 40.0

proc upper_tree_nets {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set upper {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          incr buffers
        }
      } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
    if {$buffers > 2} {
      lappend upper $net
    }
  }
  return $upper
}

proc split_far_loads {net index} {
  set block [ord::get_db_block]
  set limit [dbu $::split_distance]
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $limit} {
      lappend far [list $iterm $x $y $distance]
    }
  }

  # Groups grow from the farthest load outward; a lone far load stays.
  set far [lsort -integer -index 3 -decreasing $far]
  set clones 0
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    if {[llength $group] < 2} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    while {[$block findInst "clock_split_$index"] ne "NULL" || [$block findNet "clock_split_net_$index"] ne "NULL"} {
      incr index
    }
    set clone [odb::dbInst_create $block [$driver getMaster] "clock_split_$index"]
    set clone_net [odb::dbNet_create $block "clock_split_net_$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
    incr index
  }
  return $clones
}

set split_count 0
foreach port {core_clk cfg_clk} {
  foreach net [upper_tree_nets $port] {
    incr split_count [split_far_loads $net $split_count]
  }
}
puts "cts: $split_count tree buffers copied for far loads"

# ------------------------------------------------------------------------------
# Feeds for copies far down the register tree
# ------------------------------------------------------------------------------

# The register tree's upper buffers stand in the channel between the bank's
# second and third macro columns (x 112 to 122 um), and the west band's
# registers hang on copies below clkbuf_3_2_0, reached by a zig-zag down and
# up that channel (y 80, 59, 42, 83 um) and then 100 to 140 um of wire west.
# Routed in run 16, one of those wires detoured 230 um round the bank's
# congested north-west rows and the west band's leaves came last, 30 ps
# after every other leaf (run 17, section 1). Moving or bypassing the
# buffers in the channel made the estimate worse (run 17, section 2).
#
# So copies that sit more than feed_distance from their driver and below
# the same level-3 buffer of the register tree get one new buffer at their
# centroid, fed from the level-1 net above them: two stages and the zig-zag
# fewer, and the leaf balance then delays them to the others. A group of one
# stays. On run 17's placement this put the leaves at 495.8 to 519.1 ps by
# estimate against 494.5 to 561.3 ps.
set feed_distance 60.0

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk the register tree from its root net, recording each buffer's chain
# of tree buffers above it (the nearest first).
set regs_root [$block findNet core_clk_regs]
set feed_groups {}
if {$regs_root ne "NULL"} {
  set pending [list [list $regs_root {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net above
    set pending [lrange $pending 1 end]
    set driver [tree_driver $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      # The tree buffers above this one, its driver first; the root net's
      # driver belongs to the tree above the register tree.
      set chain [expr {$net eq $regs_root || $driver eq "" ? $above : [concat [list $driver] $above]}]
      if {[string match clock_split_* [$inst getName]] && [llength $chain] >= 4} {
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $feed_distance]} {
          # chain, from the root's end: level 0, 1, 2, 3 ...
          set levels [lreverse $chain]
          set level3 [lindex $levels 3]
          set level1 [lindex $levels 1]
          dict lappend feed_groups [$level3 getName] [list $iterm [[$level1 findITerm Y] getNet]]
        }
        continue
      }
      lappend pending [list $output $chain]
    }
  }
}

set feeds 0
dict for {level3 members} $feed_groups {
  if {[llength $members] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [[[lindex $member 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set source [lindex $members 0 1]
  while {[$block findInst "clock_feed_$feeds"] ne "NULL" || [$block findNet "clock_feed_net_$feeds"] ne "NULL"} {
    incr feeds
  }
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] "clock_feed_$feeds"]
  set feed_net [odb::dbNet_create $block "clock_feed_net_$feeds"]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $source
  [$feed findITerm Y] connect $feed_net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $feed_net
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  puts [format "cts: %d copies below %s fed from clock_feed_%d at (%.1f, %.1f) on %s" \
    [llength $members] $level3 $feeds [microns $x] [microns $y] [$source getName]]
  incr feeds
}

# ------------------------------------------------------------------------------
# Tree buffers without registers of their own
# ------------------------------------------------------------------------------

# After the copies and feeds, some tree buffers drive nothing but the tree
# builder's dummy loads, or other such buffers (run 16: clkbuf_5_9_0 and
# clkbuf_5_11_0 of core_clk_regs). Each is removed with its dummy loads,
# which takes their pin and wire load off the branch above.
proc clocks_register {inst} {
  global clocks_register_memo
  set name [$inst getName]
  if {[info exists clocks_register_memo($name)]} {
    return $clocks_register_memo($name)
  }
  set result 0
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        continue
      }
      if {[string match BUF* [[$load getMaster] getName]] && ![clocks_register $load]} {
        continue
      }
      set result 1
      break
    }
  }
  set clocks_register_memo($name) $result
  return $result
}

set idle {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK" || [clocks_register $inst]} {
    continue
  }
  lappend idle $inst
}
set removed_buffers 0
foreach inst $idle {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}
foreach inst $idle {
  set output [[$inst findITerm Y] getNet]
  puts "cts: [$inst getName] clocks no register and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed_buffers
}
puts "cts: $removed_buffers tree buffers without registers removed"

# ------------------------------------------------------------------------------
# Leaf buffers beside their registers
# ------------------------------------------------------------------------------

# The walks' gated trees have 96 registers each, too few for the tree
# builder's clustering, so their leaves are H-tree regions of up to about
# 30 x 40 um, each driven from its region's branch point whatever the
# registers' spread. In run 26 the lpid registers of three walks stood in
# the channel at x 112 to 120 um while their leaf buffers stood at x 73 um:
# up to 169 um of routed leaf wire, clock-pin slew of 187 ps at TT and
# arrivals 60 ps after the median. A buffer that drives only registers
# (and the tree builder's dummy loads) and stands more than leaf_distance
# from its registers' centroid moves there with its dummy loads, so that the
# one wire from the branch above is what grows, and the leaf balance below
# reads it.
set leaf_distance 10.0
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set registers 0
  set others 0
  set sum_x 0
  set sum_y 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {![[$inst getMaster] isBlock] && [string match *DF* [[$inst getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      incr registers
      incr sum_x $x
      incr sum_y $y
    } else {
      incr others
    }
  }
  if {!$registers || $others} {
    continue
  }
  set x [expr {$sum_x / $registers}]
  set y [expr {$sum_y / $registers}]
  lassign [$driver getLocation] driver_x driver_y
  set master [$driver getMaster]
  set new_x [expr {$x - [$master getWidth] / 2}]
  set new_y [expr {$y - [$master getHeight] / 2}]
  if {abs($new_x - $driver_x) + abs($new_y - $driver_y) <= [dbu $leaf_distance]} {
    continue
  }
  $driver setLocation $new_x $new_y
  $driver setPlacementStatus PLACED
  foreach dummy $dummies {
    $dummy setLocation $new_x $new_y
    $dummy setPlacementStatus PLACED
  }
  incr moved_leaves
}
puts "cts: $moved_leaves leaf buffers moved to their registers"

# ------------------------------------------------------------------------------
# Leaves split where their registers lie far apart
# ------------------------------------------------------------------------------

# A leaf whose registers are spread wide keeps its far registers on a long
# wire even with its buffer at their centroid. In run 28 the walks'
# request_clk leaves clknet_3_7__leaf (five and seven registers) reached
# registers 44 and 46 um from their buffers: sign-off read 60.1 ps of
# clock-pin slew at TT on walks[5].kind (limit 60 ps), and walks[2].vpn[15]
# came 59.8 ps after the port registers' mean at FF (limit 55.6 ps), the
# wire weighing more against the faster cells there. A leaf buffer that
# drives only registers, with one of them more than leaf_reach from it, is
# split in two along the registers' longer side: it keeps one half and
# moves to that half's centroid, and a copy of it, fed from the same net,
# takes the other half at its centroid. Both halves keep the same number of
# stages, and the leaf balance below then sets their arrivals.
set leaf_reach 30.0
set leaf_splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [tree_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      continue
    } elseif {![[$inst getMaster] isBlock] && [string match *DF* [[$inst getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $iterm $x $y]
    } else {
      incr others
    }
  }
  if {[llength $registers] < 2 || $others} {
    continue
  }
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set reach 0
  foreach register $registers {
    lassign $register iterm x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach > [dbu $leaf_reach]} {
    lappend leaf_splits [list $net $driver $registers]
  }
}
set split_leaves 0
foreach entry $leaf_splits {
  lassign $entry net driver registers
  set xs [lmap register $registers {lindex $register 1}]
  set ys [lmap register $registers {lindex $register 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set registers [lsort -integer -index $axis $registers]
  set half [expr {[llength $registers] / 2}]
  set groups [list [lrange $registers 0 [expr {$half - 1}]] [lrange $registers $half end]]
  set places {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach register $group {
      incr sum_x [lindex $register 1]
      incr sum_y [lindex $register 2]
    }
    lappend places [list [expr {$sum_x / [llength $group] - [[$driver getMaster] getWidth] / 2}] \
                         [expr {$sum_y / [llength $group] - [[$driver getMaster] getHeight] / 2}]]
  }
  set index $split_leaves
  while {[$block findInst "clock_leaf_split_$index"] ne "NULL" || [$block findNet "clock_leaf_split_net_$index"] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "clock_leaf_split_$index"]
  set copy_net [odb::dbNet_create $block "clock_leaf_split_net_$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach register [lindex $groups 1] {
    set iterm [lindex $register 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $driver setLocation {*}[lindex $places 0]
  $driver setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      [$iterm getInst] setLocation {*}[lindex $places 0]
    }
  }
  $copy setLocation {*}[lindex $places 1]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s split, %d registers on clock_leaf_split_%d" [$net getName] [llength [lindex $groups 1]] $index]
  incr split_leaves
}
puts "cts: $split_leaves leaves split"

# ------------------------------------------------------------------------------
# Single-load chains spread along their wire
# ------------------------------------------------------------------------------

# Removing the buffers without registers can leave a chain of tree buffers
# that each drive one load, bunched at one end of a long wire. In run 26,
# clkbuf_3_2_0 and clkbuf_5_10_0 of core_clk_regs stood together in the
# channel at (112, 88) um and drove clknet_leaf_37 at (21, 113) um over one
# wire, routed at 204 um with 37 um on M3: 115 ps, and its registers came
# 75 ps after the median. The buffers of such a chain are set at even steps
# between the chain's driver and its load, so that no one wire carries the
# whole distance.
proc single_load {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}
set spread_distance 60.0
set spread_chains 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set head [tree_driver $net]
  if {$head eq "" || ![string match BUF* [[$head getMaster] getName]] || [single_load $head] ne ""} {
    continue
  }
  # Chains start at a load of a buffer with several loads.
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set chain {}
    set inst [$iterm getInst]
    while {[string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      set next [single_load $inst]
      if {$next eq ""} {
        break
      }
      lappend chain $inst
      set inst [$next getInst]
    }
    if {![llength $chain]} {
      continue
    }
    lassign [[$head findITerm Y] getAvgXY] found start_x start_y
    lassign [[single_load [lindex $chain end]] getAvgXY] found end_x end_y
    if {abs($end_x - $start_x) + abs($end_y - $start_y) <= [dbu $spread_distance]} {
      continue
    }
    set steps [expr {[llength $chain] + 1}]
    set step 1
    foreach buffer $chain {
      set master [$buffer getMaster]
      set x [expr {$start_x + ($end_x - $start_x) * $step / $steps - [$master getWidth] / 2}]
      set y [expr {$start_y + ($end_y - $start_y) * $step / $steps - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [string match clkload* [[$load getInst] getName]]} {
          [$load getInst] setLocation $x $y
        }
      }
      incr step
    }
    puts [format "cts: %d buffers from %s spread over %.1f um" [llength $chain] [[lindex $chain 0] getName] \
      [microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]]
    incr spread_chains
  }
}
puts "cts: $spread_chains single-load chains spread"

# Leaves of the ungated core_clk tree: nets reached from the port through
# tree buffers alone, whose loads include registers
set port_net [[$block findBTerm core_clk] getNet]
set pending [list $port_net]
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match *DF* $master_name]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "cts: no register leaf found on the core_clk tree"
}

# Each macro gets a clock buffer of its own beside its clock pin, fed from
# the net above the register leaf whose driver stands nearest that pin, so
# that the macro has as many stages as that leaf's registers. A macro's
# clock pin is 25 fF, as much as about forty register clock pins: hung on a
# register leaf, as up to run 20, it and the wire out to the macro's edge
# took the routed clock-pin slew of that leaf's far registers to 78.1 ps at
# TT (clknet_leaf_41, with pwc_tag) and 62.6 ps (clknet_leaf_64, with
# hgc_entry_2), against 60. The leaf balance below then sets the macro's
# own leaf to the median arrival, as it does every register leaf.
set macro_clock_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_buffers 0
foreach pair $macro_clocks {
  lassign $pair iterm original
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  set leaf_driver [tree_driver $best]
  set source [[$leaf_driver findITerm A] getNet]
  set name [[$iterm getInst] getName]
  while {[$block findInst "clock_macro_$macro_buffers"] ne "NULL" || [$block findNet "clock_macro_net_$macro_buffers"] ne "NULL"} {
    incr macro_buffers
  }
  set buffer [odb::dbInst_create $block $macro_clock_master "clock_macro_$macro_buffers"]
  set buffer_net [odb::dbNet_create $block "clock_macro_net_$macro_buffers"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net

  # The buffer stands just outside the macro's halo, level with the pin on
  # the edge that the pin lies on; legalisation then takes it to a row.
  set box [[$iterm getInst] getBBox]
  set clearance [dbu [expr {$macro_halo + 1.0}]]
  set x $pin_x
  set y $pin_y
  set edges [list [expr {abs($pin_x - [$box xMin])}] [expr {abs($pin_x - [$box xMax])}] \
                  [expr {abs($pin_y - [$box yMin])}] [expr {abs($pin_y - [$box yMax])}]]
  switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
    0 { set x [expr {[$box xMin] - $clearance - [$macro_clock_master getWidth]}] }
    1 { set x [expr {[$box xMax] + $clearance}] }
    2 { set y [expr {[$box yMin] - $clearance - [$macro_clock_master getHeight]}] }
    3 { set y [expr {[$box yMax] + $clearance}] }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock on clock_macro_%d at (%.1f, %.1f), fed from %s above %s (driver %.1f um from the pin)" \
    $name $macro_buffers [microns $x] [microns $y] [$source getName] [$best getName] [microns $best_distance]]
  incr macro_buffers
}
puts "cts: $macro_buffers macro clock buffers"

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source flow/scan_restitch.tcl

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

set balance_parasitics placement
source flow/clock_balance.tcl

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

global_connect
write_db $tree_db

