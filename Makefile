SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS ?= 8
ROUTE_ITERATIONS ?= 30
# The final stage reads the database after the threshold-voltage ECO on the routed layout
# (flow/vt.tcl), which reads the routed layout with repeaters on its slow nets (flow/repeat.tcl).
FINAL_FROM ?= vt
VT_FROM ?= repeat
# Repeaters on routed nets over their slew limit (flow/repeat.tcl): the cell, and the share of
# the net's largest wire slew from which a load is moved onto the repeater.
REPEAT_BUFFER ?= BUFx12f_ASAP7_75t_R
REPEAT_FAR_SHARE ?= 0.5
# Margins of the threshold-voltage ECO (ps): setup and hold targets on the routed extraction,
# and the setup slack under which a cell is never made slower for hold.
VT_SETUP_MARGIN ?= 10
VT_HOLD_MARGIN ?= 5
VT_KEEP_SETUP ?= 30
# Hold margin of the ECO round (ps), against the routed extraction.
ECO_HOLD_MARGIN ?= 5
# Setup margin of the ECO round (ps). On route 8 the setup session reached +0.1 ps, and the
# next session, which reads the same extraction with the repaired nets unextracted, read
# -8.4 ps on 11 endpoints (eco 5).
ECO_SETUP_MARGIN ?= 10
NUM_BANKS ?= 8
# Hold margins at global route (ps). Routed extraction read the worst FF hold 26 ps worse
# than global route's estimate on the first routed layout, but with the present tree the
# fabric inputs, budgeted at 0 ps minimum delay, all lie between 15 and 20 ps at FF. A
# 20 ps margin put 2,577 buffers on fab_data against the south pin edge (groute 4), and
# 15 ps adds 470 cells in all (groute 5). The ECO on the routed database mends the rest.
HOLD_MARGIN_FAST ?= 15
HOLD_MARGIN_SLOW ?= 5
BUILD_DIR := build/flow
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
NETLIST := $(BUILD_DIR)/1_synth.v
export BUILD_DIR THREADS NUM_BANKS HOLD_MARGIN_FAST HOLD_MARGIN_SLOW ECO_HOLD_MARGIN ECO_SETUP_MARGIN SDC_FUNC SDC_SHIFT NETLIST ROUTE_ITERATIONS FINAL_FROM

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SIGNOFF_CONFIG := signoff/moreen_rob.toml

.PHONY: synth floorplan pdn place cts groute route eco eco2 repeat vt final layout-picture floorplan-picture clock-report pin-order flow-ci early bench model ci print-ci-targets FORCE \
	check-floorplan check-floorplan-fault four-state four-state-fault scan-shift scan-shift-fault \
	check-resets check-resets-fault check-resets-netlist
FORCE:

