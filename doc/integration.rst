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

The block is signed off on run 23's database (section 11). Release 1.1,
the ECO of section 12, is built on that database; its sign-off passes (run
25), but it is not yet declared. Release 1.2 (section 13) changes four
behaviours of release 1.1 in the RTL, and is signed off on run 29's
database. Every figure below names the run that
made it, in the numbering of the run records. Run 23 built the block with
one ``make signoff`` from an empty build folder at commit ff5b924, on the RTL
of 61999d8 and the grid of run 14 (302918b). Its
database equals run 22's in every figure that sign-off and the project's
checks give, and its rebuilt views equal those committed from run 22 (the
rebuilt check passes on all four files). Figures named after run 22 are
therefore also run 23's, apart from the shift mode's setup, which changed
with the scan enable's constraint (section 9.1). Run 22 had run the ECO
stage of c4617f0 on run 21's routed database, and its timing models are
committed at 39c25ab.

The ECO stage changes threshold voltages only. A cell's L, R and SL versions
have the same footprint, so no net is routed again. A skew round first makes
a core_clk buffer one step faster or slower where all its sinks arrive after
the median, or all before it. Setup rounds then swap the L and R cells on
paths with less than 10 ps of slack to SLVT, and hold rounds make data cells
on paths with less than 12 ps of hold slack one step slower where 30 ps of
setup slack remains. Clock cells are left alone by the setup and hold
rounds. The stage runs in two sessions. The first extracts the routed block
and chooses the swaps, and the second makes them on the routed database
without extracting it. In runs 22 and 23 it left 3,356 SLVT cells, 5.0% of 67,730
(``make check-layout``).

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
virus, 88.68 mW         1.01% (6.39 mV)   1.11% (7.00 mV)   sign-off power and ir, run 22
sustained, 84.81 mW     1.00% (6.28 mV)   1.05% (6.62 mV)   sign-off power and ir with the
                                                            sustained workload
                                                            (``make ir-sustained``), run 22
======================  ================  ================  =================================

The worst drop of each supply is at the instances below (run 22).

==========  ======  ==================================  ==============
Workload    Supply  Worst instance                      Place (um)
==========  ======  ==================================  ==============
virus       VDD     u_lookup.u_pwc.pwc_tag.u_macro      (38.5, 87.2)
virus       VSS     clkbuf_5_7_0_core_clk_regs          (122.0, 29.2)
sustained   VDD     u_lookup.u_pwc.pwc_tag.u_macro      (38.5, 87.2)
sustained   VSS     place15752                          (31.4, 88.0)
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
22's final database is given below. The earliest and latest clock tree paths
(rising edge) and their spread are the timing models', written by ``make
views``. The clock pin range is that of ``make check-layout`` over every
register and macro clock pin, and the mean arrival over the registers is
sign-off's, from its own extraction. Both count the BUFx2_ASAP7_75t_R that
the block's SDC puts on every input, the clock pins included, which the
models leave out.

==========  ======  =============  ===========  ===========  ===============  =================
Clock       Corner  Earliest (ps)  Latest (ps)  Spread (ps)  Clock pins (ps)  Mean arrival (ps)
==========  ======  =============  ===========  ===========  ===============  =================
core_clk    SS      315.0          392.9        77.9         407.8 to 475.4   434.2
core_clk    TT      241.8          309.5        67.7         294.4 to 355.0   314.7
core_clk    FF      197.9          262.3        64.5         231.0 to 289.4   248.7
cfg_clk     SS      109.7          118.1        8.4          173.7 to 178.0   173.2
cfg_clk     TT      86.4           93.5         7.1          121.5 to 125.6   121.7
cfg_clk     FF      72.4           78.6         6.2          93.8 to 97.9     94.5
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

Each macro's clock pin is 25 fF in its Liberty view, as much as about
forty register clock pins, and is driven by a BUFx8 of its own. The buffer
is placed just outside the macro's halo, level with the clock pin, and is
fed from the net above the register leaf nearest the macro, so the macro
has as many tree stages as that leaf. The leaf balance then sets the
macro's buffer to the median arrival, as it does every register leaf.
Through run 20 each macro hung on its nearest register leaf, and the
registers at the far end of two such leaves read up to 78.1 ps of clock pin
slew at TT.

