# Planted fault for scripts/reset_assert_check.tcl: the core reset
# synchronizer's second stage samples the raw core_rst_n, so the raw reset
# reaches a register other than the first stage.
s/\.D(\\u_core_rst\.stage1 ),/.D(core_rst_n),/
