=====================================================================
Run 25: ECO 1 routed again in full on the kept guides
=====================================================================

Run 24 left ECO 1's sign-off failing routing, DRC and LVS. The held-wire
route of the changed nets broke corner spacing against kept wires, and kept
wires crossed a new flop. This run records two more attempts at routing the
changed nets alone among the kept wires, and then the plan's fallback: a
detailed reroute of every signal net on release 1.0's kept global-route
guides. The ECO's logic, cells and placement are run 24's; only the route
and what follows it changed. Every step ran on run 23's build, whose
release 1.0 stages are those of the release commit. A second build of
release 1.0 from an empty build folder, started in a fresh clone of 015e761
for this run, gave a final database equal to run 23's byte for byte (section
5).

1. Held-wire rounds with the router's checker
=============================================

``eco/eco1_route.sh`` (commit c43afb4 and the working tree after it) ran
rounds of the held-wire route: a scratch design from the DEF with every
other net as special wires, the changed nets routed there, their wiring
spliced into the patched database, and the router's checker run on the real
design in eight tiles. Three changes against run 24:

- A held net with a wire or via shape within 20 nm (the M2 and M3 corner
  spacing) of a new cell's pin or obstruction on the same layer is released
  before routing. This took 19 nets, among them _26243_ and net14573, the
  two nets of run 24's short through u_cfg.config_data[47].
