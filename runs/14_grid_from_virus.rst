========================================================
Run 14: power grid sized from the measured virus current
========================================================

1. Cause
========

The grid of run 08 was sized for an estimated 227 mW. Sign-off measured the
virus workload at 83.47 mW (SS, 66.2 mW of it in the 11 macros) on the final
database of run 12, where the grid read 0.77% on VDD and 0.89% on VSS against
the limit of 2.4%. Its M7 straps take about a fifth of M7's tracks and its M5
straps about a tenth of M5's, over the host bank where the compare's 1,024
bits route and where the worst setup paths are wire-dominated. The grid was
sized again from the measured current to a target of 1.6%, as derived in
section 14.4 of the specification.

2. Method
=========

Every figure below was taken on a copy of the tree stage's database
(``4_1_cts.odb`` of commit 55dd889, the tree of run 13), outside the
project's build folder, on 4 threads and at most two runs at a time. Each
grid was built by ``flow/pdn.tcl`` on that copy (``pdngen -ripup``, then the
grid of the stage, with trial straps) and analysed by ``flow/ir_placed.tcl``.
``make ir-trial`` runs the same two steps. Global routing then ran on each
copy without repair, in one session with the slow and fast corners, with the
routing setup of ``flow/global_route.tcl`` (``route_setup``: signals on M2 to
M7, clocks on M5 to M7, its layer adjustments). Setup is therefore the worst
of both corners, which is the slow one, and hold the worst of both, which is
the fast one. The grid of run 08 is repeated on such a copy by::

   make ir-trial IR_TARGET= IR_DB=COPY.odb IR_BUILD=DIR CHANNELS=0 \
     STRAPS="M5 {0.12 2.7 0.3} M7 {0.544 5.4 1.0}"

``make ir-placed IR_TARGET= IR_DB=COPY.odb`` on the copy with the adopted
grid gave the figures of its row in section 4 again and passed. The same
target stops with an error when either net is over 2.4%. With M5 and M7 at a
pitch of 10.8 um and no gap straps, ``make ir-trial`` read 4.03% on VDD and
4.24% on VSS and failed, as it must.

3. Calibration
==============

``flow/ir_placed.tcl`` scales the power that OpenSTA gives under a uniform
activity of 0.2 to sign-off's virus power. The factors below are sign-off's
per-instance power (``power/instances.tsv`` of run 12) over the script's own
estimate on run 12's final database, summed by region and class. A clock
cell is one that drives a clock net. Each macro gets its Liberty power plus
the allowance of the limits file, 6.57 mW for a 256x128 macro and 4.55 mW for
the others, 66.21 mW in all, as in sign-off's ir check.

===========  =========  ===============  ========  ===================
Region       Class      Estimate (mW)    Sign-off  Factor
                        run 12           (mW)
===========  =========  ===============  ========  ===================
west band    clock      1.378            0.567     0.411
host bank    clock      2.522            2.176     0.863
south strip  clock      0.454            0.567     1.249
north strip  clock      1.481            0.983     0.664
west band    other      5.431            2.786     0.513
host bank    other      6.321            5.043     0.798
south strip  other      2.904            1.856     0.639
north strip  other      8.419            3.283     0.390
===========  =========  ===============  ========  ===================

On the tree database the same factors give 18.60 mW of cells (5.88 mW in
clock cells, against 4.29 mW in run 12), so 84.81 mW in all. The tree of
run 13 has 2,151 core_clk buffers against 1,208.

The bump feed points are those of sign-off's configuration
(``signoff/kirkoswald_mmu.toml``, three points along each M9 strap under a
pad), each a square of the strap's width. The script was checked against
sign-off on run 12's own final database, with the present grid:

======  ==========================================  ==========================================  =====
Net     Sign-off, run 12                            Flow, same database                         Ratio
======  ==========================================  ==========================================  =====
VDD     0.77%, 4.82 mV at (31.2, 93.7) um,          1.24%, 7.80 mV at (38.5, 87.2) um,          1.62
        clkbuf_leaf_18_core_clk_regs, west band     pwc_tag, west band
VSS     0.89%, 5.60 mV at (112.5, 41.0) um,         1.34%, 8.42 mV at (34.6, 40.8) um,          1.50
        beside clkbuf_leaf_6_core_clk, bank         pwc_data; 8.10 mV at (112.5, 41.0) um
======  ==========================================  ==========================================  =====

The flow reads high by a factor of 1.5 to 1.6 and finds sign-off's VSS spot
as its second worst. The excess follows from the feed. Sign-off feeds each
point over a pin, while the flow's sources are squares on the strap, and on
VDD a 0.5 um square read 8.57 mV, the 3.8 um square 7.80 mV and a 20 um
square 5.31 mV. The 3.8 um square was kept, because it errs on the safe
side. The run on run 12's database used the group totals in place of the
factors, which gives the same power there.

