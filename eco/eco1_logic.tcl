# ==============================================================================
# eco1_logic.tcl    ECO 1 cones copied into release 1.0's database
# ==============================================================================

source flow/load.tcl
source flow/scan_chains.tcl

set output_odb $::env(ECO1_LOGIC_ODB)
set start_odb  [expr {[info exists ::env(ECO1_START_ODB)] ? $::env(ECO1_START_ODB) : "build/flow/6_final.odb"}]
set cones_file [expr {[info exists ::env(ECO1_CONES)] ? $::env(ECO1_CONES) : "build/eco1/eco1_cones.tcl"}]

read_db $start_odb
source $cones_file
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start {}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Instance names from escaped Verilog keep their brackets escaped in odb
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc new_name {name} {
  return "eco1_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain_name [$inst getName]] "$"] 0] $inst
  }
}

set changed_nets {}
proc touch {net} {
  global changed_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set changed_nets [$net getName] 1
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Cone nets
# ------------------------------------------------------------------------------

# Each net of the resynthesized cones is an existing net of the database
# (a boundary) or a new one. New registers' outputs are new nets too.
set new_registers {}
set net_map {}
foreach register $eco_registers {
  lassign $register key status name master clock d_net qn_net size
  if {$status eq "new"} {
    if {[dict exists $registers $key]} {
      error "eco1: new register $key is already in the database"
    }
    dict set new_registers $key $register
    dict set net_map $qn_net [odb::dbNet_create $block [new_name "${key}_qn"]]
  } elseif {![dict exists $registers $key]} {
    error "eco1: changed register $key is not in the database"
  }
}

set added {}
set member_of {}

# Every register boundary is read at QN in both netlists. A Q read would
# need an inverter on the database's QN net.
set inverters {}
foreach boundary $eco_boundary {
  lassign $boundary net kind source pin
  switch $kind {
    register {
      if {$pin ne "QN"} {
        error "eco1: $net reads $source at $pin, not QN"
      }
      if {[dict exists $new_registers $source]} {
        continue
      }
      if {![dict exists $registers $source]} {
        error "eco1: register $source is not in the database"
      }
      set iterm [[dict get $registers $source] findITerm QN]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: register $source has no QN net"
      }
      dict set net_map $net [$iterm getNet]
    }
    port {
      set port_net [[$block findBTerm $source] getNet]
      set iterms [$port_net getITerms]
      set target $port_net
      if {[llength $iterms] == 1} {
        set port_buffer [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$port_buffer getMaster] getName]]} {
          set target [[$port_buffer findITerm Y] getNet]
        }
      }
      dict set net_map $net $target
    }
    constant {
      set tie_master [expr {$source ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] [new_name "tie_$source"]]
      set tie_net [odb::dbNet_create $block [new_name "constant_$source"]]
      [$tie findITerm [expr {$source ? "H" : "L"}]] connect $tie_net
      touch $tie_net
      lappend added $tie
      dict set member_of [$tie getName] [list tie $source]
      dict set net_map $net $tie_net
    }
    macro {
      dict set net_map $net [[[$block findInst [odb_name $source]] findITerm $pin] getNet]
    }
    default {
      error "eco1: boundary $net of unknown kind $kind"
    }
  }
}

foreach cell $eco_cells {
  foreach {pin net} [lindex $cell 2] {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block [new_name $net]]
    }
  }
}

# ------------------------------------------------------------------------------
# Target points
# ------------------------------------------------------------------------------

# A boundary's net and the nets buffered from it carry the same signal, so
# a cone pin may join whichever of them passes nearest. Nets that reach a
# port or feed only scan inputs are left to the chains.
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] || $output in $nets} {
        continue
      }
      set functional 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
          set functional 1
        }
      }
      if {$functional} {
        lappend nets $output
      }
    }
  }
  return $nets
}

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [list $net {*}[centre [$iterm getInst]]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc nearest {choices x y} {
  set best ""
  foreach choice $choices {
    lassign $choice net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $choice $distance]
    }
  }
  return [lindex $best 0]
}

# New cells and flops are drawn to the mean of their nets' pull: the other
# new pins and, for a boundary, its nearest existing pin. Changed registers
# hold their D nets where they are.
set members {}
set choices {}
foreach cell $eco_cells {
  foreach {pin net} [lindex $cell 2] {
    dict lappend members $net [list cell [lindex $cell 0]]
  }
}
foreach register $eco_registers {
  lassign $register key status name master clock d_net qn_net size
  if {$status eq "new"} {
    dict lappend members $d_net [list flop $key]
    dict lappend members $qn_net [list flop $key]
  } else {
    dict set choices $d_net [list [list NULL {*}[centre [dict get $registers $key]]]]
  }
}
foreach boundary $eco_boundary {
  lassign $boundary net kind source
  if {$kind eq "constant"} {
    dict lappend members $net [list tie $source]
  } elseif {!($kind eq "register" && [dict exists $new_registers $source])} {
    set list {}
    foreach candidate [buffered_nets [dict get $net_map $net]] {
      lappend list {*}[pin_points $candidate]
    }
    dict set choices $net $list
  }
}

