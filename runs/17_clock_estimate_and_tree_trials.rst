====================================================
Run 17: clock estimates against routing, tree trials
====================================================

Run 16's routed tree spread its register leaves over 136 ps against 69 ps
by the tree stage's estimate (section 6 of run 16's record). This run
measures where the estimates and the routed tree part, tries four changes
to the tree, and builds the tree and global route again on the present RTL
and grid (61999d8, 302918b). Figures are the flow's own STA at SS unless a
section says otherwise; trials ran on 4 to 6 threads, the flow on 8.

1. Estimates against extraction
===============================

One netlist, run 16's routed one, was timed three ways at SS, and each
register leaf's mean clock arrival compared with the extracted one
(``5_2_route_slow.spef``, the routing stage's own extraction). The
placement estimate uses the tree stage's wire model (M5's resistance and
capacitance for clock nets); the global-route estimate routes the saved
global-route database again with the stage's layer adjustments.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Leaf means (ps)
     - Extracted minus estimate, mean
     - Standard deviation
     - Range
   * - placement, clock wires at M5's RC
     - 494.7 to 562.6
     - -32.2 ps
     - 13.7 ps
     - -52.7 to +29.9 ps
   * - placement, 12 ohm/um, 0.165 fF/um
     - 458.2 to 516.5
     - -4.9 ps
     - 17.3 ps
     - -31.5 to +63.6 ps
   * - placement, 8 ohm/um, 0.165 fF/um
     - 442.3 to 503.5
     - +6.0 ps
     - 19.6 ps
     - -25.6 to +76.9 ps
   * - global route
     - 491.2 to 609.4
     - -46.5 ps
     - 8.6 ps
     - -69.3 to -15.3 ps
   * - extraction
     - 443.1 to 579.7
     - --
     - --
     - --

A lower wire resistance in the placement estimate moves its mean towards
extraction but widens the spread of the error, so no single clock wire
model calibrates it. The error is not in the cells: each clock buffer's own
delay agrees within 8 ps. Net by net, the wire delay from driver to the
latest load agrees within 14 ps on every clock net but one:
clknet_5_10_0_core_clk_regs, 89.5 ps extracted against 37.5 ps estimated.

That net's driver stands in the channel between hgc_entry_2 and hgc_entry_3
(x 119, y 94 um) and its only loads are two far-load copies in the west
band (x 20 to 21, y 87 and 132 um). Routed, it runs north to y 98, west on
M6 to x 88, south on M5 and M7 to y 56, west on M6 over hgc_entry_0 to
x 43, and north again on M5 to the copies: 230 um of wire for a 144 um
span, round the bank's north-west rows where global route was congested
(x 51 to 80, y 100 to 112 um, run 16 section 2). The global-route estimate
sees the detour (those leaves are its latest), the placement estimate does
not.

The west band's register leaves also sit at the end of the longest tree
path: from the register tree's root (x 122, y 80 um) through clkbuf_1_0_0
(112, 59), clkbuf_2_1_0 (112, 42) and clkbuf_3_2_0 (112, 83) in the same
channel, then 100 um west. clknet_3_2_0 carries 250 um of wire to five
far-load copies. The earliest leaves (under clkbuf_5_7_0, x 122 to 152,
y 14 to 34 um) are one stage fewer from the root, on shorter wires.

2. Tree trials
==============

Each trial ran the tree stage on the placed database of this run and was
judged by its first balance round (before any buffer is added) and its
final leaf means, by the placement estimate.

.. list-table::
   :header-rows: 1

   * - Trial
     - First round, leaf means (ps)
     - Final leaf means (ps)
     - Kept
   * - tree stage as in run 16 (tree buffers with dummy loads alone removed)
     - 433.5 to 591.6
     - 494.9 to 561.3
     - yes (the removal)
   * - a: clkbuf_5_10_0 moved to its two copies' centroid (91.3 um)
     - 433.5 to 616.2
     - 494.9 to 596.1
     - no
   * - b: clkbuf_5_10_0 bypassed, its copies on clknet_3_2_0
     - 433.5 to 631.8
     - not run to the end
     - no
   * - ``-obstruction_aware``, ``-balance_levels``
     - --
     - --
     - no: both are obsolete in this OpenROAD and change nothing
   * - c: the seven copies below clkbuf_3_2_0 fed from one BUFx16f at
       their centroid (x 29.8, y 88.1 um) on clknet_1_0_0
     - 433.5 to 540.0
     - 495.8 to 519.1
     - yes

Trial a put the long wire on clknet_3_2_0, which then drove it together
with its five other copies, and trial b hung the two copies on that
already long net; in both the leaves below came 40 to 45 ps later by
estimate. Trial c leaves the channel's zig-zag one level below the root
instead: the west band's copies lose two stages and come early, and the
leaf balance delays them to the others.

