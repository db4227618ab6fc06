======================================================================
Run 28: release 1.2's tree built again, delay buffers along their feeds
======================================================================

Run 27 rebuilt release 1.2's clock tree from the tree stage, and its layout
still missed the project's core_clk skew limit (89.2 ps at SS against 80).
This run first puts run 27's layout through the sign-off clock and
electrical checks, then changes the leaf balance of the tree stage for the
two causes that those checks and run 27's record name, and runs the flow
again from the tree stage (stages up to detailed placement unchanged, their
stamps kept).

1. Run 27's layout in sign-off
==============================

Run 27's final database and GDS were copied in the build folder as
``run27_final`` and judged with ``signoff run
signoff/kirkoswald_mmu_eco2.toml -j 4 --only clocks -D layout=run27_final``
and the same with ``--only electrical`` (PARTIAL runs, not a sign-off):

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.067609 ns (at most 0.05555), u_walks.walks[0].gppn[14]$_DFFE_PP_/CLK at 0.4951, mean 0.4275; 2 of 2525 port registers over
   fail port_skew/func/TT/core_clk: 0.068917 ns (at most 0.05555), u_walks.walks[0].gppn[14]$_DFFE_PP_/CLK at 0.3796, mean 0.3107; 3 of 2525 port registers over
   fail port_skew/func/FF/core_clk: 0.070056 ns (at most 0.05555), u_walks.walks[0].gppn[14]$_DFFE_PP_/CLK at 0.3167, mean 0.2466; 3 of 2525 port registers over
   fail slew/func/TT: 72.91 ps (at most 60), u_walks.walks[4].gppn[26]$_DFFE_PP_/CLK; 1 of 10044 pins over
   (the same in the mbist mode, and the slew item in shift; 15 of 24 clock items passed)
   electrical: 19 of 20 items passed; the one failure is the pending row of run 26's net15003, under which nothing fails any more

So run 27's tree took the clock-pin slew from 100 pins over 60 ps (187.3 ps
worst, run 26) to one pin (72.9 ps), and the port registers from 21 to 26
over the limit to 2 or 3; run 27's ECO stage cleared the signal slew. Both
remaining clock misses lie on balance buffers that the tree stage's leaf
balance placed:

- u_walks.walks[0].gppn[14] (also the late end of the project's skew check)
  hangs on clock_balance_146, which stands beside it at (86.2, 109.1) um
  and is fed through clock_balance_585 and clock_balance_360, both standing
  on it as well, from clkbuf_1_0_0 of walks[0]'s progress tree at (30.9,
  72.4) um: the whole 91 um feed is one wire into a BUFx2.
- u_walks.walks[4].gppn[26] at (24.2, 102.6) um shares clock_balance_193,
  a BUFx3, with gppn[7] at (55.8, 107.2) um; the buffer stood on the first
  sink, gppn[7], so gppn[26] hung 35 um from it.

2. Changes
==========

Both in the leaf balance (flow/clock_balance.tcl), at ff5cc70:

- After a delay buffer is put ahead of a leaf driver, the chain of delay
  buffers above that driver is set at even steps along the feed from the
  branch point when the feed is longer than 60 um. The steps follow one of
  the two L-shaped paths, the first on which none falls on a macro or its
  halo; where both do, a step on a macro goes to the nearest point outside
  the halo. A first version on the straight line found a macro in the way
  of every long feed of walks[0] and left them unchanged; it was stopped in
  the tree stage.
- A delay buffer that takes over a leaf's register pins stands at their
  centroid.

A scratch listing (not kept) of run 27's tree database found 52 feeds over
40 um from a branch point to the first delay buffer; the longest, 90.2 um,
is the one above. In run 28's tree stage the first change spread the delay
buffers above 9 leaf drivers, 5 of them with steps set beside a macro.

3. Stages
=========

