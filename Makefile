# ==============================================================================
# Makefile    Build, check and sign-off targets for Kirkoswald-MMU
# ==============================================================================

SHELL := /bin/bash

BUILD     ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
WALKS     ?= 10
THREADS   := 8
# Detailed routing, alone on the machine, takes most of the cores
ROUTE_THREADS := 14
# Lanes of make signoff beside the sign-off run's 8 threads
IR_THREADS    := 4
CHECK_THREADS := 3

ORFS_WORK   = $(BUILD)/orfs
ORFS_RESULT = $(ORFS_WORK)/results/asap7/kirkoswald_mmu/base
ORFS_REPORT = $(ORFS_WORK)/reports/asap7/kirkoswald_mmu/base

# DFFHQx4 has no scan twin, so it is barred here: the platform overwrites
# DONT_USE_CELLS unless it comes from the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SDC_FLOW  = flow/sdc/flow.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc
SDC_FUNC  = flow/sdc/func.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc
SDC_MBIST = flow/sdc/mbist.sdc flow/sdc/common.sdc flow/sdc/ports_functional.sdc
SDC_SHIFT = flow/sdc/shift.sdc flow/sdc/common.sdc flow/sdc/ports_shift.sdc
SDC_ALL   = $(sort $(SDC_FLOW) $(SDC_FUNC) $(SDC_MBIST) $(SDC_SHIFT))

