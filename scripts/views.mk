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

.PHONY: views views-fault views-readback views-readback-fault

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
$(VIEWS_STEM).lef $(VIEWS_STEM).v &: $(VIEWS_DB) $(call STAMP,views,scripts/views.tcl $(VIEWS_INPUTS))
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) $(OPENROAD) -log $(VIEWS_DIR)/logs/views.log scripts/views.tcl

# Timing model and parasitics, one session a corner
$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.spef: $(VIEWS_DB) $(call STAMP,views_timing,$(VIEWS_SDC) scripts/views_timing.tcl $(VIEWS_INPUTS))
	mkdir -p $(VIEWS_DIR)/logs
	CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) $(OPENROAD) -log $(VIEWS_DIR)/logs/timing_$*.log scripts/views_timing.tcl

# Stand-alone constraints, one file a mode and corner, with the clock arrival of the port budgets
# measured on the database and written out
$(VIEWS_STEM)_func_%.sdc: $(VIEWS_DB) $(VIEWS_STEM)_%.spef \
    $(call STAMP,views_sdc_func,constraints/func.sdc scripts/views_sdc.tcl $(VIEWS_INPUTS))
	MODE=func CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/sdc_func_$*.log scripts/views_sdc.tcl

$(VIEWS_STEM)_shift_%.sdc: $(VIEWS_DB) $(VIEWS_STEM)_%.spef \
    $(call STAMP,views_sdc_shift,constraints/shift.sdc scripts/views_sdc.tcl $(VIEWS_INPUTS))
	MODE=shift CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
	    $(OPENROAD) -log $(VIEWS_DIR)/logs/sdc_shift_$*.log scripts/views_sdc.tcl

# Rule-compliance report
# The report is a view, so the violations that it lists do not stop make. A crash, a missing section
# or counts that do not add up do.
$(VIEWS_STEM)_rules.txt: $(VIEWS_DB) $(call STAMP,views_rules,scripts/rules_report.tcl scripts/views_rules.py \
    flow/settings.tcl $(SETTINGS)/rules.tcl $(FLOW_COMMON))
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

# Read-back of every view by the tool that consumes it
# Each session writes its own log and figures, and a session that fails or dies does not stop the
# others. The report judges them all from their logs and fails on any gap.
READBACK := $(VIEWS_DIR)/readback
READBACK_TOLERANCE := 10
STA := sta -no_init -no_splash -exit
READBACK_LEF = READBACK_DIR=$(1) VIEWS_LEF=$(2) VIEWS_MODEL=$(VIEWS_STEM)_ss.lib timeout $(VIEWS_LIMIT) \
    $(OPENROAD) scripts/views_lef.tcl > $(1)/lef.log 2>&1
READBACK_MODEL = CORNER=$(2) READBACK_DIR=$(1) VIEWS_MODEL=$(3) timeout $(VIEWS_LIMIT) \
    $(STA) scripts/views_model.tcl > $(1)/model_$(2).log 2>&1
READBACK_NETLIST = CORNER=$(3) READBACK_DIR=$(1) VIEWS_NETLIST=$(5) VIEWS_SDC=$(4) timeout $(VIEWS_LIMIT) \
    $(STA) scripts/views_netlist.tcl > $(1)/netlist_$(2)_$(3).log 2>&1
READBACK_BLOCK = CORNER=$(2) READBACK_DIR=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(3) \
    timeout $(VIEWS_LIMIT) $(OPENROAD) scripts/views_block.tcl > $(1)/block_$(2).log 2>&1
READBACK_GDS = timeout $(VIEWS_LIMIT) $(KLAYOUT_PYTHON) scripts/views_gds.py $(2) $(VIEWS_STEM).lef wakarusa_txs \
    > $(1)/gds.log 2>&1
READBACK_REPORT = python3 scripts/views_readback.py --dir $(1) --stem $(VIEWS_STEM) --tolerance $(READBACK_TOLERANCE) \
    --models $(2) $(VIEWS_STEM)_ff.lib
READBACK_SCRIPTS := scripts/views_lef.tcl scripts/views_model.tcl scripts/views_block.tcl scripts/views_netlist.tcl \
    scripts/views_gds.py scripts/views_readback.py scripts/views_top.v

views-readback: $(VIEWS) $(READBACK_SCRIPTS)
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	$(call READBACK_LEF,$(READBACK),$(VIEWS_STEM).lef) || true
	$(call READBACK_GDS,$(READBACK),$(VIEWS_STEM).gds) || true
	for corner in $(VIEWS_CORNERS); do \
	    $(call READBACK_MODEL,$(READBACK),$${corner},$(VIEWS_STEM)_$${corner}.lib); \
	    $(call READBACK_BLOCK,$(READBACK),$${corner},$(VIEWS_STEM)_$${corner}.spef); \
	done; true
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	        $(call READBACK_NETLIST,$(READBACK),$${mode},$${corner},$(VIEWS_STEM)_$${mode}_$${corner}.sdc,$(VIEWS_STEM).v); \
	    done; \
	done; true
	$(call READBACK_REPORT,$(READBACK),$(VIEWS_STEM)_ss.lib)

