===================
Kirkoswald-MMU runs
===================

Each run that decided something is listed below, with its record. Setup and
hold are at SS unless the record says otherwise; "ideal" means ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 synthesis, WALKS 6, 8, 10
     - before 0a28366, and 0a28366
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 7,147 at 0a28366
   * - 02 placement, WALKS 8 (trial)
     - before 0a28366
     - detailed placement
     - +19.4 ideal
     - 0
     - +31.7
     - --
     - --
     - about 6,231
   * - 02 placement, WALKS 10
     - 0a28366
     - detailed placement
     - -158.8 ideal
     - -51,040
     - +40.8
     - --
     - --
     - 7,147 (synthesis)
   * - 02 placement, WALKS 10
     - 61addc5
     - detailed placement
     - +16.4 ideal
     - 0
     - +36.5
     - --
     - --
     - 7,147 (synthesis)
   * - 03 sustained rate
     - 0a28366
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
   * - 04 IR at placement, WALKS 8 and 10
     - before 0a28366, and 61addc5
     - detailed placement
     - --
     - --
     - --
     - --
     - --
     - --
   * - 05 mutation check
     - 0a28366 and 61addc5
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
   * - 06 trial tree and routing, WALKS 8
     - before 0a28366
     - global route; detailed route stopped
     - -84.7
     - -4,844
     - -54.8 (FF)
     - 0
     - 25,683 (router, iteration 0)
     - 20,268 with macros
   * - 07 configuration reload after a core reset
     - 61addc5 and 59fdc83
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
   * - 08 grid sizing at placement (IR, estimated activity)
     - 61addc5 placement, trial grids
     - detailed placement
     - --
     - --
     - --
     - --
     - --
     - --
   * - 09 clock tree variants and the tree stage
     - 1934164 placement, tree stage at 22d8f85
     - clock tree
     - -2.2 (SS)
     - -2.2
     - -29.2 (FF)
     - --
     - --
     - --
   * - 10 first full pass, WALKS 10
     - 1934164 (placement), 22d8f85 (tree), 5043e43 (routing)
     - detailed route; ECO stopped (RSZ-0074)
     - -45.9 (SS)
     - -2,051
     - -19.6 (FF)
     - 0
     - 0 (router)
     - 22,197 with macros (router's report)
   * - 11 ECO, fill, GDS, whole sign-off run
     - run 10 databases; ECO and fill at d8c7f61, 9fbc91e
     - GDS; SIGNOFF FAIL (functional miss from the tree stage)
     - -34.1 (SS, sign-off)
     - -1,700 (172 endpoints)
     - +4.4 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 9,390 (sign-off, cells)
   * - 12 rebuild from the fixed tree, whole sign-off run
     - tree 2b63b8c, routing e5a0036, fill 167a134 (ECO=0)
     - GDS without ECO; SIGNOFF OPEN (slack, clocks, electrical)
     - -35.6 (SS, sign-off)
     - -507 (66 endpoints)
     - +0.8 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 9,260.9 (sign-off, cells)
   * - 13 tree trial: 16-sink leaves, driver copies
     - run 12 placement; tree at 8b49907 (trial copy)
     - clock tree and its repair (placement estimate)
     - -5.4 (SS)
     - -14
     - +4.5 (FF)
     - --
     - --
     - --
   * - 14 power grid from the virus current (IR and global route)
     - tree of 55dd889 (trial copies)
     - global route without repair
     - -70.2 (two corners)
     - -11,052
     - -27.6 (two corners)
     - 0
     - --
     - --
   * - 15 trial: flow changes on the old RTL
     - 55dd889 RTL, flow of 9a77296 (6 threads)
     - global route, first repair round
     - -58.0 (SS)
     - --
     - -67.1 before repair (FF)
     - --
     - --
     - --
   * - 15 new RTL and grid, second pass
     - 61999d8, 302918b, 9a77296
     - global route, stopped before repair
     - -0.8 (tree stage, SS)
     - -1
     - -21.2 (tree stage, FF)
     - 489 (not converged)
     - --
     - --
   * - 16 global route converges
     - 61999d8, 302918b, 0495a4c
     - global route, two repair rounds
     - -35.9
     - -380
     - -8.7 (FF)
     - 0
     - --
     - 22,512 with the macros
   * - 16 detailed routing
     - 61999d8, 302918b, 0495a4c
     - detailed routing (flow extraction)
     - -74.4
     - -4,223
     - -20.4 (FF)
     - --
     - 0
     - --
   * - 16 sign-off
     - 61999d8, 302918b, 0495a4c; fill and sign-off ec71fe3
     - sign-off, ECO stage left out (SIGNOFF FAIL: rebuilt; slack, clocks, electrical open)
     - -74.4
     - -4,223
     - -20.4 (FF)
     - --
     - 0
     - 9,658
   * - 17 tree stage (west feed)
     - 61999d8, 302918b, e2c8349
     - tree stage, after repair
     - +2.74
     - 0
     - +17.78 (FF)
     - --
     - --
     - --
   * - 17 global route, clocks on M5 to M7
     - 61999d8, 302918b, e2c8349
     - global route, round 1 of 2 (round 2 stopped on overflow)
     - -62.77
     - -2,837
     - -8.78 (FF)
     - 0 before repair
     - --
     - --
   * - 17 global route, clocks on M4 to M7
     - 61999d8, 302918b, f904f14
     - global route, two repair rounds
     - -50.4
     - -318
     - +22.8
     - 0 before repair
     - --
     - --
   * - 18 run 17 routed and signed off
     - 61999d8, 302918b, 5867803; sign-off afe19bf
     - sign-off (ECO stage not run): SIGNOFF FAIL, 26 pass, clocks pass
       but for its spent pending row
     - -58.2
     - -1,097
     - -14.8 (SS), -13.0 (FF)
     - --
     - 0 router violations; drc, lvs pass
     - 9,476.7
   * - 19 the last slew repair routed; ECO stage
     - 61999d8, 302918b, de413f3; ECO da31a64; sign-off e6da571
     - ECO stage (rerouted whole block, not used: setup -264.2, hold
       -150.5 at FF); sign-off of the routed database (ECO=0): SIGNOFF
       OPEN, 27 pass
     - -65.7
     - -1,148
     - -11.7 (SS), -10.4 (FF)
     - --
     - 0 router violations; drc, lvs pass
     - 9,477.9
   * - 20 every stage rebuilt; threshold-voltage ECO
     - 61999d8, 302918b; stages ca9a074; ECO, views and sign-off ce50802
     - sign-off: SIGNOFF FAIL, 25 pass; slack fails only on its spent
       pending row, clocks on TT clock-pin slew (78.1 ps), electrical open
       (2 slew pins)
     - +13.3
     - 0
     - +9.95 (SS), +12.1 (FF)
     - 0
     - 0 router violations; drc, lvs pass
     - 9,484.0

   * - 21 macro clock buffers, final-route slew passes, hold round;
       every stage from an empty build folder
     - c124d7c; clone at 2a0aa1d for sign-off
     - sign-off: SIGNOFF PASS, 28 pass; ``make check-layout`` fails on
       core_clk skew at SS (89.8 ps)
     - +12.4
     - 0
     - +28.36 (SS), +4.39 (FF)
     - 0
     - 0 router violations; drc, lvs pass
     - 9,552.8
   * - 22 skew round in the ECO stage, on run 21's routed database
     - c4617f0 (ECO stage), 39c25ab (sign-off)
     - sign-off: SIGNOFF PASS, 28 pass; every project step passes
     - +12.4
     - 0
     - +29.32 (SS), +7.58 (FF)
     - 0
     - 0 router violations; drc, lvs pass
     - 9,552.8

   * - 23 scan_en free in shift; one ``make signoff`` from an empty build
       folder
     - ff5b924; lanes again at the release commit
     - sign-off: SIGNOFF PASS, 28 pass; every project step passes; rebuilt
       check passes against run 22's committed views
     - +12.4
     - 0
     - +29.32 (SS), +7.58 (FF)
     - 0
     - 0 router violations; drc, lvs pass
     - 9,552.8

   * - 24 ECO 1 (release 1.1) on release 1.0's final database
     - 13e01cc
     - ECO routed and streamed; sign-off fails routing and LVS on the
       routed change, every other check passes
     - +12.0 (after the ECO's threshold-voltage stage)
     - 0
     - +29.76 (SS), +7.45 (FF)
     - --
     - 0 router violations in the scratch design; sign-off routing and LVS
       fail
     - 9,559.4

   * - 25 ECO 1 routed again in full on the kept guides
     - 585b5e5
     - ECO signed off (``--record``); release 1.1 not declared
     - +12.3 (after the ECO's threshold-voltage stage)
     - 0
     - +29.70 (SS), +6.76 (FF)
     - --
     - 0 router violations; sign-off routing, drc and lvs pass
     - 9,559.4
   * - 26 release 1.2: a new run of the flow on the patched RTL
     - 3dff2d8 (stages), ade64e0 (sign-off without ``--record``)
     - sign-off: electrical fails (one net at 332.1 ps); ``make
       eco2-check-layout`` fails on core_clk skew (97.7 ps at SS)
     - +11.04 (ECO stage)
     - 0
     - +16.83 (SS), +4.39 (FF) (ECO stage)
     - 0
     - 0 router violations
     - 9,931.6 (cells without fill and taps, odb)
   * - 27 release 1.2: the tree built again from the tree stage
     - 604bdb1 (stages), 0d24857 (ECO stage)
     - ECO stage; core_clk skew 89.2 ps at SS against 80 (``scripts/check_layout.tcl``); sign-off not run
     - +18.27 (ECO stage)
     - 0
     - +15.09 (SS), +11.20 (FF) (ECO stage)
     - 0
     - 0 router violations
     - --
   * - 28 release 1.2: delay buffers spread along their feeds
     - ff5cc70 (stages), 24c1546 (ECO stage and sign-off without ``--record``)
     - sign-off OPEN: clocks (60.1 ps clock-pin slew at TT, 59.8 ps port
       skew at FF) and electrical (net15003 at 324.8 ps); core_clk skew
       66.8 ps at SS, 80.8 ps at FF (``scripts/check_layout.tcl``)
     - +17.1 (sign-off)
     - 0
     - +13.0 (SS), +9.8 (FF) (sign-off)
     - 0
     - 0 router violations; routing, drc and lvs pass
     - 9,934.6 (sign-off)
   * - 29 release 1.2 signed off: split leaves and split wide nets
     - 67e433a (stages), 769f3b8 (ECO stage), 889a14c (``make signoff``,
       ``--record``), d17327b (``--release``)
     - SIGNOFF PASS (29 checks recorded, 30 with ``--release``); core_clk
       skew 71.6 ps at SS, 60.9 ps at FF (``scripts/check_layout.tcl``);
       every project check in ``make signoff`` passes
     - +11.7 (sign-off)
     - 0
     - +24.3 (SS), +5.9 (FF) (sign-off)
     - 0
     - 0 router violations; routing, drc and lvs pass
     - 9,897.0 (sign-off)

The records are the files named after each run in this folder.
layout_placed.png is the placed block at commit 61addc5
(``flow/placed_png.py``), and layout_routed.png the filled block of run 22,
drawn by the same script from 6_final.def. Run 23's picture is the same
file to the byte.
ir_virus_VDD.png, ir_virus_VSS.png, ir_sustained_VDD.png and
ir_sustained_VSS.png are the static IR maps of both workloads in run 22
(``scripts/ir_map.py`` on sign-off's ir/NET.voltage.csv; white no drop, red
the worst 2 um bin, the keep-out and the host bank's rows in blue, the worst
instance crossed in black). Run 23's maps are the same files to the byte.
layout_routed_run26.png is run 26's filled block (release 1.2, not signed
off), drawn by the same script from its 6_final.def, and
layout_routed_run28.png run 28's, and layout_routed_run29.png run 29's
(release 1.2), likewise. ir_virus_VDD_run29.png, ir_virus_VSS_run29.png,
ir_sustained_VDD_run29.png and ir_sustained_VSS_run29.png are run 29's IR
maps of both workloads, drawn by ``scripts/ir_map.py`` as above.
signoff.csv holds the figures of run 23's whole sign-off run
(``--record``), the rows named kirkoswald_mmu_eco1 those of run 25's
sign-off of ECO 1, and the rows named kirkoswald_mmu_eco2 those of run 29's
recorded sign-off of release 1.2 (``make signoff`` at 889a14c).
eco1_area.png is ECO 1's changed area, the new cells in
red on M2 to M4 (``eco/eco1_png.py`` on run 25's GDS).
