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

The block is **not signed off**. The RTL is frozen at commit 59fdc83, and
the outline at 258 x 161.25 um (41,602.5 um2), sized from the synthesized
netlist at 52% utilization and 1.6:1. Run 12 rebuilt the block from the
fixed clock tree stage through detailed routing, fill and GDS, without the
ECO stage, and ran the whole `signoff` run on it: SIGNOFF OPEN, 25 checks
pass, and slack, clocks and electrical stay open (section "Open"). The final
netlist passes the bench, equivalence and the RTL comparison.

## Targets against measured results

Each figure names the run that gave it and the commit it was made at.
"Sign-off" figures come from `signoff run` on the final database of run 12
(tree stage at 2b63b8c, routing at e5a0036, fill at 167a134 with `ECO=0`);
figures that rest on the macros' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999 | sign-off bench, run 12 (RTL 59fdc83) |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, run 12 |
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
| Line and branch coverage over all bench runs | 90% | 3 of 3 coverage items pass (99.77% lines, 99.73% branches at run 05) | sign-off coverage, run 12 |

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
  a clean clone of commit 0c94df9).

## Open

Every open sign-off item stands in `signoff/pending` with its figure.

- The ECO stage was not run in run 12 (its whole-block reroute takes about
  2 hours). Its new long-wire split and setup repair (b678887) were tried
  on run 11's routed database up to the reroute only (-45.9 to +6.4 ps in
  its own session). Setup at SS is -35.6 ps and 122 signal pins exceed the
  320 ps slew limit without it.
- Clock tree: skew 105 to 112 ps against 80, port registers up to 77.8 ps
  from the mean against 55.6, clock-pin slew 100.0 ps at TT against 60. The
  tree stage now builds 16-sink leaves, copies upper tree drivers for far
  loads and balances mixed leaves (8b49907); in run 13, by placement
  estimate, that gave 56/43/50 ps of skew, port registers within 26 ps and
  55.6 ps of TT clock-pin slew. In the flow its global route read -67.4 ps
  setup at SS (run 12: +2.6) and +14.0 ps hold; the cause is not traced,
  and it has not been routed.
- The ECO stage reroutes the whole block: the router did not keep the
  untouched nets' wires (run 11).
- The global route stage's report sessions rebuild routes from the saved
  guides and read far worse than the stage itself (-163 against +2.6 ps in
  run 12); they are not a measure of the stage.
- Residual weaknesses: a second core reset while a reload transfer is in
  flight, with a register write during it, can release the core with old
  values; two walks whose groups share a cache index can keep evicting each
  other; a host invalidation does not clear the PWC; the R7 checker runs
  outside sign-off's bench, which refuses a bind into the design.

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
