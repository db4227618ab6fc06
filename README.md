# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Routed block of release 1.2, run 29](runs/layout_routed_run29.png)

## Releases

Each release's commit and state are below. `make signoff` on this commit builds
and signs off release 1.2. Releases 1.0 and 1.1 build with `make signoff` at
the commits named in their rows, and their records are runs 23 and 25.

| Release | Commit | State |
|---|---|---|
| 1.0 | 6bfd0eb | signed off: run 23 (`make signoff` from an empty build folder at ff5b924), `signoff run --release` SIGNOFF PASS with 30 checks at 3095945, 472b7a4 and 585b5e5 |
| 1.1 (ECO 1: CTRL.pwc_off and the scan_out[5] drive) | fc37cbd, not declared | `signoff run signoff/kirkoswald_mmu_eco1.toml --record` SIGNOFF PASS with 30 checks at 585b5e5 and `--release` SIGNOFF PASS with 31 checks at ec0edaf (run 25); no `make signoff` of it from an empty build folder has run. Its ECO scripts (`eco/eco1_*`) run from the Makefile of fc37cbd, on release 1.0's final database |
| 1.2 (four RTL mends and the BIST select timed) | d17327b | signed off: run 29, `make signoff` (`--record`) SIGNOFF PASS with 29 checks at 889a14c and `make eco2-signoff-release` (`--release`) SIGNOFF PASS with 30 checks at d17327b; `make signoff` from an empty build folder in a clean clone of 889a14c rebuilt the same layout and gave SIGNOFF PASS |

## Status

Release 1.0 is **signed off** (run 23), and its figures are in run 23's
record. Release 1.1 passes sign-off but was never declared (run 25).

Release 1.2 is **signed off** (run 29). It mends four faults of releases
1.0 and 1.1 and times the BIST select in the mbist mode (below). Its layout
is a new run of the flow on the patched RTL: runs 26 to 28 built it and
missed the clock limits or one net's slew by small margins, and run 29,
with leaves split where their registers lie far apart, wide nets split
before routing and skew rounds that judge both corners, passes every
sign-off check and the project's final checks. Its views are committed in
`views/` as `kirkoswald_mmu_eco2.*`. Run 29's record has the figures and
excerpts.

## Release 1.2

Release 1.2 mends four faults of releases 1.0 and 1.1 (design review
findings F1 to F4) and times the BIST select in the mbist mode (F5):

- After a cfg reset the core keeps the configuration that it uses until
  HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE have each been written since the
  reset. A write before then, to CTRL included, is held, and so is a
  reload behind it.
- A pending BIST run is cancelled when the core sees start at 0, written or
  cleared by a cfg reset.
- The STATUS synchronizers take no cfg reset, so STATUS reads true from the
  first reg_ack after one.
- Each reset synchronizer samples its pin on its own clock for assertion as
  well as release. The ports of a domain fall at the third edge of its clock
  after the pin falls (the fourth where the first edge misses it), and every
  flop enters reset at that edge.
- The mbist mode leaves u_mbist.active free, so the paths that start at it
  are timed at 1.111 ns.

The RTL and bench changes are patches in `eco/` (`eco2_rtl.patch`,
`eco2_tb.patch`), applied after ECO 1's to a copy of the frozen sources by
`make eco2-sources`. The layout is a new run of the flow on the patched RTL
(`make eco2-gds`, into `build/eco2`), not an ECO on release 1.1's database:
that database takes release 1.0's flow and ECO 1's full reroute to rebuild,
and the held-wire route of changed nets does not converge on this block
(runs 24 and 25). The new run adds one flow step, a buffer beside each
output port that has none (the 17 scan outputs), so that scan_out[5] is no
longer driven over 185 um of wire round the host bank. Release 1.2's
configuration is `signoff/kirkoswald_mmu_eco2.toml`.

## Targets against measured results

Each figure below is release 1.2's and comes from run 29. "Sign-off" is the
recorded `make signoff` at 889a14c (`signoff run
signoff/kirkoswald_mmu_eco2.toml -j 8 --record` on run 29's final
database); the project's checks ran in the same `make signoff`. Figures
that rest on the macros' typical-only timing views are estimates. Release
1.0's figures are in run 23's record and release 1.1's in run 25's.