The flow ran from the tree stage (``make eco2-gds`` at ff5cc70; the stages
up to detailed placement skipped, their inputs unchanged) on 8 threads, 14
for detailed routing. The figures are the stages' own reports: setup at
SS, hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Remarks
   * - tree and its repair
     - +16.00
     - +27.21, +14.88
     - 889 balance buffers; leaf means 480.7 to 516.5 ps by the placement
       estimate after the tenth round
   * - global route with repair
     - +4.92
     - +23.63 (the stage reports both corners from one session)
     - run 27: -20.75 ps
   * - detailed routing
     - -85.43
     - +15.88, +1.86
     - 0 violations, 50 minutes
   * - ECO stage, six skew rounds (ff5cc70)
     - +17.14
     - +13.03, +9.85
     - skew rounds 124.1 to 91.0 ps (SS, 5% late derate), still gaining
       about 8 ps a round; 7 pins over the slew limit left, all on net15003
   * - ECO stage, up to 16 skew rounds (24c1546)
     - +17.14
     - +13.03, +9.85
     - skew rounds 124.1 to 70.2 ps in nine rounds, stopped with no
       topmost late buffer left; 4,118 SLVT cells; the same 7 slew pins

The latest sink after routing was u_walks.walks[2].vpn[15], on
clknet_3_7__leaf of walks[2]'s request_clk tree, 554.6 ps against a median
of 456.7 ps (SS, derated). The walks[0] progress-tree sinks of run 27 are no
longer at the late end.

The project's final layout check at SS on the database of 24c1546's ECO
stage (``scripts/check_layout.tcl`` with the port-slew item, SS only):

.. code-block:: text

   PASS  slvt/share: 4118 of 72309 cells SLVT (5.7%), 686 of 9935 um2 by area (6.9%), limit 25% of cells
   PASS  skew/SS: core_clk 66.8 ps over 9804 sinks (11 macros), arrival 410.0 ps at u_lookup.u_hgc.u_way_5.entry[47]$_DFF_P_/CLK
         to 476.9 ps at u_walks.walks[2].vpn[15]$_DFF_P_/CLK, limit 80 ps
   PASS  port/slew/SS: 0 of 190 outputs over 320 ps with the SDC's load, worst 183.6 ps at l2_req_data[0]
   (and the outline, keep-out, pin, macro and bank items: all pass)

The same check at TT and FF, on run 28's database copied to a scratch
folder, with the SS session's extraction:

.. code-block:: text

   PASS  skew/TT: core_clk 74.4 ps over 9804 sinks (11 macros), arrival 293.7 ps at u_lookup.u_hgc.u_way_5.entry[47]$_DFF_P_/CLK
         to 368.1 ps at u_walks.walks[2].vpn[15]$_DFF_P_/CLK, limit 80 ps
   FAIL  skew/FF: core_clk 80.8 ps over 9804 sinks (11 macros), arrival 229.2 ps at u_lookup.u_hgc.u_way_5.entry[47]$_DFF_P_/CLK
         to 309.9 ps at u_walks.walks[2].vpn[15]$_DFF_P_/CLK, limit 80 ps
   PASS  port/slew/TT and port/slew/FF: worst 183.6 ps at l2_req_data[0]

The ECO stage's skew rounds judge the slow corner alone, and the far
register of a wide leaf loses more against the faster cells at FF.

4. Sign-off of run 28
=====================

