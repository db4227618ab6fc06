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

2. Clocks and resets
====================

The block needs the clocks and resets below.

==========  =========================================================================
Input       Requirement
==========  =========================================================================
core_clk    900 MHz (1.111 ns) in function and BIST, 100 MHz in scan shift, east edge
cfg_clk     100 MHz, asynchronous to core_clk, also 100 MHz in scan shift, north edge
core_rst_n  active low, asserted at any time, low for at least 8 core_clk cycles, east
            edge
cfg_rst_n   active low, asserted at any time, low for at least 4 cfg_clk cycles
            (40 ns), north edge
==========  =========================================================================

Both clocks must run while their reset is asserted, because every flop takes
its reset synchronously. The two resets may be asserted and released in any
order. core_rst_n must also reset the L2 side of the interface, which discards
every read outstanding at the reset, and the requester, whose outstanding miss
requests get no response. Setup uncertainty of 30 ps and hold uncertainty of
8 ps are assumed inside the block, and core_clk skew inside it is within 80 ps.

3. Port timing
==============

Each interface has an external delay budget, given below with the share left
inside the block. The budgets hold in the func and mbist modes at SS, 0.63 V
and 100 C with 5% OCV. Every input is modelled as driven by a BUFx2_ASAP7_75t_R
and every output as loaded with 10 fF.

=======================  ========  ======================  =====================
Interface                Clock     External delay          Left inside the block
=======================  ========  ======================  =====================
miss_req_*, miss_rsp_*   core_clk  445 ps                  666 ps of 1,111
l2_req_*, l2_rsp_*       core_clk  555 ps                  556 ps of 1,111
inv_*                    core_clk  500 ps                  611 ps of 1,111
reg_*                    cfg_clk   4.5 ns                  5.5 ns of 10
scan_*, and every port   own       50% of 10 ns            5 ns of 10
in shift                 clock
=======================  ========  ======================  =====================

The external delay applies to inputs and outputs alike.

Every output leaves a flop with no logic after it. Every input reaches a flop
through shallow logic.

4. Pins and floorplan
=====================

Each interface sits on one edge of the block, as listed below.

=====  ===============================================================  =====
Edge   Ports                                                            Pins
=====  ===============================================================  =====
west   miss_req_*, miss_rsp_*                                           180
south  l2_req_*, l2_rsp_*                                               319
north  inv_*, reg_*, cfg_clk, cfg_rst_n, west of x = 206.4 um           179
east   core_clk, core_rst_n, scan_*, south of y = 120.9 um              38
=====  ===============================================================  =====

The north-east corner, 51.6 x 40.31 um, is a keep-out for the core's thermal
sensor and process monitor. The block places no cells or macros there and no
routing below M8. Signals use M1 to M7. M8 and M9 carry power from the block's
own bump array, a 50 um checkerboard of 8 VDD and 7 VSS bumps with the first
VDD bump 25 um from the block's south-west corner in x and in y. The block must
therefore be placed on the chip's 50 um bump grid with that phase.

5. Invalidation and response ordering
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

6. Configuration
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

7. Memory BIST
==============

BIST runs March C- on all 11 macros from the register port. The steps are the
following:

1. write BIST_CTRL with start (bit 0) set;
2. keep taking miss responses and let the L2 return every outstanding read,
   since the run begins only when the engine is idle (invalidations may
   continue);
3. read BIST_CTRL until done (bit 8) reads 1, which takes about 2,560 core_clk
   cycles after the engine is idle;
4. read fail (BIST_CTRL bit 9) and BIST_RESULT for the failing macros;
5. write BIST_CTRL with start clear, after which done falls and miss_req_ready
   returns.

Every cached entry is invalid after a run. A reset during a run abandons it.
BIST never starts from a reset alone, so a run interrupted by a reset, or a
start written while the core domain was in reset, is repeated by writing start
clear and then start set.

8. Scan
=======

The scan ports are on the east edge. scan_mode holds both internal resets
released, and scan_en is the shift enable and the clock gates' test enable.
There are 17 chains of SDFHx1 flops, which invert between cells. Chains 0 to 15
are on core_clk and chain 16 on cfg_clk. The two reset synchronizers are not on
any chain, and the macros are covered by BIST instead. The chains are stitched
after global placement and ordered again by clock leaf after the clock tree,
so their lengths (607 or 608 flops on core_clk, 245 on cfg_clk) and order
come with the netlist. Shift runs
at 100 MHz on both clocks. The block is checked with a shift simulation through
every chain on the final netlist, and test patterns are not part of the
hand-off.

9. Hand-off views
=================

The hand-off views are listed below. They are built by the Makefile from a
clean checkout, and none has been built yet. The macros have only a typical Liberty view, so every timing figure in
the block's Liberty model that passes through a macro is an estimate.

=========  ====================================================  ==============
View       Content                                               Status
=========  ====================================================  ==============
GDS        routed layout of the block                            not built yet
LEF        abstract with pins, obstructions and the keep-out     not built yet
Liberty    timing model of the ports at SS, and at FF for hold   not built yet
netlist    Verilog of the routed, scan-stitched block            not built yet
SPEF       parasitics extracted from the routed block            not built yet
SDC        constraints for the func, mbist and shift modes       not built yet
=========  ====================================================  ==============
