# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Routed block at WALKS = 10, run 19](runs/layout_routed.png)

The block is **not signed off**. The RTL is frozen at commit 61999d8, and
the outline at 258 x 161.25 um (41,602.5 um2), sized from the synthesized
netlist at 52% utilization and 1.6:1. The last whole `signoff` run is run
19's: run 17's tree (RTL 61999d8, grid 302918b) through the global-route
stage of de413f3, which ends with a slew repair on its final routes,
routed in detail, filled with the ECO stage's result left out (it made
timing far worse, see Open), and signed off with `make signoff ECO=0` from
commit e6da571: SIGNOFF OPEN, 27 checks pass, slack and electrical are
open. Setup misses by 65.7 ps at SS, hold by 11.7 ps on two input paths,
and one pin is 0.7 ps over the slew limit (14 pins in run 18). Every clock
item passes, and core_clk skew is 69.0, 56.2 and 53.3 ps at SS, TT and FF
(limit 80). Figures are in the table below and in
`runs/19_slew_repair_routed_and_eco_stage.rst`. The committed timing
models and the integration notes' figures are still run 18's.

## Targets against measured results

Each figure names the run that gave it and the commit it was made at.
"Sign-off, run 19" figures come from `signoff run --record` in `make
signoff ECO=0` on run 19's filled database (run 17's placement and tree on
RTL 61999d8 and grid 302918b, global route of de413f3, routed with the
ECO stage's result left out; fill and sign-off from commit e6da571). Figures that rest on the macros'
typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999 | sign-off bench, run 19 (RTL 61999d8) |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, run 19 (RTL 61999d8) |
| Setup, every mode and corner | 0 or better | -65.7 ps at SS in func and mbist (u_l2.r1_id[0] to u_walks.miss_rsp_data[57], 101 endpoints, TNS -1.15 ns); TT +122.4, FF +204.9; shift +833.4 at SS | sign-off, run 19, e6da571 |
| Hold, every mode and corner | 0 or better | -11.7 ps at SS, -8.9 at TT, -10.4 at FF in every mode, on 2 endpoints (miss_req_data[23] to u_walks.walks[9].ctx[6] and walks[4].ctx[6]) | sign-off, run 19, e6da571 |
| Port registers' clock arrival | 55.6 ps from the mean | 44.4 (SS), 40.9 (TT), 37.8 ps (FF); 0 of 2,524 over | sign-off clocks, run 19 |
| Clock-pin slew at TT | 60 ps | 59.2 ps (u_lookup.res_entry[14]), 0 of 10,038 pins over | sign-off clocks, run 19 |
| Signal slew | 320 ps | 1 pin over at SS (place16206/A, 320.7 ps), none at TT or FF (run 18: 14 at SS) | sign-off electrical, run 19 |
| Port budgets (miss 445, L2 555, inv 500 ps, reg 4.5 ns) | in the SDC | sdc 33 of 33 items pass | sign-off, run 19 |
| SLVT share of cells | 25% at most | 0.8% (546 of 67,002) | `check_layout.tcl` on run 19's database |
| core_clk skew over registers and macro clock pins | 80 ps at most, each corner | 69.0 (SS), 56.2 (TT), 53.3 ps (FF) over 9,803 sinks with the 11 macros | `check_layout.tcl` on run 19's database |
| Power, virus workload | estimate | 87.85 mW at SS | sign-off power, run 19 |
| Static IR drop, virus workload | 2.4% at most | VDD 1.00% (6.31 mV at u_lookup.u_pwc.pwc_tag.u_macro, x 38.5, y 87.2 um), VSS 1.11% (7.01 mV at clkbuf_5_7_0_core_clk_regs, x 121.8, y 29.2 um) | sign-off ir, run 19 |
| Static IR drop, sustained workload | 2.4% at most | VDD 0.99% (6.25 mV at u_lookup.u_pwc.pwc_tag.u_macro), VSS 0.99% (6.21 mV at clkbuf_5_7_0_core_clk_regs); 84.23 mW | sign-off power and ir with the sustained workload (`make ir-sustained`), run 19 |
| Utilization outside the keep-out | 52% at the floorplan | 52.7% at the floorplan, 58.9% final (fillers left out) | `make check-floorplan` 1934164; `check_layout.tcl` on run 19's database |
| Cell count | about 50,000 (limit 100,000 x 1.5) | 51,403 synthesized, 46,296 without buffers and ties | sign-off size, run 19 |
| Routing | no violation | 0 router violations; sign-off routing, drc and lvs pass (lvs traces metal and vias to the cells' pins; the kit has no device deck) | run 19 |
| Scan shift through every chain | pass | 17 of 17 chains, 10,034 of 10,034 scan flops, on the final netlist | `scripts/scan_shift.sh` on run 19's netlist |
| Reset on the final netlist (four-state) | pass | pass (1,265 samples, none unknown) | `scripts/reset_x_check.sh --netlist` on run 19's netlist |
| Memory BIST and bench on the final netlist | pass | gatesim 24 of 24 items on the final netlist | sign-off gatesim, run 19 |
| Line and branch coverage over all bench runs | 90% | 99.77% lines, 99.75% branches | sign-off coverage, run 19 (RTL 61999d8) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off mutants, run 19 (RTL 61999d8) |
| Timing models against the block's own STA (`make views`) | setup and hold within 1 ps, clock to output within 2% | run 19: clock to output up to 37.8 ps below STA on 12 reg_rdata outputs at SS, whose output buffers sit away from their pins: `make views` fails (run 18: 13 at SS and TT, 14 at FF; setup and hold within 0.01 ps on every input) | `make views` in run 19's `make signoff`, e6da571 |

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

## Runs 16 to 19

Run 16: the present RTL and grid (61999d8, 302918b), placed, built and
routed with the flow of 0495a4c, then filled and signed off from ec71fe3
with the ECO stage left out. Run 17: the same placement with the tree
rules of 7ec2ebd and e2c8349, through global route, and again with clocks
on M4 to M7 (f904f14). Run 18: run 17's last global route routed in
detail at 5867803 (14 threads). Run 19: run 17's tree through the
global-route stage of de413f3, routed (14 threads), and the ECO stage of
da31a64 on it. These are the flow's own figures at SS
(setup) and FF (hold), not sign-off's.

| Stage | Setup WNS (ps) | Setup TNS (ps) | Hold (ps) | Remarks |
|---|---|---|---|---|
| 16 detailed placement | -60.0 | -3,686 | -- | run 15: -69.7 / -6,083 |
| 16 tree stage, after repair | -0.46 | -0.46 | -3.16 | leaf means 493.7 to 562.6 ps by estimate, 16 clock gates moved up |
| 16 global route, before repair | -104.1 | -25,367 | -36.5 | 0 overflow, 855,438 um of wire |
| 16 global route, after two repair rounds | -35.9 | -380 | -8.7 | each round's gain is lost when its nets are routed again (run 17, section 4) |
| 16 detailed routing | -74.4 | -4,223 | -20.4 (FF), +5.0 (SS) | 0 router violations after 8 iterations (2 h 13 min, 11 threads); 155 ps of skew on the worst path |
| 17 tree stage, after repair | +2.74 | 0 | +17.78 | leaf means 494.5 to 521.3 ps by estimate; clock pins 487.2 to 583.9 ps by the global-route estimate (the tree as in run 16, same placement: 497.2 to 602.6 before repair) |
| 17 global route (clocks on M5 to M7), before repair | -86.96 | -6,883 | -20.87 | 0 overflow, 855,313 um of wire |
| 17 global route (clocks on M5 to M7), after repair round 1 | -62.77 | -2,837 | -8.78 | round 2's incremental route left overflow and the stage stopped; such a round is now routed again in full |
| 17 global route (clocks on M4 to M7), before repair | -109.99 | -15,730 | -22.77 | 0 overflow, 854,652 um of wire |
| 17 global route (clocks on M4 to M7), after two repair rounds | -50.41 | -318 | +22.77 | worst path a port path (miss_rsp_ready to u_walks.miss_rsp_data[44]); clock pins 492.7 to 569.1 ps by the global-route estimate; 1 pin over the slew limit at SS (343 ps) |
| 18 detailed routing of run 17 | -58.21 | -1,097 | -12.95 (FF), -14.83 (SS) | 0 router violations (1 h 24 min, 14 threads); sign-off -58.2 / -14.8 ps; core_clk skew 68.5 ps at SS by the layout check |
| 19 global route with the last slew repair | -50.41 | -267 | +22.77 | 0 slew pins over at SS (run 18, section 3) |
| 19 detailed routing | -65.72 | -1,148 | -10.41 (FF), -11.67 (SS) | 0 router violations (1 h 15 min, 14 threads); sign-off -65.7 / -11.7 ps, 1 slew pin 0.7 ps over |
| 19 ECO stage (not used) | -264.20 | -10,000 | -150.49 (FF), -124.59 (SS) | repair estimate +20.1 / +10.9 ps; the whole-block reroute (1 h 22 min) made a clock branch 200 ps late and detoured wires |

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
  committed in `views/` and compared by sign-off's rebuilt check, which
  passed on run 18's database, whose models they are (`views/README.rst`);
  on run 19's database the committed models differ (rebuilt fails when run
  alone), and on both `views_table.py` fails on the reg_rdata
  clock-to-output arcs (Open). The integration notes (`doc/integration.rst`) are written as
  a datasheet with run 18's figures where it measured them.
