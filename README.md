# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Routed block at WALKS = 10, run 23](runs/layout_routed.png)

## Releases

Each release's commit and state are below. Release 1.0 stays buildable by
`make` as it was released, and ECO 1 (release 1.1) is built on its final
database by the `eco1-*` targets.

| Release | Commit | State |
|---|---|---|
| 1.0 | 6bfd0eb | signed off: run 23 (`make signoff` from an empty build folder at ff5b924), `signoff run --release` SIGNOFF PASS with 30 checks at 3095945, again at 472b7a4 (run 24) and at 585b5e5 (run 25) |
| 1.1 (ECO 1: CTRL.pwc_off and the scan_out[5] drive) | not declared | sign-off passes: `signoff run signoff/kirkoswald_mmu_eco1.toml --record` SIGNOFF PASS with 30 checks at 585b5e5 (run 25), `--release` SIGNOFF PASS with 31 checks at ec0edaf (run 25); not declared, because no `make signoff` of both releases from an empty build folder has run with run 25's route |

## Status

Release 1.0 is **signed off**. Run 23 built it with one `make signoff` from
an empty build folder in a fresh clone of ff5b924: every stage to GDS, the
ECO stage included, the views, the whole sign-off run and the project's
final checks. It ended SIGNOFF PASS with 28 checks passed, every project
step passed, and the rebuilt check found the committed views equal to the
rebuilt ones. `signoff run --release` ended SIGNOFF PASS with 30 checks
passed at 3095945, again at 472b7a4 in run 24 and at 585b5e5 in run 25,
whose commits leave release 1.0's stage inputs as they were; a second build
of release 1.0 from an empty build folder at 015e761 gave a final database
equal to run 23's byte for byte (run 25). The figures below are run 23's,
from ff5b924 and the release run.

Release 1.1 passes sign-off but is **not declared**. ECO 1 is made on
release 1.0's final database. Run 25 routed it again in full on release
1.0's kept global-route guides (the plan's fallback), and
`signoff run signoff/kirkoswald_mmu_eco1.toml --record` then ended SIGNOFF
PASS with 30 checks at 585b5e5, routing, DRC and LVS included, and
`--release` SIGNOFF PASS with 31 checks at ec0edaf; the
project's layout, scan, reset and IR checks pass on its database. No
`make signoff` of both releases from an empty build folder has run with
this route, so the release is not declared (see Open).

## Targets against measured results