# The read-back must fail on each bad view that tests/cases makes, with its own line. Each fault
# replaces one view in a copy of the sessions of the last read-back, which it needs.
READBACK_FAULTS := $(VIEWS_FAULTS)/readback

views-readback-fault:
	test -f $(READBACK)/block_ss.txt || { echo "views-readback-fault needs a finished make views-readback"; exit 1; }
	rm -rf $(READBACK_FAULTS)
	for fault in shifted portless closed helper spef netlist gds; do \
	    mkdir -p $(READBACK_FAULTS)/$$fault && cp $(READBACK)/*.log $(READBACK)/*.txt $(READBACK_FAULTS)/$$fault/; \
	done
	python3 tests/cases/views_readback_fault.py liberty $(VIEWS_STEM)_ss.lib $(READBACK_FAULTS)
	python3 tests/cases/views_readback_fault.py lef $(VIEWS_STEM).lef $(READBACK_FAULTS)/closed.lef
	python3 tests/cases/views_readback_fault.py spef $(VIEWS_STEM)_ss.spef $(READBACK_FAULTS)/gap.spef
	python3 tests/cases/views_readback_fault.py netlist $(VIEWS_STEM).v $(READBACK_FAULTS)/unlinked.v
	$(KLAYOUT_PYTHON) tests/cases/views_readback_fault.py gds $(VIEWS_STEM).gds $(READBACK_FAULTS)/renamed.gds
	$(call READBACK_MODEL,$(READBACK_FAULTS)/shifted,ss,$(READBACK_FAULTS)/shifted.lib) || true
	! $(call READBACK_REPORT,$(READBACK_FAULTS)/shifted,$(READBACK_FAULTS)/shifted.lib) > /dev/null
	grep -q "FAIL timing SS: setup at wr_data\[64\] (rise) model" $(READBACK_FAULTS)/shifted/report.txt
	$(call READBACK_MODEL,$(READBACK_FAULTS)/portless,ss,$(READBACK_FAULTS)/portless.lib) || true
	! $(call READBACK_REPORT,$(READBACK_FAULTS)/portless,$(READBACK_FAULTS)/portless.lib) > /dev/null
	grep -q "FAIL ports: SS model differs from the netlist, missing \['desc_ready'\]" \
	    $(READBACK_FAULTS)/portless/report.txt
	$(call READBACK_LEF,$(READBACK_FAULTS)/closed,$(READBACK_FAULTS)/closed.lef) || true
	! $(call READBACK_REPORT,$(READBACK_FAULTS)/closed,$(VIEWS_STEM)_ss.lib) > /dev/null
	grep -q "FAIL lef: [1-9][0-9]* of [0-9]* reserved M7 tracks over the block are obstructed" \
	    $(READBACK_FAULTS)/closed/report.txt
	$(call READBACK_NETLIST,$(READBACK_FAULTS)/helper,func,ss,constraints/func.sdc,$(VIEWS_STEM).v) || true
	! $(call READBACK_REPORT,$(READBACK_FAULTS)/helper,$(VIEWS_STEM)_ss.lib) > /dev/null
	grep -q "FAIL sdc func.sdc: .*the SDC sources /opt/signoff/sdc.tcl" $(READBACK_FAULTS)/helper/report.txt
	$(call READBACK_BLOCK,$(READBACK_FAULTS)/spef,ss,$(READBACK_FAULTS)/gap.spef) || true
	! $(call READBACK_REPORT,$(READBACK_FAULTS)/spef,$(VIEWS_STEM)_ss.lib) > /dev/null
	grep -q "FAIL spef SS: 1 routed nets without parasitics" $(READBACK_FAULTS)/spef/report.txt
	$(call READBACK_NETLIST,$(READBACK_FAULTS)/netlist,func,ss,$(VIEWS_STEM)_func_ss.sdc,$(READBACK_FAULTS)/unlinked.v) \
	    || true
	! $(call READBACK_REPORT,$(READBACK_FAULTS)/netlist,$(VIEWS_STEM)_ss.lib) > /dev/null
	grep -q "FAIL netlist_func_ss: .*BUFx2_ASAP7_75t_X" $(READBACK_FAULTS)/netlist/report.txt
	$(call READBACK_GDS,$(READBACK_FAULTS)/gds,$(READBACK_FAULTS)/renamed.gds) || true
	! $(call READBACK_REPORT,$(READBACK_FAULTS)/gds,$(VIEWS_STEM)_ss.lib) > /dev/null
	grep -q "FAIL gds: top cells \['wakarusa_txs_old'\]" $(READBACK_FAULTS)/gds/report.txt
	@echo "read-back caught: a shifted setup arc, a model without desc_ready, an abstract over the reserved" \
	    "M7 tracks, an SDC that sources the sign-off helper, a SPEF without one net, a netlist with an" \
	    "unknown cell, a GDS with another top cell"
