==========================================
Kirkoswald-MMU interface specification
==========================================

1. Ports
========

Kirkoswald-MMU has five functional interfaces on core_clk, a register port on
cfg_clk and the scan ports. The field layouts of the data buses are given in
the Kirkoswald-MMU specification, section 3. Every port is listed below.

===============  ===  =====  =======  ========================================================
Port             Dir  Width  Clock    Meaning
===============  ===  =====  =======  ========================================================
core_clk         in   1      (none)   engine clock, 900 MHz
core_rst_n       in   1      async    core domain reset, active low
cfg_clk          in   1      (none)   register clock, 100 MHz, asynchronous to core_clk
cfg_rst_n        in   1      async    cfg domain reset, active low
miss_req_valid   in   1      core     a miss request is offered
miss_req_ready   out  1      core     a request can be accepted
miss_req_data    in   96     core     request (tag, kind, lpid, ctx, vpn, root)
miss_rsp_valid   out  1      core     a response is offered
miss_rsp_ready   in   1      core     the requester takes the response
miss_rsp_data    out  80     core     response (tag, status, perm, rpn, gppn)
l2_req_valid     out  1      core     an L2 read is offered
l2_req_ready     in   1      core     the L2 accepts the read
l2_req_data      out  56     core     read (address, class, id)
l2_rsp_valid     in   1      core     one beat of a read's return
l2_rsp_data      in   256    core     beat data
l2_rsp_id        in   4      core     id of the read that the beat returns
inv_valid        in   1      core     an invalidation is offered
inv_ack          out  1      core     one-cycle pulse, the invalidation is complete
inv_data         in   96     core     invalidation (type, lpid, ctx, page)
reg_req          in   1      cfg      a register transfer is requested
reg_ack          out  1      cfg      one-cycle pulse, the transfer is complete
reg_write        in   1      cfg      1 write, 0 read
reg_addr         in   12     cfg      byte address, bits [1:0] ignored
reg_wdata        in   32     cfg      write data
reg_rdata        out  32     cfg      read data, valid in the reg_ack cycle, 0 otherwise
scan_en          in   1      both     scan shift enable, also the clock gates' test enable
scan_mode        in   1      both     test mode, holds both internal resets released
scan_in          in   17     shift    chain inputs, [15:0] core_clk chains, [16] cfg_clk chain
scan_out         out  17     shift    chain outputs, in the same order
===============  ===  =====  =======  ========================================================

Every output is driven directly by a flop, except scan_out after stitching.
A transfer on a valid/ready pair happens at the rising edge that ends a cycle in
which both are high. Cycle numbers below count core_clk cycles unless marked.

2. Handshakes
=============

2.1 Miss request
----------------

miss_req_ready is a flop and does not depend on miss_req_valid. It is high when
a walk context is free, the configuration is loaded, no BIST run is pending or
active and the core domain is out of reset. It can fall without a transfer. A
request is taken only at a transfer, and the unit sets no rule on
miss_req_valid or miss_req_data between transfers. The unit does not interpret
the tag, so the requester keeps its tags unique among its outstanding requests
if it needs to tell the responses apart.

2.2 Miss response
-----------------

miss_rsp_valid stays high with miss_rsp_data stable until the transfer.
miss_rsp_ready may be held low for any time. Only one response waits in the
response register, and further finished walks wait in their contexts.
Responses are returned in any order. An uncontended host-only request that hits
has miss_rsp_valid high 6 cycles after the cycle of its acceptance. Exactly one
response is sent for every accepted request unless a core reset intervenes.

2.3 L2 read request
-------------------

l2_req_valid stays high with l2_req_data stable until l2_req_ready. l2_req_ready
may be high in any cycle. There are at most WALKS reads outstanding, at most one
per id, and a new read with an id is never presented before the last beat of
the previous read with that id has arrived.

2.4 L2 return
-------------

Each accepted read returns exactly once, as four beats on four consecutive
cycles with l2_rsp_valid high and l2_rsp_id equal to the read's id. The first
beat comes no earlier than the cycle after the acceptance. Beats of two reads
never interleave, and reads may return in any order. There is no back-pressure.
The L2 side is reset with core_rst_n. It discards every read outstanding at a
core reset and returns no beat for it, and beats that arrive while the core
domain is in reset are ignored.

2.5 Invalidation bus
--------------------

The requester raises inv_valid with inv_data and holds both stable until
inv_ack, which is high for exactly one cycle. inv_valid may stay high in the
cycle after inv_ack, and it then offers a new invalidation. One invalidation is
processed at a time. inv_ack waits only for the matching responses that were
DONE or in the response register while the invalidation's window was open
(Kirkoswald-MMU specification, section 8), until each has been transferred, so
there is no bound on its time. Walks that finish later do not delay it. The
requester changes the tables in memory before it raises inv_valid.

