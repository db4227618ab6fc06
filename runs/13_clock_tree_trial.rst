==============================================================
Run 13: clock tree trial with small leaves and driver copies
==============================================================

1. Setup
========

The tree stage (``flow/cts.tcl`` with ``flow/scan_restitch.tcl`` and
``flow/clock_balance.tcl``, flow at 2b63b8c) was run on a copy of the placed
database of run 12, outside the project's build folder, on 4 threads. Each
candidate was measured in one session per corner (SS, TT, FF) with the M5
clock wire model and placement parasitics. Skew is the spread of the register
and macro clock-pin latencies, port offset the worst distance of a port
register (2,949 found) from the mean. Routing and sign-off were not run on
any candidate, so the routed figures are unknown. Run 11's tree read 89 to
95 ps of skew by this estimate and 127 to 131 ps routed, so the estimate is
optimistic by about 35 ps.

2. Causes
=========

Clock-pin slew. A leaf of 30 sinks within 60 um leaves up to 60 um of leaf
wire on one driver, and its far pins are the slow ones. With 16 sinks within
30 um the TT pins over 50 ps fell from 165 to 6 in the balanced tree.

Late leaves. The tree's branch points lie in the open core. The clusters in
the west band, beside pwc_data and pwc_tag, hang on branch points up to
100 um east of them: clkbuf_4_4 at (110, 62) um drives 12 leaf buffers at
x = 5 to 69 um, and the repair buffer wire18434 at (77, 66) um puts 7 leaves
one stage deeper than the rest. Leaf balancing then sized the late leaf
drivers under clknet_4_4 up to BUFx16f, which took that net's slew from 162
to 237 ps (SS estimate) and made its leaves later still.

Mixed leaves. A few registers sit straight on upper nets of the gated walk
trees. The balancing buffer for such an early register went ahead of the
net's driver and delayed every leaf below.

3. Change
=========

- Clusters of 16 sinks within 30 um (from 30 within 60).
- Each upper tree net gives every group of two or more buffer loads that lie
  over 40 um from its driver to a copy of that driver, fed from the same net
  and placed at the group's centre. No leaf gains a stage (57 copies).
- On a leaf that also drives tree buffers, the balancing buffer drives only
  the register and macro pins.

Options that changed nothing or made it worse on the tree command alone:
``-balance_levels`` and ``-obstruction_aware`` (identical tree),
``-clustering_unbalance_ratio 0.8`` (180 ps spread at SS against 151), no
``-repair_clock_nets`` (172 ps), and removing the mid-tree wire buffers
(the long wire moved up a level).

4. Results
==========

Placement estimate, each corner in its own session. The baseline is run 12's
tree (flow at 2b63b8c).

==========================  ================  ================  =================  ==============  ===========  ============
Database                    Skew SS/TT/FF     Port offset       TT pin slew        FF tree net     Setup SS     Hold FF
                            (ps)              SS/TT/FF (ps)     worst (>50, >60)   slew (ps)       WNS (ps)     WNS (ps)
==========================  ================  ================  =================  ==============  ===========  ============
Baseline, tree              64.8/67.2/71.6    36.4/39.3/46.8    75.9 (165, 13)     248.9           --           --
Baseline, after repair      95.3/88.4/89.1    46.1/49.3/52.6    76.0 (192, 24)     247.1           -11.6        -19.7
Trial, tree                 38.3/41.8/48.1    15.3/21.8/27.2    54.3 (6, 0)        133.1           --           --
Trial, after repair         56.0/43.2/49.5    17.6/19.6/25.8    55.6 (14, 0)       133.4           -5.4         +4.5
==========================  ================  ================  =================  ==============  ===========  ============

Costs: 2,151 core_clk tree buffers against 1,208 (948 of them from leaf
balancing; tree cells 329 um2 against 208), and 1,267 hold buffers in repair
against 215 (the baseline's hold repair stopped 12.7 ps short with RSZ-0064,
this one met its 20 ps margin). Standard-cell area after repair is 0.8%
larger.

5. In the flow
==============

The committed tree stage (8b49907) was then run in the project's build on 8
threads. Its tree log matches the trial line for line (57 copies, the same
balancing rounds), its report sessions read -5.4 ps setup at SS and +4.5 ps
hold at FF, and ``signoff run --only equiv`` passes on the repaired tree
database. Global routing followed. The stage's own session read, after its
second repair round:

.. code-block:: text

   global route: after repair round 2
   worst slack max -67.36
   tns max -2047.67
   worst slack min 13.97
   Design area 22192 um^2 56% utilization.

Setup is 70 ps worse than run 12's global route (+2.6 ps) while hold
improved by 4 ps. The paths were not read, so the cause is not known yet.
Detailed routing has not been run on this tree.

6. Open points
==============

- Skew at SS rose from 38 to 56 ps in repair; the cause was not traced.
- 14 TT clock pins lie between 50 and 56 ps, on leaves that also carry a
  macro clock pin (hgc_entry_0, hgc_entry_1, pwc_tag).
- Balancing still uses the slow corner's arrivals alone; split distances
  other than 40 um were not tried.
- The change is in ``flow/cts.tcl`` and ``flow/clock_balance.tcl`` from
  the commit of this record on. It can be judged only once routed, which
  has not been done.