# SYNTHESIS
# The platform sets its own list of cells kept from mapping, so the list is
# given on make's command line. DFFHQx4 has no scan twin and is kept out.
ORFS_WORK := $(CURDIR)/$(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/moreen_rob/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/synth/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) NUM_BANKS=$(NUM_BANKS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

synth: $(NETLIST) $(REPORTS)/synth_report.txt

$(STAMPS)/synth.sha256: FORCE
	@flow/stamp.sh $@ $(sort $(wildcard rtl/*.sv)) flow/synth/config.mk flow/synth/keep_cells.tcl \
		-- NUM_BANKS=$(NUM_BANKS) "$$(yosys -V)"

$(NETLIST): $(STAMPS)/synth.sha256
	mkdir -p $(LOGS) $(REPORTS)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_WORK)/logs/asap7/moreen_rob/base/1_*.log $(LOGS)/
	cp $(ORFS_WORK)/reports/asap7/moreen_rob/base/synth_stat.txt $(REPORTS)/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Cell counts, area, flip-flops, threshold voltage shares and the worst paths
# with ideal clocks and no wires.
$(STAMPS)/synth_report.sha256: $(NETLIST) FORCE
	@flow/stamp.sh $@ $(NETLIST) flow/synth/report.tcl flow/common.tcl flow/liberty.tcl $(SDC_FUNC) \
		-- "$$(openroad -version)"

$(REPORTS)/synth_report.txt: $(STAMPS)/synth_report.sha256
	$(OPENROAD) flow/synth/report.tcl 2>&1 | tee $(LOGS)/1_synth_report.log

# LAYOUT STAGES
# Each stage reads the previous stage's output and writes its own database.
# stage NAME, OUTPUT, INPUTS, SETTINGS, SCRIPT (flow/NAME.tcl unless given). The settings
# are stamped and set in the stage's environment.
define stage
$(STAMPS)/$(1).sha256: $(3) FORCE
	@flow/stamp.sh $$@ $(3) -- NUM_BANKS=$(NUM_BANKS) $(4) "$$$$(openroad -version)"

$(BUILD_DIR)/$(2): $(STAMPS)/$(1).sha256
	mkdir -p $(LOGS) $(REPORTS)
	$(4) $(OPENROAD) flow/$(or $(5),$(1)).tcl 2>&1 | tee $(LOGS)/$(basename $(2)).log
	test -f $$@

$(1): $(BUILD_DIR)/$(2)
endef

$(eval $(call stage,floorplan,2_floorplan.odb,$(NETLIST) constraints/pin_order.cfg \
	flow/floorplan.tcl flow/common.tcl flow/liberty.tcl))
$(eval $(call stage,pdn,3_pdn.odb,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl flow/common.tcl flow/liberty.tcl))
$(eval $(call stage,place,4_place.odb,$(BUILD_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl \
	flow/common.tcl flow/liberty.tcl $(SDC_FUNC) $(SDC_SHIFT)))

$(eval $(call stage,cts,5_cts.odb,$(BUILD_DIR)/4_place.odb flow/cts.tcl flow/clock_tree.tcl flow/timing_summary.tcl flow/common.tcl flow/liberty.tcl flow/scan.tcl \
	$(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call stage,groute,6_groute.odb,$(BUILD_DIR)/5_cts.odb flow/groute.tcl flow/wire_calibration.tcl flow/route_resources.tcl flow/tree_routes.tcl flow/timing_summary.tcl flow/common.tcl flow/liberty.tcl \
	$(SDC_FUNC) $(SDC_SHIFT),HOLD_MARGIN_FAST=$(HOLD_MARGIN_FAST) HOLD_MARGIN_SLOW=$(HOLD_MARGIN_SLOW)))
$(eval $(call stage,route,6_route.odb,$(BUILD_DIR)/6_groute.odb flow/route.tcl flow/thin_stacks.tcl flow/detail_route.tcl flow/timing_summary.tcl flow/common.tcl flow/liberty.tcl $(SDC_FUNC),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)))
ECO_INPUTS := flow/eco.tcl flow/macro_margins.tcl flow/wire_calibration.tcl flow/spef_without.awk flow/net_names.tcl flow/leaf_split.tcl flow/route_resources.tcl flow/detail_route.tcl flow/timing_summary.tcl flow/common.tcl flow/liberty.tcl $(SDC_FUNC) $(SDC_SHIFT)
ECO_SETTINGS := ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
# ECO rounds: the first on the routed layout, the second on the first's layout and extraction.
# The first routes the whole layout again; the second routes only the nets it changed and
# falls back to the whole layout if that route stops or leaves a violation (flow/eco.tcl).
$(eval $(call stage,eco,6_eco.odb,$(BUILD_DIR)/6_route.odb $(ECO_INPUTS),ECO_ROUND=1 ECO_ROUTE=whole $(ECO_SETTINGS)))
$(eval $(call stage,eco2,6_eco2.odb,$(BUILD_DIR)/6_eco.odb $(ECO_INPUTS),ECO_ROUND=2 ECO_ROUTE=changed $(ECO_SETTINGS),eco))
$(eval $(call stage,repeat,6_repeat.odb,$(BUILD_DIR)/6_route.odb flow/repeat.tcl flow/macro_margins.tcl flow/route_resources.tcl flow/detail_route.tcl flow/common.tcl flow/liberty.tcl \
	$(SDC_FUNC),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) REPEAT_BUFFER=$(REPEAT_BUFFER) REPEAT_FAR_SHARE=$(REPEAT_FAR_SHARE)))
$(eval $(call stage,vt,6_vt.odb,$(BUILD_DIR)/6_$(VT_FROM).odb flow/vt.tcl flow/timing_summary.tcl flow/common.tcl flow/liberty.tcl \
	$(SDC_FUNC) $(SDC_SHIFT),VT_FROM=$(VT_FROM) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_KEEP_SETUP=$(VT_KEEP_SETUP)))
$(eval $(call stage,final,6_final.odb,$(BUILD_DIR)/6_$(FINAL_FROM).odb flow/final.tcl flow/timing_summary.tcl flow/common.tcl flow/liberty.tcl $(SDC_FUNC) $(SDC_SHIFT)))

# Insertion, skew and crossing-pair skew at each corner, from the final layout.
clock-report: $(BUILD_DIR)/6_final.odb
	for corner in slow fast; do \
		CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(BUILD_DIR)/6_final.odb \
		CLOCK_REPORT_SPEF=$(BUILD_DIR)/handoff/moreen_rob.spef \
		$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$$corner.log; \
	done

# The routed layout picture in runs/ is made by this target from the final GDS.
layout-picture: $(BUILD_DIR)/6_final.odb
	PICTURE_GDS=$(BUILD_DIR)/6_final.gds PICTURE_PNG=$(REPORTS)/6_final_layout.png \
		$${PYTHON_EXE:-python3} scripts/layout_picture.py

# The floorplan picture in the README: macros named, cells coloured by unit, from the final
# database.
floorplan-picture: $(BUILD_DIR)/6_final.odb
	mkdir -p $(LOGS)
	FLOORPLAN_DB=$(BUILD_DIR)/6_final.odb FLOORPLAN_PNG=$(REPORTS)/6_final_floorplan.png \
		$(OPENROAD) -python scripts/floorplan_picture.py 2>&1 | tee $(LOGS)/floorplan_picture.log

# The pin order is a hand-off file, so it is written again only on request.
pin-order: $(NETLIST)
	$(OPENROAD) flow/pin_order.tcl 2>&1 | tee $(LOGS)/pin_order.log

# CHECKS
flow-ci: synth place check-floorplan check-floorplan-fault

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on a copy with one bank moved (10 um, off the M4 tracks) and another
# turned.
check-floorplan-fault: place
	$(OPENROAD) tests/cases/damage_floorplan.tcl > $(LOGS)/damage_floorplan.log 2>&1
	! PLACED_DB=$(BUILD_DIR)/4_place_damaged.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_fault.log 2>&1
	grep -q '^FAIL macros' $(LOGS)/check_floorplan_fault.log
	grep -q '^FAIL macro_pins .*g_bank..3..\.u_bank' $(LOGS)/check_floorplan_fault.log

# No control output may be unknown after reset (Icarus, four-state).
four-state:
	tests/four_state/run.sh

four-state-fault:
	! tests/four_state/run.sh tests/faults/four_state_pkt_end_reset.patch
	grep -q '^FOUR-STATE FAIL pkt_end ' build/checks/four_state_fault/four_state.log

# Every flop that a synchronous reset, data input or enable reaches from an asynchronously set
# or cleared flop must be a stage of the same synchronizer, a clocked stage may be read only on
# its own clock or by the listed crossing stage, and only the hold masks may reach an output.
# On the RTL as Yosys elaborates it, or on the synthesized netlist.
RESETS_CHECK_DIR := build/checks/resets

check-resets:
	mkdir -p $(RESETS_CHECK_DIR)
	scripts/check_resets.py --work $(RESETS_CHECK_DIR)/rtl 2>&1 | tee $(RESETS_CHECK_DIR)/check_resets.log

check-resets-netlist: $(NETLIST)
	mkdir -p $(RESETS_CHECK_DIR)
	scripts/check_resets.py --netlist $(NETLIST) --work $(RESETS_CHECK_DIR)/netlist 2>&1 \
		| tee $(RESETS_CHECK_DIR)/check_resets_netlist.log

# The check must fail on two copies: one whose domain reset synchronizers set their last stage
# at once, so that the synchronized resets rise away from a clock edge, and one whose register
# block takes the ring reset on its core side.
RESETS_FAULTS := reset_sync_set_at_once registers_core_on_ring_reset

check-resets-fault:
	rm -rf $(RESETS_CHECK_DIR)/fault
	for fault in $(RESETS_FAULTS); do \
		mkdir -p $(RESETS_CHECK_DIR)/fault/$$fault; \
		cp -r rtl $(RESETS_CHECK_DIR)/fault/$$fault/rtl; \
		patch -d $(RESETS_CHECK_DIR)/fault/$$fault -p1 --quiet < tests/faults/$$fault.patch; \
		if scripts/check_resets.py --rtl $(RESETS_CHECK_DIR)/fault/$$fault/rtl --work $(RESETS_CHECK_DIR)/fault/$$fault \
			> $(RESETS_CHECK_DIR)/check_resets_$$fault.log 2>&1; then \
			echo "check-resets-fault: the check passed on $$fault"; \
			exit 1; \
		fi; \
	done
	grep '^RESETS FAIL [1-9][0-9]* registers or outputs read' $(RESETS_CHECK_DIR)/check_resets_reset_sync_set_at_once.log
	grep '^u_ring_node.message_valid reads register u_ring_reset' $(RESETS_CHECK_DIR)/check_resets_reset_sync_set_at_once.log
	grep '^u_transmit.gate.u_gate reads register u_tx_reset' $(RESETS_CHECK_DIR)/check_resets_reset_sync_set_at_once.log
	grep '^RESETS FAIL .*, [1-9][0-9]* registers read a synchronizer stage on another clock' \
		$(RESETS_CHECK_DIR)/check_resets_registers_core_on_ring_reset.log
	grep '^u_registers.timeout_ack on clk_core reads stage u_ring_reset\.g_stage\[2\]\.g_clocked\.u_flop on clk_ring' \
		$(RESETS_CHECK_DIR)/check_resets_registers_core_on_ring_reset.log

# A pattern through every scan chain of a placed or routed database. The tree stage
# restitches the chains by leaf, so a database after it is checked against the tree stage's
# chain list, and a placed one against the placement's.
SCAN_DB ?= $(BUILD_DIR)/4_place.odb
SCAN_CHAINS ?= $(REPORTS)/$(if $(filter 2_% 3_% 4_%,$(notdir $(SCAN_DB))),scan_chains.txt,5_cts_scan_restitch.rpt)

scan-shift: $(SCAN_DB)
	SCAN_CHAINS=$(SCAN_CHAINS) tests/scan_shift/run.sh $(SCAN_DB)

scan-shift-fault: $(SCAN_DB)
	! SCAN_CHAINS=$(SCAN_CHAINS) tests/scan_shift/run.sh $(SCAN_DB) tests/faults/scan_shift_swap.tcl
	grep -q '^SCAN FAIL chain 3 ' build/checks/scan_shift/$(basename $(notdir $(SCAN_DB)))_fault/scan_shift.log

EARLY_INPUT ?= $(BUILD_DIR)/4_place.odb

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT)

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/bench

CI_TARGETS := bench four-state four-state-fault check-resets check-resets-fault flow-ci check-resets-netlist early scan-shift scan-shift-fault

ci: $(CI_TARGETS)

print-ci-targets:
	@echo $(CI_TARGETS)

# PROTOCOL MODELS
model:
	model/run.sh

# OWN LAYOUT CHECKS AND THE WHOLE SIGN-OFF
-include mk/*.mk
