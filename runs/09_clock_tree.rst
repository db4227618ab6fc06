=====================================================
Run 09: Clock tree skew and scan hold at WALKS = 10
=====================================================

1. First tree on the frozen outline
===================================

The tree stage (``flow/cts.tcl``) first ran on the placement of commit
1934164, with chains stitched by placement only. The tool's lines before
repair:

.. code-block:: text

   Clock core_clk
    452.65 source latency u_walks.walks[3].state[1]$_SDFFE_PP0P_/CLK ^
   -160.33 target latency u_walks.walks[3].u_progress_gate.u_icg/CLK ^
   worst slack max -307.85
   worst slack min -107.13
   [INFO RSZ-0046] Found 8786 endpoints with hold violations.

Setup repair reached +15.0 ps, but hold repair had not finished its first
pass after 20 minutes, and the run was stopped. Most of the 8,786 hold
misses were shift paths (QN to SI) between neighbours on a chain that sat on
different clock leaves. A trial with the platform's clock wire estimate
(51 ohm/um instead of M5's 19) gave a worse tree (-333.6 ps setup, 390 ps of
setup skew at a clock gate) and was dropped.

2. Fixes
========

Two steps now follow the tree, in the tree stage:

- The chains are ordered again by clock leaf (``flow/scan_restitch.tcl``):
  leaves are visited in rows by their centre, and the flops of each leaf
  follow one another, so only about 490 links cross between leaves. Chain
  membership changes, the ports stay.
- Leaf balancing (``flow/clock_balance.tcl``): in rounds, a leaf whose mean
  arrival is more than 8 ps ahead of the median over all core_clk sinks gets
  a BUFx2 ahead of its driver, and a late leaf's driver is sized up.

3. Tree variants
================

Each variant was built on a copy of the same placed database by a script
outside the repository that repeats the stage's tree building and macro
hook-up, and measured over all 9,738 core_clk register and macro clock pins
with placement parasitics at SS (clock wires at M5's RC). The table gives the
arrival spread in ps.

=====================================================  ======  ======  ======  ========
Variant                                                Skew    1st     99th    Macros
                                                               pct.    pct.
=====================================================  ======  ======  ======  ========
v1: 30 sinks, 60 um clusters (the stage's settings)    145.8   355.0   451.4   411-489
v2: the builder's own clustering (1,618 buffers)       146.3   349.9   445.9   394-461
v3: v1 with -no_insertion_delay                        307.0   333.1   612.6   377-430
v4: v1, gated branches delayed to the free tree        121.9   372.5   452.2   411-489
v5: v1 with leaf balancing (345 buffers, 372 resized)   84.5   393.5   452.5   399-474
=====================================================  ======  ======  ======  ========

In v1 the earliest leaves lie behind the clock gates of the walk contexts
(344 to 356 ps), and the latest are register leaves in the west band and
the leaf that carries pwc_tag (472 ps mean). v4 shows that the gated
branches as a whole are not the cause: after delaying only the gates, the
spread between leaves within each branch remains. v5 brings every leaf's
mean within 8 ps of the median except a few late leaves whose drivers are at
the largest size. v5 became the stage's setting.

4. Tree stage and global route
==============================

In the tree stage (commit 22d8f85) balancing took ten rounds, inserted 412
buffers and sized up 503 drivers, and the leaf means came to 394 to 444 ps.
After repair the stage read -2.2 ps setup at SS and -29.2 ps hold at FF,
where a gated leaf (walks[1].slot4, 201.7 ps) launches into an ungated one
(rsp_slots, 307.3 ps): balancing at SS does not hold at FF.

With the routes' parasitics the same tree read leaf means of 409.6 to
502.9 ps. Balancing again after global routing, each round routed before
the next estimate, did not converge: in five rounds it inserted 568
buffers and sized up 708 drivers, the median rose from 442.8 to 480.6 ps
and the latest leaf from 502.9 to 544.3 ps, because the late leaves'
drivers were already BUFx16f and sizing up their neighbours loaded the
branch above. That step was dropped from the global route stage. The
latest leaves are core_clk_regs leaves 20, 21 and 23.
