============================
Kirkoswald-MMU design review
============================

Each row below is a fault found in the architecture plan by working a concrete
case through it, or (R25) by a bench check against the interface
specification, with the fix now in the plan, the run that covers it and where that run stands.
Rows E1 to E11 were found in the same way in the plan of ECO 1 (release 1.1,
the page-walk cache off control and the scan_out[5] drive), before its RTL
patch. E1 to E5 concern the method of the change and E6 to E11 its function.
Rows F1 to F5 are faults of releases 1.0 and 1.1 found by tests at the ports
against the requirements and the specifications. Release 1.2 mends them.

.. list-table::
   :header-rows: 1
   :widths: 5 22 22 8 25 15 10

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - INDEX, READ and COMPARE were one cycle apart from the plan's timing.
     - With an address register before each macro, a host-only hit answers in
       cycle 7 and a best-case walk takes 73 cycles (9.1 cycles per
       translation). Without it, the next lookup overwrites the key before
       COMPARE.
     - serious
     - The INDEX logic drives the macro pins directly, the key is registered
       again beside the capture registers, and the INDEX path (about 700 ps)
       is budgeted.
     - +test=latency, +test=sustained, placed timing of the INDEX path at SS
       (flow run)
     - passes: host hit in 6 cycles (+test=latency, commit 61addc5); INDEX path +369 ps at the WALKS = 8 trial placement, ideal clocks
   * - R2
     - BIST started in traffic collided with walks and L2 returns.
     - Walks keep issuing into macro pins that March C- drives, and a group
       read returns beats that can be neither refused nor written.
     - serious
     - A start request holds miss_req_ready low, and the run begins only with
       the walk table empty and no L2 read outstanding. Invalidations are
       acknowledged during the run, and every valid bit is clear after it.
     - +test=mbist
     - passes (+test=mbist, commit 61addc5)
   * - R3
     - A restarted walk could reuse its L2 id while its old read was out.
     - Walk 3 restarts, misses again and sends a second read with id 3. The old
       beats then fill the group after the acknowledge or land on the wrong
       step. Reads sent before a core reset did the same.
     - serious
     - A restarted walk sends no new read until the old read's last beat has
       arrived and been dropped. core_rst_n also resets the L2 side.
     - +test=invalidate, +test=core_reset
     - passes (+test=invalidate, +test=core_reset, commit 61addc5)
   * - R4
     - A response held by back-pressure escaped an invalidation.
     - A host-only hit waits with miss_rsp_ready low while an invalidation
       clears its entry, and the stale translation is delivered after inv_ack.
     - serious
     - The match covers the waiting response, inv_ack waits until it has been
       taken, and the requester applies the invalidation to any response taken
       before inv_ack.
     - +test=invalidate
     - passes (+test=invalidate, +test=sweep, commit 61addc5)
   * - R5
     - A reset of one domain started BIST through the toggle synchronizer.
     - After one run both toggles are 1. cfg_rst_n alone clears the cfg toggle
       and the core starts BIST in traffic, or core_rst_n alone clears the core
       copy and BIST starts just after reset.
     - serious
     - A level request and a level done, idle on both sides at reset. The core
       starts only on a request that is high while done is low and that it has
       sampled low since its own reset.
     - +test=core_reset, +test=cfg_reset, +test=resets
     - passes (+test=core_reset, +test=cfg_reset, +test=resets, commit 61addc5)
   * - R6
     - core_rst_n alone lost the configuration.
     - The core's base and size reset to 0 while the cfg registers kept their
       values, so the first walk after reset read the host table at address 0.
     - serious
     - The master copy is in the cfg domain. After a core reset the core asks
       for a reload and holds miss_req_ready low until it completes, and a cfg
       reset alone leaves the core's copies in use.
     - +test=core_reset, +test=cfg_reset
     - passes (+test=core_reset with seeds 1 to 8 and +test=cfg_reset, commit 59fdc83; seeds 3, 5 and 6 failed before it, run 07)
   * - R7
     - Oldest-first scheduling could lose fill beats.
     - Beat 0 waits while an older walk takes the slot, and beat 1 overwrites
       it. With buffering instead, a lookup between beats saw a half-written
       group under the old tag and raised a false host fault.
     - serious
     - A group's four beats take four consecutive slots, reserved from a
       registered beat valid, and tag and valid bits are written with the last
       beat.
     - +test=random, and the fill order checker (``make r7-check``), bound
       into kmmu_lookup, which stops a run when a lookup reads an index
       between the first and the last beat of a fill into it
     - every bench run passes with the checker bound, and it fires on
       tests/cases/r7_fill_bad.patch (``make r7-check-bad``, in CI). The
       checker runs outside sign-off's bench, which refuses a bind into the
       design
   * - R8
     - An invalidated group still matched its tag and gave a false host fault.
     - After the group's valid bits were cleared, the next lookup matched the
       unchanged tag, found no valid entry and faulted instead of refilling.
     - serious
     - A hit needs tag, entry valid bit and key. A host fault needs a tag match
       with all eight valid bits set and no key match, and anything else
       refills. A host invalidation probes the group and clears only the
       matching entry.
     - +test=invalidate
     - passes (+test=invalidate, commit 61addc5)
   * - R9
     - The IR budget did not hold over the host bank.
     - With VDD and VSS alternating on the 50 um array, each rail has one bump
       per 5,000 um2, and the bank at about 2.4 W/mm2 reads 2.6% to 4%
       against 2.4%.
     - serious
     - The checkerboard stays, since the bump pitch is required. The M7 to M9
       straps over the bank are sized from an IR run on the first placement
       with the macro currents, before the outline is frozen.
     - +test=virus for activity, IR run at the first placement (flow run),
       sign-off ir check at every later run
     - passes: the grid was sized from the measured virus current (run 14), and sign-off's ir check reads 1.01% on VDD and 1.11% on VSS for the virus workload against 2.4% (run 22)
   * - R10
     - The response fields were not defined.
     - The fields did not fill 80 bits, and faults had no encoding.
     - minor
     - tag, status, perm, rpn and gppn fill the 80 bits.
     - +test=random (every field checked against the model)
     - passes (every field checked in every run, commit 61addc5)
   * - R11
     - PWC entries carried no partition identity.
     - Two partitions running the same ctx would share PWC entries.
     - minor
     - ctx is unique on the core across partitions, and a partition
       invalidation clears every PWC entry.
     - +test=random, +test=invalidate
     - passes (+test=invalidate, commit 61addc5)
   * - R12
     - The compare-stage budget was optimistic.
     - SDFHx1 clock to output at SS is about 75 ps in LVT, and the farthest
       capture flop is about 115 um from the centre.
     - minor
     - The budget now reads 435 ps of 1,111.
     - placed timing of the compare stage at SS (flow run)
     - compare stage +149 ps at the WALKS = 8 trial placement, ideal clocks; not yet broken out at WALKS = 10
   * - R13
     - Utilization had two definitions.
     - The plan's 52% excludes the keep-out, while sign-off's utilisation_pct
       divides by the whole core and reads about 3 points lower.
     - minor
     - The project's own script measures the plan's definition, which gives the
       smaller die.
     - floorplan check in CI (flow run)
     - passes: the floorplan check runs in CI and reads 52.5% against 52% within 3 points (CI of commit ca9a074)
   * - R14
     - A page added to a full cached group faulted for ever.
     - The hypervisor adds a page to a group whose eight cached entries are all
       valid. Every lookup finds a full group with no match and faults, and the
       cached copy is never refreshed.
     - serious
     - A host step refills its group once before it can fault (the fetched
       flag), so the fault needs a full group with no match in data fetched
       for that same step.
     - +test=random
     - passes (+test=invalidate, +test=counterexamples, commit 61addc5)
   * - R15
     - A refill made deleted entries valid again.
     - An entry is deleted in memory and invalidated. A neighbour's miss
       refills the group and sets all eight flop valid bits, and the deleted
       entry hits again.
     - serious
     - The entry's own valid bit is kept in the macro and is part of every
       match. The flop valid bits only mean that the cached copy is current.
     - +test=invalidate
     - passes (+test=invalidate, commit 61addc5)
   * - R16
     - A walk that used a since-evicted host entry was not restarted by its
       invalidation.
     - A walk translates a table page, another walk's fill evicts that group,
       and a host invalidation of the page then finds no cached entry to tie
       to the walk, which finishes with the old pointer.
     - serious
     - Each walk keeps the gppn of every host step and the invalidation
       compares against those pages directly.
     - +test=invalidate
     - passes (+test=invalidate, commit 61addc5)
   * - R17
     - PWC levels evicted each other in the lowest 1 GB.
     - For a vpn below 1 GB the level-4 and level-3 prefixes are both 0, so
       both levels use PWC index 0 and each walk misses one of them.
     - serious
     - The index is XORed with a constant for each level (8'hA5 at level 4,
       8'h5A at level 3).
     - +test=sustained
     - passes: 8.999 cycles per translation at low addresses (+test=sustained, commit 61addc5)
   * - R18
     - A second core reset during the reload could release the core with
       values from before a register write.
     - A core reset at its minimum length falls while the reload transfer of
       an earlier core reset is in flight, and HPT_SIZE is written during it.
       After the reset the core captures the transfer still held for the
       earlier reload request, whose reload mark releases it, and the written
       value follows in the next transfer after miss_req_ready has risen.
     - serious
     - Only the second transfer captured after a core reset releases the core.
       It starts after the first one's request has fallen, so it carries every
       write acknowledged before the release of core_rst_n. The reload mark
       bit is removed.
     - +test=resets (its reload sweep, which also runs alone as +test=reload_race)
     - fails at commit 55dd889 (33 of 190 reload points, offsets 18 to 46 and 51 to 54, kept in tests/cases); passes with the fix, 0 of 260 points (run 15)
   * - R19
     - Walks whose host groups share a cache index could evict each other
       without end.
     - Walk A's group fill ends, and walk B's fill at the same index takes the
       next four slots before A's repeated lookup. A misses and refills
       again, and the same can then happen to B, so the number of refills has
       no bound.
     - serious
     - Each fill beat is compared with the key of the walk that read the
       group, and the host step ends with that walk's own entry, or a host
       fault, without a second lookup. A host step reads its group at most
       once between restarts, and a walk completes within 443 + 9D cycles at
       WALKS = 10 (Kirkoswald-MMU specification, section 7.4).
     - +test=counterexamples (its index conflict rounds, which also run alone as +test=index_conflict), and the pipeline_conflict runs of ``make model``
     - fails at commit 55dd889 (a walk took 3,591 cycles and 63 refills against a bound of 1,466 and 20); passes with the fix, at most 1 refill a walk, worst walk 57 cycles (run 15)
   * - R20
     - miss_req_valid reached the walk clock-gate enables and the progress
       load selects through about eight gate levels.
     - The request gate and progress gate of each walk were enabled by the
       accept term (miss_req_valid, miss_req_ready and the walk's allocation
       bit), and the same term had first priority in the D multiplexer of
       about 3,600 progress and age-matrix flops. The gate's clock pin is
       about 300 ps earlier in the tree than the flops it drives, so setup
       failed at the enable and at the D pins in the routed timing at SS.
     - serious
     - The lowest free walk loads the request in every cycle, its gates are
       enabled from its registered state, and the age matrix marks it the
       youngest in every cycle. Only the walk state takes the accept term.
     - every bench run; routed timing at SS (flow run)
     - bench passes (run 15); timing at global route in run 15
   * - R21
     - inv_page drove about 60 compare loads per bit from the north strip.
     - inv_page[31] to u_walks.rsp_hold failed setup by 35.6 ps in run 12,
       through a 31-load BUFx10 and an XNOR2 on a wire from the invalidation
       port's registers to the west band.
     - serious
     - A second page register, walk_page, loaded like inv_page and without
       reset, feeds only the walk table, so it is placed beside its loads.
     - +test=invalidate, +test=sweep, +test=counterexamples; routed timing
       at SS (flow run)
     - bench passes (run 15); timing at global route in run 15
   * - R22
     - Port valid bits enabled wide registers.
     - l2_rsp_valid enabled the 256-bit beat register r1, and inv_valid (in
       the capture term) the 57 bits of the invalidation registers. Both
       failed setup at the D pins in the routed timing at SS.
     - minor
     - r1's data loads in every cycle, and the invalidation fields in every
       idle cycle. Neither is read at those times.
     - every bench run; routed timing at SS (flow run)
     - bench passes (run 15); timing at global route in run 15
   * - R23
     - The COMPARE stage's way select was a priority chain after the match
       bits.
     - Each way's select needed the OR of every lower match before the 8-way
       AND-OR of the real page number, and the path from a way's capture
       register to res_rpn failed setup in the routed timing at SS.
     - minor
     - A tree of two-way selects picks the lowest matching way in three
       levels. The fields of a lookup without a hit change but are unused.
     - +test=latency, +test=virus, +test=invalidate; routed timing at SS (flow
       run)
     - bench passes (run 15); timing at global route in run 15
   * - R24
     - The valid-row read was a shifter on the INDEX register.
     - The path from read_index to each way's key_valid capture flop failed
       setup in the routed timing at SS.
     - minor
     - The row is read by two AND-OR levels of decoded index lines.
     - every bench run; routed timing at SS (flow run)
     - bench passes (run 15); timing at global route in run 15
   * - R25
     - The interface specification had fail and BIST_RESULT read 0 while done
       is 0, and the cfg-side copies did not.
     - After a run that finds a failing macro, start is written 0 and done
       falls. BIST_CTRL then reads 0x200 and BIST_RESULT the fail map, and
       both keep these values through the next run until its done. No bench
       run had made BIST fail before, so no check saw it.
     - minor
     - The specification now states the held result, loaded while done is 1
       and cleared only by cfg_rst_n. The RTL was left as it is, because the
       result is read with done at 1 in every sequence that the integration
       notes give, and a change would have rebuilt the released layout.
     - +test=regs +macro_fault=hgc_tag (a read-data bit of the tag macro held
       at 0 in the bench's model; BIST_CTRL and BIST_RESULT at done and after
       done falls)
     - bench passes (release run of run 23)
   * - E1
     - Changed-net routing on this block had blown up three times.
     - 746 unwired nets gave 1.2 million router violations at 30% of the first
       iteration, and a 2-net change had not converged, so the plan's routing
       step would miss from the start.
     - serious
     - A routing trial with the scan_out[5] buffer alone, run to convergence in
       a session that extracts nothing, compares held-wire routing from the DEF
       with the plain incremental route. The fallback is a detailed reroute on
       the kept global-route guides, not a new global route.
     - ECO 1 routing trial (run 24); ECO 1 route and sign-off (runs 24, 25)
     - trial: the held-wire route converged (2, then 0 violations) and the
       incremental one did not (run 24). The held-wire route of the whole
       change failed sign-off routing and LVS (run 24), and ten rounds with
       the router's checker stalled at about ten corner-spacing markers (run
       25). The fallback, a detailed reroute of every net on the kept
       guides, ended with 0 router violations, and sign-off's routing, drc
       and lvs pass (run 25)
   * - E2
     - A port-slew item judged on release 1.0 would fail its own make signoff.
     - The item fails above 320 ps, and release 1.0's scan_out[5] reads 328.5
       ps at SS.
     - minor
     - The item judges the ECO's database. Release 1.0's database is its
       planted failing input, run as an expected failure.
     - make eco1-check-layout and make eco1-check-layout-bad
     - passes: release 1.0 fails the item at SS with 328.5 ps, ECO 1 passes it
       at every corner (run 24)
   * - E3
     - A thirteenth bench run would fail the design check.
     - A run of its own for pwc_off = 1 makes thirteen runs, over the twelve
       allowed, and the locked regs run expects 0x01C to read 0.
     - minor
     - The new cases go into the existing runs, the sustained run prints a
       second FIGURE, and the bench patch takes 0x01C off the reserved list.
     - bench of ECO 1 (signoff/kirkoswald_mmu_eco1.toml)
     - passes: 16 of 16 bench items (run 24)
   * - E4
     - The ECO's goals and frozen items would count more than the change.
     - nets_rerouted also counts neighbours that the router moves and nets
       cleared for DRT-1231, and an upsized start cell that moves fails frozen
       placement.
     - minor
     - The bounds are derived from the trial and the chosen method, and a
       resized start cell keeps its footprint or is listed with its reason.
     - frozen and goals of ECO 1
     - goals set at 83 cells added and 220 nets rerouted, with their derivation
       in the configuration (run 24)
   * - E5
     - CI ran mutants and coverage only on the locked base.
     - The RTL that changes is the patched copy, so its new lines and mutants
       were never judged in CI.
     - minor
     - CI runs mutants and coverage on the ECO configuration, and the base's
       leave CI.
     - CI (make ci)
     - CI passes 17 of 17 (e80b102, run 24)
   * - E6
     - A CTRL write after a cfg reset alone loads the reset HPT values into the
       running core.
     - The core runs with a nonzero hpt_base and pwc_off = 1, and cfg_rst_n
       alone is asserted. CTRL then reads 0, and software clears it in traffic.
       The transfer carries hpt_base 0 and hpt_size 8, and host misses read the
       wrong table.
     - serious
     - In release 1.1 a software rule: the HPT registers are written again
       before CTRL. A synchronizer of its own for pwc_off was not taken,
       because the change requires CTRL to travel in the configuration transfer
       under its reload rules. From release 1.2 the design holds the transfer
       (F1).
     - +test=cfg_reset: HPT restored, then CTRL written in traffic, every
       translation against the reference model; in release 1.2 also CTRL
       written first after a cfg reset alone (F1)
     - passes (run 24; release 1.2 bench, run 26)
   * - E7
     - No rule at the ports could fail a wrong pwc_off.
     - An engine that stops PWC fills while pwc_off is 1, skips guest
       invalidations while it is 1, or loses it on the reload after a core
       reset gives the same translations, so a bench that checks only
       translations passes it.
     - serious
     - The specification gives exact entry reads per walk with the bit at 1,
       and the leaf read alone after a clear when the entries were filled while
       it was 1. It also states that the flag gates only the hit test.
     - +test=random (entry reads by class), +test=invalidate (guest
       invalidation while off, then clear), +test=resets and +test=cfg_reset
       (warm-up and repeat walk after each reset)
     - passes (run 24)
   * - E8
     - The outcome table required an invalidation after every configuration
       write.
     - A CTRL write is a configuration write, and the row told the requester to
       stop misses and invalidate, while the specification says pwc_off needs
       neither. The window in which the outcome is free was not given.
     - minor
     - The row now covers the HPT registers, and a CTRL row gives the free
       window, from the first cycle of reg_req to 10 cfg_clk cycles after
       reg_ack.
     - +test=random
     - passes (run 24)
   * - E9
     - The rate with pwc_off = 1 was not derived.
     - Each walk needs 4 entry reads of 4 beats, so the L2 return bus allows
       one translation every 16 cycles, not about 12 as three more reads
       suggest.
     - minor
     - The specification derives the 16-cycle bound. The second FIGURE of the
       sustained run has no target.
     - +test=sustained (sustained_interval_pwc_off_cycles)
     - passes: 16.051 cycles with pwc_off at 1 (run 24)
   * - E10
     - The plan said that response order was unchanged.
     - With pwc_off = 1 a host-only request accepted at cycle 80 is answered
       before a nested walk accepted at cycle 0.
     - minor
     - The specification says the bit changes no translation or fault, and
       responses keep the any-order rule.
     - +test=random and +test=sustained (scoreboards match by tag)
     - passes (run 24)
   * - E11
     - The new flops change scan chain lengths and polarity.
     - One flop added to a core chain shifts its output by a cycle and inverts
       it, and two added to chain 16 lengthen it by two, so release 1.0's chain
       data fails.
     - minor
     - The integration notes give release 1.1's chains, and the shift
       simulation traces the chains from the ECO netlist.
     - scripts/scan_shift.sh on the ECO netlist
     - passes: 17 of 17 chains, chain 13 at 613 and chain 16 at 246 flops (run
       24)
   * - F1
     - After a cfg reset alone the first write of the rewrite sends the reset
       values of the registers not yet written, and the running core hashes
       with them.
     - A group is cached, cfg_rst_n is low for 40 ns alone, HPT_BASE_LO is
       written, the host entry is removed and invalidated, and the other two
       HPT registers are written. The probe cleared another index, so the
       removed page still translates. With walks in flight, 84 of 129
       responses were host faults or wrong translations at WALKS = 10.
     - serious
     - After a cfg reset a write-started transfer, and a reload behind it, is
       held until HPT_BASE_LO, HPT_BASE_HI and HPT_SIZE have each been written
       since the reset (kmmu_cfg_regs, hpt_written).
     - +test=cfg_reset: the rewrite in three orders with walks in flight, two
       rounds with CTRL first, and a host entry removed in three partial
       rewrites
     - passes on release 1.2, fails on 1.1 (release 1.2 bench, run 26;
       sign-off bench of run 29)
   * - F2
     - A pending BIST run is not cancelled by a cfg reset alone or a write of
       start = 0.
     - A group read held at the L2 port keeps the engine busy, start is
       written 1, then 0 or a cfg reset follows. miss_req_ready stays low, and
       the run starts once the engine is idle, clearing every valid bit.
     - serious
     - STATE_WAIT returns to STATE_IDLE and clears pending while the start
       request is low (kmmu_mbist).
     - +test=mbist: 8 cancels by start = 0 and by cfg resets of 40 to 80 ns,
       pending for 5 to 300 cycles
     - passes on release 1.2, fails on 1.1 (release 1.2 bench, run 26;
       sign-off bench of run 29)
   * - F3
     - STATUS reads 0 at the first reg_ack after a cfg reset.
     - With STATUS at 3, cfg_rst_n is low for 40 to 80 ns alone and STATUS is
       read from the first cycles after the release.
     - minor
     - The STATUS synchronizers (u_config_loaded_sync, u_core_up_sync) carry
       core-domain levels and take no cfg reset.
     - +test=cfg_reset: 12 reads after resets of 40, 63 and 80 ns
     - passes on release 1.2, fails on 1.1 (release 1.2 bench, run 26;
       sign-off bench of run 29)
   * - F4
     - Each reset asserts asynchronously into flops that take it
       synchronously.
     - core_rst_n falls close to a core_clk edge. The synchronized reset falls
       at once and reaches about 3,100 register endpoints through a tree of most
       of a cycle, so some flops, the port flops among them, see it inside
       their setup and hold window at that edge while their neighbours do not.
     - serious
     - kmmu_reset_sync samples the pin on its own clock for assertion as well
       as release, so every flop enters reset at one edge, and the assertion is
       timed as an ordinary register path.
     - scripts/reset_assert_check.tcl (make eco2-reset-assert): the raw resets
       reach only their first stages; release 1.0's netlist and a planted
       second-stage path fail it
     - passes on release 1.2 (runs 26 and 29)
   * - F5
     - The BIST select was held constant in every sign-off mode, so its
       switching paths were timed only in shift at 10 ns.
     - u_mbist.active switches at the start and end of every run while core_clk
       runs at 900 MHz and selects every macro input multiplexer.
     - minor
     - The mbist mode leaves the select free.
     - sign-off slack in the mbist mode
     - passes: setup +11.7 ps at SS, hold +5.9 ps at FF in the mbist mode
       (run 29)
