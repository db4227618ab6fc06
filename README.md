# Kirkoswald-MMU

Kirkoswald-MMU is the nested address translation engine that sits behind the
second-level TLB of each processor core. It walks a guest's four-level radix
tree and translates every guest-physical pointer of the walk through the
host's hashed page table. It is one flat ASAP7 block: core_clk at 900 MHz,
cfg_clk at 100 MHz, ten walk contexts (WALKS = 10), a five-stage lookup
pipeline issuing one lookup per cycle, and 11 SRAM macros (an eight-way
host-group cache of 256 groups, its tag macro, and a 256-entry page-walk
cache).

![Routed block of release 1.2, run 28 (not signed off)](runs/layout_routed_run28.png)

## Releases

Each release's commit and state are below. `make signoff` on this commit builds
release 1.2. Releases 1.0 and 1.1 build with `make signoff` at the commits
named in their rows, and their records are runs 23 and 25.

| Release | Commit | State |
|---|---|---|
| 1.0 | 6bfd0eb | signed off: run 23 (`make signoff` from an empty build folder at ff5b924), `signoff run --release` SIGNOFF PASS with 30 checks at 3095945, 472b7a4 and 585b5e5 |
| 1.1 (ECO 1: CTRL.pwc_off and the scan_out[5] drive) | fc37cbd, not declared | `signoff run signoff/kirkoswald_mmu_eco1.toml --record` SIGNOFF PASS with 30 checks at 585b5e5 and `--release` SIGNOFF PASS with 31 checks at ec0edaf (run 25); no `make signoff` of it from an empty build folder has run. Its ECO scripts (`eco/eco1_*`) run from the Makefile of fc37cbd, on release 1.0's final database |
| 1.2 (four RTL mends and the BIST select timed) | not declared | RTL, bench and checks complete; run 28's layout (at 24c1546) passes every sign-off check but clocks (60.1 ps of clock-pin slew at TT against 60, 59.8 ps of port-register skew at FF against 55.6) and electrical (net15003 at 324.8 ps against 320), and the views and record that wait for a final layout; run 29 (from 67e433a) is not finished, so release 1.2 is not signed off (see Open) |

## Status

Release 1.0 is **signed off** (run 23), and its figures are in run 23's
record. Release 1.1 passes sign-off but was never declared (run 25).

