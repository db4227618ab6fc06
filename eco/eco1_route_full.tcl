# ==============================================================================
# eco1_route_full.tcl    ECO 1 routed again in full on the kept guides
# ==============================================================================

# The plan's fallback route. ECO1_INPUT names the patched database from
# eco/eco1_held_prepare.tcl with the changed nets' guides, whose changed
# nets have no wires, and
# ECO1_OUTPUT the routed one; ECO1_NETS lists the changed nets and
# ECO1_REROUTED is written with every net that the detailed router routed.
# 1. Every net keeps release 1.0's global-route guides, but the changed
#    nets, whose guides come from the scratch design's global route
#    (eco/eco1_route_guides.py; an incremental global route in this
#    session gave the new nets none).
# 2. Every signal net's wires are then destroyed and the detailed router
#    routes the whole block again on those guides, as release 1.0's
#    routing stage did. The held-wire route of the changed nets alone,
#    tried first, left corner-spacing markers against kept wires that its
#    scratch router could not see (run 25).
# No parasitics are extracted in this session, so no patch wire is lost.

source flow/load.tcl
if {[info exists ::env(KMMU_ROUTE_THREADS)]} {
  set_thread_count $::env(KMMU_ROUTE_THREADS)
}
read_db $::env(ECO1_INPUT)
set block [ord::get_db_block]
set report_dir [file rootname $::env(ECO1_OUTPUT)]
file mkdir $report_dir

set channel [open $::env(ECO1_NETS)]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# The changed nets' guides come from eco/eco1_route_guides.py; each must
# have some
set unguided {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route full: changed net $name is not in the database"
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "route full: [llength $unguided] changed nets have no guides: [lrange $unguided 0 9]"
}
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max

# Every signal net routed again
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route full: wires of $destroyed nets destroyed"

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route full: $violations router violations"
if {$violations > 0} {
  error "route full: the detailed router ended with $violations violations"
}

set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend rerouted [$net getName]
  }
}
set channel [open $::env(ECO1_REROUTED) w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel
puts "route full: [llength $rerouted] nets routed"

check_supplies
write_db $::env(ECO1_OUTPUT)