2.6 Register port
-----------------

A transfer starts in the first cycle in which reg_req is high. reg_ack is high
for exactly one cfg_clk cycle, 1 to 4 cycles after that first cycle, and
reg_rdata carries the read data in that cycle and 0 in every other cycle (also
0 for a write). A read returns the register as it stands at the end of the
transfer's first cycle, and the lags of section 3 count from there. The
requester holds reg_req, reg_write, reg_addr and reg_wdata stable until
reg_ack. It drops reg_req in the cycle after reg_ack or keeps it high, in which
case the next transfer starts in that cycle.

2.7 Scan
--------

With scan_mode and scan_en high, each chain shifts one bit per clock at up to
100 MHz, from scan_in[n] to scan_out[n]. scan_en changes only while both
clocks are stopped, at least 1.111 ns before the next rising edge of either
clock. With scan_en low and scan_mode high, each clock edge loads the flops'
functional inputs (capture). The chains are built of SDFHx1 flops
and so invert between scan cells. Chains 0 to 15 are on core_clk and chain 16
on cfg_clk. Chain lengths are set at stitching and are given with the netlist.

3. Registers
============

The register map is below. Addresses are byte addresses of 32-bit words.
Unlisted addresses read 0, ignore writes and are acknowledged like any other.
Every bit not listed in a register reads 0 and ignores writes. A write to a
read-only register is ignored.

=======  ============  ======  ====================================================
Address  Name          Access  Content
=======  ============  ======  ====================================================
0x000    ID            RO      32'h4B4D_4D55
0x004    HPT_BASE_LO   RW      host table base, bits [31:7]
0x008    HPT_BASE_HI   RW      host table base, bits [47:32]
0x00C    HPT_SIZE      RW      log2 of the number of host groups
0x010    BIST_CTRL     RW/RO   BIST start, done, fail, running
0x014    BIST_RESULT   RO      fail bit of each macro
0x018    STATUS        RO      core configuration loaded, core out of reset
0x01C    CTRL          RW      page-walk cache off (release 1.1)
0x020    COUNT_WALKS   RO      responses transferred
0x024    COUNT_FAULTS  RO      fault responses transferred
0x028    COUNT_INVAL   RO      invalidations acknowledged
=======  ============  ======  ====================================================

The fields are given below. A reset value is set by cfg_rst_n unless noted.

=============  =======  ===========  ======  =============  ===========================================
Register       Bits     Field        Access  Reset          Meaning
=============  =======  ===========  ======  =============  ===========================================
ID             [31:0]   id           RO      32'h4B4D4D55   constant
HPT_BASE_LO    [31:7]   base_lo      RW      0              hpt_base[31:7]
HPT_BASE_LO    [6:0]    (none)       RO      0              reads 0
HPT_BASE_HI    [15:0]   base_hi      RW      0              hpt_base[47:32]
HPT_SIZE       [5:0]    size         RW      8              log2 groups, legal 8 to 41; a value below
                                                            8 acts as 8, above 41 as 41, and reads back
                                                            as written
BIST_CTRL      [0]      start        RW      0              1 requests a run, and 0 ends it. A
                                                            pending run is cancelled (release 1.2),
                                                            and a run in progress completes without
                                                            raising done
BIST_CTRL      [8]      done         RO      0              the core has completed the requested run
BIST_CTRL      [9]      fail         RO      0              a macro failed in the last completed run
BIST_CTRL      [10]     running      RO      0              start is 1 and done is 0
BIST_RESULT    [10:0]   fail_map     RO      0              [7:0] hgc_entry_0 to 7, [8] hgc_tag,
                                                            [9] pwc_data, [10] pwc_tag, from the last
                                                            completed run
STATUS         [0]      loaded       RO      0              the core holds a configuration
STATUS         [1]      core_out     RO      0              the core domain is out of reset
CTRL           [0]      pwc_off      RW      0              1: no guest lookup hits the page-walk
                                                            cache (release 1.1)
COUNT_WALKS    [31:0]   walks        RO      0              responses transferred, faults included,
                                                            wrapping at 32 bits
COUNT_FAULTS   [31:0]   faults       RO      0              responses transferred with guest or host
                                                            fault status, wrapping
COUNT_INVAL    [31:0]   invals       RO      0              inv_ack pulses, wrapping
=============  =======  ===========  ======  =============  ===========================================

fail and fail_map are loaded while done is 1 and keep their values after done
falls, through the next run, until that run's done. Only cfg_rst_n clears
them, so they are read with done at 1.

A write to HPT_BASE_LO, HPT_BASE_HI, HPT_SIZE or CTRL sends the whole
configuration (hpt_base[47:7], hpt_size and pwc_off) to the core, which uses
it no later than 10 cfg_clk cycles after the write's reg_ack. After a cfg reset
the count starts at the reg_ack of the write that completes the HPT registers,
as described below. The registers hold the last value written, which after a
cfg reset alone can differ from the copy that the core still uses.

