============================
Kirkoswald-MMU specification
============================

1. Design
=========

Kirkoswald-MMU is the nested address translation engine behind the second-level
TLB of one processor core. It walks the guest's four-level radix tree and
translates every guest-physical pointer of that walk through the host's hashed
page table, so each guest step is followed by a host step. One engine serves one
core. It is a flat ASAP7 block on core_clk at 900 MHz (1.111 ns) with 11 SRAM
macros and about 50,000 placed standard cells. The register port runs on
cfg_clk at 100 MHz, asynchronous to core_clk.

The engine holds WALKS walk contexts and issues one lookup per cycle into a
five-stage pipeline. A host lookup reads one group of eight host entries from
the host-group cache. A guest lookup reads one entry of the page-walk cache
(PWC). Misses read the host table or a guest table over the L2 port. The
invalidation bus clears cached entries and restarts the walks that used them.

The units are listed in the table below. Each module is one Verilog file.

=================  ===========  ==========================================================
Module             Instance     Function
=================  ===========  ==========================================================
kirkoswald_mmu     (top)        ports, unit instances, reset synchronizers
kmmu_walk_table    u_walks      WALKS walk contexts, request acceptance, response register
kmmu_scheduler     u_sched      one issue per cycle, owns the ISSUE register
kmmu_lookup        u_lookup     INDEX, READ and COMPARE stages and the result register
kmmu_host_hash     (in lookup)  hash of lpid and gppn into group, index and tag
kmmu_hgc           u_hgc        host-group cache, eight entry macros and the tag macro
kmmu_way_compare   (in hgc)     one way's key compare beside its capture register
kmmu_group_select  (in hgc)     tag match, valid gating, one-hot select, multi-hit detect
kmmu_pwc           (in lookup)  page-walk cache data and tag macros
kmmu_valid_array   (in lookup)  valid flops, 256 x 8 host entries and 256 PWC entries
kmmu_l2_port       u_l2         L2 request queue, beat registers r1 and r2
kmmu_invalidate    u_inv        invalidation bus, probes, clears, restart marks
kmmu_cfg_regs      u_cfg        register port, configuration, counters, crossings
kmmu_mbist         u_mbist      March C- controller for all 11 macros
kmmu_reset_sync    u_core_rst   two-flop reset synchronizer, one per domain
                   u_cfg_rst
=================  ===========  ==========================================================

The wrappers kmmu_sram_256x128, kmmu_sram_256x64, kmmu_sram_256x34,
kmmu_clock_gate and kmmu_sync_bit hold the macros, the ICGx1_ASAP7_75t_R clock
gate and the two-flop synchronizer. The macro inside each SRAM wrapper is named
u_macro, so a placed macro has a path such as u_lookup/u_hgc/hgc_entry_3/u_macro.

WALKS is 10. It was set after the first synthesis, within 6 to 10, to the value
whose cell count comes nearest 50,000. A value below 8 cannot saturate the
lookup port, so if the count points there the size estimate is corrected
instead. At WALKS = 6, 8 and 10 the first synthesis gave 38,103, 41,601 and
45,921 logic cells (buffers and ties aside), so WALKS is 10. The final RTL at
WALKS = 10 gives 49,685.

The macros are the kit's, at the sizes given in the Kirkoswald-MMU
requirements. They are listed below.

===========================  ===============  =============  ===================
Wrapper instance             Macro            Size (um)      Contents
===========================  ===============  =============  ===================
hgc_entry_0 .. hgc_entry_7   fakeram_256x128  16.72 x 84.0   host entry slot w
hgc_tag                      fakeram7_256x34  8.93 x 42.0    group tag
pwc_data                     fakeram_256x64   16.72 x 42.0   guest entry
pwc_tag                      fakeram7_256x34  8.93 x 42.0    PWC tag
===========================  ===============  =============  ===================

Every signal pin of these macros is on the west edge on M4, and the macros
obstruct M1 to M4. The kit has only a typical Liberty view of them, so every
figure below that rests on macro timing is an estimate. The kit's simulation
models OR a write into the old word and return X on a read without chip enable.
The project's simulations therefore use corrected models, and no capture
register loads in a cycle that follows no read.

2. Pipeline
===========

A request accepted at the edge that ends cycle 0 is issued in cycle 1. The
stages and the registers loaded at the end of each are given below.

=========  =====  ============================================================
Stage      Cycle  Work, and what is registered at the end of the cycle
=========  =====  ============================================================
ISSUE      1      scheduler choice (op, walk, key) into the ISSUE register
INDEX      2      hash or PWC index drives the macro address, ce, we and write
                  data from the ISSUE register through the BIST multiplexer;
                  the macros sample their pins at the end of the cycle; key and
                  index are copied to the INDEX register
READ       3      macro outputs (about 218 ps after the edge) into capture
                  registers beside each macro; the key again beside them; the
                  group's valid bits
COMPARE    4      per-way compare, tag match, one-hot select, hit, miss and
                  full-group result into the result register
UPDATE     5      walk context updated, L2 read queued, or response register
                  loaded
=========  =====  ============================================================

The macros have no address register in front of them. Their own input latch is
the INDEX stage, so the key is registered a second time beside the capture
registers to survive the next lookup. A capture register loads only in the
cycle after its macro was read, and its clock is gated otherwise.

A walk may issue again in the cycle after its UPDATE, so its lookups are 5
cycles apart. A host-only hit has miss_rsp_valid high in cycle 6, which is the
host hit latency (the requirement allows 7).

The best-case nested walk hits in both caches except at the leaf. Its timing is
given below for an L2 that accepts at once and returns the first beat 13 cycles
after the acceptance cycle (D = 13).

==========================================  =============
Event                                       Cycle
==========================================  =============
request accepted                            end of 0
lookups H0, G4, H1, G3, H2, G2, H3, G1      issue at 1, 6, 11, 16, 21, 26, 31, 36
G1 UPDATE, leaf read queued                 40
l2_req_valid, accepted                      41
leaf beats on l2_rsp                        54 to 57
last beat in r1, walk updated               58
H4 issues                                   59
miss_rsp_valid                              64
==========================================  =============

In general, with acceptance at the end of cycle a and the first beat in cycle
b, the walk issues again in cycle b + 5, and the response is valid in cycle
51 + D for the best case.

A best-case walk needs 9 lookup slots and its leaf read takes none. Eight walks
ask for 72 slots in 64 cycles, so the lookup port saturates and the engine
completes one translation every 9 cycles (sustained_interval_cycles). Seven
walks ask for 63 slots and reach one per 9.14 cycles.

3. Field layouts
================

Bits are numbered [msb:lsb]. Byte 0 of any data word is in bits [7:0].

3.1 Miss request
----------------

The 96-bit miss_req_data carries the fields below.

=======  =====  ===============================================================
Bits     Field  Meaning
=======  =====  ===============================================================
[3:0]    tag    returned unchanged in the response
[4]      kind   0 nested walk, 1 host translation only
[16:5]   lpid   guest partition ID
[23:17]  ctx    guest translation context, unique on the core across partitions
[59:24]  vpn    guest virtual page number, or for kind 1 the gppn to translate
[95:60]  root   gppn of the level-4 guest table, ignored for kind 1
=======  =====  ===============================================================

3.2 Miss response
-----------------

