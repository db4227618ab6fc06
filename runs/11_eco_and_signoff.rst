==============================================================
Run 11: ECO, fill, GDS and the first whole sign-off run
==============================================================

1. Setup
========

The stages through detailed routing are those of run 10 (placement at
1934164, tree at 22d8f85, routing at 5043e43), reused from their saved
databases. This run changed and ran only the ECO, fill and stream stages
(commits d8c7f61 and 9fbc91e), then ``make signoff-run`` (the whole
``signoff run`` with ``--record``, 8 threads), ``make ir-sustained``,
``make check-layout``, ``make check-layout-bad``, ``make views``,
``make scan-shift``, ``make scan-shift-bad``, ``make reset-x-netlist`` and
``make reset-x-netlist-bad``, one after another on the same final database.

2. ECO stage
============

Three tries on the routed database of run 10:

- With incremental global routing as written in run 10, ``repair_timing``
  stopped with RSZ-0074 (clone27709's output net: the router's route reaches
  1 of its 11 loads). Leaving out gate cloning and running a fresh global
  route first changed nothing: the net already exists in the database, and
  on a routed design ``repair_timing`` forces the routed parasitics source,
  whose buffer trees come from the global routes.
- Slew repair with the placement source (Steiner trees), then setup repair
  without rebuffering or cloning, then hold repair, ran through. Removing
  only the touched nets' wires then made the detailed router route every net
  from its guides over the old wires (track assignment over all nets,
  1,109,298 violations at 30% of the first iteration); that run was stopped.
- Final form: every signal net's wires are removed after the repairs, and
  the whole block is routed again from the guides.

.. code-block:: text

   eco: 175 slew violations before repair
   [INFO RSZ-0038] Inserted 48 buffers in 43 nets.
   eco: 10 slew violations after repair_design
   [INFO RSZ-0051] Resized 16 instances: 1 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0032] Inserted 501 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:18:19, elapsed time = 02:04:27, memory = 28309.83 (MB), peak = 32742.22 (MB)
   eco slow: worst slack max -17.05
   eco fast: worst slack min 4.38

The fill stage then stopped with DPL-0050 (no filler for LVT rows); with
the R, L and SL filler pairs it ran, and the GDS was streamed.

3. Results
==========

OpenROAD's extraction (stage report sessions) and sign-off, WNS in ps:

======================  ====================  ====================
                        Setup SS              Hold FF
======================  ====================  ====================
routed, run 10          -45.9 (TNS -2,051)    -19.6 (TNS -368)
after ECO (OpenROAD)    -17.1 (TNS -126)      +4.4
after ECO (sign-off)    -34.1 func, mbist     +4.4 func, shift
======================  ====================  ====================

Sign-off, worst slack in ps by mode and corner (``signoff run``, final
database of this run):

=======  ==========================  ==========================  ==========================
Mode     SS setup / hold             TT setup / hold             FF setup / hold
=======  ==========================  ==========================  ==========================
func     -34.1 / +28.8               +122.1 / +21.4              +200.6 / +4.4
mbist    -34.1 / +28.8               +122.1 / +21.4              +200.6 / +9.0
shift    +828.4 / +28.8              +919.2 / +21.4              +967.7 / +4.4
=======  ==========================  ==========================  ==========================

The verdict line:

.. code-block:: text

   SIGNOFF FAIL kirkoswald_mmu (not signed off): 7 passed; failed: crossings, placement, macros,
   grid, routing, antenna, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record;
   open: gatesim, equiv, rtl, structure, power, ir, slack, clocks, electrical

Every "failed" check above failed only on its pending row, which was stale
("nothing fails under the pending row: remove the row"); their own items
passed, and the rows are removed. structure failed on three [[allow]] names
that no longer match (scan ports, and l2_req_data[55], which WALKS = 10
uses); with those names removed, ``signoff run --only structure`` passed 7
of 7 items on the same netlist. The open checks and their figures are in
``signoff/pending``.

Other figures of this run: die 258.0 x 161.25 um (41,602.5 um2); cell area
9,390 um2; final utilization 58.7% outside the keep-out, fillers left out
(check-layout); SLVT 757 of 67,674 cells (1.1%); wire 682,024 um, 800,505
vias; core_clk skew over 9,738 register and macro clock pins 127.3 ps (SS),
128.6 ps (TT), 131.0 ps (FF) against 80; cfg_clk 22.4 ps (SS). Scan shift
on the final netlist: 17 of 17 chains; reset check on the final netlist
passes; both fail on their bad inputs. check-layout-bad fails every planted
fault. The views (LEF, netlist, one SPEF and one Liberty per corner, each
corner in its own session) were written.

