# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Final block at WALKS = 10, run 11](runs/layout_routed.png)

The block is **not signed off**. The RTL is frozen at commit 59fdc83, and
the outline at 258 x 161.25 um (41,602.5 um2), sized from the synthesized
netlist at 52% utilization and 1.6:1. Run 11 took the block through the ECO,
fill and GDS stages and ran the whole `signoff` run on it: SIGNOFF FAIL. Its
final netlist fails the bench, because the clock tree stage's scan re-order
rewired two functional loads; that stage is fixed at commit 2b63b8c (the
rebuilt tree database passes sign-off's equivalence check), but the block
has not yet been routed again with it (section "Open").

## Targets against measured results

Each figure names the run that gave it and the commit it was made at.
"Sign-off" figures come from `signoff run` on the final database of run 11
(flow as of commit 9fbc91e, stages through routing from run 10); figures
that rest on the macros' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999 | sign-off bench, run 11 (RTL 59fdc83) |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, run 11 |
| Setup, every mode and corner | 0 or better | -34.1 ps at SS in func and mbist (miss_req_valid to the walk contexts, 172 endpoints, TNS -1.7 ns); TT +122.1, FF +200.6; shift +828.4 at SS | sign-off, run 11, 9fbc91e |
| Hold, every mode and corner | 0 or better | +4.4 ps (FF, func and shift); SS +28.8, TT +21.4 | sign-off, run 11, 9fbc91e |
| Port registers' clock arrival | 55.6 ps from the mean | 77.7 (SS), 80.3 (TT), 83.1 ps (FF) | sign-off clocks, run 11 |
| Clock-pin slew at TT | 60 ps | 141.5 ps, 143 pins over | sign-off clocks, run 11 |
| Port budgets (miss 445, L2 555, inv 500 ps, reg 4.5 ns) | in the SDC | sdc 33 of 33 items pass | sign-off, run 11 |
| SLVT share of cells | 25% at most | 1.1% (757 of 67,674) | `make check-layout`, run 11 |
| core_clk skew over registers and macro clock pins | 80 ps at most, each corner | 127.3 (SS), 128.6 (TT), 131.0 ps (FF) | `make check-layout`, run 11 |
| Static IR drop, virus workload | 2.4% at most | not measured: the workload fails on the final netlist | sign-off power/ir, run 11 |
| Static IR drop, sustained workload | 2.4% at most | VDD 0.76% (4.78 mV at hgc_tag), VSS 0.82% (5.17 mV at x 64.5, y 60.5 um); 81.06 mW | `make ir-sustained`, run 11 |
| Utilization outside the keep-out | 52% at the floorplan | 52.7% at the floorplan, 58.7% final (fillers left out) | `make check-floorplan` 1934164; `make check-layout` run 11 |
| Cell count | about 50,000 (limit 100,000 x 1.5) | 53,277 synthesized, 48,026 without buffers and ties | sign-off size, run 11 |
| Routing | no violation | 0 router violations; sign-off routing and antenna pass, drc passes on the 89 of 442 windows it drew, lvs passes (metal and vias traced to the cells' pins; the kit has no device deck) | run 11 |
| Scan shift through every chain | pass | 17 of 17 chains on the final netlist | `make scan-shift`, run 11 |
| Reset on the final netlist (four-state) | pass | pass, 1,265 samples | `make reset-x-netlist`, run 11 |
| Memory BIST and bench on the final netlist | pass | synthesised netlist passes; final netlist fails 4 of 12 bench runs (virus, invalidate, random, sweep) | sign-off gatesim, run 11 |
| Line and branch coverage over all bench runs | 90% | 3 of 3 coverage items pass (99.77% lines, 99.73% branches at run 05) | sign-off coverage, run 11 |

## RTL freeze

The RTL is frozen at commit 59fdc83. Later RTL changes need a reason from a
report, a review finding or a failing test. The outline was fixed at the
same point from the measured netlist (Kirkoswald-MMU specification, section
14.1), and the power grid from the IR runs of run 08.

## Closed

- Specification (`doc/spec.rst`), port and register description
  (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the
  project's review table (`doc/design_review.rst`, findings R1 to R17).
- Murphi models of the message protocol and of the lookup pipeline
  (`make model`, outside CI). See `doc/models.rst`.
- Full RTL at WALKS = 10 (`rtl/`) and a self-checking bench (`tb/`). All
  twelve runs pass. Mutation check: 29 of 30 mutants and 19 of 20 in control
  logic caught (run 05). Coverage is in CI (`make coverage`).
- The fill order checker of finding R7 (`make r7-check`), bound into the
  lookup and run over every bench run, which fires on
  `tests/cases/r7_fill_bad.patch` (`make r7-check-bad`).
- The four-state reset check in Icarus on the RTL and on a netlist
  (`scripts/reset_x_check.sh`, `--netlist`), with a bad input for each.
- Scan: flops swapped after the floorplan, 17 chains stitched after global
  placement and ordered again by clock leaf after the tree, and a shift
  simulation through every chain (`scripts/scan_shift.sh`), which fails on
  five planted breaks (`tests/cases/scan_shift_bad.sh`).
- Every flow stage from synthesis to GDS and the hand-off views, each saving
  its database (`flow/`); `make signoff` runs them and the final checks.
- The first whole sign-off run with `--record` (run 11, `runs/signoff.csv`),
  the sustained workload's IR run, and the project's final checks on its
  database: check-layout at three corners, scan shift, reset, views, each
  bad-input variant failing as it must (`runs/11_eco_and_signoff.rst`).
- The floorplan check (`scripts/check_floorplan.tcl`) and the final layout
  check (`scripts/check_layout.tcl`: SLVT share, skew and clock slew per
  corner, keep-out, pins, macros), each failing on its planted faults.
- CI (`.ci/run`): validate, bench, mutants, coverage, r7-check,
  r7-check-bad, reset-x, reset-x-bad, place, early, check-floorplan,
  check-floorplan-bad, placed-scan-shift, placed-scan-shift-bad (14 of 14 on
  a clean clone of commit 2b63b8c).

## Open

Every open sign-off item stands in `signoff/pending` with its figure.

- The final netlist of run 11 fails the bench (gatesim), equiv (44
  registers) and rtl: the tree stage's scan re-order rewired two functional
  loads. Fixed in `flow/scan_restitch.tcl` at 2b63b8c; the rebuilt tree
  databases (before and after repair) pass `signoff run --only equiv`
  (run 11, section 6; tree stage -11.6 ps setup at SS, -19.7 ps hold at FF). Global and
  detailed routing, ECO, fill and the whole sign-off run must be run again
  on it. Power and the virus workload's IR map wait on this.
- Clock tree: skew 127 to 131 ps against 80, port registers up to 83 ps
  from the mean against 55.6, clock-pin slew 141.5 ps at TT against 60, and
  three clock buffers over the 320 ps slew limit at FF. Leaves of 30 sinks
  and an upper tree net with 308 ps of slew; leaf balancing to the median
  cannot speed the late leaves. Needs smaller leaves, slew repair on tree
  nets and balancing at both corners.
- Setup at SS: -34.1 ps on miss_req_valid into the walk contexts (input
  budget path with a 26-load buffer and a 217 ps gate stage).
- The ECO stage reroutes the whole block (about 2 hours): the router did not
  keep the untouched nets' wires (run 11).
- Residual weaknesses: a second core reset while a reload transfer is in
  flight, with a register write during it, can release the core with old
  values; two walks whose groups share a cache index can keep evicting each
  other; a host invalidation does not clear the PWC; the R7 checker runs
  outside sign-off's bench, which refuses a bind into the design. The
  sustained workload's IR figure is from a netlist with the re-order fault.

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
| `make ir-placed` | static IR drop of the placed grid from the bump array |
| `make model` | the Murphi models |
| `make mutants` | sign-off's mutation check of the bench |
| `make gds` | every stage through fill and the GDS, into `build/flow` |
| `make signoff` | `make gds`, the whole sign-off run with `--record`, and the project's final checks |
| `make check-layout` | the project's checks of the final layout at SS, TT and FF |
| `make ir-sustained` | sign-off's power and IR checks for the sustained workload |
| `scripts/ir_map.py` | a PNG of an IR map from sign-off's ir/NET.voltage.csv |
| `make coverage`, `make r7-check` | sign-off's coverage check, and the fill order checker |
| `scripts/reset_x_check.sh` | the four-state reset check |
| `make ci` | what CI runs (`.ci/run` calls it) |

Stages skip when the content of their inputs is unchanged. `build/` may be a
link to a cache folder, and every result is rebuilt from committed files.