set sum_x 0
set sum_y 0
set count 0
dict for {net list} $choices {
  foreach choice $list {
    incr sum_x [lindex $choice 1]
    incr sum_y [lindex $choice 2]
    incr count
  }
}
set points {}
dict for {net list} $members {
  foreach member $list {
    dict set points $member [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

for {set pass 0} {$pass < 80} {incr pass} {
  set pulls {}
  dict for {net list} $members {
    foreach member $list {
      lassign [dict get $points $member] x y
      set others {}
      foreach other $list {
        if {$other ne $member} {
          lappend others [dict get $points $other]
        }
      }
      if {[dict exists $choices $net]} {
        lappend others [lrange [nearest [dict get $choices $net] $x $y] 1 2]
      }
      foreach point $others {
        dict lappend pulls $member $point
      }
    }
  }
  dict for {member list} $pulls {
    set x 0
    set y 0
    foreach point $list {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set points $member [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
  }
}

# ------------------------------------------------------------------------------
# New flops
# ------------------------------------------------------------------------------

# A clock reaches the new flops without a gate, as in the resynthesized
# netlist: the port through buffers and inverters only.
proc ungated_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A new flop goes on a chain just ahead of the nearest ungated flop of its
# clock, and takes that flop's clock leaf, scan enable and scan input, so
# that the new link sees no skew and the old one keeps its timing. No link
# out of a synchronizer's first stage is taken.
proc scan_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [synchronizer_first [$iterm getInst]]} {
      return ""
    }
  }
  return $net
}

set leaf_ports {}
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [synchronizer_first $inst]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_ports [$leaf getName]]} {
    dict set leaf_ports [$leaf getName] [ungated_port $leaf]
  }
  set port [dict get $leaf_ports [$leaf getName]]
  if {$port ne ""} {
    dict lappend candidates $port $inst
  }
}

