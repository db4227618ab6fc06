===================================================================
Run 15: two functional fixes, late-input RTL and flow repair margins
===================================================================

1. Purpose
==========

Run 12 left setup at -35.6 ps (SS), 122 signal pins over the slew limit and
the clocks group open, and run 13's tree lost 70 ps of setup at global route
for a reason not yet traced. Two functional weaknesses from the closing notes
were also open. This run traced each miss to its cause, changed the RTL, the
grid (run 14) and the flow, and took the block from synthesis to global route
on the new RTL and grid. Detailed routing, the ECO stage and sign-off were not
run.

2. Functional fixes
===================

Each weakness got a failing bench case first (commit 2d300e8). The bench is at
sign-off's limit of twelve runs, so the reload sweep runs inside
``+test=resets`` and the index-conflict rounds inside ``+test=counterexamples``;
each also runs alone (``+test=reload_race``, ``+test=index_conflict``).

==============================  =====================================  =============================
Case                            RTL of 55dd889                         RTL of 50409a2
==============================  =====================================  =============================
reload sweep, alone             33 of 190 points fail (offsets 18 to   0 of 260 points fail
                                46 and 51 to 54)
reload sweep, in resets         26 of 197 points fail                  0 of 260 points fail
index conflict, in              a walk refills twice (bound 1); a      every walk 1 refill, worst
counterexamples                 stream walk took 3,591 cycles with 63  57 cycles (bound 560)
                                refills
==============================  =====================================  =============================

The failing reload points are kept in ``tests/cases/reload_race_second_reset.txt``.
The fixes, the specification's rules (sections 4, 7.4, 12 and 13.2) and the
review rows R18 and R19 are in commit 50409a2. The bound of section 7.4 is
443 + 9D cycles at WALKS = 10, which the bench checks as 560 cycles at D = 13.
``make model`` passes all 8 runs, including the new pipeline_conflict runs,
in 6 minutes 22 seconds, and the old rule fails as bug-relookup.

With the own-fill result a walk no longer reads back the entry that its fill
wrote, so the mutation check fell to 25 of 30 (a stuck write-data bit of way
6 survived). The latency run now fills 16 groups in every way and checks that
each page then hits, and that each group refills after a core reset
(ed93c1c). ``signoff run --only mutants`` then caught 26 of 30 and 16 of 20;
coverage passes with 99.77% of lines and 99.75% of branches. The survivors
are a clock gate's test enable stuck at 1, a BIST mismatch bit of macro 8,
the load-hold select, a valid-row read bit stuck at 1, the tag write enable,
a PWC valid write, the poison-all select and a BIST address constant.

3. Causes of the timing misses
==============================

3.1 Setup at global route with run 13's tree
--------------------------------------------

Run 13's tree raised the mean clock arrival of the registers from 443.8 to
502.4 ps (SS), while the walk contexts' clock gates stayed at 187 to 236 ps.
The port budgets count from the mean, so the paths from miss_req_valid into
the gate enables lost the same 59 ps:

.. code-block:: text

   Startpoint: miss_req_valid (input port clocked by core_clk)
   Endpoint: u_walks.walks[6].u_progress_gate.u_icg
                         502.4  502.4   clock network delay (propagated)
                         445.0  947.4 ^ input external delay
                                1253.5   data arrival time
                         204.0 1315.0   clock network delay (propagated)
                                -47.2   slack (VIOLATED)

The enable took eight gate levels after the port. The other failing
endpoints of run 12 and of this global route had the same shape: ports into
the load selects of about 3,600 walk flops (miss_req_valid, miss_req_data[4]),
l2_rsp_valid into the 256-bit beat register, inv_valid into the invalidation
registers, and inv_page into about 60 compare loads a bit from the north
strip. Commit 61999d8 takes the port valids off those enables and gives the
walk table its own copy of the page (review R20 to R24).

3.2 Signal slew
---------------

Run 12's 122 pins over 320 ps lie on 11 nets. The worst, net17502, is a
BUFx10 from placement repair with 92 loads (45 OA211x2, 45 NAND2x1) inside
22 x 10 um of the bank's north rows, at 379 ps routed. The others are
placement repair buffers of 8 to 39 loads and register outputs. None was over
the limit at placement or global route, so the estimates understated their
slew by up to 18%. Repair now keeps a 20% slew margin in the placement, tree
and global-route stages, and the flow SDC sets a fanout limit of 32.

3.3 Clock estimate against routing
----------------------------------

On run 12's routed database, the placement estimate of the tree (M5's RC for
clock wires) was compared with the extraction at SS, pin by pin over 10,016
clock pins:

===========================  ======  ======  ======
Figure                       Median  p90     Max
===========================  ======  ======  ======
slew, routed over estimate   1.04    1.14    1.84
arrival, routed - estimate   14.1    47.8    --
===========================  ======  ======  ======

The arrival error is nearly the same for every pin of a leaf (1.8 ps median
spread within a leaf) but ranges from 6 to 49 ps between leaves, so a tree
balanced to the estimate gains about 40 ps of skew when routed. That is the
most of the gap between the tree stage's estimates and run 12's routed
skew (112 ps at SS). A global-route estimate of the same tree, routed again in a later session, put
the clock pins 165 ps early and is of no use for balancing. Meeting 80 ps
routed therefore needs the estimate to balance within about 40 ps, or a
balance on extracted arrivals in the ECO stage; neither is done yet.

A macro's clock pin joins the register leaf whose driver is nearest, and the
leaf balance counts the pin with the leaf's registers, so the macro is
balanced as one more sink of that leaf.

3.4 Scan enable
---------------

