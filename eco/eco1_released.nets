# Held nets released by the ECO 1 route: written by eco/eco1_route.sh (router rounds) and eco/eco1_route_markers.py (checker round), run 24
_02613_
_03237_
_04436_
_04856_
_04885_
_04910_
_05057_
_05386_
_05781_
_05809_
_05914_
_05941_
_05952_
_06131_
_06268_
_06293_
_06296_
_06403_
_06703_
_06707_
_06726_
_11797_
_20088_
_24258_
_25382_
_25648_
_27176_
_28196_
_33070_
_36753_
_37023_
_37049_
_44282_
_45204_
_47312_
_47335_
_47962_
_48346_
clknet_3_7__leaf_u_walks.walks[3].request_clk
clknet_leaf_15_u_walks.walks[1].progress_clk
net12521
net13175
net13283
net13670
net15761
net15962
net16406
net16743
net16757
net16825
net17090
net17632
net17648
net17656
net17660
net17851
net17904
net18297
net25725
net29610
net29893
net617
scan_enable_buffer_193_net
scan_enable_buffer_249_net
