================================================================
Run 23: the scan enable in shift, and one clean make signoff
================================================================

Run 22 signed the block off, but on run 21's routed database with only the
ECO stage and the lanes run again. Run 23 leaves scan_en free in the shift
mode and builds the block with one ``make signoff`` from an empty build
folder at the resulting commit (ff5b924). The bench gained four checks
before the release run (section 3).

1. Scan enable in shift
=======================

Through run 22 the shift mode held scan_en at 1, so neither its tree nor
the capture cycle was timed in any mode. Run 15 had tried twice to leave it
free with the half-period budget, and both attempts failed on the crossing
bound of 1.111 ns that the locked limits set. The third attempt treats
scan_en as what it is on a tester: an input that changes only while both
clocks are stopped, between shift and capture. The shift SDC now leaves it
free, gives it no input delay, bounds it like the asynchronous resets and
takes its hold check off (``flow/sdc/ports_shift.sdc``). A static entry
for scan_en in shift lists it for the crossings check.

.. code-block:: text

   set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_en]
   set_false_path -hold -from [get_ports scan_en]

``signoff run --only timing,crossings`` on run 22's database passed all 9
checks:

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  slack        63 of 63 items passed
   PASS  constrained  26 of 26 items passed
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, scan_en
   Startpoint: scan_en (input port)
   Endpoint: u_lookup.u_hgc.u_tag_gate.u_icg
                                           0.2253   slack (MET)

The planned tree of 481 buffers meets the bound with 225 ps to spare at SS,
without repair. The capture paths are now timed at 100 MHz in shift as
well, and the shift mode's worst hold stays at +7.58 ps at FF, as in func. The half-period
budget itself is still not applied to scan_en, for the reason found in run
15.

2. make signoff from an empty build folder
==========================================

``make signoff`` ran in a fresh clone of ff5b924 with an empty build folder,
from 19:48 to 23:11 (3 h 22 min). CI on the same commit and bench runs
shared the cores during its first hour, so global route took 61 min and
detailed routing 59 min, against 51 and 50 in run 21. Every step passed
(exit 0), and the sign-off run ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   SIGNOFF PASS kirkoswald_mmu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF STEP PASS check-layout (274 s)
   SIGNOFF STEP PASS scan-shift (116 s)
   SIGNOFF STEP PASS reset-x-netlist (25 s)
   SIGNOFF STEP PASS ir-sustained (540 s)

Each stage's figures equal run 21's (tree, global route, detailed routing)
or run 22's (ECO stage, sign-off). The routed picture is the same file to
the byte. The rebuilt check compared the views committed from run 22 with
those built here from nothing and passed, so the committed views are what
the flow gives from the committed sources. Only the shift mode's setup
changed, with section 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - setup, func and mbist (ps)
     - +12.4 SS, +179.0 TT, +239.0 FF
     - +12.4 SS, +179.0 TT, +239.0 FF
   * - setup, shift (ps)
     - +846.7 SS, +929.1 TT, +970.5 FF
     - +225.3 SS, +466.0 TT, +590.8 FF
   * - hold, every mode (ps)
     - +29.32 SS, +18.04 TT, +7.58 FF
     - +29.32 SS, +18.04 TT, +7.58 FF
   * - core_clk skew, ``make check-layout`` (ps)
     - 67.6 SS, 60.6 TT, 58.4 FF
     - 67.6 SS, 60.6 TT, 58.4 FF
   * - port registers from the mean (ps)
     - 34.3 SS, 35.3 TT, 36.6 FF
     - 34.3 SS, 35.3 TT, 36.6 FF
   * - clock-pin slew at TT, worst signal slew (ps)
     - 55.2; 301.6 SS, 310.4 FF
     - 55.2; 301.6 SS, 310.4 FF
   * - SLVT share, final utilization
     - 5.0%, 59.1%
     - 5.0%, 59.1%
   * - IR drop, virus (88.68 mW)
     - VDD 1.01%, VSS 1.11%
     - VDD 1.01% (6.39 mV), VSS 1.11% (7.00 mV)
   * - IR drop, sustained (84.81 mW)
     - VDD 1.00%, VSS 1.05%
     - VDD 1.00%, VSS 1.05%
   * - timed endpoints, exceptions
     - 62,356, 14
     - 72,421, 15

