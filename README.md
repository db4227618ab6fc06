# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Routed block at WALKS = 10, run 10](runs/layout_routed.png)

The block is **not signed off**. The RTL is frozen at commit 59fdc83, and
the outline at 258 x 161.25 um (41,602.5 um2), sized from the synthesized
netlist at 52% utilization and 1.6:1. The first full pass (run 10) reached
a detailed route with no router violation. The ECO stage stopped with an
error, and the fill and GDS stages and
the whole `signoff` run are open (section "Open").

## Targets against measured results

Each figure names the run that gave it and the commit it was made at.
Figures before sign-off use OpenROAD's own parasitics, and figures that rest
on the macros' typical-only timing views are estimates.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999 | `make bench` (signoff bench), 61addc5 and 1934164 |
| Host-group hit latency, cycles | 7 at most | 6 | `make bench`, 61addc5 and 1934164 |
| Setup, routed, SS | 0 or better | -45.9 ps (TNS -2,051 ps), before the ECO stage | `make route`, 5043e43 (run 10) |
| Hold, routed, FF | 0 or better | -19.6 ps (TNS -368 ps), before the ECO stage | `make route`, 5043e43 (run 10) |
| Setup and hold in every mode and corner, sign-off | met | not run: no final database | open |
| Port budgets (miss 445, L2 555, inv 500 ps, reg 4.5 ns) | in the SDC | sdc 33 of 33 items pass | `make early`, 5043e43 flow |
| SLVT share of cells | 25% at most | 0.0% at synthesis; not yet measured on the final layout | `make synth`, 1934164 |
| core_clk skew | 80 ps at most | 84.5 ps over registers and macro clock pins at SS on a trial tree with leaf balancing, placement parasitics; the routed tree is not yet measured by `make check-layout` | run 09, 22d8f85 |
| Static IR drop at the virus power | 2.4% at most | 2.56% on VDD, 3.55% on VSS at placement with the sized grid and estimated activity (not the virus workload) | `make ir-trial`, 61addc5 placement (run 08) |
| Utilization outside the keep-out | 52% at the floorplan | 52.7% at the floorplan, 55.8% placed | `make check-floorplan`, 1934164 |
| Cell count | about 50,000 (limit 100,000 x 1.5) | 53,288 synthesized, 48,026 without buffers and ties | `make synth`, 59fdc83 RTL |
| Scan shift through every chain | pass | 17 of 17 chains flush on the placed netlist (607 or 608 flops on core_clk, 245 on cfg_clk) | `make placed-scan-shift`, 5043e43 flow |
| Memory BIST and reset on the final netlist | pass | not run: no final netlist | open |
| Line and branch coverage over all bench runs | 90% | 3 of 3 coverage items pass (99.77% lines, 99.73% branches at run 05) | `make coverage`, 5043e43 |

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
- Flow stages from synthesis to detailed routing, each saving its database
  (`flow/`), with the ECO, fill, stream and hand-off view stages written.
- The floorplan check (`scripts/check_floorplan.tcl`) and the final layout
  check (`scripts/check_layout.tcl`: SLVT share, skew and clock slew per
  corner, keep-out, pins, macros), each failing on its planted faults.
- CI (`.ci/run`): validate, bench, mutants, coverage, r7-check,
  r7-check-bad, reset-x, reset-x-bad, place, early, check-floorplan,
  check-floorplan-bad, placed-scan-shift, placed-scan-shift-bad. Each step
  passed on the build of commit 5043e43's flow; the clean-clone CI run of the
  landing is the figure of record.

## Open

Every open sign-off item stands in `signoff/pending` with its figure.

- The ECO stage stopped on the routed database of run 10 with RSZ-0074
  (no route tree for a cloned net inside the incremental global route), so
  fill and GDS did not run. After it: the
  whole `signoff` run in every mode and corner with `--record`
  (`make signoff`), the sustained workload's IR map (`make ir-sustained`),
  the layout checks (`make check-layout`), the netlist checks and the
  hand-off views (`make views`).
- Setup at SS: the L2 return's walk id into the walk contexts misses by
  45.9 ps on the routed block (run 10).
- Hold at FF and core_clk skew: gated branches come out about 100 ps early
  at FF, because leaf balancing is done at SS (runs 09 and 10).
- IR drop above 2.4% at placement with the sized grid (run 08).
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
| `make signoff` | `make gds`, the whole sign-off run with `--record`, and the project's final checks |
| `make check-layout` | the project's checks of the final layout at SS, TT and FF |
| `make coverage`, `make r7-check` | sign-off's coverage check, and the fill order checker |
| `scripts/reset_x_check.sh` | the four-state reset check |
| `make ci` | what CI runs (`.ci/run` calls it) |

Stages skip when the content of their inputs is unchanged. `build/` may be a
link to a cache folder, and every result is rebuilt from committed files.
