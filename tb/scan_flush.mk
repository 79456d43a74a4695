PYTHON ?= python3
VERILATOR ?= verilator
FLOW_BUILD ?= build/flow
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/scan_chains.rpt
SCAN_BUILD ?= build/scanflush
SCAN_JOBS ?= 2
SCAN_FAULT_CHAIN ?= 6
# wall-clock limit of one simulation run, in seconds
SCAN_TIMEOUT ?= 300

SCAN_TOP := scan_flush_tb
SCAN_SOURCES = tb/scan_flush_tb.sv $(SCAN_BUILD)/cells.v $(sort $(wildcard models/fakeram7_*.sv))

# The netlist is compiled at -O0: the run takes seconds, the compile takes the time. Verilator
# computes buffered and gated clocks before any flip-flop takes its input, so a zero-delay clock
# tree does not race the chains.
VERILATOR_SCAN_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j $(SCAN_JOBS) \
	--top-module $(SCAN_TOP) -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	-o V$(SCAN_TOP)

.PHONY: scan-flush scan-flush-fault scan-flush-place-inputs FORCE

# CELL MODELS
$(SCAN_BUILD)/cells.v: tb/scan_flush_cells.tcl
	mkdir -p $(@D)
	SCAN_CELLS_OUT=$@ yosys -q -c tb/scan_flush_cells.tcl

# INPUT STAMPS
# A stamp holds the hash of the netlist's content (and the broken chain's number), so a simulator is
# rebuilt when another netlist is named or the netlist changes, never on a new date alone.
define scan_flush_stamp
	@mkdir -p $(@D)
	@test -f $(1) || (echo "scan-flush: no netlist $(1)"; exit 1)
	@(sha256sum $(1) | cut -d ' ' -f 1; echo "$(2)") > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(SCAN_BUILD)/main/netlist.stamp: FORCE
	$(call scan_flush_stamp,$(SCAN_NETLIST))

$(SCAN_BUILD)/fault/netlist.stamp: FORCE
	$(call scan_flush_stamp,$(SCAN_NETLIST),chain $(SCAN_FAULT_CHAIN))

# SIMULATORS
# OpenROAD writes each bit of a bus as its own port; a netlist with bus ports gets the other
# port list of the bench.
define scan_flush_build
	$(VERILATOR) $(VERILATOR_SCAN_FLAGS) \
		$$(grep -qE '^\s*input\s*\[[0-9]+:[0-9]+\]\s*scan_in\b' $(2) && echo +define+SCAN_FLUSH_BUS_PORTS) \
		-Mdir $(1) $(SCAN_SOURCES) $(2) > $(1)/build.log 2>&1 \
		|| (tail -40 $(1)/build.log; exit 1)
endef

$(SCAN_BUILD)/main/V$(SCAN_TOP): $(SCAN_BUILD)/main/netlist.stamp $(SCAN_SOURCES)
	$(call scan_flush_build,$(SCAN_BUILD)/main,$(SCAN_NETLIST))

# The fault copy skips one flip-flop in the middle of chain SCAN_FAULT_CHAIN.
$(SCAN_BUILD)/fault/netlist.v: $(SCAN_BUILD)/fault/netlist.stamp tests/cases/scan_flush_fault.py
	$(PYTHON) tests/cases/scan_flush_fault.py --netlist $(SCAN_NETLIST) --out $@ --chain $(SCAN_FAULT_CHAIN) \
		> $(@D)/plant.log || (cat $(@D)/plant.log; exit 1)
	cat $(@D)/plant.log

$(SCAN_BUILD)/fault/V$(SCAN_TOP): $(SCAN_BUILD)/fault/netlist.v $(SCAN_SOURCES)
	$(call scan_flush_build,$(SCAN_BUILD)/fault,$(SCAN_BUILD)/fault/netlist.v)

# RUNS
# Flip-flops start from random values, so that scan_out carries them before the pattern arrives.
define scan_flush_run
	timeout $(SCAN_TIMEOUT) ./$(1)/V$(SCAN_TOP) +chains=$(SCAN_CHAINS) +verilator+rand+reset+2 \
		> $(1)/flush.log 2>&1; echo $$? > $(1)/flush.status
	@grep -v '^- ' $(1)/flush.log || true
endef

scan-flush: $(SCAN_CHAINS) $(SCAN_BUILD)/main/V$(SCAN_TOP)
	$(call scan_flush_run,$(SCAN_BUILD)/main)
	@test "$$(cat $(SCAN_BUILD)/main/flush.status)" = 0 \
		&& test "$$(grep -v '^- ' $(SCAN_BUILD)/main/flush.log | tail -1)" = "SCAN FLUSH PASS" \
		|| (echo "scan-flush: failed (exit status $$(cat $(SCAN_BUILD)/main/flush.status))"; exit 1)

# Passes only if the run fails on chain SCAN_FAULT_CHAIN alone, after a complete flush.
scan-flush-fault: $(SCAN_CHAINS) $(SCAN_BUILD)/fault/V$(SCAN_TOP)
	$(call scan_flush_run,$(SCAN_BUILD)/fault)
	@log=$(SCAN_BUILD)/fault/flush.log; \
	test "$$(cat $(SCAN_BUILD)/fault/flush.status)" != 0 \
		&& grep -q '^SCAN FLUSH FAIL: 1 of 16 chains failed, 0 scan_out checks' $$log \
		&& grep -q '^FAIL chain $(SCAN_FAULT_CHAIN) ' $$log \
		&& test "$$(grep -c '^pass chain ' $$log)" = 15 \
		|| (echo "scan-flush-fault: the flush did not fail on chain $(SCAN_FAULT_CHAIN) alone"; exit 1)
	@echo "scan-flush-fault: the flush failed on the broken chain $(SCAN_FAULT_CHAIN) alone, as it should"

# PLACED DATABASE
# Until the flow writes the final netlist and the chain report, both come from the placed
# database and the placement log; run with SCAN_NETLIST=$(SCAN_BUILD)/place/4_place.v
# SCAN_CHAINS=$(SCAN_BUILD)/place/scan_chains.rpt. The placed database is read, never rebuilt.
scan-flush-place-inputs:
	mkdir -p $(SCAN_BUILD)/place
	SCAN_DB=$(FLOW_BUILD)/4_place.odb SCAN_NETLIST_OUT=$(SCAN_BUILD)/place/4_place.v \
		openroad -no_init -no_splash -exit -threads $(SCAN_JOBS) tb/scan_netlist.tcl \
		> $(SCAN_BUILD)/place/netlist.log 2>&1 || (tail -20 $(SCAN_BUILD)/place/netlist.log; exit 1)
	sed -n 's/.*Chain \([0-9]*\): \([0-9]*\) flip-flops, clocked by \([a-z_]*\)\./chain \1 \3 \2/p' \
		$(FLOW_BUILD)/logs/4_place.log > $(SCAN_BUILD)/place/scan_chains.rpt
	@test -s $(SCAN_BUILD)/place/scan_chains.rpt \
		|| (echo "scan-flush-place-inputs: no chain lines in $(FLOW_BUILD)/logs/4_place.log"; exit 1)
