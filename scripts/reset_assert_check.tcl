# ==============================================================================
# reset_assert_check.tcl    Raw reset assertion paths of a synthesized netlist
# ==============================================================================

proc fail {message} {
  puts "reset_assert_check: FAIL: $message"
  exit 1
}

foreach name {FLOW_HOME KMMU_BUILD} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

source flow/settings.tcl
foreach file [concat $lef_files $lib_files] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

set netlist [expr {[info exists ::env(KMMU_NETLIST)] ? $::env(KMMU_NETLIST) : "$::env(KMMU_BUILD)/synth.v"}]
set sdc_files {flow/sdc/func.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc}
if {[info exists ::env(KMMU_SDC)]} {
  set sdc_files $::env(KMMU_SDC)
}
foreach file [concat $netlist $sdc_files] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# ------------------------------------------------------------------------------
# Netlist and constraints at SS
# ------------------------------------------------------------------------------

source flow/load.tcl
read_verilog $netlist
link_design kirkoswald_mmu
read_constraints $sdc_files
puts "INFO  netlist $netlist, constraints [join $sdc_files], SS"

# OpenSTA leaves the preset and clear arcs of a flop out of the graph unless
# told, and an asynchronous assertion only reaches other flops through them.
set sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  fail "preset and clear arcs could not be enabled"
}

# ------------------------------------------------------------------------------
# Endpoints of each raw reset
# ------------------------------------------------------------------------------

set path_limit 1000000
set failed 0
file mkdir $build/reports
set listing_file $build/reports/reset_assert_[file rootname [file tail [lindex $sdc_files 0]]].txt
set listing [open $listing_file w]
puts $listing "port  endpoint  arrival_ps"

foreach {port synchronizer clock} {
  core_rst_n  u_core_rst  core_clk
  cfg_rst_n   u_cfg_rst   cfg_clk
} {
  if {[llength [get_ports -quiet $port]] != 1} {
    fail "port $port not found"
  }
  set first_stage [get_cells -quiet "$synchronizer.stage1\$*"]
  if {[llength $first_stage] != 1} {
    fail "[llength $first_stage] cells match $synchronizer.stage1, expected one"
  }
  set first_name [get_full_name $first_stage]

  set path_ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
    -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] >= $path_limit} {
    fail "$port: $path_limit paths or more, the list may be cut short"
  }

  set first_pins {}
  set stray {}
  set kinds {}
  foreach path_end $path_ends {
    set pin      [get_property $path_end endpoint]
    set pin_name [get_full_name $pin]
    set arrival  [get_property [lindex [get_property $path_end points] end] arrival]
    if {$pin_name eq "" || ![string is double -strict $arrival]} {
      fail "$port: path end without an endpoint or an arrival"
    }
    if {[get_full_name [get_cells -of_objects $pin]] eq $first_name} {
      set end_clock [get_property $path_end endpoint_clock]
      if {$end_clock eq "" || [get_name $end_clock] ne $clock} {
        fail "$port: $pin_name is not checked against $clock"
      }
      lappend first_pins [get_property $pin lib_pin_name]
      continue
    }
    lappend stray $path_end
    dict incr kinds [get_property $pin lib_pin_name]
    puts $listing [format "%-10s  %-60s  %8.1f" $port $pin_name $arrival]
  }

  # A netlist or SDC read wrongly can leave the port with no fanout at all.
  if {![llength $first_pins]} {
    fail "$port: no path reaches $first_name, the netlist or constraints were not read as expected"
  }

  if {![llength $stray]} {
    puts "PASS  $port: reaches only $first_name/[join [lsort $first_pins] ,] on $clock"
    continue
  }
  incr failed
  set summary [join [lmap {kind count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {
    format "%d %s" $count $kind
  }] ", "]
  puts "FAIL  $port: reaches [llength $stray] endpoints beyond $first_name ($summary)"
  set example [lindex $stray 0]
  foreach path_end $stray {
    if {[get_property [get_property $path_end endpoint] lib_pin_name] eq "D"} {
      set example $path_end
      break
    }
  }
  puts "INFO  example path of $port, least slack first among register data pins:"
  report_checks -from [get_ports $port] -to [get_property $example endpoint] -path_delay max \
    -unconstrained -format full -fields {fanout} -digits 1
}
close $listing
puts "INFO  endpoints beyond the first stages listed in $listing_file"

# ------------------------------------------------------------------------------
# Synchronized resets
# ------------------------------------------------------------------------------

# The last stage's register paths carry assertion and release once both
# stages are clocked. Without wires these figures are only an estimate.
foreach synchronizer {u_core_rst u_cfg_rst} {
  set clock_pin [get_pins -quiet "$synchronizer.stage2\$*/CLK"]
  if {[llength $clock_pin] != 1} {
    fail "no single clock pin matches $synchronizer.stage2"
  }
  set path_ends [find_timing_paths -from $clock_pin -path_delay max \
    -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    fail "$synchronizer.stage2 starts no timed path"
  }
  set worst_arrival 0.0
  foreach path_end $path_ends {
    set worst_arrival [expr {max($worst_arrival, [get_property [lindex [get_property $path_end points] end] arrival])}]
  }
  puts [format "INFO  %s.stage2: %d timed endpoints, latest arrival %.1f ps, worst setup slack %.1f ps" \
    $synchronizer [llength $path_ends] $worst_arrival [get_property [lindex $path_ends 0] slack]]
}

if {$failed} {
  fail "$failed raw resets reach registers other than their first synchronizer stage"
}
puts "reset_assert_check: PASS"
