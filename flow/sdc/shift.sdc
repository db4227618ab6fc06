# ==============================================================================
# shift.sdc    Scan shift mode clocks and case analysis
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Shift holds test mode high: the reset synchronizers are bypassed. scan_en is
# left free, so that both the shift and the capture cycle are timed.
set_case_analysis 1 [get_ports scan_mode]
