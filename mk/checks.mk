.PHONY: check-vt check-vt-fault check-vt-eco check-vt-eco-fault check-outline check-outline-fault check-leaves check-leaves-fault clock-report-file signoff signoff-run

OWN_CHECKS_DIR := build/ownchecks
FINAL_DB := $(BUILD_DIR)/6_final.odb

# THRESHOLD VOLTAGE SHARE
VT_DB ?= $(FINAL_DB)

check-vt: $(VT_DB)
	mkdir -p $(OWN_CHECKS_DIR)
	VT_DB=$(VT_DB) $(OPENROAD) scripts/check_vt_share.tcl 2>&1 | tee $(OWN_CHECKS_DIR)/check_vt.log

# The check must fail on a copy with three in ten RVT and LVT cells moved to SLVT.
check-vt-fault: $(VT_DB)
	mkdir -p $(OWN_CHECKS_DIR)
	DAMAGE_INPUT=$(VT_DB) DAMAGE_OUTPUT=$(OWN_CHECKS_DIR)/vt_damaged.odb \
		$(OPENROAD) tests/faults/vt_slvt_swap.tcl > $(OWN_CHECKS_DIR)/vt_damage.log 2>&1
	! VT_DB=$(OWN_CHECKS_DIR)/vt_damaged.odb $(OPENROAD) scripts/check_vt_share.tcl \
		> $(OWN_CHECKS_DIR)/check_vt_fault.log 2>&1
	grep -q '^VT FAIL SLVT is' $(OWN_CHECKS_DIR)/check_vt_fault.log

# THRESHOLD-VOLTAGE ECO
# The ECO on the routed layout may only change cells' flavours (flow/vt.tcl): same places,
# outlines, pins and wires as the routed database it read.
VT_ECO_BEFORE ?= $(BUILD_DIR)/6_$(VT_FROM).odb
VT_ECO_AFTER ?= $(BUILD_DIR)/6_vt.odb

check-vt-eco: $(VT_ECO_AFTER)
	mkdir -p $(OWN_CHECKS_DIR)
	VT_ECO_BEFORE=$(VT_ECO_BEFORE) VT_ECO_AFTER=$(VT_ECO_AFTER) \
		$(OPENROAD) -python scripts/check_vt_eco.py 2>&1 | tee $(OWN_CHECKS_DIR)/check_vt_eco.log

# The check must fail on a copy in which one buffer takes a wider master and one net loses
# its wire.
check-vt-eco-fault: $(VT_ECO_AFTER)
	mkdir -p $(OWN_CHECKS_DIR)
	DAMAGE_INPUT=$(VT_ECO_AFTER) DAMAGE_OUTPUT=$(OWN_CHECKS_DIR)/vt_eco_damaged.odb \
		$(OPENROAD) tests/faults/vt_eco_resize.tcl > $(OWN_CHECKS_DIR)/vt_eco_damage.log 2>&1
	! VT_ECO_BEFORE=$(VT_ECO_BEFORE) VT_ECO_AFTER=$(OWN_CHECKS_DIR)/vt_eco_damaged.odb \
		$(OPENROAD) -python scripts/check_vt_eco.py > $(OWN_CHECKS_DIR)/check_vt_eco_fault.log 2>&1
	grep -q '^VT-ECO FAIL 1 resized, 1 changed function, 1 wire changed' $(OWN_CHECKS_DIR)/check_vt_eco_fault.log

# OUTLINE, UTILIZATION AND CELL COUNT
OUTLINE_DB ?= $(FINAL_DB)
FLOORPLAN_DB ?= $(BUILD_DIR)/2_floorplan.odb

