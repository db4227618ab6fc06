# ==============================================================================
# check_floorplan.tcl    Floorplan, pin, macro, layer and scan targets
# ==============================================================================

source flow/load.tcl
source scripts/plan_checks.tcl
load_pending check_floorplan

# ------------------------------------------------------------------------------
# Flow settings against the plan
# ------------------------------------------------------------------------------

result [expr {abs($die_width / $die_height - $plan_aspect) < 0.02}] settings/aspect \
  [format "outline %.1f x %.1f um, %.3f:1" $die_width $die_height [expr {$die_width / $die_height}]]
result [expr {abs($keepout_width - $plan_keepout_width * $die_width) < 0.01 &&
              abs($keepout_height - $plan_keepout_height * $die_height) < 0.01}] settings/keepout \
  [format "%.2f x %.2f um" $keepout_width $keepout_height]
result [expr {$keepout_layers eq $plan_signal_layers}] settings/keepout_layers "blocked on $keepout_layers"
result [expr {$signal_layer_min eq [lindex $plan_signal_layers 0] &&
              $signal_layer_max eq [lindex $plan_signal_layers end]}] settings/signal_layers \
  "signals on $signal_layer_min to $signal_layer_max"
result [expr {$supply_layers_top eq $plan_supply_layers}] settings/supply_layers "top supply on $supply_layers_top"
result [expr {$bump_pitch == $plan_bump_pitch}] settings/bump_pitch "$bump_pitch um"

# ------------------------------------------------------------------------------
# Utilization at floorplan
# ------------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(KMMU_FLOORPLAN_DB)
lassign [utilization [[$floorplan_db getChip] getBlock]] floorplan_util cell_area free_area
result [expr {abs($floorplan_util - $plan_utilization) <= $plan_utilization_tolerance}] utilization/floorplan \
  [format "%.1f%% (%.0f of %.0f um2), target %.0f%% within %.0f points" \
     $floorplan_util $cell_area $free_area $plan_utilization $plan_utilization_tolerance]
odb::dbDatabase_destroy $floorplan_db

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $::env(KMMU_PLACED_DB)
set block [ord::get_db_block]
lassign [utilization $block] placed_util cell_area free_area
puts [format "INFO  utilization/placed: %.1f%% (%.0f of %.0f um2)" $placed_util $cell_area $free_area]

set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]

# Keep-out: no cell, macro, row or lower-layer supply strap; a placement
# blockage and an obstruction on each of M1 to M7 cover it.
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] keepout/instances \
  "[llength $intruders] instances inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    incr rows_inside
  }
}
result [expr {!$rows_inside}] keepout/rows "$rows_inside rows inside"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_um [$blockage getBBox]] $keepout]} {
    set placement_blocked 1
  }
}
result $placement_blocked keepout/placement_blockage "blockage covers the keep-out"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[covers [box_um [$obstruction getBBox]] $keepout]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer $plan_signal_layers {
  if {$layer ni $blocked_layers} {
    lappend missing $layer
  }
}
result [expr {![llength $missing]}] keepout/routing_blockage \
  [expr {[llength $missing] ? "no obstruction on $missing" : "obstructions on $plan_signal_layers"}]

set straps_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] in $plan_signal_layers && [overlaps [box_um $box] $keepout]} {
        incr straps_inside
      }
    }
  }
}
result [expr {!$straps_inside}] keepout/straps "$straps_inside supply shapes on M1 to M7 inside"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

check_pin_sides $block

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

check_macro_plan

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $plan_signal_layers} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
result [expr {![llength $high_pins]}] layers/pins \
  "[llength $high_pins] port pins above M7[expr {[llength $high_pins] ? ", first [lindex $high_pins 0]" : ""}]"

set signal_on_top 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_on_top [llength [$net getSWires]]
}
set supply_top {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $plan_supply_layers} {
        dict incr supply_top $net
      }
    }
  }
}
result [expr {!$signal_on_top}] layers/signal_special "$signal_on_top special wires on signal nets"
result [expr {[dict exists $supply_top VDD] && [dict exists $supply_top VSS]}] layers/supply_top \
  "M8 and M9 straps: $supply_top"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Every edge-triggered flop but the reset synchronizers is a scan flop.
set plain {}
set scan 0
set synchronizers 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set excluded 0
  foreach pattern $reset_sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr synchronizers
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan
  } else {
    lappend plain [$inst getName]
  }
}
result [expr {$scan > 0 && ![llength $plain]}] scan/flops \
  "$scan scan flops, $synchronizers reset synchronizer flops, [llength $plain] plain[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: no failure, [llength $pending] open"
