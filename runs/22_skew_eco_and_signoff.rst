=====================================================
Run 22: the skew round of the ECO stage, and sign-off
=====================================================

Run 21 passed sign-off, but its core_clk skew at SS was 89.8 ps against
the specification's 80 ps (run 21, section 4), so ``make signoff`` failed
on the project's own layout check. Run 22 adds a skew round to the ECO
stage and signs off the result. It reuses run 21's build folder, copied,
so every stage up to detailed routing is run 21's. Those stages' inputs
are unchanged, and make skipped them.

1. The skew round
=================

The skew round runs first in the ECO stage, on the routed database with
its extracted wires (c4617f0). It walks the core_clk tree from the port,
notes the earliest and latest sink below each clock buffer and gate, and
swaps threshold voltages only, so that no wire changes. A buffer whose
sinks all arrive after the median, one of them more than 35 ps after it,
goes one step faster (R to L, L to SL). A buffer whose sinks all arrive
before the median, one of them more than 35 ps before it, goes one step
slower. Only the topmost such buffer of a branch is swapped. The rounds
stop at a spread of 70 ps at the slow corner with the SDC's 5% late
derate, about 67 ps without it. The setup and hold rounds that follow now
leave clock cells alone, and the hold rounds extract again after each
round.

.. code-block:: text

   eco: skew round 1, core_clk 428.2 to 508.4 ps (80.2 ps) over 9803 sinks, median 464.8
   eco: skew round 1, 3 clock buffers swapped
   eco: skew round 2, core_clk 428.2 to 499.1 ps (70.9 ps) over 9803 sinks, median 464.7
   eco: round 1, 2707 of 2841 cells on paths under 10 ps swapped to SLVT, 0 nets without wires
   eco: hold round 1, 138 of 181 cells on paths under 12.0 ps of hold slack made one step slower
   eco: hold round 2, 28 of 48 cells on paths under 12.0 ps of hold slack made one step slower
   eco: hold round 3, 1 of 12 cells on paths under 12.0 ps of hold slack made one step slower
   eco: 0 slew violations after repair, 3356 SLVT cells

With the extraction after each hold round, the session's own setup figure
stays at +12.35 ps. Run 21's session, which did not extract again, had
read -1,429 ps.

The project's layout check (``make check-layout``) before and after:

.. list-table::
   :header-rows: 1

   * - core_clk skew (ps)
     - SS
     - TT
     - FF
   * - run 21
     - 89.8
     - 71.3
     - 61.3
   * - run 22
     - 67.6
     - 60.6
     - 58.4
   * - limit
     - 80
     - 80
     - 80

2. Sign-off
===========

``make views`` at c4617f0 ran the ECO stage, fill, the GDS and the views
from 17:13 to 17:35. The LEF and the three Liberty models were then
committed (39c25ab), and ``make signoff`` at 39c25ab skipped every stage,
since no input had changed, and ran its lanes from 17:35 to 17:59. Every
step passed (exit 0), and the sign-off run (24 min on 8 threads) ended:

.. code-block:: text

   SIGNOFF PASS kirkoswald_mmu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   PASS  clocks      slew/func/TT: 55.165 ps (at most 60); port_skew/func/SS/core_clk: 0.03431 ns (at most 0.05555)
   PASS  electrical  slew/func/SS: 0 pins over; worst place17879/A 0.3016 ns (at most 0.32)
   PASS  ir          drop/VDD 1.0137 %, drop/VSS 1.1117 % (at most 2.4)

The figures of record, against run 21:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - setup, func and mbist (ps)
     - +12.4 SS, +180.4 TT, +239.9 FF
     - +12.4 SS, +179.0 TT, +239.0 FF
   * - setup, shift (ps)
     - +846.7 SS
     - +846.7 SS
   * - hold, every mode (ps)
     - +28.36 SS, +19.09 TT, +4.39 FF
     - +29.32 SS, +18.04 TT, +7.58 FF
   * - core_clk skew, ``make check-layout`` (ps)
     - 89.8 SS (fails), 71.3 TT, 61.3 FF
     - 67.6 SS, 60.6 TT, 58.4 FF
   * - port registers from the mean (ps)
     - 43.2 SS, 41.1 TT, 39.7 FF
     - 34.3 SS, 35.3 TT, 36.6 FF
   * - clock-pin slew at TT (ps)
     - 55.2
     - 55.2
   * - worst signal slew (ps)
     - 301.6 SS, 310.4 FF
     - 301.6 SS, 310.4 FF
   * - SLVT share
     - 5.2% (3,499 of 67,730)
     - 5.0% (3,356 of 67,730)
   * - power, virus workload (mW)
     - 88.70
     - 88.68
   * - IR drop, virus
     - VDD 1.01%, VSS 1.11%
     - VDD 1.01% (6.39 mV), VSS 1.11% (7.00 mV)
   * - IR drop, sustained
     - VDD 1.00%, VSS 1.05%; 84.83 mW
     - VDD 1.00% (6.28 mV), VSS 1.05% (6.62 mV); 84.81 mW

The worst drops are at u_lookup.u_pwc.pwc_tag.u_macro (VDD, 38.5, 87.2 um)
and clkbuf_5_7_0_core_clk_regs (VSS, 122.0, 29.2 um) for the virus
workload, and at pwc_tag (VDD) and place15752 (VSS, 31.4, 88.0 um) for the
sustained one. Scan shift passed through all 17 chains of the final
netlist, the four-state reset check passed on it, and gatesim passed 24
of 24 items, BIST among them.

What was not done. The rebuilt check compares the views built in this
run with views copied from the same build, so it shows nothing here. Run
21 showed that the flow gives the same views from the same inputs (its
trial's views passed against its own). Neither this run nor run 21 is
one ``make signoff`` at one commit from an empty build folder all the
way to SIGNOFF PASS: run 21 was, but failed the skew check, and run 22
reran only the ECO stage and the lanes on run 21's routed database. The
lock check is not applicable in a clone outside the project's folder, and
it passes in the project's own checkout (the release run, section 3).

3. Release run
==============

``signoff run signoff/kirkoswald_mmu.toml --release`` ran in the project's
own checkout at c85a62f (which adds this run's runs/signoff.csv to
39c25ab), on run 22's build folder, from 18:00 to 18:26 on 8 threads:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS kirkoswald_mmu: 30 passed; not applicable: frozen, antenna, levels, faults

The configuration lists no [[fault]], freezes nothing and has no hardened
macro, and the kit has no antenna rules, so those four checks had nothing
to judge.
