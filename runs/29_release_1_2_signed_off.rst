=====================================================================
Run 29: release 1.2 with split leaves and split wide nets, signed off
=====================================================================

Run 28's layout missed sign-off on two clock items and one net's slew
(run 28's record). This run builds release 1.2's layout again from the tree
stage with the three changes that run 28's record names, puts it through
sign-off and the project's final checks, and releases it.

1. Changes since run 28
=======================

- Tree stage (flow/cts.tcl, 67e433a): a leaf buffer that drives only
  registers, one of them more than 30 um away, is split in two along the
  registers' longer side. Here it split 22 leaves, all of the walks'
  request_clk trees (``cts: ... split, N registers on clock_leaf_split_N``
  in the tree stage's log).
- Global route stage (flow/global_route.tcl, 1be8117): each signal net with
  more than 16 loads over more than 80 um (half-perimeter) is split in two
  before routing, the far half on a BUFx6f at its loads' centroid. Here it
  split 54 nets.
- ECO stage (flow/eco.tcl, 769f3b8): the skew rounds judge the fast
  corner's early arrivals as well as the slow corner's late ones.

The stages up to detailed placement were skipped with their inputs
unchanged; the flow ran from the tree stage (``make eco2-gds`` at 67e433a,
the ECO stage read at 769f3b8) on 8 threads, 14 for detailed routing.

2. Stages
=========

The figures are the stages' own reports: setup at SS, hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Remarks
   * - tree and its repair
     - +15.69
     - +21.05, +14.88
     - 915 balance buffers; leaf means 458.7 to 509.2 ps by the placement
       estimate after the tenth round (779 leaves)
   * - global route with repair
     - -56.73
     - +23.30 (both corners from one session)
     - 54 nets split; 0 pins over 80% of the slew limit on the final routes
   * - detailed routing
     - -75.71
     - +8.47, -4.89
     - 0 violations, 52 minutes
   * - ECO stage
     - +11.67
     - +24.28, +5.91
     - skew rounds from 131.1 to 75.2 ps late at SS and from 70.4 to
       56.1 ps early at FF (both 5% derated) in six rounds, the last with
       no buffer left to swap; 1 slew pin before repair, 0 after; 3,540
       SLVT cells

Run 28's global route had read +4.92 ps; the splits' new buffers cost this
run about 60 ps there, which the ECO stage's SLVT rounds recovered (2,859
cells swapped in three rounds).

3. The project's final layout check
===================================

``scripts/check_layout.tcl`` with the port-slew item on run 29's final
database, at SS, then at TT and FF with the SS session's extraction:

.. code-block:: text

   PASS  slvt/share: 3540 of 71781 cells SLVT (4.9%), 596 of 9897 um2 by area (6.0%), limit 25% of cells
   INFO  utilization/final: 60.0% (22751 of 37906 um2, fillers left out)
   PASS  skew/SS: core_clk 71.6 ps over 9804 sinks (11 macros), arrival 405.8 ps at u_walks.walks[9].step[2]$_SDFFCE_PP0P_/CLK
         to 477.4 ps at u_walks.walks[4].gppn[7]$_DFFE_PP_/CLK, limit 80 ps
   PASS  skew/TT: core_clk 56.0 ps over 9804 sinks (11 macros), arrival 285.6 ps at u_lookup.u_hgc.u_way_5.entry[24]$_DFF_P_/CLK
         to 341.6 ps at u_walks.walks[4].gppn[7]$_DFFE_PP_/CLK, limit 80 ps
   PASS  skew/FF: core_clk 60.9 ps over 9804 sinks (11 macros), arrival 218.2 ps at u_lookup.u_hgc.u_way_5.entry[24]$_DFF_P_/CLK
         to 279.0 ps at u_walks.walks[7].root[15]$_DFF_P_/CLK, limit 80 ps
   PASS  port/slew/SS: 0 of 190 outputs over 320 ps with the SDC's load, worst 202.5 ps at l2_req_data[1]
   (TT and FF: the same port slew; outline, keep-out, pin, macro and bank items: all pass)

4. Sign-off of run 29 without --record
======================================

``signoff run signoff/kirkoswald_mmu_eco2.toml -j 8 --out
build/eco2/signoff_run29`` at 6d1f82c, with run 28's pending rows still in
place: SIGNOFF FAIL, 26 checks pass; clocks and electrical failed only on
their pending rows, under which nothing failed any more; rebuilt and record
open (views not yet committed, no row in the record).

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row kirkoswald_mmu_eco2:electrical: remove the row
   FAIL  clocks       24 of 25 items passed
         fail pending/*: nothing fails under the pending row kirkoswald_mmu_eco2:clocks: remove the row

   port_skew/func/SS/core_clk: 0.05515 ns (at most 0.05555), u_walks.walks[4].gppn[7]$_DFFE_PP_/CLK at 0.4709, mean 0.4158
   port_skew/func/TT/core_clk: 0.035494 ns, u_walks.walks[4].gppn[7]
   port_skew/func/FF/core_clk: 0.035624 ns, u_walks.walks[1].root[9]
   slew/func/TT: 41.832 ps (at most 60), u_walks.walks[7].root[15]$_DFF_P_/CLK; 0 of 10044 pins over
   slew/func/SS: 0 pins over; worst _62769_/A2 0.3146 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst _73711_/A2 0.2791 ns (at most 0.32)
   setup/func/SS: 0.011666 ns, u_core_rst.stage2$_DFF_P_/QN to u_walks.walks[9].u_request_gate.u_icg/ENA
   hold/func/FF: 0.005905 ns, miss_req_data[75] to u_walks.walks[7].root[15]$_DFF_P_/D

The other checks pass: slack 54 of 54 items (setup +11.7 ps at SS in func
and mbist, hold +5.9 ps at FF), routing, drc, lvs, ir (1.01% drop, virus
workload), power 89.04 mW, crossings, equiv, gatesim, bench (8.999 cycles a
translation, 6 cycles of host-hit latency), coverage (99.78% lines, 99.75%
branches), mutants (29 of 30, 18 of 20 in control, the same three
survivors) and the rest. Sign-off's clock skew figure is 72.3 ps.

The port-register skew at SS passes by 0.4 ps, on walks[4].gppn[7], the
late end of the project's skew check as well. The splits cleared the misses
of run 28: the far registers of the split request_clk leaves no longer lie
at the late end, and net15003's loads are driven from two buffers.

5. Release
==========

After section 4, the views were written from run 29's final database
(``make eco2-views``) and committed, and release 1.2's pending rows were
removed (3977c9f). Sign-off refuses ``--release`` together with
``--record`` ("CI and releases compare figures with the record; write it in
a run of your own"), so the Makefile gained ``eco2-signoff-release``
(889a14c).

``make signoff`` at 889a14c then ran the views (unchanged, skipped), the
whole sign-off run with ``--record`` on 8 threads, the sustained IR map on
4 and the project's final checks on 3, in three lanes; every step passed:

.. code-block:: text

   SIGNOFF STEP PASS eco2-views (6 s)
   SIGNOFF STEP PASS eco2-check-layout (345 s)
   SIGNOFF STEP PASS eco2-check-layout-bad (122 s)
   SIGNOFF STEP PASS eco2-scan-shift (118 s)
   SIGNOFF STEP PASS eco2-scan-shift-bad (123 s)
   SIGNOFF STEP PASS eco2-ir-sustained (717 s)
   SIGNOFF STEP PASS eco2-reset-x-netlist (34 s)
   SIGNOFF STEP PASS eco2-reset-x-netlist-bad (47 s)
   SIGNOFF STEP PASS eco2-reset-assert (18 s)
   SIGNOFF STEP PASS eco2-reset-assert-bad (14 s)
   SIGNOFF STEP PASS reset-assert-release-1.0 (14 s)
   SIGNOFF STEP PASS eco2-signoff-run (2449 s)
   SIGNOFF PASS kirkoswald_mmu_eco2: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (record: 16 figures were written to runs/signoff.csv, not compared)

The project's checks in that run: core_clk skew as in section 3; scan shift
through 17 of 17 chains (10,040 scan flops, 772 shift cycles) and its five
planted breaks caught; the four-state reset check on the final netlist
(1,245 samples of the control outputs, none unknown) and its planted fault
caught; the reset assertion check on release 1.2's netlist, its planted
fault and release 1.0's netlist (3,101 and 246 endpoints beyond the first
stages) as before. The sustained workload reads 83.99 mW and 0.99% static
drop (VDD 6.18 mV at pwc_tag, VSS 6.23 mV at pwc_data); the virus workload
89.04 mW and 1.01%. runs/ir_virus_*_run29.png and
runs/ir_sustained_*_run29.png are the maps (``scripts/ir_map.py``).

The recorded figures were committed at d17327b, and ``make
eco2-signoff-release`` (``signoff run signoff/kirkoswald_mmu_eco2.toml -j 8
--release --out build/eco2/signoff_release``) at d17327b gave:

.. code-block:: text

   SIGNOFF PASS kirkoswald_mmu_eco2: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check comparing this run's figures with runs/signoff.csv
and passing. Release 1.2 is d17327b.

``make eco2-gds`` and then ``make signoff`` ran from an empty build folder
in a clean clone of 889a14c, beside the runs above. The synthesized
netlist, all 14 stage databases (2_1_floorplan to 6_final), 6_final.v and
6_final.def equal run 29's byte for byte (cmp); the extracted SPEF files
differ only in their *DATE line (diff), and the GDS equals run 29's record
by record but for the 216 timestamp records of its library and structure
headers (compared by a scratch Python reader, not kept). Every step of that
``make signoff`` passed (2,744 s), and its sign-off run gave ``SIGNOFF PASS
kirkoswald_mmu_eco2: 28 passed; not applicable: lock, frozen, antenna,
levels, faults, record`` (the lock check has nothing to compare outside the
project's own folder) and wrote runs/signoff.csv equal to the committed
file.

6. Not run and weaknesses
=========================

- The port-register skew at SS passes by 0.4 ps and hold at FF by 5.9 ps;
  the flow's own margins were not raised for them.
