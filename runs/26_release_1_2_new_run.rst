======================================================================
Run 26: release 1.2, four RTL mends in a new run of the flow
======================================================================

Tests at the ports against the requirements and the specifications found
four faults in the RTL of releases 1.0 and 1.1, and one mode in which a
register's switching was never timed (design review, F1 to F5). Release
1.2 mends them in the RTL patch eco/eco2_rtl.patch, applied after ECO 1's,
and lays the block out again with a new run of the flow on the patched RTL.

1. RTL and bench
================

.. list-table::
   :header-rows: 1

   * - Finding
     - Mend (eco/eco2_rtl.patch)
     - Test
   * - F1, configuration after a cfg reset alone
     - kmmu_cfg_regs: hpt_written records HPT_BASE_LO, HPT_BASE_HI and
       HPT_SIZE written since the cfg reset, and a write-started transfer,
       with any reload behind it, waits until all three are set
     - +test=cfg_reset, 7 cases
   * - F2, pending BIST run
     - kmmu_mbist: STATE_WAIT returns to STATE_IDLE and clears pending while
       the start request is low
     - +test=mbist, 8 cases
   * - F3, STATUS after a cfg reset
     - kmmu_cfg_regs: u_config_loaded_sync and u_core_up_sync take no cfg
       reset
     - +test=cfg_reset, 12 cases
   * - F4, reset assertion
     - kmmu_reset_sync: stage1 samples the pin and stage2 samples stage1 on
       the domain's clock, with no asynchronous clear
     - scripts/reset_assert_check.tcl
   * - F5, BIST select timing
     - flow/sdc/mbist.sdc leaves u_mbist.active free
     - sign-off slack in the mbist mode

Every new bench case failed on release 1.1's RTL with the bench patch
applied (cfg_reset ended with 88 errors and mbist with 24, the other ten
runs passed) and passed on release 1.2's. Examples from the failing runs:

.. code-block:: text

   case A:  status 0 (translated with the removed rpn), expected a host fault
   case B:  16 to 18 errors a round, e.g. wrong response ... got status 2 ... expected status 0
   STATUS:  first reg_ack gave 00000000
   cancel:  miss_req_ready low until 2588 cycles from the reg_ack

The sampled assertion moves the ports' fall from the first to the third
edge of the reset, so four existing runs failed on release 1.2's RTL with
ECO 1's bench (latency 2, core_reset 7, cfg_reset 6 and resets 926 errors,
for example ``miss_req_ready high in core reset``). The bench patch moves
those checks to the third edge, as the interface specification, section 5,
now states, and the runs pass again on release 1.1's RTL as well.

The reset assertion check runs OpenSTA on the synthesized netlist with the
preset and clear arcs enabled, so an asynchronous assertion is followed
through the synchronizer's clear pins, and fails if a raw reset reaches any
register pin other than its first stage:

.. code-block:: text

   release 1.0 (build/flow/synth.v):
   FAIL  core_rst_n: reaches 3101 endpoints beyond u_core_rst.stage1$_DFF_PN0_ (3080 D, 20 ENA, 1 RESETN)
   FAIL  cfg_rst_n: reaches 246 endpoints beyond u_cfg_rst.stage1$_DFF_PN0_ (245 D, 1 RESETN)
   release 1.2 (build/eco2/synth.v):
   PASS  core_rst_n: reaches only u_core_rst.stage1$_DFF_P_/D on core_clk
   PASS  cfg_rst_n: reaches only u_cfg_rst.stage1$_DFF_P_/D on cfg_clk
   INFO  u_core_rst.stage2: 3100 timed endpoints, latest arrival 434.1 ps, worst setup slack 630.8 ps

A zero-delay simulation cannot show the fault, and no gate-level simulation
with the reset asserted just before an edge was run.

On release 1.2's sources, sign-off's bench passed 16 of 16 items (sustained
rate 8.999 cycles, 16.051 with pwc_off at 1), mutants 29 of 30 and 18 of 20
of control (the three survivors of release 1.0, none in the new logic; the
mutant on hpt_written was caught), and coverage 99.78% of lines and 99.75%
of branches, every new line and branch covered (``make eco2-bench``,
``eco2-mutants``, ``eco2-coverage``; CI of ade64e0, 17 of 17 steps in 40
minutes on a clean clone with an empty environment and HOME).

2. A new run, not an ECO
========================

