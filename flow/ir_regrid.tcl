# ==============================================================================
# ir_regrid.tcl    Trial power grid on a placed database
# ==============================================================================

# KMMU_STRAPS overrides the straps of settings.tcl, for example
# "M5 {0.12 2.7 0.3} M7 {0.544 5.4 1.0}". The grid is rebuilt on a copy of
# the placed database, which make ir-placed then analyses.
source flow/load.tcl

read_db $::env(KMMU_SOURCE_DB)
foreach {layer straps} $::env(KMMU_STRAPS) {
  set strap_[string tolower $layer] $straps
}
pdngen -ripup

# ------------------------------------------------------------------------------
# Core and macro grids
# ------------------------------------------------------------------------------

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width pitch offset
  set spacing [expr {$pitch / 2.0 - $width}]
  set extend [expr {$layer in {M8 M9} ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -starts_with POWER {*}$extend
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build/3_2_placed.odb
