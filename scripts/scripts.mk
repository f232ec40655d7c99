# Own checks on the RTL and on the final database and netlist, and their fault cases

CHECKS := build/checks
CHECK_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_NETLIST ?= $(FLOW_DIR)/6_final.v
CHECK_SCAN_DB ?= $(FLOW_DIR)/2_1_scan.odb
CHECK_RUN ?= $(CHECKS)
CHECK_REPORT ?= build/reports/rules_compliance.txt
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_MODELS := $(CHECKS)/models/asap7_cells.v
ICARUS := iverilog -g2012 -Wno-timescale
SIMULATION_LIMIT := 3600
OPENROAD_LIMIT := 1800

.PHONY: own-checks own-checks-fault check-scan-shift check-reset-state check-clock-skew check-slvt \
    check-rules check-utilisation check-ack-base check-ack-base-fault check-bench-paths-fault

own-checks: check-scan-shift check-reset-state check-clock-skew check-slvt check-rules check-utilisation check-ack-base

# Kit cell models for Icarus, one run-time copy per threshold flavour, and empty taps and fill
# Flop and latch outputs get 10 ps of delay. With none, a flop on a deeper clock branch would
# take its neighbour's new value, and a chain would lose bits.
KIT_VERILOG := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)

$(CELL_MODELS): $(KIT_VERILOG) $(KIT_CELL_LEFS)
	mkdir -p $(@D)
	test -n "$(KIT_VERILOG)"
	for flavour in L R SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	        -e 's/^\(\s*buf\) (\(QN\?\), \(int_fwire_IQN\?\));/\1 #(0.01) (\2, \3);/' $(KIT_VERILOG); \
	done > $@.tmp
	test $$(grep -c '#(0.01)' $@.tmp) -eq 69
	awk '/^MACRO /{name = $$2} /CLASS CORE (SPACER|WELLTAP)/{print "module " name ";\nendmodule"}' \
	    $(KIT_CELL_LEFS) >> $@.tmp
	mv $@.tmp $@

# Scan shift through every chain
check-scan-shift: $(CELL_MODELS)
	mkdir -p $(CHECK_RUN)/scan
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_OUT=$(CHECK_RUN)/scan \
	    timeout $(OPENROAD_LIMIT) $(OPENROAD) -log $(CHECK_RUN)/scan/chains.log scripts/scan_chains.tcl
	$(ICARUS) -o $(CHECK_RUN)/scan/shift.vvp -s scan_shift_tb -I $(CHECK_RUN)/scan scripts/scan_shift_tb.sv \
	    $(CHECK_NETLIST) tb/fakeregfile_128x64.sv $(CELL_MODELS) \
	    > $(CHECK_RUN)/scan/compile.log 2>&1 || { tail $(CHECK_RUN)/scan/compile.log; exit 1; }
	timeout $(SIMULATION_LIMIT) vvp -n $(CHECK_RUN)/scan/shift.vvp > $(CHECK_RUN)/scan/shift.log 2>&1; \
	    grep -E '^(PASS|FAIL)' $(CHECK_RUN)/scan/shift.log || tail $(CHECK_RUN)/scan/shift.log
	grep -q '^PASS scan_shift:' $(CHECK_RUN)/scan/shift.log

# Control outputs after reset, four-state
check-reset-state: $(CELL_MODELS)
	mkdir -p $(CHECK_RUN)/reset
	$(ICARUS) -o $(CHECK_RUN)/reset/reset.vvp -s reset_state_tb scripts/reset_state_tb.sv \
	    $(CHECK_NETLIST) tb/fakeregfile_128x64.sv $(CELL_MODELS) \
	    > $(CHECK_RUN)/reset/compile.log 2>&1 || { tail $(CHECK_RUN)/reset/compile.log; exit 1; }
	timeout $(SIMULATION_LIMIT) vvp -n $(CHECK_RUN)/reset/reset.vvp > $(CHECK_RUN)/reset/reset.log 2>&1; \
	    grep -E '^(PASS|FAIL)' $(CHECK_RUN)/reset/reset.log || tail $(CHECK_RUN)/reset/reset.log
	grep -q '^PASS reset_state:' $(CHECK_RUN)/reset/reset.log