STAGE    = flow/stage.sh
OPENROAD = KMMU_BUILD=$(BUILD) openroad -exit -no_init -threads $(THREADS)
TOML    ?= signoff/kirkoswald_mmu.toml
SIGNOFF  = signoff run $(TOML) -j $(THREADS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth:
	@$(STAGE) synth $(BUILD)/synth.v "$(RTL_FILES) flow/config.mk flow/sdc/func.sdc" \
	  "rm -rf $(ORFS_WORK) && \
	   make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
	     RTL_FILES='$(RTL_FILES)' WALKS=$(WALKS) KMMU_SDC=flow/sdc/func.sdc \
	     DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(THREADS) synth && \
	   cp $(ORFS_RESULT)/1_2_yosys.v $(BUILD)/synth.v && \
	   cp $(ORFS_REPORT)/synth_stat.txt $(BUILD)/synth_stat.txt"
	@flow/cell_count.sh $(BUILD)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan, macros, pins, grid and scan
# ------------------------------------------------------------------------------

.PHONY: floorplan
floorplan: synth
	@$(STAGE) floorplan $(BUILD)/2_1_floorplan.odb \
	  "$(BUILD)/synth.v flow/settings.tcl flow/load.tcl flow/floorplan.tcl $(SDC_FLOW)" \
	  "$(OPENROAD) flow/floorplan.tcl"
	@$(STAGE) macros $(BUILD)/2_2_macros.odb \
	  "$(BUILD)/2_1_floorplan.odb flow/settings.tcl flow/load.tcl flow/macro_place.tcl" \
	  "$(OPENROAD) flow/macro_place.tcl"
	@$(STAGE) pins $(BUILD)/2_3_pins.odb \
	  "$(BUILD)/2_2_macros.odb flow/settings.tcl flow/load.tcl flow/pin_place.tcl" \
	  "$(OPENROAD) flow/pin_place.tcl"
	@$(STAGE) pdn $(BUILD)/2_4_pdn.odb \
	  "$(BUILD)/2_3_pins.odb flow/settings.tcl flow/load.tcl flow/pdn.tcl" \
	  "$(OPENROAD) flow/pdn.tcl"
	@$(STAGE) scan $(BUILD)/2_5_scan.odb \
	  "$(BUILD)/2_4_pdn.odb flow/settings.tcl flow/load.tcl flow/scan_swap.tcl" \
	  "$(OPENROAD) flow/scan_swap.tcl"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

.PHONY: place
place: floorplan
	@mkdir -p $(BUILD)/reports
	@$(STAGE) global_place $(BUILD)/3_1_global_place.odb \
	  "$(BUILD)/2_5_scan.odb flow/settings.tcl flow/load.tcl flow/global_place.tcl $(SDC_FLOW)" \
	  "$(OPENROAD) flow/global_place.tcl"
	@$(STAGE) scan_chains $(BUILD)/3_1_scan_chains.odb \
	  "$(BUILD)/3_1_global_place.odb flow/settings.tcl flow/load.tcl flow/scan_chains.tcl flow/scan_stitch.tcl" \
	  "$(OPENROAD) flow/scan_stitch.tcl"
	@$(STAGE) detail_place $(BUILD)/3_2_placed.odb \
	  "$(BUILD)/3_1_scan_chains.odb flow/settings.tcl flow/load.tcl flow/scan_enable_tree.tcl flow/detail_place.tcl $(SDC_ALL)" \
	  "$(OPENROAD) flow/detail_place.tcl"

# Later stages take $(BUILD)/3_2_placed.odb from this target. Give it empty
# to work on a placed database copied into BUILD as it stands.
PLACE_TARGET ?= place

# ------------------------------------------------------------------------------
# Placed timing by mode
# ------------------------------------------------------------------------------

.PHONY: timing
timing: place
	@for mode in func mbist shift; do \
	  $(STAGE) timing_$$mode $(BUILD)/reports/timing_$$mode.txt \
	    "$(BUILD)/3_2_placed.odb flow/settings.tcl flow/load.tcl flow/report_timing.tcl $(SDC_ALL)" \
	    "KMMU_MODE=$$mode $(OPENROAD) flow/report_timing.tcl" || exit 1; \
	  grep -E "^(worst|tns)" $(BUILD)/reports/timing_$$mode.txt | sed "s/^/$$mode: /"; \
	done

# Static IR drop before routing, from the bumps at the slow corner, with the
# virus workload's power scaled to sign-off's. It reads the tree stage's
# database unless IR_DB names another (IR_TARGET= uses it as it stands).
IR_DB     ?= $(BUILD)/4_1_cts.odb
IR_TARGET ?= cts
.PHONY: ir-placed
ir-placed: $(IR_TARGET)
	@$(STAGE) ir_placed $(BUILD)/reports/ir_placed.txt \
	  "$(IR_DB) flow/settings.tcl flow/load.tcl flow/ir_placed.tcl signoff/kirkoswald_mmu.toml $(SDC_FUNC)" \
	  "KMMU_IR_DB=$(IR_DB) $(OPENROAD) flow/ir_placed.tcl"
	@cat $(BUILD)/reports/ir_placed.txt

# The same analysis on a trial grid. The grid stage runs again on a copy of
# IR_DB in IR_BUILD, with STRAPS over settings.tcl's straps, for example
# STRAPS="M7 {0.544 5.4 1.0}"; CHANNELS=0 leaves out the host-bank channel
# straps.
IR_BUILD ?= $(BUILD)/ir_trial
CHANNELS ?= 1
.PHONY: ir-trial
ir-trial: $(IR_TARGET)
	mkdir -p $(IR_BUILD)/logs
	KMMU_PDN_INPUT=$(IR_DB) KMMU_PDN_OUTPUT=$(IR_BUILD)/ir_trial.odb KMMU_STRAPS="$(STRAPS)" \
	  KMMU_CHANNEL_STRAPS=$(CHANNELS) KMMU_BUILD=$(IR_BUILD) KMMU_THREADS=4 \
	  openroad -exit -no_init -threads 4 flow/pdn.tcl > $(IR_BUILD)/logs/regrid.log 2>&1
	KMMU_IR_DB=$(IR_BUILD)/ir_trial.odb KMMU_BUILD=$(IR_BUILD) KMMU_THREADS=4 \
	  openroad -exit -no_init -threads 4 flow/ir_placed.tcl > $(IR_BUILD)/logs/ir.log 2>&1
	@cat $(IR_BUILD)/reports/ir_placed.txt

# ------------------------------------------------------------------------------
# Clock tree, routing, fill and stream
# ------------------------------------------------------------------------------

CORNERS = slow fast

# Each stage's database is reported at every corner in a session of its own.
define corner_reports
	@for corner in $(CORNERS); do \
	  $(STAGE) $(1)_$$corner $(BUILD)/reports/$(1)_$$corner.txt \
	    "$(2) flow/$(3) $(SDC_FLOW)" \
	    "KMMU_CORNER=$$corner $(OPENROAD) flow/$(3)" || exit 1; \
	  grep -E "^(worst|tns)" $(BUILD)/reports/$(1)_$$corner.txt | sed "s/^/$(1) $$corner: /"; \
	done
endef

.PHONY: cts
cts: $(PLACE_TARGET)
	@$(STAGE) cts_tree $(BUILD)/4_0_tree.odb \
	  "$(BUILD)/3_2_placed.odb flow/settings.tcl flow/load.tcl flow/scan_chains.tcl flow/scan_restitch.tcl flow/clock_balance.tcl flow/cts.tcl $(SDC_FLOW)" \
	  "$(OPENROAD) flow/cts.tcl"
	@$(STAGE) cts $(BUILD)/4_1_cts.odb \
	  "$(BUILD)/4_0_tree.odb flow/settings.tcl flow/load.tcl flow/cts.tcl $(SDC_FLOW)" \
	  "KMMU_CTS_STEP=repair $(OPENROAD) flow/cts.tcl"
	$(call corner_reports,cts,$(BUILD)/4_1_cts.odb,cts.tcl)

.PHONY: global-route
global-route: cts
	@$(STAGE) global_route $(BUILD)/5_1_grt.odb \
	  "$(BUILD)/4_1_cts.odb flow/settings.tcl flow/load.tcl flow/global_route.tcl $(SDC_FLOW)" \
	  "$(OPENROAD) flow/global_route.tcl"
	@for corner in $(CORNERS); do \
	  grep -E "^(worst|tns)" $(BUILD)/reports/grt_$$corner.txt | sed "s/^/grt $$corner: /"; \
	done

.PHONY: route
route: global-route
	@$(STAGE) detail_route $(BUILD)/5_2_route.odb \
	  "$(BUILD)/5_1_grt.odb flow/settings.tcl flow/load.tcl flow/detail_route.tcl" \
	  "KMMU_ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/detail_route.tcl"
	$(call corner_reports,route,$(BUILD)/5_2_route.odb,detail_route.tcl)

.PHONY: eco
eco: route
	@$(STAGE) eco $(BUILD)/5_3_eco.odb \
	  "$(BUILD)/5_2_route.odb flow/settings.tcl flow/load.tcl flow/eco.tcl flow/eco_apply.tcl $(SDC_FLOW)" \
	  "$(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_apply.tcl"
	$(call corner_reports,eco,$(BUILD)/5_3_eco.odb,eco.tcl)

# ECO=0 fills the routed database as it stands, without the ECO stage
ECO        ?= 1
FILL_STAGE  = $(if $(filter 0,$(ECO)),route,eco)
FILL_INPUT  = $(if $(filter 0,$(ECO)),$(BUILD)/5_2_route.odb,$(BUILD)/5_3_eco.odb)

.PHONY: fill
fill: $(FILL_STAGE)
	@$(STAGE) fill $(BUILD)/6_final.odb \
	  "$(FILL_INPUT) flow/settings.tcl flow/load.tcl flow/fill.tcl" \
	  "KMMU_FILL_INPUT=$(FILL_INPUT) $(OPENROAD) flow/fill.tcl"

.PHONY: gds
gds: fill
	@$(STAGE) gds $(BUILD)/6_final.gds \
	  "$(BUILD)/6_final.odb flow/gds.py" \
	  "klayout -zz -rd build=$(BUILD) -r flow/gds.py"

# ------------------------------------------------------------------------------
# ECO 1 sources
# ------------------------------------------------------------------------------

# The frozen RTL and bench stay as released. ECO 1 patches a copy of them,
# which only changes where the patched content changes.
ECO1     = build/eco1
ECO1_SRC = $(ECO1)/src

.PHONY: eco1-sources
# Lanes of make signoff run this side by side, so each patches a copy of
# its own.
eco1-sources:
	@mkdir -p $(ECO1_SRC); copy=$$(mktemp -d $(ECO1)/src.XXXXXX) && cp -r rtl tb $$copy/ && \
	patch -s -d $$copy -p1 < eco/eco1_rtl.patch && \
	{ [ ! -s eco/eco1_tb.patch ] || patch -s -d $$copy -p1 < eco/eco1_tb.patch; } && \
	rsync -rc --delete $$copy/ $(ECO1_SRC)/; status=$$?; rm -rf $$copy; exit $$status
	@echo "eco1-sources: rtl and tb patched in $(ECO1_SRC)"

# ECO 1 bench, mutants and coverage on the patched RTL, and the four-state
# reset check of the patched RTL
SIGNOFF_ECO1 = signoff run signoff/kirkoswald_mmu_eco1.toml -j $(THREADS)

.PHONY: eco1-bench eco1-mutants eco1-coverage eco1-reset-x eco1-validate
eco1-bench: eco1-sources
	$(SIGNOFF_ECO1) --only lock,design,bench --out $(ECO1)/signoff_bench

eco1-mutants: eco1-sources
	$(SIGNOFF_ECO1) --only mutants --out $(ECO1)/signoff_mutants

eco1-coverage: eco1-sources
	$(SIGNOFF_ECO1) --only coverage --out $(ECO1)/signoff_coverage

eco1-reset-x:
	scripts/reset_x_check.sh --patch eco/eco1_rtl.patch

eco1-validate:
	signoff validate signoff/kirkoswald_mmu_eco1.toml

# ------------------------------------------------------------------------------
# ECO 2 sources
# ------------------------------------------------------------------------------

# ECO 2 patches release 1.1's sources: ECO 1's patches first, then its own.
ECO2     = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch

.PHONY: eco2-sources eco2-synth
eco2-sources:
	@mkdir -p $(ECO2_SRC); copy=$$(mktemp -d $(ECO2)/src.XXXXXX) && cp -r rtl tb $$copy/ && \
	for file in $(ECO2_PATCHES); do \
	  [ ! -s $$file ] || patch -s -d $$copy -p1 < $$file || exit 1; \
	done && \
	rsync -rc --delete $$copy/ $(ECO2_SRC)/; status=$$?; rm -rf $$copy; exit $$status
	@echo "eco2-sources: rtl and tb patched in $(ECO2_SRC)"

# Release 1.2 is a new run of the flow on the patched RTL. The patches add no
# file, so the list follows rtl/.
ECO2_RTL  = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) RTL_FILES="$(ECO2_RTL)" TOML=signoff/kirkoswald_mmu_eco2.toml