Each figure below names the run that gave it. "Sign-off, run 23" is
`signoff run --record` in run 23's `make signoff` at ff5b924 on its filled
database (RTL 61999d8, grid 302918b, every stage built from an empty build
folder). The bench figures come from the release run, whose bench is the
extended one. Figures that rest on the macros' typical-only timing views
are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999 | sign-off bench, release run of run 23 |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, release run of run 23 |
| Setup, func and mbist | 0 or better | +12.4 ps at SS, +179.0 at TT, +239.0 at FF | sign-off, run 23 |
| Setup, shift (scan_en free, bounded by 1.111 ns) | 0 or better | +225.3 ps at SS, +466.0 at TT, +590.8 at FF | sign-off, run 23 |
| Hold, every mode | 0 or better | +29.32 ps at SS, +18.04 at TT, +7.58 at FF | sign-off, run 23 |
| core_clk skew over registers and macro clock pins | 80 ps at most, each corner | 67.6 (SS), 60.6 (TT), 58.4 ps (FF) over 9,803 sinks | `check_layout.tcl`, run 23 |
| Port registers from the mean arrival | 55.6 ps (5% of the period) | 34.3 (SS), 35.3 (TT), 36.6 ps (FF), none of 2,524 over | sign-off clocks, run 23 |
| Clock-pin slew at TT | 60 ps | 55.2 ps at u_walks.walks[3].vpn[12]/CLK, none of 10,038 over | sign-off clocks, run 23 |
| Signal slew | 320 ps | 301.6 ps at SS (place17879/A), 301.8 at TT, 310.4 at FF | sign-off electrical, run 23 |
| Port budgets (miss 445, L2 555, inv 500 ps, reg 4.5 ns) | in the SDC | sdc 33 of 33 items pass | sign-off, run 23 |
| SLVT share of cells | 25% at most | 5.0% (3,356 of 67,730) | `check_layout.tcl`, run 23 |
| Power, virus workload | estimate | 88.68 mW at SS | sign-off power, run 23 |
| Static IR drop, virus workload | 2.4% at most | VDD 1.01% (6.39 mV at u_lookup.u_pwc.pwc_tag.u_macro, x 38.5, y 87.2 um), VSS 1.11% (7.00 mV at clkbuf_5_7_0_core_clk_regs, x 122.0, y 29.2 um) | sign-off ir, run 23 |
| Static IR drop, sustained workload | 2.4% at most | VDD 1.00% (6.28 mV at u_lookup.u_pwc.pwc_tag.u_macro), VSS 1.05% (6.62 mV at place15752, x 31.4, y 88.0 um); 84.81 mW | `make ir-sustained`, run 23 |
| Utilization outside the keep-out | 52% at the floorplan | 52.5% at the floorplan, 59.1% final (fillers left out) | `make check-floorplan` in CI of ff5b924; `check_layout.tcl`, run 23 |
| Die area | 41,602.5 um2 (258 x 161.25 um) | 41,602.5 um2 | sign-off goals, run 23 |
| Cell count | about 50,000 (limit 100,000 x 1.5) | 51,403 synthesized, 67,730 placed | sign-off size, run 23 |
| Routing | no violation | 0 router violations; sign-off routing, drc and lvs pass (lvs traces metal and vias to the cells' pins, since the kit has no device deck) | run 23 |
| Scan shift through every chain | pass | 17 of 17 chains, every scan flop on a chain, on the final netlist | `scripts/scan_shift.sh`, run 23 |
| Reset on the final netlist (four-state) | pass | pass | `scripts/reset_x_check.sh --netlist`, run 23 |
| Memory BIST and bench on the final netlist | pass | gatesim 24 of 24 items | sign-off gatesim, run 23 |
| Line and branch coverage over all bench runs | 90% | pass (coverage 3 of 3 items; 99.77% lines and 99.75% branches) | sign-off coverage, run 23 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass (mutants 2 of 2 items; 29 of 30 and 17 of 20) | sign-off mutants, release run of run 23 |
| Timing models against the block's own STA (`make views`) | setup and hold within 1 ps, clock to output within 2% | setup and hold within 0.01 ps over 924 arcs, clock to output within 0.0 to +0.6 ps over 170 outputs at SS | `make views`, run 23 |

## Release 1.1 (ECO 1)

ECO 1 adds the CTRL register at 0x01C, whose pwc_off bit makes every guest
lookup miss the page-walk cache so that each guest level is read over L2,
and a BUFx4 that drives scan_out[5] from beside its pin. The RTL and bench
changes are patches in `eco/` that `make eco1-sources` applies to a copy of
the frozen sources. `make eco1-gds` copies the changed registers' cones
from the resynthesized patched RTL into release 1.0's final database, adds
the buffer, gives the changed nets guides from a global route among the
kept wires, routes every signal net again on release 1.0's kept guides and
those, runs release 1.0's threshold-voltage ECO stage again, and streams
the GDS. Runs 24 and 25 are its records. The figures below are run 25's:
the ECO's database from `make eco1-gds` on run 23's build (the route
stage's database made by its script outside make on the same inputs and
taken under its stamp, run 25, section 2), the project's checks on it, and
the sign-off of `signoff/kirkoswald_mmu_eco1.toml --record` at 585b5e5.

| Target | Limit | ECO 1 | Run |
|---|---|---|---|
| Sustained rate, pwc_off 0 | 9.0 cycles at most | 8.999 | sign-off bench, run 25 |
| Sustained rate, pwc_off 1 | no target | 16.051 (bus bound 16) | sign-off bench, run 25 |
| Host-group hit latency | 7 cycles at most | 6 | sign-off bench, run 25 |
| Output port slew, SS / TT / FF | 320 ps | 256.0 / 250.1 / 247.0 ps (scan_out[13]); scan_out[5] 51.1 / 36.7 / 29.2 ps | `make eco1-check-layout`, run 25 |
| core_clk skew, SS / TT / FF | 80 ps | 67.1 / 60.2 / 57.8 ps | `make eco1-check-layout`, run 25 |
| SLVT share | 25% | 5.0% (3,361 of 67,801) | `make eco1-check-layout`, run 25 |
| IR drop, sustained workload | 2.4% | VDD 0.99%, VSS 0.98% (83.44 mW) | `make eco1-ir-sustained`, run 25 |
| Cells added, removed, resized, moved | goal 83 added | 83, 12, 5, 0 | sign-off frozen, run 25 |
| Nets rerouted | goal 69,216 (every net, the fallback route) | 38,331 | sign-off goals, run 25 |
| Scan shift, four-state reset on the ECO netlist | pass | 17 of 17 chains; pass | `make eco1-scan-shift`, `make eco1-reset-x-netlist`, run 25 |
| Equivalence with the resynthesized RTL | pass | 10,041 of 10,041 registers | sign-off equiv, run 25 |
| Setup, func and mbist / shift | 0 or better | +12.3 / +225.1 ps at SS, +176.7 / +464.3 at TT, +248.9 / +588.1 at FF | sign-off, run 25 |
| Hold, every mode | 0 or better | +29.70 ps at SS, +18.07 at TT, +6.76 at FF | sign-off, run 25 |
| IR drop, virus workload | 2.4% | VDD 1.01%, VSS 1.11% (88.68 mW) | sign-off, run 25 |
| Clock-pin slew at TT, port registers | 60 ps, 55.6 ps | 54.7 ps; 34.0 ps at SS, 36.4 at FF | sign-off clocks, run 25 |
| Signal slew | 320 ps | 299.1 ps at SS, 290.0 at TT, 298.4 at FF | sign-off electrical, run 25 |
| Routing, DRC, LVS | no violation | 0 router violations; routing 6 of 6, drc 3 of 3, lvs 7 of 7 items pass | sign-off, run 25 |

The held-wire route of the changed nets alone, which keeps every other
wire, failed sign-off's routing, DRC and LVS in run 24 (its scratch router
judged the kept wires for shorts only), and ten rounds with the router's
checker in run 25 stalled at about ten corner-spacing markers of the
change. The plan's fallback then routed every net again: 0 router
violations after 8 iterations in 73 minutes on 14 threads, with 38,331 nets
changing their wires. Run 24 records the routing trial and the cause of the
earlier ECO blow-ups (parasitics extracted in the routing session dropped
every patch wire); run 25 records the rounds and the fallback.

