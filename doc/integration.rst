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
run 20's, on the RTL of 61999d8 and the grid of run 14 (302918b). Run 20
rebuilt every stage from an empty build folder. Every stage through
detailed routing ran in one ``make route`` at commit ca9a074, which ended
with no router violation. The ECO stage, fill, the views and the sign-off run were then
made from commit ce50802. The ECO stage swaps L and R cells on paths with
less than 10 ps of slack to their SLVT versions, which have the same
footprint, so no net is routed again. It runs in two sessions. The first
extracts the routed block and chooses the swaps, and the second makes them
on the routed database without extracting it. Run 20's timing models were
written by ``make views`` from its final database.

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

======================  ================  ================  =================================
Workload, power at SS   VDD               VSS               Source
======================  ================  ================  =================================
virus, 88.22 mW         1.01% (6.37 mV)   1.11% (6.96 mV)   sign-off power and ir, run 20
sustained, 84.43 mW     0.99% (6.26 mV)   0.99% (6.22 mV)   sign-off power and ir with the
                                                            sustained workload
                                                            (``make ir-sustained``), run 20
======================  ================  ================  =================================

The worst drop of each supply is at the instances below (run 20).

==========  ======  ==================================  ==============
Workload    Supply  Worst instance                      Place (um)
==========  ======  ==================================  ==============
virus       VDD     u_lookup.u_pwc.pwc_tag.u_macro      (38.5, 87.2)
virus       VSS     clkbuf_5_7_0_core_clk_regs          (122.0, 29.2)
sustained   VDD     u_lookup.u_pwc.pwc_tag.u_macro      (38.5, 87.2)
sustained   VSS     u_lookup.u_pwc.pwc_data.u_macro     (34.6, 40.8)
==========  ======  ==================================  ==============

The grid is run 14's, thinned to a target of 1.6%. The macros' power is an
estimate, so both power figures and both drops are estimates too.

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
the block. The insertion delay from each clock pin to the registers on run
20's final database is given below. The earliest and latest clock tree paths
(rising edge) and their spread are the timing models', written by ``make
views``. The clock pin range is that of ``make check-layout`` over every
register and macro clock pin, and the mean arrival over the registers is
sign-off's, from its own extraction. Both count the BUFx2_ASAP7_75t_R that
the block's SDC puts on every input, the clock pins included, which the
models leave out.

==========  ======  =============  ===========  ===========  ===============  =================
Clock       Corner  Earliest (ps)  Latest (ps)  Spread (ps)  Clock pins (ps)  Mean arrival (ps)
==========  ======  =============  ===========  ===========  ===============  =================
core_clk    SS      324.1          410.2        86.1         416.1 to 489.4   436.9
core_clk    TT      248.8          318.8        70.0         301.0 to 362.1   316.8
core_clk    FF      204.4          265.4        60.9         237.6 to 291.6   250.6
cfg_clk     SS      106.8          115.6        8.7          165.1 to 169.7   164.9
cfg_clk     TT      83.9           91.2         7.3          116.0 to 120.4   116.5
cfg_clk     FF      70.2           76.6         6.5          89.6 to 93.9     90.5
==========  ======  =============  ===========  ===========  ===============  =================

The port budgets of section 6 count from the mean clock arrival at the
block's registers, not from the clock pin. An input's external delay is the
time from the clock edge at the register nearest that mean to the data's
arrival at the pin, and an output's is the time from the pin to the capturing
edge, taken at the same register's clock. The core's flops that talk to the
block must therefore be clocked at the block's mean arrival, and the core's
tree balanced to the insertion delay above. The timing models carry the
block's own clock tree paths, so a tree built against them does that. The
mean arrivals above include the SDC's BUFx2_ASAP7_75t_R at the clock pin,
whose place the core's own clock driver takes.

The specification holds the core_clk registers on port paths within 5% of
the period (55.6 ps) of the mean and core_clk skew within 80 ps, and
sign-off holds the slew at every register clock pin within 60 ps at TT. In
run 20 the port registers stood up to 44.7 ps (SS), 39.8 ps (TT) and 36.9
ps (FF) from the mean, with none of the 2,524 over (sign-off clocks). The
core_clk skew over every register and macro clock pin was 73.2, 61.0 and
54.0 ps at SS, TT and FF (``make check-layout``). These two limits are
met, but the clock pin slew limit is not. At TT the slew reaches 78.1 ps at
u_lookup.res_entry[14]$_DFF_P_/CLK, and 7 of the 10,038 register clock pins
are over 60 ps (sign-off clocks, run 20, section 11). Inside the tree the
slew reaches 168.2 ps at SS at the input of clkbuf_0_core_clk (``make
check-layout``, run 20), where no limit applies.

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
specification, section 13.2. The four-state reset check passes on run 20's
final netlist, with none of 1,265 samples of the control outputs unknown.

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
``make views``, on run 20's final database. Times are in ps, and outputs are
at 10 fF.