``signoff run signoff/kirkoswald_mmu_eco2.toml -j 8 --out
build/eco2/signoff_run28`` on the database of 24c1546's ECO stage, without
``--record`` (the layout is not final): SIGNOFF OPEN, 26 checks pass; open:
clocks, electrical, rebuilt (views not committed) and record (no row).

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
         fail slew/func/SS: 7 pins over; worst _79016_/B1 0.3248 ns (at most 0.32), _79076_/C1 0.3247 ns (at most 0.32)
         fail slew/func/FF: 6 pins over; worst _79016_/B1 0.3245 ns (at most 0.32), _79076_/C1 0.3243 ns (at most 0.32)
         (the same in mbist and shift)
   OPEN  clocks       19 of 24 items passed
         fail slew/func/TT: 60.087 ps (at most 60), u_walks.walks[5].kind$_DFF_P_/CLK; 1 of 10044 pins over
         fail port_skew/func/FF/core_clk: 0.059804 ns (at most 0.05555), u_walks.walks[2].vpn[15]$_DFF_P_/CLK at 0.3052,
              mean 0.2454; 1 of 2525 port registers over
         (the same in mbist, and the slew item in shift)

Among the checks that pass: slack 54 of 54 items (setup +17.1 ps at SS in
func and mbist, hold +9.8 ps at FF), routing, drc, lvs, ir (1.02% drop,
virus workload), power 89.16 mW, crossings, equiv, gatesim, bench (8.999
cycles a translation, 6 cycles of host-hit latency), coverage (99.78%
lines, 99.75% branches) and mutants (29 of 30, 18 of 20 in control, the
same survivors as before). Sign-off's clock skew figure is 79.3 ps.

The two clock misses both lie on the walks' request_clk leaves
clknet_3_7__leaf: walks[5]'s has five registers and walks[2]'s seven, and
with the leaf buffer at their centroid the far registers still stood 44
and 46 um from it (the leaf buffers moved in run 27). At FF the wire weighs
more against the faster cells, so walks[2].vpn[15], which the ECO stage's
rounds had brought to 476.9 ps at SS, still came 59.8 ps after the port
registers' mean there. The slew miss is net15003 again (a BUFx6f driving
27 loads over 99.9 um; 160 um of routed wire, 69.5 um on M3); the ECO stage
can't change its driver's footprint.

A scratch session (not kept) routed run 28's global-route database again
and estimated the 19 nets over 280 ps after routing: net15003 229.5 ps
against 324.8 routed, net17295 174.5 against 293.3, net15331 129.1 against
293.0, while _22447_ read 317.6 against 289.7. The estimate is no guide at
this margin, so the cause is taken out before routing instead.

5. Changes for the next run
===========================

- Global route stage (flow/global_route.tcl, 1be8117): each signal net with
  more than 16 loads spread over more than 80 um (half-perimeter) is split
  in two along its longer side before routing; the half of the loads
  farther from the driver gets a BUFx6f at their centroid. A scratch
  session on run 28's tree database split 54 nets, net15003 and net16925
  (311.0 ps routed) among them. The scan-enable tree is left out.
- Tree stage (flow/cts.tcl, 67e433a): a leaf buffer that drives only
  registers, one of them more than 30 um away, is split in two along the
  registers' longer side; the buffer keeps one half at its centroid and a
  copy fed from the same net takes the other. In run 29's tree stage this
  split 22 leaves, all of the walks' request_clk trees.

- ECO stage (flow/eco.tcl, 769f3b8): the skew rounds judge the fast
  corner's early arrivals as well as the slow corner's late ones. A buffer
  is swapped when its sinks lie late (or early) at either corner and on the
  other side at neither, and the rounds end when both spreads are within
  70 ps. Rerun on run 28's routed database in a scratch folder (not the
  flow's build folder), the rounds went from 124.1 ps (SS) and 89.3 ps (FF)
  to 67.0 and 72.6 ps, both derated, in ten rounds; setup and hold stayed
  at +17.14 and +12.50 ps (fast corner), and the layout check at FF read
  79.4 ps (walks[2].vpn[15] still the latest sink) against 80.8 before.

Run 29 was started from the tree stage at 67e433a, before the ECO stage's
change, which its ECO stage will read when it gets there; it had not
finished when this record was written.

6. Not run
==========

The views, the sustained IR map, the scan shift and the four-state reset
check on the final netlist were not run on run 28, since its layout misses
sign-off and is not final.
