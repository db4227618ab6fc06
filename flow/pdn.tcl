# ==============================================================================
# pdn.tcl    Rails, straps and the bump-fed top grid
# ==============================================================================

source flow/load.tcl
if {[info exists ::env(KMMU_THREADS)]} {
  set_thread_count $::env(KMMU_THREADS)
}

# A trial regrids a later database (KMMU_PDN_INPUT) into KMMU_PDN_OUTPUT,
# with KMMU_STRAPS over the straps of settings.tcl, for example
# "M5 {0.12 5.4 0.3} M7 {0.288 5.4 1.0}".
set input_db  [expr {[info exists ::env(KMMU_PDN_INPUT)]  ? $::env(KMMU_PDN_INPUT)  : "$build/2_3_pins.odb"}]
set output_db [expr {[info exists ::env(KMMU_PDN_OUTPUT)] ? $::env(KMMU_PDN_OUTPUT) : "$build/2_4_pdn.odb"}]
set floorplanning [expr {$input_db eq "$build/2_3_pins.odb"}]
if {[info exists ::env(KMMU_STRAPS)]} {
  foreach {layer straps} $::env(KMMU_STRAPS) {
    set strap_[string tolower $layer] $straps
  }
}

read_db $input_db
set block [ord::get_db_block]
if {!$floorplanning} {
  pdngen -ripup
}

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

# ------------------------------------------------------------------------------
# Host-bank channels
# ------------------------------------------------------------------------------

# The capture flops, compares and their leaf clock buffers in the gaps
# between the bank's macro columns draw the virus current's peaks, and their
# rails reach an M5 strap of their net only every half M5 pitch. Each gap gets
# a second set of M5 straps between the first, which halves that distance
# there and leaves the straps over the macros as they are.
set bank_macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [microns [$box xMin]] >= $west_band_x1 &&
      [microns [$box yMin]] < $bank_y0 + 1.0} {
    lappend bank_macros [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set bank_macros [lsort -real -index 0 $bank_macros]

set channel_straps [expr {[info exists ::env(KMMU_CHANNEL_STRAPS)] ? $::env(KMMU_CHANNEL_STRAPS) : 1}]
set core_x0 [microns [[$block getCoreArea] xMin]]
lassign $strap_m5 width pitch offset
set spacing [expr {$pitch / 2.0 - $width}]
set channels 0
foreach left [lrange $bank_macros 0 end-1] right [lrange $bank_macros 1 end] {
  set x0 [lindex $left 1]
  set x1 [lindex $right 0]
  if {!$channel_straps || $x1 - $x0 < 2 * $macro_halo} {
    continue
  }
  set first [expr {$offset + $pitch / 4.0}]
  set first [expr {$first + ceil(($x0 - $core_x0 - $first) / $pitch) * $pitch}]
  set count [expr {int(floor(($x1 - $core_x0 - $first) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
    -offset $first -number_of_straps $count -starts_with GROUND
  puts [format "pdn: channel x %.2f to %.2f um, %d M5 strap pairs from x %.2f um" \
    $x0 $x1 $count [expr {$core_x0 + $first}]]
  incr channels
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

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
  if {$floorplanning} {
    check_power_grid -net $net -floorplanning
  } else {
    check_power_grid -net $net
  }
}
write_db $output_db