check-outline: $(OUTLINE_DB) $(FLOORPLAN_DB)
	mkdir -p $(OWN_CHECKS_DIR)
	OUTLINE_DB=$(OUTLINE_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_outline.tcl 2>&1 \
		| tee $(OWN_CHECKS_DIR)/check_outline.log

# The check must fail on a copy whose die and core are half as tall again.
check-outline-fault: $(OUTLINE_DB) $(FLOORPLAN_DB)
	mkdir -p $(OWN_CHECKS_DIR)
	DAMAGE_INPUT=$(OUTLINE_DB) DAMAGE_OUTPUT=$(OWN_CHECKS_DIR)/outline_damaged.odb \
		$(OPENROAD) tests/faults/outline_taller_die.tcl > $(OWN_CHECKS_DIR)/outline_damage.log 2>&1
	! OUTLINE_DB=$(OWN_CHECKS_DIR)/outline_damaged.odb FLOORPLAN_DB=$(FLOORPLAN_DB) \
		$(OPENROAD) scripts/check_outline.tcl > $(OWN_CHECKS_DIR)/check_outline_fault.log 2>&1
	grep -q '^OUTLINE FAIL aspect_ratio, start_utilization' $(OWN_CHECKS_DIR)/check_outline_fault.log

# CLOCK TREE LEAVES
LEAVES_DB ?= $(FINAL_DB)

check-leaves: $(LEAVES_DB)
	mkdir -p $(OWN_CHECKS_DIR)
	CHECK_LEAVES_DB=$(LEAVES_DB) $(OPENROAD) scripts/check_leaves.tcl 2>&1 | tee $(OWN_CHECKS_DIR)/check_leaves.log

# The check must fail on a copy in which one leaf buffer takes over its neighbour's pins.
check-leaves-fault: $(LEAVES_DB)
	mkdir -p $(OWN_CHECKS_DIR)
	DAMAGE_INPUT=$(LEAVES_DB) DAMAGE_OUTPUT=$(OWN_CHECKS_DIR)/leaves_damaged.odb \
		$(OPENROAD) tests/faults/leaves_merged.tcl > $(OWN_CHECKS_DIR)/leaves_damage.log 2>&1
	! CHECK_LEAVES_DB=$(OWN_CHECKS_DIR)/leaves_damaged.odb $(OPENROAD) scripts/check_leaves.tcl \
		> $(OWN_CHECKS_DIR)/check_leaves_fault.log 2>&1
	grep -q '^LEAVES FAIL .* clock pins, over 24' $(OWN_CHECKS_DIR)/check_leaves_fault.log

# CLOCK REPORT FOR HAND-OFF
# Both corners are run even if the first misses a target, and the old reports are removed
# first so that a crash never leaves a stale one in the hand-off file.
CLOCK_REPORT_DB ?= $(FINAL_DB)
CLOCK_REPORT_SPEF ?= $(BUILD_DIR)/handoff/moreen_rob.spef

clock-report-file: $(CLOCK_REPORT_DB)
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/clock_report.txt $(REPORTS)/clock_report_slow.txt $(REPORTS)/clock_report_fast.txt
	status=0; \
	{ \
		echo "Clock tree of $(CLOCK_REPORT_DB) in mode func, parasitics from $(or $(CLOCK_REPORT_SPEF),placement estimates)"; \
		echo; \
		for corner in slow fast; do \
			CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) \
				$(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 || status=1; \
			if [[ -f $(REPORTS)/clock_report_$$corner.txt ]]; then \
				cat $(REPORTS)/clock_report_$$corner.txt; \
			else \
				echo "No clock report at the $$corner corner (see $(LOGS)/clock_report_$$corner.log)"; \
				status=1; \
			fi; \
			echo; \
		done; \
	} > $(REPORTS)/clock_report.txt; \
	cat $(REPORTS)/clock_report.txt; \
	exit $$status

# WHOLE SIGN-OFF
# Only SIGNOFF PASS passes this step. OPEN, with items still pending, does not.
# SIGNOFF_RECORD=1 adds --record, which writes this run's main figures to runs/signoff.csv;
# use it after a change that moves them, and commit the file. Without it, the run's record
# check compares its figures with the file.
SIGNOFF_OUT := build/signoff/moreen_rob
SIGNOFF_RECORD ?=

signoff-run:
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT).log

# Every step runs whatever the steps before it gave, and the target fails at the end if
# any did. The steps are run through STEP_MAKE rather than a literal $(MAKE), so that
# make -n lists them in order without running them.
SIGNOFF_STEPS := signoff-run four-state four-state-fault check-resets check-resets-fault check-resets-netlist bench-faults scan-shift scan-shift-fault clock-report-file \
	check-vt check-vt-fault check-vt-eco check-vt-eco-fault check-outline check-outline-fault check-leaves check-leaves-fault \
	check-floorplan check-floorplan-fault handoff handoff-fault
STEPS_DIR := build/signoff/steps
STEP_MAKE = $(MAKE) --no-print-directory SCAN_DB=$(FINAL_DB)
STEP_LINE := ^(SIGNOFF|VT|VT-ECO|OUTLINE|LEAVES|FOUR-STATE|RESETS|SCAN|BENCH FAULTS) [A-Z]|^floorplan check:|^[0-9]+ targets missed|^every target met|^handoff-[a-z-]+ +FAIL|^handoff-fault:

define signoff_step
	if $(STEP_MAKE) $(1) 2>&1 | tee $(STEPS_DIR)/$(1).log; then result=PASS; else result=FAIL; fi; \
		echo $$result > $(STEPS_DIR)/$(1).result

endef

signoff: final
	rm -rf $(STEPS_DIR)
	mkdir -p $(STEPS_DIR)
	$(foreach step,$(SIGNOFF_STEPS),$(call signoff_step,$(step)))
	failed=0; \
	{ \
		printf '%-22s %-6s %s\n' step result "result lines"; \
		printf '%-22s %-6s %s\n' final PASS "$(FINAL_DB) built"; \
		for step in $(SIGNOFF_STEPS); do \
			result=$$(cat $(STEPS_DIR)/$$step.result 2>/dev/null || echo FAIL); \
			detail=$$(grep -E '$(STEP_LINE)' $(STEPS_DIR)/$$step.log 2>/dev/null | paste -sd ';' | sed 's/;/; /g' || true); \
			if [[ $$step == *-fault && $$result == PASS ]]; then \
				detail="the check failed on its damaged input, as it must"; \
			elif [[ -z $$detail ]]; then \
				detail=$$(grep -v '^\s*$$' $(STEPS_DIR)/$$step.log 2>/dev/null | tail -1 || true); \
			fi; \
			printf '%-22s %-6s %.90s\n' $$step $$result "$$detail"; \
			[[ $$result == PASS ]] || failed=$$((failed + 1)); \
		done; \
	} > $(STEPS_DIR)/summary.txt; \
	cat $(STEPS_DIR)/summary.txt; \
	if [[ $$failed -gt 0 ]]; then \
		echo "make signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed (logs in $(STEPS_DIR))"; \
		exit 1; \
	fi; \
	echo "make signoff: every step passed"
