# Hand-off views of the routed block

VIEWS_DIR := build/views
VIEWS_DB := $(FLOW_DIR)/6_final.odb
VIEWS_GDS := $(FLOW_DIR)/6_final.gds
VIEWS_SDC := constraints/func.sdc
VIEWS_STEM := $(VIEWS_DIR)/wakarusa_txs
VIEWS_INPUTS := scripts/views_inputs.tcl flow/settings.tcl $(SETTINGS)/rules.tcl $(FLOW_COMMON)
VIEWS_CORNERS := ss ff
VIEWS_MODES := func shift
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(mode)_$(corner).sdc))
VIEWS := $(addprefix $(VIEWS_STEM), .gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _rules.txt) $(VIEWS_SDCS)
VIEWS_LIMIT := 1800
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: views views-fault

views: $(VIEWS)
	{ echo "commit   $$(git describe --always --dirty)"; \
	  echo "database $(VIEWS_DB) $$(date -u -r $(VIEWS_DB) '+%Y-%m-%d %H:%M UTC')"; } > $(VIEWS_DIR)/SOURCE
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS)) > SHA256SUMS
	ls -l $(VIEWS)

# GDS as the flow streamed it
$(VIEWS_STEM).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract and netlist
$(VIEWS_STEM).lef $(VIEWS_STEM).v &: $(VIEWS_DB) scripts/views.tcl $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) $(OPENROAD) -log $(VIEWS_DIR)/logs/views.log scripts/views.tcl

# Timing model and parasitics, one session a corner
$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.spef: $(VIEWS_DB) $(VIEWS_SDC) scripts/views_timing.tcl $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)/logs
	CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) $(OPENROAD) -log $(VIEWS_DIR)/logs/timing_$*.log scripts/views_timing.tcl

# Stand-alone constraints, one file a mode and corner, with the clock arrival of the port budgets
# measured on the database and written out
$(VIEWS_STEM)_func_%.sdc: constraints/func.sdc $(VIEWS_STEM)_%.spef scripts/views_sdc.tcl $(VIEWS_INPUTS)
	MODE=func CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/sdc_func_$*.log scripts/views_sdc.tcl

$(VIEWS_STEM)_shift_%.sdc: constraints/shift.sdc $(VIEWS_STEM)_%.spef scripts/views_sdc.tcl $(VIEWS_INPUTS)
	MODE=shift CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/sdc_shift_$*.log scripts/views_sdc.tcl

# Rule-compliance report
# The report is a view, so the violations that it lists do not stop make. A crash, a missing section
# or counts that do not add up do.
$(VIEWS_STEM)_rules.txt: $(VIEWS_DB) scripts/rules_report.tcl scripts/views_rules.py flow/settings.tcl \
    $(SETTINGS)/rules.tcl $(FLOW_COMMON)
	mkdir -p $(VIEWS_DIR)/logs
	rm -f $@.tmp
	CHECK_DB=$(VIEWS_DB) CHECK_REPORT=$@.tmp timeout $(VIEWS_LIMIT) \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/rules.log scripts/rules_report.tcl > /dev/null || true
	python3 scripts/views_rules.py $@.tmp $(VIEWS_DIR)/logs/rules.log
	mv $@.tmp $@

# The view scripts must stop on each bad input in tests/cases, with its own message.
VIEWS_FAULTS := $(VIEWS_DIR)/faults

views-fault: $(VIEWS_DB) $(VIEWS_STEM)_rules.txt
	mkdir -p $(VIEWS_FAULTS)/logs
	VIEWS_DB=$(VIEWS_DB) $(OPENROAD) -log $(VIEWS_FAULTS)/logs/make_faults.log tests/cases/views_faults.tcl
	VIEWS_DIR=$(VIEWS_FAULTS)/missing VIEWS_DB=$(VIEWS_FAULTS)/missing.odb \
	    $(OPENROAD) scripts/views.tcl > $(VIEWS_FAULTS)/logs/missing.log; test $$? -eq 1
	grep -q "views: .*missing.odb is missing" $(VIEWS_FAULTS)/logs/missing.log
	VIEWS_DIR=$(VIEWS_FAULTS)/unrouted VIEWS_DB=$(VIEWS_FAULTS)/unrouted.odb \
	    $(OPENROAD) scripts/views.tcl > $(VIEWS_FAULTS)/logs/unrouted.log; test $$? -eq 1
	grep -q "views: signal nets without routing: 1," $(VIEWS_FAULTS)/logs/unrouted.log
	VIEWS_DIR=$(VIEWS_FAULTS)/unreserved VIEWS_DB=$(VIEWS_FAULTS)/unreserved.odb \
	    $(OPENROAD) scripts/views.tcl > $(VIEWS_FAULTS)/logs/unreserved.log; test $$? -eq 1
	grep -q "views: the database holds no M7 reservation" $(VIEWS_FAULTS)/logs/unreserved.log
	VIEWS_DIR=$(VIEWS_FAULTS)/driver VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=tests/cases/views_driver.sdc CORNER=ss \
	    $(OPENROAD) scripts/views_timing.tcl > $(VIEWS_FAULTS)/logs/driver.log; test $$? -eq 1
	grep -q "views: .* sets a driving cell" $(VIEWS_FAULTS)/logs/driver.log
	VIEWS_DIR=$(VIEWS_FAULTS)/helper VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_STEM)_ss.spef MODE=func CORNER=ss \
	    VIEWS_MODE_SDC=tests/cases/views_helper.sdc \
	    $(OPENROAD) scripts/views_sdc.tcl > $(VIEWS_FAULTS)/logs/helper.log; test $$? -eq 1
	grep -q "views: .* still needs the sign-off tool: .*mean_clock_arrival" $(VIEWS_FAULTS)/logs/helper.log
	: > $(VIEWS_FAULTS)/empty.odb
	! $(MAKE) --no-print-directory VIEWS_DB=$(VIEWS_FAULTS)/empty.odb VIEWS_DIR=$(VIEWS_FAULTS)/rules_crash \
	    $(VIEWS_FAULTS)/rules_crash/wakarusa_txs_rules.txt > $(VIEWS_FAULTS)/logs/rules_crash.log 2>&1
	grep -q "^FAIL rules view: .* is missing or empty" $(VIEWS_FAULTS)/logs/rules_crash.log
	python3 tests/cases/views_readback_fault.py rules $(VIEWS_STEM)_rules.txt $(VIEWS_FAULTS)/rules_cut.txt
	! python3 scripts/views_rules.py $(VIEWS_FAULTS)/rules_cut.txt $(VIEWS_DIR)/logs/rules.log \
	    > $(VIEWS_FAULTS)/logs/rules_cut.log
	grep -q "^FAIL rules view: no count of 'Padded cells without an empty site'" $(VIEWS_FAULTS)/logs/rules_cut.log
	@echo "view scripts stopped on: missing database, unrouted net, missing M7 reservation, driving cell left in," \
	    "a helper call left in the SDC, a rules report that crashed or lost a section"
