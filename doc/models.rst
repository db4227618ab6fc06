==========================================
Kirkoswald-MMU Protocol Models
==========================================

1. Overview
===========

The invalidation, fill and restart rules of Kirkoswald-MMU are ordering and
replay rules, so they are checked in two explicit-state Murphi models before
the RTL is frozen. Both models are built with rumur, and the generated C is
compiled with ``cc -O2 -mcx16`` and run with 4 threads and a limit of 300 s.

``model/kmmu_messages.m`` describes the block at the level of its messages:
miss requests and responses, L2 read requests, the four beats of each return,
host and PWC fills, invalidations and inv_ack. A lookup is one atomic step. A
message that a state does not expect (a beat for a walk without a read, a
second read for a walk) is an assertion failure.

``model/kmmu_pipeline.m`` describes the same protocol cycle by cycle. Each
rule firing is one core_clk cycle in which the environment chooses its inputs
(request, L2 accept, first beat of a return, miss_rsp_ready, inv_valid and a
memory change). The model holds the ISSUE, INDEX, READ/COMPARE and UPDATE
registers, the beat register r1, the host-group and PWC macros, the hvalid and
pvalid flops, the walk contexts, the request path, the response register and
the invalidation unit. It has only the stalls and bypasses that the
specification states: the reserved fill slot, the probe slot, clears winning
over sets, poisoning, and the own fill compare that ends a host step two
cycles after the last beat of its group read.

Memory is modelled by version. Each table location changes at most once, and
a cached copy, an L2 snapshot or a value used by a walk carries the version
that it was read at. A removal or modification is followed by an invalidation
that covers it. An added entry needs no invalidation.

2. Sizes
========

Both models use the smallest size at which requests collide. The values are
listed below.

==============================  ===================  ===================
Item                            kmmu_messages.m      kmmu_pipeline.m
==============================  ===================  ===================
Walks                           2                    2
Partitions, contexts, vpn       1, 1, 1              1, 1, 1
Guest-physical pages            2                    2
Host groups                     1 (2 slots)          1 (2 slots), or 2 at
                                                     one index (CONFLICT)
HGC indices                     1                    1
PWC indices                     1                    1
Nested walk steps               H0 G2 H3 G1 H4       G2 H4
Host-only walk steps            H4                   H4
Memory changes                  4 locations, 1 each  3 locations, 1 each
Invalidations in progress       1                    1
==============================  ===================  ===================

The memory changes are listed below, with the invalidation that each needs.

====================  ===========================  ======================
Location              Change                       Invalidation
====================  ===========================  ======================
host entry, page 0    valid, then removed          host page or partition
host entry, page 1    not valid, then added        none
level-2 guest entry   removed (messages model)     guest page or partition
                      moved to page 1 (pipeline)
leaf entry            moved from page 0 to page 1  guest page or partition
====================  ===========================  ======================

3. Properties
=============

Every configuration checks the properties below. A cover that is not hit also
fails the run, so a configuration that never reaches its collision case is
not a pass.

===========  ================================================================
Class        Property
===========  ================================================================
Ownership    A response taken after inv_ack never uses a version that the
             invalidation removed.
Ownership    After inv_ack no valid HGC entry or PWC entry holds a removed
             version (checked when no group is half written).
Ownership    A walk never has two L2 reads out, and a beat never arrives for a
             walk that has no read out (ids unique).
Ownership    A dropped read never sets valid bits (pipeline).
Progress     A host step reads its group at most once between restarts
             (pipeline), whatever the other walk's fills do at the index.
Data         A response never uses a version of an added entry that is older
             than its request. Other stale values are allowed only until the
             invalidation that covers them is acknowledged.
Order        Beats of one read at a time, in order, on consecutive cycles; the
             fill slots of a group read are consecutive (pipeline).
Order        No lookup or probe reads a group between its first and last fill
             beat; tag and valid bits are written only with the last beat.
Deadlock     From every reachable state, a state with every walk free and no
             invalidation pending can be reached (rumur liveness).
===========  ================================================================

4. Results
==========

The configurations that ``make -C model model`` runs are listed below with
their results, from one run with 4 threads after the own fill compare of
finding R19 was added. Every run passed, and the whole target took 6 minutes
22 seconds, compilation included.

=====================  ===================================================  =========  =======
Run                    Configuration                                        States     Time
=====================  ===================================================  =========  =======
messages_host          host-only walks, host entry removed and added        162,838    5 s
messages_nested        nested and host-only walks, host entry removed,      740,239    22 s
                       leaf entry moved
