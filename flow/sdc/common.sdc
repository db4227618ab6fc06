# ==============================================================================
# common.sdc    Uncertainty, derates, drivers, loads and crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros ship a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset is sampled by the first stage of its own two-flop synchronizer,
# for assertion and release alike. The port is asynchronous to both clocks,
# so it is bounded by one core_clk period instead of a port budget, and has
# no hold check.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them enters a two-flop
# synchronizer or carries data held by a four-phase handshake, so it is
# bounded by one core_clk period without clock latency and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