- Whole sign-off runs with `--record` (runs 11, 12, 16, 18 and 19;
  `runs/signoff.csv` is run 19's), both workloads' IR maps (run 19), and
  the project's final checks on run 19's database: check-layout at three
  corners, its planted faults, scan shift and its planted breaks, the
  netlist reset check and its planted bug (section 3 of run 19's record).
  `make signoff` runs its steps in three lanes (e6da571, 4884ed4): run 19's
  took 49 minutes, the sign-off run's own time, against 104 minutes for
  the steps one after another.
- Clocks (closed in run 18, after runs 13, 15, 16 and 17): every sign-off
  clock item passes and core_clk skew is 68.5, 55.4 and 52.0 ps at SS, TT
  and FF. The tree rules behind it: a feed buffer on the level-1 net for
  the west band's register-tree copies, removal of tree buffers that clock
  no register, and clocks routed on M4 to M7 (7ec2ebd, e2c8349, f904f14).
- The floorplan check (`scripts/check_floorplan.tcl`) and the final layout
  check (`scripts/check_layout.tcl`: SLVT share, skew and clock slew per
  corner, keep-out, pins, macros), each failing on its planted faults.
- CI (`.ci/run`): validate, bench, mutants, coverage, r7-check,
  r7-check-bad, reset-x, reset-x-bad, place, early, check-floorplan,
  check-floorplan-bad, placed-scan-shift, placed-scan-shift-bad (14 of 14 on
  a clean clone of commit 56f0fd0, with an empty HOME).

## Open

Every open sign-off item stands in `signoff/pending` with its figure.

- Setup: -65.7 ps at SS in func and mbist (sign-off, run 19; 101
  endpoints, TNS -1.15 ns), on u_l2.r1_id[0] to u_walks.miss_rsp_data[57],
  as in run 18 (-58.2 ps). Global route had ended at -50.4 ps: detailed
  routing lost 15.3 ps here and 7.8 ps in run 18. At global route each
  repair round loses most of its gain when its nets are routed again (run
  17). Not yet tried: a lower cell density under the bank's congested
  north-west rows, or routing capacity held back there for repair.
- Hold: -11.7 ps at SS, -8.9 at TT and -10.4 at FF on two endpoints, from
  the input miss_req_data[23] into u_walks.walks[9].ctx[6] and
  walks[4].ctx[6] (sign-off, run 19); its input buffer stands 44 um from
  its pin. Detailed placement now sets port buffers beside their pins
  (c5ea1d3; on run 17's placement: 257 moved, setup unchanged at -60.02
  ps), not yet taken through the tree and routing.
- Signal slew: one pin at SS, place16206/A at 320.7 ps (limit 320; run
  19). The global-route stage's last slew repair (de413f3) took run 18's
  14 pins to this one.
- The ECO stage (`flow/eco.tcl`) sets port buffers beside their pins,
  repairs slew, setup and hold (its estimates on run 19: +20.1 and +10.9
  ps), and routes the whole block again. In run 19 that reroute made the
  result far worse (setup -264.2 ps, hold -150.5 ps at FF): one clock
  branch arrives 200 ps late and wires detour, and the cause is not traced
  (run 19, section 2). Its result was not used. An incremental route of
  only the changed nets is still not found on this block (run 18, section
  2).
- Timing models: `make views` fails its own check (run 19: 12 reg_rdata
  clock-to-output arcs at SS, up to 37.8 ps below STA). Their output
  buffers sit away from their pins, and OpenSTA's `write_timing_model`
  leaves that wire out. The committed models are run 18's, so sign-off's
  rebuilt check fails against run 19's database.
- scan_en stays under case analysis in shift. Left free with the half-period
  budget, its paths into the other domain's scan flops meet the crossing
  bound of one core_clk period, and the locked limits allow no longer
  set_max_delay; timing it against both clocks with the cross-domain
  launches false leaves the crossings without a bound (run 15). Its
  distribution is a planned tree of 481 buffers.
- Run time: a clean `make signoff` has not been run. Measured stage
  times: detailed placement, the tree and its repair 16 minutes on 8
  threads (run 19, a rerun that c5ea1d3 started and that was stopped
  after the tree stage, unused), global route 52 to 100 minutes
  (runs 16 to 19), detailed routing 1 hour 15 minutes on 14 threads (run
  19; 32.7 GB, so no second router may run beside it), the ECO stage about 1
  hour 30 minutes, and `make signoff`'s lanes 49 minutes (run 19).
- Residual weaknesses: a host invalidation does not clear the PWC; the R7
  checker runs outside sign-off's bench, which refuses a bind into the
  design; eight mutants survive (section 2 of run 15's record); the lowest
  free walk's registers and the idle invalidation registers are clocked or
  loaded in every cycle, whose power was not measured; the LEF abstract
  obstructs the keep-out fully below M8.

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
| `make signoff` | `make gds`, then in three lanes: the views and the whole sign-off run with `--record`; the sustained IR map; the project's final checks |
| `make check-layout` | the project's checks of the final layout at SS, TT and FF |
| `make ir-sustained` | sign-off's power and IR checks for the sustained workload |
| `scripts/ir_map.py` | a PNG of an IR map from sign-off's ir/NET.voltage.csv |
| `make coverage`, `make r7-check` | sign-off's coverage check, and the fill order checker |
| `scripts/reset_x_check.sh` | the four-state reset check |
| `make ci` | what CI runs (`.ci/run` calls it) |

Stages skip when the content of their inputs is unchanged. `build/` may be a
link to a cache folder, and every result is rebuilt from committed files.