## RTL freeze

The RTL was frozen at commit 59fdc83 and moved to 61999d8. Commit 50409a2
fixes two faults that failing bench cases showed (review findings R18 and
R19). A second core reset during the reload released the core with old
values, and walks at one cache index could evict each other without bound.
Commit 61999d8 takes the port valids off wide enables and gives the walk
table its own copy of the invalidation page, after run 12's routed timing
and run 13's global route (R20 to R24). No cycle count changed. Later RTL
changes need a reason from a report, a review finding or a failing test.
The outline was fixed at the first freeze from the measured netlist
(Kirkoswald-MMU specification, section 14.1). The grid is sized from the
measured virus current (run 14).

## Run 23

Run 23 is one `make signoff` from an empty build folder at ff5b924, from
19:48 to 23:11 (3 h 22 min). CI and bench runs shared the 15 cores during
its first hour, and sign-off's gatesim during the ECO stage, so the stages
took longer than in run 21. The flow's own figures at SS (setup) and FF
(hold) are below, from the stages' reports. Each equals run 21's (up to
detailed routing) or run 22's (from the ECO stage). Earlier runs are listed
in the run records' index.

| Stage | Time | Setup WNS at SS (ps) | Setup TNS (ps) | Hold (ps) | Remarks |
|---|---|---|---|---|---|
| synthesis | 3 min | -- | -- | -- | 51,414 cells by the flow's count |
| floorplan to detailed placement, scan chains | 8 min | -- | -- | -- | |
| tree and its repair | 14 min | +7.59 | 0 | +17.55 (FF) | 11 macro clock buffers |
| global route with repair | 61 min | -28.36 | -34 | +3.14 | 0 overflow |
| detailed routing | 59 min | -47.85 | -4,055 | +33.70 (SS), -0.54 (FF) | 0 violations, 14 threads |
| ECO stage | 13 min | +12.35 | 0 | +29.32 (SS), +7.58 (FF) | 3 clock buffers for skew, 2,707 cells to SLVT, 167 cells slower for hold |
| fill and GDS | 3 min | -- | -- | -- | |
| `make signoff` lanes | 40 min | +12.4 | 0 | +7.58 | sign-off run on 8 threads (31 min) |

