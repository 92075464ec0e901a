# Hand-off views of every level from its final database

HANDOFF := $(BUILD)/handoff
PYTHON_EXE ?= python3
HANDOFF_CHECK_DIR ?= $(HANDOFF)
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .func.sdc .shift.sdc \
  _slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef)
handoff_sources = $(addprefix $(BUILD)/$(1)/,6_final.odb 6_final.gds 6_final.v 6_final.spef) $(call VIEWS,$(1))

.PHONY: handoff check-handoff check-handoff-bad

# The final stage writes the netlist and parasitics beside its database
define final_side_results
$(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/.6_final.odb.done
	$$(RESULT_CHECK)
endef
$(foreach l,$(LEVELS),$(eval $(call final_side_results,$(l))))

# Top abstract and timing models, one corner a session as for the partitions, on the partitions'
# views of the same corner
$(TOP)/.abstract.stamp: FORCE
	@$(STAMP) $@ '$(ORFS_SETTINGS)' $(COMMON_TCL) $(SCRIPTS)/abstract_top.tcl $(SDC_DIR)/cda_top.*sdc

$(TOP)/.views.done: $(TOP)/.abstract.stamp $(TOP)/6_final.odb $(foreach p,$(PARTITIONS),$(call VIEWS,$(p)))
	@LEVEL=cda_top LEVEL_DIR=$(TOP) KEEP_DATES=$(TOP)/cda_top.lef \
	  $(RUN) $(TOP) 6_abstract_slow $(TOP)/cda_top_slow.lib $(OPENROAD) $(SCRIPTS)/abstract_top.tcl
	@LEVEL=cda_top LEVEL_DIR=$(TOP) CORNER=typical CORNER_LIBS="$(call corner_libs,TT)" \
	  $(RUN) $(TOP) 6_abstract_typical $(TOP)/cda_top_typical.lib $(OPENROAD) $(SCRIPTS)/abstract_top.tcl
	@LEVEL=cda_top LEVEL_DIR=$(TOP) CORNER=fast CORNER_LIBS="$(call corner_libs,FF)" \
	  $(RUN) $(TOP) 6_abstract_fast $(TOP)/cda_top_fast.lib $(OPENROAD) $(SCRIPTS)/abstract_top.tcl
	@touch $@

$(call VIEWS,cda_top): $(TOP)/.views.done
	$(RESULT_CHECK)

# Each level's views, redone when the content of the final database or of a view changes
define handoff_rules
$(HANDOFF)/$(1)/.views.stamp: $(call handoff_sources,$(1)) FORCE
	@$(STAMP) $$@ '$(ORFS_SETTINGS)' $(COMMON_TCL) $(SCRIPTS)/handoff.sh $(SCRIPTS)/handoff_sdc.tcl \
	  $(SDC_DIR)/$(1).*sdc $(call handoff_sources,$(1))

$(HANDOFF)/$(1)/.views.done: $(HANDOFF)/$(1)/.views.stamp $(call handoff_sources,$(1))
	@$(RUN) $(HANDOFF)/$(1) handoff $(HANDOFF)/$(1)/$(1).shift.sdc $(SCRIPTS)/handoff.sh $(1)
	@touch $$@

$(call handoff_views,$(1)): $(HANDOFF)/$(1)/.views.done
	$$(RESULT_CHECK)
endef

$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(l))))

handoff: $(foreach l,$(LEVELS),$(call handoff_views,$(l)))
	@$(MAKE) --no-print-directory check-handoff

# Read every view back: abstract, timing models, netlist with parasitics and constraints, stream
check-handoff:
	@status=0; \
	for level in $(LEVELS); do \
	  log=$(HANDOFF_CHECK_DIR)/$$level/logs/check.log; \
	  mkdir -p $$(dirname $$log); \
	  LEVEL=$$level HANDOFF_DIR=$(HANDOFF_CHECK_DIR) $(CHECK_OPENROAD) scripts/check_handoff.tcl > $$log 2>&1 || status=1; \
	  grep "^handoff:" $$log || { tail -5 $$log; status=1; }; \
	  $(PYTHON_EXE) scripts/check_handoff_gds.py $(HANDOFF_CHECK_DIR)/$$level/$$level.gds \
	    $(HANDOFF_CHECK_DIR)/$$level/$$level.lef $$level || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-handoff: FAIL"; exit 1; fi; \
	echo "check-handoff: PASS"

# The read-back must reject each faulty view made from the good ones
check-handoff-bad:
	@tests/cases/handoff/make_bad.sh $(HANDOFF) $(HANDOFF)/bad
	@if $(MAKE) --no-print-directory check-handoff HANDOFF_CHECK_DIR=$(HANDOFF)/bad > $(HANDOFF)/bad.log 2>&1; then \
	  echo "check-handoff-bad: the faulty views passed, but must fail"; exit 1; \
	fi
	@status=0; \
	while read -r pattern; do \
	  if line=$$(grep -m1 -E "$$pattern" $(HANDOFF)/bad.log); then \
	    echo "check-handoff-bad: rejected as expected: $$line"; \
	  else \
	    echo "check-handoff-bad: FAIL: no line /$$pattern/ in $(HANDOFF)/bad.log"; status=1; \
	  fi; \
	done < tests/cases/handoff/expect; \
	exit $$status
