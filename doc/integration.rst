================================
Kirkoswald-MMU integration notes
================================

1. Block
========

Kirkoswald-MMU is the nested address translation engine behind the
second-level TLB of each core, one instance per core. It is a flat ASAP7 block
of 258 x 161.25 um with 11 SRAM macros, clocked by core_clk at 900 MHz, with
a register port on cfg_clk at 100 MHz. Its ports and registers are given in the
Kirkoswald-MMU interface specification, and its design in the Kirkoswald-MMU
specification.

The block is not signed off (section 11). Every figure below names the run
that made it, in the numbering of the run records. The figures of record are
run 12's, on the RTL of 59fdc83 and the grid of run 08. The block is being
built again on the RTL of 61999d8 and the grid of run 14, and the release
run's ``make signoff`` and ``make views`` will replace every figure marked
"run 12" from its own final database.

2. Outline, keep-out and pins
=============================

The outline and the layers are listed below. Coordinates are from the
block's south-west corner.

=================  ===========================================================
Item               Value
=================  ===========================================================
outline            258.0 x 161.25 um (41,602.5 um2), fixed at RTL freeze
keep-out           x 206.4 to 258.0 um, y 120.94 to 161.25 um (51.6 x 40.31 um)
signal layers      M1 to M7
supply layers      M8 and M9 (bump grid), straps on M5 to M7 inside
pins               0.024 um wide and 0.084 um deep at the die edge, M4 on the
                   west and east edges, M5 on the north and south edges
=================  ===========================================================

The north-east keep-out holds the core's thermal sensor and process monitor.
The block places no cells or macros there and no routing below M8, and only
its M8 and M9 supply straps pass over it. The abstract obstructs M1 to M7
over the whole outline and repeats the keep-out's own blockage on those
layers, so the core's router stays out of both below M8.

Each interface sits on one edge, as listed below. The flow places the pins
within the given span, at least 2 um from a corner, and the abstract gives
each pin's position.

=====  ====================================  =====  =====  ===================
Edge   Ports                                 Pins   Layer  Span (um)
=====  ====================================  =====  =====  ===================
west   miss_req_*, miss_rsp_*                180    M4     y 2 to 159.25
south  l2_req_*, l2_rsp_*                    319    M5     x 2 to 256
north  reg_*, cfg_clk, cfg_rst_n             81     M5     x 2 to 68.8
north  inv_*                                 98     M5     x 68.8 to 204.4
east   core_clk, core_rst_n, scan_*          38     M4     y 2 to 118.9
=====  ====================================  =====  =====  ===================

3. Supply and bumps
===================

The block is fed from its own bumps through M9 straps under them. VDD and VSS
alternate on a 50 um checkerboard, with the first VDD bump at (25, 25) um, so
the block must be placed on the chip's 50 um bump grid with that phase. Each
bump's net is given below.

=========  ======  ======  ======  ======  ======
y \\ x     25      75      125     175     225
=========  ======  ======  ======  ======  ======
125        VDD     VSS     VDD     VSS     VDD
75         VSS     VDD     VSS     VDD     VSS
25         VDD     VSS     VDD     VSS     VDD
=========  ======  ======  ======  ======  ======

That is 8 VDD and 7 VSS bumps. The bump at (225, 125) um stands over the
keep-out. The M9 straps run the full height of the block, 3.8 um wide. The
VDD straps lie at x = 12.5 + 10n um (25 straps) and the VSS straps 5 um east
of them (24 straps). Each 20 um pad lands on the two straps of its own net
under it, which for the VDD bump at (25, 25) um are those at x = 22.5 and
32.5 um. The abstract gives the VDD and VSS pins as these M9 straps and the
M8 straps (2.0 um wide, each net every 6.4 um) as obstructions.

The specification's limit on static IR drop is 3% at 1.25 times the
power-virus power, which is 2.4% at the virus power (Kirkoswald-MMU
specification, section 15.3). The block is flat and the bumps are its own,
so the block takes the whole 2.4%, from the bump pads to the cells. Drop in
the package and in the bumps themselves belongs to the chip. The measured
drop is below.

===================================  ======================  =====================  =======================
Workload, grid                       VDD                     VSS                    Source
===================================  ======================  =====================  =======================
virus, 83.47 mW, grid of run 08      0.77% (4.82 mV)         0.89% (5.60 mV)        sign-off ir, run 12
sustained, 80.99 mW, grid of run 08  0.76% (4.78 mV)         0.80% (5.03 mV)        ``make ir-sustained``,
                                                                                    run 12
virus, grid of run 14 (present)      1.66% (10.50 mV)        1.68% (10.60 mV)       flow estimate before
                                                                                    routing, run 14
===================================  ======================  =====================  =======================

