# Top stages from the clock tree to the stream

TOP := $(BUILD)/cda_top
TOP_SETTINGS = $(ROUTE_SETTINGS) $(foreach p,$(PARTITIONS),$(call VIEWS,$(p)))
TOP_TCL := $(ROUTE_TCL) $(SCRIPTS)/corners_top.tcl $(SCRIPTS)/tree_top.tcl
TOP_STAGE = LEVEL=cda_top LEVEL_DIR=$(TOP) CORNER_LIBS= MACRO_LIBS= $(RUN) $(TOP)

.PHONY: top-cts top-grt top-route top-eco top-final

$(TOP)/.cts.stamp: FORCE
	@$(STAMP) $@ '$(TOP_SETTINGS)' $(TOP_TCL) $(SCRIPTS)/cts_top.tcl $(SCRIPTS)/clock_gates.tcl $(SCRIPTS)/clock_split.tcl $(SDC_DIR)/cda_top.*sdc

$(TOP)/.5_cts.odb.done: $(TOP)/.cts.stamp $(TOP)/4_place.odb $(foreach p,$(PARTITIONS),$(call VIEWS,$(p)))
	@$(TOP_STAGE) 5_cts $(TOP)/5_cts.odb $(OPENROAD) $(SCRIPTS)/cts_top.tcl
	@touch $@

$(TOP)/5_cts.odb: $(TOP)/.5_cts.odb.done
	$(RESULT_CHECK)

top-cts: $(TOP)/5_cts.odb

$(TOP)/.grt.stamp: FORCE
	@$(STAMP) $@ '$(TOP_SETTINGS)' $(TOP_TCL) $(SCRIPTS)/global_route_top.tcl $(SDC_DIR)/cda_top.*sdc

$(TOP)/.5_2_grt.odb.done: $(TOP)/.grt.stamp $(TOP)/5_cts.odb
	@$(TOP_STAGE) 5_2_grt $(TOP)/5_2_grt.odb $(OPENROAD) $(SCRIPTS)/global_route_top.tcl
	@touch $@

$(TOP)/5_2_grt.odb: $(TOP)/.5_2_grt.odb.done
	$(RESULT_CHECK)

top-grt: $(TOP)/5_2_grt.odb

$(TOP)/.drt.stamp: FORCE
	@$(STAMP) $@ '$(TOP_SETTINGS)' $(TOP_TCL) $(SCRIPTS)/detail_route_top.tcl $(SDC_DIR)/cda_top.*sdc

$(TOP)/.5_3_drt.odb.done: $(TOP)/.drt.stamp $(TOP)/5_2_grt.odb
	@$(TOP_STAGE) 5_3_drt $(TOP)/5_3_drt.odb $(OPENROAD) $(SCRIPTS)/detail_route_top.tcl
	@touch $@

$(TOP)/5_3_drt.odb: $(TOP)/.5_3_drt.odb.done
	$(RESULT_CHECK)

$(TOP)/.final.stamp: FORCE
	@$(STAMP) $@ '$(TOP_SETTINGS)' $(TOP_TCL) $(SCRIPTS)/final_top.tcl $(SDC_DIR)/cda_top.*sdc

# The routed ECO swaps threshold voltages, and with ECO_ROUTE=1 first splits slow clock leaves,
# resizes slew drivers and buffers long setup wires, and routes those nets again
$(TOP)/.eco.stamp: FORCE
	@$(STAMP) $@ '$(TOP_SETTINGS) ECO_ROUTE=$(ECO_ROUTE)' $(TOP_TCL) $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SDC_DIR)/cda_top.*sdc

$(TOP)/.5_4_eco.odb.done: $(TOP)/.eco.stamp $(TOP)/5_3_drt.odb
	@$(TOP_STAGE) 5_4_eco $(TOP)/5_4_eco.odb $(OPENROAD) $(SCRIPTS)/eco.tcl
	@touch $@

$(TOP)/5_4_eco.odb: $(TOP)/.5_4_eco.odb.done
	$(RESULT_CHECK)

$(TOP)/.6_final.odb.done: $(TOP)/.final.stamp $(TOP)/5_4_eco.odb
	@KEEP_DATES="$(TOP)/6_final.v $(TOP)/6_final.spef" \
	  $(TOP_STAGE) 6_final $(TOP)/6_final.odb $(OPENROAD) $(SCRIPTS)/final_top.tcl
	@touch $@

$(TOP)/6_final.odb: $(TOP)/.6_final.odb.done
	$(RESULT_CHECK)

# The stream merges every partition's stream, and the script stops while one is missing
$(TOP)/.gds.stamp: FORCE
	@$(STAMP) $@ '$(MACRO_LEFS)' $(SCRIPTS)/gds_top.sh

$(TOP)/.6_final.gds.done: $(TOP)/.gds.stamp $(TOP)/6_final.odb \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/6_final.gds)
	@$(RUN) $(TOP) 6_gds $(TOP)/6_final.gds $(SCRIPTS)/gds_top.sh $(TOP) $(BUILD)
	@touch $@

$(TOP)/6_final.gds: $(TOP)/.6_final.gds.done
	$(RESULT_CHECK)

top-route: $(TOP)/5_3_drt.odb
top-eco: $(TOP)/5_4_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds
