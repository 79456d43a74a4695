FLOW_THREADS ?= 8
FLOW_DRT_THREADS ?= 14
FLOW_BUILD ?= build/flow
FLOW_RTL_LIST ?= flow/rtl.f
FLOW_FLOORPLAN ?= flow/floorplan.cfg
FLOW_SDC ?= constraints/bodhran_mow.sdc
FLOW_SDC_SHIFT ?= constraints/bodhran_mow_shift.sdc
FLOW_SIGNOFF ?= signoff/bodhran_mow.toml

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_RTL_LIST=$(FLOW_RTL_LIST) FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) \
  FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)
FLOW_TIME = /usr/bin/time -f "%e s elapsed, %M kB peak" -o
OPENROAD = openroad -no_init -no_splash -exit

# A stage's stamp holds the hash of its inputs and is rewritten only when that
# hash changes, so a stage reruns on new content, never on a new date alone.
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

FLOW_RTL = $(shell cat $(FLOW_RTL_LIST) 2>/dev/null)
FLOW_SYNTH_INPUTS = $(FLOW_RTL_LIST) $(FLOW_RTL) flow/scripts/synth.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v $(FLOW_FLOORPLAN) $(FLOW_SDC) \
  flow/scripts/floorplan.tcl flow/scripts/libraries.tcl
FLOW_PDN_INPUTS = $(FLOW_BUILD)/2_floorplan.odb flow/scripts/pdn.tcl
FLOW_PLACE_INPUTS = $(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/2_floorplan.regions $(FLOW_SDC) $(FLOW_FLOORPLAN) \
  flow/scripts/place.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/libraries.tcl \
  flow/scripts/routing_layers.tcl flow/scripts/layout_image.py flow/parasitics.tcl
FLOW_CTS_INPUTS = $(FLOW_BUILD)/4_place.odb $(FLOW_SDC) flow/scripts/cts.tcl flow/scripts/libraries.tcl \
  flow/scripts/routing_layers.tcl flow/scripts/clock_arrival.tcl flow/scripts/scan_reorder.tcl \
  flow/scripts/stage_reports.tcl flow/scripts/legalize.tcl flow/scripts/flow_constraints.tcl flow/parasitics.tcl
FLOW_GRT_INPUTS = $(FLOW_BUILD)/5_cts.odb $(FLOW_SDC) flow/scripts/grt.tcl flow/scripts/grt_reroute.tcl \
  flow/scripts/grt_repair.tcl \
  flow/scripts/legalize.tcl flow/scripts/libraries.tcl \
  flow/scripts/routing_layers.tcl flow/scripts/stage_reports.tcl flow/scripts/flow_constraints.tcl \
  flow/parasitics.tcl
FLOW_ROUTE_INPUTS = $(FLOW_BUILD)/6_grt.odb flow/scripts/drt.tcl flow/scripts/routing_layers.tcl \
  flow/scripts/route_wires.tcl flow/scripts/route_cleanup.tcl
FLOW_REPAIR_INPUTS = $(FLOW_BUILD)/6_route.odb $(FLOW_SDC) flow/scripts/repair_route.tcl flow/scripts/extract.tcl \
  flow/scripts/route_wires.tcl flow/scripts/route_best.tcl flow/scripts/vt_swap.tcl flow/scripts/clock_repair.tcl \
  flow/scripts/net_names.tcl flow/parasitics.tcl flow/scripts/libraries.tcl flow/scripts/routing_layers.tcl \
  flow/scripts/legalize.tcl flow/scripts/flow_constraints.tcl flow/scripts/stage_reports.tcl flow/scripts/changed_nets.tcl
# The repair after routing finishes setup, hold and transition on the extraction (route-8: setup
# at SS -28.5 -> +1.5 ps, hold at FF -6.4 -> +4.9 ps). FLOW_POST_ROUTE_REPAIR=0 leaves it out, and
# the final stage then reads the detailed route itself.
FLOW_POST_ROUTE_REPAIR ?= 1
ifeq ($(FLOW_POST_ROUTE_REPAIR),1)
FLOW_ROUTED = $(FLOW_BUILD)/6_repair.odb
else
FLOW_ROUTED = $(FLOW_BUILD)/6_route.odb
endif
FLOW_FINAL_INPUTS = $(FLOW_ROUTED) $(FLOW_SDC) flow/scripts/final.tcl flow/scripts/fill.tcl flow/scripts/net_names.tcl \
  flow/scripts/vt_swap.tcl flow/scripts/libraries.tcl \
  flow/scripts/stage_reports.tcl flow/parasitics.tcl

.PHONY: synth floorplan pdn place cts grt route repair final early flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
grt: $(FLOW_BUILD)/6_grt.odb
route: $(FLOW_BUILD)/6_route.odb
repair: $(FLOW_BUILD)/6_repair.odb
final: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/stamps/synth: FORCE
	$(call flow_stamp,$(FLOW_SYNTH_INPUTS))
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,$(FLOW_FLOORPLAN_INPUTS))
$(FLOW_BUILD)/stamps/pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$(FLOW_PDN_INPUTS))
$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call flow_stamp,$(FLOW_PLACE_INPUTS))
$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/4_place.odb FORCE
	$(call flow_stamp,$(FLOW_CTS_INPUTS))
