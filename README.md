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

@@STATUS@@

## Targets against measured results

Each figure below names the run and the commit that gave it. "Sign-off, run
20" is `signoff run --record` in `make signoff` on run 20's filled database
(RTL 61999d8, grid 302918b, every stage rebuilt from an empty build folder,
ECO stage and sign-off from commit 172836a). Figures that rest on the
macros' typical-only timing views are estimates.

@@TABLE@@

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

@@RUNTABLE@@

## Closed

@@CLOSED@@

## Open

Every open sign-off item stands in `signoff/pending` with its figure.

@@OPEN@@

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
