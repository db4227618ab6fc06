# ==============================================================================
# bad_layout.tcl    Final layout with seven planted layout faults
# ==============================================================================

# Deliberate test input for the layout check: each fault below must turn one
# of its items from PASS to FAIL. Wiring and parasitics are left as they
# were, so the check reads the good layout's SPEF.

source flow/load.tcl

read_db $::env(KMMU_LAYOUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

# Die a micron wider than the settings' outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 1.0]}] [$die yMax]]

# Logic cells swapped to their SLVT twins, 30% of all cells
set logic {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {[$master getType] eq "CORE" && ![regexp {^(BUF|ICG|SDF|DFF|HB)} [$master getName]] &&
      [regexp {_(L|R)$} [$master getName]]} {
    lappend logic $inst
  }
}
set wanted [expr {int(0.30 * $cells) + 1}]
foreach inst [lrange $logic 0 [expr {$wanted - 1}]] {
  set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# A logic cell inside the keep-out
foreach inst $logic {
  if {![string match *_SL [[$inst getMaster] getName]]} {
    $inst setLocation [dbu [expr {$keepout_x0 + 10.0}]] [dbu [expr {$keepout_y0 + 10.0}]]
    break
  }
}

# An M5 wire with a via up to M6 inside the keep-out, on a net of its own
set net [odb::dbNet_create $block planted_keepout_wire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint [dbu [expr {$keepout_x0 + 5.0}]] [dbu [expr {$keepout_y0 + 5.0}]]
$encoder addPoint [dbu [expr {$keepout_x0 + 5.0}]] [dbu [expr {$keepout_y0 + 15.0}]]
$encoder addTechVia [$tech findVia VIA56]
$encoder end

# A miss port moved to the east edge
place_pin -pin_name miss_req_valid -layer M4 -location [list $die_width 60.0] -pin_size {0.2 0.024}

# Pair broken: the east macro of the first pair turned to face away
foreach inst [$block getInsts] {
  if {[string match *hgc_entry_1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

# The fullest leaf of the core_clk tree and the buffer above it turned into
# delay cells. Its registers then arrive over 100 ps late at every corner.
set pending [list [[$block findBTerm core_clk] getNet] NULL]
set leaf ""
set leaf_registers 0
while {[llength $pending]} {
  lassign $pending clock_net parent
  set pending [lrange $pending 2 end]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    set registers 0
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > $leaf_registers && [string match BUF* [[$inst getMaster] getName]]} {
      set leaf [list $inst $parent]
      set leaf_registers $registers
    }
    lappend pending $output $inst
  }
}
if {$leaf eq ""} {
  error "bad_layout: no leaf buffer found on the core_clk tree"
}
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
foreach inst $leaf {
  if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    puts "bad_layout: [$inst getName] becomes HB4xp67_ASAP7_75t_R"
    $inst swapMaster $delay_cell
  }
}

write_db $::env(KMMU_BAD_DB)
