# ==============================================================================
# write_netlist.tcl    Verilog netlist of a saved database
# ==============================================================================

source flow/load.tcl

read_db $::env(KMMU_NETLIST_DB)
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(KMMU_NETLIST)
