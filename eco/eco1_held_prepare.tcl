# ==============================================================================
# eco1_held_prepare.tcl    ECO 1 cells placed, changed nets left unwired
# ==============================================================================

# ECO1_INPUT names the routed database and ECO1_OUTPUT the patched one. Its
# DEF and the list of changed nets are written beside it for
# eco/eco1_route_held.py. ECO1_LOGIC_NETS lists the nets that the logic stage
# changed. No extraction runs here, so every patch stays.

source flow/load.tcl
read_db $::env(ECO1_INPUT)
set output_db $::env(ECO1_OUTPUT)
set block [ord::get_db_block]

# Each net's pins and each cell's place, to find what the change touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  return $places
}

set pins_before   [net_pins]
set places_before [cell_places]

# ------------------------------------------------------------------------------
# The change
# ------------------------------------------------------------------------------

source eco/eco1_port_buffer.tcl

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed $name 1
  }
}
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
# The logic stage has already taken the wires of the nets that it changed
if {[info exists ::env(ECO1_LOGIC_NETS)]} {
  set channel [open $::env(ECO1_LOGIC_NETS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
      error "eco1: $name of $::env(ECO1_LOGIC_NETS) is not in the database"
    }
    dict set changed $name 1
  }
  close $channel
}

set changed [lsort [dict keys $changed]]
foreach name $eco1_changed_nets {
  if {$name ni $changed} {
    error "eco1: $name is listed by the change but its pins did not change"
  }
}

foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $changed] changed nets left without wires: $changed"

set channel [open [file rootname $output_db].nets w]
puts $channel [join $changed "\n"]
close $channel
write_db $output_db
write_def [file rootname $output_db].def
