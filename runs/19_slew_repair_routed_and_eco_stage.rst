=====================================================================
Run 19: the last slew repair routed, and the ECO stage on the block
=====================================================================

Run 18 section 3 added a last slew repair to the global-route stage
(de413f3) and judged it at global route only. This run routes that global
route in detail, runs the ECO stage on the routed block for the first
time since run 11, with the port buffers set beside their pins
(da31a64). The ECO stage's result was far worse than its input (section
2), so the routed database was filled and streamed without it and signed
off with ``make signoff ECO=0`` in lanes (e6da571; section 3). Section 4
gives the lanes' times, and section 5 tries the port-buffer placement at
the detailed-placement stage.

The RTL is 61999d8 and the grid 302918b, as in runs 16 to 18. The
placement, tree and global route are run 17's tree database
(``4_1_cts.odb``, flow of f904f14) through the global-route script of
de413f3.

1. Global route and detailed routing
====================================

The global-route stage of de413f3 on run 17's tree database is run 18's
section 3 trial (8 threads, 56 minutes), copied into the build as the
stage's result, since its inputs are the same files. Detailed routing
(``make route``, 14 threads, with a CI run beside it at low priority
for its first half hour): 1 hour 15 minutes,
32.7 GB at its peak, 0 violations, 740,519 um of wire and 829,422 vias.

The flow's own extraction of each stage (``make route``'s and ``make
eco``'s corner reports; the ECO stage's first figures load both corners in
one session):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Slew pins over at SS
   * - global route, after the last slew repair (run 18, section 3)
     - -50.41
     - -267.3
     - +22.77 (FF)
     - 0
   * - detailed routing
     - -65.72
     - -1,147.6
     - -11.67 (SS), -10.41 (FF)
     - 1 (ECO stage's count)
   * - run 18's detailed routing, for comparison
     - -58.21
     - -1,097
     - -14.83 (SS), -12.95 (FF)
     - 14 (sign-off)

The last slew repair took the routed slew misses from 14 pins to 1 by the
flow's count, and detailed routing again lost setup against global route:
15.3 ps of WNS here, 7.8 in run 18.

2. The ECO stage
================

The ECO stage (``flow/eco.tcl``) now first sets each port buffer beside
its pin (``flow/port_buffers.tcl``): in run 18, 184 of the 676 cells on
port nets stood more than 20 um from the pin, up to 180 um, so the top's
driver drove the input wires and the timing models left the output wires
out. The nets of every cell that this or its legalisation moved get
placement estimates in place of their extracted parasitics: the estimator
crashed on a single net (in computeAverageCutResistance) until it had
estimated the whole block once, so the stage does that before it reads
the SPEF. Setup repair now keeps a margin of 20 ps (5 before) for the
reroute. From the stage's log:

.. code-block:: text

   worst slack max -65.72            (routed, both corners in one session)
   worst slack min -13.52
   eco: 1 slew violations before repair
   port buffers: 299 moved beside their pins
   eco: 1113 nets of moved cells estimated again
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0037] Found 367 long wires.
   [INFO RSZ-0038] Inserted 387 buffers in 373 nets.
   worst slack max -43.15
   [INFO RSZ-0094] Found 430 endpoints with setup violations.
   [INFO RSZ-0051] Resized 211 instances: 23 up, 1 up match, 0 down, 187 VT
   [INFO RSZ-0043] Swapped pins on 8 instances.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 4321 nets on changed instances
   eco: wires of 64463 nets removed

The repair's own estimate read +20.1 ps of setup in its last row
and +10.9 ps of hold. Legalisation moved cells up to 36.7 um. The stage
then routed the whole block again from its guides (14 threads, 1 hour 22
minutes, 35.3 GB at its peak, 0 violations). The result is far worse than
its input, by the stage's own corner reports:

.. code-block:: text

   eco slow: worst slack max -264.20
   eco slow: tns max -10000.39
   eco slow: worst slack min -124.59
   eco fast: worst slack min -150.49
   core_clk setup skew 325.1 ps, hold skew -327.0 ps (SS; routed input: 332.8 and 206.3)

Two kinds of damage, read on the paths and on the nets' parasitics (both
databases kept in the build's cache):

- The clock branch of walk context 7's progress gate arrives about 200 ps
  late (u_walks.walks[7].gppn[32]/CLK at 697.1 ps, against about 500 ps for
  the latest register before). The stage from
  clkbuf_0_u_walks.walks[7].progress_clk (66.1 fF) to clock_split_21/Y
  takes 273.2 ps. The worst hold paths (-124.6 ps at SS) are scan shift
  paths into that branch's registers.
