# ==============================================================================
# flow.sdc    Placement clocks covering functional and BIST modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# scan_mode is held off as in functional mode. scan_en and the BIST select
# are left free, so that repair sees the shift paths between chained flops
# (above all for hold) and the March controller's paths into all 11 macros
# as well as the functional ones.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is held at 0 in func and mbist. In shift it is free, as an
# asynchronous input bounded by 1.111 ns from the pin to about 10,000 SE and
# clock gate test enable pins (ports_shift.sdc), which its planned tree
# (scan_enable_tree.tcl) meets without repair. Its setup here, from a
# half-period input budget at 1.111 ns, would only draw repair: it is a
# false path for setup, and keeps its hold check.
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# Electrical repair builds a buffer tree by location for every net above 32
# loads: the shift enable, the compare's page bits and the wide enables.
# Single drivers of 90 loads left the slew limit after extraction (run 12).
set_max_fanout 32 [current_design]
