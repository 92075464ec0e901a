# Top stages from the clock tree to the stream

TOP := $(BUILD)/cda_top
TOP_SETTINGS = $(ROUTE_SETTINGS) $(foreach p,$(PARTITIONS),$(call VIEWS,$(p)))
TOP_TCL := $(ROUTE_TCL) $(SCRIPTS)/corners_top.tcl $(SCRIPTS)/tree_top.tcl
TOP_STAGE = LEVEL=cda_top LEVEL_DIR=$(TOP) CORNER_LIBS= MACRO_LIBS= $(RUN) $(TOP)

.PHONY: top-cts top-grt top-route top-final

$(TOP)/.cts.stamp: FORCE
	@$(STAMP) $@ '$(TOP_SETTINGS)' $(TOP_TCL) $(SCRIPTS)/cts_top.tcl $(SDC_DIR)/cda_top.*sdc

$(TOP)/5_cts.odb: $(TOP)/.cts.stamp $(TOP)/4_place.odb $(foreach p,$(PARTITIONS),$(call VIEWS,$(p)))
	@$(TOP_STAGE) 5_cts $@ $(OPENROAD) $(SCRIPTS)/cts_top.tcl

top-cts: $(TOP)/5_cts.odb

$(TOP)/.grt.stamp: FORCE
	@$(STAMP) $@ '$(TOP_SETTINGS)' $(TOP_TCL) $(SCRIPTS)/global_route_top.tcl $(SDC_DIR)/cda_top.*sdc

$(TOP)/5_2_grt.odb: $(TOP)/.grt.stamp $(TOP)/5_cts.odb
	@$(TOP_STAGE) 5_2_grt $@ $(OPENROAD) $(SCRIPTS)/global_route_top.tcl

top-grt: $(TOP)/5_2_grt.odb