4. Diagnosis
============

Functional failure of the final netlist. gatesim passes on the synthesised
netlist and fails on the final one (test=virus: rpn bit 22 wrong; test=
invalidate and sweep: L2 reads that match no walk), and equiv finds 44
registers that differ. Running ``signoff run --only equiv`` on each saved
database (``-D layout=...``) placed the change: 2_5_scan and 3_2_placed
pass, 4_1_cts, 5_2_route and 6_final fail with the same 44 registers. A
dump of every cell input, resolved through buffers, showed two loads on
other flops after the tree stage (load_slew18373 read u_way_6.entry[49]
instead of u_way_3.entry[66]). The cause is the tree stage's scan
re-order (``flow/scan_restitch.tcl``):

- The tail sink was found by walking back from scan_out through buffers.
  Placement repair had put buffers there that also drive functional logic,
  and moving such a buffer's input to the new tail rewired that logic.
- Where the port itself was the sink, the port left a net named after it.
  Written as Verilog, that net is the port, so the old tail's functional
  loads read the new tail (``load_slew18374 (.A(scan_out[2]))`` in
  6_final.v). The database itself is consistent, so LVS (traced from the
  GDS) passes.

Both are fixed: the walk stops below a buffer whose output has other loads,
and a port's old net is renamed before the port moves. On the tree
database rebuilt with the first fix, equiv still found 11 registers
(the second cause); the record of the second fix's tree database is in
section 6.

Setup at SS: the worst path is now an input budget path, miss_req_valid to
the walk contexts' gppn registers (-34.1 ps): 445 ps of input delay from the
mean register arrival, six gates, then a 26-load buffer whose OA211 load
takes 217 ps, captured on a gated leaf 64 ps ahead of the launch leaf.

Clocks: port registers up to 83 ps from the mean (limit 55.6 ps) and a
clock-pin slew of 141.5 ps at TT (limit 60 ps). Leaves of 30 sinks over up
to 60 um leave slow edges, and an upper net (clknet_4_4__leaf_core_clk_regs,
13 leaf drivers) reaches 308 ps of slew; the leaves under it and under
wire18434 (the tree's own wire repair buffer) are the late ones (means 437
and 460 ps against 391). Leaf balancing at the median cannot speed them.

5. Trial of leaf balancing to a fixed high target
=================================================

On a copy of the placed database (build folder outside the repository,
4 threads), leaf balancing with its target at the 95th percentile of round
1 (430.8 ps) instead of the median: 1,072 buffers, leaf means 422.8 to
447.1 ps; tree stage SS setup -0.04 ps, FF hold -10.5 ps (against -29.2 ps
at the median). At global route: SS setup -124.8 ps (the walk id path,
launched on a late leaf, with a 232 ps cloned-gate stage), FF hold -17.7 ps
(against -33.8 ps). A first form with a moving target ran away (4,108
buffers, leaf means 530 to 549 ps) and was dropped. Not adopted: the tree
needs smaller leaves and slew repair on its upper nets first.

6. Check of the scan re-order fix
=================================

The tree stage of commit 2b63b8c (tree session writing 4_0_tree.odb, repair
in a session of its own) was run on a copy of run 10's placed database
(8 threads), and ``signoff run --only equiv -D layout=...`` judged each
database against the synthesised netlist:

==================================================  ==============================
Database                                            equiv registers item
==================================================  ==============================
4_1_cts, run 10 (old re-order)                      44 of 9,974 differ
4_0_tree, tail walk fixed, port nets not renamed    11 of 9,974 differ
4_0_tree, both fixes (2b63b8c)                      pass
4_1_cts, both fixes (2b63b8c)                       pass
==================================================  ==============================

The repaired tree read -11.6 ps setup at SS (TNS -134) and -19.7 ps hold at
FF (TNS -482) in the stage's report sessions, against -2.2 and -29.2 ps in
run 10. These databases were copied into the project's build folder, so
the next run starts at global routing; routing, ECO, fill and the whole
sign-off run have not been run on them.