messages_guest         nested and host-only walks, level-2 entry removed,   292,283    8 s
                       leaf entry moved
pipeline_host          host-only walks, host entry removed, host page and   57,910     40 s
                       partition invalidations
pipeline_add           host-only walks, host entry added                    8,194      4 s
pipeline_guest         nested and host-only walks, level-2 entry moved,     180,553    146 s
                       guest page and partition invalidations
pipeline_conflict      host-only walks on two groups at one index, no       1,947      1 s
                       memory change or invalidation
pipeline_conflict_inv  host-only walks on two groups at one index, host     84,945     70 s
                       entry removed, host page and partition
                       invalidations
=====================  ===================================================  =========  =======

Most of the pipeline time is spent in rumur's liveness pass, because every
state has up to 1,440 input combinations.

5. Counterexamples
==================

Each counterexample is kept as a constant in the model. ``make -C model
bug-NAME`` sets it, and passes only if the run ends in a property violation.
``make -C model bugs`` runs all of them.

5.1 Host fault from another walk's older fill (bug-fetched_at_miss)
-------------------------------------------------------------------

Walk B misses on the group of page 0 and its L2 read takes the group while the
host entry of page 1 is not valid. The host entry of page 1 is then added.
Walk A requests page 1, misses (the group is not cached yet), sets fetched and
sends its own read, which sees the new entry. A's read returns first and fills
the group. B's read returns second and overwrites it with the older copy, with
hvalid set to all ones. A's repeated lookup finds the tag, all valid bits and
no key match, and because fetched is set it ends with a host fault for a page
that was valid for the whole walk. Returns in any order allow this.

Proposed rule: fetched is set by the walk's own fill, at its last beat, and
not at the miss. When a host fill writes its last beat, every other walk whose
current host step uses the same index clears its fetched flag. A walk whose
flag was cleared refetches once more instead of faulting.

This rule was later replaced by the own fill compare (5.6), which takes the
fault from the walk's own read and so cannot see another walk's older fill.
The message model keeps the repeated lookup and the fetched flag behind
BUG_RELOOKUP, and bug-fetched_at_miss sets both switches.

5.2 Restart mark between beats of a host fill (bug-drop_mid_fill)
-----------------------------------------------------------------

A host group read returns beats 0 and 1, which overwrite entry pairs under the
old tag while hvalid stays set. A host invalidation then marks the walk, so
l2_drop is set and beats 2 and 3 write nothing and leave hvalid unchanged. The
cache is left with a half-written group that is valid under the old tag. In the
message model a later walk sees the older entry and ends with a false host
fault. In the pipeline model (bug-drop_mid_fill_pipe) the next lookup reads
the group between its first and last written beat.

Proposed rule: l2_drop is sampled for a host group read when its beat 0 takes
its slot, and holds for all four beats. A restart mark that arrives after beat
0 lets the remaining beats write, and the last beat writes hvalid[index] =
8'h00, as for a poisoned fill. The walk still restarts at the last beat.

With the own fill compare a lookup never faults, so the message model shows
the half-written group only under the repeated-lookup rule, and
bug-drop_mid_fill also sets BUG_RELOOKUP. bug-drop_mid_fill_pipe needs no
such switch, because its lookup between the beats fails an assertion.

5.3 Fill slot after a partition clear (bug-poison_host)
-------------------------------------------------------

A host group read is accepted by the L2 while the host entry of page 0 is
valid, and the entry is removed afterwards. Its beat 3 is on l2_rsp in cycle
b, so the read is no longer outstanding from cycle b+1. A partition
invalidation is registered at the end of cycle b. In cycle b+1 the unit clears
every valid bit, while beat 3, held in r1, takes its fill slot. Because the read
is not outstanding, it is not poisoned. In cycle b+2 the fill writes the old
group and sets hvalid[index] = 8'hFF, after the clear. inv_ack follows with
the removed entry valid in the cache.

5.4 PWC fill after a guest clear (bug-poison_guest)
---------------------------------------------------

The same timing with a level-2 guest read: the entry is changed after the L2
takes it, the guest invalidation clears pvalid at the end of cycle b+1, and
the PWC fill slot in ISSUE in cycle b+1 sets pvalid at the end of cycle b+2
with the old entry. inv_ack follows with the old entry valid in the PWC.

Proposed rule for 5.3 and 5.4: a fill stays outstanding for poisoning until
its valid-bit write. Every window compares its index with the outstanding
reads, the beat in r1 and the fill op in the ISSUE register (the op in its
INDEX cycle), and sets the poison bit that each of them carries.

