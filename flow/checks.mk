# Own checks of the targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
TIMEOUT := timeout 3600
STA := $(TIMEOUT) sta -no_splash -exit -threads 4
CHECK_OPENROAD := $(TIMEOUT) $(OPENROAD)
TARGET_STAGE ?= 6_final
TARGET_TOP_STAGE ?= $(TARGET_STAGE)
FLAT_STAGE ?= 6_final
FLAT_TOP_STAGE ?= $(FLAT_STAGE)
BAD_TOP_DATABASE ?= $(BUILD)/cda_top/$(TARGET_TOP_STAGE).odb

# Cell libraries of a corner, then the macros' typical views
cell_libs = $(if $(filter slow,$(1)),$(call corner_libs,SS),$(call corner_libs,FF))
partition_libs = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_$(1).lib)
TOP_PARASITICS = $(if $(filter 6_final,$(TARGET_TOP_STAGE)),$(BUILD)/cda_top/6_final.spef,estimate)

# Views for flat timing: the final netlists and parasitics, or those of an earlier stage while developing
ifeq ($(FLAT_STAGE),6_final)
FLAT_VIEWS :=
FLAT_NAME := 6_final
else
FLAT_VIEWS := $(CHECKS_DIR)/flat/views/$(FLAT_STAGE)-$(FLAT_TOP_STAGE)
FLAT_NAME := $(FLAT_STAGE)-$(FLAT_TOP_STAGE)
endif

.PHONY: check-targets check-targets-bad flat-timing flat-views

# Utilization, channels, hold buffers and SLVT on every level, taps at both corners, flop skew and
# insertion delay from flat timing at both corners
check-targets:
	@mkdir -p $(CHECKS_DIR)/targets
	@status=0; \
	for level in $(PARTITIONS); do \
	  log=$(CHECKS_DIR)/targets/$$level.4_place.log; \
	  LEVEL=$$level DATABASE=$(BUILD)/$$level/4_place.odb CHECKS=utilization \
	    $(CHECK_OPENROAD) scripts/targets.tcl > $$log 2>&1 || status=1; \
	  grep "^targets:" $$log || tail -5 $$log; \
	done; \
	for level in $(LEVELS); do \
	  checks=$$([ $$level = cda_top ] && echo "channels hold_buffers slvt" || echo "density hold_buffers slvt"); \
	  stage=$$([ $$level = cda_top ] && echo $(TARGET_TOP_STAGE) || echo $(TARGET_STAGE)); \
	  log=$(CHECKS_DIR)/targets/$$level.$$stage.log; \
	  LEVEL=$$level DATABASE=$(BUILD)/$$level/$$stage.odb CHECKS="$$checks" \
	    $(CHECK_OPENROAD) scripts/targets.tcl > $$log 2>&1 || status=1; \
	  grep "^targets:" $$log || tail -5 $$log; \
	done; \
	for corner in slow fast; do \
	  log=$(CHECKS_DIR)/targets/cda_top.$(TARGET_TOP_STAGE).taps_$$corner.log; \
	  libs="$(call cell_libs,slow)"; [ $$corner = fast ] && libs="$(call cell_libs,fast)"; \
	  LEVEL=cda_top DATABASE=$(BUILD)/cda_top/$(TARGET_TOP_STAGE).odb CHECKS=taps CORNER=$$corner \
	    CORNER_LIBS="$$libs" PARTITION_LIBS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_$$corner.lib)" \
	    SDC=flow/sdc/cda_top.func.sdc PARASITICS=$(TOP_PARASITICS) \
	    $(CHECK_OPENROAD) scripts/targets.tcl > $$log 2>&1 || status=1; \
	  grep "^targets:" $$log || tail -5 $$log; \
	done; \
	$(MAKE) --no-print-directory flat-clock || status=1; \
	if [ $$status -ne 0 ]; then echo "check-targets: FAIL"; exit 1; fi; \
	echo "check-targets: PASS"

