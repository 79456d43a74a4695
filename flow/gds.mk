FLOW_GDS_INPUTS = $(FLOW_BUILD)/6_final.def flow/scripts/gds.py

.PHONY: gds

gds: $(FLOW_BUILD)/6_final.gds

# The final stage writes the DEF together with the database.
$(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/stamps/gds: $(FLOW_BUILD)/6_final.def FORCE
	$(call flow_stamp,$(FLOW_GDS_INPUTS))

# A failed or interrupted run leaves no stream behind.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/stamps/gds
	@mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_TIME) $(FLOW_BUILD)/logs/6_gds.time \
	  klayout -zz -rd def=$(FLOW_BUILD)/6_final.def -rd out=$@ -r flow/scripts/gds.py \
	  > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	  || (rm -f $@; tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1)