5.5 Regression cases from the design review
-------------------------------------------

Two fixes already in the specification are kept as switches, to show that the
models would catch their failure. ``bug-restart_at_mark`` restarts a walk as
soon as it is marked, with its read still out, and the walk then has two reads
out. ``bug-ack_ignores_done`` sends inv_ack without waiting for a matching
DONE or sending walk, and a stale translation is delivered after inv_ack.

5.6 Repeated lookup after the walk's own fill (bug-relookup)
------------------------------------------------------------

This case uses the pipeline model with two groups at one index
(pipeline_conflict) and the earlier rule, in which a walk repeats its lookup
after its refill. Walk 0 asks for page 1 and walk 1 for page 0, in different
groups, and both miss. Walk 0's read returns and fills its group, and walk 1's
read returns in the next cycle, so its four fill slots come before walk 0's
repeated lookup and replace the group. Walk 0 misses again and queues a second
group read for the same host step, which fails the progress property. Walk 1
can lose its group to walk 0 in the same way, so the number of refills has no
bound (finding R19).

Rule: in the INDEX cycle of each fill beat the entries are compared with the
walk's key, which the fill op carries, and two cycles after the last beat the
host step ends with the walk's own entry or a host fault, without a second
lookup. A dropped read restarts the walk at that point.

6. Decisions
============

The models had to fix the following points that the specification does not
state. The RTL and the testbench must follow them.

1. The L2 takes the data of a read when it accepts the request. Memory can
   change between acceptance and the first beat.
2. A fill is outstanding, for poisoning, from queueing until its valid-bit
   write. The read itself is outstanding, for ids and restart, until its last
   beat arrives.
3. Fill ops write the macros and set or clear valid bits at the end of their
   INDEX cycle. Lookups sample the macros at the end of INDEX and the valid
   flops at the end of READ.
4. A walk that is marked while it waits to issue is not issued in that cycle.
   It restarts at the end of the cycle and is eligible from the next.
5. A walk whose last beat is in r1 is still waiting on L2 in that cycle. A mark
   in that cycle sets l2_drop and the walk restarts at the end of the cycle.
6. A PWC fill takes l2_drop from the walk in its ISSUE cycle. A host fill takes
   it at beat 0 (counterexample 5.2).
7. A DONE walk is loaded into the response register ahead of a walk that
   reaches UPDATE in the same cycle.
8. A dropped read still waiting in the request queue may be withdrawn, and its
   walk then restarts at once. A read already presented on l2_req is never
   withdrawn, because valid must be held until ready.
9. The partition and global windows last two cycles, as the guest window does.
   Marks and poison apply in both cycles and the clear in the first.
10. The host window closes at the end of the probe's UPDATE cycle. Marks still
    apply in that cycle.
11. A response is correct when every table value that it used was current at
    some time between the request and the response. The values need not be
    current at the same time, because a walk reads its levels in turn.
12. A guest page invalidation matches only the walks and responses with its
    ctx and vpn, or a recorded PWC index. Software invalidates every vpn whose
    translation a non-leaf change affects.
13. A group read ends for its walk in the cycle after its beat 3 fill op has
    left INDEX. Until then the walk waits on L2, so a mark in those cycles
    restarts it instead of ending the step.

7. What the models leave out
============================

The items below are not checked, and the reason for each is given.

* More than one group per index in the message model. The pipeline model has
  two groups at one index only in the pipeline_conflict runs, and there it
  checks the refills of a host step as a safety property, because the
  liveness check is "a finished state can be reached", not fairness, and would
  not show starvation.
* Two partitions, contexts or vpns, and so lpid and ctx mismatches and walks
  that share a PWC entry through different vpns.
* Levels 4 and 3, and the H0, H3 and G1 steps in the pipeline model. They use
  the same ops as the steps modelled.
* Global invalidations (they act as partition invalidations with one
  partition), BIST, resets, the register port and the configuration crossing.
* Permissions, rpn values other than by version, multi-hit, and the fault
  status of a guest entry that is not valid (the pipeline's guest entries stay
  valid).
* Request queue order and L2 back-pressure timing: any queued read can be
  accepted in any cycle, and any accepted read can return in any cycle.
* More than one change to a location, and a change made while the
  invalidation that covers it is already registered.

8. Running
==========

``make -C model model`` builds and runs every configuration in section 4 in
``build/model`` and fails if a property fails, a cover is not hit, or a run
does not finish within 300 s. ``make -C model bug-NAME`` runs one
counterexample of section 5, and ``make -C model bugs`` runs them all.
