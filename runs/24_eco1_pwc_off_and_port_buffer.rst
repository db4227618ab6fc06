========================================================================
Run 24: ECO 1, the page-walk cache off control and the scan_out[5] drive
========================================================================

ECO 1 adds the CTRL register, whose pwc_off bit turns page-walk cache hits
off, and a buffer that drives scan_out[5] from beside its pin. It is made on
release 1.0's final database (run 23's build, whose stage inputs are those of
the release commit) without a new place and route, and is to be released as
1.1. Release 1.0 stays buildable as it is.

1. Change and review
====================

The RTL patch (``eco/eco1_rtl.patch``) adds CTRL at 0x01C in kmmu_cfg_regs,
widens the configuration transfer to 48 bits, keeps a core copy of pwc_off
that the transfer loads, and sets the INDEX-stage register that forces the
leaf's PWC miss also when pwc_off is 1. Before the patch, the plan was worked
through case by case by a reviewer who had only the requirements, the two
specifications and the plan. Findings E1 to E11 are in the design review
table. Two were serious: a CTRL write after a cfg reset alone sends the
reset HPT values to the core (E6, answered by a software rule, because the
change requires CTRL to travel in the configuration transfer), and no rule
at the ports could fail a wrong pwc_off (E7, answered by exact entry reads
per walk in the specification, section 5).

2. Bench
========

The bench patch (``eco/eco1_tb.patch``) was written from the specification
by an engineer who did not write the RTL patch, and keeps the twelve runs.
``make eco1-bench`` passed 16 of 16 items at 8d2d4b7:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 171 s
   figures: bench_sustained_interval_cycles=8.999 bench_sustained_interval_pwc_off_cycles=16.051
            bench_host_hit_latency_cycles=6

With pwc_off at 1, 1,296 walks of the sustained run gave exactly 1,296 entry
reads at each of levels 4, 3, 2 and the leaf. The rate of 16.05 cycles is the
L2 return bus's bound of 16 (specification, section 5). Mutants on the
patched RTL caught 29 of 30 and 18 of 20 in control logic (1 set aside), and
coverage reached 99.77% of lines and 99.75% of branches, with every line and
branch of the three patched files covered. The default draw put no mutant in
the new logic. A second draw (``--seed 2``) caught 25 of 30, under the bar of
26, with six survivors, none in the new logic: the bench misses some faults in
release 1.0's macro multiplexers, reset synchronizer bypass and walk table
that this draw picked.

3. Cones on the database
========================

``eco/eco1_cones.py`` compares the next state of all 11,564 endpoints common
to release 1.0's synthesized netlist and the patched RTL's (``make
eco1-synth``, 52,304 cells) by random simulation, and fails unless the
changed endpoints are exactly the six registers that it lists. Their cones
(79 gates) go into a copy of release 1.0's final database
(``eco/eco1_logic.tcl``), boundaries on the registers' QN nets and the ports'
buffered nets. The three new flops are SDFHx1 scan flops on clock leaves of
their own clocks, placed in chains 13 (613 flops) and 16 (246). The tool's
lines are below.

.. code-block:: text

   eco1: cells added 82, removed 12, resized 0, moved 0
   eco1: fillers removed 301, added 100
   eco1: nets changed 142 (60 existing, 82 new, 60 wires destroyed)
   eco1: buffer site (234.576, 79.920) um, R0, 23.36 um from the port
   eco1: eco1_scan_out5_buf (BUFx4_ASAP7_75t_R) between nets eco1_scan_out5_wire {scan_out[5]}

Sign-off's equivalence check proved the result equal to the resynthesized
netlist (10,041 of 10,041 registers), and failed, as it must, on a copy with
two pins of one new gate swapped.

4. Routing trial
================

The trial routed the scan_out[5] buffer alone on release 1.0's database, by
two methods, in sessions that extracted nothing.

.. list-table::
   :header-rows: 1

   * - Method
     - Violations by iteration
     - Time, threads
     - Nets with changed wires
     - Result
   * - A: incremental global route, detailed route in place
     - 274; 251 at 70% of the second
     - 46 min, 6 (killed for memory at 32.9 GB)
     - not known
     - not converged
   * - B: held wires in a scratch design from the DEF, spliced back
     - 2, 0
     - 2 min, 4
     - 2 of 69,174
     - 0 violations; sign-off routing and drc pass

Method A reads every net's guide (624,814). By the router's source, a
database that already has routing gets first iterations that rip up no
routed net, and the markers that release 1.0 carries for the router's own
checker (991 over the die, 63 round the change, present since the routing
stage and passed by sign-off) then stay, so it would need at least four
whole-die iterations of about 25 minutes and would move untouched nets.

