# ==============================================================================
# check_layout.tcl    Final layout against the floorplan and clock targets
# ==============================================================================

set corner [expr {[info exists ::env(KMMU_CORNER)] ? $::env(KMMU_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  error "check_layout: KMMU_CORNER is $corner, not SS, TT or FF"
}

# The settings list the slow Liberty, and the other corners' files differ
# only in that field. The macros' one typical view serves every corner.
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner [string map [list _SS_ _${::corner}_] $file]
}

source flow/load.tcl
source scripts/plan_checks.tcl
load_pending check_layout

set slvt_limit_pct 25.0
set skew_limit_ps  80.0

read_db $::env(KMMU_LAYOUT_DB)
set block [ord::get_db_block]
puts "INFO  corner: $corner, layout $::env(KMMU_LAYOUT_DB)"

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------

# Fill, decap and tap cells have no logic, so they are not counted.
set cells 0
set slvt_cells 0
set cell_area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells} {
  set slvt_pct      [expr {100.0 * $slvt_cells / $cells}]
  set slvt_area_pct [expr {100.0 * $slvt_area / $cell_area}]
  result [expr {$slvt_pct <= $slvt_limit_pct}] slvt/share \
    [format "%d of %d cells SLVT (%.1f%%), %.0f of %.0f um2 by area (%.1f%%), limit %.0f%% of cells" \
       $slvt_cells $cells $slvt_pct $slvt_area $cell_area $slvt_area_pct $slvt_limit_pct]
} else {
  result 0 slvt/share "no standard cell found"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set die_um [box_um $die]
result [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
              [$die xMax] == [dbu $die_width] && [$die yMax] == [dbu $die_height]}] outline/die \
  [format "die %.3f x %.3f um at (%.3f, %.3f), settings %.3f x %.3f um" \
     [expr {[lindex $die_um 2] - [lindex $die_um 0]}] [expr {[lindex $die_um 3] - [lindex $die_um 1]}] \
     [lindex $die_um 0] [lindex $die_um 1] $die_width $die_height]

lassign [utilization $block] final_util used_area free_area
puts [format "INFO  utilization/final: %.1f%% (%.0f of %.0f um2, fillers left out)" $final_util $used_area $free_area]

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# The keep-out is compared on the database grid, as the floorplan's
# blockages were drawn on it.
set keepout [list [dbu $keepout_x0] [dbu $keepout_y0] [dbu $die_width] [dbu $die_height]]

proc box_dbu {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_dbu [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] keepout/instances \
  "[llength $intruders] instances inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# Signal and clock wiring is decoded shape by shape. A via counts on the
# layers below M8 when its bottom layer is one of them.
set wires_inside {}
set path  [odb::dbWirePath]
set shape_item [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape_item]} {
      set shape [$shape_item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] in $plan_signal_layers && [overlaps [box_dbu $shape] $keepout]} {
        lappend wires_inside "[$net getName] on [$layer getName]"
      }
    }
  }
}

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
      if {[$layer getName] in $plan_signal_layers && [overlaps [box_dbu $box] $keepout]} {
        lappend wires_inside "[$net getName] special on [$layer getName]"
      }
    }
  }
}

foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $plan_signal_layers && [overlaps [box_dbu [$fill getRect]] $keepout]} {
    lappend wires_inside "fill on $layer"
  }
}
result [expr {![llength $wires_inside]}] keepout/wires \
  "[llength $wires_inside] shapes on M1 to M7 inside[expr {[llength $wires_inside] ? ", first [lindex $wires_inside 0]" : ""}]"

# ------------------------------------------------------------------------------
# Pins and macros
# ------------------------------------------------------------------------------

check_pin_sides $block
check_macro_plan

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Functional mode, with propagated clocks. The derates are taken off, so
# that each arrival is the nominal one of this corner.
set constraints {flow/sdc/func.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc}
set ::clock_tree_built 1
read_constraints $constraints
unset_timing_derate
set_propagated_clock [all_clocks]

