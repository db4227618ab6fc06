# Not read by make. Held nets released by the held-wire rounds of run 25, as eco/eco1_route.sh wrote its list after its last round (generated)
_03237_
_04837_
_04910_
_05057_
_05378_
_05396_
_05741_
_05914_
_05916_
_05923_
_06005_
_06117_
_06273_
_06274_
_06281_
_06298_
_06707_
_20091_
_25382_
_27176_
_32028_
_32205_
_44291_
_44301_
_47311_
_47335_
clknet_leaf_52_core_clk_regs
net12689
net12882
net13261
net13265
net13363
net13364
net14145
net15962
net16465
net17684
net17700
net18528
net29610
net29837
scan_enable_buffer_348_net
