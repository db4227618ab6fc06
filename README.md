# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Final block at WALKS = 10, run 12](runs/layout_routed.png)

The block is **not signed off**. The RTL is frozen at commit 61999d8, and
the outline at 258 x 161.25 um (41,602.5 um2), sized from the synthesized
netlist at 52% utilization and 1.6:1. The last whole `signoff` run is run
12's, on the RTL of 59fdc83 and the grid of run 08: SIGNOFF OPEN, 25 checks
pass, and slack, clocks and electrical stay open. Run 15 traced those misses
and changed the RTL, the power grid (run 14) and the flow. Run 16 made global
route converge on the new design and routed it with no router violation, at
-74.4 ps of setup (flow extraction, SS). Its
figures are in section "Run 16", and its record is
`runs/16_global_route_converges.rst`.

## Targets against measured results

Each figure names the run that gave it and the commit it was made at.
"Sign-off" figures come from `signoff run` on the final database of run 12
(RTL 59fdc83, grid of run 08, tree stage at 2b63b8c, routing at e5a0036,
fill at 167a134 with `ECO=0`), so they predate the RTL and grid of the
present freeze; figures that rest on the macros' typical-only timing views
are estimates. The bench rows were measured again on the present RTL.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999 | sign-off bench, run 15 (RTL 61999d8) |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, run 15 (RTL 61999d8) |
| Setup, every mode and corner | 0 or better | -35.6 ps at SS in func and mbist (u_inv.inv_page[31] to u_walks.rsp_hold, 66 endpoints, TNS -0.51 ns); TT +143.8, FF +216.3; shift +825.6 at SS | sign-off, run 12, 167a134 |
| Hold, every mode and corner | 0 or better | +0.8 ps (FF, func and shift); SS +4.4, TT +7.0 | sign-off, run 12, 167a134 |
| Port registers' clock arrival | 55.6 ps from the mean | 70.6 (SS), 74.0 (TT), 77.8 ps (FF) | sign-off clocks, run 12 |
| Clock-pin slew at TT | 60 ps | 100.0 ps, 144 pins over | sign-off clocks, run 12 |
| Signal slew | 320 ps | 122 pins over at SS, 87 at FF (worst 397 ps) | sign-off electrical, run 12 |
| Port budgets (miss 445, L2 555, inv 500 ps, reg 4.5 ns) | in the SDC | sdc 33 of 33 items pass | sign-off, run 12 |
| SLVT share of cells | 25% at most | 1.2% (775 of 65,962) | `make check-layout`, run 12 |
| core_clk skew over registers and macro clock pins | 80 ps at most, each corner | 112.1 (SS), 105.0 (TT), 108.2 ps (FF) | `make check-layout`, run 12 |
| Power, virus workload | estimate | 83.47 mW at SS (66.2 mW in the macros) | sign-off power, run 12 |
| Static IR drop, virus workload | 2.4% at most | VDD 0.77% (4.82 mV at x 31.2, y 93.7 um), VSS 0.89% (5.60 mV at x 112.5, y 41.0 um) | sign-off ir, run 12 |
| Static IR drop, sustained workload | 2.4% at most | VDD 0.76% (4.78 mV at hgc_tag), VSS 0.80% (5.03 mV at x 112.5, y 41.0 um); 80.99 mW | `make ir-sustained`, run 12 |
| Utilization outside the keep-out | 52% at the floorplan | 52.7% at the floorplan, 58.3% final (fillers left out) | `make check-floorplan` 1934164; `make check-layout` run 12 |
| Cell count | about 50,000 (limit 100,000 x 1.5) | 53,277 synthesized, 48,026 without buffers and ties | sign-off size, run 12 |
| Routing | no violation | 0 router violations; sign-off routing, drc and lvs pass (lvs traces metal and vias to the cells' pins; the kit has no device deck) | run 12 |
| Scan shift through every chain | pass | 17 of 17 chains on the final netlist | `make scan-shift`, run 12 |
| Reset on the final netlist (four-state) | pass | pass | `make reset-x-netlist`, run 12 |
| Memory BIST and bench on the final netlist | pass | gatesim 24 of 24 items on the final netlist | sign-off gatesim, run 12 |
| Line and branch coverage over all bench runs | 90% | 99.77% lines, 99.75% branches | sign-off coverage, run 15 (RTL 61999d8) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off mutants, run 15 (ed93c1c) |

## RTL freeze

The RTL was frozen at commit 59fdc83 and moved to 61999d8. Commit 50409a2
fixes two faults that failing bench cases showed (review findings R18 and
R19: a second core reset during the reload released the core with old
values, and walks at one cache index could evict each other without bound).
Commit 61999d8 takes the port valids off wide enables and gives the walk
table its own copy of the invalidation page, after run 12's routed timing and
run 13's global route (R20 to R24). No cycle count changed. Later RTL changes
need a reason from a report, a review finding or a failing test. The outline
was fixed at the first freeze from the measured netlist (Kirkoswald-MMU
specification, section 14.1). The grid is sized from the measured virus
current (run 14).

## Run 16

The present RTL and grid (61999d8, 302918b), placed, built and routed with
the flow of 0495a4c. The ECO stage, fill and sign-off were not run. These are the flow's own figures at SS
(setup) and FF (hold), not sign-off's; run 15's are beside them.

| Stage | Setup WNS (ps) | Setup TNS (ps) | Hold (ps) | Remarks |
|---|---|---|---|---|
| detailed placement | -60.0 | -3,686 | -- | run 15: -69.7 / -6,083 |
| tree stage, after repair | -0.46 | -0.46 | -3.16 | run 15: -0.8 / -21.2; leaf means 493.7 to 562.6 ps by estimate, 16 clock gates moved up |
| global route, before repair | -104.1 | -25,367 | -36.5 | 0 overflow, 855,438 um of wire; run 15: 489 overflow, not converged |
| global route, after two repair rounds | -35.9 | -380 | -8.7 | each round's gain is partly lost when its nets are routed again; 5 pins over the slew limit, all on scan_mode's inverter net |
| detailed routing | -74.4 | -4,223 | -20.4 (FF), +5.0 (SS) | 0 router violations after 8 iterations (2 h 13 min, 11 threads); worst path res_walk[1] to walks[8].gppn[33] with 155 ps of skew between a free and a gated leaf |

## Closed

- Specification (`doc/spec.rst`), port and register description
  (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
  project's review table (`doc/design_review.rst`, findings R1 to R24).
- Murphi models of the message protocol and of the lookup pipeline
  (`make model`, outside CI). See `doc/models.rst`.
- Full RTL at WALKS = 10 (`rtl/`) and a self-checking bench (`tb/`). All
  twelve runs pass (16 of 16 bench items, run 15). The resets run sweeps a
  second core reset over every cycle of the reload and of the handshake with
  a register write at each point, and the counterexamples run holds walks at
  one cache index to the specification's bound; both failed on the RTL of
  55dd889 (`tests/cases/reload_race_second_reset.txt`). Mutation check: 26 of
  30 and 16 of 20 in control logic caught (run 15). Coverage is in CI.
- The power grid sized from the measured virus current with straps added in
  the host-bank gaps (run 14), and the flow's IR analysis before routing
  calibrated to sign-off's virus power (`make ir-placed`).
- The fill order checker of finding R7 (`make r7-check`), bound into the
  lookup and run over every bench run, which fires on
  `tests/cases/r7_fill_bad.patch` (`make r7-check-bad`).
- The four-state reset check in Icarus on the RTL and on a netlist
  (`scripts/reset_x_check.sh`, `--netlist`), with a bad input for each.
- Scan: flops swapped after the floorplan, 17 chains stitched after global
  placement and ordered again by clock leaf after the tree, and a shift
  simulation through every chain (`scripts/scan_shift.sh`), which fails on
  five planted breaks (`tests/cases/scan_shift_bad.sh`).
- Every flow stage from synthesis to GDS, each saving its database
  (`flow/`); `make signoff` runs them and the final checks.
- Hand-off views (`make views`): GDS, a LEF abstract with M1 to M7
  obstructed, the keep-out's blockage and VDD and VSS on the M9 straps,
  Liberty models at SS, TT and FF each written in a session of its own from
  an SDC without a driving cell, both netlists, SPEF and each mode's SDC.
  `scripts/views_table.py` holds every model's port arcs to the block's own
  STA and fails on a missing or mismatched input. The LEF and models are
  committed in `views/` and compared by sign-off's rebuilt check; the files
  there now are placeholders from run 12's database (`views/README.rst`).
  The integration notes (`doc/integration.rst`) are written as a datasheet;
  their figures are run 12's and 14's until the release run.
- Whole sign-off runs with `--record` (runs 11 and 12; `runs/signoff.csv`
  is run 12's), both workloads' IR maps, and the project's final checks on
  the final database: check-layout at three corners, scan shift, reset,
  views, each bad-input variant failing as it must
  (`runs/12_rebuild_fixed_reorder.rst`). The scan re-order fault of run 11
  is gone: gatesim, equiv and rtl pass on run 12's final netlist.
- The floorplan check (`scripts/check_floorplan.tcl`) and the final layout
  check (`scripts/check_layout.tcl`: SLVT share, skew and clock slew per
  corner, keep-out, pins, macros), each failing on its planted faults.
- CI (`.ci/run`): validate, bench, mutants, coverage, r7-check,
  r7-check-bad, reset-x, reset-x-bad, place, early, check-floorplan,
  check-floorplan-bad, placed-scan-shift, placed-scan-shift-bad (14 of 14 on
  a clean clone of commit 44c5637, with an empty HOME).

## Open

Every open sign-off item stands in `signoff/pending` with its figure. None
of the items below has been routed on the present RTL and grid.

- Global route converges since run 16 (10% of M6 and M7 held back in
  place of 25%; the own-fill result buses of finding R19 raised the
  horizontal demand over the bank's north-west rows, where M6 is the only
  horizontal layer). Each repair round there loses its gain when its nets
  are routed again: -35.9 ps at SS after two rounds.
- Setup: run 12 missed by 35.6 ps at SS. The causes (port valids on wide
  enables, the page compare's fan-out) are fixed in the RTL. Routed in run
  16, the flow's extraction reads -74.4 ps at SS (TNS -4.2 ns), and the
  worst path carries 155 ps of skew, and the routed leaf means span 443.1
  to 579.7 ps (late under the west band's far-load copies). The ECO stage and sign-off were not run on it.
- Clocks: run 12's skew was 105 to 112 ps against 80, port registers up to
  77.8 ps from the mean against 55.6, clock-pin slew 100.0 ps at TT against
  60. Run 15 measured the placement estimate against routing: each leaf comes
  out 6 to 49 ps later routed, which adds about 40 ps of skew, so the tree
  must balance within about 40 ps by estimate or be balanced again on
  extracted arrivals. Since run 16 the balance moves a late clock gate one level
  up the tree (the hgc tag gate's subtree was 75 ps late). Its leaf means
  span 493.7 to 562.6 ps by estimate; the late ones are under far-load
  copies in the west band, whose input wire takes 110 ps.
- Signal slew: run 12 had 122 pins over 320 ps. Repair now keeps a 20% slew
  margin and the flow SDC a fanout limit of 32; not yet routed.
- Hold: repaired towards 25 ps at global route (-8.7 ps left), and -20.4 ps
  at FF once routed (run 16, flow extraction).
- scan_en stays under case analysis in shift. Left free with the half-period
  budget, its paths into the other domain's scan flops meet the crossing
  bound of one core_clk period, and the locked limits allow no longer
  set_max_delay; timing it against both clocks with the cross-domain
  launches false leaves the crossings without a bound (run 15). Its
  distribution is a planned tree of 481 buffers.
- The ECO stage reroutes the whole block (about 2 hours) and has not run
  since run 11. Two incremental variants (the touched nets alone, and with
  every untouched net's guides cleared) reached about 909,000 router
  violations at 30% of the first iteration on run 12's database (run 16).
- Signal slew: scan_mode's inverter drives 120 um of wire at 592 ps at
  global route (run 16). The flow SDC holds scan_mode at 0, so no repair
  stage sees the net; shift mode drives it at sign-off.
- Views: the committed abstract and models are placeholders from run 12's
  database, so sign-off's rebuilt check fails on any newer database until
  `make views-commit` runs on it.
- Run time: a clean `make signoff` takes longer than the project's working
  window. In run 16, global route took 100 minutes (two hold repair rounds of
  about 50 and 20 minutes) and each early detailed-routing iteration about
  half an hour on 11 threads; the ECO stage's whole-block reroute adds about
  2 hours where a residue remains.
- Residual weaknesses: a host invalidation does not clear the PWC; the R7
  checker runs outside sign-off's bench, which refuses a bind into the
  design; eight mutants survive (section 2 of run 15's record); the lowest
  free walk's registers and the idle invalidation registers are clocked or
  loaded in every cycle, whose power was not measured; the own fill compare
  and walk_page have been timed only before routing.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME` (asap7 platform), Yosys, Verilator,
Icarus Verilog, KLayout, and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `make place` | synthesis and the flow through detailed placement, into `build/flow` |
| `make timing` | placed timing at SS in each mode |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check |
| `make ir-placed` | static IR drop before routing on the tree database, scaled to sign-off's virus power |
| `make model` | the Murphi models |
| `make mutants` | sign-off's mutation check of the bench |
| `make gds` | every stage through fill and the GDS, into `build/flow` |
| `make views` | the hand-off views from the final database, into `build/flow/views` |
| `make views-commit` | copies the LEF and the three Liberty models into `views/` |
| `make gds ECO=0` | the same without the ECO stage: fill takes the routed database (run 12) |
| `make signoff` | `make gds`, the whole sign-off run with `--record`, and the project's final checks |
| `make check-layout` | the project's checks of the final layout at SS, TT and FF |
| `make ir-sustained` | sign-off's power and IR checks for the sustained workload |
| `scripts/ir_map.py` | a PNG of an IR map from sign-off's ir/NET.voltage.csv |
| `make coverage`, `make r7-check` | sign-off's coverage check, and the fill order checker |
| `scripts/reset_x_check.sh` | the four-state reset check |
| `make ci` | what CI runs (`.ci/run` calls it) |

Stages skip when the content of their inputs is unchanged. `build/` may be a
link to a cache folder, and every result is rebuilt from committed files.