=========================  ============  ==========  ======================  ====================  ===========  ============
Interface                  Setup, model  Setup, STA  Clock to output, model  Clock to output, STA  Input slack  Output slack
=========================  ============  ==========  ======================  ====================  ===========  ============
miss request and response  179.1         179.1       667.2                   667.2                 13.3         314.0
L2 request and return      36.7          36.7        611.0                   610.6                 47.8         263.5
invalidation bus           -4.9          -4.9        550.2                   550.1                 157.2        381.9
register port              429.7         429.7       421.3                   421.3                 4877.3       5146.5
=========================  ============  ==========  ======================  ====================  ===========  ============

In run 20 setup and hold agree with STA within 0.01 ps on all 924 arcs
compared at each corner. Clock to output agrees within 0.0 to +0.6 ps on all
170 outputs at every corner, with the models never below STA. ``make
views`` fails where a setup or hold arc differs by more than 1 ps, or a
clock to output by more than 2%, and it passes on run 20's database. Note
that OpenSTA's write_timing_model leaves out the delay of the wire from an
output's last cell to its pin. That wire made run 18's models optimistic
by up to 37.8 ps on reg_rdata. Run 20's detailed placement sets the port
buffers beside their pins, and no output differs by more than 0.6 ps.

The models' clock to output falls from SS to FF (miss ports 667.2, 490.3
and 391.9 ps at SS, TT and FF, run 20). Every input and output meets its
budget at every corner on run 20's database, for setup and for hold. The
smallest setup margin is on the miss inputs at SS, 13.3 ps at
miss_req_data[36].
Sign-off's STA of run 20 gives the same path as the block's worst setup
path (miss_req_data[36] to u_walks.walks[6].gppn[12], +13.3 ps).

The models' hold constraints at the pins are large, up to 264.9 ps at SS
(miss_req_data[20]) and 174.6 ps at FF (inv_data[49], run 20), because the
clock reaches the block's registers 204 to 410 ps after the pin (the models'
tree paths at FF and SS). A core tree balanced to the models' insertion
delay takes most of this away. With the budgets' minimum external delay of
0 ps, sign-off's hold check of run 20 passes in every mode, with a worst
slack of 9.95 ps at SS, 13.5 ps at TT and 12.1 ps at FF. The macros have
only a typical Liberty view, so every arc that passes through a macro is an
estimate.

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
after the clock tree, so the lengths below are run 20's (``make
scan-shift`` on its final netlist) and come with each netlist.

========================  ========  =====  =========
Chains                    Clock     Flops  scan_out
========================  ========  =====  =========
0, 8                      core_clk  611    inverted
1 to 7, 9 to 15           core_clk  612    true
16                        cfg_clk   244    true
========================  ========  =====  =========

That is 10,034 scan flops. The two reset synchronizers are on no chain, and
the macros are covered by BIST instead. The shift simulation passes through
all 17 chains of run 20's final netlist in 772 shift cycles. Test patterns
are not part of the hand-off.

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
clear and then start set. BIST passes in simulation on run 20's final netlist
(sign-off gatesim, 24 of 24 items, the mbist test among them).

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
committed models were written by ``make views`` from run 20's final
database, and ``make views`` passes its own model check there (section 6).
The abstract was written from run 12's, and the one rebuilt from run 20's
is the same. Sign-off's rebuilt check of run 20 passes on all four files.

11. Not signed off
==================

The block is not signed off. Run 20's whole sign-off run, made from commit
ce50802 on its filled database, ended SIGNOFF FAIL, with 25 checks passed,
slack and clocks failed and electrical open. Routing, DRC and LVS pass.
Setup and hold pass in every mode and corner, with the worst slack below
(sign-off slack, run 20).

============  ======  ==========  =========
Mode          Corner  Setup (ps)  Hold (ps)
============  ======  ==========  =========
func, mbist   SS      +13.3       +9.95
func, mbist   TT      +183.6      +13.5
func, mbist   FF      +247.7      +12.1
shift         SS      +832.3      +9.95
shift         TT      +918.8      +13.5
shift         FF      +962.1      +12.1
============  ======  ==========  =========

The slack check failed only on the project's open-item entry for slack,
which had nothing left to excuse and has since been removed. The items
below are open.

- The clock pin slew at TT is over the 60 ps limit on 7 of the 10,038
  register clock pins in every mode, with the worst 78.1 ps at
  u_lookup.res_entry[14]$_DFF_P_/CLK (section 4). Its leaf buffer's own
  output slew is 29.6 ps, and the 24.1 ps wire from it to that register
  takes the slew to 78.1 ps, so the leaf must be split at the tree stage.
- Signal slew is over the 320 ps limit on 2 pins of one net in every mode,
  place16108/A and _81420_/B1 on the net of place16109. The worst is 352.9
  ps at SS (place16108/A), 338.0 ps at TT and 331.1 ps at FF. place16109
  (BUFx5) drives 43.9 fF of wire to five loads, and an SLVT driver does not
  clear it. A BUFx10 driver still read 328.9 ps by the estimate of a trial
  ECO stage, so the net needs a buffer near its far loads, which takes a
  route that the ECO stage does not make.
- Every figure that passes through a macro is an estimate, since the macros
  have only a typical Liberty view, and so are the power and IR figures of
  section 3.
