# -----------------------------------------------------------------------------
# paths.mk : worst paths by mode, corner and path class
# -----------------------------------------------------------------------------

.PHONY: path-report path-report-bad

PATHS_DIR      ?= $(BUILD)/paths
PATHS_DEF      ?= $(FINAL)/karst_scr.def

# The flow's extraction of the final layout, or with PATHS_SIGNOFF set to a
# sign-off output folder, the parasitics that sign-off extracted for each
# corner. The stage's routed.spef is taken before the last repair and does
# not fit its layout.
ifneq ($(PATHS_SIGNOFF),)
PATHS_SPEF_SS  ?= $(PATHS_SIGNOFF)/parasitics/SS.spef
PATHS_SPEF_FF  ?= $(PATHS_SIGNOFF)/parasitics/FF.spef
endif
PATHS_SPEF     ?= $(FINAL)/karst_scr.spef
PATHS_SPEF_SS  ?= $(PATHS_SPEF)
PATHS_SPEF_FF  ?= $(PATHS_SPEF)
PATHS_CLASSES  ?= scripts/path_class_list.tcl
PATHS_THREADS  ?= $(THREADS)
PATHS_BAD      := $(BUILD)/paths_bad

PATHS_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(PATHS_DIR)/$(mode)_$(corner).rst))
PATHS_SCRIPTS  := scripts/path_classes.tcl $(PATHS_CLASSES) constraints/func.sdc constraints/shift.sdc \
  constraints/tester_budget.tcl $(SETTINGS) flow/settings/platform.tcl

# $(1) mode, $(2) corner, $(3) SPEF, $(4) class list, $(5) table
define path_session
	FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(PATHS_THREADS) PATHS_MODE=$(1) PATHS_CORNER=$(2) \
	  PATHS_SDC=constraints/$(1).sdc PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(3) PATHS_CLASSES=$(4) \
	  PATHS_TABLE=$(5) PATHS_RECORD=$(basename $(5)).tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/path_classes.tcl > $(basename $(5)).log 2>&1
endef

# =============================================================================
# Report
# =============================================================================

path-report: $(PATHS_DIR)/summary.rst
	@cat $<

# The sessions run again when the layout, the parasitics or the scripts change.
$(PATHS_DIR)/inputs: $(FINAL)/done FORCE
	$(call record_inputs,$(PATHS_DEF) $(PATHS_SPEF_SS) $(PATHS_SPEF_FF) $(PATHS_SCRIPTS))

# One session for each mode and corner, with that corner's libraries alone.
# The classes are timed in func mode only.
$(PATHS_SESSIONS): $(PATHS_DIR)/%.rst: $(PATHS_DIR)/inputs
	$(call path_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(PATHS_SPEF_$(lastword $(subst _, ,$*))),$(if $(filter func_%,$*),$(PATHS_CLASSES)),$@) \
	  || (grep -E "^FAIL" $(basename $@).log || tail -20 $(basename $@).log; exit 1)

$(PATHS_DIR)/summary.rst: $(PATHS_SESSIONS) scripts/path_summary.tcl
	tclsh scripts/path_summary.tcl $@ $(PATHS_SESSIONS:.rst=.tsv)

# =============================================================================
# Planted faults
# =============================================================================

# A missing SPEF, a SPEF without the first net's parasitics, a class pattern
# that matches no instance and a class whose patterns match but find no path
# (from the engines into the reset synchronizer) must each fail.
PATHS_PLANTED := 'path_class planted "Planted" {"engines to reset" {-from {cells g_engine*.u_engine.*} -to {cells u_core_reset_sync.*}}}'

path-report-bad: $(FINAL)/done
	@rm -rf $(PATHS_BAD) && mkdir -p $(PATHS_BAD)
	sed 's/u_meta\.u_tag\.u_macro /u_meta.u_tags.u_macro /' $(PATHS_CLASSES) > $(PATHS_BAD)/unmatched.tcl
	@cmp -s $(PATHS_CLASSES) $(PATHS_BAD)/unmatched.tcl && { echo "no pattern was changed"; exit 1; } || true
	{ cat $(PATHS_CLASSES); echo $(PATHS_PLANTED); } > $(PATHS_BAD)/pathless.tcl
	awk '!dropped && /^\*D_NET/ { skip = 1 } skip && /^\*END/ { skip = 0; dropped = 1; next } !skip' \
	  $(PATHS_SPEF_SS) > $(PATHS_BAD)/short.spef
	@for case in "spef $(PATHS_BAD)/missing.spef $(PATHS_CLASSES) input.missing" \
	  "short $(PATHS_BAD)/short.spef $(PATHS_CLASSES) loaded.drivers.*unannotated" \
	  "unmatched $(PATHS_SPEF_SS) $(PATHS_BAD)/unmatched.tcl u_meta.u_tags.u_macro.matches.nothing" \
	  "pathless $(PATHS_SPEF_SS) $(PATHS_BAD)/pathless.tcl class.planted.*matches.no.setup.path"; do \
	  set -- $$case; \
	  if $(call path_session,func,SS,$$2,$$3,$(PATHS_BAD)/$$1.rst); then \
	    echo "path report passed the $$1 case"; exit 1; \
	  fi; \
	  grep -E "^FAIL" $(PATHS_BAD)/$$1.log; \
	  grep -q -E "^FAIL .*$$4" $(PATHS_BAD)/$$1.log || { echo "path report failed the $$1 case for another reason"; exit 1; }; \
	  test ! -e $(PATHS_BAD)/$$1.rst || { echo "path report left a table in the $$1 case"; exit 1; }; \
	done
	@echo "path report failed on every planted fault, as it must"