.PHONY: eco2-place eco2-gds
eco2-synth: eco2-sources
	@$(ECO2_MAKE) synth

eco2-place: eco2-sources
	@$(ECO2_MAKE) place

eco2-gds: eco2-sources
	@$(ECO2_MAKE) gds

# ECO 2 bench, mutants and coverage on the patched RTL
.PHONY: eco2-bench eco2-mutants eco2-coverage eco2-validate
eco2-bench eco2-mutants eco2-coverage: eco2-sources
	@$(ECO2_MAKE) $(@:eco2-%=%)

eco2-validate:
	signoff validate signoff/kirkoswald_mmu_eco2.toml

.PHONY: eco2-reset-x eco2-early eco2-check-floorplan eco2-check-floorplan-bad eco2-placed-scan-shift eco2-placed-scan-shift-bad
# Release 1.2's four-state bench follows its power-on rule (the bench patch)
eco2-reset-x: eco2-sources
	scripts/reset_x_check.sh --bench $(ECO2_SRC)/tb/kmmu_reset_x_tb.v --patch eco/eco1_rtl.patch --patch eco/eco2_rtl.patch

# The flow through placement and its checks, on release 1.2
eco2-early eco2-check-floorplan eco2-check-floorplan-bad eco2-placed-scan-shift eco2-placed-scan-shift-bad: eco2-sources
	@$(ECO2_MAKE) $(@:eco2-%=%)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS = $(BUILD)/views