The extra timed endpoints are the shift mode's capture paths and scan_en's
pins.

3. Bench
========

Eight mutants had survived since run 15. The bench now catches four of
them, with no change to the RTL:

* The tag macro's model can hold one read-data bit at 0
  (``+macro_fault=hgc_tag``, only in the 256x34 model). The regs run ends
  with a BIST run that must report exactly that macro, and reads BIST_CTRL
  and BIST_RESULT at done and after done falls (mutant 19).
* The latency run remaps and invalidates each way of 16 full host groups in
  turn, and the next lookup must refill the group once (mutant 23).
* The sweep run reads every page-walk cache row in both cycle phases after
  its fill (mutant 92), and drains held walks through a port that is ready
  30% of the time, checking that inv_ack follows the held response
  (mutant 20).

The first version of the BIST check found that fail and BIST_RESULT keep
the run's result after done falls, where the interface specification said
0. The specification was changed to the held result, and the RTL was left
as it is (review R25).

``signoff run --only design,bench,coverage,mutants`` on the new bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 11 (all): rtl/kmmu_clock_gate.v:12: ... scan_en stuck at 1 at pin SE of u_walks.walks[2].u_progress_gate.u_icg
           note: survivor 91 (control): rtl/kmmu_lookup.v:93: 'host_fill & last_beat' inverted, in the logic of u_lookup.u_hgc.tag_ce
           note: survivor 94 (control): rtl/kmmu_invalidate.v:188: u_inv.guest_type stuck at 1 in '~guest_type', in the logic of u_inv.poison_all
           note: survivor 100 (control): rtl/kmmu_mbist.v:169: bit 0 of a constant inverted in 'if (engine_idle) begin', in the logic of u_mbist.addr

The mutants check went from 26 of 30 and 16 of 20 to 29 of 30 and 17 of
20. From a reading of the RTL, not from a proof, none of the four
survivors changes a port. Mutant 11 only clocks a free walk's progress
registers, which are reloaded before use. Mutant 91 writes the tag macro
on every fill beat, with the same index and tag. Mutant 94 removes the
poison-all select, which the walk's restart flag and the valid-bit clear
already cover, so that logic looks redundant. Mutant 100 changes the BIST
address select in states where the address is 0. The new bench also
passed sign-off's gatesim (24 of 24 items) on run 22's netlists, which
run 23 repeats.

4. Release run
==============

In the project's checkout at 8af9ea4 with the documents of this run, with
build/ on run 23's build folder, ``make signoff`` skipped every stage and
ran the lanes with the new bench from 23:12 to 23:40. Every step passed
(exit 0):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS kirkoswald_mmu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its runs/signoff.csv equals the one of section 2 line for line, and the IR
maps that ``scripts/ir_map.py`` draws from its voltage files equal run 22's
to the byte, so the committed maps stand for run 23. Mutants are 29 of 30
and 17 of 20, coverage 99.77% of lines and 99.75% of branches.

``signoff run signoff/kirkoswald_mmu.toml --release`` then ran in the same
checkout at 3095945, which commits this record's first version and
runs/signoff.csv, from 23:41 to 00:16 on 8 threads, beside CI on a clean
clone of the same commit (14 of 14 passed):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kirkoswald_mmu: 30 passed; not applicable: frozen, antenna, levels, faults

5. What was not done
====================

The port slew of scan_out[5] is 328.5 ps at SS and 318.1 ps at FF with a
10 fF load (OpenSTA with sign-off's extraction of run 22's database, func
SDC). Sign-off does not judge port slew, and nothing was changed. The
ECO stage still swaps threshold voltages only. The four surviving mutants
and the redundant poison-all logic stay as they are in the frozen RTL.