Trial c was timed on the global routes too (each tree routed again with
the stage's settings, 3 threads, before repair), against the tree as in
run 16:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register and macro clock pins, global-route estimate (ps)
     - Latest leaves
   * - as in run 16
     - 497.2 to 602.6 (105.4)
     - the west band's, under clock_split_50 (587 to 590)
   * - trial c
     - 495.9 to 578.8 (82.9)
     - walks[4]'s gated progress leaves (572 to 574)

Trial c is now the flow's rule (commit e2c8349): register-tree
copies more than 60 um from their driver and below the same level-3 tree
buffer get one feed buffer at their centroid on the level-1 net above
them; a group of one stays. Tree buffers that then clock no register,
directly or through other buffers, are removed with their dummy loads
(seven in this tree: clkbuf_3_2_0, clkbuf_5_8_0 to 5_11_0 and 5_14_0 of
core_clk_regs, and the repeater that the tree builder had put on
clkbuf_5_10_0's long net).

3. Leaf balance at global route
===============================

Balancing on the global routes' parasitics was tried again on run 16's
tree database (4 threads, four or five rounds, each round's buffers routed
before the next estimate), since that estimate follows extraction with an
8.6 ps deviation. Every leaf was to be delayed towards the 98th percentile
of register pins; run 09 had balanced to the median and sized up shared
late drivers.

.. list-table::
   :header-rows: 1

   * - Variant
     - Leaf means, round 1 to last (ps)
     - Buffers added
     - After balance: setup, TNS, hold
   * - target taken afresh each round, early margin 15 ps
     - 486.9 to 586.5, then 528.7 to 627.6
     - 2,708
     - -186.3 ps, -84.6 ns, -27.0 ps
   * - target held, early margin 20 ps
     - 486.9 to 586.5, then 535.6 to 627.4
     - 1,147
     - -119.2 ps, -52.7 ns, -26.6 ps
   * - target held, only added buffers sized, port SDC read again
     - 486.9 to 586.5, then 548.2 to 627.4
     - 1,118
     - -109.4 ps, -48.5 ns, -27.9 ps

Before balancing the stage read -104.1 ps, -25.4 ns and -36.5 ps. The
spread narrowed from 100 to 79 ps, but the latest leaves, the west band's
under clock_split_50 and clock_split_45, came 37 to 41 ps later after the
first round although no buffer was added to them: their long upper nets
were routed again with the others' changes. Setup TNS doubled. The step was
not kept.

A last variant kept the routes out of the loop: the tree stage (with the
feed of section 2) routed its balanced tree once, took each leaf's
global-route arrival less its placement estimate as a fixed offset (61.5 ps
in common, -31.6 to +65.6 ps about that), and balanced ten more rounds on
the placement estimate plus the offsets. Timed on the global routes again,
the clock pins spread over 482.2 to 559.0 ps (76.8 ps; 2nd to 98th
percentile of register pins 53.7 ps) against 495.9 to 578.8 ps (82.9 ps;
68.0 ps) without the offsets. The extremes are now walks[4]'s request
leaves (558 ps) and walks 0 and 7's progress leaves (484 ps), gated
branches whose clock-gate feed nets the global routes lengthen most
against the estimate (clknet_1_0_0_core_clk: 37.2 ps of wire against 8.2
ps; delaynet_13_core_clk: 28.6 against 7.3 ps, on the tree of trial c).
The offsets did not hold once the balance changed the netlist and it was
routed again, and the variant was not adopted.

4. Where global route's repair round loses its gain
===================================================

Run 16's global route repaired setup to +10 ps each round and then read
-60.9 and -35.9 ps once the round's nets were routed again. The first
round's setup repair was replayed on run 16's tree database (4 threads,
hold repair left out) and timed after each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - global route, before repair
     - -104.1
     - -25,367
     - -36.5
   * - after repair_design
     - -104.1
     - -24,702
     - -36.5
   * - after repair_timing -setup (the resizer's own estimate)
     - +10.0
     - 0
     - -36.5
   * - the same netlist at the placement estimate
     - +6.9
     - 0
     - -3.2
   * - after detailed_placement, at the placement estimate (a second
       replay)
     - +1.7
     - 0
     - -3.4
   * - after ``global_route -end_incremental``
     - -65.7
     - -5,591
     - -38.2

At the placement estimate legalisation costs 5.2 ps (+6.9 to +1.7 ps);
the rest of the loss, about 75 ps at the routes' estimate, comes when the
changed nets are routed again. On the new worst path
(u_lookup.res_walk[0] to u_walks.walks[7].slot4[20]) a NAND2x1 with
2.8 fF on its output takes 170 ps, which suggests a long resistive route;
that net's route was not read. Not yet tried: lowering the cell density
under the congested rows at placement, or holding back routing capacity
for repair there.

5. A second detailed routing in the router's own session
========================================================

Run 16's incremental variants read a routed database into a new session.
Flows that repair after detailed routing call the router a second time in
the session that routed, so that was tried too. On run 16's own
global-route database it could not finish in the time available on
the cores left (the first detailed routing alone was still in its second
iteration after 1 hour 40 minutes on 7 threads), so the mechanism was
tried on the small gcd example that comes with the flow scripts for the
same platform, in a scratch folder: global route, detailed routing, then
20 cells sized up and 5 buffers added under ``global_route
-start_incremental`` and ``-end_incremental``, and ``detailed_route``
again. The second call repeated pin access and routed the whole design
from its guides (1 minute 59 seconds against 1 minute 2 seconds for the
first), and 431 of the 436 nets that had wires came out with other wires.
So the router in this OpenROAD does not route incrementally on a second
call either, and the ECO stage's whole-block reroute stays. On gcd,
``repair_design`` stopped with a segmentation fault with this project's
Liberty set (also outside the routing session), so the edits were made by
hand.

Correction (run 18, section 2): the net count above is void. The test
compared each net's wire by the strings that the Tcl binding returns for
``getBBox`` and ``getLength``, which name a new pointer object at every
call, so every net counted as changed whatever the router did. Compared by
each wire's entry count and length, the router in a new session kept the
wires of 394 of gcd's 431 routed nets after five added buffers (run 18,
section 2). The second call in the routing session itself was not run
again, so whether it routes incrementally is not known.

6. Tree stage, global route, and the clock layers
==================================================

The flow of e2c8349 built the tree on this run's placement (commit
37f80e7's placement stages, with scan_mode's nets repaired) and routed it
globally. Tree stage: 52 copies, the west feed (clock_feed_0 at x 29.8,
y 88.1 um on clknet_1_0_0_core_clk_regs), seven buffers without registers
removed, then 697 balance buffers, 521 drivers sized up and 14 gates moved
(three delay buffers left without loads removed); leaf means 494.5 to
521.3 ps by estimate. After repair the stage read +2.74 ps of setup at SS
and +17.78 ps of hold at FF (run 16: -0.46 and -3.16 ps).

.. list-table::
   :header-rows: 1

   * - Global route (clocks on M5 to M7)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
   * - before repair (0 overflow, 855,313 um)
     - -86.96
     - -6,883
     - -20.87
   * - after repair round 1
     - -62.77
     - -2,837
     - -8.78
   * - round 2
     - --
     - --
     - --

Round 2 added 51 slew buffers, repaired 592 setup endpoints and put in 46
hold buffers; its incremental route then left overflow and the stage
stopped (GRT-0116). An incremental route does not rip up the nets round a
new hot spot, so the stage now routes such a round again in full.

Timed on the global routes, this tree's clock pins spread over 487.2 to
583.9 ps (96.7 ps), the latest behind walks 0 and 5's gated progress
branches. Their clock-gate feed nets are short by the estimate but long
as routed: with M6 as the only horizontal clock layer, nets by the bank's
congested rows go round them. Letting clocks use M4 as well, the same
databases were routed again:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock pins, M5 to M7 (ps)
     - Clock pins, M4 to M7 (ps)
     - M2 to M7 (ps)
   * - trial c before repair
     - 495.9 to 578.8 (82.9)
     - 500.7 to 567.4 (66.7)
     - 495.2 to 597.5 (102.3)
   * - this run's tree after repair
     - 487.2 to 583.9 (96.7)
     - 490.8 to 557.0 (66.2)
     - --

With M4 the 2nd to 98th percentile of register pins spans 52.6 ps on this
run's tree (71.6 ps with M5 to M7). From commit f904f14 the tree,
global route, routing and ECO stages give clocks M4 to M7; the global
route stage of this run was started again with it (section 7).

7. Global route with clocks on M4 to M7
=======================================

The global route stage ran again on the same tree database with the flow of
f904f14 (8 threads, 52 minutes). The tree and its repair were not run
again: the clock layers do not enter the tree stage's estimate.

.. list-table::
   :header-rows: 1

   * - Global route (clocks on M4 to M7)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - before repair (0 overflow, 854,652 um)
     - -109.99
     - -15,730
     - -22.77
   * - after repair round 1
     - -38.29
     - -642
     - -2.72
   * - after repair round 2
     - -50.41
     - -318
     - +22.77 (both corners)

Against run 16's stage (-35.9 ps, -380 ps, -8.7 ps) the worst setup path
is 14.5 ps worse, setup TNS a little better and hold met with its margin.
Both rounds' incremental routes converged. One pin is over the slew limit
at SS (place16492/A, 343 ps).

The worst setup path is now a port path: miss_rsp_ready to
u_walks.miss_rsp_data[44]. Its input delay counts from the registers' mean
arrival, 532.1 ps, and its capture clock arrives at 443.7 ps with the
early derate of the 5% OCV. The stage reads its SDC, and so measures that
mean, before the global routes exist, while sign-off measures it on the
extracted layout; how far the two means differ was not measured here.

Routed globally once more from this stage's database (M4 to M7, 6
threads), the clock pins spread over 492.7 to 569.1 ps (76.4 ps; 2nd to
98th percentile of register pins 52.8 ps), the latest again behind walk
5's gated progress branch, against 66.2 ps on the same tree before repair:
the repair rounds' buffers and the routes they changed moved the extremes.
The same full route read -88.6 ps of setup at SS against the stage's
-50.4 ps from its own incremental routes, so one global routing of this
block moves setup by tens of picoseconds; there the path to
miss_rsp_data[44] met with +68.7 ps (capture at 471.7 ps, mean 527.6 ps),
and reading the port SDC again after the routes left the worst slack
unchanged. Nothing of this run was routed in detail.