VIEW_FILES = kirkoswald_mmu.gds kirkoswald_mmu.lef kirkoswald_mmu.v kirkoswald_mmu.physical.v kirkoswald_mmu.spef \
  $(foreach corner,SS TT FF,kirkoswald_mmu.$(corner).lib kirkoswald_mmu.$(corner).ports.txt) \
  $(foreach mode,func mbist shift,kirkoswald_mmu.$(mode).sdc)

# The slow corner's session extracts the SPEF, writes the abstract and the
# netlists, and the typical and fast corners read its SPEF. Each model is
# then held to the block's own port timing by views_table.py.
.PHONY: views views-written
views: gds
	@$(MAKE) --no-print-directory views-written

# The recipe alone, on the database in $(BUILD)
views-written:
	@$(STAGE) views_SS $(VIEWS)/kirkoswald_mmu.SS.lib \
	  "$(BUILD)/6_final.odb flow/settings.tcl flow/load.tcl flow/views.tcl scripts/views_lef.tcl $(SDC_FUNC)" \
	  "KMMU_CORNER=SS $(OPENROAD) flow/views.tcl"
	@for corner in TT FF; do \
	  $(STAGE) views_$$corner $(VIEWS)/kirkoswald_mmu.$$corner.lib \
	    "$(BUILD)/6_final.odb $(VIEWS)/kirkoswald_mmu.spef flow/settings.tcl flow/load.tcl flow/views.tcl $(SDC_FUNC)" \
	    "KMMU_CORNER=$$corner $(OPENROAD) flow/views.tcl" || exit 1; \
	done
	@for mode in func mbist shift; do \
	  $(STAGE) views_sdc_$$mode $(VIEWS)/kirkoswald_mmu.$$mode.sdc \
	    "$(BUILD)/6_final.odb $(VIEWS)/kirkoswald_mmu.spef flow/settings.tcl flow/load.tcl scripts/views_sdc.tcl $(SDC_ALL)" \
	    "KMMU_MODE=$$mode $(OPENROAD) scripts/views_sdc.tcl" || exit 1; \
	done
	@cp $(BUILD)/6_final.gds $(VIEWS)/kirkoswald_mmu.gds
	@for corner in SS TT FF; do \
	  python3 scripts/views_table.py --lib $(VIEWS)/kirkoswald_mmu.$$corner.lib \
	    --ports $(VIEWS)/kirkoswald_mmu.$$corner.ports.txt > $(VIEWS)/kirkoswald_mmu.$$corner.ports.rst || exit 1; \
	done
	@cat $(VIEWS)/kirkoswald_mmu.SS.ports.rst
	@for file in $(VIEW_FILES); do \
	  [ -s $(VIEWS)/$$file ] || { echo "views: $(VIEWS)/$$file was not written"; exit 1; }; \
	done
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"