- A checker marker between a rerouted wire and a held one becomes a
  keep-out of the scratch design (the marker's box, 5 nm wider each side),
  so that the next round routes round it. Where a keep-out already stood
  within 3 um, the marker's held nets are released instead.
- The splice runs in a session of its own, and the scratch design leaves
  out the 434,201 fill cells, whose rails the supply nets already hold.

The rounds ran on 8 threads (rounds 3 to 5 partly beside release 1.0's
second build), the scratch route taking 11 to 20 minutes and the check 5
minutes.
Every marker of the change that the checker found was corner spacing on M2
or M3:

.. list-table::
   :header-rows: 1

   * - Round
     - Held nets released, keep-outs going in
     - Router's violations at the end
     - Markers of the change in the real design
   * - 1
     - 19 (all near new cells), 0
     - 15 violations naming 11 held nets, released
     - not checked
   * - 2
     - 30, 0
     - 0
     - 64, all kept out
   * - 3
     - 30, 64
     - 5: 4 against keep-outs, 1 naming held net net29610, released
     - not checked
   * - 4
     - 31, 64
     - 4, against keep-outs only
     - 22: 1 held net released, 21 kept out
   * - 5
     - 32, 85
     - 13 violations naming 2 held nets, released
     - not checked
   * - 6
     - 34, 85
     - 8, against keep-outs only
     - 8: 2 released, 6 kept out
   * - 7
     - 36, 91
     - 3, against keep-outs only
     - 7, each within 3 um of an earlier keep-out (the rule was added here): released
   * - 8
     - 43, 91
     - 3, one a short of two rerouted nets beside a keep-out
     - not checked; that keep-out dropped
   * - 9
     - 43, 90
     - 2, against keep-outs only
     - 11: 10 released, 1 kept out
   * - 10
     - 53, 91
     - 2, against keep-outs only
     - 12: 8 released, 2 kept out, 1 of one rerouted net alone

A keep-out moved the rerouted wire onto the next corner of a kept wire, and
a released net met new kept wires, so the count stopped falling at about
ten. One round in between ended with a short of two rerouted nets beside a
keep-out that the router could not leave; the rounds then drop such a
keep-out. The router's checker, run on the scratch design itself over a
3 x 2.5 um box round one of round 9's markers, found nothing there, so
the scratch router never sees corner spacing against special wires at
all.

The other attempt of this run kept the held nets as ordinary routed nets in the scratch
design and took away their guides, so that the router would judge them by
every rule and route only the changed nets. Its first iteration reached 10%
after 8 minutes on 4 threads at 20 GB, a pace of more than an hour an
iteration, and it was stopped.

The lists of the last round are committed as ``eco/eco1_released.nets``
and ``eco/eco1_keepouts.txt``, and the round scripts stay in ``eco/``; make
runs neither.

2. The fallback: a detailed reroute on the kept guides
======================================================

make now routes ECO 1 in two stages:

- ``eco1_guides``: the scratch design's global route gives the 144 changed
  nets their guides (``eco/eco1_route_held.py`` with ``ECO1_GUIDES``). An
  incremental global route in the real database gave the 83 new nets none.
  ``eco/eco1_route_guides.py`` puts those guides into the patched database,
  in place of release 1.0's for the 61 changed nets that had some.
- ``eco1_route``: ``eco/eco1_route_full.tcl`` destroys every signal net's
  wires and runs the detailed router over the whole block on 14 threads,
  as release 1.0's routing stage does, in a session that extracts nothing.

``make eco1-gds`` ran the guides stage and every later stage. The route
stage's database was made by ``eco/eco1_route_full.tcl`` outside make, on
the same inputs and 14 threads, before the stage was in the Makefile;
the guides stage then wrote a patched database equal to that run's byte for
byte, and make took the routed database as the route stage's output under
its stamp. The tool's lines:

.. code-block:: text

   guides: 2210 guides of 144 changed nets written to build/eco1/2_guides/changed.guides
   guides: 2210 guides for 144 changed nets, 61 of which had release 1.0's guides
   route full: wires of 69060 nets destroyed
   [INFO DRT-0199]   Number of violations = 27048.   (iterations 1 to 8: 27048, 5000, 4065, 80, 7, 5, 5, 0)
   [INFO DRT-0267] cpu time = 13:07:37, elapsed time = 01:12:59, memory = 26949.43 (MB), peak = 33591.22 (MB)
   route full: 0 router violations
   route full: 69204 nets routed
   wire diff: 38251 nets changed, 83 added, 12 removed, patches 123633 -> 123239
   PASS  wire diff: only the 69216 changed nets differ

Release 1.0's own routing stage went 26,453, 4,918, 3,977, 74, 8, 6, 6, 0
in 58 minutes (run 23). The router laid 30,870 of the 69,121 nets that both
databases route exactly as before; 38,251 changed their wires.

Release 1.0's ECO stage then ran again on the routed change (build/eco1/vt):

.. code-block:: text

   eco: skew round 1, core_clk 428.7 to 499.1 ps (70.4 ps) over 9804 sinks, median 465.0
   eco: skew round 1, 0 clock buffers swapped
   eco: round 1, 5 of 21 cells on paths under 10 ps swapped to SLVT, 0 nets without wires
   eco: hold round 1, 0 of 9 cells on paths under 12.0 ps of hold slack made one step slower
   eco_apply: 5 masters swapped, every net keeps its wires

3. Timing and layout after the route
====================================

The project's checks of the final layout ran on the ECO's database (``make
eco1-check-layout``, ``make eco1-scan-shift``, ``make eco1-reset-x-netlist``
and their bad inputs, ``make eco1-ir-sustained``), and all passed; the
port-slew item failed, as it must, on release 1.0's database at SS (328.5
ps at scan_out[5]). The figures before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 23)
     - ECO 1, run 24 (held-wire route, not signed off)
     - ECO 1, run 25
   * - Output port slew, SS / TT / FF (ps)
     - 328.5 at SS (scan_out[5])
     - 260.4 / 254.7 / 251.6 (scan_out[13])
     - 256.0 / 250.1 / 247.0 (scan_out[13]); scan_out[5] 51.1 / 36.7 / 29.2
   * - core_clk skew, SS / TT / FF (ps)
     - 67.6 / 60.6 / 58.4
     - 67.5 / 60.8 / 58.5
     - 67.1 / 60.2 / 57.8
   * - SLVT share of cells
     - 5.0% (3,356 of 67,730)
     - 5.0% (3,398 of 67,801)
     - 5.0% (3,361 of 67,801)
   * - Scan chains (shift simulation on the final netlist)
     - 17 of 17
     - 17 of 17
     - 17 of 17
   * - Sustained workload: power; static IR drop VDD, VSS
     - 84.81 mW; 1.00%, 1.05%
     - 83.45 mW; 0.99%, 0.98%
     - 83.44 mW; 0.99% (6.23 mV, pwc_tag), 0.98% (6.18 mV, pwc_data)
   * - Virus workload: power; static IR drop VDD, VSS
     - 88.68 mW; 1.01%, 1.11%
     - 88.70 mW; 1.01%, 1.11%
     - 88.68 mW; 1.01% (6.39 mV), 1.11% (6.99 mV)
   * - Cells added, removed, resized, moved (sign-off frozen)
     - --
     - 83, 12, 43, 0
     - 83, 12, 5 (threshold voltage swaps of the ECO stage), 0
   * - Nets rerouted (sign-off frozen), goal
     - --
     - 219, at most 220
     - 38,331, at most 69,216
   * - Register port setup in the SS model (ps)
     - 425.4
     - 496.3
     - 488.2

The sustained workload of ECO 1's bench also runs a phase with pwc_off at 1,
so its power is not that of release 1.0's workload.