$(FLOW_BUILD)/stamps/grt: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call flow_stamp,$(FLOW_GRT_INPUTS))
$(FLOW_BUILD)/stamps/route: $(FLOW_BUILD)/6_grt.odb FORCE
	$(call flow_stamp,$(FLOW_ROUTE_INPUTS))
$(FLOW_BUILD)/stamps/repair: $(FLOW_BUILD)/6_route.odb FORCE
	$(call flow_stamp,$(FLOW_REPAIR_INPUTS))
$(FLOW_BUILD)/stamps/final: $(FLOW_ROUTED) FORCE
	$(call flow_stamp,$(FLOW_FINAL_INPUTS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_ENV) $(FLOW_TIME) $(FLOW_BUILD)/logs/1_synth.time \
	  yosys -q -l $(FLOW_BUILD)/logs/1_synth.log -c flow/scripts/synth.tcl \
	  || (tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan
	$(FLOW_ENV) $(FLOW_TIME) $(FLOW_BUILD)/logs/2_floorplan.time \
	  $(OPENROAD) flow/scripts/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/2_floorplan.log; exit 1)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/stamps/pdn
	$(FLOW_ENV) $(FLOW_TIME) $(FLOW_BUILD)/logs/3_pdn.time \
	  $(OPENROAD) flow/scripts/pdn.tcl > $(FLOW_BUILD)/logs/3_pdn.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/3_pdn.log; exit 1)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/stamps/place
	$(FLOW_ENV) $(FLOW_TIME) $(FLOW_BUILD)/logs/4_place.time \
	  $(OPENROAD) flow/scripts/place.tcl > $(FLOW_BUILD)/logs/4_place.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/4_place.log; exit 1)
	klayout -zz -rd boxes=$(FLOW_BUILD)/4_place.boxes -rd png=$(FLOW_BUILD)/reports/place.png -rd width=2400 \
	  -r flow/scripts/layout_image.py

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/stamps/cts
	$(FLOW_ENV) $(FLOW_TIME) $(FLOW_BUILD)/logs/5_cts.time \
	  $(OPENROAD) flow/scripts/cts.tcl > $(FLOW_BUILD)/logs/5_cts.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/5_cts.log; exit 1)

# When a repair stops inside the incremental router, grt.tcl leaves 6_grt-partial.odb and the
# step's number; grt_reroute.tcl routes it again from the start and goes on from that step, at most
# three times.
$(FLOW_BUILD)/6_grt.odb: $(FLOW_BUILD)/stamps/grt
	rm -f $(FLOW_BUILD)/6_grt.odb $(FLOW_BUILD)/6_grt-partial.odb $(FLOW_BUILD)/6_grt-partial.step
	$(FLOW_ENV) $(FLOW_TIME) $(FLOW_BUILD)/logs/6_grt.time \
	  $(OPENROAD) flow/scripts/grt.tcl > $(FLOW_BUILD)/logs/6_grt.log 2>&1 \
	  || test -f $(FLOW_BUILD)/6_grt-partial.step \
	  || (tail -20 $(FLOW_BUILD)/logs/6_grt.log; exit 1)
	for attempt in 1 2 3; do \
	  test -f $(FLOW_BUILD)/6_grt-partial.step || exit 0; \
	  $(FLOW_ENV) $(FLOW_TIME) $(FLOW_BUILD)/logs/6_grt_reroute$$attempt.time \
	    $(OPENROAD) flow/scripts/grt_reroute.tcl > $(FLOW_BUILD)/logs/6_grt_reroute$$attempt.log 2>&1 \
	    || test -f $(FLOW_BUILD)/6_grt-partial.step \
	    || (tail -20 $(FLOW_BUILD)/logs/6_grt_reroute$$attempt.log; exit 1) || exit 1; \
	done; \
	test ! -f $(FLOW_BUILD)/6_grt-partial.step || (echo "global-route repair still stopping after three routes"; exit 1)

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/stamps/route
	$(FLOW_ENV) FLOW_DRT_THREADS=$(FLOW_DRT_THREADS) $(FLOW_TIME) $(FLOW_BUILD)/logs/6_route.time \
	  $(OPENROAD) flow/scripts/drt.tcl > $(FLOW_BUILD)/logs/6_route.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/6_route.log; exit 1)
	$(FLOW_ENV) FLOW_DRT_THREADS=$(FLOW_DRT_THREADS) $(FLOW_TIME) $(FLOW_BUILD)/logs/6_route_cleanup.time \
	  $(OPENROAD) flow/scripts/route_cleanup.tcl > $(FLOW_BUILD)/logs/6_route_cleanup.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/6_route_cleanup.log; exit 1)