Release 1.2 is **not signed off**. Its RTL and bench patches, the reset
assertion check, the specifications and the review table are complete, and
CI passes on them. Run 26 laid the block out again with the patched RTL;
its tree missed the clock limits (core_clk spread over 97.7 ps at SS,
port-register skew 71.0 ps, clock-pin slew 187.3 ps at TT) and net15003
reached 332.1 ps (run 26's record). The four-state reset check passes on
the new netlists with release 1.2's bench patch, which follows its
power-on rule.

Runs 27 and 28 built the tree again from the tree stage. Run 27's new
rules (leaf buffers beside their registers, single-load chains spread)
took the clock-pin slew misses from 100 pins to one, but six sinks behind
delay buffers at the end of a 90 um feed kept core_clk's spread at 89.2 ps
at SS. Run 28 (flow stages of ff5cc70, ECO stage of 24c1546, in
`build/eco2`) spreads such delay buffers along their feeds and gives the
ECO stage up to 16 skew rounds: core_clk spreads over 66.8 ps at SS
(`scripts/check_layout.tcl`; 74.4 ps at TT and 80.8 ps at FF, against
80), and sign-off without `--record` passes 26
checks, among them slack (setup +17.1 ps, hold +9.8 ps), routing, DRC, LVS,
IR, crossings, equivalence, the bench, coverage and mutants. It fails on
two clock items, 60.087 ps of clock-pin slew at TT on walks[5].kind against
60 and 59.8 ps of port-register skew at FF on walks[2].vpn[15] against
55.6, both on leaves whose registers lie 44 to 46 um from their buffer, and
on net15003, routed at 324.8 ps against 320. The tree stage now splits such
leaves and the global route stage splits such wide nets before routing
(67e433a, 1be8117), and the ECO stage's skew rounds judge the fast corner
as well (769f3b8). Run 29, from the tree stage with the splits, was started
at 67e433a and had not finished when this README was written. Run 28's record
has the figures.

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
longer driven over 185 um of wire round the host bank. Run 26 is the record.
Release 1.2's configuration is `signoff/kirkoswald_mmu_eco2.toml`.

## Targets against measured results

Each figure below is release 1.2's and names the run that gave it.
"Sign-off, run 28" is `signoff run signoff/kirkoswald_mmu_eco2.toml -j 8
--out build/eco2/signoff_run28` on run 28's final database, at 24c1546,
without `--record`, since the layout is not final. Figures that rest on the
macros' typical-only timing views are estimates. Release 1.0's figures are
in run 23's record and release 1.1's in run 25's.

| Target (the specification's) | Limit | Release 1.2 | Run |
|---|---|---|---|
| Sustained rate, cycles per translation | 9.0 at most | 8.999; 16.051 with pwc_off at 1 (no target) | sign-off bench, run 28 |
| Host-group hit latency, cycles | 7 at most | 6 | sign-off bench, run 28 |
| Setup and hold, every mode and corner | 0 or better | setup +17.1 ps, hold +9.8 ps (worst over modes and corners; slack 54 of 54 items) | sign-off slack, run 28 |
| BIST select paths in the mbist mode | timed | met, within the slack items above | sign-off slack, run 28 |
| core_clk skew over registers and macro clock pins | 80 ps at most | 66.8 (SS), 74.4 (TT), **80.8 ps (FF)**, u_lookup.u_hgc.u_way_5.entry[47] to u_walks.walks[2].vpn[15] | `scripts/check_layout.tcl` at each corner, run 28 |
| Port registers from the mean arrival | 55.6 ps | 42.2 (SS), 52.5 (TT), **59.8 ps (FF)** at u_walks.walks[2].vpn[15], 1 of 2,525 over at FF | sign-off clocks, run 28 |
| Clock-pin slew at TT | 60 ps | **60.087 ps** at u_walks.walks[5].kind/CLK, 1 of 10,044 over | sign-off clocks, run 28 |
| Signal slew | 320 ps | **324.8 ps at SS**, 319.7 at TT, **324.5 at FF**, seven pins of net15003 | sign-off electrical, run 28 |
| Output port slew, SS / TT / FF | 320 ps | 183.6 ps at each corner (l2_req_data[0]), run 28; scan_out[5] 50.5 ps at SS, run 26 | `scripts/check_layout.tcl` at each corner, run 28; `make eco2-check-layout`, run 26 |
| SLVT share of cells | 25% at most | 5.7% (4,118 of 72,309) | `scripts/check_layout.tcl`, run 28 |
| Utilization outside the keep-out | 52% at the floorplan | 60.1% final (fillers left out) | `make eco2-check-layout`, run 26 |
| Cell count | about 50,000 | 55,206 synthesized (flow's count), 72,309 placed | synthesis; sign-off, run 28 |
| Routing, DRC, LVS | no violation | 0 router violations; routing 6 of 6, drc 3 of 3, lvs 7 of 7 items pass | sign-off, run 28 |
| Power and static IR drop, virus workload | 2.4% at most | 89.16 mW at SS; 1.02% drop, ir 2 of 2 items pass | sign-off, run 28 |
| Crossings, equivalence, gate-level bench | pass | crossings 12 of 12, equiv 6 of 6, gatesim 24 of 24 items | sign-off, run 28 |
| Scan shift through every chain | pass | 17 of 17 chains, 10,040 scan flops, 772 shift cycles | `make eco2-scan-shift`, run 26 |
| Four-state reset on the final netlist | pass | passes with release 1.2's bench (core reset held 30.9 ns, past the third cfg_clk edge), on run 26's and run 27's netlists; the planted `tests/cases/reset_x_netlist_bad.sed` fails it | `scripts/reset_x_check.sh --bench`, runs 26 and 27 |
| Raw resets reach only their first synchronizer stage | pass | pass on release 1.2's netlist; release 1.0's fails (3,101 and 246 endpoints) | `make eco2-reset-assert`, `make reset-assert-release-1.0` |
| Line and branch coverage | 90% | 99.78% lines, 99.75% branches | sign-off coverage, run 28 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 | sign-off mutants, run 28 |

Bold figures miss their limit. Release 1.2's views are not committed, and
the sustained workload's IR map, the scan shift and the four-state reset
check were not run on run 28, since its layout is not final.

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
- Every flow stage from synthesis to GDS, each saving its database, and
  `make signoff`, which runs the views, the whole sign-off run, the
  sustained IR map and the project's checks in three lanes.
- Hand-off views (`make views`, `make eco2-views`): GDS, a LEF abstract,
  Liberty models at SS, TT and FF each written in a session of its own,
  both netlists, SPEF and each mode's SDC. Releases 1.0 and 1.1 have their
  abstract and models committed in `views/`; release 1.2's are not
  committed, since its layout is not final.
- Output ports: every output without a buffer of its own gets one beside its
  pin (`flow/port_buffers.tcl`), so scan_out[5] reads 50.5 ps at SS in run
  26 against 328.5 ps in release 1.0.
- CI (`.ci/run`): validate for releases 1.0 and 1.2, release 1.2's bench,
  mutants and coverage, r7-check and its bad input, the four-state reset
  checks, the reset assertion check and its planted fault, and release
  1.2's flow through placement with `--early`, the floorplan check and the
  placed scan shift, each with its bad input: 17 of 17 on a clean clone of
  6fc46a0 with an empty environment and HOME, in 35 minutes beside a
  place-and-route run.

## Open

`signoff/pending` lists release 1.2's misses. Release 1.2 stays open:

- Run 28's core_clk skew is 80.8 ps at FF against 80 (66.8 at SS, 74.4 at
  TT), from the same far register walks[2].vpn[15]. The ECO stage's skew
  rounds judged the slow corner alone; they now judge the fast corner too
  (769f3b8), which on run 28's routed database gave 79.4 ps at FF (run 28,
  section 5).
- Run 28's layout misses three sign-off items by small margins: clock-pin
  slew at TT, 60.087 ps on walks[5].kind against 60; port-register skew at
  FF, 59.8 ps on walks[2].vpn[15] against 55.6; and net15003's seven pins,
  324.8 ps at SS against 320. The first two sit on leaves of the walks'
  request_clk trees whose registers lie 44 to 46 um from their buffer; the
  third is a BUFx6f driving 27 loads over about 100 um, which the global
  route stage's estimate put at 229.5 ps.
- The tree stage now splits leaves with a register more than 30 um from
  their buffer (22 leaves in run 29), and the global route stage splits
  signal nets with more than 16 loads over more than 80 um before routing
  (54 nets on run 28's tree database). Neither has been judged after
  routing yet: run 29, from the tree stage at 67e433a (about 3.5 hours to
  GDS), had not finished when this README was written.
- A slew repair after detailed routing that routes only the changed nets
  among the kept wires does not work on this block: tried on run 26's
  database, the router's first iteration reached 1,375,227 violations at
  30% (run 27, section 2), as in run 20.
- Release 1.2's views, its `--record` and `--release` runs and one
  `make signoff` from an empty build folder at a single commit wait for
  a layout that passes.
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
| `signoff run signoff/kirkoswald_mmu_eco2.toml --release --out build/eco2/signoff_release` | the release bars on the built database, after `make signoff` |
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