## Closed

- Specification, interface specification, integration notes, design
  review table (findings R1 to R25) and the Murphi models of the message
  protocol and the lookup pipeline (`make model`, outside CI).
- Full RTL at WALKS = 10 and a self-checking bench. All twelve bench runs
  pass (16 of 16 bench items, release run of run 23). The resets run
  sweeps a second core reset over every cycle of the reload and of the
  handshake with a register write at each point, and the counterexamples
  run holds walks at one cache index to the specification's bound. Both
  failed on the RTL of 55dd889 (`tests/cases/reload_race_second_reset.txt`).
  The regs run makes memory BIST fail through a read-data fault in the
  tag macro's model (`+macro_fault=hgc_tag`) and checks BIST_CTRL and
  BIST_RESULT during and after the handshake (review R25).
- The power grid sized from the measured virus current with straps added
  in the host-bank gaps (run 14). The flow's IR analysis before routing is
  calibrated to sign-off's virus power (`make ir-placed`).
- The fill order checker of finding R7 (`make r7-check`), which fires on
  `tests/cases/r7_fill_bad.patch`.
- The four-state reset check in Icarus on the RTL and on a netlist, with a
  bad input for each.
- Scan with 17 chains and a shift simulation through every chain, which
  fails on five planted breaks. The shift mode leaves scan_en free and
  times the capture cycle at 100 MHz (ff5b924, run 23).
- Every flow stage from synthesis to GDS, each saving its database, and
  `make signoff`, which runs the views, the whole sign-off run, the
  sustained IR map and the project's checks in three lanes.
- Sign-off: SIGNOFF PASS with every project step passing, in one `make
  signoff` from an empty build folder (run 23), and `signoff run
  --release` at the release commit.