The grid of run 14 was thinned to a target of 1.6%, and sign-off has not
measured it. The release run will give both workloads' drop on it.

4. Clocks
=========

The block needs the clocks below.

========  =====================================================  =====
Clock     Requirement                                            Pin
========  =====================================================  =====
core_clk  900 MHz (1.111 ns) in function and BIST, 100 MHz in    east
          scan shift
cfg_clk   100 MHz, asynchronous to core_clk, also 100 MHz in     north
          scan shift
========  =====================================================  =====

Setup uncertainty of 30 ps and hold uncertainty of 8 ps are assumed inside
the block. The insertion delay from each clock pin to the registers is given
below, as the timing models state it (earliest and latest clock tree path,
rising edge, written by ``make views`` from run 12's final database). The
mean arrival over the registers is sign-off's (run 12). It counts the
BUFx2_ASAP7_75t_R that the block's SDC puts on every input, the clock pins
included, which the models leave out.

==========  ======  ==============  ============  ===========  ==================
Clock       Corner  Earliest (ps)   Latest (ps)   Spread (ps)  Mean arrival (ps)
==========  ======  ==============  ============  ===========  ==================
core_clk    SS      350.0           476.4         126.4        414.5
core_clk    TT      269.6           384.9         115.3        315.6
core_clk    FF      220.1           335.5         115.4        259.4
cfg_clk     SS      97.5            121.3         23.8         159.4
cfg_clk     TT      75.6            93.0          17.4         113.1
cfg_clk     FF      62.8            76.6          13.7         87.7
==========  ======  ==============  ============  ===========  ==================

The port budgets of section 6 count from the mean clock arrival at the
block's registers, not from the clock pin. An input's external delay is the
time from the clock edge at the register nearest that mean to the data's
arrival at the pin, and an output's is the time from the pin to the capturing
edge, taken at the same register's clock. The core's flops that talk to the
block must therefore be clocked at the block's mean arrival, and the core's
tree balanced to the insertion delay above. The timing models carry the
block's own clock tree paths, so a tree built against them does that.

The specification holds the core_clk registers on port paths within 5% of
the period (55.6 ps) of the mean, and core_clk skew within 80 ps. In run 12
the port registers stood up to 70.6 ps (SS), 74.0 ps (TT) and 77.8 ps (FF)
from the mean, and the skew was 112.1, 105.0 and 108.2 ps, both open
(section 11).

5. Resets
=========

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. Every other flop takes the
synchronized reset synchronously, so both clocks must run while their reset
is asserted. The two resets may be asserted and released in any order. Each
reset's minimum length and its effect alone are below (Kirkoswald-MMU
specification, section 13).

==========  ==========================  ==========================================================
Reset       Minimum low time            Alone
==========  ==========================  ==========================================================
core_rst_n  8 core_clk cycles (8.9 ns)  Clears every walk, the pipeline, the L2 queue, every
                                        cached valid bit, the core's configuration copies and the
                                        counters. The macros keep their contents. Requests and L2
                                        reads accepted before the reset get no response, and the
                                        L2 side and the requester must discard their outstanding
                                        reads and requests. After the release the core reloads its
                                        configuration from the cfg side within 125 ns and raises
                                        miss_req_ready one cycle later. The register port is not
                                        affected.
cfg_rst_n   4 cfg_clk cycles (40 ns)    Returns the registers to their reset values (base 0, size
                                        8) and clears BIST_CTRL.start, which cancels a pending run.
                                        The core keeps running on its copies. reg_ack stays low
                                        until two cfg_clk cycles after the release.
==========  ==========================  ==========================================================

No reset, alone or with the other, starts a BIST run. The outcome of each
reset in each phase of the crossings is given in the Kirkoswald-MMU
specification, section 13.2.

6. Port timing
==============

Each interface has an external delay budget, given below with the share left
inside the block. The budgets hold in the func and mbist modes at SS, 0.63 V
and 100 C with 5% OCV. In the block's own timing every input is driven by a
BUFx2_ASAP7_75t_R and every output is loaded with 10 fF.

===============================  ==========  ==============  =====================
Interface                        Clock       External delay  Left inside the block
===============================  ==========  ==============  =====================
miss_req_*, miss_rsp_*           core_clk    445 ps          666 ps of 1,111
l2_req_*, l2_rsp_*               core_clk    555 ps          556 ps of 1,111
inv_*                            core_clk    500 ps          611 ps of 1,111
reg_*                            cfg_clk     4.5 ns          5.5 ns of 10
scan_*, and every port in shift  its clock   50% of 10 ns    5 ns of 10
===============================  ==========  ==============  =====================

