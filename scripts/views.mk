# Hand-off views of the routed block

VIEWS_DIR := build/views
VIEWS_DB := $(FLOW_DIR)/6_final.odb
VIEWS_GDS := $(FLOW_DIR)/6_final.gds
VIEWS_SDC := constraints/func.sdc
VIEWS_STEM := $(VIEWS_DIR)/wakarusa_txs
VIEWS_INPUTS := scripts/views_inputs.tcl flow/settings.tcl $(SETTINGS)/rules.tcl $(FLOW_COMMON)
VIEWS := $(addprefix $(VIEWS_STEM), .gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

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

# Constraints the block was timed with
$(VIEWS_STEM)_%.sdc: $(STAMPS)/copies/constraints/%.sdc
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

# The view scripts must stop on each bad input in tests/cases, with its own message.
VIEWS_FAULTS := $(VIEWS_DIR)/faults

views-fault: $(VIEWS_DB)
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
	@echo "view scripts stopped on: missing database, unrouted net, missing M7 reservation, driving cell left in"
