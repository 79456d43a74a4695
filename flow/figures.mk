# PROJECT FIGURES
# A figure that cannot be computed or breaks its bar fails its target.
FIGURES_DIR ?= $(FLOW_BUILD)/figures
FIGURE_ODB ?= $(FLOW_BUILD)/6_final.odb
FIGURE_FLOORPLAN_ODB ?= $(FLOW_BUILD)/2_floorplan.odb
FIGURE_CELLS_ODB ?= $(FIGURE_ODB)
FIGURE_CLOCKS_ODB ?= $(FIGURE_ODB)
FIGURE_REGIONS_ODB ?= $(FIGURE_ODB)
FIGURE_ECO_ODB ?= $(FIGURE_ODB)
FIGURE_REGIONS ?= $(FLOW_BUILD)/2_floorplan.regions
FIGURE_SPEF ?=
FIGURE_HOLD_PREFIX ?= hold
FIGURE_THREADS ?= 2
FIGURE_SCRIPTS = utilization cells clocks regions eco_size

FIGURE_ENV = FIGURES_DIR=$(FIGURES_DIR) FIGURE_THREADS=$(FIGURE_THREADS) FIGURE_SPEF=$(FIGURE_SPEF) \
  FIGURE_HOLD_PREFIX=$(FIGURE_HOLD_PREFIX) FIGURE_REGIONS=$(FIGURE_REGIONS) FLOW_FLOORPLAN=$(FLOW_FLOORPLAN) \
  FLOW_SDC=$(FLOW_SDC) FLOW_SDC_SHIFT=$(FLOW_SDC_SHIFT)
FIGURE_RUN = openroad -no_init -no_splash -exit

# Databases of each script
FIGURE_SETTINGS_utilization = FIGURE_FLOORPLAN_ODB=$(FIGURE_FLOORPLAN_ODB) FIGURE_ODB=$(FIGURE_ODB)
FIGURE_SETTINGS_cells = FIGURE_ODB=$(FIGURE_CELLS_ODB)
FIGURE_SETTINGS_clocks = FIGURE_ODB=$(FIGURE_CLOCKS_ODB)
FIGURE_SETTINGS_regions = FIGURE_ODB=$(FIGURE_REGIONS_ODB)
FIGURE_SETTINGS_eco_size = FIGURE_ODB=$(FIGURE_ECO_ODB)

# Shell command that runs script $(1) with the settings $(2) into the folder $(3), prints its
# result lines and has its exit status. Settings in $(2) win over FIGURE_ENV.
figure_command = $(FIGURE_ENV) $(2) $(FIGURE_RUN) flow/scripts/figure_$(1).tcl > $(3)/$(1).log 2>&1; \
  status=$$?; grep -E '^(FIGURE|FAIL|NOTE) ' $(3)/$(1).log; test $$status -eq 0

.PHONY: figures figures-fault $(addprefix figure-,$(FIGURE_SCRIPTS))

$(addprefix figure-,$(FIGURE_SCRIPTS)): figure-%:
	@mkdir -p $(FIGURES_DIR)
	@($(call figure_command,$*,$(FIGURE_SETTINGS_$*),$(FIGURES_DIR))) \
	  || (echo "figure_$*.tcl failed; see $(FIGURES_DIR)/$*.log"; exit 1)

# Every script runs, even after one fails; the FIGURE lines are collected in figures.txt.
figures:
	@mkdir -p $(FIGURES_DIR)
	@status=0; \
	  $(foreach script,$(FIGURE_SCRIPTS),($(call figure_command,$(script),$(FIGURE_SETTINGS_$(script)),$(FIGURES_DIR))) \
	  || { echo "figure_$(script).tcl failed; see $(FIGURES_DIR)/$(script).log"; status=1; };) \
	  cat $(foreach script,$(FIGURE_SCRIPTS),$(FIGURES_DIR)/$(script).log) | grep '^FIGURE ' > $(FIGURES_DIR)/figures.txt; \
	  exit $$status

# FIGURE FAULTS
# Each script gets a bad input and must fail on it with the expected lines: a placed database as
# the starting netlist and a missing final database; a third of the cells SLVT and repair buffers
# named as hold buffers over 12% of the cell area; a database before the clock tree with the ring
# clock's sinks taken off; cells piled into a capped region; a missing shift-mode SDC.
FIGURES_FAULT_DIR ?= $(FLOW_BUILD)/figures-fault
FIGURE_FAULT_SOURCE ?= $(FLOW_BUILD)/4_place.odb
FIGURE_FAULT_PLANT = FAULT_SOURCE=$(FIGURE_FAULT_SOURCE) FAULT_REGIONS=$(FIGURE_REGIONS) $(FIGURE_RUN)

# Plants the fault of script $(1) into $(1).odb
define figure_plant
	FAULT_ODB=$(FIGURES_FAULT_DIR)/$(1).odb $(FIGURE_FAULT_PLANT) tests/cases/figure_$(1)_fault.tcl \
	  > $(FIGURES_FAULT_DIR)/plant_$(1).log 2>&1 || (tail -20 $(FIGURES_FAULT_DIR)/plant_$(1).log; exit 1)
