# ==============================================================================
# eco1_route_incremental.tcl    ECO 1 routed among the kept wires in place
# ==============================================================================

# ECO1_INPUT names the routed database, ECO1_OUTPUT the result and
# ECO1_CLEAR_NETS, if set, a file of further nets to route again (those of
# pins that an earlier try stopped on with DRT-1231).

# Never run extract_parasitics in this session. It drops every patch of the
# router (123,633 on release 1.0) and encodes the wires again, and the
# router then finds the kept wires in violation everywhere.

source flow/load.tcl
set_thread_count $::env(ECO1_THREADS)
set output_db $::env(ECO1_OUTPUT)
set report_dir [file rootname $output_db]
file mkdir $report_dir

proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc remove_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco1: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

read_db $::env(ECO1_INPUT)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routing layers as release 1.0's global route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
set_global_routing_layer_adjustment M2-$signal_layer_max 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M6-M7 0.10

# ------------------------------------------------------------------------------
# Change inside the incremental global route
# ------------------------------------------------------------------------------

set unwired_at_start [unwired_nets]
puts "eco1: [llength $unwired_at_start] nets without wires at the start"

global_route -start_incremental
source eco/eco1_port_buffer.tcl

set cleared $eco1_changed_nets
if {[info exists ::env(ECO1_CLEAR_NETS)] && $::env(ECO1_CLEAR_NETS) ne ""} {
  set channel [open $::env(ECO1_CLEAR_NETS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne "" && $name ni $cleared} {
      lappend cleared $name
    }
  }
  close $channel
}
remove_wires $cleared
set unwired_before [unwired_nets]
puts "eco1: wires of [llength $cleared] nets removed, [llength $unwired_before] nets without wires before the global route ends"

global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt
set unwired_after [unwired_nets]
set released {}
foreach name $unwired_after {
  if {$name ni $unwired_before} {
    lappend released $name
  }
}
puts "eco1: [llength $unwired_after] nets without wires after the global route, [llength $released] released by it"
set channel [open $report_dir/released_nets.txt w]
puts $channel [join $released "\n"]
close $channel

# ------------------------------------------------------------------------------
# Detailed routing with release 1.0's settings
# ------------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1
puts "eco1: [llength [unwired_nets]] nets without wires after detailed routing"

check_supplies
write_db $output_db
