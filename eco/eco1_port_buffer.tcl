# ==============================================================================
# eco1_port_buffer.tcl    Buffer beside the scan_out[5] port
# ==============================================================================

# Sourced into a session that has the views and the routed database loaded.
# The caller starts and ends the incremental global route and removes the
# wires of the nets that eco1_changed_nets lists.

set eco1_port          {scan_out[5]}
set eco1_buffer_name   eco1_scan_out5_buf
set eco1_buffer_master BUFx4_ASAP7_75t_R
set eco1_wire_net      eco1_scan_out5_wire
set eco1_fill_prefix   ECO1_FILL_
set eco1_search_um     40.0

set block [ord::get_db_block]
set eco1_master [[ord::get_db] findMaster $eco1_buffer_master]
set port_term [$block findBTerm $eco1_port]
set port_box [$port_term getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# ------------------------------------------------------------------------------
# Nearest site holding only fillers
# ------------------------------------------------------------------------------

# The host bank's east macro stands between the port and the nearest rows,
# so the buffer takes the closest window of the master's width in which
# every cell is a filler.
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set reach [dbu $eco1_search_um]
set width [$eco1_master getWidth]
set nearby {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $port_x - $reach && [$box xMin] < $port_x + $reach &&
      [$box yMax] > $port_y - $reach && [$box yMin] < $port_y + $reach} {
    dict lappend nearby [$box yMin] $inst
  }
}

set best ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMax] < $port_x - $reach || [$row_box xMin] > $port_x + $reach ||
      [$row_box yMax] < $port_y - $reach || [$row_box yMin] > $port_y + $reach} {
    continue
  }
  set site [[$row getSite] getWidth]
  set row_y [$row_box yMin]
  set blocked {}
  if {[dict exists $nearby $row_y]} {
    foreach inst [dict get $nearby $row_y] {
      if {![is_filler $inst]} {
        lappend blocked [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      }
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  lappend blocked [list [$row_box xMax] [$row_box xMax]]
  set free_start [$row_box xMin]
  foreach span $blocked {
    lassign $span span_low span_high
    set free_end [expr {min($span_low, [$row_box xMax])}]
    if {$free_end - $free_start >= $width} {
      set x [expr {max($free_start, min($free_end - $width, $port_x - $width / 2))}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      if {$x < $free_start} {
        incr x $site
      }
      if {$x + $width <= $free_end} {
        set distance [expr {abs($x + $width / 2 - $port_x) + abs($row_y + [$eco1_master getHeight] / 2 - $port_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $row_y [$row getOrient]]
        }
      }
    }
    set free_start [expr {max($free_start, $span_high)}]
  }
}
if {$best eq ""} {
  error "eco1: no filler-only window of [microns $width] um within $eco1_search_um um of $eco1_port"
}
lassign $best distance buffer_x buffer_y buffer_orient
puts [format "eco1: buffer site (%.3f, %.3f) um, %s, %.2f um from the port" \
  [microns $buffer_x] [microns $buffer_y] $buffer_orient [microns $distance]]

# ------------------------------------------------------------------------------
# Fillers under the site
# ------------------------------------------------------------------------------

set removed_fillers {}
foreach inst [dict get $nearby $buffer_y] {
  set box [$inst getBBox]
  if {[$box xMax] > $buffer_x && [$box xMin] < $buffer_x + $width} {
    if {![is_filler $inst]} {
      error "eco1: [$inst getName] is no filler but overlaps the buffer site"
    }
    lappend removed_fillers [$inst getName]
    odb::dbInst_destroy $inst
  }
}
puts "eco1: [llength $removed_fillers] fillers removed: $removed_fillers"

# ------------------------------------------------------------------------------
# Buffer on the port net
# ------------------------------------------------------------------------------

# The buffer takes the port as its only load; the long wire's driver keeps
# the old net, which now ends at the buffer's input.
# insert_buffer appends a number to the names it is given, so the buffer and
# the long wire's new net are renamed after it.
set added [insert_buffer -buffer_cell $eco1_buffer_master -load_pins [get_ports $eco1_port] \
  -location [list [microns $buffer_x] [microns $buffer_y]] -buffer_name $eco1_buffer_name]
set eco1_buffer [sta::sta_to_db_inst $added]
$eco1_buffer rename $eco1_buffer_name
[[$eco1_buffer findITerm A] getNet] rename $eco1_wire_net
$eco1_buffer setLocation $buffer_x $buffer_y
$eco1_buffer setOrient $buffer_orient
$eco1_buffer setPlacementStatus PLACED

set eco1_changed_nets {}
foreach iterm [$eco1_buffer getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend eco1_changed_nets [$net getName]
  }
}
puts "eco1: $eco1_buffer_name ($eco1_buffer_master) between nets $eco1_changed_nets"

# ------------------------------------------------------------------------------
# Legalization with every other cell locked
# ------------------------------------------------------------------------------

set unlocked {}
foreach inst [$block getInsts] {
  if {$inst ne $eco1_buffer && [$inst getPlacementStatus] eq "PLACED"} {
    lappend unlocked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
lassign [$eco1_buffer getLocation] placed_x placed_y
if {$placed_x != $buffer_x || $placed_y != $buffer_y} {
  puts [format "eco1: legalization moved the buffer to (%.3f, %.3f) um" [microns $placed_x] [microns $placed_y]]
}

# ------------------------------------------------------------------------------
# Refill and supplies
# ------------------------------------------------------------------------------

set eco1_fillers {}
foreach flavour {R L SL} {
  lappend eco1_fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix $eco1_fill_prefix $eco1_fillers
set added_fillers {}
foreach inst [$block getInsts] {
  if {[string match ${eco1_fill_prefix}* [$inst getName]]} {
    lappend added_fillers "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "eco1: [llength $added_fillers] fillers added: $added_fillers"

global_connect
check_placement -verbose
check_supplies