# The abstract and the timing models are committed in views/, and sign-off
# compares them with the rebuilt ones. Run after make views.
VIEWS_COMMITTED = kirkoswald_mmu.lef kirkoswald_mmu.SS.lib kirkoswald_mmu.TT.lib kirkoswald_mmu.FF.lib

.PHONY: views-commit
views-commit:
	@mkdir -p views
	@for file in $(VIEWS_COMMITTED); do \
	  [ -s $(VIEWS)/$$file ] || { echo "views-commit: $(VIEWS)/$$file is missing; run make views"; exit 1; }; \
	  cp $(VIEWS)/$$file views/$$file || exit 1; \
	done
	@echo "views-commit: $(VIEWS_COMMITTED) copied from $(VIEWS) into views/"

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = KMMU_BUILD=$(BUILD) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

.PHONY: check-floorplan
check-floorplan: place
	KMMU_FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb KMMU_PLACED_DB=$(BUILD)/3_2_placed.odb \
	  $(CHECK_FLOORPLAN) 2>&1 | grep -E "^(PASS|FAIL|OPEN|INFO|Error|check_floorplan)"; exit $${PIPESTATUS[0]}

# The planted faults of tests/cases/bad_floorplan.tcl must each fail.
.PHONY: check-floorplan-bad
check-floorplan-bad: place
	KMMU_PLACED_DB=$(BUILD)/3_2_placed.odb KMMU_BAD_DB=$(BUILD)/bad_floorplan.odb \
	  $(OPENROAD) tests/cases/bad_floorplan.tcl > $(BUILD)/logs/bad_floorplan.log 2>&1
	@KMMU_FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb KMMU_PLACED_DB=$(BUILD)/bad_floorplan.odb \
	  $(CHECK_FLOORPLAN) > $(BUILD)/logs/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(BUILD)/logs/check_floorplan_bad.log; \
	missing=0; \
	for item in macros/pairs keepout/instances pins/sides scan/flops; do \
	  grep -q "^FAIL  $$item:" $(BUILD)/logs/check_floorplan_bad.log || { echo "not caught: $$item"; missing=1; }; \
	done; \
	if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then echo "check-floorplan-bad: a planted fault passed"; exit 1; fi; \
	echo "check-floorplan-bad: every planted fault failed the check, as it must"

# ------------------------------------------------------------------------------
# Final layout checks
# ------------------------------------------------------------------------------

CHECK_LAYOUT = KMMU_BUILD=$(BUILD) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_layout.tcl
LAYOUT_CORNERS = SS TT FF

# The slow corner extracts the routed layout into $(BUILD)/check_layout.spef,
# and the typical and fast corners read that file.
.PHONY: check-layout check-layout-run
check-layout: fill
	@$(MAKE) --no-print-directory check-layout-run

# The recipe alone, on the database in $(BUILD). PORT_SLEW=1 adds the output
# port slew item, which is judged from release 1.1 on.
PORT_SLEW ?= 0
check-layout-run:
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/check_layout.spef
	@status=0; \
	for corner in $(LAYOUT_CORNERS); do \
	  spef=$$([ $$corner = SS ] || echo KMMU_SPEF=$(BUILD)/check_layout.spef); \
	  env KMMU_CORNER=$$corner KMMU_LAYOUT_DB=$(BUILD)/6_final.odb KMMU_PORT_SLEW=$(PORT_SLEW) $$spef $(CHECK_LAYOUT) \
	    > $(BUILD)/logs/check_layout_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|OPEN|INFO|Error|check_layout)" $(BUILD)/logs/check_layout_$$corner.log; \
	done; \
	exit $$status