# Repair on the routed database's extraction, then routing of the nets that changed: a round for
# the clock tree's leaves (6_clock.odb), then a timing round on its extraction (6_timing.odb;
# repair_route.tcl says why they are apart), then a second timing round on the first's extraction,
# which repairs what the first round's own routing left and keeps the routing when there is nothing
# to repair. Extraction runs in sessions of its own, and again on the result
# (reports/repair_extracted_*.rpt); a failed check removes the database.
define flow_repair_extract
	$(FLOW_ENV) FLOW_EXTRACT_STAGE=$(1) $(FLOW_TIME) $(FLOW_BUILD)/logs/6_$(1)_extract.time \
	  $(OPENROAD) flow/scripts/extract.tcl > $(FLOW_BUILD)/logs/6_$(1)_extract.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/6_$(1)_extract.log; exit 1)
endef
define flow_repair_round
	$(FLOW_ENV) FLOW_REPAIR_FROM=$(1) FLOW_REPAIR_TO=$(2) FLOW_REPAIR_PART=$(3) FLOW_DRT_THREADS=$(FLOW_DRT_THREADS) \
	  $(FLOW_TIME) $(FLOW_BUILD)/logs/6_$(2).time \
	  $(OPENROAD) flow/scripts/repair_route.tcl > $(FLOW_BUILD)/logs/6_$(2).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/6_$(2).log; exit 1)
endef
$(FLOW_BUILD)/6_repair.odb: $(FLOW_BUILD)/stamps/repair
	$(call flow_repair_extract,route)
	$(call flow_repair_round,route,clock,clock)
	$(call flow_repair_extract,clock)
	$(call flow_repair_round,clock,timing,timing)
	$(call flow_repair_extract,timing)
	$(call flow_repair_round,timing,repair,timing)
	$(FLOW_ENV) FLOW_EXTRACT_STAGE=repair $(FLOW_TIME) $(FLOW_BUILD)/logs/6_repair_check.time \
	  $(OPENROAD) flow/scripts/extract.tcl > $(FLOW_BUILD)/logs/6_repair_check.log 2>&1 \
	  || (rm -f $@; tail -20 $(FLOW_BUILD)/logs/6_repair_check.log; exit 1)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/final
	$(FLOW_ENV) FLOW_ROUTED=$(FLOW_ROUTED) $(FLOW_TIME) $(FLOW_BUILD)/logs/6_final.time \
	  $(OPENROAD) flow/scripts/final.tcl > $(FLOW_BUILD)/logs/6_final.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/6_final.log; exit 1)

# PARASITIC ESTIMATES
# calibrate-rc fits the values of flow/parasitics.tcl to the extraction of a routed run
# (CALIBRATE_RUN, a build folder with 6_grt.odb and 6_route.odb, and CALIBRATE_SPEF);
# calibrate-compare times that run's global-route database on the kit's values, on the table and
# on the extraction.
CALIBRATE_RUN ?= $(FLOW_BUILD)
CALIBRATE_NAME ?= $(notdir $(CALIBRATE_RUN))
CALIBRATE_SPEF ?= $(CALIBRATE_RUN)/6_final.spef
CALIBRATE_OUT ?= $(FLOW_BUILD)/calibrate
CALIBRATE_ENV = CALIBRATE_RUN=$(CALIBRATE_RUN) CALIBRATE_OUT=$(CALIBRATE_OUT) FLOW_SDC=$(FLOW_SDC) \
  FLOW_THREADS=$(FLOW_THREADS)

.PHONY: calibrate-rc calibrate-compare

calibrate-rc:
	@mkdir -p $(CALIBRATE_OUT)
	$(CALIBRATE_ENV) CALIBRATE_ROUTE=detailed $(OPENROAD) flow/scripts/calibrate_rc.tcl \
	  > $(CALIBRATE_OUT)/calibrate_rc_detailed.log 2>&1 || (tail -20 $(CALIBRATE_OUT)/calibrate_rc_detailed.log; exit 1)
	$(CALIBRATE_ENV) CALIBRATE_ROUTE=global $(OPENROAD) flow/scripts/calibrate_rc.tcl \
	  > $(CALIBRATE_OUT)/calibrate_rc_global.log 2>&1 || (tail -20 $(CALIBRATE_OUT)/calibrate_rc_global.log; exit 1)
	python3 flow/scripts/calibrate_rc.py --run $(CALIBRATE_NAME) --data $(CALIBRATE_OUT) \
	  --spef $(CALIBRATE_SPEF) --output flow/parasitics.tcl --report $(CALIBRATE_OUT)/fit.rpt
	cat $(CALIBRATE_OUT)/fit.rpt

