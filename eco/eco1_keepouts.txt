# Keep-outs of the ECO 1 route's scratch design, from the router's checker in the real design (eco/eco1_route_markers.py through eco/eco1_route.sh), copied from its list after the rounds of run 25: layer, then the box's corners in database units (1000 per um)
M2 100926 152437 100939 152465
M2 101682 152941 101695 152969
M2 113027 133735 113040 133763
M2 122526 148009 122539 148037
M2 122526 148045 122539 148073
M2 122526 148081 122539 148109
M2 139905 152095 139923 152123
M2 145458 150313 145471 150341
M2 145836 149395 145849 149423
M2 147357 149395 147375 149423
M2 147942 142717 147955 142745
M2 154269 147847 154287 147875
M2 158373 155371 158391 155399
M2 68477 124051 68490 124079
M2 78215 121621 78228 121649
M2 85014 120847 85027 120875
M2 85770 155443 85783 155471
M2 89123 155335 89136 155363
M2 9995 95089 10008 95117
M3 101137 152478 101165 152491
M3 101605 136824 101633 136834
M3 108841 133043 108869 133056
M3 108877 152244 108905 152256
M3 109237 135432 109265 135445
M3 109237 138600 109265 138613
M3 110065 135432 110093 135445
M3 113413 132665 113441 132678
M3 113701 145044 113729 145056
M3 113773 127752 113801 127762
M3 114565 150557 114593 150570
M3 114601 147926 114629 147936
M3 114601 152342 114629 152352
M3 114637 140712 114665 140722
M3 114637 152342 114665 152352
M3 114673 147204 114701 147216
M3 117193 134244 117221 134256
M3 117625 134393 117653 134406
M3 119425 148595 119453 148608
M3 120829 147480 120857 147492
M3 121873 143694 121901 143707
M3 125653 145334 125681 145344
M3 125833 143874 125861 143887
M3 134581 140726 134609 140736
M3 134617 140726 134645 140736
M3 135409 141302 135437 141312
M3 143005 127800 143033 127813
M3 143617 124025 143645 124038
M3 143761 116966 143789 116976
M3 147505 112872 147533 112882
M3 147505 144600 147533 144610
M3 147937 147006 147965 147019
M3 153481 150504 153509 150514
M3 156433 155256 156461 155266
M3 31009 114233 31037 114246
M3 43753 115794 43781 115807
M3 61177 114216 61205 114226
M3 64669 114504 64697 114514
M3 64669 158198 64697 158208
M3 67693 159264 67721 159277
M3 72733 155702 72761 155712
M3 76261 155844 76289 155856
M3 78385 149510 78413 149520
M3 81049 149496 81077 149506
M3 81913 120758 81941 120768
M3 82309 155304 82337 155317
M3 82345 155304 82373 155317
M3 84253 119970 84281 119983
M3 84289 119970 84317 119983
M3 84901 120552 84929 120562
M3 84901 156230 84929 156240
M3 84973 120168 85001 120178
M3 85009 120168 85037 120178
M3 85045 120893 85073 120906
M3 85045 155309 85073 155322
M3 86377 154502 86405 154512
M3 87781 154872 87809 154882
M3 87817 122822 87845 122832
M3 90085 154872 90113 154885
M3 91057 154824 91085 154834
M3 92929 155400 92957 155410
M3 92965 153689 92993 153702
M3 93397 155990 93425 156000
M3 93433 121698 93461 121711
M3 97717 140765 97745 140778
M3 98257 140765 98285 140778
