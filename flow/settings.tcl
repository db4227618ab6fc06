# ==============================================================================
# settings.tcl    Floorplan, grid and run settings for every stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads      8

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set vt_flavours {L R SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}

# Slow corner (SS, 0.63 V, 100 C); the macros ship one typical view
set lib_files {}
foreach flavour $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib.gz]
  }
  lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$master.lib
}

# ------------------------------------------------------------------------------
# Outline and keep-out (um)
# ------------------------------------------------------------------------------

set die_width       258.0
set die_height      161.25
set core_margin     2.16
set keepout_width   [expr {$die_width / 5.0}]
set keepout_height  [expr {$die_height / 4.0}]
set keepout_x0      [expr {$die_width - $keepout_width}]
set keepout_y0      [expr {$die_height - $keepout_height}]
set keepout_layers  {M1 M2 M3 M4 M5 M6 M7}
set utilization_target 52.0

# ------------------------------------------------------------------------------
# Macro regions (um)
# ------------------------------------------------------------------------------

set west_band_x1    45.0
set bank_y0         20.0
set bank_centre_gap 16.0
set macro_halo      2.0
set select_clearance 50.0
set place_density   0.60

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layer_min M1
set signal_layer_max M7
set supply_layers_top {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ------------------------------------------------------------------------------
# Power grid and bumps (um)
# ------------------------------------------------------------------------------

set bump_pitch      50.0
set bump_first_vdd  {25.0 25.0}
set bump_pad        20.0

# Straps by layer: width, pitch of one net, offset of the first VDD strap
# from the core's corner. VDD and VSS alternate at half the pitch. M5 and M7
# are sized from the virus current of run 12, and the gaps between the host
# bank's macro columns get a second set of M5 straps in pdn.tcl.
set strap_m5 {0.12  5.4  0.3}
set strap_m6 {0.288 5.4  0.513}
set strap_m7 {0.288 5.4  1.0}
set strap_m8 {2.0   6.4  1.0}
set strap_m9 {3.8   10.0 10.34}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set reset_sync_patterns {u_core_rst.* u_cfg_rst.*}
set scan_enable_port scan_en
