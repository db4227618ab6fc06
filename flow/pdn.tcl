# ==============================================================================
# pdn.tcl    Rails, straps and the bump-fed top grid
# ==============================================================================

source flow/load.tcl

read_db $build/2_3_pins.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Each layer's VDD and VSS straps alternate at half its pitch. On M9 the
# first VDD strap lies at x = 12.5 um, so that every 20 um bump pad covers
# two straps of its own net.
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width pitch offset
  set spacing [expr {$pitch / 2.0 - $width}]
  set extend [expr {$layer in {M8 M9} ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -starts_with POWER {*}$extend
}

# The deck's via spacing is wider than pdngen's default arrays on V6 and V8,
# so those connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins run along M4, under the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build/2_4_pdn.odb
