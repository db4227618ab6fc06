# ==============================================================================
# eco_apply.tcl    ECO swaps made on the routed database
# ==============================================================================

source flow/load.tcl

read_db $build/5_2_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$signal_layer_max -clock M4-$signal_layer_max
set block [ord::get_db_block]

# A master swap marks its nets for the global router, which must be started
# for that. It is never ended, so that no net is routed again.
global_route -start_incremental

set count 0
set swaps [open $build/5_3_eco_swaps.txt]
foreach line [split [read $swaps] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or master $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
if {$unwired} {
  error "eco_apply: $unwired nets without wires"
}
puts "eco_apply: $count masters swapped, every net keeps its wires"

check_supplies
write_db $build/5_3_eco.odb