An ECO on release 1.1's database needs that database first: release 1.0's
flow and ECO 1's detailed reroute of every net, about 4.5 hours here, and
then a second full reroute, since the held-wire route of changed nets did
not converge on this block (runs 24 and 25). The mends change both reset
synchronizers, whose outputs fan out to about 3,100 register endpoints. A
new run of the flow takes about 3 hours and needs no keep list, so release
1.2 is laid out from its own synthesis. ECO 1's scripts stay in eco/ and
run from the Makefile of fc37cbd.

The flow gained two changes:

- The scan chains are stitched after buffer_ports, so each scan output
  shared its chain's last flop with functional loads and had no buffer of
  its own. In the first attempt's tree database scan_out[5]'s driver stood
  191.8 um from its pin (release 1.0: 328.5 ps of port slew at SS over 185
  um). ``buffer_bare_outputs`` in flow/port_buffers.tcl now gives every
  output port without a buffer a BUFx4 (17, the scan outputs, not the
  tied-low l2_req_data[2:0]), which place_port_buffers sets beside its
  pin. The first attempt was stopped in global route for this and restarted
  from detailed placement.
- With the synchronizers sampling the pins, each raw reset reaches the D pin
  of its first stage, which set_max_delay bounds but check_setup lists as
  unconstrained. check_constrained (flow/load.tcl) now takes those two pins
  off its list once report_checks shows them timed by the path delay, and
  it still fails without the bound (seen on a copy of common.sdc with the
  set_max_delay removed).

3. Stages
=========

The run started from an empty build folder on the sources of 3dff2d8 (the
bench patch, which no stage reads, followed in fcafe7f). The first attempt
was stopped in global route for the port buffers, and make restarted from
detailed placement, the earlier stages' stamps unchanged. CI and a few
timing sessions shared the cores during global route. Setup is at SS and
hold at SS and FF, from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Remarks
   * - synthesis
     - 7 min
     - --
     - --
     - --
     - 55,206 cells by the flow's count (51,414 in release 1.0)
   * - floorplan to scan chains
     - 5 min
     - --
     - --
     - --
     -
   * - detailed placement
     - 3 min
     - -73.2 ideal
     - -9,919
     - --
     - 17 port buffers added, 368 set beside their pins
   * - tree and its repair
     - 10 min
     - +17.57
     - 0
     - +25.18, +15.10
     -
   * - global route with repair
     - 91 min
     - -44.51
     - -50
     - +1.83
     - 0 overflow; round 1 routed again in full after GRT-0116
   * - detailed routing
     - 84 min
     - -81.24
     - -12,551
     - +19.82, -0.32
     - 0 violations after 8 iterations (26,528 after the first), 14 threads
   * - ECO stage
     - 11 min
     - +11.04
     - 0
     - +16.83, +4.39
     - skew rounds 120.8 to 102.5 ps, 3,836 cells to SLVT, 9 slew violations left
   * - fill and GDS
     - 5 min
     - --
     - --
     - --
     -

The routed worst path before the ECO stage shows where the margin went:
u_lookup.group_done to u_walks.rsp_root[21] launches at 505.0 ps of clock
latency and captures at 391.7 ps, so 113 ps of the -81.2 ps is skew.

.. code-block:: text

   Startpoint: u_lookup.group_done$_SDFF_PN0_
   Endpoint: u_walks.rsp_root[21]$_DFFE_PP_
                         505.0  505.0   clock network delay (propagated)
        29   43.7   62.6   34.8 1296.8 v place13961/Y (BUFx6f_ASAP7_75t_L)
         1    0.8   22.6  163.2 1460.0 v _73750_/Y (OA21x2_ASAP7_75t_L)
                         391.7 1502.7   clock network delay (propagated)
                                 -81.2   slack (VIOLATED)

The ECO stage's skew rounds took the spread of core_clk's registers from
120.8 to 102.5 ps at SS and then found no buffer left to swap, and its
threshold-voltage rounds met setup. Nine pins of one net stay over the slew
limit: place15003 (BUFx6f at x = 63.9 um) drives 28 loads about 55 um
east, and its far loads read 331.0 ps at SS (limit 320). A larger driver or
a split changes a footprint and needs a route, which the ECO stage does not
make.

The project's final layout check at SS (``make eco2-check-layout``):

.. code-block:: text

   PASS  slvt/share: 4516 of 72271 cells SLVT (6.2%), 737 of 9932 um2 by area (7.4%), limit 25% of cells
   INFO  utilization/final: 60.1% (22786 of 37906 um2, fillers left out)
   FAIL  skew/SS: core_clk 97.7 ps over 9804 sinks (11 macros), arrival 400.2 ps at
         u_lookup.u_hgc.u_way_5.entry[0]$_DFF_P_/CLK to 497.9 ps at u_walks.rsp_root[27]$_DFFE_PP_/CLK, limit 80 ps
   INFO  port/slew/SS: scan_out[5] 50.5 ps
   PASS  port/slew/SS: 0 of 190 outputs over 320 ps with the SDC's load, worst 184.8 ps at l2_req_data[0]

