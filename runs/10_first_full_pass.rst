===================================================
Run 10: First full pass to a routed block, WALKS = 10
===================================================

1. Setup
========

``make gds`` on the frozen outline (258 x 161.25 um) and the G1 grid of
Run 08, 8 threads. The stages through placement ran at commit 1934164 with
the scan_en setup false path, the tree stage at 22d8f85 (Run 09), and global
and detailed routing at 5043e43. The ECO stage then stopped with an error
in its first setup repair, so fill and stream did not run: there is no GDS
and no sign-off run yet. Each stage's database is kept, and the next run
starts at the ECO stage.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'clone27709/Y' and net 'net27692' ...
   Error: eco.tcl, 94 RSZ-0074

2. Results
==========

The table gives each stage's timing, from the stage's own report session
(one corner loaded) unless marked. Setup and hold are WNS / TNS in ps.

======================  ========  ==================  ===================  =================================
Stage                   Corner    Setup               Hold                 Other
======================  ========  ==================  ===================  =================================
placement (ideal)       SS        -58.2 / -38,857     --                   55.8% utilization placed
clock tree              SS        -2.2 / -2.2         +8.0 / 0             412 balance buffers, 503 resized
clock tree              FF        +197.3 / 0          -29.2 / -703
global route (stage)    both      -54.5 / -1,053      -13.8 / -142         0 overflow, 787,738 um
global route            SS        -75.2 / -15,409     +21.7 / 0            report session, routes rebuilt
global route            FF        +214.2 / 0          -33.8 / -1,492
detailed route          SS        -45.9 / -2,051      +23.7 / 0            0 violations, 1 h 52 min, 31 GB
detailed route          FF        +198.5 / 0          -19.6 / -368
======================  ========  ==================  ===================  =================================

The detailed route figures come from OpenROAD's extraction with the kit's
rules, not from sign-off.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   route slow: worst slack max -45.88
   route slow: tns max -2051.01
   route fast: worst slack min -19.63
   route fast: tns min -368.24

3. Diagnosis
============

The worst setup path is the L2 return's walk id into the walk contexts
(u_l2.r1_id[0] to u_walks.walks[6].slot2[27]), about 20 levels of logic
across the die from the south strip to the west band, launched at 410.5 ps
and captured at 351.9 ps. The same path limited placement (-58.2 ps with
ideal clocks) once the outline grew, and it was +16.4 ps on the smaller
outline of commit 61addc5.

The worst hold paths at FF run from a gated walk context register to the
ungated response register (walks[7].root[27] to rsp_root[27], clocks at
235.9 and 344.0 ps). The leaf balancing of Run 09 was done at SS, and at
FF the gated branches come out about 100 ps early again.

Global route repair did not converge: each round reached positive slack in
its own estimate, and the routes rebuilt at the end of the round read
-78.4 ps after the first round and -54.5 ps after the second.

4. What follows
===============

The ECO stage must repair setup and hold on the routed database at both
corners with extracted parasitics. Its repair runs inside an incremental
global route, which could not rebuild a route tree for a net that the
global route stage had cloned (RSZ-0074). It is not fixed yet. The skew between gated and free branches at FF,
and the walk-id path, are the two causes to remove before the next full
run. Not run yet: fill, GDS, the whole sign-off run, the project's layout
checks on the final database, and the hand-off views.