The 80-bit miss_rsp_data carries the fields below.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
[3:0]    tag     the request's tag
[5:4]    status  2'b00 translated, 2'b01 guest fault, 2'b10 host fault
                 (2'b11 is never sent)
[6]      write   write allowed
[7]      exec    execute allowed
[43:8]   rpn     host real page number, 0 on a fault
[79:44]  gppn    guest-physical page number, see below
=======  ======  ==============================================================

On a translated response of kind 0, gppn is the final guest-physical page from
the leaf entry, and perm is the leaf entry's {execute, write} ANDed with the
final host entry's. On kind 1, gppn is the request's vpn and perm is the host
entry's. On a host fault, gppn is the page whose host translation faulted. On a
guest fault, gppn is the page of the guest table that holds the entry that is
not valid. Both perm bits are 0 on a fault.

3.3 L2 request and return
-------------------------

The 56-bit l2_req_data carries the fields below.

=========  =====  =============================================================
Bits       Field  Meaning
=========  =====  =============================================================
[47:0]     addr   host real byte address; a group read has bits [6:0] = 0, a
                  guest entry read has bits [2:0] = 0
[51:48]    class  one-hot guest level of an entry read, [48] level 1 (leaf),
                  [49] level 2, [50] level 3, [51] level 4; 4'b0000 for a
                  group read
[55:52]    id     walk number, 0 to WALKS - 1
=========  =====  =============================================================

Every read returns the aligned 128-byte line that holds addr, as four 256-bit
beats on consecutive cycles, each with l2_rsp_id equal to the read's id. Beat k
holds bytes 32k to 32k + 31. The 64-bit word at byte offset o of the line is in
beat o[6:5], bits [64*o[4:3]+63 : 64*o[4:3]].

3.4 Host table entry
--------------------

A host group is 128 bytes and holds eight 128-bit entries. Entry 2k is beat k
bits [127:0] and entry 2k + 1 is beat k bits [255:128]. Its fields are below.

==========  ========  ============================================================
Bits        Field     Meaning
==========  ========  ============================================================
[35:0]      rpn       host real page number
[36]        write     write allowed
[37]        exec      execute allowed
[63:38]     (none)    reserved, ignored
[99:64]     gppn      key
[111:100]   lpid      key
[126:112]   (none)    reserved, ignored
[127]       valid     the entry's own valid bit in memory
==========  ========  ============================================================

3.5 Guest page-table entry
--------------------------

A guest entry is 64 bits at every level. There are no large pages, so every
nested walk has exactly four guest levels. The fields are below.

========  ======  ===============================================================
Bits      Field   Meaning
========  ======  ===============================================================
[0]       valid   entry valid
[1]       write   write allowed, used at the leaf only
[2]       exec    execute allowed, used at the leaf only
[11:3]    (none)  reserved, ignored
[47:12]   gppn    next-level table page (levels 4, 3, 2) or final page (level 1)
[63:48]   (none)  reserved, ignored
========  ======  ===============================================================

3.6 Invalidation
----------------

The 96-bit inv_data carries the fields below. Field positions match the
request.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
[1:0]    type    0 host page, 1 guest page, 2 partition, 3 global
[4:2]    (none)  reserved, ignored
[16:5]   lpid    used by types 0 and 2
[23:17]  ctx     used by type 1
[59:24]  page    gppn for type 0, vpn for type 1
[95:60]  (none)  reserved, ignored
=======  ======  ==============================================================

4. Host hash and host-group cache
=================================

The core holds a copy of hpt_base[47:7] (41 bits) and hpt_size (6 bits, log2 of
the number of groups). hpt_size is legal from 8 to 41, and a value below 8 acts
as 8 and one above 41 as 41. The key (lpid, gppn) is hashed to 41 bits::

    h[40:0] = {5'b0, gppn} ^ {23'b0, gppn[35:18]} ^ {29'b0, lpid} ^ {lpid, 29'b0}
    mask    = (1 << hpt_size) - 1
    group   = h & mask
    address = {(hpt_base & ~mask) | group, 7'b0}

The cache index is group[7:0] and the cache tag is group[40:8] (33 bits), held
in hgc_tag bits [32:0] with bit 33 written 0. Macro hgc_entry_w holds entry slot
w of the group cached at each index. The flop hvalid[index][w] (256 x 8, reset
0) means that the cached copy of slot w is current. The entry's own valid bit
[127] is kept in the macro and takes part in every match, so a refill never
makes an entry valid that memory holds as deleted. The cached group is not
tagged with hpt_base, so a change of the host table needs a global
invalidation.

A host lookup of (lpid, gppn) ends in one of the results below, computed in
COMPARE.

======  ===============================================  ==============================
Result  Condition                                        Action at UPDATE
======  ===============================================  ==============================
hit     tag match, and some way w has hvalid, entry      take rpn and perm of the way
        valid bit [127] and key equal to (lpid, gppn)
miss    anything else, a full group with no match        refill
        included
======  ===============================================  ==============================

With two or more ways hitting, which is a table error, the lowest-numbered way
wins. It is selected by a tree of two-way selects, three levels after
the match bits, and the fields that a lookup without a hit selects are
unused. The valid bits of the indexed row are read through two AND-OR levels
of decoded index lines. A multi-hit is not a fault, and it is not reported at the ports or
registers. A lookup never ends in a host fault, so a new page added to a full
group that is cached costs one refill and is then found.

A refill is an L2 group read. Its beat k writes the macro pair 2k and 2k + 1 in
its own bank slot, and the four slots are consecutive. Beat 3 also writes
hgc_tag, and hvalid[index] is set to 8'hFF, or to 8'h00 if the fill is
poisoned (section 8), at the edge that ends the cycle after beat 3's INDEX
cycle. Lookups read hvalid in READ, so a lookup that issues after beat 3 sees
the group and its valid bits together. Because a fill overwrites every slot,
hvalid is never left set for another
group.

The walk that read the group does not look it up again. In the INDEX cycle of
each fill beat, the two entries of the beat are compared with the walk's key
(lpid, gppn), which the fill op carries in the ISSUE register, with the same
rule as a way compare: entry valid bit [127] and key equal. The first matching
entry in beat order, and within a beat the lower one, gives rpn and perm. The
result is registered after beat 3 and ends the host step in the next cycle, as
below.

=======================  =====================================================
Own fill                 Outcome for the walk
=======================  =====================================================
an entry matches         host step done with its rpn and perm, as for a hit
no entry matches         host fault, because the group was read for this step
read dropped             the walk restarts (section 7.2)
=======================  =====================================================

The outcome does not depend on hvalid, on poisoning or on other fills at the
index. A poisoned fill still gives its walk a result, because an invalidation
that covers the walk's own page marks the walk, which then restarts. Another
walk's fill at the same index can replace the group in the cache, but never
the result of this walk, so each host step reads its group at most once
between restarts.

5. Page-walk cache
==================

Guest levels are 4 (top), 3, 2 and 1 (leaf), with the level code
lvl = level - 1. The PWC index is the low 8 bits of a prefix of vpn, XORed
with a constant for each level so that levels 4 and 3, whose prefixes are both
0 in the lowest 1 GB, do not evict each other. The terms for each level are below.

=====  ===  ===========================  =====  ===============  ================
Level  lvl  prefix (right-aligned)       K      PWC index        Entry in table
=====  ===  ===========================  =====  ===============  ================
4      3    vpn[35:27]                   8'hA5  prefix[7:0] ^ K  vpn[35:27]
3      2    vpn[35:18]                   8'h5A  prefix[7:0] ^ K  vpn[26:18]
2      1    vpn[35:9]                    8'h00  prefix[7:0] ^ K  vpn[17:9]
1      0    vpn[26:0]                    8'h00  prefix[7:0] ^ K  vpn[8:0]
=====  ===  ===========================  =====  ===============  ================

The prefix is zero-extended to 27 bits. The PWC tag is {ctx[6:0], lvl[1:0],
prefix[26:8]} (28 bits), held in pwc_tag bits [27:0] with bits [33:28] written
0. pwc_data holds the 64-bit guest entry, and the flop pvalid[index] (256,
reset 0) marks it current.

A guest lookup hits when pvalid[index] is set, the stored tag equals the tag
and the stored entry's valid bit [0] is set. Level 1 is never filled, so a
level-1 lookup always misses, but it still reads both PWC macros. A miss queues
an L2 read of the entry at {table_rpn, 12'b0} + {entry_in_table, 3'b0}, where
table_rpn is the rpn from the walk's previous host step.

When an entry read of level 4, 3 or 2 returns a valid entry, one PWC fill
writes pwc_data and pwc_tag and sets pvalid[index], or clears it if the fill is
poisoned. Its bank slot is reserved at the last beat. A returned entry that is
not valid is not written, still takes its slot, and ends the walk with a guest
fault. A leaf read takes no slot and writes nothing.

Release 1.1 adds a control that turns PWC hits off, CTRL.pwc_off in the
Kirkoswald-MMU interface specification, section 3. The core holds its own copy
of the bit, which the configuration transfer loads (section 12). A guest
lookup samples the copy as it moves from ISSUE into INDEX. A lookup that
samples 1 is treated as a level-1 lookup in the hit test, so it misses
whatever the PWC holds, and the walk reads the entry over L2 exactly as on any
other miss. The flag gates only the hit test. The read's class, its fill slot
and the walk's next step come from the walk's own step, as before. Every
other rule stands while the copy is 1, as listed below.

* A returned entry of level 4, 3 or 2 still takes a PWC fill slot and writes
  the PWC, so the cache stays current while it is off.
* Guest, partition and global invalidations clear pvalid bits and mark walks
  as before, and software must send them as before.
* Clearing the bit needs no invalidation or other step. Lookups hit again from
  the first one that samples 0.
* A change of the core's copy restarts no walk and drops no result. Lookups
  already past ISSUE finish with the value that they sampled, and every later
  lookup samples the new value. A walk in flight can therefore mix hits and
  forced misses, and its translation is the same either way.
* During BIST every pvalid bit is held clear, so the bit has no effect there,
  and a CTRL write is transferred to the core as in normal operation.

The bit changes no translation or fault. The L2 entry reads that follow from
it are exact, so a bench can check them.

* A nested walk whose guest lookups all sample 1 sends one entry read for
  each guest level that it reaches (levels 4 to 1), with that level's class,
  between restarts.
* A walk whose guest lookups all sample 0 sends only its leaf read if its
  level-4, level-3 and level-2 entries were filled while the bit was 1 and no
  invalidation, BIST run, core reset or other fill has touched those indices
  since.

Responses keep the order rule of the interface specification, section 2.2,
so with the bit at 1 a later host-only request can be answered before an
earlier nested walk. With the bit at 1 a best-case walk takes 9 lookup slots,
3 fill slots and 4 entry reads. Each read returns 4 beats, and beats of two
reads never interleave, so the L2 return bus limits the engine to one
translation every 16 cycles, against 9 with the bit at 0. A single walk
takes 51 + D + 3 x (5 + D) = 118 cycles at D = 13, so WALKS = 10 walks
reach the bus limit.

6. Walk sequence
================

A nested walk (kind 0) runs the steps below. Each step is one lookup slot
unless it misses. A host-only request (kind 1) runs step H4 alone with its vpn
as the gppn.

====  ======================================  ===================================
Step  Lookup                                  Result
====  ======================================  ===================================
H0    host, gppn = root                       rpn of the level-4 table
G4    guest, level 4                          gppn of the level-3 table
H1    host, level-3 table gppn                its rpn
G3    guest, level 3                          gppn of the level-2 table
H2    host, level-2 table gppn                its rpn
G2    guest, level 2                          gppn of the level-1 table
H3    host, level-1 table gppn                its rpn
G1    guest, level 1 (always misses)          leaf read, final gppn, leaf perm
H4    host, final gppn                        response
====  ======================================  ===================================

A host miss inserts a group read, and the step ends with the walk's own entry
from that read (section 4), without a second lookup. A guest miss at G4, G3 or
G2 inserts an entry read and a PWC fill, and the walk goes on to the next host
step with the returned entry, also without a second lookup.

Each walk context holds the fields below.

==========================  ==================================================
Field                       Use
==========================  ==================================================
state, step                 position in the sequence, DONE while its
                            response waits
tag, kind, lpid, ctx, vpn,  the request
root
gppn to translate           key of the current host step
rpn                         result of the last host step
leaf perm                   {execute, write} of the leaf entry
host step pages             gppn of each host step (root, level-3, level-2 and
                            level-1 table, final), each with a known bit
PWC indices                 index used at G4, G3 and G2, each with a known bit
restart                     restart mark (sticky)
l2_out, l2_drop             an L2 read is outstanding, its data is to be dropped
status                      status for the response
==========================  ==================================================

The host step pages are kept so that a host invalidation finds a walk that used
a page even after the cached entry has been evicted. A page or index becomes
known when its lookup issues, so a lookup in the pipeline is matched by an
invalidation like one already completed.

7. Scheduler, L2 port and fills
===============================

7.1 Issue priority
------------------

The scheduler fills each ISSUE slot with the first of the following that is
present:

1. a reserved fill slot (a host fill beat or a PWC fill);
2. an invalidation probe;
3. the oldest ready walk, by acceptance order;
4. nothing.

l2_rsp_valid, l2_rsp_id and l2_rsp_data are registered at the port in r1. The
scheduler reserves the current ISSUE slot from the registered r1 valid, and the
beat moves to r2, which is aligned with the ISSUE register and drives the macro
write data in INDEX. There is no combinational path from l2_rsp_valid to the
issue choice. A group read takes four consecutive slots, one per beat, so no
lookup reads a group between its first and last beat. The walk that owns an
entry read is updated from its last beat, so for a first beat in cycle b it may
issue again in cycle b + 5. The walk that owns a group read is updated from its
own fill compare two cycles later, and may issue again in cycle b + 7.

Each op enables exactly the macros below.

===============  ========================================  =====
Op               Macros enabled                            Slots
===============  ========================================  =====
HOST_LOOKUP      8 entry macros and hgc_tag, read          1
GUEST_LOOKUP     pwc_data and pwc_tag, read                1
PROBE            8 entry macros and hgc_tag, read          1
HOST_FILL beat   entry pair 2k and 2k + 1, write; hgc_tag  4 per read
                 on beat 3
PWC_FILL         pwc_data and pwc_tag, write               1
===============  ========================================  =====

7.2 L2 requests
---------------

A request queue with one entry per walk feeds l2_req_data from a register, and
valid and data stay stable until l2_req_ready. The L2 id is the walk number,
and a walk has at most one read outstanding from queueing until its last beat.
A guest miss at UPDATE in cycle u presents its read in cycle u + 1 when the
queue is empty.

A walk marked for restart with a read outstanding sets l2_drop. The beats of
that read are dropped. A dropped group read still takes its four slots but
writes neither the macros nor hvalid. The drop is decided once, when beat 0
is registered, and holds for all four beats. A mark that arrives after beat 0
does not stop the remaining beats: the fill completes as a poisoned fill
(beat 3 writes hvalid[index] = 8'h00) and the walk still restarts after its
last beat, so the cache never holds a half-written group with valid bits set. A dropped entry read takes no slot. The
walk restarts only after the last beat has arrived, so it never sends a second
read with the same id while the first is out. A read still in the queue may be
removed instead, or sent and its return dropped, and either is allowed.

A fill is poisoned when an invalidation removes its valid bits (section 8). A
poisoned group fill writes data and tag and writes hvalid[index] = 8'h00. A
poisoned PWC fill writes data and tag and clears pvalid[index]. A fill counts
as outstanding for poisoning from its request until the edge at which it writes
its valid bits, so a window also poisons a beat held in r1 and a fill op held
in the ISSUE register.

The beat data register r1 loads l2_rsp_data in every cycle, and only its valid
bit, id and beat number take l2_rsp_valid. The data is read only while r1 is
valid.

7.3 Responses and acceptance
----------------------------

UPDATE loads the single response register when it is empty or is being emptied
in the same cycle. Otherwise the walk waits in state DONE, and the oldest DONE
walk is loaded when the register frees. A walk context is freed when its
result is loaded into the response register. The register keeps a copy of the
walk's lpid, ctx, vpn, root and host step pages, so an invalidation still
matches the held response and inv_ack waits until it is transferred. The
choice of the walk to load never depends on miss_rsp_ready, which only enables
the load, because that input arrives 445 ps into the cycle.

miss_req_ready is a flop, computed one cycle ahead. It is high when a walk
context is free, the configuration is loaded, no BIST is pending or active and
the core domain is out of reset.

The lowest free walk context loads the request fields from miss_req_data in
every cycle, whether a request is accepted or not, and its step, key gppn,
final host step page and known bits take their starting values at the same
time. A free context is read by nothing, so the value it holds before
acceptance does not matter. Only the walk's state takes miss_req_valid, so
that input drives no clock-gate enable and no wide load select. The age matrix
marks the lowest free walk as the youngest in every cycle in which a walk is
free, and the order among walks in use, which is all that the scheduler and
the response choice read, is the order of acceptance as before.
miss_req_ready is computed from two results that do not depend on the port
(whether any walk is free, and whether a walk other than the lowest free one
is free), and the accept term only selects between them at the end of the
path.

7.4 Forward progress
--------------------

Each host step reads its group at most once between restarts (section 4), so a
walk that is not restarted makes at most 5 group reads and 4 entry reads
(G4, G3 and G2 misses and the leaf), whatever the other walks read at the same
cache index. Every restart begins the walk again, and the bounds below then
count from the last restart.

The time from acceptance to miss_rsp_valid is bounded under the conditions
below, which the bound needs and which hold in normal traffic:

* no invalidation is in progress and no BIST start is pending;
* l2_req_ready and miss_rsp_ready are high;
* every read's first beat arrives at most D cycles after its acceptance cycle.

The time that each step takes on its own, from its issue to the next issue, is
given below. The H4 times run to miss_rsp_valid. A read adds one more cycle if
it waits in the request queue, and it waits at most one, because the queue
takes at most one read per cycle and sends one per cycle while l2_req_ready is
high.

=====================  ======  ==================================================
Step                   Cycles  Made of
=====================  ======  ==================================================
hit                    5       issue to UPDATE, then the next issue
host miss (H0 to H4)   12 + D  acceptance 5 cycles after issue, own fill compare
                               two cycles after the last beat
guest miss (G4 to G1)  10 + D  acceptance 5 cycles after issue, update from the
                               last beat
=====================  ======  ==================================================

The slowest walk alone misses at every step. It is issued in cycle 1, and its
response is valid by cycle 1 + 4(12 + D) + 4(10 + D) + (12 + D) + 9 =
110 + 9D. The best case gives 51 + D (section 2).

A walk also waits to issue. In each cycle in which walk W is ready and not
issued, the slot goes to a fill beat or to an older ready walk, because the
scheduler takes the oldest ready walk. Each older walk, accepted before W,
takes at most 9 lookup slots, 5 x 4 group fill slots and 3 PWC fill slots,
32 in all. A newer walk cannot issue while W is ready, so it adds only the
fill of the one read that it may have out, at most 4 slots, in each of W's 9
waits to issue, 36 in all. With WALKS - 1 other walks, the waits add up to at
most 36 (WALKS - 1) cycles. A walk that finishes while the response register
is being loaded waits in DONE behind at most WALKS - 1 others.

The bound is therefore 110 + 9D + 37 (WALKS - 1) cycles. At WALKS = 10 it is
443 + 9D cycles, which is 560 cycles for the bench's L2 latency of D = 13.
Note that D counts the time a return waits for the L2 return bus, which
several reads due at once can lengthen.

8. Invalidation
===============

One invalidation is processed at a time. The unit registers inv_data and then
acts by type as follows.

The invalidation registers (type, lpid, ctx and page) load inv_data in every
cycle in which the unit is idle, so inv_valid drives no register enable except
those of the state and the hold flags. No field is read while the unit is
idle, and the capture cycle is the last idle cycle, so the registers hold the
accepted invalidation. The page is held twice. inv_page feeds the host hash of
the poison index, the PWC clear indices and the probe key, and walk_page,
loaded in the same cycles from the same bits, feeds only the walk table, whose
contexts and response register compare it against about 60 pages a bit. Each
copy is then placed beside its own loads. walk_page has no reset, which also
keeps synthesis from merging the two registers.

A host page invalidation (lpid L, gppn P) runs in three steps.

1. A window opens. In every cycle of the window, each walk with lpid L that
   holds P as a known host step page, or as the gppn of a host step in the
   pipeline or waiting to issue, gets its restart mark, unless it is DONE or its
   response is in the response register. Every outstanding group fill at
   index(L, P) is poisoned. A walk that reaches P while the window is open is
   marked in that cycle.
2. A PROBE op is issued at priority 2. In COMPARE it finds the ways with tag
   match, entry valid bit and key equal to (L, P), ignoring hvalid, and at the
   edge that ends its UPDATE cycle it clears hvalid[index][w] for those ways.
3. The window closes in the cycle after the probe's UPDATE. inv_ack then waits
   for the DONE and sending walks that have lpid L and P among their host step
   pages.

A guest page invalidation (ctx C, vpn V) clears pvalid at the level-4, level-3
and level-2 indices of V in one cycle, without a lookup. In a window of 2
cycles it marks every walk that holds one of those indices as known at the same
level, and every walk with ctx C and vpn V, and it poisons every outstanding
entry read of levels 4 to 2 at those indices. inv_ack waits for the DONE and
sending walks with ctx C and vpn V.

A partition invalidation (lpid L) and a global invalidation clear every hvalid
and pvalid bit, mark every active walk, and poison every outstanding fill, in a
window of 2 cycles. A partition invalidation waits for the DONE and sending
walks with lpid L, and a global invalidation for every DONE or sending walk.

inv_ack waits only for the matching responses that were DONE or in the
response register while the window was open, and it is sent once each has
been transferred. Walks that finish later do not delay it.

A marked walk restarts at its next UPDATE, when the last beat of its
outstanding read arrives, or at once if it is waiting to issue. It goes back to
H0 (H4 for kind 1) with its host step pages cleared except root and its flags
cleared, so the result of a lookup in the pipeline for a marked walk is
discarded. A DONE or sending walk is never restarted. Its response is
delivered, and the requester applies the invalidation to any response it takes
before inv_ack.

A clear wins over a set of the same valid bit in the same cycle. While BIST is
active no probe is issued, and an invalidation is acknowledged without further
effect, because every valid bit is held clear.

A host page invalidation does not clear the page-walk cache. When software
moves a guest table page of level 4, 3 or 2 and changes what it holds, it must
also send a guest page invalidation for every vpn that the changed entries
map, because PWC entries are tagged by ctx and vpn, not by the table's page.

The fill, restart and invalidation rules of sections 6 to 8 are model-checked
at two walks and one cache index, as described in the Kirkoswald-MMU protocol
models document, and the own fill compare also at two groups that share the
index. The drop decided at beat 0 and poisoning up to the valid-bit write came
from its counterexamples, and the earlier rule of a repeated lookup after the
refill fails there with a second group read for one host step.

9. Faults
=========

A walk ends with a fault in the cases below. rpn and perm are 0 on a fault.

===========  ======  ===================================================  =========================
Status       Code    Cause                                                gppn returned
===========  ======  ===================================================  =========================
guest fault  2'b01   an entry read from L2 at level 4, 3, 2 or 1 has      page of the guest table
                     valid bit 0                                          holding that entry
host fault   2'b10   no valid entry for the key in the group that the     page whose host
                     step read for itself (section 4)                     translation faulted
===========  ======  ===================================================  =========================

A PWC entry with valid bit 0 never hits, so a guest fault always comes from an
entry read from L2. COUNT_FAULTS counts both kinds.

The fault response is valid in the cycle in which the faulting step would have
issued the walk's next lookup, b + 5 after an entry read and b + 7 after a
group read whose first beat is in cycle b (section 7.1). Where the response
register is full and not being emptied in the cycle before, or a walk that
finishes at UPDATE in that cycle takes it, the walk waits in DONE instead.

10. Memory BIST
===============

kmmu_mbist runs March C- on all 11 macros in parallel with the same address
sequence: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). The
background is all 0 or all 1 across each macro's width. A run is 10 operations
on each of 256 addresses, about 2,560 core_clk cycles (2.8 us).

On a start request the core holds miss_req_ready low (pending) and waits until
the walk table is empty, no L2 read is outstanding and the pipeline is empty.
It then sets bist_active, a flop that selects the BIST side of every macro
multiplexer for the whole run. One response can still wait in the response
register when the run begins, because a walk context is freed when its result
is loaded there (section 7.3). A read is checked in the capture registers two
cycles after it is issued. Every hvalid and pvalid bit is held clear during the
run and is clear at its end. The results are done, fail (any macro) and one
fail bit per macro, in the order [7:0] hgc_entry_0 to 7, [8] hgc_tag, [9]
pwc_data, [10] pwc_tag. bist_active falls at the end of the run, and
miss_req_ready returns once the start request is low again. A request that
falls during the run lets it complete without raising done.

From release 1.2 a request that falls while the run is pending cancels it.
pending clears, miss_req_ready returns, no run starts, done is not raised, and
fail and the fail map are not cleared. In releases 1.0 and 1.1 the pending run
begins once the engine is idle and completes without raising done.

The request is a level from BIST_CTRL.start, synchronized into core_clk, and
done is a level back. The core starts only on a request that is high while done
is low, and only after it has sampled the request low since its own reset.
That low sample must come from the synchronizer at least two cycles after the
reset is released, never from the synchronizer's reset value, or a core reset
alone would start BIST again.

11. Scan and clock gating
=========================

Every flop except those of the two reset synchronizers is a scan flop (SDFHx1,
whose chains invert). Placement stitches about 16 chains in the core_clk domain
and one in the cfg_clk domain, and no chain ends on a synchronizer's first
stage. scan_in[15:0] and scan_out[15:0] are the core chains and scan_in[16] and
scan_out[16] the cfg chain. scan_out is tied 0 in the RTL and is driven after
stitching. scan_mode holds both synchronized resets released and bypasses
nothing else. Shift runs at 100 MHz on both clocks.

kmmu_clock_gate wraps ICGx1_ASAP7_75t_R with its test enable on scan_en. The
capture register of each macro is gated (enable: the macro was read in the
previous cycle), and so is each walk context (enable: a write to that walk).
The walk gates are also enabled while the walk is the lowest free one, so
while any walk is free the request and progress registers of one walk (about
320 flops) are clocked in every cycle.
The hvalid rows use plain load enables.

12. Clocks, modes and crossings
===============================

core_clk runs at 900 MHz and cfg_clk at 100 MHz, asynchronous to it. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in every mode. The timing modes
are below.

=====  =====================================  ==========================================
Mode   Clocks                                 Case analysis
=====  =====================================  ==========================================
func   core_clk 1.111 ns, cfg_clk 10 ns       scan_mode 0, scan_en 0, BIST select 0
mbist  core_clk 1.111 ns, cfg_clk 10 ns       scan_mode 0, scan_en 0, BIST select free
shift  core_clk 10 ns, cfg_clk 10 ns          scan_mode 1
=====  =====================================  ==========================================

The BIST select (u_mbist.active) is held at 0 in func and left free in mbist,
where it switches at the start and end of every run while core_clk runs, so
the paths that start at it are timed in that mode. Every path between the two
clocks, and from each asynchronous reset input, is held to a maximum delay of
1.111 ns. In shift, scan_en is free, so that the mode times both the shift
cycle and the capture cycle at 100 MHz. It reaches the scan flops and clock
gates of both clocks, which are asynchronous, and changes only while both
clocks are stopped between shift and capture, so it is timed as an
asynchronous input: at most 1.111 ns from the pin to every SE and clock gate
test enable pin, without clock latency and without a hold check. A half-period
input budget against one clock cannot serve here: its paths into the other
clock's scan flops are crossings, which the specification bounds at 1.111 ns
including the 5 ns budget. The crossings are listed below. Each single bit
passes a two-flop synchronizer (kmmu_sync_bit).

======================  =========  ==============================================
Crossing                Direction  Protocol
======================  =========  ==============================================
configuration           cfg->core  held-data four-phase handshake, 48 bits
                                   (47 in release 1.0, without pwc_off)
reload request          core->cfg  level, high from the first cycle after a core
                                   reset until config_loaded is set
counters                core->cfg  held-data four-phase handshake, 96 bits,
                                   repeated continuously
BIST start and done     both       level request, level done, fail and fail map
                                   held by the core while done is high
status                  core->cfg  levels: config loaded, core out of reset
======================  =========  ==============================================

In a held-data handshake the source raises its request with the data already
in a hold register, the destination synchronizes the request, captures the data
and raises its acknowledge, the source synchronizes the acknowledge and drops
the request, and the destination drops the acknowledge. The hold register
changes only while the source is idle and the acknowledge is low. A register
write starts a transfer of the whole configuration, after a cfg reset only once
HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE have each been written (release 1.2,
section 13.1). A write acknowledged during a transfer is sent by the next
transfer. The time from a write to its use in the core is given in the
Kirkoswald-MMU interface specification, section 3.

In the first cycle after a core reset the core raises the reload request. The
cfg side starts a transfer whenever it is idle and a write is pending or the
reload request is high, unless a write waits for the HPT registers. The core
loads its copies from every transfer that it captures, but it sets
config_loaded, and drops the reload request, only when it captures the second
transfer after its reset. The first may have started before the reset ended,
because the cfg side sees the reload request two to three cfg_clk cycles late
and may miss a short core reset altogether, so its data can be older than a
write made during the reset. The second starts only after the first one's
request has fallen, and the core saw that request high after its reset, so the
second carries every write acknowledged before the release of core_rst_n. A
write acknowledged later is used within the time given in the interface
specification, as in normal operation.

The first transfer is captured at most 47 ns after the release of core_rst_n
(two core_clk cycles of release, three cfg_clk cycles for the request to reach
the cfg side and start a transfer, one for the request and three core_clk
cycles to capture). Each later transfer is captured at most 77 ns after the one
before it, so config_loaded is set within 125 ns of the release, and
miss_req_ready rises one cycle later. While a write made after a cfg reset
waits for the HPT registers (section 13.1), the reload waits with it. Counters
live in the core domain and the cfg side holds a snapshot a few cycles old.

13. Resets
==========

13.1 Synchronizers and lengths
------------------------------

core_rst_n and cfg_rst_n are active low. Each is sampled on its own clock by
the two flops of kmmu_reset_sync, for assertion as well as release (release
1.2). The first stage takes the pin and the second takes the first, with no
asynchronous clear, and scan_mode holds the output released. Every other flop
takes the synchronized reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset. The first edge after the pin falls loads the first
stage, the second edge brings the synchronized reset low, and every flop of
the domain enters reset at the third. Where the first edge comes too close to
the fall to sample it, each step is one edge later. The release is sampled in
the same way, so the domain leaves reset at the third or fourth edge after the
pin rises. In releases 1.0 and 1.1 the pin clears both stages asynchronously,
and every flop enters reset at the first edge after the fall.

A clock gate is enabled while its domain is in reset, so gated flops also see
a reset edge. Nothing is reset until the synchronizer has sampled the pin, so
both clocks must run while either reset is low, at power-on as well. Each
reset's minimum length is given below.

============  ==========================  ===================================================
Reset         Minimum low time            Reason
============  ==========================  ===================================================
core_rst_n    8 core_clk cycles (8.9 ns)  The synchronizer samples the pin low at 8 edges,
                                          or 7 if the first misses the fall, so the core
                                          domain is in reset for at least 7 cycles at any
                                          phase of the fall. The length also gives the L2
                                          side several cycles to discard its reads.
cfg_rst_n     4 cfg_clk cycles (40 ns)    The synchronizer samples the pin low at 4 edges,
                                          or 3 if the first misses the fall. The core side
                                          answers a dropped cfg signal within 4 core_clk
                                          cycles (4.4 ns), so every handshake is idle on
                                          the core side well before the cfg synchronizers
                                          sample it after release.
both          each its own minimum, and   At power-on the cfg flops hold no value until the
              core_rst_n until 3 cfg_clk  cfg synchronizer has sampled its pin, so the core
              cycles (30 ns) after        must not leave reset before the cfg domain has
              cfg_rst_n falls             entered it (release 1.2). The testbench holds both
                                          for 40 ns. The release order is free.
============  ==========================  ===================================================

The testbench uses exactly these lengths. No port accepts a transfer while the
logic behind it is in reset. miss_req_ready, miss_rsp_valid, l2_req_valid and
inv_ack are low from the core_clk edge at which the core domain enters reset,
the third after core_rst_n falls or the fourth where the first misses it, and
through the reset. reg_ack is low from the cfg_clk edge at which the cfg domain
enters reset, counted in the same way after cfg_rst_n falls, until two cycles
after the release. A transfer at an earlier edge is taken by logic that is not
yet in reset, and what it brought in is then lost with the reset. The outcome
at each port is given in the Kirkoswald-MMU interface specification, section
5.

A core reset clears every walk, the pipeline, the L2 queue and beat registers,
every hvalid and pvalid bit, the core's configuration copies (pwc_off among
them from release 1.1) and the counters.
The macros keep their contents, which no valid bit then covers. The L2 side
must discard every read outstanding at a core reset and return no beat for it.
The snapshot hold register of the counter transfer is not reset, so a core
reset never changes data that the cfg side may be capturing.

A cfg reset alone leaves the core running on its copies. The cfg registers
return to their reset values (hpt_base 0, hpt_size 8, pwc_off 0). From release
1.2 no write is sent to the core until HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE
have each been written since the cfg reset. A write before then, to CTRL
included, is held, and the transfer that follows the last of the three carries
every register as it then stands, pwc_off as written since the reset or else
0. A reload that a core reset requests is also held while a write waits. With
no write since the cfg reset, a reload carries the reset values. A core
running with pwc_off at 1 therefore keeps missing in the PWC after a cfg reset
alone, while CTRL reads 0, until the three HPT registers have been written or
a core reset reloads the configuration. Clearing pwc_off in this way needs no
other step (section 5). In releases 1.0 and 1.1 each write sends the registers
at once, so the first write after a cfg reset alone carries the reset values of
those not yet written.

13.2 Outcome in each phase of each crossing
-------------------------------------------

The outcome of each reset in each phase of the configuration transfer is given
below. "Current values" means the cfg registers as last written. The phases are
the same for a transfer that a write started and for one that a reload request
started, so the table also covers a second core reset during the reload that
follows a first one. After a core reset the core is released by the second
transfer that it captures (section 12), with current values that include every
write acknowledged before the release of core_rst_n. Its first capture may
carry older values, which no walk uses, because miss_req_ready is still low.

====================================  ==================================  ===============================  ============================
Phase                                 core_rst_n alone                    cfg_rst_n alone                  both
====================================  ==================================  ===============================  ============================
idle                                  two transfers follow, the second    core keeps its copies            reload of reset values
                                      releases the core
write acknowledged, request not yet   the pending transfer is captured    write lost in the core, core     reload of reset values
raised                                first, the next one releases the    keeps its copies
                                      core
request high, core not captured       core captures the held transfer     core captures it before the cfg  reload of reset values
                                      after its reset as its first, the   flops reset (within 4.4 ns)
                                      next one releases it
core acknowledge high                 core captures the held transfer     request falls, core drops its    reload of reset values
                                      again as its first, or the request  acknowledge, copies kept
                                      has fallen, and the next transfer
                                      releases it
request low, acknowledge high         acknowledge falls, transfer ends,   core drops its acknowledge,      reload of reset values
                                      two transfers follow                copies kept
acknowledge low, not yet seen by cfg  two transfers follow                cfg idle after reset             reload of reset values
====================================  ==================================  ===============================  ============================

A reload request that is high when the cfg side is reset is served after the
cfg reset ends. A core reset followed by a cfg reset before config_loaded is
set therefore releases the core with the reset values, unless the core
captured its second transfer before the cfg reset cleared the request, in
which case it keeps those values as for a cfg reset alone. The reset values of
the "both" column assume that no register is written after the cfg reset
before the reload starts. From release 1.2 such a write holds the reload until
the three HPT registers have been written, and the reload then carries the
registers as written (section 13.1). In every case miss_req_ready stays low
until config_loaded is set.

The counter transfer runs from the core to the cfg side. Its outcomes are
below.

======================================  ==================================  ===============================  ==========================
Phase                                   core_rst_n alone                    cfg_rst_n alone                  both
======================================  ==================================  ===============================  ==========================
request high, cfg not captured          counters clear; the cfg side may    cfg copies read 0; the held      counters read 0
                                        capture the held pre-reset counts   request is captured after the
                                                                            cfg reset ends
cfg acknowledge high                    core waits for acknowledge low      acknowledge falls, core drops    counters read 0
                                        before its next transfer            its request, next transfer
                                                                            follows
request low, acknowledge high           core waits for acknowledge low      acknowledge falls, the next      counters read 0
                                        before its next transfer            transfer follows
acknowledge low, not yet seen by core   next transfer carries 0-based       next transfer follows            counters read 0
                                        counts
======================================  ==================================  ===============================  ==========================

After a core reset alone the COUNT registers show pre-reset counts until the
first transfer after the release, and count from 0 after it. The bounds on the
age of those counts and on the time of that transfer are given in the
Kirkoswald-MMU interface specification, section 3, and follow from the
transfer's timing below, with core_clk at 1.111 ns and cfg_clk at 10 ns.

* The core loads the held counts one core_clk cycle before it raises its
  request, and the cfg side captures them at the third cfg_clk edge after the
  request rises, at most 31.1 ns after the load.
* The cfg side drops its acknowledge 3 cfg_clk cycles after the capture,
  because the core drops its request within 4 core_clk cycles. The core loads
  the next counts within 4 core_clk cycles of that and raises the request
  before the next cfg_clk edge, so captures follow each other every 6 cfg_clk
  cycles (60 ns).
* A count lags the port transfer that it counts by 2 core_clk cycles, so the
  counts shown at any time, at a core reset included, are at most
  60 + 31.1 + 2.2 = 93.3 ns old, within 10 cfg_clk cycles.
* After the release of core_rst_n the core's flops leave reset within 4
  core_clk cycles, count_guard counts 32 cycles, and the request rises 1 cycle
  after the counts are loaded, at most 37 cycles (41.1 ns) after the release.
  count_guard also outlasts the acknowledge of a transfer that the reset cut
  short, which falls within 3 cfg_clk cycles of the reset. The first transfer
  is therefore captured at most 41.1 + 30 = 71.1 ns after the release, within
  8 cfg_clk cycles.
* After the release of cfg_rst_n the first capture comes within 5 cfg_clk
  cycles, but it carries counts loaded before the release. The next one, 6
  cycles later, carries counts loaded after it.
* The 10-cycle bound therefore holds once both domains have been out of reset
  for 12 cfg_clk cycles, when a transfer loaded after the last release of
  either domain has been captured.

The BIST handshake outcomes are below. BIST_CTRL is described in the
Kirkoswald-MMU interface specification, section 3.

=============================  =====================================  ==================================  ====================
Phase                          core_rst_n alone                       cfg_rst_n alone                     both
=============================  =====================================  ==================================  ====================
idle                           no effect                              no effect                           no effect
start high, core pending       pending cleared, no run until start    start reads 0, core cancels the     idle
                               is written 0 and then 1                pending run, ready returns
start high, run active         run abandoned, valid bits clear, done  run completes, valid bits clear,    idle
                               reads 0, no run until 0 then 1         done not raised
done high, start high          result lost, done reads 0, no run      core sees start low and drops       idle
                               until 0 then 1                         done, result lost
start low, done high           done falls, idle                       done falls, idle                    idle
=============================  =====================================  ==================================  ====================

The cancellation of a pending run by a cfg reset alone holds from release
1.2. In releases 1.0 and 1.1 that run begins once the engine is idle and
completes without raising done, with the valid bits clear.

No reset, alone or with the other, starts a BIST run. The status levels
(STATUS[1:0]) read 0 within 3 cfg_clk cycles of a core reset. From release
1.2 the cfg reset does not clear their synchronizers, so STATUS reads its true
value from the first reg_ack after a cfg reset. In releases 1.0 and 1.1 it
does, and the first read after the release can return 0.

14. Floorplan
=============

14.1 Outline
------------

The macros take 8 x (16.72 x 84.0) + 16.72 x 42.0 + 2 x (8.93 x 42.0) =
11,236 + 702 + 750 = 12,688 um2, about 12,700 um2. The first outline, 245 x
153 um, was sized from an estimate of 5,500 um2 of cells. The outline was
fixed at RTL freeze from the measured netlist, which holds 7,019 um2 of cells,
so that cells and macros take 19,707 um2.

At 52% utilization of the core outside the keep-out, that area needs
19,707 / 0.52 = 37,898 um2. The core is inset 2.16 um from each edge, and the
keep-out's corner of the core measures (0.2 W - 2.16) x (0.25 H - 2.16). At
1.6:1, a height of 161.25 um and a width of 258.0 um give
(253.68 x 156.93) - (49.44 x 38.15) = 39,810 - 1,886 = 37,924 um2, so the
utilization at the floorplan is 19,707 / 37,924 = 52.0%. The die is
258.0 x 161.25 um, 41,602.5 um2.

The keep-out is 258 / 5 = 51.6 um by 161.25 / 4 = 40.31 um, from x = 206.4 to
258 um and y = 120.94 to 161.25 um. It holds the core's thermal sensor and
process monitor, and it takes no cells, no macros and no routing below M8.

14.2 Regions
------------

The regions follow the data flow, as listed below.

===========  ==============================  =================================================
Region       Place (um)                      Contents
===========  ==============================  =================================================
west band    x 0 to 45                       miss ports, walk table, scheduler, pwc_data and
                                             pwc_tag against the bank with pins facing west
host bank    x 45 to about 250, y 20 to 104  eight entry macros in four mirrored pairs,
                                             capture flops and way compares in each pair's
                                             channel, hgc_tag, group select and valid array
                                             in the centre column
south strip  y 0 to 20, under the bank       L2 port, request queue, beat registers, fill bus
north strip  y 104 to 161, x 0 to 206        invalidation unit, MBIST controller, cfg-domain
                                             registers in the north-west
===========  ==============================  =================================================

The bank's height is one entry macro (84 um). Its width is four pairs of
2 x 16.72 = 33.44 um, four channels of about 7 um and a centre column of about
30 um, 133.8 + 28 + 30 = 191.8 um. The left macro of each pair is mirrored so
that both face the channel. A channel holds 256 capture flops, 48 key flops and
two compares, about 140 um2 of cells over 84 um of height. The centre column
holds hgc_tag (375 um2) and the valid array, whose 2,048 flops take 750 um2,
beside the group select.

Each way sends only its match bit and result fields (about 50 bits) to the
centre, over M5 to M7 above the macros. The farthest capture flop is about
76 um in x and 42 um in y from the centre, about 115 um of wire. The group
select stands at x about 141 um, more than 50 um from the keep-out, so that
lower-layer straps reach it from every side.

14.3 Pins
---------

Each interface has its own edge. The pin counts are below.

=====  =========================================================  =====
Edge   Ports                                                      Pins
=====  =========================================================  =====
west   miss_req_*, miss_rsp_*                                     180
south  l2_req_*, l2_rsp_*                                         319
north  inv_*, reg_*, cfg_clk, cfg_rst_n (x below 206 um)          179
east   core_clk, core_rst_n, scan_* (y below 120.9 um)            38
=====  =========================================================  =====

The densest edge, the south, carries 319 pins on 258 um, 0.81 um each, against
a vertical track pitch of 0.048 um on M5.

14.4 Power grid and bumps
-------------------------

Power uses M1 and M2 rails, M5, M6 and M7 straps over cells and macros, and M8
and M9 straps fed from bumps. The bumps form a 50 um array with VDD and VSS
alternating in a checkerboard. The first VDD bump is at (25, 25) um, and each
bump feeds the M9 straps of its net under its 20 um pad. On 258 x 161.25 um that
is 5 columns (x = 25, 75, 125, 175, 225) by 3 rows (y = 25, 75, 125), as below.

=========  ======  ======  ======  ======  ======
y \\ x     25      75      125     175     225
=========  ======  ======  ======  ======  ======
125        VDD     VSS     VDD     VSS     VDD
75         VSS     VDD     VSS     VDD     VSS
25         VDD     VSS     VDD     VSS     VDD
=========  ======  ======  ======  ======  ======

That gives 8 VDD and 7 VSS bumps, one per 5,000 um2 of each rail. The bump at
(225, 125) is over the keep-out, where only M8 and M9 pass.

The straps are sized from the virus workload's measured current. Sign-off
measured 83.47 mW at SS on the final layout of run 12, 66.2 mW of it in the
macros, which is 132.5 mA through each rail at 0.63 V. The first grid had been
sized for an estimated 227 mW, and it read 0.77% on VDD and 0.89% on VSS in
that run, about a third of the 2.4% limit of section 15.3. The grid is
therefore thinned to a target of 1.6% at the virus power. The other 0.8
points, a third of the limit, are kept for the larger clock tree, the ECO's
buffers and the routed wires still to come.

A grid is accepted on the analysis before routing of section 15.3. That
analysis reads about 1.5 times sign-off's drop, so its own bar of 2.4% puts
sign-off's figure near 1.6%.

M8 and M9 form the bump grid and keep their straps. M6 carries the bank's
result fields and keeps its straps as well. M5 and M7 are thinned, M7 to
0.288 um and M5 to a pitch of 5.4 um. The capture flops, compares and leaf clock buffers in the gaps
between the bank's macro columns draw the peaks of the virus current, so each
gap keeps M5 at an effective pitch of 2.7 um with a second set of straps
between the first.

The straps are listed below. On every layer VDD and VSS alternate at half the
pitch, and the first M9 VDD strap is at x = 12.5 um, so that each 20 um pad
covers two straps of its own net. The share of tracks is 2 x (width +
minimum spacing) / pitch.

=====  ==========  ==============  ==========  ======================================
Layer  Width (um)  Pitch (um)      Tracks (%)  Direction and purpose
=====  ==========  ==============  ==========  ======================================
M1     0.018       0.54            --          rails, with the cell rows
M2     0.018       0.54            --          rails, over the M1 rails
M5     0.12        5.4 (2.7 in     5.3 (10.7)  vertical, over cells and macros
                   the bank gaps)
M6     0.288       5.4             11.9        horizontal
M7     0.288       5.4             11.9        vertical
M8     2.0         6.4             --          horizontal, bump grid
M9     3.8         10.0            --          vertical, bump grid under the pads
=====  ==========  ==============  ==========  ======================================

The grid of run 08 had M5 at 2.7 um (10.7% of its tracks) and M7 at 0.544 um
(21.3%). The vias between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 one of 0.114 um, to meet the deck's via spacing. Run 14 of
the run records gives the drop and the timing of each step.

15. Budgets
===========

15.1 Timing
-----------

The compare stage, the block's known risk, is budgeted at the slow corner
below.

====================================================================  ======
Part                                                                  ps
====================================================================  ======
capture flop clock to output (LVT SDFHx1)                             75
48-bit key compare beside the macro                                   80
wire from the farthest capture flop to the centre, buffered (115 um)  90
group-tag and valid gating, one-hot select, multi-hit detect          80
setup, uncertainty, skew allowance, 5% derate                         110
total, against 1,111                                                  435
====================================================================  ======

The READ and INDEX stages rest on the macros' typical-only view, so their
figures are estimates. They are below.

=====  ==================================================================  =======
Stage  Sum                                                                 ps
=====  ==================================================================  =======
READ   218 macro clock to output x 1.10 for the typical-only view (240),   350
       plus setup and clock allowances (110)
INDEX  ISSUE register 75, hash and BIST multiplexer 200, 190 um of wire    705
       to the east pair 120, five hold buffers at each macro input 150,
       macro setup 50, allowances 110
=====  ==================================================================  =======

The port budgets are external delays within the 1.111 ns core_clk period
(445 ps for the miss ports, 555 ps for the L2 port, 500 ps for the
invalidation bus) and 4.5 ns of the 10 ns cfg_clk period for the register port.
Every output is driven by a flop with no logic after it, and every input
reaches a register through shallow logic. core_clk skew is within 80 ps, and
SLVT cells are at most 25% of all cells.

15.2 Area
---------

The area budget is 5,500 um2 of cells and 12,688 um2 of macros. The flops that
dominate the cells are estimated below for WALKS = 8. These are estimates until
the first synthesis.

==============================================  =====  ==========
Group                                           Flops  Area (um2)
==============================================  =====  ==========
valid array (2,048 host, 256 PWC)               2,304  840
walk contexts (8 x about 359) and response      2,980  1,086
capture registers (11 macros)                   1,167  425
key copies, INDEX and result registers          510    186
ISSUE register and scheduler                    120    44
L2 port (r1, r2, queue, request register)       1,000  365
invalidation unit                               120    44
configuration, counters, crossings              500    182
MBIST controller                                30     11
total                                           8,731  3,183
==============================================  =====  ==========

Each flop is counted as an SDFHx1 of 0.3645 um2. The flops take about 58% of
the cell budget, which leaves about 2,300 um2 for logic, clock gates and
buffers. The sign-off limit on placed cells is 100,000. The synthesized netlist
at WALKS = 10 measures 7,147 um2 of cells and 9,969 scan flops, above this
estimate, so utilization at the first floorplan is 58.7% and the outline is
resized from the measured netlist at RTL freeze.

15.3 IR drop
------------

Static IR drop must stay within 3% on VDD and on VSS at 1.25 times the
power-virus power. Static drop is linear in current, so the bar at the virus
power is 3 / 1.25 = 2.4%, which is 15.1 mV of the 0.63 V supply at SS. The
virus issues a host lookup every cycle and reads nine macros with every compare
toggling. For IR analysis each macro draws its Liberty power plus an
allowance of 4 mW for a 256x128 macro and 2 mW for each other one, 8 x 4 +
3 x 2 = 38 mW of allowance in all. The block is flat and its bumps are its
own, so the whole 2.4% belongs to its grid.

Before routing, ``make ir-placed`` analyses the tree stage's database from
sign-off's bump feed points. It scales the cells' power, by region and by
clock or other cell, and sets each macro's power, to sign-off's virus figures
of run 12 (factors and figures in ``flow/ir_placed.tcl``). On run 12's final
database it read 1.62 times sign-off's drop on VDD and 1.50 times on VSS.
Its own figure must stay within 2.4% on VDD and on VSS.