endef

# Runs script $(1) with the settings $(2), which must fail
define figure_fault
	@echo "figure_$(1).tcl on its planted input:"
	@! ($(call figure_command,$(1),FIGURES_DIR=$(FIGURES_FAULT_DIR) $(2),$(FIGURES_FAULT_DIR))) \
	  || (echo "figures-fault: figure_$(1).tcl passed its planted input"; exit 1)
endef

# Fails unless the log of script $(1) holds a line that matches $(2)
define figure_expect
	@grep -q -e $(2) $(FIGURES_FAULT_DIR)/$(1).log \
	  || (echo "figures-fault: figure_$(1).tcl did not print $(2)"; exit 1)
endef

figures-fault:
	@mkdir -p $(FIGURES_FAULT_DIR)
	$(call figure_plant,cells)
	$(call figure_plant,clocks)
	$(call figure_plant,regions)
	$(call figure_fault,utilization,FIGURE_FLOORPLAN_ODB=$(FIGURE_FAULT_SOURCE) FIGURE_ODB=$(FIGURES_FAULT_DIR)/missing.odb)
	$(call figure_expect,utilization,'^FAIL utilization_start: .* is not the synthesis netlist')
	$(call figure_expect,utilization,'^FAIL utilization_final: .*missing.odb: no such file')
	$(call figure_fault,cells,FIGURE_ODB=$(FIGURES_FAULT_DIR)/cells.odb)
	$(call figure_expect,cells,'^FAIL slvt_share: .* over the 28% limit')
	$(call figure_expect,cells,'^FAIL hold_buffer_area: .* over the 10% limit')
	$(call figure_fault,clocks,FIGURE_ODB=$(FIGURES_FAULT_DIR)/clocks.odb)
	$(call figure_expect,clocks,'^FAIL clk_core_tree: clk_core is ideal')
	$(call figure_expect,clocks,'^FAIL clk_ring_sinks: clk_ring from port ring_clk has no sinks')
	$(call figure_expect,clocks,'^FAIL clock_net_slew: [0-9]* clock net loads over 110.0 ps at SS')
	$(call figure_fault,regions,FIGURE_ODB=$(FIGURES_FAULT_DIR)/regions.odb)
	$(call figure_expect,regions,'^FAIL region_[a-z_0-9]*: density .* over the [0-9]*% target')
	$(call figure_fault,eco_size,FIGURE_ODB=$(FIGURE_FAULT_SOURCE) FLOW_SDC_SHIFT=$(FIGURES_FAULT_DIR)/missing_shift.sdc)
	$(call figure_expect,eco_size,'^FAIL eco_size: .*FLOW_SDC_SHIFT (mode shift) = .*missing_shift.sdc: no such file')
	@echo "figures-fault: every figure script failed on its planted input with the expected lines"

# INTEGRATION NOTES
# The figures section of the integration notes, from the final database of each revision timed at
# SS, TT and FF in sessions of their own (integration_corner.tcl) and from each revision's sign-off
# report. INTEGRATION_RUN names the run in the notes; the databases are those of FLOW_BUILD and
# ECO_BUILD. Each corner runs even when one before it failed.
INTEGRATION_RUN ?=
INTEGRATION_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEGRATION_NOTES ?= doc/integration.rst
INTEGRATION_SIGNOFF_BASE ?= build/signoff/bodhran_mow-base/report.json
INTEGRATION_SIGNOFF_ECO ?= $(ECO_SIGNOFF_OUT)/report.json

# Runs integration_corner.tcl on build $(1) at corner $(2), with REVISION $(3)
integration_corner = mkdir -p $(1)/integration; \
  REVISION=$(3) FLOW_CORNER=$(2) FIGURES_DIR=$(1)/integration FIGURE_ODB=$(1)/6_final.odb \
  FIGURE_SPEF=$(1)/6_final.spef FLOW_SDC=$(FLOW_SDC) FIGURE_THREADS=$(FIGURE_THREADS) \
  $(FIGURE_RUN) flow/scripts/integration_corner.tcl > $(1)/integration/integration_$(shell echo $(2) | tr A-Z a-z).log 2>&1 \
  || { echo "integration_corner.tcl failed at $(2) on $(1); see $(1)/integration"; status=1; };

.PHONY: integration-figures
integration-figures:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-figures: set INTEGRATION_RUN to the run's name"; exit 1; }
	@status=0; \
	  $(foreach corner,SS TT FF,$(call integration_corner,$(FLOW_BUILD),$(corner),base)) \
	  $(foreach corner,SS TT FF,$(call integration_corner,$(ECO_BUILD),$(corner),eco)) \
	  $(PYTHON) flow/scripts/integration_figures.py --run $(INTEGRATION_RUN) --commit $(INTEGRATION_COMMIT) \
	    --base $(FLOW_BUILD)/integration --eco $(ECO_BUILD)/integration \
	    --signoff-base $(INTEGRATION_SIGNOFF_BASE) --signoff-eco $(INTEGRATION_SIGNOFF_ECO) \
	    --notes $(INTEGRATION_NOTES) || status=1; \
	  exit $$status
