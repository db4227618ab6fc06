=================================================
Run 08: Sizing the power grid at placement (R9)
=================================================

1. Setup
========

Two trial grids were built on copies of the WALKS = 10 placement of commit
61addc5 (outline 245 x 153 um) and analysed by ``flow/ir_placed.tcl``, as in
Run 04: SS at 0.63 V, bump checkerboard as sources, four 5 um source points
along each M9 strap under a pad, an estimated activity of 0.2 (0.3 in the host
bank) and 38 mW of macro power, 227 mW in all. Each grid was built by the
commands that ``make ir-trial`` now runs (``flow/ir_regrid.tcl``, then
``flow/ir_placed.tcl``), two at a time with 4 threads each. G1 is repeated by::

   make ir-trial PLACE_TARGET= IR_BUILD=build/flow/ir_g1 \
     STRAPS="M5 {0.12 2.7 0.3} M6 {0.288 5.4 0.513} M7 {0.544 5.4 1.0} M8 {2.0 6.4 1.0} M9 {3.8 10.0 10.34}"

Neither rebuilt grid gave a PDN-0195 warning, and check_power_grid passed on
both nets of both.

2. Results
==========

The table gives each grid's straps as width / pitch of one net in um.

=========  ==========  ==========  ===========  ==========  ==========  =======  =======
Grid       M5          M6          M7           M8          M9          VDD      VSS
=========  ==========  ==========  ===========  ==========  ==========  =======  =======
as built   0.12 / 5.4  0.288/ 5.4  0.544 / 10.8 1.6 / 10    1.6 / 10    6.33%    7.46%
G2         0.12 / 5.4  0.288/ 5.4  0.544 / 5.4  2.0 / 6.4   3.8 / 10    3.87%    4.27%
G1         0.12 / 2.7  0.288/ 5.4  0.544 / 5.4  2.0 / 6.4   3.8 / 10    2.56%    3.55%
=========  ==========  ==========  ===========  ==========  ==========  =======  =======

The tool's lines for G1:

.. code-block:: text

   VDD  drop  2.56% (16.1 mV), power 227.0 mW, worst instance place14448 at (31.7, 80.2) um, 179.4 um from the keep-out, 13.329 um outside the host bank
   VSS  drop  3.55% (22.4 mV), power 227.0 mW, worst instance u_walks.walks\[0\].ctx\[6\]$_DFF_P_ at (3.2, 123.1) um, 203.2 um from the keep-out, 46.003 um outside the host bank

3. Diagnosis and decision
=========================

Widening M7 to M9 took about 2.5 points off, and halving the M5 pitch another
1.3 points on VDD, because every cell's current climbs through the stacked vias
from the M2 rails to M5, and their number doubles. The worst points are now at
the west edge, in the walk table, where the nearest bump of the net is 45 to
50 um away and the current spreads laterally in M8 and M9. M7 and M8 are at the
widest straps that the technology LEF allows.

G1 became the grid of ``flow/pdn.tcl`` for the frozen outline. It still misses
the limit of 2.4% with this activity estimate. The figure that counts is the
sign-off run's, with the virus workload's own activity on the routed block.
Halving the M6 pitch was not tried, because it would take a fifth of M6, which
carries the bank's result fields over the macros.
