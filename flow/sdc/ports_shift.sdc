# ==============================================================================
# ports_shift.sdc    Port budgets in scan shift
# ==============================================================================

source /opt/signoff/sdc.tcl

set core_io [at_mean_arrival core_clk]
set cfg_io  [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# core_clk: every core-domain port, half the 10 ns period
# ------------------------------------------------------------------------------

set core_in  [get_ports -filter "direction == input"  {miss_* l2_* inv_* scan_mode}]
set core_out [get_ports -filter "direction == output" {miss_* l2_* inv_*}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in  {*}[get_ports "scan_in\[$chain\]"]
  lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_io -max 5000 $core_in
set_input_delay  {*}$core_io -min 0    $core_in
set_output_delay {*}$core_io -max 5000 $core_out
set_output_delay {*}$core_io -min 0    $core_out

# ------------------------------------------------------------------------------
# cfg_clk: register port and the cfg chain, half the 10 ns period
# ------------------------------------------------------------------------------

set cfg_in  [get_ports -filter "direction == input"  reg_*]
set cfg_out [get_ports -filter "direction == output" reg_*]
lappend cfg_in  {*}[get_ports {scan_in[16]}]
lappend cfg_out {*}[get_ports {scan_out[16]}]
set_input_delay  {*}$cfg_io -max 5000 $cfg_in
set_input_delay  {*}$cfg_io -min 0    $cfg_in
set_output_delay {*}$cfg_io -max 5000 $cfg_out
set_output_delay {*}$cfg_io -min 0    $cfg_out

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en reaches the scan flops of both clocks, which are asynchronous, and
# changes only while both clocks are stopped between shift and capture. It is
# an asynchronous input, bounded by one core_clk period from the pin without
# clock latency, and has no hold check against either clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
