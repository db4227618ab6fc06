# ==============================================================================
# ir_placed.tcl    Static IR drop before routing, virus power
# ==============================================================================

source flow/load.tcl
if {[info exists ::env(KMMU_THREADS)]} {
  set_thread_count $::env(KMMU_THREADS)
}

set input_db [expr {[info exists ::env(KMMU_IR_DB)] ? $::env(KMMU_IR_DB) : "$build/4_1_cts.odb"}]
read_db $input_db
read_constraints {flow/sdc/func.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report_dir $build/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Layer resistance above M7
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance (PSM-0021). 0.01 per um at the
# 0.04 um minimum width is sign-off's 0.4 ohm a square.
set_layer_rc -layer M8 -resistance 1.0e-02
set_layer_rc -layer M9 -resistance 1.0e-02

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

set core     [$block getCoreArea]
set bank_top [expr {$bank_y0 + 84.0}]

proc region_of {x y} {
  global west_band_x1 bank_y0 bank_top
  if {$x < $west_band_x1} {
    return west
  } elseif {$y < $bank_y0} {
    return south
  } elseif {$y > $bank_top} {
    return north
  }
  return bank
}

# ------------------------------------------------------------------------------
# Virus power at the slow corner
# ------------------------------------------------------------------------------

set supply_volts 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The flow's power under a uniform activity is scaled, by region and class,
# to sign-off's power of the virus workload (SS, func). The factors are
# sign-off's figure over this estimate, both on run 12's final database, in
# mW, where a clock cell drives a clock net. A later netlist keeps its own
# cells, so a larger tree draws more.
#
#   group          run 12 estimate   sign-off virus   factor
set virus_scale {
  clock,west          1.378            0.567           0.411
  clock,bank          2.522            2.176           0.863
  clock,south         0.454            0.567           1.249
  clock,north         1.481            0.983           0.664
  other,west          5.431            2.786           0.513
  other,bank          6.321            5.043           0.798
  other,south         2.904            1.856           0.639
  other,north         8.419            3.283           0.390
}

# Each macro carries its Liberty power plus the IR allowance of the limits
# file, as in sign-off's run 12 (66.21 mW for the 11 macros).
set macro_virus_mw {fakeram_256x128 6.57  fakeram_256x64 4.55  fakeram7_256x34 4.55}

set_power_activity -global -activity 0.2 -clock core_clk

set scene [sta::cmd_scene]
set estimate_mw [dict create]
set cells {}
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set watts [lindex [sta::instance_power $sta_inst $scene] 3]
  if {$watts <= 0.0} {
    continue
  }
  set class other
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set class clock
      break
    }
  }
  set box [$inst getBBox]
  set group $class,[region_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {![dict exists $estimate_mw $group]} {
    dict set estimate_mw $group 0.0
  }
  dict set estimate_mw $group [expr {[dict get $estimate_mw $group] + $watts * 1000.0}]
  lappend cells [list $inst $group $watts]
}

set scale [dict create]
foreach {group estimate_run12 virus_run12 factor} $virus_scale {
  if {![dict exists $estimate_mw $group]} {
    error "ir: no cell power estimated in group $group"
  }
  dict set scale $group $factor
  puts [format "ir: %-12s estimate %6.3f mW, scaled %6.3f mW (run 12 %6.3f)" $group \
    [dict get $estimate_mw $group] [expr {[dict get $estimate_mw $group] * $factor}] $virus_run12]
}
set cell_total 0.0
foreach cell $cells {
  lassign $cell inst group watts
  set watts [expr {$watts * [dict get $scale $group]}]
  psm::set_inst_power $inst $scene $watts
  set cell_total [expr {$cell_total + $watts}]
}

set macro_total 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_virus_mw $master_name]} {
    set watts [expr {[dict get $macro_virus_mw $master_name] / 1000.0}]
    psm::set_inst_power $inst $scene $watts
    set macro_total [expr {$macro_total + $watts}]
  }
}
puts [format "ir: cells %.2f mW, macros %.2f mW" [expr {$cell_total * 1000.0}] [expr {$macro_total * 1000.0}]]

