======================================================================
Run 27: release 1.2's clock tree built again
======================================================================

Run 26 laid release 1.2 out with the flow's tree stage unchanged from
release 1.0, and its tree missed sign-off's clock limits (port-register skew
71.0 ps at SS against 55.6, clock-pin slew 187.3 ps at TT against 60) and the
project's core_clk skew limit (97.7 ps at SS against 80). This run reads
run 26's routed tree, changes the tree stage and the ECO stage's skew rounds,
and runs the flow again from the tree stage on run 26's placed database
(stages up to detailed placement unchanged, their stamps kept). It also
brings the four-state reset bench of release 1.2 in line with its power-on
rule.

1. Run 26's tree, read after routing
====================================

A scratch script (not kept) listed each core_clk leaf net of run 26's final
database with the mean arrival of its registers at SS (5% late derate, the
ECO stage's SPEF), its driver's place and the buffers above it, and compared
them with the same leaves timed on the tree stage's placement estimate.
Routed arrivals lay 37.7 ps below the estimate at the median; the leaves
that came late against that common shift were of two kinds:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Estimate (ps)
     - Routed (ps)
     - Cause
   * - clknet_leaf_37_core_clk_regs (16 registers, u_walks.rsp_root[27]
       among them)
     - 485.9
     - 521.6
     - clkbuf_3_2_0 and clkbuf_5_10_0, each left with one load after the
       removal of idle buffers, stood together at (112, 88) um and fed the
       leaf buffer at (21, 113) um over one wire: 204 um routed, 37 um of it
       on M3, 115 ps
   * - clknet_3_5__leaf of walks 1, 4 and 6 (12 lpid registers each)
     - 486.0 to 488.4
     - 505.0 to 510.6
     - the leaf buffer stood at x = 73 um and its registers at x = 112 to
       120 um: 146 to 169 um of routed leaf wire, and the 100 clock pins
       over 60 ps at TT (worst 187.3 ps at walks[4].lpid[8])

The walks' gated trees have 96 registers each, and the tree builder's log
shows no clustering for them (its H-tree stops at 15 sinks a region), so
their leaf buffers stand at branch points rather than beside their
registers; on run 26's tree database 80 leaves of those trees had their
buffer 15 to 55 um from their registers' centroid. The early end was
u_lookup.u_hgc.u_way_5's capture leaves (421 ps routed, 57 ps under their
estimate), fed over a 126 um wire that the estimate's M5 resistance
overrates.

The global-route estimate was tried as a better predictor on the same tree
(global route of 4_1_cts.odb in a scratch session, 4 threads): it lay
52.7 ps above the routed arrivals at the median, with a spread of the
differences (2nd to 98th percentile) of 54 ps, no closer than the placement
estimate, so the tree is still judged after detailed routing.

2. Changes
==========

- Tree stage (flow/cts.tcl): a buffer that drives only registers and
  stands more than 10 um from their centroid moves there with the tree
  builder's dummy loads, ahead of the leaf balance (66 leaves here); a chain
  of buffers that each drive one load is spread evenly along its wire when
  the wire is longer than 60 um (4 chains, among them clkbuf_3_2_0 and
  clkbuf_5_10_0 over 158 um).
- ECO stage (flow/eco.tcl): a buffer whose sinks all lie late (or early)
  but that is already at its last threshold-voltage step now hands its turn
  to the buffers and gates below it. Run again on run 26's routed database
  in a scratch folder, the rounds took the spread from 120.8 to 92.1 ps at
  SS (the old rounds stopped at 102.5 ps). Each round now logs the latest
  sink and the buffers above it.
- Four-state reset bench (release 1.2's bench patch, scripts/reset_x_check.sh
  --bench): the core reset that starts with the cfg reset lasts until 30.9
  ns after the fall, past the third cfg_clk edge, as specification section
  13.1 asks. On run 26's final netlist the check passes (1,245 samples, none
  unknown), and the planted tests/cases/reset_x_netlist_bad.sed still fails
  it (1,124 unknown samples).