# The planted faults of tests/cases/bad_layout.tcl must each fail. The bad
# layout keeps the good one's wires, so it is timed with the good SPEF, at
# the fast corner, where the planted clock delay is smallest.
.PHONY: check-layout-bad
check-layout-bad: fill
	@mkdir -p $(BUILD)/logs
	@[ $(BUILD)/check_layout.spef -nt $(BUILD)/6_final.odb ] || \
	  { echo "check-layout-bad: $(BUILD)/check_layout.spef is missing or older than 6_final.odb; run make check-layout"; exit 1; }
	KMMU_LAYOUT_DB=$(BUILD)/6_final.odb KMMU_BAD_DB=$(BUILD)/bad_layout.odb \
	  $(OPENROAD) tests/cases/bad_layout.tcl > $(BUILD)/logs/bad_layout.log 2>&1
	@KMMU_CORNER=FF KMMU_LAYOUT_DB=$(BUILD)/bad_layout.odb KMMU_SPEF=$(BUILD)/check_layout.spef \
	  $(CHECK_LAYOUT) > $(BUILD)/logs/check_layout_bad.log 2>&1; \
	status=$$?; grep -E "^(FAIL|OPEN)" $(BUILD)/logs/check_layout_bad.log; \
	missing=0; \
	for item in slvt/share outline/die keepout/instances keepout/wires pins/sides macros/pairs skew/FF; do \
	  grep -qE "^(FAIL|OPEN)  $$item:" $(BUILD)/logs/check_layout_bad.log || { echo "not caught: $$item"; missing=1; }; \
	done; \
	if [ $$status -eq 0 ] || [ $$missing -ne 0 ]; then echo "check-layout-bad: a planted fault passed"; exit 1; fi; \
	echo "check-layout-bad: every planted fault failed the check, as it must"

# ------------------------------------------------------------------------------
# Netlist checks
# ------------------------------------------------------------------------------

NETLIST ?= $(BUILD)/6_final.v

# The placed netlist, for the scan checks in CI
.PHONY: placed-netlist
placed-netlist: place
	@$(STAGE) placed_netlist $(BUILD)/3_2_placed.v \
	  "$(BUILD)/3_2_placed.odb flow/settings.tcl flow/load.tcl flow/write_netlist.tcl" \
	  "KMMU_NETLIST_DB=$(BUILD)/3_2_placed.odb KMMU_NETLIST=$(BUILD)/3_2_placed.v $(OPENROAD) flow/write_netlist.tcl"

# Scan shift through every chain, and its failure on broken chains
.PHONY: scan-shift scan-shift-bad placed-scan-shift placed-scan-shift-bad
scan-shift:
	scripts/scan_shift.sh $(NETLIST)

scan-shift-bad:
	tests/cases/scan_shift_bad.sh $(NETLIST)

placed-scan-shift: placed-netlist
	scripts/scan_shift.sh $(BUILD)/3_2_placed.v

placed-scan-shift-bad: placed-netlist
	tests/cases/scan_shift_bad.sh $(BUILD)/3_2_placed.v

# Four-state reset check of a netlist, and its failure on a planted bug
.PHONY: reset-x-netlist reset-x-netlist-bad
RESET_X_BENCH ?= tb/kmmu_reset_x_tb.v
reset-x-netlist:
	scripts/reset_x_check.sh --netlist $(NETLIST) --bench $(RESET_X_BENCH)

reset-x-netlist-bad:
	@mkdir -p $(BUILD)/logs; \
	scripts/reset_x_check.sh --netlist $(NETLIST) --bench $(RESET_X_BENCH) --patch tests/cases/reset_x_netlist_bad.sed > $(BUILD)/logs/reset_x_netlist_bad.log 2>&1; \
	status=$$?; cat $(BUILD)/logs/reset_x_netlist_bad.log; \
	if [ $$status -ne 0 ] && grep -q "a control output is unknown" $(BUILD)/logs/reset_x_netlist_bad.log; then \
	  echo "reset_x_check failed on tests/cases/reset_x_netlist_bad.sed, as it must"; \
	else \
	  echo "reset_x_check passed on tests/cases/reset_x_netlist_bad.sed"; exit 1; \
	fi

# Fill order checker (finding R7) over the bench runs, and its failure on a
# planted bug
.PHONY: r7-check r7-check-bad
r7-check:
	scripts/r7_check.sh

