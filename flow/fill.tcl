# ==============================================================================
# fill.tcl    Filler cells and the final database
# ==============================================================================

source flow/load.tcl

read_db $::env(KMMU_FILL_INPUT)

# Plain fillers only: decap cells added after routing can break spacing to
# the routed wires.
# One filler pair for each threshold flavour: the placer fills a gap next to
# an LVT or SLVT cell only with the same implant (DPL-0050 with RVT alone).
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose
check_supplies

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v
