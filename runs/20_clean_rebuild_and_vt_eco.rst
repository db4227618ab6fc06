=========================================================================
Run 20: a rebuild from an empty build folder, and a threshold-voltage ECO
=========================================================================

Run 20 rebuilds the block from an empty build folder on the present RTL
(61999d8) and grid (302918b), with the port buffers set beside their pins
at detailed placement (c5ea1d3), and signs it off with ``make signoff``.
Every stage through detailed routing ran in one ``make route`` from commit
ca9a074. The ECO stage was then rewritten on the routed database
(commits 341f09c to ce50802, sections 2 to 4), and fill, the views and
sign-off ran from ce50802. None of these commits changes an input of a
stage ahead of the ECO stage, so the stages before it are those that a
single ``make signoff`` at ce50802 runs.

The machine is new: the earlier build cache was lost with the old one, and
the same stages run about three times faster here (detailed placement 1
minute against 16 for placement and tree in run 19). Yosys 0.69 gives
51,414 cells, 11 more than the figure of run 19's synthesis.

1. Placement, tree and global route
===================================

Stage times and the flow's own figures at SS (setup) and FF (hold), from
``make route`` (8 threads; detailed routing 14):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - synthesis to scan insertion
     - 4 min
     - --
     - --
     - --
   * - global placement, chains, detailed placement
     - 3 min
     - -60.02
     - -3,700.8
     - --
   * - tree and its repair
     - 7 min
     - +7.05
     - 0
     - +15.67
   * - global route, two repair rounds and the last slew repair
     - 41 min
     - -27.80
     - -108.3
     - +16.80
   * - detailed routing
     - 50 min
     - -53.65
     - -1,229.4
     - +6.64 (SS), +12.60 (FF)

Detailed placement set 257 port buffers beside their pins and repaired 96
slew misses, the figures of run 19's section 5 trial. Global route had no
overflow. Global route ended 22.6 ps better than run 19's (-50.41), and
the routed block 12.1 ps better than run 19's (-65.72). The hold misses on
miss_req_data[23] are gone, since its input buffer now stands at the pin.

Detailed routing took 8 iterations to 0 violations (25,731, 4,842, 4,203,
121, 8, 2, 2 and 0) at about 28 GB. It again lost setup against global
route, 25.9 ps here, on the same path:

.. code-block:: text

   u_lookup.res_walk[2]$_DFF_P_/CLK to u_walks.miss_rsp_data[59]$_SDFFE_PN0P_/D
                                 global route   detailed routing
   data path                     1,055.7 ps     1,081.4 ps
   place16505/Y (8 loads)        27.2 fF        31.1 fF
   load_slew29435/Y              72.0 ps        84.5 ps
   launch minus capture clock    64.0 ps        58.7 ps
   slack                         -27.8 ps       -53.6 ps

The loss is spread over the path's wires, each longer or with more
capacitance once routed in detail than the global-route estimate.

2. The ECO stage rerouting only the changed nets
================================================

The ECO stage of run 19 routed the whole block again and lost 200 ps on a
clock branch. It was rewritten to keep every wire but those of the changed
nets (341f09c): the clock tree's cells locked in legalisation, the wires
removed only from nets on new, resized, moved or reconnected cells, then
global route ended incrementally and detailed routing.

.. list-table::
   :header-rows: 1

   * - Try
     - Repair
     - Nets on changed cells
     - Nets without wires
     - Router, first iteration at 30%
   * - 341f09c
     - 94 port buffers moved; 393 buffers on long wires and slew; 167
       resized (25 up, 142 threshold voltage), 4 pin swaps; estimate +20.4
       ps
     - 7,085
     - 7,085 (wires of 3,446 removed by the stage)
     - 998,947 violations, stopped
   * - 9490fc3 (port buffers and long wires left alone, threshold voltage
       swaps counted as unchanged)
     - 15 slew buffers; 165 resized (16 up, 149 threshold voltage), 2 pin
       swaps; estimate +20.2 ps
     - 299
     - 746 (127 removed by the stage)
     - 1,230,530 violations, stopped