r7-check-bad:
	@mkdir -p $(BUILD)/logs; \
	scripts/r7_check.sh --patch tests/cases/r7_fill_bad.patch > $(BUILD)/logs/r7_check_bad.log 2>&1; \
	status=$$?; tail -n 20 $(BUILD)/logs/r7_check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "fill order:" $(BUILD)/logs/r7_check_bad.log; then \
	  echo "r7_check failed on tests/cases/r7_fill_bad.patch in the fill order checker, as it must"; \
	else \
	  echo "r7_check did not catch tests/cases/r7_fill_bad.patch"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: bench
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_bench

.PHONY: mutants
mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff_mutants

.PHONY: coverage
coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/signoff_coverage

# Four-state reset check in Icarus, and its failure on a planted bug
.PHONY: reset-x reset-x-bad
reset-x:
	scripts/reset_x_check.sh

reset-x-bad:
	@if scripts/reset_x_check.sh --patch tests/cases/reset_x_bad.patch; then \
	  echo "reset_x_check passed on tests/cases/reset_x_bad.patch"; exit 1; \
	else \
	  echo "reset_x_check failed on tests/cases/reset_x_bad.patch, as it must"; \
	fi

.PHONY: early
early: place
	$(SIGNOFF) --early $(BUILD)/3_2_placed.odb --out $(BUILD)/signoff_early

.PHONY: validate
validate:
	signoff validate signoff/kirkoswald_mmu.toml

# The whole run on the final layout, recorded in runs/signoff.csv, then the
# sustained workload's IR map as a variant of the same configuration.
# Sign-off takes the release bars only in a run of their own, which compares
# its figures with the committed record: run signoff-release once the
# recorded runs/signoff.csv is committed.
.PHONY: signoff-run signoff-release ir-sustained
signoff-run: gds
	$(SIGNOFF) --record

signoff-release: gds
	$(SIGNOFF) --release --out $(BUILD)/signoff_release

ir-sustained: gds
	signoff run $(TOML) -j $(IR_THREADS) --only power,ir -D workload=test=sustained --out $(BUILD)/signoff_ir_sustained

# ------------------------------------------------------------------------------
# Release 1.2 views, sign-off run and checks
# ------------------------------------------------------------------------------

# The targets above, run on $(ECO2) with the patched RTL and release 1.2's
# sign-off configuration. The port-slew item is judged from release 1.1 on.
.PHONY: eco2-views eco2-views-commit eco2-signoff-run eco2-signoff-release eco2-ir-sustained eco2-check-layout eco2-check-layout-bad \
  eco2-scan-shift eco2-scan-shift-bad eco2-reset-x-netlist eco2-reset-x-netlist-bad
eco2-views: eco2-gds
	@$(ECO2_MAKE) views-written

eco2-views-commit:
	@for file in $(VIEWS_COMMITTED); do \
	  [ -s $(ECO2)/views/$$file ] || { echo "eco2-views-commit: $(ECO2)/views/$$file is missing; run make eco2-views"; exit 1; }; \
	  cp $(ECO2)/views/$$file views/$$(echo $$file | sed 's/^kirkoswald_mmu/kirkoswald_mmu_eco2/') || exit 1; \
	done
	@echo "eco2-views-commit: release 1.2's abstract and models copied into views/ as kirkoswald_mmu_eco2.*"

eco2-signoff-run eco2-signoff-release eco2-ir-sustained eco2-check-layout-bad: eco2-gds
	@$(ECO2_MAKE) $(@:eco2-%=%)

eco2-check-layout: eco2-gds
	@$(ECO2_MAKE) check-layout-run PORT_SLEW=1

eco2-scan-shift eco2-scan-shift-bad eco2-reset-x-netlist eco2-reset-x-netlist-bad: eco2-gds
	@$(ECO2_MAKE) $(@:eco2-%=%) NETLIST=$(ECO2)/6_final.v RESET_X_BENCH=$(ECO2_SRC)/tb/kmmu_reset_x_tb.v

# Reset assertion paths of the synthesized netlist: a raw reset may reach
# only its synchronizer's first stage. Release 1.0's netlist, whose
# synchronizers clear asynchronously, must fail, and so must release 1.2's
# with the raw core reset planted on a second stage.
RESET_ASSERT = openroad -exit -no_init -threads 1 scripts/reset_assert_check.tcl

.PHONY: eco2-reset-assert eco2-reset-assert-bad reset-assert-release-1.0
eco2-reset-assert: eco2-synth
	KMMU_BUILD=$(ECO2) KMMU_NETLIST=$(ECO2)/synth.v $(RESET_ASSERT) 2>&1 | \
	  grep -E "^(PASS|FAIL|INFO|reset_assert|Error)"; exit $${PIPESTATUS[0]}