STATUS and the COUNT registers are synchronized from the core domain. Once
both domains have been out of reset for 12 cfg_clk cycles, each lags the core
by at most 10 cfg_clk cycles. The COUNT registers read 0 after a cfg reset.
After a core reset alone they keep the counts from before it, at most 10
cfg_clk cycles old at the reset, until the first counter transfer after the
release. That transfer is captured within 8 cfg_clk cycles of the release and
carries the counts since the release. The figures are derived in the
Kirkoswald-MMU specification, section 13.2. STATUS reads its true value from
the first reg_ack after a cfg reset (release 1.2). In releases 1.0 and 1.1 the
cfg reset also clears the STATUS synchronizers, and the first read after the
release can return 0.

A run of BIST begins only once the core has seen start at 0 after its own
reset, so a start written while the core domain is in reset needs a write of 0
and then 1 after STATUS.core_out reads 1. From release 1.2 a run that is
pending, because the engine is not yet idle, is cancelled when the core sees
start at 0, whether written or cleared by a cfg reset. miss_req_ready returns,
no run starts, done is not raised, and fail and fail_map keep their values. In
releases 1.0 and 1.1 the pending run begins once the engine is idle and
completes without raising done.

CTRL is new in release 1.1. In release 1.0, address 0x01C is unlisted and
reads 0. While the core's copy of pwc_off is 1, every guest level of a walk is
read over the L2 port, and translations and faults are unchanged. Responses
keep the order rule of section 2.2, so with pwc_off at 1 a later request can
be answered before an earlier walk. PWC fills are still written and
invalidations still apply, so pwc_off can be cleared without an invalidation.
The exact L2 reads and the rules for a change in mid-traffic are given in the
Kirkoswald-MMU specification, section 5.

After a cfg reset alone the core keeps the configuration that it uses,
pwc_off among them, while the registers read their reset values. From release
1.2 the core keeps it until HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE have each
been written since the cfg reset. A write before then, to CTRL included, is
held, and the transfer that follows the last of the three carries every
register as it then stands, with pwc_off as written to CTRL since the reset or
else 0. A reload that a core reset requests is also held while a write is
waiting for the three registers. With no write since the cfg reset, a reload
carries the reset values. The writes follow the rule for HPT writes in section
4.2. In releases 1.0 and 1.1 each write sends the registers at once, so after
a cfg reset alone the three HPT registers are written before CTRL.

4. Requests that meet
=====================

4.1 Invalidation contract
-------------------------

Every response transferred after the inv_ack of an invalidation agrees with the
tables in memory as they stood when inv_valid was raised, for every translation
that the invalidation covers. A response transferred before inv_ack may carry
the old translation, and the requester applies the invalidation to it, or
discards it where section 4.2 says so. A response transferred at the edge that
ends the inv_ack cycle counts as transferred after inv_ack. The coverage of
each type is below.

============  ==================================================================
Type          Covers
============  ==================================================================
host page     every translation whose walk used the host entry (lpid, gppn) at
              any host step
guest page    the guest entries of the translation of (ctx, vpn), and the PWC
              entries at the level-4, level-3 and level-2 indices of vpn. A
              changed host entry needs its own host page invalidation.
partition     every translation of the lpid, and every cached entry
global        every translation and every cached entry
============  ==================================================================

4.2 Outcomes
------------

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says the order is free, either outcome is
correct and a check must accept both.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
host page invalidation against a group      The fill is poisoned. It writes data and tag but leaves the
fill at index(lpid, gppn)                   group's eight valid bits clear, and the next lookup at that
                                            index refills it. A fill whose last beat wrote before the
                                            probe read the group is cleared by the probe.
guest page invalidation against a PWC       The fill is poisoned and leaves pvalid clear. A fill that wrote
fill at a cleared index                     in the same cycle as the clear is also left clear, because a
                                            clear wins over a set.
partition or global invalidation against    Every outstanding fill is poisoned.
any fill
invalidation against a lookup in the        The lookup's walk is marked if it matches, and its result is
pipeline                                    discarded at UPDATE. The walk restarts from its first step.
invalidation against a walk waiting on      The walk is marked and sets l2_drop. The read's return is
L2                                          dropped, a group read's beats still take their slots, and the
                                            walk restarts after the last beat. Its next read with the same
                                            id follows that beat. A read still queued may be withdrawn or
                                            sent and dropped, and the order is free.
