# ==============================================================================
# views.tcl    Hand-off views of the final block, one corner a session
# ==============================================================================

# With several corners loaded, a timing model takes the slow corner's clock
# to output at the fast one too and hides hold misses at the top, so each
# corner's model is written in a session of its own.
set corner $::env(KMMU_CORNER)
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner [string map [list _SS_ _${::corner}_] $file]
}

source flow/load.tcl

set design kirkoswald_mmu
set views  $build/views
file mkdir $views

read_db $build/6_final.odb

# The model's arcs take the clocks and case analysis of functional mode.
# The port budgets, uncertainty and derates belong to the block's use, and
# the input driver would add its own delay to every arc, so none is read.
read_constraints {flow/sdc/func.sdc}
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$design.$corner.spef
read_spef $views/$design.$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $views/$design.v
}
puts "views: $corner written to $views"
