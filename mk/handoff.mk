HANDOFF_READBACKS := handoff-readback-func-slow handoff-readback-func-fast handoff-readback-shift-slow \
	handoff-readback-shift-fast

.PHONY: handoff handoff-fault handoff-inputs handoff-layout handoff-pin-order handoff-gds handoff-scan \
	handoff-liberty-typical handoff-liberty handoff-sdc-func handoff-sdc-shift handoff-clock-report $(HANDOFF_READBACKS)

# HAND-OFF VIEWS
# The final stage writes the netlist, SPEF, LEF, GDS and the slow and fast timing views into
# the hand-off folder. These steps add the typical view, the standalone constraints, the scan
# chain definition, the pin order as placed and the clock report, and read every view back.
# The database is not a prerequisite, so that make never rebuilds the layout from here: run
# make final first.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_DB ?= $(BUILD_DIR)/6_final.odb
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_RESULTS := $(HANDOFF_WORK)/steps
HANDOFF_ENV := HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_DB)
HANDOFF_PYTHON := python3
KLAYOUT_PYTHON := $${PYTHON_EXE:-python3}
STA := sta -no_init -exit -threads $(THREADS)

HANDOFF_FROM_FINAL := moreen_rob.v moreen_rob.spef moreen_rob.lef moreen_rob.gds moreen_rob_slow.lib \
	moreen_rob_fast.lib moreen_rob_func_signoff.sdc moreen_rob_shift_signoff.sdc
HANDOFF_WRITTEN := moreen_rob_typical.lib moreen_rob_func_slow.sdc moreen_rob_func_fast.sdc \
	moreen_rob_shift_slow.sdc moreen_rob_shift_fast.sdc moreen_rob_scan.stil moreen_rob_pin_order.cfg \
	moreen_rob_pin_order_layout.cfg moreen_rob_clock_report.txt MANIFEST.txt

HANDOFF_STEPS := handoff-inputs handoff-layout handoff-pin-order handoff-gds handoff-scan \
	handoff-liberty-typical handoff-liberty handoff-sdc-func handoff-sdc-shift $(HANDOFF_READBACKS) \
	handoff-clock-report