invalidation against a response held by     The response is not restarted. inv_ack waits until it has been
back-pressure                               transferred, so it comes before inv_ack.
invalidation against a request accepted     The new walk is marked if it reaches the page during the
during it                                   window, and otherwise reads the cleared valid bits.
two walks missing on one group              Each walk reads the group, so the L2 sees two reads of one
                                            address with different ids. Each fill rewrites the group, and
                                            each walk takes its result from its own read. The order of the
                                            reads and fills is free.
two walks missing on different groups at    Each fill replaces the other in the cache, but each walk takes
one index                                   its result from its own read, so each host step reads its group
                                            once. A tag mismatch never gives a fault. The time bound is in
                                            the Kirkoswald-MMU specification, section 7.4.
two walks missing on one PWC entry          Both read the entry and both fill it with the same data. The
                                            order is free.
lookup against a fill of the same group     No lookup reads a group between its first and last fill beat.
                                            A lookup issued before the first beat sees the old group, and
                                            one issued after the last beat sees the new group.
probe clear against a fill set of the same  The clear wins.
valid bit in one cycle
BIST start against traffic                  miss_req_ready falls, accepted walks complete and their L2
                                            reads return before the run begins, so every response but the
                                            one in the response register must be taken first. That one can
                                            be taken during the run. Invalidations are processed while the
                                            run is pending.
BIST against an invalidation                During a run, an invalidation is acknowledged without a probe.
                                            A probe already pending when the engine becomes idle either
                                            runs first or is dropped, and the order is free, because every
                                            valid bit is clear after the run.
HPT register write against walks in flight  Each write sends the whole configuration (after a cfg reset,
                                            from the write that completes the HPT registers, section 3),
                                            so a walk in flight can take each host step under any
                                            configuration that the writes sent. Cached groups are kept. The
                                            requester stops misses and issues a global invalidation once
                                            the core uses the last write. The response of a walk in
                                            flight, a fault included, is discarded unless it is
                                            transferred after that invalidation's inv_ack.
CTRL write against walks in flight          Each guest lookup uses the pwc_off value that it sampled. For
(release 1.1)                               lookups issued from the first cycle of the write's reg_req to
                                            10 cfg_clk cycles after its reg_ack (after a cfg reset, the
                                            reg_ack of the write that completes the HPT registers), whether
                                            a guest level hits or is read over L2 is free. Translations and
                                            faults are the same either way, and no invalidation is needed.
register access while the core domain is    The register port answers normally. A write is sent to the core
in reset                                    when it leaves reset. STATUS reads 0, and the COUNT registers
                                            hold the last counts until the core sends new ones. A BIST
                                            start does not begin a run (section 3).
==========================================  ================================================================

5. Resets at the ports
======================

Each reset pin is sampled on its own clock, for assertion as well as release
(release 1.2). The logic of a domain enters reset at the third edge of its
clock after the pin falls, or at the fourth if the first edge comes too close
to the fall to sample it. A transfer at an earlier edge is taken by logic that
is not yet in reset, and what it brought in is then lost with the reset. No
port accepts a transfer while the logic behind it is in reset. Both clocks must
run while either reset is low, power-on included. In releases 1.0 and 1.1 the
pin clears the synchronizer asynchronously, and the logic enters reset at the
first edge after the fall. The minimum reset lengths are given in the
Kirkoswald-MMU specification, section 13.1. The outcome of a reset in the
middle of a transfer is below.

=================  ========================================================================
Interface          Reset in mid-transfer
=================  ========================================================================
miss request       miss_req_ready is low from the core_clk edge at which the core domain
                   enters reset. Requests accepted up to that edge are lost and get no
                   response. After the reset, miss_req_ready rises once the configuration
                   has been reloaded, so a request in the first cycle after the reset waits.
miss response      miss_rsp_valid is low from the same edge, and a response not transferred
                   by then is lost.
L2 request         l2_req_valid is low from the same edge, and a read not yet accepted is
                   withdrawn. The L2 side discards the reads that it has accepted up to that
                   edge.
L2 return          beats during the reset are ignored, and no beat may follow for a read
                   accepted before it.
invalidation bus   inv_ack is low from the same edge. An invalidation still offered after the
                   reset is processed against empty caches and acknowledged.
register port      cfg_rst_n: reg_ack is low from the cfg_clk edge at which the cfg domain
                   enters reset. A transfer acknowledged before that edge is carried out, and
                   a write then has the outcome of a write just before the reset
                   (Kirkoswald-MMU specification, section 13.2). The transfer in progress at
                   that edge gets no reg_ack. A write that gets no reg_ack is neither written
                   nor sent to the core. reg_ack stays low until two cfg_clk cycles after the
                   release, and a request held from the first cycle after the release is
                   answered within 6 cfg_clk cycles of the release. A core reset does not
                   affect the register port.
scan               scan_mode holds both synchronized resets released.
=================  ========================================================================

The outcome of each reset in each phase of the crossings between the two clocks
is given in the Kirkoswald-MMU specification, section 13.
