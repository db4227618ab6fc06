=================================================================
Run 18: run 17's global route routed in detail, and ECO routing
=================================================================

Run 17 built the tree and global route on the present RTL and grid (61999d8,
302918b) with the west band's feed and clocks on M4 to M7, and was not
routed in detail. This run routes that database in detail with the flow of
commit 5867803 (05274ac's scripts on 14 threads), fills it and streams it, and runs sign-off and the
project's checks on it (section 1). Section 2 tests, in scratch folders,
whether the detailed router can route an ECO's changed nets alone.

1. Detailed routing and sign-off
================================

Detailed routing of run 17's global-route database (``make route``) on 14
threads, alone on the machine: 1 hour 24 minutes, 32.4 GB at its peak, 0
violations after the last iteration (25,654 after the first), 740,588 um of
wire and 830,201 vias (global route's estimate: 854,652 um). Fill and GDS
(``make gds ECO=0``, the ECO stage left out), the views (``make views``,
committed in afe19bf), then ``signoff run --record`` (8 threads, 46
minutes) from commit afe19bf, and the project's checks of the final layout
run directly beside it on 3 threads.

The flow's own extraction of the routed database (``make route``'s corner
reports, SS and FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - run 17 global route, after two repair rounds
     - -50.4
     - -318
     - +22.8 (FF)
   * - run 18 detailed routing
     - -58.2
     - -1,097
     - -13.0 (FF), -14.8 (SS)

Sign-off (``signoff run --record``, 15 figures in ``signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL kirkoswald_mmu (not signed off): 26 passed; failed: clocks;
   open: slack, electrical; not applicable: frozen, antenna, levels, faults, record
   FAIL  clocks  fail pending/*: nothing fails under the pending row
                 kirkoswald_mmu:clocks: remove the row

The clocks check failed only because its pending row had nothing left to
excuse; every clock item passes, and the row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 16
     - Limit
   * - Setup, SS, func and mbist
     - -58.2 ps (u_l2.r1_id[0] to u_walks.miss_rsp_data[57]; 85 endpoints,
       TNS -1.10 ns in func)
     - -74.4 ps (320 endpoints, -4.22 ns)
     - 0
   * - Setup, TT / FF / shift at SS
     - +137.0 / +218.3 / +834.5 ps
     - +158.8 / +243.2 / +849.2 ps
     - 0
   * - Hold, every mode
     - -14.8 (SS), -11.8 (TT), -13.0 ps (FF); 2 endpoints (miss_req_data[23]
       to u_walks.walks[9].ctx[6] and walks[4].ctx[6])
     - -20.4 ps at FF (31 endpoints)
     - 0
   * - core_clk port registers from the mean
     - 46.4 / 39.9 / 36.5 ps at SS / TT / FF; 0 of 2,524 over
     - 102.8 / 96.4 / 95.1 ps; 136 over
     - 55.6 ps
   * - Clock-pin slew at TT
     - 58.9 ps (u_lookup.res_entry[14]); 0 of 10,038 pins over
     - 79.2 ps, 4 pins over
     - 60 ps
   * - Signal slew
     - 14 pins at SS, 4 at TT, 5 at FF; worst place16492/A 379.9 ps
     - 7 pins at SS (scan_mode's inverter net)
     - 320 ps
   * - Power, virus workload
     - 87.85 mW
     - 87.92 mW
     - --
   * - IR drop, virus
     - VDD 1.00% (6.31 mV at u_lookup.u_pwc.pwc_tag.u_macro, 38.5, 87.2 um);
       VSS 1.12% (7.03 mV at clkbuf_5_7_0_core_clk_regs, 121.8, 29.2 um)
     - VDD 1.07%, VSS 1.08%
     - 2.4%
   * - IR drop, sustained (``make ir-sustained``'s run, 4 threads)
     - VDD 0.99% (6.25 mV, same macro); VSS 0.99% (6.23 mV, same buffer);
       84.23 mW
     - VDD 1.05%, VSS 0.99%; 84.29 mW
     - 2.4%

Also pass: rebuilt (the committed models are this database's), lock, gatesim
(24 of 24 on the final netlist, memory BIST among them), bench, coverage,
mutants, equiv, drc, lvs, routing, grid, sdc, crossings.

The project's checks on the same database:

.. code-block:: text

   PASS  skew/SS: core_clk 68.5 ps over 9803 sinks (11 macros), arrival 413.8 ps at
         u_walks.walks[3].slot2[25]$_DFFE_PP_/CLK to 482.3 ps at u_walks.walks[4].tag[2]$_DFF_P_/CLK, limit 80 ps
   PASS  skew/TT: core_clk 55.4 ps over 9803 sinks (11 macros), arrival 300.2 to 355.6 ps, limit 80 ps
   PASS  skew/FF: core_clk 52.0 ps over 9803 sinks (11 macros), arrival 234.1 to 286.0 ps, limit 80 ps
   PASS  slvt/share: 546 of 66997 cells SLVT (0.8%)
   INFO  utilization/final: 58.9% (22331 of 37906 um2, fillers left out)
   check_layout: no failure at SS, TT or FF; the bad layout fails all seven planted items
   scan_shift: 772 shift cycles, 10034 of 10034 scan flops on chains; 17 of 17 chains PASS
   scan_shift_bad: scan_shift.sh failed chains 2, 5, 7, 9 and 12, as it must
   RESET_X PASS: 1265 samples of the control outputs, none unknown (and 1144 unknown with the planted bug)

``tests/cases/scan_shift_bad.sh`` first could not plant its breaks on this
netlist: its chain walk took the first buffer on a flop's output net, and
on run 17's netlist that net also feeds a functional hold buffer. It now
searches the buffers breadth first for the next scan input (71f3820), and
the planted breaks fail again.

So core_clk skew is under 80 ps at every corner for the first time, and
the port registers and the clock-pin slew pass sign-off: the west band's
feed, the removal of buffers that clock no register, and clocks on M4 to
M7 (7ec2ebd, e2c8349, f904f14) close the clocks item after runs 13, 15, 16
and 17.

What stays open:

- Setup, -58.2 ps: the worst path launches at 453.6 ps and captures at
  391.9 ps by the flow's extraction (62 ps of skew against it), through a
  path of 24 cells, 12 of them buffers, from the L2 port to the walk table.
  Global route had ended at -50.4 ps; detailed routing lost 7.8 ps of WNS
  and TNS grew from -0.32 to -1.10 ns.
- Hold, 2 endpoints: an input port (miss_req_data[23], through its input
  buffer) into two walk-context registers. Global route left +22.8 ps at FF.
- Signal slew, 14 pins at SS on three nets driven by placement's repair
  buffers: place16493 (BUFx3, 7 loads), place16207 (BUFx5, 13 loads) and
  place14097 (BUFx5, 25 loads). Global route already put place16492/A at
  343 ps. Each net spans 58 to 77 um in x and 14 to 43 um in y over the
  north strip and the bank's north-west rows, with 29 to 40 fF of wire of
  about 43 fF in all (``report_net`` on the views' SPEF: net16493 from
  (20.0, 90.5) to (94.3, 133.4) um). On run 17's global-route database
  at the placement estimate, net16493 has 20.8 fF of wire and place16492/A
  163.5 ps of slew; the global route of the stage's last repair round
  already put the pin at 343 ps, and the slew repair of each round runs
  before that round's new routes. So the likely cause is routes that
  detour round the congested rows after the last slew repair, which no
  later stage repairs while the ECO stage stays out (its 100 um wire split
  would reach these nets). Not yet tried: a slew repair after the last
  round's route.
- ``make views`` fails its own model check on this database: 13 clock-to-
  output arcs at SS and TT, 14 at FF, all on reg_rdata outputs, where the
  model is up to 37.8 ps below STA. The output buffer of each such port sits
  away from its pin: reg_rdata[22]'s BUFx2 (output618) drives 34.8 fF, 24.8
  fF of it wire, at 231 ps of slew, and the wire adds 35.1 ps to the pin.
  The model that OpenSTA's ``write_timing_model`` writes leaves that wire's
  delay out. The committed models are still this database's, and
  sign-off's rebuilt check compares them; their register-port clock to
  output is optimistic by up to 37.8 ps on those pins.
- The ECO stage did not run (section 2).

2. ECO routing in a new session
===============================

The ECO stage removes every signal wire and routes the whole block again
(about 2 hours), because earlier incremental tries reached about 909,000
router violations at 30% of the first iteration (runs 11 and 16).

On gcd
------

The flow scripts' gcd example for the same platform (its own global-route
database, this project's Liberty and LEF set), in a scratch folder, 2
threads: one session routed it in detail and wrote the database; a second
session read it, opened ``global_route -start_incremental``, added five
BUFx2 buffers by hand (each between a driver and its loads), legalised,
removed the wires of the five split nets, closed with ``global_route
-end_incremental`` and called ``detailed_route``. Each net's wire was
compared before and after by its entry count and length (``dbWire count``
and ``length``).

.. list-table::
   :header-rows: 1

   * - Global route calls
     - Nets without wires before routing
     - Routed nets kept / changed / new
     - Router violations by iteration
     - Time
   * - ``-start_incremental``, ``-end_incremental``
     - 43
     - 394 / 37 / 5
     - 16, 7, 7, 0
     - 42 s (61 s for the first routing)
   * - the same, with ``-allow_congestion`` on both
     - 43
     - 394 / 37 / 5
     - 16, 7, 7, 0
     - 42 s
   * - none (wires removed, no new guides)
     - --
     - --
     - stopped: DRT-0206, the new nets' pins had no guide
     - --

The 38 nets beyond the 5 split ones are those of cells that legalisation
moved aside for the new buffers. So in a new session this router keeps the
wires of nets that have them and routes the rest. Run 17's record
(section 5) had concluded the opposite from a comparison that was void; it
carries a correction.

On run 16's routed database
---------------------------

The ECO stage's script, changed in a scratch copy (not committed):
``-allow_congestion`` on both incremental global-route calls, every
unchanged placed cell locked during legalisation so that only new and
resized cells move, and the touched nets' wires removed, with every other
wire kept. Run on run 16's routed database on 4 threads beside this run's
detailed routing (11 threads):

.. code-block:: text

   worst slack max -74.44      (flow extraction at SS; sign-off read -74.4)
   worst slack min -20.38      (sign-off read -20.4)
   [INFO RSZ-0038] Inserted 361 buffers in 356 nets.
   [INFO RSZ-0051] Resized 96 instances: 26 up, 0 up match, 0 down, 70 VT
   [INFO RSZ-0032] Inserted 261 hold buffers.
   eco: 1543 nets on changed instances
   eco: 1552 nets without wires before detailed routing
   [INFO DRT-0157] Number of guides:     639959
   [INFO DRT-0184] Done with 361151 vertical wires in 10 frboxes and 272663 horizontal wires in 6 frboxes.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 1232624 violations.

The incremental global route left only 9 nets without wires beyond the
1,543 touched ones, so the global router does not take untouched nets'
wires here. The detailed router still read every net's guide (639,959),
assigned tracks to all of them, and reached 1.23 million violations at 30%
of its first iteration, against 5,818 for a whole-block routing from
scratch (run 16). The run was stopped there, after about 40 minutes.

The cause was not found. On gcd the same sequence gave 16 violations.
Track assignment over every net's guides is not it either: run 16's second
variant (log in its scratch folder) cleared the guides of all 63,735
untouched routed nets, assigned tracks to 129,034 guides only, and still
reached 909,612 violations at 30%. A routing call on run 16's routed
database with no edit at all (0 nets without wires; 4 threads) passed 10%
and 20% of the first iteration with 0 violations and 23.6 GB of memory,
and then stopped with DRT-1231 (pin u_walks.walks[0].root[14]$_DFF_P_/D
has no access point), on a net that nothing had touched; so whether the
router counts the block's own wires read back is still not known. The
flow's ECO stage keeps the whole-block reroute.

Memory: this run's first detailed routing of run 17's database (11
threads, about 30 GB) was killed by the kernel's out-of-memory handler 23
minutes in, while the ECO test above ran beside it on the 47 GB machine;
the routing was started again alone on 14 threads (section 1). The
block's detailed router is not to share the machine with a second one.

3. A last slew repair at global route
=====================================

Section 1 traced the 14 slew pins to routes that detour after the last
repair round's slew repair. The global-route stage now ends with one more
slew repair on the final routes (``repair_design`` with the same margins
and scan_mode's case lifted, legalisation, an incremental route, and the
full route as fallback on overflow), commit after 5350778. Run from run
17's tree database in a scratch folder on 8 threads with the stage's
script, it repeated run 17's two rounds exactly and then:

.. list-table::
   :header-rows: 1

   * - Global route, flow's estimate at SS
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Slew pins over at SS
   * - after two repair rounds (run 17)
     - -50.41
     - -317.6
     - +22.77
     - 1 (place16492/A, 343 ps)
   * - after the last slew repair
     - -50.41
     - -267.3
     - +22.77
     - 0 (3 nets, 5 buffers)

The stage took 56 minutes. Whether the routed block then meets the slew
limit is not known: it was not routed in detail.
