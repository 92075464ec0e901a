# Neuquen-CDA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp
export BUILD_DIR = $(BUILD)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BUILD ?= build
RTL_DIR ?= rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_SHARED := $(wildcard $(RTL_DIR)/cda_clock_gate.sv $(RTL_DIR)/cda_sync.sv $(RTL_DIR)/*_pkg.sv)
RTL_cda_lane := $(sort $(wildcard $(RTL_DIR)/cda_lane*.sv $(RTL_DIR)/cda_state_ram.sv) $(RTL_SHARED))
RTL_cda_conditioner := $(sort $(wildcard $(RTL_DIR)/cda_conditioner*.sv $(RTL_DIR)/cda_table_ram.sv) $(RTL_SHARED))
RTL_cda_top := $(RTL_FILES)
SCRIPTS := flow/scripts
SDC_DIR := flow/sdc
STAMP := $(SCRIPTS)/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit -threads 4
YOSYS := yosys

LEVELS := cda_lane cda_conditioner cda_top
PARTITIONS := cda_lane cda_conditioner

# Cell libraries at the slow corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
corner_libs = $(call lib_set,LVT,$(1)) $(call lib_set,SLVT,$(1)) $(call lib_set,RVT,$(1))
export SYNTH_LIBS := $(call lib_set,LVT,SS)
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export CORNER := slow
export CORNER_LIBS := $(call corner_libs,SS)
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Synthesis settings
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export CLOCK_PERIOD_PS := 941
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export MIN_BUF := BUFx2_ASAP7_75t_L A Y
SYNTH_SETTINGS = $(SYNTH_LIBS) $(DFF_LIB) $(MACRO_LIBS) $(DONT_USE_CELLS) $(ABC_SCRIPT) \
                 $(ABC_DRIVER) $(ABC_LOAD_FF) $(CLOCK_PERIOD_PS) $(TIEHI) $(TIELO) $(MIN_BUF)
ORFS_SETTINGS = $(CORNER_LIBS) $(MACRO_LIBS) $(MACRO_LEFS) $(DONT_USE_CELLS)

COMMON_TCL := $(SCRIPTS)/setup.tcl

RUN := $(SCRIPTS)/run_stage.sh

# Each stage's run leaves a marker beside its result (.RESULT.done), and make runs the stage when
# the marker is older than the stage's stamp or inputs. A run that gives the same result as before
# keeps the result's old date (run_stage.sh), so the stages after it stand, and the marker keeps the
# stage itself from running again at the next call. The result's own rule only makes sure that
# the file is there.
RESULT_CHECK = @test -f $@ || { rm -f $<; echo "$@ is missing: its stage runs at the next call"; exit 1; }

.PHONY: all place lane-place conditioner-place top-place lane-gpl conditioner-gpl top-gpl \
        lane-cts conditioner-cts lane-grt conditioner-grt lane-route conditioner-route \
        lane-final conditioner-final lane-eco conditioner-eco lane-repair conditioner-repair \
        abstracts check-floorplan check-floorplan-bad FORCE
all: place
place: lane-place conditioner-place top-place

# One set of stage rules for each level
define level_rules
$(BUILD)/$(1)/.synth.stamp: FORCE
	@$(STAMP) $$@ '$(SYNTH_SETTINGS) $(2)' $(SCRIPTS)/synth.tcl $(RTL_$(1))

$(BUILD)/$(1)/.1_synth.v.done: $(BUILD)/$(1)/.synth.stamp
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(2)" \
	  $(RUN) $(BUILD)/$(1) 1_synth $(BUILD)/$(1)/1_synth.v $(YOSYS) -c $(SCRIPTS)/synth.tcl
	@touch $$@

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/.1_synth.v.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.floorplan.stamp: FORCE
	@$(STAMP) $$@ '$(ORFS_SETTINGS)' $(COMMON_TCL) $(SCRIPTS)/floorplan.tcl \
	  $(SCRIPTS)/floorplan_$(1).tcl $(SCRIPTS)/scan_replace.tcl

$(BUILD)/$(1)/.2_floorplan.odb.done: $(BUILD)/$(1)/.floorplan.stamp $(BUILD)/$(1)/1_synth.v $(3)
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(RUN) $(BUILD)/$(1) 2_floorplan $(BUILD)/$(1)/2_floorplan.odb $(OPENROAD) $(SCRIPTS)/floorplan.tcl
	@touch $$@

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/.2_floorplan.odb.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.pdn.stamp: FORCE
	@$(STAMP) $$@ '$(ORFS_SETTINGS)' $(COMMON_TCL) $(SCRIPTS)/pdn.tcl $(if $(filter cda_top,$(1)),$(SCRIPTS)/pdn_top.tcl)

$(BUILD)/$(1)/.3_pdn.odb.done: $(BUILD)/$(1)/.pdn.stamp $(BUILD)/$(1)/2_floorplan.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(RUN) $(BUILD)/$(1) 3_pdn $(BUILD)/$(1)/3_pdn.odb $(OPENROAD) $(SCRIPTS)/pdn.tcl
	@touch $$@

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/.3_pdn.odb.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.gpl.stamp: FORCE
	@$(STAMP) $$@ '$(ORFS_SETTINGS)' $(COMMON_TCL) $(SCRIPTS)/global_place.tcl \
	  $(SCRIPTS)/scan_stitch.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.4_1_gpl.odb.done: $(BUILD)/$(1)/.gpl.stamp $(BUILD)/$(1)/3_pdn.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(RUN) $(BUILD)/$(1) 4_1_gpl $(BUILD)/$(1)/4_1_gpl.odb $(OPENROAD) $(SCRIPTS)/global_place.tcl
	@touch $$@

$(BUILD)/$(1)/4_1_gpl.odb: $(BUILD)/$(1)/.4_1_gpl.odb.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.place.stamp: FORCE
	@$(STAMP) $$@ '$(ORFS_SETTINGS)' $(COMMON_TCL) $(SCRIPTS)/place.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.4_place.odb.done: $(BUILD)/$(1)/.place.stamp $(BUILD)/$(1)/4_1_gpl.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) $(RUN) $(BUILD)/$(1) 4_place $(BUILD)/$(1)/4_place.odb $(OPENROAD) $(SCRIPTS)/place.tcl
	@touch $$@

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/.4_place.odb.done
	$$(RESULT_CHECK)
endef

$(eval $(call level_rules,cda_lane,,))
$(eval $(call level_rules,cda_conditioner,,$(BUILD)/cda_lane/2_floorplan.odb))
$(eval $(call level_rules,cda_top,$(PARTITIONS),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p)_slow.lib)))

# Partition views for the top, each corner's timing model in a session of its own
VIEWS = $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typical.lib $(BUILD)/$(1)/$(1)_fast.lib

# The views come from the final database, with its extracted wires and built tree, and the top is
# built only on them
override ABSTRACT_STAGE := 6_final
export ABSTRACT_STAGE

define abstract_rules
$(BUILD)/$(1)/.abstract.stamp: FORCE
	@$(STAMP) $$@ '$(ORFS_SETTINGS) $(ABSTRACT_STAGE)' $(COMMON_TCL) $(SCRIPTS)/abstract.tcl $(SCRIPTS)/segment_supply_pins.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.views.done: $(BUILD)/$(1)/.abstract.stamp $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) KEEP_DATES=$(BUILD)/$(1)/$(1).lef \
	  $(RUN) $(BUILD)/$(1) 5_abstract_slow $(BUILD)/$(1)/$(1)_slow.lib $(OPENROAD) $(SCRIPTS)/abstract.tcl
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER=typical CORNER_LIBS="$(call corner_libs,TT)" \
	  $(RUN) $(BUILD)/$(1) 5_abstract_typical $(BUILD)/$(1)/$(1)_typical.lib $(OPENROAD) $(SCRIPTS)/abstract.tcl
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER=fast CORNER_LIBS="$(call corner_libs,FF)" \
	  $(RUN) $(BUILD)/$(1) 5_abstract_fast $(BUILD)/$(1)/$(1)_fast.lib $(OPENROAD) $(SCRIPTS)/abstract.tcl
	@touch $$@

$(call VIEWS,$(1)): $(BUILD)/$(1)/.views.done
	$$(RESULT_CHECK)
endef

$(foreach p,$(PARTITIONS),$(eval $(call abstract_rules,$(p))))

abstracts: $(foreach p,$(PARTITIONS),$(call VIEWS,$(p)))

# The routed ECO's repairs that need the router are off unless ECO_ROUTE=1 (eco.tcl)
ECO_ROUTE ?= 0
export ECO_ROUTE

# Stages after placement time the slow and fast corners in one session, with the macros' views in both
export SLOW_LIBS := $(call corner_libs,SS) $(MACRO_LIBS)
export FAST_LIBS := $(call corner_libs,FF) $(MACRO_LIBS)
ROUTE_SETTINGS = $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LEFS) $(DONT_USE_CELLS)

# Rounds of routing again around the violations that the detailed route leaves (detail_route.tcl).
# The lane's two rounds in r38 took 2 h 37 min and left 42 and then 52 violations where the route
# had left 18, so the lane runs none, and its ECO route and the route repair take what is left.
DRT_ROUNDS_cda_lane := 0
DRT_ROUNDS_cda_conditioner := 2
ROUTE_TCL := $(COMMON_TCL) $(SCRIPTS)/corners.tcl $(SCRIPTS)/summary.tcl

# The route repair (repair_route.tcl) takes the markers that the lane's ECO route leaves: it takes
# the router's steering blockages off and checks the routing rules again around them. The
# conditioner's ECO routes only when it inserts cells, so its database and marker report are
# otherwise the detailed route's, and they pass on unchanged.
ROUTE_REPAIR_LEVELS := cda_lane

define route_rules
$(BUILD)/$(1)/.cts.stamp: FORCE
	@$(STAMP) $$@ '$(ROUTE_SETTINGS)' $(ROUTE_TCL) $(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_gates.tcl $(SCRIPTS)/clock_split.tcl $(SCRIPTS)/port_skew.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.5_cts.odb.done: $(BUILD)/$(1)/.cts.stamp $(BUILD)/$(1)/4_place.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER_LIBS= MACRO_LIBS= \
	  $(RUN) $(BUILD)/$(1) 5_cts $(BUILD)/$(1)/5_cts.odb $(OPENROAD) $(SCRIPTS)/cts.tcl
	@touch $$@

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/.5_cts.odb.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.grt.stamp: FORCE
	@$(STAMP) $$@ '$(ROUTE_SETTINGS)' $(ROUTE_TCL) $(SCRIPTS)/global_route.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.5_2_grt.odb.done: $(BUILD)/$(1)/.grt.stamp $(BUILD)/$(1)/5_cts.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER_LIBS= MACRO_LIBS= \
	  $(RUN) $(BUILD)/$(1) 5_2_grt $(BUILD)/$(1)/5_2_grt.odb $(OPENROAD) $(SCRIPTS)/global_route.tcl
	@touch $$@

$(BUILD)/$(1)/5_2_grt.odb: $(BUILD)/$(1)/.5_2_grt.odb.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.drt.stamp: FORCE
	@$(STAMP) $$@ '$(ROUTE_SETTINGS) DRT_ROUNDS=$(DRT_ROUNDS_$(1))' $(ROUTE_TCL) $(SCRIPTS)/detail_route.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.5_3_drt.odb.done: $(BUILD)/$(1)/.drt.stamp $(BUILD)/$(1)/5_2_grt.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER_LIBS= MACRO_LIBS= DRT_ROUNDS=$(DRT_ROUNDS_$(1)) \
	  $(RUN) $(BUILD)/$(1) 5_3_drt $(BUILD)/$(1)/5_3_drt.odb $(OPENROAD) $(SCRIPTS)/detail_route.tcl
	@touch $$@

$(BUILD)/$(1)/5_3_drt.odb: $(BUILD)/$(1)/.5_3_drt.odb.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.eco.stamp: FORCE
	@$(STAMP) $$@ '$(ROUTE_SETTINGS) ECO_ROUTE=$(ECO_ROUTE)' $(ROUTE_TCL) $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.5_4_eco.odb.done: $(BUILD)/$(1)/.eco.stamp $(BUILD)/$(1)/5_3_drt.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER_LIBS= MACRO_LIBS= \
	  $(RUN) $(BUILD)/$(1) 5_4_eco $(BUILD)/$(1)/5_4_eco.odb $(OPENROAD) $(SCRIPTS)/eco.tcl
	@touch $$@

$(BUILD)/$(1)/5_4_eco.odb: $(BUILD)/$(1)/.5_4_eco.odb.done
	$$(RESULT_CHECK)

ifneq ($(filter $(1),$(ROUTE_REPAIR_LEVELS)),)
$(BUILD)/$(1)/.repair.stamp: FORCE
	@$(STAMP) $$@ '$(ROUTE_SETTINGS)' $(ROUTE_TCL) $(SCRIPTS)/repair_route.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.5_5_repair.odb.done: $(BUILD)/$(1)/.repair.stamp $(BUILD)/$(1)/5_4_eco.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER_LIBS= MACRO_LIBS= \
	  $(RUN) $(BUILD)/$(1) 5_5_repair $(BUILD)/$(1)/5_5_repair.odb $(OPENROAD) $(SCRIPTS)/repair_route.tcl
	@touch $$@

$(BUILD)/$(1)/5_5_repair.odb: $(BUILD)/$(1)/.5_5_repair.odb.done
	$$(RESULT_CHECK)
else
$(BUILD)/$(1)/5_5_repair.odb: $(BUILD)/$(1)/5_4_eco.odb
	@cp $(BUILD)/$(1)/reports/5_3_drt_drc.rpt $(BUILD)/$(1)/reports/5_5_repair_drc.rpt
	@cp -p $$< $$@.tmp && mv $$@.tmp $$@
	@echo "== $(1): 5_5_repair is the ECO's database (no route repair at this level)"
endif

$(BUILD)/$(1)/.final.stamp: FORCE
	@$(STAMP) $$@ '$(ROUTE_SETTINGS)' $(ROUTE_TCL) $(SCRIPTS)/final.tcl $(SDC_DIR)/$(1).*sdc

$(BUILD)/$(1)/.6_final.odb.done: $(BUILD)/$(1)/.final.stamp $(BUILD)/$(1)/5_5_repair.odb
	@LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) CORNER_LIBS= MACRO_LIBS= \
	  KEEP_DATES="$(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef" \
	  $(RUN) $(BUILD)/$(1) 6_final $(BUILD)/$(1)/6_final.odb $(OPENROAD) $(SCRIPTS)/final.tcl
	@touch $$@

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/.6_final.odb.done
	$$(RESULT_CHECK)

$(BUILD)/$(1)/.gds.stamp: FORCE
	@$(STAMP) $$@ '$(MACRO_LEFS)' $(SCRIPTS)/gds.sh $(SCRIPTS)/def_short_tails.py

$(BUILD)/$(1)/.6_final.gds.done: $(BUILD)/$(1)/.gds.stamp $(BUILD)/$(1)/6_final.odb
	@$(RUN) $(BUILD)/$(1) 6_gds $(BUILD)/$(1)/6_final.gds $(SCRIPTS)/gds.sh $(1) $(BUILD)/$(1)
	@touch $$@

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/.6_final.gds.done
	$$(RESULT_CHECK)
endef

$(foreach p,$(PARTITIONS),$(eval $(call route_rules,$(p))))

lane-cts: $(BUILD)/cda_lane/5_cts.odb
conditioner-cts: $(BUILD)/cda_conditioner/5_cts.odb
lane-grt: $(BUILD)/cda_lane/5_2_grt.odb
conditioner-grt: $(BUILD)/cda_conditioner/5_2_grt.odb
lane-route: $(BUILD)/cda_lane/5_3_drt.odb
conditioner-route: $(BUILD)/cda_conditioner/5_3_drt.odb
lane-eco: $(BUILD)/cda_lane/5_4_eco.odb
conditioner-eco: $(BUILD)/cda_conditioner/5_4_eco.odb
lane-repair: $(BUILD)/cda_lane/5_5_repair.odb
conditioner-repair: $(BUILD)/cda_conditioner/5_5_repair.odb
lane-final: $(BUILD)/cda_lane/6_final.odb $(BUILD)/cda_lane/6_final.gds
conditioner-final: $(BUILD)/cda_conditioner/6_final.odb $(BUILD)/cda_conditioner/6_final.gds

lane-gpl: $(BUILD)/cda_lane/4_1_gpl.odb
conditioner-gpl: $(BUILD)/cda_conditioner/4_1_gpl.odb
top-gpl: $(BUILD)/cda_top/4_1_gpl.odb
lane-place: $(BUILD)/cda_lane/4_place.odb
conditioner-place: $(BUILD)/cda_conditioner/4_place.odb
top-place: $(BUILD)/cda_top/4_place.odb

# Floorplan and scan targets on the placed levels (CI checks the lane after global placement)
CHECK_LEVELS ?= $(LEVELS)
CHECK_STAGE ?= 4_place
check-floorplan: $(foreach l,$(CHECK_LEVELS),$(BUILD)/$(l)/$(CHECK_STAGE).odb)
	@for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level LEVEL_DIR=$(BUILD)/$$level DATABASE=$(BUILD)/$$level/$(CHECK_STAGE).odb \
	    $(OPENROAD) scripts/check_floorplan.tcl | grep "^check_floorplan"; \
	done

# The check must reject each bad lane database made from the good one
check-floorplan-bad: $(BUILD)/cda_lane/$(CHECK_STAGE).odb
	@rm -rf $(BUILD)/cda_lane/bad
	@LEVEL=cda_lane LEVEL_DIR=$(BUILD)/cda_lane DATABASE=$< \
	  $(OPENROAD) tests/cases/floorplan/make_bad.tcl | grep "^make_bad"
	@for case in $(BUILD)/cda_lane/bad/*.odb; do \
	  if LEVEL=cda_lane LEVEL_DIR=$(BUILD)/cda_lane DATABASE=$$case \
	      $(OPENROAD) scripts/check_floorplan.tcl >$$case.log 2>&1; then \
	    echo "check-floorplan-bad: $$case passed, but must fail"; exit 1; \
	  elif ! grep -q "check_floorplan: cda_lane FAIL" $$case.log; then \
	    echo "check-floorplan-bad: $$case did not run the check"; cat $$case.log; exit 1; \
	  else \
	    echo "check-floorplan-bad: $$(basename $$case) rejected: $$(grep -m1 FAIL: $$case.log)"; \
	  fi; \
	done

FORCE:

# Continuous integration: bench, lane through global placement, early sign-off, floorplan check
.PHONY: ci
ci:
	scripts/ci.sh

# Own checks of the targets that sign-off does not measure
include flow/checks.mk

# Top stages after placement
include flow/top.mk
include flow/handoff.mk

# Every level to GDS, the sign-off command on each and the project's own checks (hours)
.PHONY: signoff
signoff:
	scripts/signoff.sh
