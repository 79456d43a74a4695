PYTHON ?= python3
VERILATOR ?= verilator
BENCH_JOBS ?= 4
BENCH_TOP := bodhran_mow_tb
BENCH_BUILD ?= build/bench
BENCH_SOURCES = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv)) tb/$(BENCH_TOP).sv
BENCH_CASES = $(wildcard tests/cases/*/*.hex)

# test:seed
BENCH_RUNS ?= workload:1 mixed:1 slots_full:1 random:1 random:2 limits:1 core_reset:1 ring_reset:1 \
	ring_access:1 axi_error:1 frame_edge:1 reset_phase:1
BENCH_TPC_RUNS ?= workload:1 mixed:1

VERILATOR_BENCH_FLAGS = --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
	-CFLAGS -O1 -o V$(BENCH_TOP)

RING_MAP ?= doc/ring-map.rst
RING_MAP_FAULT_EDIT ?= tests/cases/ring_map_fault.sed
RING_MAP_FAULT_EXPECT ?= BENCH FAIL: ring response [0-9a-f]* to *read of 08: expected error 0 data 0000000b
RING_MAP_FAULT = $(BENCH_BUILD)/ring_map_fault

.PHONY: cases cases-current ring-map-fault model-test bench bench-tpc

# CASES
# ring_access takes its register checks from the ring map, the other answers from the model.
cases:
	$(PYTHON) model/generate_cases.py --ring-map $(RING_MAP) --out tests/cases

# Fails when a committed case differs from what the model and the ring map give now.
cases-current:
	@rm -rf $(BENCH_BUILD)/cases
	@mkdir -p $(BENCH_BUILD)/cases
	$(PYTHON) model/generate_cases.py --ring-map $(RING_MAP) --out $(BENCH_BUILD)/cases > $(BENCH_BUILD)/cases.log
	@names=$$(cd $(BENCH_BUILD)/cases && ls -d */ | tr -d /); \
	test -n "$$names" || { echo "cases-current: no case generated"; exit 1; }; \
	stale=0; \
	for name in $$( (echo "$$names"; cd tests/cases && ls -d */ | tr -d /) | sort -u); do \
		diff -rq $(BENCH_BUILD)/cases/$$name tests/cases/$$name > /dev/null || { echo "stale: tests/cases/$$name"; stale=1; }; \
	done; \
	test $$stale = 0 || { echo "cases-current: tests/cases differs from what make cases writes now"; exit 1; }; \
	echo "cases-current:" $$names "match"

# Passes only if ring_access, generated from a copy of the map with the planted entry, fails on
# the read of that register.
ring-map-fault: $(BENCH_BUILD)/main/V$(BENCH_TOP)
	@rm -rf $(RING_MAP_FAULT)
	@mkdir -p $(RING_MAP_FAULT)
	sed -f $(RING_MAP_FAULT_EDIT) $(RING_MAP) > $(RING_MAP_FAULT)/ring-map.rst
	@if cmp -s $(RING_MAP) $(RING_MAP_FAULT)/ring-map.rst; then \
		echo "ring-map-fault: $(RING_MAP_FAULT_EDIT) changed nothing in $(RING_MAP)"; exit 1; fi
	$(PYTHON) model/generate_cases.py --ring-map $(RING_MAP_FAULT)/ring-map.rst --out $(RING_MAP_FAULT)/cases \
		> $(RING_MAP_FAULT)/cases.log
	./$(BENCH_BUILD)/main/V$(BENCH_TOP) +test=ring_access +seed=1 +cases=$(RING_MAP_FAULT)/cases/ +period_ns=0.943 \
		> $(RING_MAP_FAULT)/ring_access-1.log 2>&1 || true
	@grep -q '$(RING_MAP_FAULT_EXPECT)' $(RING_MAP_FAULT)/ring_access-1.log \
		|| (echo "ring-map-fault: ring_access did not fail on the planted entry"; tail -5 $(RING_MAP_FAULT)/ring_access-1.log; exit 1)
	@echo "ring-map-fault: $$(grep -m1 'BENCH FAIL' $(RING_MAP_FAULT)/ring_access-1.log)"

model-test:
	cd model && $(PYTHON) -m unittest -v

$(BENCH_BUILD)/main/V$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)/main
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) -Mdir $(BENCH_BUILD)/main $(BENCH_SOURCES) > $(BENCH_BUILD)/main/build.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/main/build.log; exit 1)

# The other TRI_PER_CYCLE value, 4 for a default of 2 and 2 for a default of 4: the bench stays the top
# and overrides nothing, so the top's default is changed in a copy of its source.
TPC_DEFAULT := \(parameter[^;,)]*TRI_PER_CYCLE[[:space:]]*=[[:space:]]*\)
$(BENCH_BUILD)/tpc/bodhran_mow.sv: rtl/bodhran_mow.sv
	mkdir -p $(BENCH_BUILD)/tpc
	sed -e 's/$(TPC_DEFAULT)4\b/\1X/' -e 's/$(TPC_DEFAULT)2\b/\14/' -e 's/$(TPC_DEFAULT)X/\12/' $< > $@
	@if cmp -s $< $@; then echo "bench-tpc: no TRI_PER_CYCLE default of 2 or 4 found in $<"; rm -f $@; exit 1; fi

$(BENCH_BUILD)/tpc/V$(BENCH_TOP): $(BENCH_BUILD)/tpc/bodhran_mow.sv $(BENCH_SOURCES)
	$(VERILATOR) $(VERILATOR_BENCH_FLAGS) -Mdir $(BENCH_BUILD)/tpc $(BENCH_BUILD)/tpc/bodhran_mow.sv \
		$(filter-out rtl/bodhran_mow.sv,$(BENCH_SOURCES)) > $(BENCH_BUILD)/tpc/build.log 2>&1 \
		|| (tail -40 $(BENCH_BUILD)/tpc/build.log; exit 1)

# run every listed run; a run passes when the bench's last line is BENCH PASS
define bench_run_all
	@failures=0; \
	for run in $(2); do \
		test=$${run%%:*}; seed=$${run##*:}; \
		log=$(1)/$$test-$$seed.log; \
		./$(1)/V$(BENCH_TOP) +test=$$test +seed=$$seed +period_ns=0.943 > $$log 2>&1; \
		if grep -q -e 'BENCH FAIL' -e '%Error' $$log || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
			echo "FAIL $$test seed $$seed: $$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; failures=$$((failures + 1)); \
		else \
			echo "pass $$test seed $$seed $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		fi; \
	done; \
	if [ $$failures -ne 0 ]; then echo "$$failures runs failed"; exit 1; fi
endef

bench: $(BENCH_BUILD)/main/V$(BENCH_TOP) $(BENCH_CASES)
	$(call bench_run_all,$(BENCH_BUILD)/main,$(BENCH_RUNS))

bench-tpc: $(BENCH_BUILD)/tpc/V$(BENCH_TOP) $(BENCH_CASES)
	$(call bench_run_all,$(BENCH_BUILD)/tpc,$(BENCH_TPC_RUNS))