The specification holds the core_clk registers on port paths within 5% of
the period (55.6 ps) of the mean and core_clk skew within 80 ps, and
sign-off holds the slew at every register clock pin within 60 ps at TT. All
three limits are met in run 22. The port registers stood up to 34.3 ps (SS),
35.3 ps (TT) and 36.6 ps (FF) from the mean, with none of the 2,524 over
(sign-off clocks). The core_clk skew over every register and macro clock pin
was 67.6, 60.6 and 58.4 ps at SS, TT and FF (``make check-layout``). Run
21's final database had read 89.8 ps at SS. In run 22 the ECO stage's skew
round made three clock buffers one threshold voltage step faster or slower,
and its setup and hold rounds left the tree alone. At TT the clock pin slew
reaches 55.2 ps at u_walks.walks[3].vpn[12]$_DFF_P_/CLK, and none of the
10,038 register clock pins is over 60 ps (sign-off clocks). Inside the tree
the slew reaches 168.1 ps at SS at the input of clkbuf_0_core_clk (``make
check-layout``, run 22), where no limit applies.

5. Resets
=========

Each reset is active low and passes a two-flop synchronizer on the clock of
its own domain. Every other flop takes the synchronized reset synchronously,
so both clocks must run while either reset is low, at power-on as well. From
release 1.2 the synchronizer samples the assertion as well as the release, so
the ports of a domain fall at the third edge of its clock after the pin falls
(the fourth where the first edge misses the fall), and a transfer at an
earlier edge is lost with the reset (Kirkoswald-MMU
interface specification, section 5). In releases 1.0 and 1.1 the assertion is
asynchronous and the ports fall at the first edge. The two resets may be
asserted and released in any order, but from release 1.2 a core reset that
starts with a cfg reset, as at power-on, is held until at least 3 cfg_clk
cycles (30 ns) after cfg_rst_n falls, so that the core does not leave reset
before the cfg domain has entered it. Each reset's minimum length and its
effect alone are below (Kirkoswald-MMU specification, section 13).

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
                                        miss_req_ready one cycle later, unless a write made after a
                                        cfg reset waits for the HPT registers (section 7). The
                                        register port is not affected.
cfg_rst_n   4 cfg_clk cycles (40 ns)    Returns the registers to their reset values (base 0, size
                                        8) and clears BIST_CTRL.start, which from release 1.2
                                        cancels a pending run. The core keeps running on its copies
                                        until the HPT registers are written again (section 7).
                                        reg_ack stays low until two cfg_clk cycles after the
                                        release.
==========  ==========================  ==========================================================

No reset, alone or with the other, starts a BIST run. The outcome of each
reset in each phase of the crossings is given in the Kirkoswald-MMU
specification, section 13.2. The four-state reset check passes on run 22's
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
``make views``, on run 22's final database. Times are in ps, and outputs are
at 10 fF.

=========================  ============  ==========  ======================  ====================  ===========  ============
Interface                  Setup, model  Setup, STA  Clock to output, model  Clock to output, STA  Input slack  Output slack
=========================  ============  ==========  ======================  ====================  ===========  ============
miss request and response  164.9         164.9       661.3                   661.2                 29.7         319.4
L2 request and return      59.4          59.3        593.2                   592.7                 30.6         281.4
invalidation bus           54.3          54.3        552.3                   552.2                 91.8         378.8
register port              425.4         425.4       409.9                   409.9                 4877.8       5161.1
=========================  ============  ==========  ======================  ====================  ===========  ============

In run 22 setup and hold agree with STA within 0.01 ps on all 924 arcs
compared at each corner. Clock to output agrees within 0.0 to +0.6 ps on all
170 outputs at every corner, with the models never below STA. ``make
views`` fails where a setup or hold arc differs by more than 1 ps, or a
clock to output by more than 2%, and it passes on run 22's database. Note
that OpenSTA's write_timing_model leaves out the delay of the wire from an
output's last cell to its pin. That wire made run 18's models optimistic
by up to 37.8 ps on reg_rdata. Since run 20 the detailed placement sets the
port buffers beside their pins, and in run 22 no output differs by more than
0.6 ps.

The models' clock to output falls from SS to FF (miss ports 661.3, 484.9
and 383.4 ps at SS, TT and FF, run 22). Every input and output meets its
budget at every corner on run 22's database, for setup and for hold. The
smallest setup margin is on the miss inputs at SS, 29.7 ps at
miss_req_data[37]. Sign-off's worst setup path of run 22 runs from register
to register (section 11).