The routed input has no net without wires, so the global router's
incremental end took the wires of about 600 more nets than the stage
removed. The second try's router reached the same 1,230,530 violations in
a new session that read the database saved before routing, and 1,981,643
at 60% on 14 threads, so it was stopped. A whole routing from scratch
reaches 25,731 at the end of its first iteration. The number does not
follow the count of unwired nets, and its cause was not found. Together
with runs 18 and 19 this makes three attempts at an ECO that routes again
on this block.

A smaller change behaves differently. On the ECO stage's result of
ce50802, in a scratch session that extracted nothing, place16109 was sized
from BUFx5 to BUFx10 (no neighbour moved), the wires of its 2 nets were
removed, global route was only started, and the detailed router ran on 6
threads at low priority beside a CI run. Its first iteration ended with
299 violations after 23 minutes (77 at 30%), against 1,230,530 at 30% for
746 unwired nets. The second iteration had not ended 12 minutes later,
when the run was stopped, so whether it converges is not known. The
same change read 328.9 ps at the far pin by the ECO stage's estimate,
still over the slew limit (section 5).

3. A threshold-voltage ECO
==========================

A cell's L, R and SL versions have the same footprint, pins and
obstructions in the kit's libraries (only the implant layer differs), so a
swap between them needs no new routing. The ECO stage now makes only
such swaps and fails if any footprint, place or connection changes or a
net loses its wires.

- The resizer's own swaps (``repair_timing -sequence vt_swap``) crashed in
  the global router's callback (addDirtyNet) unless global route was
  started incrementally (dd1beaa). Started (0f71b80), the resizer swapped
  130 cells and 405 nets lost their wires, also with the placement
  parasitics source (a1d1d17). Its figure of +13.2 ps was read with those
  nets unwired, so it was void, and the stage's own check stopped it.
- The stage now swaps every L or R cell on a path under 10 ps of slack to
  SLVT itself, by odb's swapMaster, and extracts the unchanged wires again
  after each round (172836a). The driver of each slew miss goes to SLVT
  first.

.. code-block:: text

   worst slack max -53.65          (routed input, SS and FF in one session)
   worst slack min 9.93
   eco: 2 slew violations before repair
   eco: 1 slew drivers swapped to SLVT, 2 slew violations left, 0 nets without wires
   eco: round 1, 1062 of 1149 cells on paths under 10 ps swapped to SLVT, 0 nets without wires
   worst slack max 7.48
   eco: round 2, 11 of 16 cells on paths under 10 ps swapped to SLVT, 0 nets without wires
   worst slack max 13.28
   eco: round 3, 0 of 0 cells on paths under 10 ps swapped to SLVT, 0 nets without wires
   eco: 2 slew violations after repair, 1722 SLVT cells

The stage's corner reports read setup +13.33 ps and hold +9.95 ps at SS,
and +247.73 and +12.09 ps at FF. The stage took about 8 minutes.

The two slew misses are one net: place16109 (BUFx5) drives 43.9 fF of
wire to five loads from (23, 93) to (108, 137) um, and place16108/A and
_81420_/B1 see 352 ps at SS in the stage's session. SLVT on the driver
does not clear it, and a larger driver changes the footprint, so it needs
a route, which section 2 could not make.

4. First sign-off: the ECO session dropped the router's patches
===============================================================

