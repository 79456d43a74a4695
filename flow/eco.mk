# ECO REVISION
# eco/eco.tcl runs on the base's final database and writes the files that the base's sign-off
# reads, under the same names, into ECO_BUILD.
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= $(FLOW_BUILD)/eco
ECO_SIGNOFF ?= signoff/bodhran_mow.toml
ECO_INPUTS = $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(ECO_BASE)/1_synth.v $(FLOW_SDC) eco/eco.tcl eco/clock_tree.tcl \
  flow/scripts/libraries.tcl flow/scripts/routing_layers.tcl flow/scripts/legalize.tcl flow/scripts/route_wires.tcl \
  flow/scripts/flow_constraints.tcl flow/scripts/stage_reports.tcl flow/scripts/fill.tcl flow/parasitics.tcl \
  flow/scripts/vt_swap.tcl flow/scripts/changed_nets.tcl flow/scripts/timing_on_routes.tcl
ECO_ENV = ECO_BASE=$(ECO_BASE) ECO_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_DRT_THREADS=$(FLOW_DRT_THREADS)

.PHONY: eco eco-triage eco-size eco-size-fault eco-clock-fault eco-signoff

eco: $(ECO_BUILD)/6_final.gds

# Three repair rounds and a last round of swaps (eco/eco.tcl): the first from the base's final
# database to eco_1, the second and third from the extraction of the round before to eco_2 and
# eco_3, each repairing what that extraction still shows (a round with nothing to repair keeps the
# files that it read), and the last from eco_3's extraction to 6_final with threshold-voltage swaps
# only, which take back setup that the third round's routing lost and change no wire. Each
# database is renamed into place last, so a failed round leaves none.
$(ECO_BUILD)/stamps/eco: $(ECO_BASE)/6_final.odb FORCE
	$(call flow_stamp,$(ECO_INPUTS))

$(ECO_BUILD)/eco_1.odb: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) ECO_FROM=$(ECO_BASE)/6_final ECO_TO=$(ECO_BUILD)/eco_1 ECO_ROUND=1 $(FLOW_TIME) $(ECO_BUILD)/logs/eco.time \
	  $(OPENROAD) eco/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/eco.log; exit 1)

# A later round: $(1) the round before, $(2) this round's files, $(3) its number, $(4) ECO_SWAP_ONLY
define eco_round
$$(ECO_BUILD)/stamps/$(2): $$(ECO_BUILD)/$(1).odb FORCE
	$$(call flow_stamp,$$(ECO_BUILD)/$(1).odb $$(ECO_BUILD)/$(1).spef $$(ECO_INPUTS))

$$(ECO_BUILD)/$(2).odb: $$(ECO_BUILD)/stamps/$(2)
	$$(ECO_ENV) ECO_FROM=$$(ECO_BUILD)/$(1) ECO_TO=$$(ECO_BUILD)/$(2) ECO_ROUND=$(3) ECO_SWAP_ONLY=$(4) \
	  $$(FLOW_TIME) $$(ECO_BUILD)/logs/eco_$(3).time $$(OPENROAD) eco/eco.tcl > $$(ECO_BUILD)/logs/eco_$(3).log 2>&1 \
	  || (tail -20 $$(ECO_BUILD)/logs/eco_$(3).log; exit 1)

$$(ECO_BUILD)/$(2).spef $$(ECO_BUILD)/$(2).def $$(ECO_BUILD)/$(2).v: $$(ECO_BUILD)/$(2).odb
endef
$(eval $(call eco_round,eco_1,eco_2,2,0))
$(eval $(call eco_round,eco_2,eco_3,3,0))
$(eval $(call eco_round,eco_3,6_final,4,1))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/scripts/gds.py
	$(FLOW_TIME) $(ECO_BUILD)/logs/eco_gds.time \
	  klayout -zz -rd def=$(ECO_BUILD)/6_final.def -rd out=$@ -r flow/scripts/gds.py \
	  > $(ECO_BUILD)/logs/eco_gds.log 2>&1 \
	  || (rm -f $@; tail -20 $(ECO_BUILD)/logs/eco_gds.log; exit 1)

# SIGN-OFF OF THE ECO REVISION
# signoff/eco.toml is the variant: eco constraints, its hold uncertainty and the frozen base.
# ECO_SIGNOFF_ONLY limits the run to some checks (e.g. frozen,slack) while working.
ECO_SIGNOFF_ONLY ?=
ECO_SIGNOFF_OUT ?= build/signoff/bodhran_mow-eco

eco-signoff: $(ECO_BUILD)/6_final.gds
	signoff run $(ECO_SIGNOFF) -D variant=eco -D build=$(ECO_BUILD) -D base=$(ECO_BASE) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY))

# TRIAGE
# The endpoints and nets that the eco constraints break on a final database and its extraction,
# one session a mode; triage_table.tcl joins the modes into triage.txt and triage.csv. By default
# the base is triaged; TRIAGE_BUILD=$(ECO_BUILD) triages the ECO's result.
TRIAGE_BUILD ?= $(ECO_BASE)
TRIAGE_OUT ?= $(ECO_BUILD)/triage-$(notdir $(TRIAGE_BUILD))
TRIAGE_MODES = func:$(FLOW_SDC) shift:$(FLOW_SDC_SHIFT)