- Signal wires detour. The 100 um wire split put wire30235 (BUFx16f) at
  (63.8, 94.8) um to drive three loads up to (124.1, 126.6) um: about 92
  um of half-perimeter, routed with 52.5 fF and 11.5 kohm (summed over
  its resistors), and the path's row of place15642, one of those loads,
  takes 339.9 ps; the worst setup path
  (-264.2 ps) runs through it. On the routed input the whole five-load net
  it split had 48.6 fF.

So the whole-block reroute, in a session of its own, routes clock and
signal nets worse than the routing stage did. The two differ in their
guides: the routing stage takes the global-route stage's, with its layer
capacities and its clock routes; the ECO stage takes those of its own
incremental global route in a new session, and removes the clock nets'
wires with the rest. Which of these causes the detours is not traced. The
ECO stage's result is not used: the routed database was filled and signed
off as it stands (``make gds ECO=0``, section 3).

On run 18's routed database the same script (margin 5 ps, in a scratch
folder, stopped before routing) moved 299 port buffers, estimated 1,113
nets again, and its estimates read setup -58.2 to +5.0 ps, hold -14.8 to
+11.5 ps and slew pins 14 to 0; miss_req_data[23]'s port net went from
13.2 fF to 1.1 fF once its input buffer stood at the pin.

3. Sign-off of the routed database
==================================

``make gds ECO=0`` (fill and GDS of the routed database), then ``make
signoff ECO=0`` from commit e6da571 (lanes of section 4). The sign-off run
(``signoff run --record``, 8 threads, 49 minutes):