The first ``make signoff`` on this ECO result (ECO stage of 172836a,
views built and copied into ``views/`` ahead of it) ended SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL kirkoswald_mmu (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks;
   open: electrical; not applicable: lock, frozen, antenna, levels, faults, record
   FAIL  routing   rules/Corner_Spacing/M3: 5705 ... note: no wire has a patch: extract_parasitics
                   drops them, so write the database and the DEF before it
   FAIL  drc       rule/V1.M2.EN.2: 20476 of 'enclosure of V1 by M2 on one side : 5nm', M3.S.6: 1975, ...
   FAIL  lvs       gds/wires: 4 wires, vias or pins of the database are missing from the GDS
   FAIL  slack     63 of 64 items passed: nothing fails under the pending row kirkoswald_mmu:slack
   FAIL  clocks    slew/func/TT: 78.056 ps (at most 60), u_lookup.res_entry[14]$_DFF_P_/CLK; 7 of 10038 pins over
   OPEN  electrical  slew/func/SS: 2 pins over; worst place16108/A 0.3529 ns

Setup and hold passed in every mode and corner; the slack check failed
only because its pending row had nothing left to excuse. The routing, drc
and lvs faults have one cause, which the routing check names: the ECO
session ran ``extract_parasitics`` and then wrote the database, and the
extraction drops the detailed router's patch wires. The swaps themselves
changed no wire or via (the via counts per type of the routed and the ECO
databases are the same: 204,473 VIA12, 426,931 VIA23 and so on). At a
V1 marker the GDS holds only the via's own 28 x 18 nm M2 pad. The ECO
stage now runs in two sessions (ce50802): the first extracts and writes
the list of swaps, and ``flow/eco_apply.tcl`` makes them on the routed
database in a session that extracts nothing.

The lock check is not applicable in a checkout outside the project's usual
folder. Run in the project's checkout at ce50802 (``signoff run --only
lock``), it passes (2 of 2 items).

5. Sign-off of record
=====================

``make eco`` at ce50802 (1,074 swaps listed by the first session and made
by the second, every net keeping its wires), then ``make views``, ``make
views-commit`` (the models and the LEF, which is unchanged, copied into
``views/`` ahead of the sign-off run) and ``make signoff``. The lanes:

.. code-block:: text

   SIGNOFF STEP PASS views (5 s)
   SIGNOFF STEP PASS check-layout (288 s)
   SIGNOFF STEP PASS check-layout-bad (95 s)
   SIGNOFF STEP PASS scan-shift (118 s)
   SIGNOFF STEP PASS ir-sustained (566 s)
   SIGNOFF STEP PASS scan-shift-bad (128 s)
   SIGNOFF STEP PASS reset-x-netlist (38 s)
   SIGNOFF STEP PASS reset-x-netlist-bad (34 s)
   SIGNOFF STEP FAIL signoff-run (1660 s)
   SIGNOFF FAIL kirkoswald_mmu (not signed off): 25 passed; failed: slack, clocks; open: electrical;
   not applicable: lock, frozen, antenna, levels, faults, record

The results against run 19 are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 20
     - Run 19
     - Limit
   * - Setup, func and mbist
     - +13.3 (SS), +183.6 (TT), +247.7 ps (FF)
     - -65.7 (SS), +122.4 (TT), +204.9 ps (FF)
     - 0
   * - Setup, shift at SS
     - +832.3 ps
     - +833.4 ps
     - 0
   * - Hold, every mode
     - +9.95 (SS), +13.5 (TT), +12.1 ps (FF)
     - -11.7 (SS), -8.9 (TT), -10.4 ps (FF)
     - 0
   * - Signal slew
     - 2 pins, 352.9 ps at SS (place16108/A)
     - 1 pin, 320.7 ps at SS
     - 320 ps
   * - Clock-pin slew at TT
     - 78.1 ps, 7 of 10,038 pins over
     - 59.2 ps, none over
     - 60 ps
   * - core_clk skew (``check_layout.tcl``)
     - 73.2 (SS), 61.0 (TT), 54.0 ps (FF)
     - 69.0, 56.2, 53.3 ps
     - 80 ps
   * - SLVT share of cells
     - 2.6% (1,722 of 66,872)
     - 0.8%
     - 25%
   * - Power, virus workload
     - 88.22 mW
     - 87.85 mW
     - --
   * - IR drop, virus
     - VDD 1.01% (6.37 mV at u_lookup.u_pwc.pwc_tag.u_macro), VSS 1.11%
       (6.96 mV at clkbuf_5_7_0_core_clk_regs)
     - VDD 1.00%, VSS 1.11%
     - 2.4%
   * - IR drop, sustained (84.43 mW)
     - VDD 0.99% (6.26 mV), VSS 0.99% (6.22 mV at
       u_lookup.u_pwc.pwc_data.u_macro)
     - VDD 0.99%, VSS 0.99%
     - 2.4%
   * - Timing models (``make views``)
     - pass: clock to output within 0.0 to +0.6 ps of STA, setup and hold
       within 0.01 ps
     - fail: 12 reg_rdata outputs up to 37.8 ps below STA
     - 2%, 1 ps