scan_en is held at 1 in shift, so neither its tree nor the capture cycle is
timed. Left free in shift with the half-period budget, sign-off's slack on
run 12's database failed 245 cfg_clk endpoints by up to 6.44 ns, because the
functional crossing bound of one core_clk period took the enable's paths into
the cfg chain. Two ways out were tried with ``signoff run --early`` on the
placed database, and both failed:

.. code-block:: text

   set_max_delay 10000 from scan_en to cfg_clk:
     fail limits/shift: set_max_delay: 10 (at most 1.111)
   scan_en timed against both clocks, the cross-domain launches false:
     fail crossings/shift: core_clk to cfg_clk: no bound on the paths to
     u_cfg.base_master[0]$_SDFFE_PN0P_/SE, ... and 242 more

The locked limits allow no set_max_delay longer than 1.111 ns, and a crossing
must keep a bound, so shift holds the enable at 1 again (commit
44c5637) and the item stays open. The enable itself was a chain of 50-load
buffers twelve levels deep; it is now a tree by recursive bisection of 481
buffers in 4 levels, with at least 207 ps of hold at FF on every SE pin
(tree stage estimate, trial of section 4).

3.5 Hold
--------

Run 12 came out of global route with +9.8 ps and reached sign-off with
+0.8 ps at FF. Global route now repairs hold to 25 ps.

3.6 Global route reports
------------------------

The stage's report sessions routed again from the saved database and read
other parasitics (run 12: -163 against +2.6 ps; run 13's tree: -47.2 against
-67.4 ps). The stage now writes its slow and fast reports from its own
session after the second repair round.

4. Trial of the flow changes on the old RTL
===========================================

The flow changes ran on the RTL of 55dd889 (6 threads, a grid between runs 08
and 14) to the first repair round of global route:

=====================  ==================  ====================
Stage                  Setup WNS / TNS     Hold, remarks
=====================  ==================  ====================
placement              -72.7 / -46,830     --
tree, after repair     -48.9 / -163        -2.8; 7,047 hold buffers
global route, before   -241.9 / -71,797    -67.1
global route, round 1  -58.0               setup stuck at the walk gate enables
=====================  ==================  ====================

Its 7,047 hold buffers (against 1,267 in run 13) went to 4,265 shift paths
(SI pins) and 839 data pins below the 20 ps margin.

5. The new RTL and grid
=======================

The first pass (RTL 61999d8, grid 302918b, 8 threads) placed at -69.7 ps and
-6,083 ps TNS. Its tree stage ended at -93.3 ps setup and -70.1 ps hold: the
hold repair stopped with RSZ-0064, on key_tag, behind the tag clock gate, 183
ps later than its launch flop. The leaf balance had put two BUFx2 buffers on
that leaf, and the repair session's legalisation moved them 22 um from their
driver. The pass was stopped, leaf balancing now legalises after each round,
and the tree and global route stages ran again.

The second pass legalised every balance round. Its leaf means ended at 496.0
to 587.9 ps around a median of 511.4 ps (905 balance buffers, 782 drivers
sized up), and the late leaves are all behind the hgc tag clock gate
(u_lookup.u_hgc.u_tag_gate), which hangs on a register leaf with a
three-level subtree below it, so the balance can neither delay the gate nor
speed its subtree. The tree stage then read:

.. code-block:: text

   cts slow: worst slack max -0.79
   cts slow: tns max -0.79
   cts fast: worst slack min -21.24
   cts fast: tns min -47.82

Hold repair stopped with RSZ-0064 on the key_tag and res_entry scan inputs.

6. Global route
===============

Global routing of the second pass did not converge. After 50 extra
iterations the router disabled the non-default rule of a walk's progress
clock and began another 50; the stage was stopped at the sixth of those, 70
minutes in, before any repair. A separate session with five iterations a
round and congestion allowed gave this report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              460289        211774           46.01%             1 /  0 / 17
   M4              705215        278521           39.49%             2 /  0 / 34
   M6              648249        215213           33.20%             9 /  0 / 433
   Total          4151181       1317117           31.73%            14 /  2 / 489
   [INFO GRT-0018] Total wirelength: 915279 um

Run 13's tree on the old RTL and grid routed 798,291 um with no overflow after
7 iterations, and the trial of section 4 needed 11. The overflowing gcells lie
in the north-west of the bank rows and above them (x 51 to 80 um, y 100 to
112 um), on the nets of the walk contexts and their progress clocks. The 15%
more wire and the crowding there were not traced to a cause in this run; the
candidates are the lowest free walk's new load paths from miss_req_data, the
fanout limit's buffer trees and the enable tree.

7. Figures
==========

=======================================  =================  =================
Figure                                   Before             After
=======================================  =================  =================
placed setup WNS / TNS at SS (ps)        -58.2 / -38,857    -69.7 / -6,083
                                         (run 12)
tree stage setup / hold (ps)             -5.4 / +4.5        -0.8 / -21.2
                                         (run 13 tree)
global route overflow                    0                  489 (not
                                                            converged)
global route wirelength (um)             798,291            915,279
bench                                    12 of 12 runs      16 of 16 items
mutants, all / control                   29 / 19 (run 05)   26 / 16
=======================================  =================  =================

8. Not run
==========

Detailed routing, the ECO stage, fill, the GDS and every sign-off check that
needs a layout were not run on the new RTL and grid, so slack, clocks,
electrical and the IR figures of record still come from run 12. Gate-level
simulation and equivalence of the new RTL were not run on a netlist of the
flow. The flow's IR analysis of section 4 of run 14 was not repeated on this
pass's tree.
