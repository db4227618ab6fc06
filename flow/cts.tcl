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
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M5-$signal_layer_max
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
  repair_design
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

# The tree is routed on M5 to M7, so its wires are estimated with M5's RC
# and not the platform's 51 ohm/um.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M5-$signal_layer_max
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the 11 macros a tree of their own, clocked well
# ahead of their capture flops, so their pins leave the net until the
# register tree is built and are then hung on its nearest leaf.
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

# Clusters of 30 sinks within 60 um take a level off the register tree and
# brought core_clk's setup TNS from -87 to -14 ns before repair; with the
# defaults (20 sinks, 50 um) the ungated leaves came 155 ps after the gated.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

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

# Each macro joins the leaf whose driver stands nearest its clock pin.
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
  $iterm connect $best
  puts [format "cts: %s clock on %s, driver %.1f um away" \
    [[$iterm getInst] getName] [$best getName] [microns $best_distance]]
}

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

