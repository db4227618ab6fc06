# ==============================================================================
# eco1_place_check.tcl    ECO 1 placement against the start database
# ==============================================================================

set start_odb  [expr {[info exists ::env(ECO1_START_ODB)] ? $::env(ECO1_START_ODB) : "build/flow/6_final.odb"}]
set result_odb $::env(ECO1_CHECK_ODB)

# ------------------------------------------------------------------------------
# Start instances
# ------------------------------------------------------------------------------

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $start_db

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

read_db $result_odb
set block [ord::get_db_block]

set seen {}
set added {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start $name]} {
    dict lappend added [string match FILLER* [lindex $now 0]] $name
    continue
  }
  dict set seen $name 1
  if {[dict get $start $name] ne $now} {
    puts "place_check: changed $name: [dict get $start $name] -> $now"
    incr changed
  }
}

set removed_fill 0
set removed_logic {}
dict for {name was} $start {
  if {[dict exists $seen $name]} {
    continue
  }
  if {[string match FILLER* [lindex $was 0]]} {
    incr removed_fill
  } else {
    lappend removed_logic "$name ([lindex $was 0])"
  }
}
foreach item $removed_logic {
  puts "place_check: removed $item"
}

set added_logic [expr {[dict exists $added 0] ? [llength [dict get $added 0]] : 0}]
set added_fill  [expr {[dict exists $added 1] ? [llength [dict get $added 1]] : 0}]
puts "place_check: [dict size $start] start instances, [dict size $seen] kept, $changed of them moved, turned or resized"
puts "place_check: removed [llength $removed_logic] cells and $removed_fill fillers, added $added_logic cells and $added_fill fillers"

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------

set illegal [catch {check_placement -verbose} message]
if {$illegal} {
  puts "place_check: check_placement failed: $message"
} else {
  puts "place_check: check_placement found no violation"
}
if {$changed || $illegal} {
  error "place_check: FAIL"
}
puts "place_check: PASS"