- Hand-off views (`make views`): GDS, a LEF abstract, Liberty models at
  SS, TT and FF each written in a session of its own, both netlists, SPEF
  and each mode's SDC. The models pass their own check against the
  block's STA, and the views rebuilt from an empty build folder equal the
  committed ones (run 23's rebuilt check).
- Routing, DRC and LVS at sign-off (run 23).
- The floorplan check and the final layout check, each failing on its
  planted faults.
- ECO 1 (release 1.1) through its sign-off: the plan and its review
  (findings E1 to E11, before the RTL patch), the RTL and bench patches, the
  specification's pwc_off rules, the cones on release 1.0's database with
  equivalence proved, the scan_out[5] buffer, the routing trial and the
  cause of the earlier ECO blow-ups (run 24), the route on the kept guides
  (run 25), the project's layout, scan, reset and IR checks on the ECO's
  database, `signoff run signoff/kirkoswald_mmu_eco1.toml --record`
  SIGNOFF PASS with 30 checks at 585b5e5, and `--release` SIGNOFF PASS
  with 31 checks at ec0edaf (run 25). Release 1.1's LEF and
  Liberty models are committed in `views/` beside release 1.0's.
- CI (`.ci/run`): validate and bench for both configurations, mutants and
  coverage on ECO 1's patched RTL, r7-check, r7-check-bad, reset-x,
  reset-x-bad, eco1-reset-x, place, early, check-floorplan,
  check-floorplan-bad, placed-scan-shift, placed-scan-shift-bad (17 of 17
  on clean clones of 1bce63b and ec0edaf with an empty HOME, on this
  machine, 30 minutes each beside other jobs). Release 1.0's mutants and coverage
  stay in `make signoff`.

## Open

`signoff/pending` is empty. Release 1.1 is open as below.

- Release 1.1 is not declared. No `make signoff` of both releases from an
  empty build folder has run with run 25's route. ECO 1's stages ran on run
  23's build, and the route stage's database was made by its script outside
  make and taken under its stamp. A second build of release 1.0 from an
  empty build folder at 015e761 reached its GDS and equals run 23's byte
  for byte (run 25); its sign-off lanes and ECO 1's stages were not run.
- The route is the plan's fallback, so every signal net may move (38,331
  did). The held-wire route of the changed nets alone, which would keep the
  other wires, did not converge: its scratch router does not see corner
  spacing against kept wires (runs 24 and 25).
- Hold at FF is +6.76 ps after the reroute (+7.58 in release 1.0).
- A second mutant draw on the patched RTL (`--seed 2`) caught 25 of 30,
  under the bar of 26. None of its six survivors is in the new logic, and
  the default draw put no mutant there either.

Release 1.0's weaknesses remain:

- scan_en is timed in shift as an asynchronous input, at most 1.111 ns
  from the pin to every SE and clock gate test enable pin, and not with
  the half-period input budget against one clock. Its paths into the
  other clock's scan flops are crossings, which the locked limits bound
  at 1.111 ns with the budget counted in, so the budget cannot be met
  (run 15, two attempts). The tester must change scan_en only while both
  clocks are stopped (integration notes, section 9.1).
- The ECO stage changes threshold voltages only. The 1.2 million router
  violations of run 20's rerouting came from extracting parasitics in the
  routing session, which dropped every patch wire (run 24, section 4).
  Detailed routing still loses setup against global route (19.5 ps in runs
  21 and 23), and the ECO stage recovers it with SLVT swaps.
- Margins are small in places: setup +12.4 ps and hold +7.58 ps at FF,
  clock-pin slew 55.2 ps against 60 at TT, signal slew 310.4 ps against
  320 at FF.
- scan_out[5] is driven over 185 um of wire round the host bank. Its port
  slew is 328.5 ps at SS and 318.1 ps at FF with 10 fF (OpenSTA with
  sign-off's extraction of run 22's database, which run 23 repeats).
  Sign-off does not judge port slew. Release 1.0's database is the planted
  failing input of the port-slew item that release 1.1's layout check adds.
- Four mutants survive (runs 15 and 23). By reading the RTL, not by
  proof, none of them changes a port: a clock gate's test enable stuck at
  1 (power only), the tag macro written on every fill beat with the same
  index and tag, the poison-all select of a partition or global
  invalidation, and a BIST address select in states where the address is
  0. The poison-all logic therefore looks redundant, and was left in the
  frozen RTL.
- The BIST result fields keep the last completed run's result after done
  falls. The interface specification was changed to say so (review R25)
  rather than the RTL, to keep the released layout.
- Residual weaknesses. A host invalidation does not clear the PWC. The R7
  checker runs outside sign-off's bench, which refuses a bind into the
  design. The lowest free walk's registers and the idle invalidation
  registers are clocked or loaded in every cycle, and that power was not
  measured. The LEF abstract obstructs the keep-out fully below M8. The
  duplicates tool finds the extract-and-report block repeated in the ECO
  stage's setup and hold rounds, and the incremental-route block repeated
  in global_route.tcl, left so that the released flow stays the one that
  built the database.

## Documents

The design and its records are in the files below.