A slew repair after detailed routing, which would size up the drivers of
pins over 300 ps and route their nets again among the kept wires, was tried
on run 26's routed database in a scratch folder and not kept: with 11
drivers sized and their nets unwired, the detailed router's first iteration
had 1,375,227 violations at 30% and 36 GB of memory after 7 minutes (8
threads), as in run 20, and was stopped. On the same database the global
route's estimate gave net15003's worst pin 218.8 ps against 332.1 ps routed,
so the global route stage's slew passes (at 80% of the limit) could not
have seen it; 2,200 pins read over 200 ps there.

3. Stages
=========

The flow ran from the tree stage (``make eco2-gds`` at 604bdb1; the stages
up to detailed placement skipped, their inputs unchanged) on 8 threads, 14
for detailed routing. Setup at SS and hold at SS and FF are from the stages'
own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Remarks
   * - tree and its repair
     - +15.10
     - 0
     - +24.67, +14.96
     - 66 leaf buffers moved, 4 chains spread, 822 balance buffers
   * - global route with repair
     - -20.75
     - -247
     - -15.42
     - 98 minutes; 1 pin over 80% of the slew limit, 0 over it
   * - detailed routing
     - -65.22
     - -8,582
     - +15.60, +10.75
     - 0 violations (26,954 after the first iteration)
   * - ECO stage (0d24857)
     - +18.27
     - 0
     - +15.09, +11.20
     - skew rounds 134.8 to 93.7 ps, 2,196 cells to SLVT, 0 slew
       violations left

The ECO stage first ran with the rounds of b75598a (spread 134.8 to 102.6
ps at SS with derate, setup +19.15 ps, hold +15.87 and +10.28 ps, 3,090
cells to SLVT), stopped at u_walks.walks[0].gppn[14], and then again with
the mixed-branch rule of 0d24857, whose figures are in the table. A third ECO
run with a room of 8 ps and eight rounds was started and stopped before it
finished; its result is not part of this record.

The project's final layout check at SS on the database of 0d24857's ECO
stage (``scripts/check_layout.tcl``, SS only):

.. code-block:: text

   PASS  slvt/share: 3064 of 73322 cells SLVT (4.2%), 474 of 10009 um2 by area (4.7%), limit 25% of cells
   FAIL  skew/SS: core_clk 89.2 ps over 9804 sinks (11 macros), arrival 411.9 ps at
         u_lookup.u_hgc.u_way_5.entry[16]$_DFF_P_/CLK to 501.1 ps at u_walks.walks[0].gppn[14]$_DFFE_PP_/CLK, limit 80 ps

With b75598a's rounds the same check gave 97.7 ps (408.9 to 506.6 ps) and
reported 297.3 ps of slew at clock_balance_360/A, the first balance buffer
of the late branch, which clkbuf_1_0_0 of walks[0]'s progress tree reaches
over about 90 um. All but six sinks lay within 68 ps (5% derate) of each
other on that database: the five registers of clknet_leaf_3 of walks[0]'s
progress tree and u_walks.walks[0].gppn[14] behind three balance buffers.
The leaf balance put delay buffers at the far end of that long feed, where
the placement estimate read the branch early; routed, it is late. Run 26
had the same six sinks late (508.1 and 519.5 ps).

The four-state reset check passes on this run's final netlist with release
1.2's bench (``scripts/reset_x_check.sh --netlist build/eco2/6_final.v
--bench build/eco2/src/tb/kmmu_reset_x_tb.v``).

4. Not run
==========

Sign-off was not run on this layout, nor were its views, the sustained IR
map, the scan shift or port slew checks at TT and FF. The skew limit is
missed, so the layout is not final. What the next run needs: the tree
stage's leaf balance must not put a leaf's delay buffers at the end of a
long single feed (here clkbuf_1_0_0 of walks[0]'s progress tree), or such a
feed needs a repeater; that needs a run from the tree stage (about 3.5
hours here).
