==============================================================
Run 12: rebuild from the fixed tree stage, whole sign-off run
==============================================================

1. Setup
========

The tree databases of commit 2b63b8c (scan re-order fixed, run 11 section 6)
were reused from the build cache. Global routing (flow at 2b63b8c, 8
threads) and detailed routing (e5a0036, 11 threads) ran on them. The ECO
stage was left out (``make gds ECO=0``, commit 167a134): with its whole-block
reroute it needs about 2 hours, which did not fit the working window, so
the routed database was filled and streamed as it stands. Then ``make
signoff-run`` (the whole ``signoff run`` with ``--record``, 8 threads),
``make ir-sustained``, ``make check-layout``, ``make check-layout-bad``,
``make scan-shift``, ``make scan-shift-bad``, ``make reset-x-netlist``,
``make reset-x-netlist-bad`` and ``make views`` ran on the final database,
all with ``ECO=0``.

Before routing, ``signoff run --only equiv`` passed on the globally routed
database, and ``--only gatesim,rtl`` passed every item on it (the one item
that failed was the stale pending row, since removed).

2. Stages
=========

Global routing took 48 minutes (run 10: 1 hour 48). The stage's own session
read, after its second repair round:

.. code-block:: text

   global route: after repair round 2
   worst slack max 2.56
   worst slack min 9.78
   Design area 22115 um^2 56% utilization.

Its report sessions read -163.3 ps setup at SS and -33.6 ps hold at FF.
Those sessions rebuild the routes from the saved guides, and their worst
paths run through stages of 220 to 310 ps on nets whose routed delay is a
fraction of that, so the figures are not a measure of the stage. Detailed
routing converged to 0 violations in 1 hour 45 minutes (run 10: 1 hour 52
on 8 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:18:09, elapsed time = 01:45:11, memory = 26889.78 (MB), peak = 31337.17 (MB)
   route slow: worst slack max -35.61
   route slow: tns max -506.89
   route fast: worst slack min 0.79

The routed report sessions now read the SDC after the SPEF (e5a0036), and
their figures equal sign-off's (-35.6 ps setup at SS, +0.8 ps hold at FF).

3. Results
==========

The verdict line of the whole run:

.. code-block:: text

   SIGNOFF OPEN kirkoswald_mmu (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

gatesim passes 24 of 24 items on the final netlist, equiv 6 of 6 and rtl
6 of 6, so the functional fault of run 11 is gone. Worst slack by mode and
corner in ps (sign-off), setup / hold:

=======  ==========================  ==========================  ==========================
Mode     SS                          TT                          FF
=======  ==========================  ==========================  ==========================
func     -35.6 / +4.4                +143.8 / +7.0               +216.3 / +0.8
mbist    -35.6 / +4.4                +143.8 / +7.0               +216.3 / +4.9
shift    +825.6 / +4.4               +918.6 / +7.0               +967.6 / +0.8
=======  ==========================  ==========================  ==========================

The table below sets the open figures beside run 11's.

===================================  ======================  ======================
Figure                               Run 11 (after ECO)      Run 12 (no ECO)
===================================  ======================  ======================
Setup at SS, func (ps)               -34.1, 172 endpoints    -35.6, 66 endpoints
Setup TNS at SS, func (ps)           -1,700                  -507
Hold at FF, func (ps)                +4.4                    +0.8
core_clk skew SS/TT/FF (ps)          127.3/128.6/131.0       112.1/105.0/108.2
Port registers from mean, FF (ps)    83.1                    77.8
Clock-pin slew at TT (ps)            141.5, 143 pins         100.0, 144 pins
Pins over 320 ps slew, SS            3 (clock buffers, FF)   122 (signal)
Virus power (mW)                     not measured            83.47
Virus IR drop VDD / VSS              not measured            0.77% / 0.89%
Sustained power (mW)                 81.06                   80.99
Sustained IR drop VDD / VSS          0.76% / 0.82%           0.76% / 0.80%
===================================  ======================  ======================

Other figures: die 258.0 x 161.25 um (41,602.5 um2), cell area 9,260.9
um2, utilization 58.3% outside the keep-out with fillers left out
(check-layout), SLVT 775 of 65,962 cells (1.2%), wire 683,870 um, 796,708
vias, cfg_clk skew 18.7 ps. Scan shift passes 17 of 17 chains on the final
netlist, and the four-state reset check passes on it; both fail on their
bad inputs, as does check-layout-bad on every planted fault. check-layout
fails only on core_clk skew. The views were written.

4. Diagnosis
============

Setup. The worst path (u_inv.inv_page[31] to u_walks.rsp_hold, -35.6 ps)
has two wire-dominated stages, a 31-load BUFx10 (132 ps) and the XNOR2
behind it (148 ps), and is launched 27 ps after its capture. The ECO
stage's long-wire split (b678887, 100 um) targets such stages. On run 11's
routed database it took setup from -45.9 to -34.3 ps before timing repair
and to +6.4 ps after it, in the ECO's own session; it has not been routed.

Slew. The 122 pins over 320 ps hang on high-fanout nets such as net17502 (a
BUFx10 with 92 loads, 379 ps at its far pins). The ECO stage's slew repair
covered such nets in run 11; without it they stand.

Clocks. Skew improved by 15 to 24 ps and port skew by 5 ps with the fixed
re-order, but the causes of run 11 remain: leaves of 30 sinks within 60 um (clock-pin
slew) and branch points far from the west band's clusters (late leaves).
Run 13 treats both at the tree stage.

5. IR drop and the virus hot spot
=================================

Both workloads ran on the final netlist (static analysis at SS from the
bumps on M9). The virus run's worst VSS drop, 5.60 mV (0.89%), lies at
(112.5, 41.0) um, beside clkbuf_leaf_6_core_clk in the channel between two
host-bank macro columns, inside the bank's rows (y 20 to 104 um) and 94 um
west and 80 um south of the keep-out's corner (206.4, 120.9 um). The worst
VDD drop, 4.82 mV (0.77%), lies at (31.2, 93.7) um, at
clkbuf_leaf_18_core_clk_regs in the west band. The sustained workload's
worst VDD drop is on hgc_tag at (150.9, 62.2) um and its worst VSS drop at
the same point as the virus run's. The maps are ir_virus_VDD.png,
ir_virus_VSS.png, ir_sustained_VDD.png and ir_sustained_VSS.png.

6. Not run
==========

- The ECO stage (see section 1). Its long-wire split and the buffer-keeping
  setup repair (b678887) were tried only up to the reroute on run 11's
  database.
- The tree change of run 13 was not part of this run.