4. Sign-off of ECO 1
====================

``signoff run signoff/kirkoswald_mmu_eco1.toml --record`` (``make
eco1-signoff-run`` on 8 threads at 585b5e5, with the models of ``make
eco1-views`` committed) ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  lvs          7 of 7 items passed, 505 s
   PASS  frozen       7 of 7 items passed, 257 s
   PASS  slack        63 of 63 items passed, 988 s
   goals: cells_added 83 (at most 83), nets_rerouted 38331 (at most 69216)
   SIGNOFF PASS kirkoswald_mmu_eco1: 30 passed; not applicable: antenna, levels, faults, record

A first run at 1bce63b had found LVS clean but failed it for the pending
row that still stood over it ("nothing fails under the pending row"), and
was stopped; the rows of routing, DRC and LVS were then removed. Release
1.0's ``signoff run --release`` at 585b5e5 (its own folder, 6 threads,
beside the run above) ended ``SIGNOFF PASS kirkoswald_mmu: 30 passed``.
ECO 1's ``--release`` run is in section 6. CI (``.ci/run``) passed 17 of
17 steps on clean clones of 1bce63b and ec0edaf with an empty HOME (30
minutes each, beside other jobs).

The worst slack by mode and corner (ps), release 1.0 from run 23's
sign-off and ECO 1 from this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.0
     - Setup, ECO 1
     - Hold, release 1.0
     - Hold, ECO 1
   * - func and mbist
     - SS
     - +12.4
     - +12.3
     - +29.32
     - +29.70
   * - func and mbist
     - TT
     - +179.0
     - +176.7
     - +18.04
     - +18.07
   * - func and mbist
     - FF
     - +239.0
     - +248.9
     - +7.58
     - +6.76
   * - shift
     - SS
     - +225.3
     - +225.1
     - +29.32
     - +29.70
   * - shift
     - TT
     - +466.0
     - +464.3
     - +18.04
     - +18.07
   * - shift
     - FF
     - +590.8
     - +588.1
     - +7.58
     - +6.76

The worst setup path at SS is release 1.0's, u_core_rst.stage2 to a walk's
progress clock gate. The worst hold path at FF is release 1.0's too
(u_walks.walks[4].root[24] to u_walks.rsp_root[24]), 0.82 ps closer after
the reroute. The scan_out[5] output path has 72.0 ps of setup slack at SS.
The TT clock-pin slew is 54.7 ps against 60, the core_clk port registers lie
within 34.0, 35.0 and 36.4 ps of their mean at SS, TT and FF, the signal
slew peaks at 299.1 ps at SS, and equivalence holds for 10,041 of 10,041
registers.

5. Release 1.0 from an empty build folder
=========================================

A fresh clone of 015e761 with an empty build folder ran ``make gds`` for
release 1.0. Its detailed routing was killed once for memory by this run's
own held-wire rounds beside it (at 26 GB, 70% of the first iteration), and
the stage ran again from its saved global route. Its final database
(build/flow/6_final.odb) equals run 23's byte for byte (SHA-256
a7db31e7f0baaff7...), and its router's violation counts by iteration equal
run 23's. Its sign-off lanes and ECO 1's stages were not run in that build.

6. What failed or went unchecked
================================

- ECO 1's ``signoff run signoff/kirkoswald_mmu_eco1.toml --release`` at
  ec0edaf (after the record's rows were committed, 8 threads, its own
  folder) ended ``SIGNOFF PASS kirkoswald_mmu_eco1: 31 passed; not
  applicable: antenna, levels, faults``.
- Release 1.1 is not declared. No ``make signoff`` of both releases ran
  from an empty build folder with this route. ECO 1's stages ran on run 23's
  build, and the route stage's database was made outside make and taken by
  make under its stamp (section 2). The second build of release 1.0
  (section 5) stopped at its GDS.
- The route is the plan's fallback, so every signal net may move: 38,331
  nets changed their wires, against 219 in run 24. Hold at FF fell from
  +7.58 to +6.76 ps on the path that binds release 1.0.
- The held-wire route of the changed nets alone did not converge (section
  1). Its scratch router does not see corner spacing against special wires;
  no way to make it see them was found.
- The second build of release 1.0 was killed for memory once (section 5).
  The held-wire rounds then ran in a memory-limited control group, which
  itself stopped two of them at 13 and 15 GB.
- The picture of the changed area (``runs/eco1_area.png``, ``eco/eco1_png.py``
  on this run's GDS) shows the new cells; the rerouted wires are everywhere
  and are not marked.