foreach register $eco_registers {
  lassign $register key status name master clock d_net qn_net size
  if {$status ne "new"} {
    continue
  }
  lassign [dict get $points [list flop $key]] x y
  set best ""
  foreach inst [dict get $candidates $clock] {
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {($best eq "" || $distance < $best_distance) && [scan_driver $inst] ne ""} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no $clock flop can take $key ahead of it on a chain"
  }

  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] [odb_name $name]]
  set qn [dict get $net_map $qn_net]
  set scan_in [scan_driver $best]
  connect $flop CLK [[$best findITerm CLK] getNet]
  connect $flop SE  [[$best findITerm SE] getNet]
  connect $flop SI  $scan_in
  connect $flop QN  $qn
  connect $best SI  $qn
  dict set registers $key $flop
  dict set member_of [$flop getName] [list flop $key]
  lappend added $flop
  puts [format "eco1: %-24s ahead of %s (scan input %s), clock %s, %.1f um from it" $key \
    [$best getName] [$scan_in getName] [[[$best findITerm CLK] getNet] getName] [microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Cone cells
# ------------------------------------------------------------------------------

set boundary_pins {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [new_name $name]]
  lassign [dict get $points [list cell $name]] x y
  foreach {pin net} $pins {
    if {[dict exists $choices $net] && [lindex [dict get $choices $net] 0 0] ne "NULL"} {
      set chosen [lindex [nearest [dict get $choices $net] $x $y] 0]
      dict incr boundary_pins [expr {$chosen eq [dict get $net_map $net] ? "own net" : "buffered copy"}]
      connect $inst $pin $chosen
    } else {
      connect $inst $pin [dict get $net_map $net]
    }
  }
  dict set member_of [$inst getName] [list cell $name]
  lappend added $inst
}

# Each register's D moves to its cone. The old cone's net is kept for the
# sweep below.
set old_d_nets {}
foreach register $eco_registers {
  lassign $register key status name master clock d_net qn_net size
  set flop [dict get $registers $key]
  set d [$flop findITerm D]
  if {$status eq "changed"} {
    lappend old_d_nets [$d getNet]
  }
  connect $flop D [dict get $net_map $d_net]
}

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A gate of the old cones whose outputs reach nothing is removed, then its
# own drivers are judged again. Registers, macros and clock gates stay.
set removed {}
set removed_nets {}
set pending $old_d_nets
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "" && ![regexp {^(SDFH|DFF|ICG|fakeram)} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      touch $input
      lappend pending $input
    }
  }
  if {![llength [$net getITerms]]} {
    dict unset changed_nets [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Rows, blockages and cells near the targets, row by row. Only fillers may
# give way to a new cell.
set rows {}
set row_origin ""
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  set site [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend rows $y0 [list $x0 [expr {$x0 + $site * [$row getSiteCount]}] [$row getOrient] $site]
  if {$row_origin eq "" || $y0 < $row_origin} {
    set row_origin $y0
  }
}

set target_rows {}
dict for {member point} $points {
  set y [lindex $point 1]
  for {set offset -20} {$offset <= 20} {incr offset} {
    dict set target_rows [expr {$row_origin + (($y - $row_origin) / $row_height + $offset) * $row_height}] 1
  }
}

set occupied {}
set fillers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set filler [string match FILLER* [[$inst getMaster] getName]]
  for {set y [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $target_rows $y] || [dict exists $member_of [$inst getName]]} {
      continue
    }
    if {$filler} {
      dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [dict keys $target_rows] {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_spans {y} {
  global rows occupied
  set spans {}
  if {![dict exists $rows $y]} {
    return {}
  }
  set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1 orient site
    set start $x0
    foreach interval $taken {
      lassign $interval a b
      if {$b <= $start || $a >= $x1} {
        continue
      }
      if {$a > $start} {
        lappend spans [list $start $a $x0 $orient $site]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
      lappend spans [list $start $x1 $x0 $orient $site]
    }
  }
  return $spans
}

# Flops first, then cells by width, each on the legal site nearest its target
set order {}
foreach inst $added {
  lappend order [list [[$inst getMaster] getWidth] $inst]
}
set fillers_removed {}
foreach item [lsort -integer -decreasing -index 0 $order] {
  set inst [lindex $item 1]
  set width [[$inst getMaster] getWidth]
  lassign [dict get $points [dict get $member_of [$inst getName]]] tx ty
  set best ""
  foreach y [dict keys $target_rows] {
    foreach span [free_spans $y] {
      lassign $span a b origin orient site
      set low  [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$low > $high} {
        continue
      }
      set x [expr {$origin + round(double($tx - $width / 2 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no free site near [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  set kept {}
  foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
    lassign $filler a b filler_inst
    if {$a < $x + $width && $b > $x} {
      lappend fillers_removed [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
}

# Every other instance is locked, so that the legalizer can move only new
# cells, and takes its own status back afterwards.
set placed_at {}
foreach inst $added {
  dict set placed_at [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 4]
  }
}
set legalized 0
foreach inst $added {
  if {[$inst getLocation] ne [dict get $placed_at [$inst getName]]} {
    incr legalized
  }
}
puts "eco1: detailed_placement moved $legalized of [llength $added] new cells"

set filler_masters {}
foreach flavour {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set before [llength [$block getInsts]]
filler_placement -prefix ECO1_FILLER_ $filler_masters
set fillers_added [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires, and is listed for the router
set list_file "[file rootname $output_odb]_nets.txt"
set channel [open $list_file w]
set unwired 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts $channel $name
}
close $channel

# Nets of the removed gates, which the wire census finds gone
set channel [open "[file rootname $output_odb]_removed_nets.txt" w]
puts -nonewline $channel [join [lmap name [lsort $removed_nets] { string cat $name "\n" }] ""]
close $channel

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master_name x y orient
  if {[[$inst getMaster] getName] ne $master_name} {
    incr resized
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
  }
}

foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco1: added   %-40s %-22s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach item $removed {
  puts [format "eco1: removed %-40s %s" {*}$item]
}
foreach register $eco_registers {
  lassign $register key status name master clock d_net qn_net size
  puts [format "eco1: cone    %-24s %-8s %3d cells" $key $status $size]
}
puts "eco1: boundary pins [join [lmap {kind count} $boundary_pins {string cat $count " on " $kind}] {, }]"
puts "eco1: cells added [llength $added], removed [llength $removed], resized $resized, moved $moved"
puts "eco1: fillers removed [llength $fillers_removed], added $fillers_added"
set existing [llength [lmap name [dict keys $changed_nets] {expr {[dict exists $start_nets $name] ? 1 : [continue]}}]]
puts "eco1: nets changed [dict size $changed_nets] ($existing existing, [expr {[dict size $changed_nets] - $existing}] new, $unwired wires destroyed), listed in $list_file"

write_db $output_odb
write_verilog -remove_cells [concat $filler_masters TAPCELL_ASAP7_75t_L] "[file rootname $output_odb].v"