The port buffers did what they were for: scan_out[5] reads 50.5 ps at SS
(328.5 ps in release 1.0), and the worst output 184.8 ps (256.0 ps at
scan_out[13] in release 1.1). The tree did not: run 21's tree, on release
1.0's netlist, spread its registers over 89.8 ps before the skew round and
67.6 ps after it.

4. Sign-off
===========

``signoff run signoff/kirkoswald_mmu_eco2.toml -j 8 --out
build/eco2/signoff_run26`` ran at ade64e0 on the final database, without
``--record``, since the layout was not going to be final. Its lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 9 pins over; worst _79016_/B1 0.3321 ns (at most 0.32)
   FAIL  clocks       15 of 24 items passed
           fail port_skew/func/SS/core_clk: 0.071011 ns (at most 0.05555), u_walks.rsp_root[27]$_DFFE_PP_/CLK
           fail slew/func/TT: 187.26 ps (at most 60), u_walks.walks[4].lpid[8]$_DFF_P_/CLK; 100 of 10044 pins over
   ERROR rebuilt      0 of 1 items passed
           error run: rebuilt.committed: there is no file views/kirkoswald_mmu_eco2.lef
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for kirkoswald_mmu_eco2: run once with --record, and commit it
   figures: ... synth_cells=55195 cell_area_um2=9931.6 wire_length_um=8.1166e+05 power_mw=89.193
            setup_slack_ns=0.011044 hold_slack_ns=0.004386 timed_endpoints=74766 exceptions=14
   SIGNOFF FAIL kirkoswald_mmu_eco2 (not signed off): 26 passed; failed: clocks, electrical, rebuilt, record;
   not applicable: frozen, antenna, levels, faults

The slack check covers the mbist mode with the BIST select free, so the
paths from u_mbist.active are met at 1.111 ns (F5). The rebuilt check has
nothing to compare, because release 1.2's views are not committed while the
layout is not final, and the record check fails because the run was made
without ``--record``. The clock failures and the skew of the project's check
have one cause, the tree of this run: the latest registers are the walk
table's response registers and the worst clock-pin slew is on a walk's
registers, so the tree must be built again before release 1.2 can be signed
off. The flow's tree stage, its skew round and its settings came from runs
on release 1.0's netlist (runs 17, 21 and 22), and this is the first tree on
another netlist.

The project's other checks on the final netlist:

.. code-block:: text

   scan_shift: 772 shift cycles, 10040 of 10040 scan flops on chains
   scan_shift: PASS
   RESET_X FAIL: miss_req_ready is x at 18.887 ns
   RESET_X FAIL: 1130 unknown samples of 1265
   reset_x_check: FAIL: a control output is unknown after reset

The four-state bench asserts both resets at 2 ns and releases the core
reset at 10.9 ns. With sampled assertion the cfg domain enters reset at the
third cfg_clk edge after its pin, 23.7 ns here, so the core leaves reset
first and reads cfg flops (the BIST start and the handshake levels) that
nothing has set yet. A scratch copy of the bench that holds both resets for
40 ns, as the main bench does, passed on the same netlist:

.. code-block:: text

   RESET_X PASS: 1237 samples of the control outputs, none unknown

The specification (section 13.1) and the integration notes (section 5) now
require a core reset that starts with a cfg reset to last until 3 cfg_clk
cycles after cfg_rst_n falls. The four-state bench is still release 1.0's,
so the check fails and is listed in signoff/pending.

5. Not run, and weaknesses
==========================

- The bench assumes that the first edge after a reset pin falls samples it.
  The case in which that edge comes too close to the fall, and every step is
  one edge later, rests on reading the RTL.
- A core reset between a cfg reset and the rewrite, which holds the reload
  behind a waiting write, is neither tested nor modelled by the bench.
- The cfg_reset run uses one seed, and with it both rounds that write CTRL
  first wrote pwc_off 0.
- The bench cannot look inside the design, so "no run started" after a
  cancel is shown by miss_req_ready, the hit latency of the cached pages and
  BIST_CTRL alone.
- Release 1.2's views were built (``make eco2-views``) and not committed.
  The sustained workload's IR map, ``--record``, ``--release`` and one
  ``make signoff`` at a single commit were not run.
- Whether the unknown cfg levels at power-on could reach a port in silicon
  was judged by reading the RTL only.