The earlier blow-ups of runs 18 to 20 had one cause. Those ECO sessions ran
``extract_parasitics`` before routing, which removed all 123,633 of the
router's patch wires (on 44,132 nets) and encoded 61,272 nets' wires again.
The router's checker on one unchanged 30 x 30 um window then found at least
51,342 markers against 38 before extraction, which scales to the 1.2
million seen in run 20. The incremental global route released no untouched
net in method A.

5. Routing of the ECO
=====================

The held-wire method (B) was taken for the ECO. The picture below shows the
changed area with the new cells in red (``runs/eco1_area.png``).

.. image:: eco1_area.png

``eco/eco1_held_prepare.tcl`` adds the buffer and lists the changed nets, ``eco/eco1_route_held.py`` routes
them among held wires and splices their wiring back, and ``eco/eco1_route.sh``
releases held nets that the router names in a violation to the next round.
The census of every net's wires (``eco/eco1_wire_diff.py``) fails unless only
rerouted and removed nets differ from release 1.0.

In the real design the scratch router's result was not clean. Sign-off's
routing check on the first result (152 nets rerouted, 0 router violations)
failed with 62 markers: corner spacing on M2 and M3 between rerouted and held
wires, and shorts between held wires and the new cells, which the scratch
router never judged (held wires there are special wires, checked for shorts
only, and a held wire over a new cell is a conflict of two fixed objects).
Three further attempts followed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - held nets named by the router released (commit 093694a)
     - 144 changed nets, then 8 held nets released
     - 0 router violations; sign-off routing 62 markers
   * - held nets named by the router's checker in the real design released
       (commit 472b7a4)
     - the checker's markers that touch the change release their held nets
     - each round released 55 to 60 new held nets (56, then 59), so it did
       not converge
   * - released nets kept as ordinary routed nets in the scratch design
     - the router judges the new wires against them by every rule
     - 210 router violations after 12 iterations, 149 of them end-of-line
       keep-out markers on the released nets' old wires; stopped
   * - held nets named by the router and by the first checker round released,
       markers reported (make, this record)
     - 64 held nets released
     - 0 router violations; 82 checker markers of the change; sign-off
       routing, drc and lvs fail (section 7)

The fallback of the plan, a detailed reroute of every net on its kept
global-route guides, was not run: at about an hour of routing on 14 threads
it did not fit in the time left.

6. Result of the ECO
====================

``make eco1-gds`` routed the change with the committed list of 64 released
held nets in one round, from 1,256 router violations after the first
iteration to 0, and the census of every net's wires passed:

.. code-block:: text

   route: 208 nets rerouted, 144 changed and 64 released
   check: 397 markers, 82 touch the change, 77 held nets in them, 1 with no held net
   wire diff: 124 nets changed, 83 added, 12 removed, patches 123633 -> 123889
   PASS  wire diff: only the 220 changed nets differ

