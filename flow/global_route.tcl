# ==============================================================================
# global_route.tcl    Global routing on M1 to M7 and repair
# ==============================================================================

# Repair sees the slow and the fast corner in one session, as in the tree
# stage, and the stage reports both from that session.
set corners {slow fast}
define_corners {*}$corners
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  foreach corner $::corners {
    read_liberty_corner -corner $corner [expr {$corner eq "fast" ? [string map {_SS_ _FF_} $file] : $file}]
  }
}

source flow/load.tcl

set constraints {flow/sdc/flow.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc}
set output_db $build/5_1_grt.odb
file mkdir $build/reports

# ------------------------------------------------------------------------------
# Routing layers and capacity
# ------------------------------------------------------------------------------

# Signals and clocks stay on M7 and below; M8 and M9 are the bumps' grid.
# Clocks may use M4 as well as M5 to M7. With M6 as their only horizontal
# layer, short clock nets by the bank's congested rows were routed round
# them (a two-pin clock-gate feed: 37.2 ps of wire against 8.2 ps
# estimated); with M4 beside it, run 17's tree spread its clock pins over
# 66.2 ps by this stage's estimate, against 96.7 ps (run 17, section 6).
proc route_setup {} {
  global signal_layer_min signal_layer_max platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
  set_global_routing_layer_adjustment M2-$signal_layer_max 0.25
  set_global_routing_layer_adjustment M2 0.5

  # Over the macros M6 is the only horizontal layer, and it overflowed there
  # at 0.25 (run 16). Neither M6 nor M7 carries cell pins, and their supply
  # straps already stand as blockages, so less of them is held back.
  set_global_routing_layer_adjustment M6-M7 0.10
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints $constraints
check_constrained
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
route_setup

# ------------------------------------------------------------------------------
# Wide nets with many loads
# ------------------------------------------------------------------------------

# This stage's estimate misjudges long nets by up to a factor of two after
# detailed routing, and one kind came back over the Liberty's 320 ps slew
# limit in runs 26 and 28: net15003, a BUFx6f driving 27 loads spread over
# about 100 um (half-perimeter), estimated at 218.8 and 229.5 ps and routed
# at 332.1 and 324.8 ps (160 um of wire, 69.5 um of it on M3). The ECO stage
# cannot change its footprint, and an incremental route of the routed block
# does not converge here. So each signal net with more than split_fanout
# loads over more than split_span is cut in two along its longer side: the
# half of its loads farther from the driver gets a buffer of its own at
# their centroid, fed from the net, so that each half spans about half the
# distance. The scan-enable tree is left as its stage built it.
set split_fanout 16
set split_span 80.0
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set split_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string match scan_enable* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] <= $split_fanout} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= [dbu $split_span]} {
    continue
  }
  lappend split_nets [list $net $driver $loads [expr {$width >= $height ? 1 : 2}]]
}
set split_count 0
foreach entry $split_nets {
  lassign $entry net driver loads axis
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_middle [lindex $low [expr {[llength $low] / 2}] $axis]
  set high_middle [lindex $high [expr {[llength $high] / 2}] $axis]
  set far [expr {abs($high_middle - $driver_at) > abs($driver_at - $low_middle) ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set block [ord::get_db_block]
  set index $split_count
  while {[$block findInst "split_buffer_$index"] ne "NULL" || [$block findNet "split_net_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $split_master "split_buffer_$index"]
  set new_net [odb::dbNet_create $block "split_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far] - [$split_master getWidth] / 2}] \
    [expr {$sum_y / [llength $far] - [$split_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "global route: %s (%d loads) split, %d loads on split_buffer_%d" \
    [$net getName] [llength $loads] [llength $far] $index]
  incr split_count
}
puts "global route: $split_count wide nets split"
if {$split_count} {
  detailed_placement
  check_placement -verbose
  global_connect
}

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------------------
# Repair with routed wires
# ------------------------------------------------------------------------------

# Two rounds, because the first round's buffers and moves change the routes
# that its estimate was taken from. Run 12 came out of this stage with
# +9.8 ps of hold and reached sign-off with +0.8 ps at FF, so hold is
# repaired to 25 ps here to keep a margin through extraction.
foreach round {1 2} {
  global_route -start_incremental
  # repair_design skips nets under case analysis, and scan_mode's inverter
  # drove 120 um of wire at 592 ps (run 16, global route). Shift mode drives
  # those nets, so they are repaired with the case lifted.
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
  repair_timing -hold -hold_margin 25 -setup_margin 0 -max_buffer_percent 30 -max_utilization 75
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies
  # An incremental route does not rip up the nets round a new hot spot. In
  # run 17 the second round's 46 hold buffers left overflow there
  # (GRT-0116), so such a round is routed again in full.
  if {[catch {global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair_$round.rpt} message]} {
    puts "global route: round $round's incremental route left congestion ($message); routing in full"
    global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $build/reports/grt_congestion_repair_${round}_full.rpt
  }

  estimate_parasitics -global_routing
  puts "global route: after repair round $round"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
# The slew repair of each round runs before that round's new routes, and
# routes that detour round congested rows after it left 14 pins over the
# limit in run 18 (net16493: 20.8 fF of wire by the placement estimate,
# about 40 fF routed). A last slew repair reads the final routes.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement -verbose
global_connect
if {[catch {global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_slew.rpt} message]} {
  puts "global route: the slew repair's incremental route left congestion ($message); routing in full"
  global_route -congestion_iterations 50 -verbose -congestion_report_file $build/reports/grt_congestion_slew_full.rpt
}
estimate_parasitics -global_routing
puts "global route: after the last slew repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# The last slew repair's own new routes can still detour: in run 20 they
# took place16109's net to 320.07 ps here (352.9 ps at sign-off), after the
# repair had left it under its margin. So the final routes are read again,
# and while any cell pin is over the repair's target (the Liberty's 320 ps
# less the 20% margin) the slew repair runs on them, at most three times.
# Ports are left out, as the Liberty limit is a cell pin's: a design-wide
# max_transition, tried first, also counted scan_out[5], which its driver
# reaches over 185 um of wire round the host bank (361 ps), and the repair
# left it as it was.
set slew_limit 320.0
proc slew_pins_over {fraction} {
  set limit [expr {$fraction * $::slew_limit}]
  set count 0
  foreach pin [get_pins -hierarchical *] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $limit} {
        incr count
        break
      }
    }
  }
  return $count
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set over [slew_pins_over 0.8]
  puts "global route: $over pins over 80% of the slew limit on the final routes"
  if {!$over} {
    break
  }
  report_check_types -max_slew -violators
  global_route -start_incremental
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]
  detailed_placement
  check_placement -verbose
  global_connect
  if {[catch {global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_slew_$pass.rpt} message]} {
    puts "global route: slew pass $pass's incremental route left congestion ($message); routing in full"
    global_route -congestion_iterations 50 -verbose -congestion_report_file $build/reports/grt_congestion_slew_${pass}_full.rpt
  }
  estimate_parasitics -global_routing
  puts "global route: after slew pass $pass"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
puts "global route: [slew_pins_over 0.8] pins over 80% and [slew_pins_over 1.0] over 100% of the slew limit"
report_design_area

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The global routes and their estimate live only in this session: a later
# session routes again from the saved database and reads other parasitics
# (-163 against +2.6 ps of setup in run 12), so the reports are written here.
foreach corner $corners {
  set report $build/reports/grt_$corner.txt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
  report_check_types -max_slew -max_capacitance -violators -scenes $corner >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
}

write_db $output_db