| Target (the specification's) | Limit | Release 1.2 | Run |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999; 16.051 with pwc_off at 1 (no target) | sign-off bench, run 29 |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, run 29 |
| Setup and hold, every mode and corner | 0 or better | setup +11.7 ps (SS), hold +5.9 ps (FF), worst over modes and corners; slack 54 of 54 items | sign-off slack, run 29 |
| BIST select paths in the mbist mode | timed | met, within the slack items above | sign-off slack, run 29 |
| core_clk skew over registers and macro clock pins | 80 ps at most | 71.6 (SS), 56.0 (TT), 60.9 ps (FF); latest u_walks.walks[4].gppn[7] at SS | `make eco2-check-layout`, run 29 |
| Port registers from the mean arrival | 55.55 ps | 55.15 (SS), 35.5 (TT), 35.6 ps (FF); 0 of 2,525 over | sign-off clocks, run 29 |
| Clock-pin slew at TT | 60 ps | 41.8 ps, 0 of 10,044 over | sign-off clocks, run 29 |
| Signal slew | 320 ps | 314.6 ps at SS, 272.7 at TT, 279.1 at FF; 0 pins over | sign-off electrical, run 29 |
| Output port slew, SS / TT / FF | 320 ps | 202.5 ps at each corner (l2_req_data[1]) | `make eco2-check-layout`, run 29 |
| SLVT share of cells | 25% at most | 4.9% (3,540 of 71,781) | `make eco2-check-layout`, run 29 |
| Utilization outside the keep-out | 52% at the floorplan | 60.0% final (fillers left out) | `make eco2-check-layout`, run 29 |
| Cell count | about 50,000 | 55,195 synthesized, 71,781 placed | sign-off, run 29 |
| Routing, DRC, LVS | no violation | 0 router violations; routing 6 of 6, drc 3 of 3, lvs 7 of 7 items pass | sign-off, run 29 |
| Power and static IR drop, virus workload | 2.4% at most | 89.04 mW at SS; 1.01% drop | sign-off, run 29 |
| Power and static IR drop, sustained workload | 2.4% at most | 83.99 mW at SS; 0.99% drop | `make eco2-ir-sustained`, run 29 |
| Crossings, equivalence, gate-level bench | pass | crossings 12 of 12, equiv 6 of 6, gatesim 24 of 24 items | sign-off, run 29 |
| Scan shift through every chain | pass | 17 of 17 chains, 10,040 scan flops, 772 shift cycles | `make eco2-scan-shift`, run 29 |
| Four-state reset on the final netlist | pass | 1,245 samples of the control outputs, none unknown; the planted `tests/cases/reset_x_netlist_bad.sed` fails it | `make eco2-reset-x-netlist` (and `-bad`), run 29 |
| Raw resets reach only their first synchronizer stage | pass | pass on release 1.2's netlist; release 1.0's fails (3,101 and 246 endpoints) | `make eco2-reset-assert`, `make reset-assert-release-1.0`, run 29 |
| Line and branch coverage | 90% | 99.78% lines, 99.75% branches | sign-off coverage, run 29 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | sign-off mutants, run 29 |

The static IR maps of both workloads are `runs/ir_virus_*_run29.png` and
`runs/ir_sustained_*_run29.png` (`scripts/ir_map.py`).

## Closed

- Specification, interface specification, integration notes, design
  review table (findings R1 to R25, E1 to E11 and F1 to F5) and the Murphi
  models of the message protocol and the lookup pipeline (`make model`,
  outside CI).
- Full RTL at WALKS = 10 and a self-checking bench of twelve runs. Release
  1.2's bench patch adds 27 cases for findings F1 to F3, each failing on
  release 1.1's RTL and passing on release 1.2's, and moves the bench's
  reset checks to the third edge of the sampled assertion.
- The reset assertion check (`scripts/reset_assert_check.tcl`, `make
  eco2-reset-assert`): on the synthesized netlist, with OpenSTA's preset and
  clear arcs enabled, each raw reset reaches only its synchronizer's first
  stage. Release 1.0's netlist fails it (3,101 core and 246 cfg endpoints
  beyond the first stages), and so does release 1.2's with a planted
  second-stage path (`tests/cases/reset_assert_bad.sed`).
- The power grid sized from the measured virus current (run 14), the fill
  order checker of finding R7 (`make r7-check`), the four-state reset check
  in Icarus on the RTL and on a netlist, each with a bad input.
- Scan with 17 chains and a shift simulation through every chain, which
  fails on five planted breaks.
- Release 1.2's layout (run 29), signed off with SIGNOFF PASS, and its
  views, the sustained IR map and the project's final checks, all from one
  `make signoff`. The same `make signoff` from an empty build folder, in a
  clean clone of 889a14c, rebuilt every stage's database and netlist byte
  for byte (the GDS differs only in its 216 timestamp records), passed
  every step and gave SIGNOFF PASS with the same recorded figures (run 29,
  section 5).
- Every flow stage from synthesis to GDS, each saving its database, and
  `make signoff`, which runs the views, the whole sign-off run, the
  sustained IR map and the project's checks in three lanes.
- Hand-off views (`make views`, `make eco2-views`): GDS, a LEF abstract,
  Liberty models at SS, TT and FF each written in a session of its own,
  both netlists, SPEF and each mode's SDC. Each release's abstract and
  models are committed in `views/`; release 1.2's were written from run
  29's final database.
- Output ports: every output without a buffer of its own gets one beside its
  pin (`flow/port_buffers.tcl`); the worst output port slew is 202.5 ps at
  SS in run 29, against 328.5 ps on scan_out[5] in release 1.0.
- CI (`.ci/run`): validate for releases 1.0 and 1.2, release 1.2's bench,
  mutants and coverage, r7-check and its bad input, the four-state reset
  checks, the reset assertion check and its planted fault, and release
  1.2's flow through placement with `--early`, the floorplan check and the
  placed scan shift, each with its bad input: 17 of 17 on a clean clone of
  749d8d9 with an empty environment and HOME folder, in 33 minutes beside a
  place-and-route run.