4. Results
==========

Drop is the flow's calibrated figure on the tree database (bar 2.4%, see
section 15.3 of the specification). Timing is at global route without
repair, in ps.

=========================  =================================  ================================  =========  =========  ========  ========
Grid                       VDD worst                          VSS worst                         Setup WNS  Setup TNS  Hold WNS  Overflow
=========================  =================================  ================================  =========  =========  ========  ========
Run 08 grid (present)      1.31%, 8.27 mV at (31.4, 79.1),    1.35%, 8.53 mV at (34.6, 40.8),   -105.89    -32,837    -40.20    0
                           clkbuf_1_0__f_u_walks.walks[4]     pwc_data, west band
                           .progress_clk, west band
Base: M5 at 5.4, M7 0.288  2.23%, 14.00 mV at (224.7, 98.0),  2.05%, 12.90 mV at (73.7, 51.3),  -79.08     -17,479    -27.38    0
                           clock_balance_457, gap 6/7 below   clkbuf_4_13__f_u_lookup.u_hgc
                           the keep-out                       .u_way_1.capture_clk, gap 0/1
Base and gap straps        1.66%, 10.50 mV at (38.5, 87.2),   1.68%, 10.60 mV at (34.6, 40.8),  -70.20     -11,052    -27.62    0
(adopted)                  pwc_tag, west band                 pwc_data, west band
=========================  =================================  ================================  =========  =========  ========  ========

The routing capacity that global routing reports grew from 4,002,474 to
4,197,977 with the base grid, on M3 and M4 as well as M5 and M7, because
fewer M5 straps carry via stacks down to the rails. The gap straps took it
back to 4,151,487. Setup and hold at global route are better than with
the present grid on both new grids, so the base grid and the gap straps were
both adopted. Each figure comes from one routing without repair.

5. Hot spots
============

The base grid moved the worst points into the gaps between the bank's macro
columns, where the capture flops, the compares and their leaf clock buffers
stand. The five worst 10 um bins of each net all lay in such gaps:

- VDD 14.00 mV at clock_balance_457 (224.7, 98.0) um, in the gap between
  hgc_entry_6 and hgc_entry_7 south of the keep-out, and 12.30 mV at
  clkbuf_5_17_0_core_clk_regs (177.0, 44.5) um in the gap between
  hgc_entry_4 and hgc_entry_5.
- VSS 12.94 mV at clkbuf_4_13__f_u_lookup.u_hgc.u_way_1.capture_clk (73.7,
  51.3) um, between hgc_entry_0 and hgc_entry_1, and 12.52 mV at
  delaybuf_1_core_clk (122.0, 43.7) um, between hgc_entry_2 and hgc_entry_3.

A cell's rail reaches an M5 strap of its net only every half M5 pitch, and
the leaf buffers (BUFx16f) there draw the largest currents, so these gaps were
treated as one group. ``flow/pdn.tcl`` finds the bank's macros, takes every
gap between neighbouring columns wider than two halos (five gaps, the centre
column included) and adds a second set of M5 straps halfway between the
first, three pairs a gap. Over the gaps M5 is then at 2.7 um again. The gap
spots fell to 10.44 mV (VDD, clock_balance_457) and 10.46 mV (VSS, at
clkbuf_3_3__f_u_lookup.u_hgc.tag_clk), and the worst points are back in the
west band, on the pins of pwc_tag and pwc_data and beside the pwc clock
buffers, within 0.2 mV of the gaps. No other change was needed to stay within
the bar, so the west band was left at the base grid. ir_grid_base_VSS.png
and ir_grid_gaps_VSS.png are the VSS maps of the base grid and of the
adopted one (``scripts/ir_map.py`` on the flow's ``ir_placed_VSS.csv``,
each scaled to its own worst bin).

6. Not run
==========

- Sign-off's ir and drc checks were not run on the new grid. The flow's
  drop is a prediction (section 3), and the deck's spacing rules for the
  0.288 um M7 straps and the added M5 straps are checked only by
  ``check_power_grid`` (connectivity, which passed) until the next sign-off
  run.
- The grid stage itself (``make floorplan`` onward) was not rerun, so the
  placement, tree and routing of the flow still sit on the run 08 grid.
  Timing after repair, detailed routing and the ECO were not run on any
  grid.
- Spreading the clock buffers of the gaps, an alternative to the gap straps,
  was not tried, as it belongs to the tree stage.
- The paths behind the setup figures were not compared between grids.