# OpenSTA takes extracted parasitics only through SPEF. The file is kept,
# so that the sessions of the other corners can read it instead. A layout
# without routing gets none, and its clock items fail below.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {[info exists ::env(KMMU_SPEF)]} {
  puts "INFO  parasitics: $::env(KMMU_SPEF)"
  read_spef $::env(KMMU_SPEF)
} elseif {$routed_nets} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/check_layout.spef
  read_spef $build/check_layout.spef
  puts "INFO  parasitics: $routed_nets routed nets extracted into $build/check_layout.spef"
} else {
  puts "INFO  parasitics: no routed net to extract"
}

# The report names the driver of each net that lacks parasitics, with
# brackets escaped. Its own counts must agree with the names read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_report [sta::redirect_string_end]
set unannotated {}
set reported 0
foreach line [split $annotation_report "\n"] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
    incr reported $count
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}
if {$reported != [dict size $unannotated] || ![regexp {Found \d+ unannotated drivers} $annotation_report]} {
  error "check_layout: parasitic annotation report not understood ($reported counted, [dict size $unannotated] read)"
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}

# Every net reached from the clock port through buffers, gates and muxes,
# with its driver. Register clock pins end the walk; any other register pin
# on the tree is kept as a load but not followed.
proc trace_clock {port} {
  global register_clock_pins register_cells
  set nets {}
  set loads {}
  set sinks {}
  set masters {}
  set pending [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] $port]
  while {[llength $pending]} {
    lassign $pending net driver
    set pending [lrange $pending 2 end]
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name]} {
      continue
    }
    dict set nets $net_name $driver
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads $pin
      set cell [get_cells -of_objects $pin]
      if {[dict exists $register_clock_pins [get_full_name $pin]]} {
        lappend sinks $pin
      } elseif {![dict exists $register_cells [get_full_name $cell]]} {
        set driven 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne "NULL" && $output_net ne ""} {
            lappend pending $output_net [get_full_name $output]
            set driven 1
          }
        }
        if {$driven} {
          dict incr masters [get_property $cell ref_name]
        } else {
          dict incr masters "dummy load"
        }
      }
    }
  }
  return [list $nets $loads $sinks $masters]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1.0e6} {
    return ""
  }
  return $value
}

# Global skew: latest minus earliest rising-edge arrival over every sink
proc skew {sinks} {
  set earliest ""
  set latest ""
  set missing {}
  foreach pin $sinks {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  return [list $earliest $latest $missing]
}

proc without_parasitics {nets} {
  global unannotated
  set found {}
  dict for {net driver} $nets {
    if {[dict exists $unannotated $driver]} {
      lappend found $net
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# core_clk skew
# ------------------------------------------------------------------------------

lassign [trace_clock core_clk] core_nets core_loads core_sinks core_masters
set macro_sinks {}
foreach pin $core_sinks {
  set owner [get_full_name [get_cells -of_objects $pin]]
  if {$owner in $macro_names} {
    lappend macro_sinks $owner
  }
}
set tree_cells {}
dict for {master count} [lsort -stride 2 $core_masters] {
  lappend tree_cells "$master $count"
}
puts "INFO  tree/core_clk: [dict size $core_nets] nets, [llength $core_loads] pins, cells: [join $tree_cells {, }]"

lassign [skew $core_sinks] earliest latest missing
set bare_nets [without_parasitics $core_nets]
set problems {}
if {[llength $bare_nets]} {
  lappend problems "[llength $bare_nets] of [dict size $core_nets] tree nets without parasitics, first [lindex $bare_nets 0]"
}
if {[llength $missing]} {
  lappend problems "[llength $missing] sinks without a core_clk arrival, first [lindex $missing 0]"
}
if {[llength $macro_sinks] != [llength $macro_names]} {
  lappend problems "[llength $macro_sinks] of [llength $macro_names] macro clock pins on the tree"
}
if {$earliest eq ""} {
  lappend problems "no sink"
}
if {[llength $problems]} {
  result 0 skew/$corner "core_clk skew not measured: [join $problems {, }]"
} else {
  set core_skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  result [expr {$core_skew <= $skew_limit_ps}] skew/$corner \
    [format "core_clk %.1f ps over %d sinks (%d macros), arrival %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
       $core_skew [llength $core_sinks] [llength $macro_sinks] [lindex $earliest 0] [lindex $earliest 1] \
       [lindex $latest 0] [lindex $latest 1] $skew_limit_ps]
}

# ------------------------------------------------------------------------------
# cfg_clk skew
# ------------------------------------------------------------------------------

lassign [trace_clock cfg_clk] cfg_nets cfg_loads cfg_sinks cfg_masters
lassign [skew $cfg_sinks] earliest latest missing
set bare_nets [without_parasitics $cfg_nets]
if {$earliest eq "" || [llength $missing] || [llength $bare_nets]} {
  result 0 skew/cfg_clk/$corner \
    "cfg_clk skew not measured: [llength $cfg_sinks] sinks, [llength $missing] without an arrival, [llength $bare_nets] nets without parasitics"
} else {
  puts [format "INFO  skew/cfg_clk/%s: %.1f ps over %d sinks, arrival %.1f to %.1f ps" $corner \
          [expr {[lindex $latest 0] - [lindex $earliest 0]}] [llength $cfg_sinks] [lindex $earliest 0] [lindex $latest 0]]
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# A clock-path transition limit in the mode's SDC is the bar. A line that
# sets one in a form not read here fails rather than being skipped.
set slew_limit ""
set unread {}
foreach file $constraints {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
      continue
    }
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s} $line -> value]} {
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    } else {
      lappend unread "$file: [string trim $line]"
    }
  }
  close $channel
}