eco2-reset-assert-bad: eco2-synth
	@mkdir -p $(ECO2)/reset_assert_bad/logs
	@sed -f tests/cases/reset_assert_bad.sed $(ECO2)/synth.v > $(ECO2)/reset_assert_bad/synth.v
	@! cmp -s $(ECO2)/synth.v $(ECO2)/reset_assert_bad/synth.v || { echo "eco2-reset-assert-bad: the sed script changed nothing"; exit 1; }
	@KMMU_BUILD=$(ECO2)/reset_assert_bad KMMU_NETLIST=$(ECO2)/reset_assert_bad/synth.v $(RESET_ASSERT) \
	  > $(ECO2)/reset_assert_bad/logs/reset_assert.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(ECO2)/reset_assert_bad/logs/reset_assert.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  core_rst_n: reaches" $(ECO2)/reset_assert_bad/logs/reset_assert.log; then \
	  echo "eco2-reset-assert-bad: the planted raw reset failed the check, as it must"; \
	else \
	  echo "eco2-reset-assert-bad: the planted raw reset passed"; exit 1; \
	fi

reset-assert-release-1.0: synth
	@mkdir -p $(BUILD)/reset_assert/logs
	@KMMU_BUILD=$(BUILD)/reset_assert KMMU_NETLIST=$(BUILD)/synth.v $(RESET_ASSERT) > $(BUILD)/reset_assert/logs/reset_assert.log 2>&1; \
	status=$$?; grep -E "^(FAIL|INFO  u_)" $(BUILD)/reset_assert/logs/reset_assert.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  core_rst_n: reaches" $(BUILD)/reset_assert/logs/reset_assert.log && \
	   grep -q "^FAIL  cfg_rst_n: reaches" $(BUILD)/reset_assert/logs/reset_assert.log; then \
	  echo "reset-assert-release-1.0: release 1.0's asynchronous assertion failed the check, as it must"; \
	else \
	  echo "reset-assert-release-1.0: release 1.0's netlist passed"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# make signoff
# ------------------------------------------------------------------------------

# Every stage of release 1.2 from the RTL to GDS, then the sign-off command
# and the project's own checks, in three lanes side by side that share the
# 15 cores: the views, then the sign-off run on 8 threads (its rebuilt check
# compares the committed views with those just built); the sustained IR map
# on 4; and the project's checks on 3. Each step's output is in
# $(ECO2)/logs/step_NAME.log, each step runs, and the target fails if any of
# them failed.
SIGNOFF_LANES = "eco2-views eco2-signoff-run" "eco2-ir-sustained" \
  "eco2-check-layout eco2-check-layout-bad eco2-scan-shift eco2-scan-shift-bad eco2-reset-x-netlist \
   eco2-reset-x-netlist-bad eco2-reset-assert eco2-reset-assert-bad reset-assert-release-1.0"

.PHONY: signoff
signoff: eco2-gds
	@mkdir -p $(ECO2)/logs; rm -f $(ECO2)/logs/signoff_failed; \
	for lane in $(SIGNOFF_LANES); do \
	  ( for step in $$lane; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(ECO2)/logs/step_$$step.log 2>&1; then \
	        echo "SIGNOFF STEP PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	      else \
	        tail -n 20 $(ECO2)/logs/step_$$step.log; \
	        echo "SIGNOFF STEP FAIL $$step ($$(( $$(date +%s) - start )) s, log in $(ECO2)/logs/step_$$step.log)"; \
	        touch $(ECO2)/logs/signoff_failed; \
	      fi; \
	    done ) & \
	done; \
	wait; \
	if [ -f $(ECO2)/logs/signoff_failed ]; then exit 1; fi

.PHONY: model
model:
	$(MAKE) -C model model

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Release 1.0's RTL and bench are locked, and release 1.2 patches a copy of
# them, so CI runs the bench, mutants, coverage and the flow through
# placement on release 1.2. The fill order and four-state reset checks keep
# their planted failures on release 1.0's RTL.
CI_STEPS = validate eco2-validate eco2-bench eco2-mutants eco2-coverage r7-check r7-check-bad \
  reset-x reset-x-bad eco2-reset-x eco2-reset-assert eco2-reset-assert-bad \
  eco2-early eco2-check-floorplan eco2-check-floorplan-bad eco2-placed-scan-shift eco2-placed-scan-shift-bad

.PHONY: ci
ci:
	@failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "CI PASS $$step"; \
	  else \
	    echo "CI FAIL $$step"; failed=1; \
	  fi; \
	done; \
	exit $$failed

.PHONY: clean
clean:
	rm -rf $(BUILD)