| Document | File |
|---|---|
| Kirkoswald-MMU specification | `doc/spec.rst` |
| Kirkoswald-MMU interface specification (ports and registers) | `doc/interface.rst` |
| Kirkoswald-MMU integration notes | `doc/integration.rst` |
| Kirkoswald-MMU design review (findings R1 to R25 and E1 to E11, and their tests) | `doc/design_review.rst` |
| ECO 1 patches, scripts and design JSON | `eco/` |
| Kirkoswald-MMU protocol and pipeline models | `doc/models.rst` |
| Kirkoswald-MMU views (abstract and timing models) | `views/README.rst` |
| Run records and their index | `runs/runs.rst`, `runs/NN_*.rst` |
| Open sign-off items | `signoff/pending` |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME` (asap7 platform), Yosys, Verilator,
Icarus Verilog, KLayout, and rumur for `make model`. CI (`.ci/run`) installs
make, gawk, coreutils, python3, patch and rsync where they are missing and
fails if an EDA tool or `signoff` is absent.

## Use

The commands below build the design, its views and its checks. Release
1.0's results go into `build/flow` and ECO 1's into `build/eco1`.

| Command | What it does |
|---|---|
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `make place` | synthesis and the flow through detailed placement |
| `make timing` | placed timing at SS in each mode |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the project's floorplan and scan check |
| `make ir-placed` | static IR drop before routing on the tree database, scaled to sign-off's virus power |
| `make route` | every stage through detailed routing |
| `make gds` | the ECO stage, fill and the GDS |
| `make gds ECO=0` | the same without the ECO stage (fill takes the routed database) |
| `make views` | the hand-off views from the final database, into `build/flow/views` |
| `make views-commit` | copies the LEF and the three Liberty models into `views/` |
| `make signoff` | `make gds`, then in three lanes: the views and the whole sign-off run with `--record`, the sustained IR map, and the project's final checks |
| `signoff run signoff/kirkoswald_mmu.toml --release` | the release bars on the built database, from the project's checkout, after `make signoff` |
| `make check-layout` | the project's checks of the final layout at SS, TT and FF |
| `make ir-sustained` | sign-off's power and IR checks for the sustained workload |
| `make model` | the Murphi models |
| `make mutants` | sign-off's mutation check of the bench |
| `make coverage`, `make r7-check` | sign-off's coverage check, and the fill order checker |
| `scripts/reset_x_check.sh [--netlist FILE]` | the four-state reset check on the RTL or on a netlist |
| `scripts/ir_map.py VOLTAGE_CSV NET OUT_PNG` | a PNG of an IR map from sign-off's ir/NET.voltage.csv (NET is VDD or VSS) |
| `make eco1-sources`, `make eco1-synth` | the frozen RTL and bench patched from `eco/` into `build/eco1/src`, and the patched RTL synthesized |
| `make eco1-bench`, `make eco1-mutants`, `make eco1-coverage`, `make eco1-reset-x` | sign-off's bench, mutants and coverage, and the four-state reset check, on the patched sources |
| `make eco1-gds` | ECO 1 on release 1.0's final database: cones, the scan_out[5] buffer, the changed nets' guides and the detailed reroute of every net on the kept guides, the threshold-voltage stage and the GDS |
| `make eco1-views`, `make eco1-views-commit` | release 1.1's views into `build/eco1/views`, and its LEF and models into `views/` as `kirkoswald_mmu_eco1.*` |
| `make eco1-check-layout`, `make eco1-check-layout-bad` | the final layout check of ECO 1 with the port-slew item, and that item on release 1.0's database, which must fail |
| `make eco1-signoff-run`, `make eco1-ir-sustained` | sign-off of `signoff/kirkoswald_mmu_eco1.toml` with `--record`, and its sustained IR map |
| `make signoff` | also builds ECO 1 and runs its lanes after release 1.0's |
| `make ci` | what CI runs (`.ci/run` calls it) |

Stages skip when the content of their inputs is unchanged. `build/` may be a
link to a cache folder, and every result is rebuilt from committed files.
