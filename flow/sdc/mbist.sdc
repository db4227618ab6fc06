# ==============================================================================
# mbist.sdc    Memory BIST mode clocks and case analysis
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# BIST runs with scan off, so test mode and shift enable are held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST select u_mbist.active is left free. It switches while core_clk
# runs, at the start and end of every run, so its paths are timed here.