# ------------------------------------------------------------------------------
# Bump sources
# ------------------------------------------------------------------------------

# The feed points on the M9 straps under each pad are those of sign-off's
# configuration, each a square of the strap's width.
set channel [open signoff/kirkoswald_mmu.toml r]
set configuration [read $channel]
close $channel
set point_size [lindex $strap_m9 0]

foreach net_name {VDD VSS} {
  set start [string first "sources.$net_name =" $configuration]
  set end [string first "\n\]" $configuration $start]
  if {$start < 0 || $end < 0} {
    error "ir: no $net_name sources in signoff/kirkoswald_mmu.toml"
  }
  set points [string range $configuration $start $end]
  set source_file($net_name) $report_dir/ir_placed_$net_name.vsrc
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set channel [open $source_file($net_name) w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $points] {
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $point_size $volts]
    incr count
  }
  close $channel
  if {!$count} {
    error "ir: no $net_name source points read"
  }
  puts "ir: $net_name fed at $count points"
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

set keepout_box [list [dbu $keepout_x0] [dbu $keepout_y0] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]

# Distance from a point to a box, 0 inside it
proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
  set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
  return [microns [expr {round(hypot($dx, $dy))}]]
}

# This analysis reads about 1.5 times sign-off's drop, so its own bar of
# 2.4% keeps sign-off near 1.6%.
set limit_pct 2.4
set bin_um 10.0
set hot_spots 5
set over {}
set summary [open $report_dir/ir_placed.txt w]
puts $summary [format "ir_placed: %s, SS %.2f V, virus power %.2f mW (cells %.2f, macros %.2f), limit %.1f%%" \
  $input_db $supply_volts [expr {($cell_total + $macro_total) * 1000.0}] \
  [expr {$cell_total * 1000.0}] [expr {$macro_total * 1000.0}] $limit_pct]

foreach net_name {VDD VSS} {
  set voltage_file $report_dir/ir_placed_$net_name.csv
  sta::redirect_string_begin
  analyze_power_grid -net $net_name -vsrc $source_file($net_name) -voltage_file $voltage_file \
    -error_file $report_dir/ir_placed_$net_name.rpt
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $output -> percent] ||
      ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $output -> worst_volts] ||
      ![regexp {Total power\s*:\s*([0-9.eE+-]+)} $output -> total_power]} {
    error "ir: no result for $net_name"
  }

  # Worst instance terminal of each bin
  set channel [open $voltage_file r]
  gets $channel
  set bins [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst_name term_name layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    set bin [expr {int($x / $bin_um)}],[expr {int($y / $bin_um)}]
    if {![dict exists $bins $bin] || $drop > [lindex [dict get $bins $bin] 0]} {
      dict set bins $bin [list $drop $inst_name $x $y]
    }
  }
  close $channel
  if {![dict size $bins]} {
    error "ir: no instance voltages for $net_name"
  }

  puts $summary [format "%-4s drop %5.2f%% (%.2f mV), power %.2f mW" $net_name $percent \
    [expr {$worst_volts * 1000.0}] [expr {$total_power * 1000.0}]]
  if {$percent > $limit_pct} {
    lappend over $net_name
  }
  set ranked [lsort -real -decreasing -index 0 [dict values $bins]]
  foreach spot [lrange $ranked 0 [expr {$hot_spots - 1}]] {
    lassign $spot drop inst_name x y
    puts $summary [format "     %.2f mV (%.2f%%) at (%.1f, %.1f) um, %s, %s, %.1f um from the keep-out" \
      [expr {$drop * 1000.0}] [expr {$drop / $supply_volts * 100.0}] $x $y $inst_name \
      [region_of $x $y] [distance_to_box [dbu $x] [dbu $y] $keepout_box]]
  }
}
close $summary
puts [exec cat $report_dir/ir_placed.txt]
if {[llength $over]} {
  error "ir: drop over $limit_pct% on $over"
}