# Write netlists and estimated parasitics of earlier stages
flat-views:
	@if [ -n "$(FLAT_VIEWS)" ]; then \
	  for level in $(LEVELS); do \
	    stage=$$([ $$level = cda_top ] && echo $(FLAT_TOP_STAGE) || echo $(FLAT_STAGE)); \
	    layer=$$([ $$level = cda_top ] && echo M7 || echo M5); \
	    DATABASE=$(BUILD)/$$level/$$stage.odb OUT=$(FLAT_VIEWS)/$$level TOP_LAYER=$$layer \
	      LIBS="$(call corner_libs,SS) $(MACRO_LIBS) $$([ $$level = cda_top ] && echo $(call partition_libs,slow))" \
	      $(CHECK_OPENROAD) scripts/stage_views.tcl > $(CHECKS_DIR)/flat/views.$$level.log 2>&1 \
	      || { tail -5 $(CHECKS_DIR)/flat/views.$$level.log; exit 1; }; \
	    grep "^stage_views:" $(CHECKS_DIR)/flat/views.$$level.log; \
	  done; \
	fi

# Flat timing in each mode and corner, one corner a session
flat-timing: flat-views
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    out=$(CHECKS_DIR)/flat/$(FLAT_NAME)/$${mode}_$$corner; \
	    mkdir -p $$out; \
	    libs="$(call cell_libs,slow)"; [ $$corner = fast ] && libs="$(call cell_libs,fast)"; \
	    CORNER=$$corner MODE=$$mode OUT=$$out VIEWS=$(FLAT_VIEWS) LIBS="$$libs" MACRO_LIBS="$(MACRO_LIBS)" \
	      $(STA) scripts/flat_timing.tcl > $$out.log 2>&1 || status=1; \
	    grep "^flat_timing:" $$out.log || tail -5 $$out.log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

# Flop skew and insertion delay alone, in function mode
.PHONY: flat-clock
flat-clock: flat-views
	@mkdir -p $(CHECKS_DIR)/flat/$(FLAT_NAME)
	@status=0; \
	for corner in slow fast; do \
	  out=$(CHECKS_DIR)/flat/$(FLAT_NAME)/clock_$$corner; \
	  libs="$(call cell_libs,slow)"; [ $$corner = fast ] && libs="$(call cell_libs,fast)"; \
	  CORNER=$$corner MODE=func REPORTS=clock OUT=$$out VIEWS=$(FLAT_VIEWS) LIBS="$$libs" MACRO_LIBS="$(MACRO_LIBS)" \
	    $(STA) scripts/flat_timing.tcl > $$out.log 2>&1 || status=1; \
	  grep -E "^flat_timing: .*(flop_skew|insertion_delay|FAIL|PASS)" $$out.log || tail -5 $$out.log; \
	done; \
	exit $$status

# Each check must fail on its bad input and pass on its good one
check-targets-bad:
	@CHECKS_DIR=$(CHECKS_DIR) TOP_DATABASE=$(BAD_TOP_DATABASE) MACRO_LEFS="$(MACRO_LEFS)" \
	  MACRO_LIBS="$(MACRO_LIBS)" LIBS="$(call cell_libs,slow)" \
	  OPENROAD="$(CHECK_OPENROAD)" STA="$(STA)" tests/cases/targets/run.sh

# The top's clock trunk on M6 and M7, beyond the stubs down to its buffers' pins, as the detailed
# route stage reports it
.PHONY: check-trunk
check-trunk:
	@report=$(BUILD)/cda_top/reports/5_3_drt_trunk.txt; \
	if [ ! -s $$report ]; then echo "check-trunk: FAIL: no trunk report $$report"; exit 1; fi; \
	if grep -q "^FAIL" $$report; then grep "^FAIL" $$report | sed 's/^/check-trunk: /'; echo "check-trunk: FAIL"; exit 1; fi; \
	if ! grep -q "^PASS" $$report; then echo "check-trunk: FAIL: no verdict in $$report"; exit 1; fi; \
	echo "check-trunk: PASS"
