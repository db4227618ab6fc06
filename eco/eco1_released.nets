# Held nets released by the ECO 1 route's rounds (eco/eco1_route.sh), copied from its list after the rounds of run 25
_04910_
_05057_
_05914_
_05923_
_06298_
_06707_
_20091_
_25382_
_27176_
_32205_
_47335_
net14145
net17684
net17700
net29610