The models' hold constraints at the pins are large, up to 247.8 ps at SS
(miss_req_data[30]) and 158.8 ps at FF (inv_data[19], run 22), because the
clock reaches the block's registers 198 to 393 ps after the pin (the models'
tree paths at FF and SS). A core tree balanced to the models' insertion
delay takes most of this away. With the budgets' minimum external delay of
0 ps, sign-off's hold check of run 22 passes in every mode, with a worst
slack of 29.32 ps at SS, 18.04 ps at TT and 7.58 ps at FF. The macros have
only a typical Liberty view, so every arc that passes through a macro is an
estimate.

7. Configuration
================

The host table base and size are written through the register port. Each
write sends the whole configuration to the core. The steps after a cfg reset,
alone or with a core reset, are the following:

1. send no miss request;
2. write HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE, and CTRL where pwc_off is to
   be 1;
3. wait 10 cfg_clk cycles after the last reg_ack, and read STATUS until it
   reads 3 (configuration loaded, core out of reset);
4. start sending miss requests.

From release 1.2 the core takes no write after a cfg reset until HPT_BASE_LO,
HPT_BASE_HI and HPT_SIZE have each been written, and then takes every register
in one transfer, CTRL as written since the reset or else 0. After a cfg reset
alone the core therefore keeps running on its old copies, pwc_off among them,
until the three have been written, and CTRL may be written before or after
them. After both resets with no write yet, the core reloads the reset values
(base 0, size 8) and raises miss_req_ready, so step 1 is the requester's job.
A write made before that reload starts holds it, and miss_req_ready stays low
until the three registers have been written. A core reset alone needs no
action, since the core reloads the configuration by itself and holds
miss_req_ready low until it has. In releases 1.0 and 1.1 each write sends the
registers at once, so after a cfg reset alone the three HPT registers are
written before CTRL.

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
entry that it fills. inv_ack waits until every matching response that the
block held while it processed the invalidation has been taken, so the
requester must keep taking responses while it waits for inv_ack. Responses
return in any order, and each carries the tag of its request.

The coverage of each invalidation type is given in the Kirkoswald-MMU interface
specification, section 4.

9. Test
=======

9.1 Scan
--------

The block has full scan. scan_mode holds both synchronized resets released,
and scan_en is the shift enable and the clock gates' test enable. Shift runs
at 100 MHz on both clocks with scan_mode and scan_en high, and both must be
held low in function and BIST. scan_en may change only while both clocks are
stopped, at least 1.111 ns before the next rising edge of either clock: the
shift mode times it as an asynchronous input with that bound to every SE and
clock gate test enable pin, and times the capture cycle at 100 MHz. The 17 chains are listed below. They
are built of SDFHx1 flops, which invert from cell to cell, so a chain with
an odd number of inversions gives its data back inverted at scan_out. The
chains are stitched after global placement and ordered again by clock leaf
after the clock tree, so the lengths below are run 22's (``make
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
all 17 chains of run 22's final netlist in 772 shift cycles. Test patterns
are not part of the hand-off.

9.2 Memory BIST
---------------

BIST runs March C- on all 11 macros and is driven through the register port.
Its registers are below (Kirkoswald-MMU interface specification, section 3).

=======  ===========  ======  ========  ======  ============================================
Address  Register     Bits    Field     Access  Meaning
=======  ===========  ======  ========  ======  ============================================
0x010    BIST_CTRL    [0]     start     RW      1 requests a run, 0 ends it or cancels a
                                                pending run (release 1.2)
0x010    BIST_CTRL    [8]     done      RO      the requested run is complete
0x010    BIST_CTRL    [9]     fail      RO      a macro failed in the last completed run
0x010    BIST_CTRL    [10]    running   RO      start is 1 and done is 0
0x014    BIST_RESULT  [10:0]  fail_map  RO      fail bit of each macro in the last completed
                                                run, [7:0] hgc_entry_0 to 7, [8] hgc_tag, [9]
                                                pwc_data, [10] pwc_tag
=======  ===========  ======  ========  ======  ============================================

A run takes the following steps:

1. write BIST_CTRL with start set;
2. keep taking miss responses and let the L2 return every outstanding read,
   since the run begins only when the engine is idle (one response may still
   wait in the response register, and invalidations may continue);
3. read BIST_CTRL until done reads 1, which takes about 2,560 core_clk
   cycles after the engine is idle;