.. code-block:: text

   SIGNOFF OPEN kirkoswald_mmu (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19
     - Run 18
     - Limit
   * - Setup, SS, func and mbist
     - -65.7 ps (u_l2.r1_id[0] to u_walks.miss_rsp_data[57]); 101 of
       21,359 endpoints in func, TNS -1.148 ns
     - -58.2 ps, 85 endpoints, -1.10 ns
     - 0
   * - Setup, TT / FF / shift at SS
     - +122.4 / +204.9 / +833.4 ps
     - +137.0 / +218.3 / +834.5 ps
     - 0
   * - Hold, every mode
     - -11.7 (SS), -8.9 (TT), -10.4 ps (FF); 2 endpoints (miss_req_data[23]
       to u_walks.walks[9].ctx[6] and walks[4].ctx[6])
     - -14.8 / -11.8 / -13.0 ps, the same 2 endpoints
     - 0
   * - Signal slew
     - 1 pin at SS (place16206/A, 320.7 ps, on place16207's net); 0 at TT
       and FF
     - 14 pins at SS, 4 at TT, 5 at FF; worst 379.9 ps
     - 320 ps
   * - core_clk port registers from the mean
     - 44.4 / 40.9 / 37.8 ps at SS / TT / FF; 0 of 2,524 over
     - 46.4 / 39.9 / 36.5 ps
     - 55.6 ps
   * - Clock-pin slew at TT
     - 59.2 ps (u_lookup.res_entry[14]); 0 of 10,038 pins over
     - 58.9 ps
     - 60 ps
   * - Power, virus workload
     - 87.85 mW
     - 87.85 mW
     - --
   * - IR drop, virus
     - VDD 1.00% (6.31 mV at u_lookup.u_pwc.pwc_tag.u_macro, 38.5, 87.2 um);
       VSS 1.11% (7.01 mV at clkbuf_5_7_0_core_clk_regs, 121.8, 29.2 um)
     - VDD 1.00%, VSS 1.12%
     - 2.4%
   * - IR drop, sustained (``make ir-sustained``, 4 threads)
     - VDD 0.99% (6.25 mV, same macro); VSS 0.99% (6.21 mV, same buffer);
       84.23 mW
     - VDD 0.99%, VSS 0.99%; 84.23 mW
     - 2.4%

Also pass: lock, size, structure, design, crossings, grid, equiv,
placement, lvs, coverage, bench, parasitics, corners, macros, power,
gatesim (24 of 24 on the final netlist, memory BIST among them),
exceptions, constrained, clocks, sdc, routing, drc, ir, mutants, rtl and
goals. The rebuilt check passed one second into the run, before the views
lane had written this database's views, so it compared the committed
models (run 18's) with older built ones. Run on its own afterwards
(``signoff run --only rebuilt``) it fails: the three committed Liberty
models differ from this database's in 1,146 to 1,214 entries (inv_valid's
setup 205.6 against 202.2 ps at SS), and the LEF is the same. The views
are still run 18's; ``make signoff`` now builds the views before the
sign-off run in its lane (4884ed4).

``make views`` fails its own model check again, as in run 18: 12 reg_rdata
clock-to-output arcs at SS, the model up to 37.8 ps below STA
(reg_rdata[22]: 249.6 against 287.4 ps). The port buffers of this
database are where run 17's placement put them; only the ECO stage moved
them (section 2).

The project's checks, from the same ``make signoff``:

.. code-block:: text

   PASS  skew/SS: core_clk 69.0 ps over 9803 sinks (11 macros), arrival 412.4 to 481.5 ps, limit 80 ps
   PASS  skew/TT: core_clk 56.2 ps over 9803 sinks (11 macros), arrival 299.5 to 355.6 ps, limit 80 ps
   PASS  skew/FF: core_clk 53.3 ps over 9803 sinks (11 macros), arrival 233.4 to 286.7 ps, limit 80 ps
   PASS  slvt/share: 546 of 67002 cells SLVT (0.8%)
   INFO  utilization/final: 58.9% (22332 of 37906 um2, fillers left out)
   check-layout-bad: every planted fault failed the check, as it must
   scan_shift: 772 shift cycles, 10034 of 10034 scan flops on chains; 17 of 17 chains PASS
   scan_shift_bad: scan_shift.sh failed chains 2, 5, 7, 9 and 12, as it must
   reset_x_check: PASS (netlist); FAIL on tests/cases/reset_x_netlist_bad.sed, as it must

So the last slew repair at global route took the routed slew misses from
14 pins to 1, which is 0.7 ps over the limit on a net that run 18 already
named (place16207's). Setup lost 7.5 ps against run 18 and the hold misses
are the same two port paths, 3.1 ps smaller.

4. make signoff in lanes
========================

.. code-block:: text

   SIGNOFF STEP PASS check-layout (527 s)
   SIGNOFF STEP PASS check-layout-bad (189 s)
   SIGNOFF STEP PASS scan-shift (199 s)
   SIGNOFF STEP PASS ir-sustained (998 s)
   SIGNOFF STEP PASS scan-shift-bad (176 s)
   SIGNOFF STEP PASS reset-x-netlist (49 s)
   SIGNOFF STEP PASS reset-x-netlist-bad (52 s)
   SIGNOFF STEP FAIL views (1074 s)
   SIGNOFF STEP PASS signoff-run (2955 s)

The whole target took 49 minutes 18 seconds, the sign-off run's own time;
one after another the steps add up to 104 minutes. The views lane followed
the sustained IR map here; it now runs first, ahead of the sign-off run
(4884ed4), which adds its 18 minutes to that lane.

5. Port buffers at detailed placement
=====================================

The port buffers' place is set at the detailed-placement stage too
(c5ea1d3), ahead of its electrical repair and legalisation. On run 17's
scan-chained placement, in a scratch folder on 2 threads:

.. list-table::
   :header-rows: 1

   * - Detailed placement, estimate at SS
     - Port buffers moved
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Slew misses that repair found
   * - flow of f904f14 (run 17)
     - --
     - -60.02
     - -3,685.2
     - 57
   * - with the port buffers at their pins
     - 257
     - -60.02
     - -3,700.8
     - 96 (all repaired)

It has not been taken through the tree and routing. When c5ea1d3 landed
under a running ``make eco``, the flow started detailed placement, the
tree and its repair again (16 minutes on 8 threads); that rerun was
stopped after the tree stage, and run 19 kept run 17's tree database. Run 19's placement is
run 17's, so this change is not in its figures.

6. What stays open
==================

- Setup, -65.7 ps at SS (101 endpoints): detailed routing again loses
  setup against global route (15.3 ps here, 7.8 in run 18), on the same
  L2-to-walk-table path as in run 18.
- Hold, two endpoints, -11.7 ps at SS: the input miss_req_data[23], whose
  input buffer stands 44 um from its pin. The port-buffer placement of
  sections 2 and 5 addresses it and is not yet routed.
- Signal slew: 1 pin, 0.7 ps over.
- The ECO stage: its whole-block reroute damages clock and signal routes
  (section 2). The next attempt keeps the clock nets' wires and locks the
  clock buffers in legalisation, and routes only the changed nets where the
  router allows.
- The views: ``make views`` fails on reg_rdata's clock to output, and the
  committed models are run 18's.