The external delay applies to inputs and outputs alike, from the mean arrival
of section 4. Every output leaves a flop with no logic after it. Every input
reaches a flop through shallow logic. core_rst_n and cfg_rst_n are bounded by
one core_clk period into their synchronizers instead of a budget.

The timing models are written from the routed block with extracted
parasitics and the functional mode's clocks and case analysis, with no input
driver, uncertainty or derate, so every arc is the block's own and is taken
from the clock pin. The worst figures of each interface at SS are below,
beside STA of the block itself under the same conditions, and the worst
slack against the budgets in the functional mode. The table is the output of
``scripts/views_table.py`` on the SS model and the port report of
``make views``, on run 12's final database. Times are in ps, and outputs are
at 10 fF.

=========================  ============  ==========  ======================  ====================  ===========  ============
Interface                  Setup, model  Setup, STA  Clock to output, model  Clock to output, STA  Input slack  Output slack
=========================  ============  ==========  ======================  ====================  ===========  ============
miss request and response  179.6         179.6       632.5                   632.2                 -22.0        394.8
L2 request and return      53.3          53.3        645.0                   644.8                 -5.1         271.6
invalidation bus           49.8          49.8        635.4                   635.4                 23.8         336.5
register port              481.8         481.8       318.7                   318.6                 4825.2       5253.5
=========================  ============  ==========  ======================  ====================  ===========  ============

Setup and hold agree with STA within 0.01 ps on every input of the four
interfaces at every corner, and clock to output within 6.3 ps (about 1%) on
every output. ``make views`` fails where a setup or hold arc differs by more
than 1 ps, or a clock to output by more than 2%. The models' clock to output
falls from SS to FF (miss ports 632.5, 486.1 and 403.4 ps at SS, TT and FF).
The miss and L2 inputs miss their budgets at SS by up to 22.0 ps on run 12's
database. Sign-off's setup report of run 12 holds the same paths
(miss_req_data[4], -22.0 ps) under its open setup item (section 11).

The models' hold constraints at the pins are large, up to 302 ps at SS and
192 ps at FF (inv_data, run 12's database), because the clock reaches the
block's registers 220 to 476 ps after the pin. A core tree balanced to the models' insertion delay takes most
of this away. The macros have only a typical Liberty view, so every arc that
passes through a macro is an estimate.

7. Configuration
================

The host table base and size are written through the register port. Each
write sends the whole configuration to the core. The steps after a cfg reset,
alone or with a core reset, are the following:

1. send no miss request;
2. write HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE;
3. wait 10 cfg_clk cycles after the last reg_ack, and read STATUS until it
   reads 3 (configuration loaded, core out of reset);
4. start sending miss requests.

After a cfg reset the core comes up on the reset values (base 0, size 8) and
raises miss_req_ready, so step 1 is the requester's job. After a cfg reset
alone the core keeps running on its old copies, but all three registers must be
written again, because the first write would otherwise send the reset values of
the other two. A core reset alone needs no action, since the core reloads the
configuration by itself and holds miss_req_ready low until it has.

To change the configuration while the block is running, stop sending misses
and take every response, write the three registers, wait 10 cfg_clk cycles,
send a global invalidation and wait for its inv_ack. The global invalidation is
needed because cached host groups are not tagged with the base.

8. Invalidation and response ordering
=====================================

The requester changes the tables in memory, then raises inv_valid and holds it
with inv_data until inv_ack. Responses transferred after inv_ack agree with
the changed tables for everything that the invalidation covers. A response
transferred before inv_ack may still carry the old translation, and the
requester must apply the invalidation to it, for example by dropping the TLB
entry that it fills. inv_ack waits until every matching response held in the
block has been taken, so the requester must keep taking responses while it
waits for inv_ack. Responses return in any order, and each carries the tag of
its request.

The coverage of each invalidation type is given in the Kirkoswald-MMU interface
specification, section 4.

9. Test
=======

9.1 Scan
--------

The block has full scan. scan_mode holds both synchronized resets released,
and scan_en is the shift enable and the clock gates' test enable. Shift runs
at 100 MHz on both clocks with scan_mode and scan_en high, and both must be
held low in function and BIST. The 17 chains are listed below. They
are built of SDFHx1 flops, which invert from cell to cell, so a chain with
an odd number of inversions gives its data back inverted at scan_out. The
chains are stitched after global placement and ordered again by clock leaf
after the clock tree, so the lengths below are run 12's (``make
scan-shift`` on its final netlist) and come with each netlist.

========================  ========  =====  =========
Chains                    Clock     Flops  scan_out
========================  ========  =====  =========
0, 5, 10                  core_clk  607    inverted
1 to 4, 6 to 9, 11 to 15  core_clk  608    true
16                        cfg_clk   245    inverted
========================  ========  =====  =========

