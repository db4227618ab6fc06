# ==============================================================================
# global_place.tcl    Timing-driven global placement
# ==============================================================================

source flow/load.tcl

read_db $build/2_5_scan.odb
read_constraints {flow/sdc/flow.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc}
check_constrained
check_macros
check_supplies
source $platform_dir/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis buffers are taken out first: the timing-driven passes rebuffer
# from placement, and removing them inside each pass cost minutes.
remove_buffers
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