4. read fail and BIST_RESULT for the failing macros;
5. write BIST_CTRL with start clear, after which done falls and
   miss_req_ready returns.

fail and BIST_RESULT keep the completed run's result after done falls, and
change only at the next run's done or at cfg_rst_n.

Every cached entry is invalid after a run. A reset during a run abandons it.
BIST never starts from a reset alone, so a run interrupted by a reset, or a
start written while the core domain was in reset, is repeated by writing start
clear and then start set. BIST passes in simulation on run 22's final netlist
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
committed models were written by ``make views`` from run 22's final
database and committed at 39c25ab, and ``make views`` passes its own model
check there (section 6). The abstract was written from run 12's, and the one
rebuilt from run 22's is the same. Sign-off's rebuilt check passes on all
four files in run 23, whose build started empty, so the flow gives these
views again from the committed sources.

11. Sign-off
============

The block is signed off on run 23's database. ``make signoff`` at commit
ff5b924, from an empty build folder, ended as below, and every project step
passed: the views, the layout check, scan shift through all 17 chains, the
four-state reset check on the final netlist, the sustained IR map and each
planted-fault check. ``make signoff`` at 3095945, with the extended bench,
reran the lanes on the same build with the same result, and ``signoff run
--release`` there ended SIGNOFF PASS with 30 checks passed.

.. code-block:: text

   SIGNOFF PASS kirkoswald_mmu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Routing, DRC and LVS pass. The DRC deck ran on 89 of the die's 442 windows.
The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
cells' pins and extracted no device. The lock check did not apply in run 23's
clone, which lies outside the project's folder, and passed in the
project's checkout at 3095945. Setup and hold
pass in every mode and corner, with the worst slack below (sign-off slack,
run 23).

============  ======  ==========  =========
Mode          Corner  Setup (ps)  Hold (ps)
============  ======  ==========  =========
func, mbist   SS      +12.4       +29.32
func, mbist   TT      +179.0      +18.04
func, mbist   FF      +239.0      +7.58
shift         SS      +225.3      +29.32
shift         TT      +466.0      +18.04
shift         FF      +590.8      +7.58
============  ======  ==========  =========

The worst setup path at SS runs from u_walks.walks[9].step[1] to
u_l2.queue_addr[3][6], and the worst hold path at FF from
u_walks.walks[4].root[24] to u_walks.rsp_root[24]. In shift the worst setup
path is scan_en's bound of 1.111 ns to a clock gate's test enable
(u_lookup.u_hgc.u_tag_gate.u_icg at SS). The clock pin slew and
the signal slew, which were over their limits in run 20, now pass. The
clock pin slew at TT is 55.2 ps against 60 (section 4). The signal slew
reaches 301.6 ps at SS (place17879/A), 301.8 ps at TT and 310.4 ps at FF
(_88295_/A) against 320 ps, with no pin over in any mode.

The following weaknesses remain.

- The ECO stage's skew, setup and hold rounds change threshold voltages
  only. No cell is moved, resized or added after detailed routing, and the
  margins they reached are those of the table above and a core_clk skew of
  67.6 ps at SS against 80 ps (section 4).
- Every figure that passes through a macro is an estimate, since the macros
  have only a typical Liberty view, and so are the power and IR figures of
  section 3.
- scan_out[5] is driven over 185 um of wire round the host bank. Its slew
  at the port is 328.5 ps at SS and 318.1 ps at FF with a 10 fF load
  (OpenSTA on run 22's database with sign-off's extraction), against the
  320 ps that the block keeps on its cell pins. Sign-off does not judge
  port slew. The core's scan logic should capture scan_out[5] with that
  edge in mind.
- scan_en is timed as an asynchronous input in shift, so the tester must
  change it only while both clocks are stopped, as section 9.1 says.

12. Release 1.1
===============

Release 1.1 is ECO 1, made on release 1.0's final database without a new
place and route. It adds the CTRL register, whose pwc_off bit turns page-walk
cache hits off, and a buffer that drives scan_out[5] from beside its pin.
Release 1.0 stays buildable as it is, and ``make signoff`` builds and signs
off both. The differences that integration sees are listed below.

=====================  ==========================================================
Item                   Release 1.1 against release 1.0
=====================  ==========================================================
ports                  unchanged: names, widths, pin shapes, edges and order
registers              CTRL at 0x01C (pwc_off in bit 0, reset 0 by cfg_rst_n);
                       in release 1.0 the address reads 0