# Every step runs and leaves its log and result, the manifest records them, and the target
# fails at the end if any step did. The views of an earlier run are removed first, so that a
# failed step never leaves an old file to be read back in its place.
define handoff_step
	@if $(MAKE) --no-print-directory $(1) > $(HANDOFF_RESULTS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
		echo $$result > $(HANDOFF_RESULTS)/$(1).result; \
		printf '%-28s %-5s %s\n' $(1) $$result "$$(grep -E '^[A-Z ]+ (PASS|FAIL)' $(HANDOFF_RESULTS)/$(1).log | tail -1)"

endef

handoff:
	rm -rf $(HANDOFF_WORK)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_WRITTEN))
	mkdir -p $(HANDOFF_RESULTS)
	$(foreach step,$(HANDOFF_STEPS),$(call handoff_step,$(step)))
	$(HANDOFF_PYTHON) scripts/handoff/manifest.py --handoff $(HANDOFF_DIR) --results $(HANDOFF_RESULTS) \
		--source "$(HANDOFF_DB) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" \
		--out $(HANDOFF_DIR)/MANIFEST.txt
	! grep -qx FAIL $(HANDOFF_RESULTS)/*.result

# INPUTS
handoff-inputs:
	for file in $(HANDOFF_DB) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FROM_FINAL)); do \
		if [[ -s $$file ]]; then echo "found $$file"; else echo "HANDOFF FAIL $$file is missing (make final writes it)"; exit 1; fi; \
	done
	echo "HANDOFF PASS every input of the hand-off is there"

# ABSTRACT, DIE AND PIN ORDER AS PLACED
handoff-layout:
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) openroad -exit -no_init -threads 1 scripts/handoff/layout_views.tcl

handoff-pin-order:
	cp constraints/pin_order.cfg $(HANDOFF_DIR)/moreen_rob_pin_order.cfg
	$(HANDOFF_PYTHON) scripts/handoff/compare_pin_order.py $(HANDOFF_DIR)/moreen_rob_pin_order.cfg \
		$(HANDOFF_DIR)/moreen_rob_pin_order_layout.cfg

# GDS
handoff-gds:
	$(KLAYOUT_PYTHON) scripts/handoff/check_gds.py --gds $(HANDOFF_DIR)/moreen_rob.gds \
		--die $(HANDOFF_WORK)/die.txt --netlist $(HANDOFF_DIR)/moreen_rob.v

# SCAN CHAINS
handoff-scan:
	$(HANDOFF_PYTHON) scripts/handoff/scan_chains.py --netlist $(HANDOFF_DIR)/moreen_rob.v --sdc $(SDC_FUNC) \
		--stil $(HANDOFF_DIR)/moreen_rob_scan.stil

# TIMING VIEWS
handoff-liberty-typical:
	$(HANDOFF_ENV) $(OPENROAD) scripts/handoff/timing_model.tcl
	test -s $(HANDOFF_DIR)/moreen_rob_typical.lib
	echo "LIBERTY PASS moreen_rob_typical.lib written"

handoff-liberty:
	$(HANDOFF_ENV) HANDOFF_PIN_ORDER=$(HANDOFF_DIR)/moreen_rob_pin_order_layout.cfg \
		$(STA) scripts/handoff/liberty_readback.tcl

# STANDALONE CONSTRAINTS
# The sign-off sessions of each mode, one a corner, write the constraints of their corner and
# the slacks that their read-back must reproduce.
handoff-sdc-func handoff-sdc-shift: handoff-sdc-%:
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) \
		$(OPENROAD) scripts/handoff/standalone_sdc.tcl

$(HANDOFF_READBACKS): handoff-readback-%:
	$(HANDOFF_ENV) HANDOFF_MODE=$(word 1,$(subst -, ,$*)) HANDOFF_CORNER=$(word 2,$(subst -, ,$*)) \
		HANDOFF_STANDALONE_SDC=$(HANDOFF_DIR)/moreen_rob_$(subst -,_,$*).sdc \
		$(STA) scripts/handoff/sdc_readback.tcl

# CLOCK REPORT
# The report is copied whatever its verdict: missed targets are for the sign-off to judge.
# The copy must hold both corners in full.
handoff-clock-report:
	$(MAKE) --no-print-directory -o $(HANDOFF_DB) clock-report-file CLOCK_REPORT_DB=$(HANDOFF_DB) \
		CLOCK_REPORT_SPEF=$(HANDOFF_DIR)/moreen_rob.spef || echo "clock-report-file failed or reported missed targets"
	$(HANDOFF_PYTHON) scripts/handoff/check_clock_report.py $(REPORTS)/clock_report.txt
	cp $(REPORTS)/clock_report.txt $(HANDOFF_DIR)/moreen_rob_clock_report.txt

# HAND-OFF CHECKS ON DAMAGED VIEWS
# Each check must fail on a copy of its view with one fault put in by
# tests/faults/handoff/damage.py. This needs the views of a make handoff run.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
DAMAGE := $(HANDOFF_PYTHON) tests/faults/handoff/damage.py

handoff-fault:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	$(DAMAGE) pin-order $(HANDOFF_DIR)/moreen_rob_pin_order.cfg $(HANDOFF_FAULTS)/pin_order.cfg
	! $(HANDOFF_PYTHON) scripts/handoff/compare_pin_order.py $(HANDOFF_FAULTS)/pin_order.cfg \
		$(HANDOFF_DIR)/moreen_rob_pin_order_layout.cfg > $(HANDOFF_FAULTS)/pin_order.log 2>&1
	grep -q '^PIN FAIL pin 1: stated south fab_data\[1\], placed south fab_data\[0\]' $(HANDOFF_FAULTS)/pin_order.log

	$(DAMAGE) netlist $(HANDOFF_DIR)/moreen_rob.v $(HANDOFF_FAULTS)/moreen_rob.v $(HANDOFF_DIR)/moreen_rob_scan.stil
	! $(HANDOFF_PYTHON) scripts/handoff/scan_chains.py --netlist $(HANDOFF_FAULTS)/moreen_rob.v --sdc $(SDC_FUNC) \
		--stil $(HANDOFF_FAULTS)/moreen_rob_scan.stil > $(HANDOFF_FAULTS)/scan.log 2>&1
	grep -q '^SCAN FAIL chain 3 ' $(HANDOFF_FAULTS)/scan.log

	mkdir -p $(HANDOFF_FAULTS)/lef
	$(DAMAGE) lef $(HANDOFF_DIR)/moreen_rob.lef $(HANDOFF_FAULTS)/lef/moreen_rob.lef
	! HANDOFF_DIR=$(HANDOFF_FAULTS)/lef HANDOFF_WORK=$(HANDOFF_FAULTS)/lef HANDOFF_DB=$(HANDOFF_DB) \
		openroad -exit -no_init -threads 1 scripts/handoff/layout_views.tcl > $(HANDOFF_FAULTS)/lef.log 2>&1
	grep -q '^LEF FAIL pin clk_core: ' $(HANDOFF_FAULTS)/lef.log

	$(KLAYOUT_PYTHON) tests/faults/handoff/damage.py gds $(HANDOFF_DIR)/moreen_rob.gds $(HANDOFF_FAULTS)/moreen_rob.gds
	! $(KLAYOUT_PYTHON) scripts/handoff/check_gds.py --gds $(HANDOFF_FAULTS)/moreen_rob.gds \
		--die $(HANDOFF_WORK)/die.txt --netlist $(HANDOFF_DIR)/moreen_rob.v > $(HANDOFF_FAULTS)/gds.log 2>&1
	grep -q '^GDS FAIL 0 instances of fakeregfile_128x64' $(HANDOFF_FAULTS)/gds.log

	mkdir -p $(HANDOFF_FAULTS)/liberty
	for corner in slow typical fast; do \
		cp $(HANDOFF_DIR)/moreen_rob_$$corner.lib $(HANDOFF_FAULTS)/liberty/; \
	done
	$(DAMAGE) liberty $(HANDOFF_DIR)/moreen_rob_fast.lib $(HANDOFF_FAULTS)/liberty/moreen_rob_fast.lib
	! HANDOFF_DIR=$(HANDOFF_FAULTS)/liberty HANDOFF_PIN_ORDER=$(HANDOFF_DIR)/moreen_rob_pin_order_layout.cfg \
		$(STA) scripts/handoff/liberty_readback.tcl > $(HANDOFF_FAULTS)/liberty.log 2>&1
	grep -q '^LIBERTY FAIL .*moreen_rob_fast.lib: .*(1 missing)' $(HANDOFF_FAULTS)/liberty.log

	$(DAMAGE) clock-report $(HANDOFF_DIR)/moreen_rob_clock_report.txt $(HANDOFF_FAULTS)/clock_report.txt
	! $(HANDOFF_PYTHON) scripts/handoff/check_clock_report.py $(HANDOFF_FAULTS)/clock_report.txt \
		> $(HANDOFF_FAULTS)/clock_report.log 2>&1
	grep -q '^CLOCK REPORT FAIL no section for the fast corner' $(HANDOFF_FAULTS)/clock_report.log

	$(DAMAGE) sdc $(HANDOFF_DIR)/moreen_rob_func_slow.sdc $(HANDOFF_FAULTS)/moreen_rob_func_slow.sdc
	cp $(HANDOFF_WORK)/func_slow_slacks.txt $(HANDOFF_FAULTS)/
	! HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_FAULTS) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_STANDALONE_SDC=$(HANDOFF_FAULTS)/moreen_rob_func_slow.sdc \
		$(STA) scripts/handoff/sdc_readback.tcl > $(HANDOFF_FAULTS)/sdc.log 2>&1
	grep -q '^SDC FAIL func slow fab_in setup: ' $(HANDOFF_FAULTS)/sdc.log
	echo "handoff-fault: every hand-off check failed on its damaged view"
