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

# Routing runs on more threads than the other stages
if {[info exists ::env(KMMU_ROUTE_THREADS)]} {
  set_thread_count $::env(KMMU_ROUTE_THREADS)
}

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
# The estimator serves single nets only once it has estimated the whole
# block (a crash in computeAverageCutResistance otherwise), so it does that
# first, and the routed parasitics then replace its figures.
estimate_parasitics -placement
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
# Repair
# ------------------------------------------------------------------------------

# Every instance's footprint, place, orientation and connections, to find
# the nets that the repair touched. A threshold voltage swap keeps the
# footprint, whose pins and obstructions are the same in the L, R and SL
# libraries, so its nets keep their wires.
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

# Cells that drive a clock net: the tree's buffers and inverters
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

# Resizer moves that build a buffer tree from the global routes stop on
# this routed database with RSZ-0074 (clone27709's output net: the router's
# route reaches 1 of its 11 loads, run 10, also after a fresh global route).
# repair_timing forces the routed-design parasitics source, which builds
# such trees, so its setup repair runs without rebuffering or cloning.
# Slew repair runs first with the placement source, whose trees are Steiner
# trees; nets that the repairs leave alone keep their extracted parasitics.
proc count_slew_violations {} {
  set file $::build/reports/eco_slew.txt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp -all {VIOLATED} $text]
}
set slew_before [count_slew_violations]
puts "eco: $slew_before slew violations before repair"

# A routed block that meets setup, hold and slew goes to fill as it is.
if {$slew_before == 0 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  puts "eco: routed database meets setup, hold and slew; nothing repaired"
  write_db $output_db
  exit
}

set before [instance_state]
# Legalisation moves the new and resized cells and their neighbours; the
# clock tree's cells stay where the tree put them, so that its routes stand.
set clock_locked {}
foreach inst [clock_cells] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend clock_locked $inst
  }
}
puts "eco: [llength $clock_locked] clock tree cells locked for legalisation"
global_route -start_incremental
est::set_parasitics_src placement

# Long wires are not split here (run 11 split 351 with -max_wire_length
# 100): each split reroutes its nets, and 393 splits with the cells they
# moved took 7,085 nets from their wires on run 20, where the router's first
# iteration reached 998,947 violations at 30%.
# repair_design skips nets under case analysis, and scan_mode's inverter
# drove 120 um of wire at 592 ps (run 16, global route). Shift mode drives
# those nets, so they are repaired with the case lifted.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 80
set_case_analysis 0 [get_ports scan_mode]
puts "eco: [count_slew_violations] slew violations after repair_design"
report_worst_slack -max

# Removing one of the new wire buffers stops setup repair with GRT-0703 (no
# route segment reaches the pin), so buffers stay.
# The margin is for the routing of the changed nets below, whose estimates
# the routes replace: run 18's global route read -50.4 ps and its detailed
# routing -58.2.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 80 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 5 -max_utilization 80
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $clock_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set after [instance_state]

# Nets on a new, resized, moved or reconnected instance
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A removed instance's nets are on its former neighbours' pins
dict for {name state} $before {
  if {![dict exists $after $name]} {
    foreach {mterm net_name} [lindex $state 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
}
puts "eco: [dict size $touched] nets on changed instances"

global_route -end_incremental

# Only the touched nets lose their wires; every other net, the clock nets
# among them, keeps its routed wires, and the detailed router connects the
# touched nets among them. A whole-block reroute here (run 19) made a clock
# branch 200 ps late and detoured signal wires. The router can stop early
# with DRT-1231 (a pin without an access point) on a net that nothing
# touched (run 18); that net's wires are then removed as well and the
# routing starts again, up to three times.
proc destroy_wires {nets} {
  set removed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}
puts "eco: wires of [destroy_wires [dict values $touched]] touched nets removed"
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "eco: $unwired nets without wires before detailed routing"

for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/reports/eco_drc.rpt -save_guide_updates -verbose 1} message]} {
    break
  }
  puts "eco: detailed routing attempt $attempt stopped: $message"
  set pins [regexp -all -inline {No access point for (\S+)} $message]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco: detailed routing failed: $message"
  }
  set nets {}
  foreach {match pin} $pins {
    set pin [string trimright $pin .]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map [list "\[" "\\\[" "\]" "\\\]"] $pin]]
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {![llength $nets]} {
    error "eco: detailed routing failed, and no net was found for $pins"
  }
  puts "eco: wires of [destroy_wires $nets] more nets removed"
}

check_supplies
write_db $output_db