configuration          48 bits, pwc_off added; a CTRL write also sends
transfer               HPT_BASE and HPT_SIZE, so after a cfg reset alone the
                       HPT registers are written again before CTRL
scan chains            chain 13 has 613 flops (612 in 1.0) and chain 16 has 246
                       (244); every other chain is unchanged
scan_out[5]            driven by a BUFx4 beside the pin in place of 185 um of
                       wire, so its port slew falls from 328.5 ps to 51.1 ps
                       at SS (29.2 at FF, run 25)
wiring                 every signal net routed again on release 1.0's global
                       route guides (the ECO's route); cells and placement
                       are release 1.0's but for the change
register port timing   setup at the inputs 488.2 ps at SS (425.4 in 1.0), from
                       the new cones on reg_addr and reg_write; input slack
                       stays 4,818.4 ps against the 4.5 ns budget (run 25's
                       models)
views                  ``views/kirkoswald_mmu_eco1.lef`` and
                       ``views/kirkoswald_mmu_eco1.CORNER.lib`` beside release
                       1.0's files, written by ``make eco1-views``
=====================  ==========================================================

With pwc_off at 1 every guest level of a walk is read over the L2 port, so
the L2 side sees four entry reads per nested walk instead of one, and the
sustained rate falls to one translation every 16 cycles (the Kirkoswald-MMU
specification, section 5). With pwc_off at 0 the block behaves as release
1.0 does.

13. Release 1.2
===============

Release 1.2 changes four behaviours of release 1.1 in the RTL and adds one
power-on rule. Its ports and register map are those of release 1.1. The
differences that integration sees are listed below. Its layout is a new
run of the flow on the patched RTL, with the outline, macro places and pins
of release 1.0 (its abstract equals release 1.0's); run 29 is its record.

=====================  ==========================================================
Item                   Release 1.2 against release 1.1
=====================  ==========================================================
configuration after a  no write is sent, and a reload is held behind a write,
cfg reset              until HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE have each
                       been written since the reset (section 7)
pending BIST run       cancelled by BIST_CTRL.start = 0, written or cleared by a
                       cfg reset; in release 1.1 it begins once the engine is
                       idle and completes without raising done
STATUS after a cfg     true from the first reg_ack; in release 1.1 the first
reset                  read after the release can return 0
reset assertion        sampled on the domain's own clock, so the ports fall at
                       the third or fourth clock edge after the pin falls
                       instead of the first (section 5)
power-on               a core reset that starts with a cfg reset lasts until 3
                       cfg_clk cycles after cfg_rst_n falls (section 5)
ports                  unchanged: names, widths, pin shapes, edges and order;
                       every output, scan_out included, is driven by a buffer
                       beside its pin
scan chains            17 chains, 10,040 scan flops, 772 shift cycles (``make
                       eco2-scan-shift``, run 29)
port timing at SS      setup at the inputs: miss request 175.0 ps, L2 return
                       86.0, invalidation bus 26.6, register port 607.1;
                       clock to output at 10 fF: miss response 669.2 ps, L2
                       request 549.4, inv_ack 590.6, register port 393.0; the
                       worst input slack against the budgets is 25.6 ps (L2
                       return) and the worst output slack 287.2 ps (miss
                       response), from run 29's models
views                  ``views/kirkoswald_mmu_eco2.lef`` (equal to release
                       1.0's) and ``views/kirkoswald_mmu_eco2.CORNER.lib``,
                       written by ``make eco2-views``; at each corner the
                       models agree with STA within 0.01 ps for setup and hold
                       (924 arcs) and within 0.0 to +0.8 ps for clock to output
                       (170 outputs)
sign-off               SIGNOFF PASS (run 29): setup +11.7 ps at SS, hold
                       +5.9 ps at FF, port-register skew 55.15 ps at SS
                       against 55.55, clock-pin slew 41.8 ps at TT, signal
                       slew 314.6 ps at SS against 320, 89.04 mW and 1.01%
                       static drop with the virus workload (0.99% and
                       83.99 mW with the sustained one); core_clk spreads over
                       71.6 ps at SS, 56.0 at TT and 60.9 at FF
                       (``scripts/check_layout.tcl``)
=====================  ==========================================================

The port-register skew at SS passes by 0.4 ps, and the latest port register
is u_walks.walks[4].gppn[7]. A top that times its paths to the block from
the models sees the block's own clock latency in each arc, as in section 6.