# Skew and insertion delay at each corner
check-clock-skew:
	mkdir -p $(CHECK_RUN)/skew
	for corner in SS FF; do \
	    CHECK_DB=$(CHECK_DB) CORNER=$$corner timeout $(OPENROAD_LIMIT) \
	        $(OPENROAD) -log $(CHECK_RUN)/skew/$$corner.log scripts/clock_skew.tcl || failed=1; \
	done; \
	exit $${failed:-0}

check-slvt:
	mkdir -p $(CHECK_RUN)
	CHECK_DB=$(CHECK_DB) timeout $(OPENROAD_LIMIT) $(OPENROAD) -log $(CHECK_RUN)/slvt.log scripts/slvt_share.tcl

check-rules:
	mkdir -p $(CHECK_RUN)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECK_REPORT) timeout $(OPENROAD_LIMIT) \
	    $(OPENROAD) -log $(CHECK_RUN)/rules.log scripts/rules_report.tcl

check-utilisation:
	mkdir -p $(CHECK_RUN)
	CHECK_DB=$(CHECK_DB) CHECK_SCAN_DB=$(CHECK_SCAN_DB) timeout $(OPENROAD_LIMIT) \
	    $(OPENROAD) -log $(CHECK_RUN)/utilisation.log scripts/utilisation.tcl

# ACK to visible base on the RTL, which the sign-off bench cannot see from the ports. The bench is
# built with TXS_ACK_PROBES, which reads the ACK pipeline by its RTL names.
ACK_BASE := $(CHECKS)/ack_base
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
ACK_BASE_RUNS := pipeline window
PROBE_BENCH = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module wakarusa_txs_tb -DTXS_ACK_PROBES --Mdir $(1) -o bench \
    $(RTL_FILES) scripts/icg_model.sv $(2) > $(1)/build.log 2>&1 || { tail $(1)/build.log; exit 1; }

check-ack-base:
	mkdir -p $(ACK_BASE)/obj
	test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)"
	$(call PROBE_BENCH,$(ACK_BASE)/obj,$(BENCH_FILES))
	for run in $(ACK_BASE_RUNS); do \
	    timeout $(SIMULATION_LIMIT) $(ACK_BASE)/obj/bench +test=$$run > $(ACK_BASE)/$$run.log 2>&1; \
	    grep -E '^BENCH|visible base' $(ACK_BASE)/$$run.log; \
	    grep -q '^BENCH PASS' $(ACK_BASE)/$$run.log && ! grep -q 'BENCH FAIL' $(ACK_BASE)/$$run.log || failed=1; \
	    grep -Eq "^$$run: ACK out of the synchroniser to a visible base in [0-6] cycles" $(ACK_BASE)/$$run.log || failed=1; \
	done; \
	exit $${failed:-0}

# The bench with its bound below the 5 cycles of the design must fail the window run.
check-ack-base-fault:
	mkdir -p $(ACK_BASE)/fault/obj
	sed -f tests/cases/ack_base_bound.sed tb/wakarusa_txs_tb.sv > $(ACK_BASE)/fault/wakarusa_txs_tb.sv
	grep -q 'ACK_BASE_BOUND = 4;' $(ACK_BASE)/fault/wakarusa_txs_tb.sv
	$(call PROBE_BENCH,$(ACK_BASE)/fault/obj,$(filter-out tb/wakarusa_txs_tb.sv,$(BENCH_FILES)) $(ACK_BASE)/fault/wakarusa_txs_tb.sv)
	timeout $(SIMULATION_LIMIT) $(ACK_BASE)/fault/obj/bench +test=window > $(ACK_BASE)/fault/window.log 2>&1 || true
	grep -E '^BENCH' $(ACK_BASE)/fault/window.log
	grep -Eq '^BENCH FAIL window: ACK of qp [0-9]+ cumulative [0-9a-f]+ out of the synchroniser to a visible base in 5 cycles without a bank wait, bound 4' \
	    $(ACK_BASE)/fault/window.log
	@echo "check-ack-base failed on a bound of 4"