eco-triage: $(TRIAGE_BUILD)/6_final.odb
	@mkdir -p $(TRIAGE_OUT)
	$(foreach mode,$(TRIAGE_MODES), \
	  TRIAGE_ODB=$(TRIAGE_BUILD)/6_final.odb TRIAGE_SPEF=$(TRIAGE_BUILD)/6_final.spef TRIAGE_OUT=$(TRIAGE_OUT) \
	  TRIAGE_MODE=$(word 1,$(subst :, ,$(mode))) TRIAGE_SDC=$(word 2,$(subst :, ,$(mode))) FLOW_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) eco/triage.tcl > $(TRIAGE_OUT)/$(word 1,$(subst :, ,$(mode))).log 2>&1 \
	  || { tail -20 $(TRIAGE_OUT)/$(word 1,$(subst :, ,$(mode))).log; exit 1; };)
	tclsh eco/triage_table.tcl $(TRIAGE_OUT) $(TRIAGE_BUILD)/6_final.odb
	cat $(TRIAGE_OUT)/triage.txt

# SIZE
# The cells that the ECO added, resized, moved or removed, as a share of the base's cells; over 3%
# fails. eco-size-fault plants every 25th cell one site over in a copy of the base, and passes only
# if the count fails on it and on a missing database.
ECO_SIZE_RUN = $(OPENROAD) flow/scripts/eco_size.tcl
ECO_FAULT_DIR ?= $(ECO_BUILD)/size-fault

eco-size:
	@mkdir -p $(ECO_BUILD)
	ECO_SIZE_BASE=$(ECO_BASE)/6_final.odb ECO_SIZE_ECO=$(ECO_BUILD)/6_final.odb ECO_SIZE_REPORT=$(ECO_BUILD)/eco_size.rpt \
	  $(ECO_SIZE_RUN) > $(ECO_BUILD)/eco_size.log 2>&1; \
	  status=$$?; grep -E '^(ECO|FAIL) ' $(ECO_BUILD)/eco_size.log; test $$status -eq 0

eco-size-fault:
	@mkdir -p $(ECO_FAULT_DIR)
	FAULT_SOURCE=$(ECO_BASE)/6_final.odb FAULT_ODB=$(ECO_FAULT_DIR)/6_final.odb \
	  $(OPENROAD) tests/cases/eco_size_fault.tcl > $(ECO_FAULT_DIR)/plant.log 2>&1 \
	  || (tail -20 $(ECO_FAULT_DIR)/plant.log; exit 1)
	ECO_SIZE_BASE=$(ECO_BASE)/6_final.odb ECO_SIZE_ECO=$(ECO_FAULT_DIR)/6_final.odb \
	  ECO_SIZE_REPORT=$(ECO_FAULT_DIR)/eco_size.rpt $(ECO_SIZE_RUN) > $(ECO_FAULT_DIR)/planted.log 2>&1; \
	  status=$$?; grep -E '^(ECO|FAIL) ' $(ECO_FAULT_DIR)/planted.log; \
	  test $$status -ne 0 && grep -q '^FAIL eco_size: .* over the 3.0% limit' $(ECO_FAULT_DIR)/planted.log \
	  || (echo "eco-size-fault: the count did not fail on the planted moves"; exit 1)
	ECO_SIZE_BASE=$(ECO_BASE)/6_final.odb ECO_SIZE_ECO=$(ECO_FAULT_DIR)/missing.odb \
	  ECO_SIZE_REPORT=$(ECO_FAULT_DIR)/missing.rpt $(ECO_SIZE_RUN) > $(ECO_FAULT_DIR)/missing.log 2>&1; \
	  status=$$?; grep -E '^(ECO|FAIL) ' $(ECO_FAULT_DIR)/missing.log; \
	  test $$status -ne 0 && grep -q '^FAIL eco_size: .*missing.odb: no such file' $(ECO_FAULT_DIR)/missing.log \
	  || (echo "eco-size-fault: the count did not fail on a missing database"; exit 1)
	@echo "eco-size-fault: the count failed on the planted moves and on a missing database"

# CLOCK TREE CHECK FAULT
# The comparison that stops eco.tcl, on a copy of the base with a tree buffer moved, a clock gate
# resized and a register's clock pin on another leaf net; it must fail and name each.
eco-clock-fault:
	@mkdir -p $(ECO_FAULT_DIR)
	FAULT_SOURCE=$(ECO_BASE)/6_final.odb $(OPENROAD) tests/cases/eco_clock_fault.tcl \
	  > $(ECO_FAULT_DIR)/clock.log 2>&1; \
	  status=$$?; grep -E '^(Planted|Not planted|Named|Not named|Clock tree change|\[ERROR)' $(ECO_FAULT_DIR)/clock.log; \
	  test $$status -ne 0 \
	  && test $$(grep -c '^Named: ' $(ECO_FAULT_DIR)/clock.log) -eq 3 \
	  && ! grep -q '^Not ' $(ECO_FAULT_DIR)/clock.log \
	  && grep -q 'ERROR FLW-0084' $(ECO_FAULT_DIR)/clock.log \
	  || (echo "eco-clock-fault: the clock-tree check did not stop on the planted changes"; exit 1)
	@echo "eco-clock-fault: the clock-tree check stopped on every planted change"