Setup and hold pass in every mode and corner. The slack check failed only
because its pending row had nothing left to excuse, and the row is
removed. Routing, drc and lvs pass, as do rebuilt (against the models
copied in ahead of the run), gatesim (24 of 24), coverage, mutants, bench,
ir, power and the other checks. The clock-pin slew at TT fails on a pin
that was marginal in run 19. The ECO stage does not touch the clock tree,
so the rise comes from this rebuild's tree and routing. The project's own
STA at TT on the final database, with its extracted parasitics, gives the
same 78.1 ps and shows where it arises:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       17   47.0   29.6   31.8  326.2 ^ clkbuf_leaf_41_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                   78.1   24.1  350.3 ^ u_lookup.res_entry[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   Net clknet_leaf_41_core_clk_regs: pin capacitance 31.1 to 32.9 fF, wire 14.1 fF

The leaf buffer's own output slew is 29.6 ps. The wire from it to
res_entry[14], 24.1 ps of delay, takes the slew to 78.1 ps, so the cause
is that branch's resistance and not the driver. The leaf's 17 registers
spread over 28 x 53 um. A stronger leaf buffer would not clear it; a leaf
split or a tree buffer beside the far registers would, at the tree stage.

The two slew pins are one net: place16109 (BUFx5, SLVT after the ECO
stage) drives 43.9 fF of wire to five loads from (23, 93) to (108, 137) um.
A trial of the ECO stage that sized the driver to BUFx10 read 328.9 ps by
its estimate, still over the limit, so it was not adopted. The net needs a
buffer near its far loads.

The project's checks passed (``make signoff``'s logs):

.. code-block:: text

   PASS  skew/SS: core_clk 73.2 ps over 9803 sinks (11 macros), arrival 416.1 to 489.4 ps, limit 80 ps
   PASS  skew/TT: core_clk 61.0 ps over 9803 sinks (11 macros), arrival 301.0 to 362.1 ps, limit 80 ps
   PASS  skew/FF: core_clk 54.0 ps over 9803 sinks (11 macros), arrival 237.6 to 291.6 ps, limit 80 ps
   PASS  slvt/share: 1722 of 66872 cells SLVT (2.6%)
   INFO  utilization/final: 58.9% (22338 of 37906 um2, fillers left out)

Scan shift passed through all 17 chains on the final netlist, and its
planted breaks failed as they must. The four-state reset check passed on
the final netlist and failed on its planted bug.

6. What stays open
==================

- Signal slew on place16109's net: 2 pins, 352.9 ps at SS.
- Clock-pin slew at TT: 7 pins, worst 78.1 ps.
- An ECO that routes again: the detailed router could not connect 746
  changed nets among the wires that stay (section 2), so the ECO stage
  changes threshold voltages only. A 2-net change reached 299 violations
  after the first iteration, and was not run to its end.
- Run time: the stages from synthesis to detailed routing took 1 hour 55
  minutes on this machine, the ECO stage 10 minutes, the views 10 and the
  sign-off lanes 28.
