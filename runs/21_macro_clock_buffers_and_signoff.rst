==========================================================================
Run 21: macro clock buffers, slew passes on the final routes, a hold ECO
==========================================================================

Run 20 left two items open: 7 clock pins over the 60 ps clock-pin slew
limit at TT (78.1 ps) and 2 signal pins over the 320 ps slew limit (352.9
ps at SS). Run 21 traces both to their cause, fixes them at the stage that
made them, and signs the block off with one ``make signoff`` from an
empty build folder. A trial build (section 2) ran the changed stages first
on run 20's placed database.

1. Causes and fixes
===================

Clock-pin slew. The pins over 60 ps at TT on run 20's final database
(the project's STA at TT on the extracted SPEF) were on two leaves:

.. code-block:: text

   u_lookup.res_entry[14]$_DFF_P_/CLK   78.1 ps   clknet_leaf_41_core_clk_regs
   u_lookup.res_entry[15]$_DFF_P_/CLK   78.0 ps   clknet_leaf_41_core_clk_regs
   u_walks.rsp_slots[101]$_DFFE_PP_/CLK 69.1 ps   clknet_leaf_41_core_clk_regs
   u_walks.rsp_lpid[9]$_DFFE_PP_/CLK    62.6 ps   clknet_leaf_64_core_clk_regs
   u_walks.rsp_lpid[10]$_DFFE_PP_/CLK   61.9 ps   clknet_leaf_64_core_clk_regs
   u_walks.rsp_lpid[2]$_DFFE_PP_/CLK    61.8 ps   clknet_leaf_64_core_clk_regs
   u_walks.rsp_lpid[6]$_DFFE_PP_/CLK    61.5 ps   clknet_leaf_64_core_clk_regs

Each of the two leaves also clocked a macro: the tree stage hung every
macro's clock pin on the register leaf whose driver stood nearest it
(u_lookup.u_pwc.pwc_tag on leaf 41, u_lookup.u_hgc.hgc_entry_2 on leaf
64). A macro's clock pin is 25 fF in its Liberty view, as much as about
forty register clock pins, and the worst registers stood beside the
macro's pin at the far end of the leaf's wire. The tree stage now gives
each macro a BUFx8 of its own just outside its halo, level with its clock
pin, fed from the net above that nearest leaf, so that the macro keeps the
leaf's number of stages (``flow/cts.tcl``, 4b92d33). The leaf balance then
sets each macro's own leaf to the median arrival, as it does every
register leaf.

Signal slew. place16109's net read 320.07 ps at the global-route stage's
end, after its last slew repair: that repair runs before its own new
routes, and the net's route detoured once routed again. The stage now
reads the final routes again, and while any cell pin is over the repair's
target (80% of the Liberty's 320 ps) it runs the slew repair on them, at
most three times (``flow/global_route.tcl``). The first version counted
with a design-wide max_transition, which also counts ports. It found
scan_out[5] at 361 ps, driven over 185 um of wire round the host bank, a
port that sign-off's slew check does not judge, and the repair left it
unchanged. The count reads cell pins only since c124d7c.

Hold. At global route in the trial, the hold repair stopped at +3.14 ps
(RSZ-0064: unable to repair all hold checks within margin), on
u_walks.rsp_root[24], whose launch clock (a walk's gated branch, 251.1 ps
at FF) stands 72.7 ps ahead of its capture (323.8 ps). A hold buffer
there would cost setup, which the repair's setup margin of 0 forbids. The
ECO stage now has a hold round after its setup rounds (c124d7c). Each data
cell on a path under 12 ps of hold slack at either corner goes one
threshold voltage slower (SL to L, L to R), where the setup slack through
it, read again after each swap, is at least 30 ps. Registers and clock
cells are left alone. On run 20's final database the round took hold from
9.93 to 15.00 ps with 21 swaps, and setup stayed at +13.28 ps.

2. Trial build
==============

The trial ran the tree stage onward from 4b92d33 (ECO stage from c124d7c)
on a copy of run 20's build folder. The copied stages, synthesis through
detailed placement, were skipped because their inputs were unchanged.
Figures at SS (setup) and FF (hold), from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Remarks
   * - tree and its repair
     - +7.59
     - 0
     - +17.55 (FF)
     - 11 macro clock buffers; balance: 736 buffers, 595 sized up, 14
       gates moved
   * - global route, first estimate
     - -140.74
     - -27,722
     - -4.91
     - run 20: -107.01
   * - global route, after two rounds and the slew passes
     - -28.36
     - -33.8
     - +3.14
     - 0 overflow; round 2 added 2 hold buffers (RSZ-0064)
   * - detailed routing (48.5 min, 14 threads, peak 32.7 GB)
     - -47.85
     - -4,055
     - +33.70 (SS), -0.54 (FF)
     - 0 violations
   * - ECO stage
     - +12.35
     - 0
     - +28.36 (SS), +4.39 (FF)
     - 2,885 cells to SLVT; hold rounds 175, 44 and 1 cells slower

The project's STA on the trial's final database, with the views' SPEF:
the worst clock-pin slew at TT was 55.2 ps (u_walks.walks[3].vpn[12], on
a walk's gated leaf), against 78.1 ps in run 20. No macro clock pin was
over 40 ps. The worst signal slew at SS was 301.6 ps (place17879/A),
against 352.9 ps. The trial's LEF and Liberty models went into ``views/``
(2a0aa1d), and sign-off compares them with the clean run's own (section
3).

A fault of the ECO stage's hold round shows in its session's own reports.
The round does not extract again after its swaps, as the setup rounds do,
and the session then reads setup at -1,308 ps after round 1 and -1,429 ps
after round 2. The stage's corner reports extract the saved result again
and read +12.35 ps, as does the project's STA on the final database. The
round's setup check after its first pass read those figures, so its later
swaps were chosen on figures that the extracted reports do not confirm,
and only the extracted reports and sign-off judge the result. The round
should extract again after each pass. It was left as it is for this run,
since changing it would change the ECO stage of the run below.

3. The clean run
================

``make signoff`` ran once in a fresh clone of c124d7c with an empty build
folder, from 14:35 to 17:24 (2 h 49 min). The clone was moved to 2a0aa1d while
detailed routing ran. That commit adds only the trial's views and the
emptied pending list, which no stage reads, so every stage ran on the
inputs of c124d7c, and the sign-off run compared the views that it built
with the trial's. Detailed routing waited for the trial's routing to end,
and global route shared the machine with it. The stages' own figures are
equal to the trial's at every stage, to the last digit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - synthesis to scan insertion
     - 4 min
     - --
     - --
     - --
   * - placement and scan chains
     - 5 min
     - --
     - --
     - --
   * - tree and its repair, with reports
     - 14 min
     - +7.59
     - 0
     - +17.55 (FF)
   * - global route with repair
     - 51 min
     - -28.36
     - -33.8
     - +3.14
   * - detailed routing, with reports
     - 50 min
     - -47.85
     - -4,055
     - +33.70 (SS), -0.54 (FF)
   * - ECO stage, with reports
     - 9 min
     - +12.35
     - 0
     - +28.36 (SS), +4.39 (FF)
   * - fill and GDS
     - 1 min
     - --
     - --
     - --
   * - sign-off lanes
     - 35 min
     - --
     - --
     - --

Detailed routing took 8 iterations to 0 violations (26,453 after the
first) on 14 threads, with a peak of 33.0 GB. It lost 19.5 ps of setup
against global route, and the ECO stage swapped 2,885 cells to SLVT
(3,499 SLVT cells in all). Synthesis gave 51,414 cells, as in run 20.

4. Sign-off
===========

The sign-off run (26 min on 8 threads) ended:

.. code-block:: text

   SIGNOFF PASS kirkoswald_mmu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  slack       63 of 63 items passed
   PASS  clocks      slew/func/TT: 55.165 ps (at most 60), u_walks.walks[3].vpn[12]$_DFF_P_/CLK; 0 of 10038 pins over
   PASS  electrical  slew/func/SS: 0 pins over; worst place17879/A 0.3016 ns (at most 0.32)
   PASS  rebuilt     4 of 4 items passed

Setup was +12.4 ps at SS, +180.4 at TT and +239.9 at FF in func and mbist
(+846.7 ps at SS in shift), and hold +28.36, +19.09 and +4.39 ps at SS, TT
and FF. The rebuilt check compared the views built in this run with the
trial's and passed, so the flow gave the same views from the same inputs
twice. The lock check is not applicable in a clone outside the project's
folder.

``make signoff`` still failed, on the project's own check of the final
layout. core_clk skew over every register and macro clock pin was 89.8 ps
at SS, against 80 (71.3 ps at TT and 61.3 ps at FF passed):

.. code-block:: text

   FAIL  skew/SS: core_clk 89.8 ps over 9803 sinks (11 macros), arrival 394.5 ps at
         u_walks.walks[8].rpn[26]$_SDFFCE_PN0P_/CLK to 484.3 ps at u_walks.rsp_slots[37]$_DFFE_PP_/CLK, limit 80 ps

Run 20 read 73.2 ps there. With the SDC's derates the spread was 80.2 ps
on the routed database (the ECO stage's own count in run 22) and 94.3 ps
on the final one, where the earliest sink, on a walk's gated leaf, had
come 14 ps earlier (428.2 to 414.2 ps). Between the two, only the ECO
stage's swaps changed. Its setup round swaps every L or R cell on its
paths' points, which include the launch clock's tree, and it swapped one
cell more (2,708) than the same round with clock cells left out in run 22
(2,707). Run 22 mends the skew in the ECO stage. Every other project step passed: scan shift through all
17 chains, the four-state reset check on the final netlist, the sustained
IR map and each planted-fault check.
