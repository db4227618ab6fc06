# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Routed block at WALKS = 10, run 20](runs/layout_routed.png)

## Status

The block is **not signed off**. Run 20 rebuilt every stage from an empty
build folder on the frozen RTL (61999d8) and grid (302918b), and its `make
signoff` ended SIGNOFF FAIL with 25 checks passed. Setup and hold now pass
in every mode and corner, after an ECO stage that swaps cells on the
critical paths to SLVT without touching a wire. The slack check failed
only because its pending row had nothing left to excuse, and that row is
now removed. Two items stay open. Two signal pins on one long net are over
the 320 ps slew limit (352.9 ps at SS), and seven clock pins are over the
60 ps clock-pin slew limit at TT (78.1 ps at u_lookup.res_entry[14]).
Routing, DRC, LVS, IR drop for both workloads, skew, the timing models
and every project check pass. The figures below come from commit ce50802
(ECO stage, fill, views and sign-off) on stages built at ca9a074, whose
inputs are the same. No release has been made, since release 1.0 waits for
SIGNOFF PASS.

## Targets against measured results

Each figure below names the run and the commit that gave it. "Sign-off, run
20" is `signoff run --record` in `make signoff` on run 20's filled database
(RTL 61999d8, grid 302918b, every stage rebuilt from an empty build folder,
ECO stage, fill, views and sign-off from commit ce50802). Figures that rest on the
macros' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999 | sign-off bench, run 20 |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, run 20 |
| Setup, func and mbist | 0 or better | +13.3 ps at SS, +183.6 at TT, +247.7 at FF | sign-off, run 20, ce50802 |
| Setup, shift | 0 or better | +832.3 ps at SS | sign-off, run 20, ce50802 |
| Hold, every mode | 0 or better | +9.95 ps at SS, +13.5 at TT, +12.1 at FF | sign-off, run 20, ce50802 |
| core_clk skew over registers and macro clock pins | 80 ps at most, each corner | 73.2 (SS), 61.0 (TT), 54.0 ps (FF) over 9,803 sinks | `check_layout.tcl`, run 20 |
| Clock-pin slew at TT | 60 ps | 78.1 ps at u_lookup.res_entry[14]/CLK, 7 of 10,038 pins over (run 19: 59.2 ps) | sign-off clocks, run 20 |
| Other clock items (port registers from the mean, widths, periods) | as in the SDC | 21 of 24 clock items pass, the three failures being the clock-pin slew above in each mode | sign-off clocks, run 20 |
| Signal slew | 320 ps | 2 pins over (place16108/A 352.9 ps at SS, 338.0 at TT, 331.1 at FF) | sign-off electrical, run 20 |
| Port budgets (miss 445, L2 555, inv 500 ps, reg 4.5 ns) | in the SDC | sdc 33 of 33 items pass | sign-off, run 20 |
| SLVT share of cells | 25% at most | 2.6% (1,722 of 66,872) | `check_layout.tcl`, run 20 |
| Power, virus workload | estimate | 88.22 mW at SS | sign-off power, run 20 |
| Static IR drop, virus workload | 2.4% at most | VDD 1.01% (6.37 mV at u_lookup.u_pwc.pwc_tag.u_macro, x 38.5, y 87.2 um), VSS 1.11% (6.96 mV at clkbuf_5_7_0_core_clk_regs, x 122.0, y 29.2 um) | sign-off ir, run 20 |
| Static IR drop, sustained workload | 2.4% at most | VDD 0.99% (6.26 mV at u_lookup.u_pwc.pwc_tag.u_macro), VSS 0.99% (6.22 mV at u_lookup.u_pwc.pwc_data.u_macro); 84.43 mW | `make ir-sustained`, run 20 |
| Utilization outside the keep-out | 52% at the floorplan | 52.5% at the floorplan, 58.9% final (fillers left out) | `make check-floorplan` in CI of ca9a074; `check_layout.tcl`, run 20 |
| Die area | 41,602.5 um2 (258 x 161.25 um) | 41,602.5 um2 | sign-off goals, run 20 |
| Cell count | about 50,000 (limit 100,000 x 1.5) | 51,403 synthesized | sign-off size, run 20 |
| Routing | no violation | 0 router violations; sign-off routing, drc and lvs pass (lvs traces metal and vias to the cells' pins, since the kit has no device deck) | run 20 |
| Scan shift through every chain | pass | 17 of 17 chains, every scan flop on a chain, on the final netlist | `scripts/scan_shift.sh`, run 20 |
| Reset on the final netlist (four-state) | pass | pass | `scripts/reset_x_check.sh --netlist`, run 20 |
| Memory BIST and bench on the final netlist | pass | gatesim 24 of 24 items | sign-off gatesim, run 20 |
| Line and branch coverage over all bench runs | 90% | pass (coverage 3 of 3 items; 99.77% lines and 99.75% branches in run 15) | sign-off coverage, run 20 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass (mutants 2 of 2 items; 26 of 30 and 16 of 20 in run 15) | sign-off mutants, run 20 |
| Timing models against the block's own STA (`make views`) | setup and hold within 1 ps, clock to output within 2% | setup and hold within 0.01 ps over 924 arcs, clock to output within 0.0 to +0.6 ps over 170 outputs at SS; the committed models pass sign-off's rebuilt check | `make views`, run 20, ce50802 |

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

## Run 20

Run 20 rebuilt every stage from an empty build folder. The flow's own
figures at SS (setup) and FF (hold) are below, from its stage reports.
Earlier runs are listed in the run records' index.

| Stage | Time | Setup WNS at SS (ps) | Setup TNS (ps) | Hold (ps) | Remarks |
|---|---|---|---|---|---|
| synthesis to scan insertion | 4 min | -- | -- | -- | 51,414 cells by the flow's count |
| placement and scan chains | 3 min | -60.02 | -3,701 | -- | 257 port buffers set beside their pins |
| tree and its repair | 7 min | +7.05 | 0 | +15.67 (FF) | |
| global route with repair | 41 min | -27.80 | -108 | +16.80 | 0 overflow |
| detailed routing | 50 min | -53.65 | -1,229 | +6.64 (SS), +12.60 (FF) | 0 violations, 14 threads, about 28 GB |
| ECO stage | 10 min | +13.33 | 0 | +9.95 (SS), +12.09 (FF) | 1,074 cells to SLVT, no wire changed |
| `make signoff` lanes | 26 min | +13.3 | 0 | +9.95 | sign-off run's own time, on 8 threads |

## Closed

- Specification, interface specification, integration notes, design
  review table (findings R1 to R24) and the Murphi models of the message
  protocol and the lookup pipeline (`make model`, outside CI).
- Full RTL at WALKS = 10 and a self-checking bench. All twelve bench runs
  pass (16 of 16 bench items, run 20). The resets run sweeps a second core
  reset over every cycle of the reload and of the handshake with a register
  write at each point, and the counterexamples run holds walks at one
  cache index to the specification's bound. Both failed on the RTL of
  55dd889 (`tests/cases/reload_race_second_reset.txt`).
- The power grid sized from the measured virus current with straps added
  in the host-bank gaps (run 14). The flow's IR analysis before routing is
  calibrated to sign-off's virus power (`make ir-placed`).
- The fill order checker of finding R7 (`make r7-check`), which fires on
  `tests/cases/r7_fill_bad.patch`.
- The four-state reset check in Icarus on the RTL and on a netlist, with a
  bad input for each.
- Scan with 17 chains and a shift simulation through every chain, which
  fails on five planted breaks.
- Every flow stage from synthesis to GDS, each saving its database, and
  `make signoff`, which runs the views, the whole sign-off run, the
  sustained IR map and the project's checks in three lanes. Run 20 ran
  every stage from an empty build folder.
- Setup and hold in every mode and corner (run 20). Detailed routing still
  loses setup against global route (25.9 ps in run 20), and the ECO stage
  recovers it with SLVT swaps that need no new routing.
- core_clk skew at SS, TT and FF, and the port registers' spread from the
  mean (sign-off clocks, run 20).
- Hand-off views (`make views`): GDS, a LEF abstract, Liberty models at
  SS, TT and FF each written in a session of its own, both netlists, SPEF
  and each mode's SDC. The models pass their own check against the
  block's STA now that the port buffers stand at their pins, and the
  committed models and LEF pass sign-off's rebuilt check (run 20).
- Routing, DRC and LVS at sign-off (run 20).
- The floorplan check and the final layout check, each failing on its
  planted faults.
- CI (`.ci/run`): validate, bench, mutants, coverage, r7-check,
  r7-check-bad, reset-x, reset-x-bad, place, early, check-floorplan,
  check-floorplan-bad, placed-scan-shift, placed-scan-shift-bad (14 of 14 on a clean clone of commit ca9a074 with an empty HOME, on this machine).

## Open

Every open sign-off item stands in `signoff/pending` with its figure.

- Signal slew on one net (run 20). place16109 (BUFx5) drives 43.9 fF of
  wire to five loads spread over 85 um, and its two far pins read 352.9 ps
  at SS against 320. The global-route stage's last slew repair, an SLVT
  driver and a BUFx10 driver (328.9 ps by estimate) did not clear it. The
  net needs a buffer near its far loads, set at the global-route stage.
- Clock-pin slew at TT (run 20). Seven clock pins read over 60 ps, worst
  78.1 ps at u_lookup.res_entry[14]/CLK, which read 59.2 ps in run 19. Its
  leaf (clkbuf_leaf_41_core_clk_regs, BUFx16f) drives 17 registers spread
  over 28 x 53 um, and the wire from it to res_entry[14] (24.1 ps of
  delay) takes the slew from 29.6 to 78.1 ps. A leaf split at the tree
  stage is the fix.
- An ECO that routes again. Rerouting only the changed nets among the
  wires that stay gave 1.2 million router violations in the first
  iteration (run 20, section 2), and a whole-block reroute made a clock
  branch 200 ps late (run 19). The ECO stage therefore changes threshold
  voltages only. A 2-net change routed among the kept wires ended its
  first iteration with 299 violations, and was not run to its end (run 20,
  section 2).
- scan_en stays under case analysis in shift. Left free with the
  half-period budget, its paths into the other domain's scan flops meet
  the crossing bound of one core_clk period, and the locked limits allow
  no longer set_max_delay (run 15). Its distribution is a planned tree of
  481 buffers.
- Residual weaknesses. A host invalidation does not clear the PWC. The R7
  checker runs outside sign-off's bench, which refuses a bind into the
  design. Eight mutants survive (run 15, section 2). The lowest free
  walk's registers and the idle invalidation registers are clocked or
  loaded in every cycle, and that power was not measured. The LEF abstract
  obstructs the keep-out fully below M8.

## Documents

The design and its records are in the files below.

| Document | File |
|---|---|
| Kirkoswald-MMU specification | `doc/spec.rst` |
| Kirkoswald-MMU interface specification (ports and registers) | `doc/interface.rst` |
| Kirkoswald-MMU integration notes | `doc/integration.rst` |
| Kirkoswald-MMU design review (findings R1 to R24 and their tests) | `doc/design_review.rst` |
| Kirkoswald-MMU protocol and pipeline models | `doc/models.rst` |
| Kirkoswald-MMU views (abstract and timing models) | `views/README.rst` |
| Run records and their index | `runs/runs.rst`, `runs/NN_*.rst` |
| Open sign-off items | `signoff/pending` |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME` (asap7 platform), Yosys, Verilator,
Icarus Verilog, KLayout, and rumur for `make model`. CI (`.ci/run`) installs
make, gawk, coreutils and python3 where they are missing and fails if an EDA
tool or `signoff` is absent.

## Use

The commands below build the design, its views and its checks. Results go
into `build/flow`.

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
| `make check-layout` | the project's checks of the final layout at SS, TT and FF |
| `make ir-sustained` | sign-off's power and IR checks for the sustained workload |
| `make model` | the Murphi models |
| `make mutants` | sign-off's mutation check of the bench |
| `make coverage`, `make r7-check` | sign-off's coverage check, and the fill order checker |
| `scripts/reset_x_check.sh [--netlist FILE]` | the four-state reset check on the RTL or on a netlist |
| `scripts/ir_map.py VOLTAGE_CSV NET OUT_PNG` | a PNG of an IR map from sign-off's ir/NET.voltage.csv (NET is VDD or VSS) |
| `make ci` | what CI runs (`.ci/run` calls it) |

Stages skip when the content of their inputs is unchanged. `build/` may be a
link to a cache folder, and every result is rebuilt from committed files.