That is 9,970 scan flops. The two reset synchronizers are on no chain, and the
macros are covered by BIST instead. The shift simulation passes through all
17 chains of run 12's final netlist. Test patterns are not part of the
hand-off.

9.2 Memory BIST
---------------

BIST runs March C- on all 11 macros and is driven through the register port.
Its registers are below (Kirkoswald-MMU interface specification, section 3).

=======  ===========  ======  ========  ======  ============================================
Address  Register     Bits    Field     Access  Meaning
=======  ===========  ======  ========  ======  ============================================
0x010    BIST_CTRL    [0]     start     RW      1 requests a run, 0 ends it
0x010    BIST_CTRL    [8]     done      RO      the requested run is complete
0x010    BIST_CTRL    [9]     fail      RO      a macro failed, 0 while done is 0
0x010    BIST_CTRL    [10]    running   RO      start is 1 and done is 0
0x014    BIST_RESULT  [10:0]  fail_map  RO      fail bit of each macro, [7:0] hgc_entry_0 to
                                                7, [8] hgc_tag, [9] pwc_data, [10] pwc_tag
=======  ===========  ======  ========  ======  ============================================

A run takes the following steps:

1. write BIST_CTRL with start set;
2. keep taking miss responses and let the L2 return every outstanding read,
   since the run begins only when the engine is idle (invalidations may
   continue);
3. read BIST_CTRL until done reads 1, which takes about 2,560 core_clk
   cycles after the engine is idle;
4. read fail and BIST_RESULT for the failing macros;
5. write BIST_CTRL with start clear, after which done falls and
   miss_req_ready returns.

Every cached entry is invalid after a run. A reset during a run abandons it.
BIST never starts from a reset alone, so a run interrupted by a reset, or a
start written while the core domain was in reset, is repeated by writing start
clear and then start set. BIST passes in simulation on run 12's final netlist
(sign-off gatesim, 24 of 24 items).

10. Hand-off views
==================

``make views`` writes the views below from the routed and filled database
into ``build/flow/views``, and ``make signoff`` runs it. Each timing model is
written in an OpenROAD session with that corner alone loaded, because with
several corners loaded the fast model takes the slow clock to output.

=================================  ===============================================  ===========================
File                               Content                                          Written by
=================================  ===============================================  ===========================
kirkoswald_mmu.gds                 layout with fill, streamed with the kit's        ``flow/gds.py``
                                   layer map
kirkoswald_mmu.lef                 abstract: pins, VDD and VSS on the M9 straps,    ``flow/views.tcl``,
                                   obstructions on M1 to M8 and the keep-out        ``scripts/views_lef.tcl``
kirkoswald_mmu.CORNER.lib          timing model at SS, TT and FF, functional mode   ``flow/views.tcl``
kirkoswald_mmu.v                   netlist without fillers and taps                 ``flow/views.tcl``
kirkoswald_mmu.physical.v          netlist with fillers and taps                    ``flow/views.tcl``
kirkoswald_mmu.spef                parasitics of the kit's one extraction corner    ``flow/views.tcl``
kirkoswald_mmu.MODE.sdc            constraints of func, mbist and shift as read on  ``scripts/views_sdc.tcl``
                                   the routed block, each budget's reference
                                   register named
kirkoswald_mmu.CORNER.ports.txt    port timing of the block at each corner          ``flow/views.tcl``
kirkoswald_mmu.CORNER.ports.rst    the table of section 6 at each corner            ``scripts/views_table.py``
=================================  ===============================================  ===========================

The abstract and the three timing models are also committed in ``views/``
(``make views-commit``), and sign-off compares them with each rebuild. The
committed files are placeholders written from run 12's final database by the
present scripts. Sign-off's rebuilt check will fail on them until they are
replaced from the release run's final database.

11. Not signed off
==================

The block is not signed off. Run 12's whole sign-off run ended SIGNOFF OPEN
with the items below open. The present RTL and grid have not been routed
(run 15 reached global route, which did not converge), so none of them has
been measured again.

- Setup misses by 35.6 ps at SS in func and mbist (66 endpoints), the miss
  and L2 inputs of section 6 among them.
- core_clk skew is 105.0 to 112.1 ps against 80, port registers stand up to
  77.8 ps from the mean against 55.6, and clock-pin slew reaches 100.0 ps at
  TT against 60.
- 122 signal pins are over the 320 ps slew limit at SS.
- The ECO stage has not run since run 11.
- The grid of run 14 has no sign-off IR figure (section 3).
- Every figure that passes through a macro is an estimate, since the macros
  have only a typical Liberty view.
- The committed views are run 12's placeholders, and sign-off's rebuilt check
  fails on them until the release run (section 10).