set worst ""
set measured 0
set over 0
set unmeasured {}
foreach pin [concat $core_loads $cfg_loads] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  incr measured
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
  if {$worst eq "" || $slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
}
set bare_nets [without_parasitics [dict merge $core_nets $cfg_nets]]

if {[llength $unread]} {
  result 0 clock/slew/$corner "clock-path transition limit not read from [lindex $unread 0]"
} elseif {$worst eq "" || [llength $unmeasured] || [llength $bare_nets]} {
  result 0 clock/slew/$corner \
    "not measured: [llength $unmeasured] tree pins without a slew, [llength $bare_nets] tree nets without parasitics"
} elseif {$slew_limit eq ""} {
  puts [format "INFO  clock/slew/%s: worst %.1f ps at %s over %d tree pins; the mode's SDC sets no clock-path transition limit, so there is no bar" \
          $corner [lindex $worst 0] [lindex $worst 1] $measured]
} else {
  result [expr {!$over}] clock/slew/$corner \
    [format "%d of %d tree pins over %.1f ps, worst %.1f ps at %s" $over $measured $slew_limit [lindex $worst 0] [lindex $worst 1]]
}

# ------------------------------------------------------------------------------
# Output port slew
# ------------------------------------------------------------------------------

# Judged from release 1.1 on, with KMMU_PORT_SLEW set. Release 1.0 drives
# scan_out[5] over 185 um of wire and exceeds the limit, so its database is
# this item's planted failing input.
set port_slew_limit_ps 320.0
if {[info exists ::env(KMMU_PORT_SLEW)] && $::env(KMMU_PORT_SLEW)} {
  set worst ""
  set over {}
  set unmeasured {}
  set outputs [get_ports -filter "direction == output"]
  foreach port $outputs {
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew]} {
      lappend unmeasured [get_full_name $port]
      continue
    }
    if {$slew > $port_slew_limit_ps} {
      lappend over [format "%s %.1f ps" [get_full_name $port] $slew]
    }
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $port]]
    }
  }
  # The port that the ECO's buffer drives, for the record
  set buffered [get_ports -quiet {scan_out[5]}]
  if {[llength $buffered]} {
    puts [format "INFO  port/slew/$corner: scan_out\[5\] %.1f ps" [get_property $buffered slew_max]]
  }
  if {![llength $outputs] || [llength $unmeasured] || $worst eq ""} {
    result 0 port/slew/$corner "not measured: [llength $outputs] outputs, [llength $unmeasured] without a slew"
  } else {
    result [expr {![llength $over]}] port/slew/$corner \
      [format "%d of %d outputs over %.0f ps with the SDC's load, worst %.1f ps at %s%s" \
         [llength $over] [llength $outputs] $port_slew_limit_ps [lindex $worst 0] [lindex $worst 1] \
         [expr {[llength $over] ? ", over: [join $over {, }]" : ""}]]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_layout: $failures FAILED at $corner"
  exit 1
}
puts "check_layout: no failure at $corner, [llength $pending] open"
