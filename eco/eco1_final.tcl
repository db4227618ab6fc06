# ==============================================================================
# eco1_final.tcl    ECO 1 final database, DEF and netlist
# ==============================================================================

source flow/load.tcl

read_db $::env(ECO1_ROUTED_ODB)

# Fill went in with the new cells, so the database is written as routed
global_connect
check_placement -verbose
check_supplies

write_db $build/6_final.odb
write_def $build/6_final.def

set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# New cells' outlines in um, for the picture of the changed area
set channel [open $build/eco1_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match {u_cfg.pwc_off*} $name] ||
      [string match {u_cfg.config_data\\\[47\\\]*} $name]} {
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $channel