Release 1.0's ECO stage then ran again on the routed change
(``flow/eco.tcl`` in build/eco1/vt): no clock buffer moved in the skew round,
42 cells on paths under 10 ps of setup slack went to SLVT, and one cell
under 12 ps of hold slack went one step slower. The project's checks of the
final layout passed at every corner (``make eco1-check-layout``), and the
port-slew item failed, as it must, on release 1.0's database at SS (328.5 ps
at scan_out[5], ``make eco1-check-layout-bad``). The figures before and
after are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 23)
     - ECO 1 (run 24)
   * - Worst output port slew, SS / TT / FF (ps)
     - 328.5 at SS (scan_out[5], ``make eco1-check-layout-bad``); 318.1 at
       FF (run 22's reading)
     - 260.4 / 254.7 / 251.6 at scan_out[13]; scan_out[5] 61.6 at SS in
       the trial's timing
   * - core_clk skew, SS / TT / FF (ps)
     - 67.6 / 60.6 / 58.4
     - 67.5 / 60.8 / 58.5
   * - SLVT share of cells
     - 5.0% (3,356 of 67,730)
     - 5.0% (3,398 of 67,801)
   * - Scan chains (shift simulation on the final netlist)
     - 17 of 17, 10,034 flops
     - 17 of 17, 10,037 flops (chain 13: 613, chain 16: 246)
   * - Sustained workload power and static IR drop
     - 84.81 mW; VDD 1.00%, VSS 1.05%
     - 83.45 mW; VDD 0.99% (6.23 mV, pwc_tag), VSS 0.98% (6.18 mV, pwc_data)
   * - Cells added, removed, resized, moved (sign-off frozen)
     - --
     - 83, 12, 43 threshold voltage swaps, 0
   * - Nets rerouted (sign-off frozen)
     - --
     - 219

The sustained workload of ECO 1's bench also runs a phase with pwc_off at 1,
so its power is not that of release 1.0's workload.

7. Sign-off
===========

``make eco1-signoff-run`` (``signoff run signoff/kirkoswald_mmu_eco1.toml
--record`` on 8 threads, at 13e01cc with the views of ``make eco1-views``
committed) judged ECO 1's final database. Routing, DRC and LVS failed on the
conflicts of section 5, and every other check passed:

.. code-block:: text

   FAIL  routing      5 of 8 items passed
           fail rules/Corner_Spacing/M2: 26 ... fail rules/Corner_Spacing/M3: 51
           fail rules/Short/M2: 4 (_26243_ and inst:u_cfg.config_data[47]$_DFFE_PP_ ...)
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 6, rule/M3.S.6: 19 (corner-to-corner spacing, 89 of 442 windows)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _26243_ to net14573 to the inside of u_cfg.config_data[47]$_DFFE_PP_
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed

The worst slack by mode and corner is below (ps), release 1.0 from its
``--release`` run at 472b7a4 and ECO 1 from this run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.0
     - Setup, ECO 1
     - Hold, release 1.0
     - Hold, ECO 1
   * - func
     - SS
     - +12.4
     - +12.0
     - +29.32
     - +29.76
   * - func
     - TT
     - +179.0
     - +169.5
     - +18.04
     - +18.39
   * - func
     - FF
     - +239.0
     - +241.7
     - +7.58
     - +7.45
   * - mbist
     - SS
     - +12.4
     - +12.0
     - +29.32
     - +29.76
   * - mbist
     - TT
     - +179.0
     - +169.5
     - +18.04
     - +18.39
   * - mbist
     - FF
     - +239.0
     - +241.7
     - +7.58
     - +7.45
   * - shift
     - SS
     - +225.3
     - +225.9
     - +29.32
     - +29.76
   * - shift
     - TT
     - +466.0
     - +466.5
     - +18.04
     - +18.39
   * - shift
     - FF
     - +590.8
     - +591.2
     - +7.58
     - +7.45

The worst setup path of ECO 1 at SS runs from u_core_rst.stage2 to a walk's
progress clock gate (u_walks.walks[3].u_progress_gate.u_icg/ENA), and the
worst hold path at FF is release 1.0's (u_walks.walks[4].root[24] to
u_walks.rsp_root[24]). The scan_out[5] output path now has 53.2 ps of setup
slack at SS, against 91.6 ps before, since the new buffer adds its delay.
Virus power is 88.70 mW (88.68 in release 1.0), and its static drop 1.01%
on VDD and 1.11% on VSS. The TT clock-pin slew is 55.5 ps against 60, the
core_clk port registers lie within 34.4 ps of their mean at SS, and the
signal slew peaks at 301.5 ps at SS and 310.4 ps at FF. Sign-off's frozen
check counts 83 cells added, 12 removed, 43 resized by threshold voltage,
none moved, and 219 nets rerouted, within the goals of 83 and 220 (one
released net ended with its old wires).

Release 1.0's ``signoff run --release`` at 472b7a4 ended SIGNOFF PASS with
30 checks passed. ECO 1's ``--release`` run was not made, since routing,
DRC and LVS fail. signoff/pending lists those three items.

8. What failed or went unchecked
================================

- Release 1.1 is not signed off: the routed change breaks corner spacing
  against kept wires and shorts one new flop to two kept nets (section 7).
  The next attempt should release, before routing, every kept net whose
  wires cross a new cell, and route the change among ordinary nets in a
  window round it, or take the plan's fallback of a detailed reroute on
  the kept guides.
- No ``make signoff`` of both releases from a clean checkout was run. The
  ECO's steps ran on run 23's build, whose release 1.0 stages were reused
  because their inputs are unchanged, and release 1.0's lanes were not run
  again (its ``--release`` run was).
- The route stage was run again from the committed released list, and it
  gave the same routed database byte for byte.
- ``duplicates`` finds two places of the change that repeat frozen code:
  the clock trace of eco/eco1_logic.tcl, a variant of flow/scan_chains.tcl's
  that stops at clock gates, and the layer loop of eco/eco1_png.py, taken
  from flow/gds.py. The frozen flow files were left as released.
- The trial's timing came from a scratch OpenSTA session outside the
  project, and the port slew of scan_out[5] after the ECO (61.6 ps at SS)
  is the trial's figure; the layout check reads every output port and
  found none over 260.4 ps.

