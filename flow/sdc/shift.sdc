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

# Test mode is held high, so the reset synchronizers are bypassed. The shift
# enable stays free with the half-period budget of every port in this mode,
# so that both shift and capture cycles, and the enable's own tree to every
# scan flop and clock gate, are timed at the scan clock.
set_case_analysis 1 [get_ports scan_mode]
