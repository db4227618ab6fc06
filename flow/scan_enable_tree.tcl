# ==============================================================================
# scan_enable_tree.tcl    Planned buffer tree of the shift enable
# ==============================================================================

# The shift enable reaches every scan flop and clock gate. Left to electrical
# repair it became a chain of 50-load buffers twelve deep (run 12), so it is
# built here as a tree by recursive bisection: leaves of at most 24 pins,
# each buffer above drives at most 8 buffers. Buffers sit at the centre of
# their loads and are legalised with the rest of the placement.

set enable_leaf_size   24
set enable_branching   8
set enable_leaf_cell   BUFx4f_ASAP7_75t_R
set enable_branch_cell BUFx8_ASAP7_75t_R

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Port buffer from buffer_ports, if any
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Sinks, through any buffers already below the root
set sinks {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match INV* $master_name]} {
      error "scan enable: inverter [$inst getName] in the enable's fan-out"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $enable_net} {
    odb::dbNet_destroy $output
  }
}

# Recursive bisection
proc pin_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {items count} {
  set groups [list $items]
  while {[llength $groups] < $count} {
    set largest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
        set largest $index
      }
    }
    set group [lindex $groups $largest]
    if {[llength $group] < 2} {
      break
    }
    set xs {}
    set ys {}
    foreach item $group {
      lappend xs [lindex $item 1]
      lappend ys [lindex $item 2]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups $largest $largest [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return $groups
}

set enable_buffers 0
proc drive_group {items cell} {
  global block enable_buffers
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  set name scan_enable_buffer_$enable_buffers
  incr enable_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

set level [list]
foreach iterm $sinks {
  lappend level [list $iterm {*}[pin_xy $iterm]]
}
set leaf_count [expr {([llength $level] + $enable_leaf_size - 1) / $enable_leaf_size}]
set next {}
foreach group [split_groups $level $leaf_count] {
  lappend next [drive_group $group $enable_leaf_cell]
}
set depth 1
while {[llength $next] > 1} {
  set count [expr {([llength $next] + $enable_branching - 1) / $enable_branching}]
  set level $next
  set next {}
  foreach group [split_groups $level $count] {
    lappend next [drive_group $group $enable_branch_cell]
  }
  incr depth
}
[lindex $next 0 0] connect $enable_net
puts "scan enable: [llength $sinks] pins, $enable_buffers buffers in $depth levels, [llength $old_buffers] old buffers removed"
