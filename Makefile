# Bodhran-MOW build: model, bench, flow and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := ci
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/bodhran_mow.toml
# Extra options for the sign-off runs of make signoff, e.g. --record (see signoff below).
SIGNOFF_FLAGS ?=

include tb/bench.mk
include flow/flow.mk
include flow/gds.mk
include flow/eco.mk
include flow/handoff.mk
include tb/scan_flush.mk
include tb/reset_sim.mk
include flow/figures.mk

# FUNCTION CHECKS
.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# SCAN FLUSH OF THE PLACED NETLIST
# The flush test and its planted broken chain, on the netlist and chains of the placement.
.PHONY: scan-flush-place
scan-flush-place: $(FLOW_BUILD)/4_place.odb
	$(MAKE) scan-flush-place-inputs
	$(MAKE) scan-flush scan-flush-fault SCAN_NETLIST=$(SCAN_BUILD)/place/4_place.v \
	  SCAN_CHAINS=$(SCAN_BUILD)/place/scan_chains.rpt

# LAYOUT PICTURE
# The picture of any stage's database: make picture PICTURE_ODB=build/flow/6_final.odb
PICTURE_ODB ?= $(FLOW_BUILD)/6_final.odb
PICTURE_PNG ?= $(basename $(PICTURE_ODB)).png
.PHONY: picture
picture:
	BOXES_ODB=$(PICTURE_ODB) BOXES_OUT=$(basename $(PICTURE_ODB)).boxes \
	  openroad -no_init -no_splash -exit flow/scripts/layout_boxes.tcl > $(basename $(PICTURE_ODB)).boxes.log 2>&1 \
	  || (tail -20 $(basename $(PICTURE_ODB)).boxes.log; exit 1)
	klayout -zz -rd boxes=$(basename $(PICTURE_ODB)).boxes -rd png=$(PICTURE_PNG) -rd width=2400 \
	  -r flow/scripts/layout_image.py

# CONTINUOUS INTEGRATION
# The function checks and the flow share no file, so they run side by side; the checks on the
# placed database follow the placement.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

ci-function:
	$(MAKE) model-test
	$(MAKE) cases-current ring-map-fault route-best-cases route-best-cases-fault
	$(MAKE) function
	$(MAKE) reset-sim

ci-flow:
	$(MAKE) place
	$(MAKE) early check-targets check-targets-fault figures-fault scan-flush-place

# SIGN-OFF OF BOTH REVISIONS
# Every result from a clean checkout: the flow to GDS, the scan flush and the reset test of the
# final netlist, the project's own figures, the whole sign-off run in both modes, then the eco
# revision on the base's final database, its size count, the fault tests of its own checks, its
# sign-off and the same own checks on its netlist and database, and last the hand-off views of both
# revisions with their check. Each part runs even when one before it failed; the target fails if
# any did.
.PHONY: signoff signoff-record
signoff: $(FLOW_BUILD)/6_final.gds
	status=0; \
	$(MAKE) scan-flush scan-flush-fault || status=1; \
	$(MAKE) reset-sim-netlist || status=1; \
	$(MAKE) reset-sim-fault || status=1; \
	$(MAKE) reset-sim-netlist-fault || status=1; \
	$(MAKE) figures || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco eco-size eco-size-fault eco-clock-fault eco-signoff || status=1; \
	$(MAKE) scan-flush SCAN_NETLIST=$(ECO_BUILD)/6_final.v SCAN_BUILD=build/scanflush-eco || status=1; \
	$(MAKE) reset-sim-netlist RESET_SIM_NETLIST=$(ECO_BUILD)/6_final.v RESET_SIM_BUILD=build/resetsim-eco \
	  || status=1; \
	$(MAKE) figures FIGURE_ODB=$(ECO_BUILD)/6_final.odb FIGURES_DIR=$(ECO_BUILD)/figures || status=1; \
	$(MAKE) -k handoff handoff-check handoff-check-fault || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the sign-off runs of make signoff (both
# revisions). signoff-record renews it from a built base alone. Neither is for CI.
signoff-record: $(FLOW_BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --record

.PHONY: clean
clean:
	rm -rf build/*