calibrate-compare:
	@mkdir -p $(CALIBRATE_OUT)
	$(CALIBRATE_ENV) CALIBRATE_SPEF=$(CALIBRATE_SPEF) CALIBRATE_TABLE=flow/parasitics.tcl \
	  $(OPENROAD) flow/scripts/calibrate_compare.tcl > $(CALIBRATE_OUT)/calibrate_compare.log 2>&1 \
	  || (tail -20 $(CALIBRATE_OUT)/calibrate_compare.log; exit 1)

early: $(FLOW_BUILD)/4_place.odb
	signoff run $(FLOW_SIGNOFF) --early $(FLOW_BUILD)/4_place.odb

flow-clean:
	rm -rf $(FLOW_BUILD)

# TARGET CHECKS
# check-targets-fault plants a vertex SRAM in R0 and an AXI pin on the north edge in a copy,
# and passes only if the check fails on both.
CHECK_THREADS ?= 4
CHECK_FAULT_DIR ?= $(FLOW_BUILD)/check-fault
CHECK_RUN = FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) $(OPENROAD) -threads $(CHECK_THREADS) flow/scripts/check_targets.tcl

.PHONY: check-targets check-targets-fault

check-targets: $(FLOW_BUILD)/4_place.odb
	CHECK_ODB=$(FLOW_BUILD)/4_place.odb $(CHECK_RUN)

check-targets-fault: $(FLOW_BUILD)/4_place.odb
	@mkdir -p $(CHECK_FAULT_DIR)
	FAULT_SOURCE=$(FLOW_BUILD)/4_place.odb FAULT_ODB=$(CHECK_FAULT_DIR)/4_place.odb \
	  $(OPENROAD) -threads $(CHECK_THREADS) tests/cases/check_targets_fault.tcl > $(CHECK_FAULT_DIR)/fault.log 2>&1 \
	  || (tail -20 $(CHECK_FAULT_DIR)/fault.log; exit 1)
	CHECK_ODB=$(CHECK_FAULT_DIR)/4_place.odb $(CHECK_RUN) > $(CHECK_FAULT_DIR)/check.log 2>&1; \
	  status=$$?; cat $(CHECK_FAULT_DIR)/check.log; \
	  test $$status -ne 0 \
	  && grep -q '^FAIL vertex SRAMs: .*pair 1 does not face' $(CHECK_FAULT_DIR)/check.log \
	  && grep '^FAIL pin sides: ' $(CHECK_FAULT_DIR)/check.log | grep -qF 'axi_awid[0] north (south expected)' \
	  || (echo "check-targets-fault: the check did not fail on the planted SRAM and pin"; exit 1)

# CASES OF THE REPAIR'S CLEAN-UP ROUNDS
# tests/cases/route_best_cases.tcl runs cleanup_keep_best (flow/scripts/route_best.tcl) on stand-ins
# for the router and the database. route-best-cases-fault runs the same cases on a copy of the
# script without its fall-back to the best routing, and passes only if they fail there.
ROUTE_BEST_DIR ?= build/route-best-cases
.PHONY: route-best-cases route-best-cases-fault
route-best-cases:
	@mkdir -p $(ROUTE_BEST_DIR)
	ROUTE_BEST_DIR=$(ROUTE_BEST_DIR) tclsh tests/cases/route_best_cases.tcl

route-best-cases-fault:
	@mkdir -p $(ROUTE_BEST_DIR)/fault
	sed '/file copy -force $$best_odb $$odb/d' flow/scripts/route_best.tcl > $(ROUTE_BEST_DIR)/fault/route_best.tcl
	! cmp -s flow/scripts/route_best.tcl $(ROUTE_BEST_DIR)/fault/route_best.tcl \
	  || (echo "route-best-cases-fault: the fall-back line was not found to remove"; exit 1)
	ROUTE_BEST_DIR=$(ROUTE_BEST_DIR)/fault ROUTE_BEST_SCRIPT=$(ROUTE_BEST_DIR)/fault/route_best.tcl \
	  tclsh tests/cases/route_best_cases.tcl > $(ROUTE_BEST_DIR)/fault/cases.log 2>&1; \
	  status=$$?; cat $(ROUTE_BEST_DIR)/fault/cases.log; \
	  test $$status -ne 0 && grep -q '^FAIL later_round_worse: ' $(ROUTE_BEST_DIR)/fault/cases.log \
	  && grep -q '^FAIL first_round_worse: ' $(ROUTE_BEST_DIR)/fault/cases.log \
	  || (echo "route-best-cases-fault: the cases did not fail without the fall-back"; exit 1)
	@echo "route-best-cases-fault: the cases failed without the fall-back"