## Open

`signoff/pending` is empty: no sign-off item of release 1.2 is open.

- Release 1.2's margins are thin in two places: the port-register skew at
  SS passes by 0.4 ps (55.15 ps against 55.55, walks[4].gppn[7]) and hold
  at FF by 5.9 ps (run 29). The flow's own targets were not raised for
  them.
- A slew repair after detailed routing that routes only the changed nets
  among the kept wires does not work on this block: tried on run 26's
  database, the router's first iteration reached 1,375,227 violations at
  30% (run 27, section 2), as in run 20.
- Weaknesses of the release 1.2 bench: it assumes that the first edge after
  a reset pin falls samples it (the late case rests on reading the RTL); a
  core reset between a cfg reset and the rewrite, which holds the reload
  behind a waiting write, is neither tested nor modelled; the cfg_reset run
  has one seed, with which both CTRL-first rounds wrote pwc_off 0; and "no
  run started" after a BIST cancel is shown at the ports alone. No
  gate-level simulation asserts a reset just before an edge; the reset
  assertion check is static. Whether unknown cfg levels at power-on could
  reach a port in silicon when the power-on rule is broken was judged by
  reading only.

Weaknesses that remain from releases 1.0 and 1.1:

- scan_en is timed in shift as an asynchronous input, at most 1.111 ns
  from the pin to every SE and clock gate test enable pin, and not with
  the half-period input budget against one clock. Its paths into the
  other clock's scan flops are crossings, which the locked limits bound
  at 1.111 ns with the budget counted in, so the budget cannot be met
  (run 15, two attempts). The tester must change scan_en only while both
  clocks are stopped (integration notes, section 9.1).
- The ECO stage changes threshold voltages only, and detailed routing
  loses setup against global route, which that stage recovers with SLVT
  swaps.
- Three mutants survive on release 1.2's RTL (29 of 30 and 18 of 20 in CI
  of ade64e0): a clock gate's test enable stuck at 1 (power only), the
  tag macro written on every fill beat with the same index and tag, and
  the poison-all select of a partition or global invalidation. By reading
  the RTL, not by proof, none of them changes a port. A second draw on
  release 1.1's RTL (`--seed 2`) caught 25 of 30, under the bar of 26,
  with no survivor in ECO 1's logic; it was not repeated on release 1.2.
- The BIST result fields keep the last completed run's result after done
  falls (review R25).
- A host invalidation does not clear the PWC. The R7 checker runs outside
  sign-off's bench, which refuses a bind into the design. The lowest free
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
| Kirkoswald-MMU design review (findings R1 to R25, E1 to E11 and F1 to F5, and their tests) | `doc/design_review.rst` |
| ECO patches, scripts and design JSON | `eco/` |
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
1.2's results go into `build/eco2`. The targets without the `eco2-` prefix
run the same flow on the frozen RTL of `rtl/` into `build/flow`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run` calls it): validate, release 1.2's bench, mutants and coverage, r7-check, the four-state reset checks, the reset assertion check, and release 1.2's flow through placement with `--early`, the floorplan check and the placed scan shift, each with its bad input |
| `make signoff` | every stage of release 1.2 to GDS, then in three lanes: the views and the whole sign-off run with `--record`, the sustained IR map, and the project's final checks |
| `make eco2-signoff-release` | sign-off of release 1.2 with the release bars (`--release`), in a run of its own after the recorded runs/signoff.csv is committed, into build/eco2/signoff_release |
| `make eco2-sources` | the frozen RTL and bench patched from `eco/` into `build/eco2/src` |
| `make eco2-bench`, `make eco2-mutants`, `make eco2-coverage`, `make eco2-reset-x` | sign-off's bench, mutants and coverage, and the four-state reset check, on the patched sources |
| `make eco2-place`, `make eco2-gds` | release 1.2's flow through placement, and to the GDS |
| `make eco2-views`, `make eco2-views-commit` | release 1.2's views into `build/eco2/views`, and its LEF and models into `views/` as `kirkoswald_mmu_eco2.*` |
| `make eco2-check-layout`, `make eco2-check-layout-bad` | the project's checks of the final layout at SS, TT and FF with the port-slew item, and their planted faults |
| `make eco2-scan-shift`, `make eco2-reset-x-netlist` (and `-bad`) | the shift simulation and the four-state reset check on the final netlist, and their bad inputs |
| `make eco2-reset-assert`, `make eco2-reset-assert-bad`, `make reset-assert-release-1.0` | the reset assertion check on release 1.2's netlist, on its planted fault, and on release 1.0's netlist, which must fail |
| `make eco2-signoff-run`, `make eco2-ir-sustained` | the sign-off run with `--record`, and the sustained IR map |
| `make model` | the Murphi models |
| `scripts/ir_map.py VOLTAGE_CSV NET OUT_PNG` | a PNG of an IR map from sign-off's ir/NET.voltage.csv (NET is VDD or VSS) |

Stages skip when the content of their inputs is unchanged. `build/` may be a
link to a cache folder, and every result is rebuilt from committed files.
