# ==============================================================================
# detail_place.tcl    Electrical repair, legalisation and placed timing
# ==============================================================================

source flow/load.tcl

read_db $build/3_1_scan_chains.odb
read_constraints {flow/sdc/flow.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc}
check_constrained
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns

report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_db $build/3_2_placed.odb