# The bench with a path count other than the design's must fail its first reads, in every run.
check-bench-paths-fault:
	mkdir -p $(ACK_BASE)/paths/obj
	sed -f tests/cases/bench_paths.sed tb/txs_model_pkg.sv > $(ACK_BASE)/paths/txs_model_pkg.sv
	grep -q 'localparam int NUM_PATHS = 4;' $(ACK_BASE)/paths/txs_model_pkg.sv
	$(call PROBE_BENCH,$(ACK_BASE)/paths/obj,$(patsubst tb/txs_model_pkg.sv,$(ACK_BASE)/paths/txs_model_pkg.sv,$(BENCH_FILES)))
	timeout $(SIMULATION_LIMIT) $(ACK_BASE)/paths/obj/bench +test=config > $(ACK_BASE)/paths/config.log 2>&1 || true
	grep -E '^BENCH' $(ACK_BASE)/paths/config.log
	grep -Eq '^BENCH FAIL.*so the design has more paths than NUM_PATHS 4' $(ACK_BASE)/paths/config.log
	@echo "the bench failed on a path count of 4 against the design's 8"

# Each check must fail on its own bad input, made from the final netlist or database by a script
# in tests/cases, and with its own FAIL line.
FAULTS := $(CHECKS)/faults
FAULT_MAKE = $(MAKE) --no-print-directory CHECK_RUN=$(FAULTS) CHECK_REPORT=$(FAULTS)/rules_compliance.txt
FAULT_INPUT = CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DB=$(CHECK_DB) FAULT_DIR=$(FAULTS) timeout $(OPENROAD_LIMIT) \
    $(OPENROAD) -log $(FAULTS)/$(1)_input.log tests/cases/$(1)_fault.tcl

own-checks-fault: $(CELL_MODELS) check-ack-base-fault check-bench-paths-fault
	mkdir -p $(FAULTS)
	$(call FAULT_INPUT,scan_shift)
	! $(FAULT_MAKE) check-scan-shift CHECK_NETLIST=$(FAULTS)/scan_shift.v > $(FAULTS)/scan_shift.log 2>&1
	grep -Eq '^FAIL chain [0-9]+: [0-9]+ flops, [0-9]+ of' $(FAULTS)/scan_shift.log
	$(call FAULT_INPUT,reset_state)
	! $(FAULT_MAKE) check-reset-state CHECK_NETLIST=$(FAULTS)/reset_state.v > $(FAULTS)/reset_state.log 2>&1
	grep -Eq '^FAIL wr_ready: unknown' $(FAULTS)/reset_state.log
	$(call FAULT_INPUT,clock_skew)
	! $(FAULT_MAKE) check-clock-skew CHECK_DB=$(FAULTS)/clock_skew.odb > $(FAULTS)/clock_skew.log 2>&1
	grep -Eq '^FAIL clock_skew core_clk SS: .* skew [0-9.]+ ps' $(FAULTS)/clock_skew.log
	$(call FAULT_INPUT,slvt_share)
	! $(FAULT_MAKE) check-slvt CHECK_DB=$(FAULTS)/slvt_share.odb > $(FAULTS)/slvt_share.log 2>&1
	grep -Eq '^FAIL slvt_share: [0-9.]+% of' $(FAULTS)/slvt_share.log
	$(call FAULT_INPUT,rules)
	! $(FAULT_MAKE) check-rules CHECK_DB=$(FAULTS)/rules.odb > $(FAULTS)/rules.log 2>&1
	for rule in trunk reserved band padding; do \
	    grep -Eq "^FAIL rules $$rule: [1-9]" $(FAULTS)/rules.log || { echo "rules $$rule not caught"; exit 1; }; \
	done
	$(call FAULT_INPUT,utilisation)
	! $(FAULT_MAKE) check-utilisation CHECK_DB=$(FAULTS)/utilisation.odb > $(FAULTS)/utilisation.log 2>&1
	grep -Eq '^FAIL utilisation: [0-9.]+% at the start' $(FAULTS)/utilisation.log
	@echo "every own check failed on its bad input"
