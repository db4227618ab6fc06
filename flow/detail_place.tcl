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
# Shift enable tree
# ------------------------------------------------------------------------------

source flow/scan_enable_tree.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Set beside their pins ahead of repair and legalisation (flow/port_buffers.tcl)
source flow/port_buffers.tcl
buffer_bare_outputs BUFx4_ASAP7_75t_R
place_port_buffers

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Run 12's routed slew misses came from nets that passed here and at global
# route: extraction read up to 18% more slew than either estimate (378 ps on
# a 92-load BUFx10 net), so slew is repaired with a 20% margin.
estimate_parasitics -placement
# repair_design skips nets under case analysis, and scan_mode's inverter
# drove 120 um of wire at 592 ps (run 16, global route). Shift mode drives
# those nets, so they are repaired with the case lifted.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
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
