# -----------------------------------------------------------------------------
# Makefile : karst_scr build from RTL through placement
# -----------------------------------------------------------------------------

BUILD    ?= build
ENGINES  ?= 3
THREADS  ?= 6
RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The layout that the metal change starts from is built from release 1.1's
# RTL: the files in base/ stand in for those of the same name.
BASE_RTL := $(foreach file,$(RTL),$(if $(wildcard base/$(notdir $(file))),base/$(notdir $(file)),$(file)))
FINAL    := $(BUILD)/metal
SETTINGS := flow/settings.tcl
STAGE_SETTINGS = $(SETTINGS) $(addprefix flow/settings/,platform.tcl $(1))
SDC      := constraints/func.sdc
OPENROAD ?= openroad
KLAYOUT  ?= klayout

# The included files may add targets, so the default goal is named here.
.DEFAULT_GOAL := all

# The metal stages come first: the other includes name their folders.
include scripts/metal.mk
include tools/tools.mk
include tools/equivalence.mk
include tools/checks.mk
include scripts/figures.mk
include scripts/views.mk
include scripts/spares.mk
include scripts/paths.mk
-include protocol/model.mk

.PHONY: all synth floorplan pdn scan_insert place spare scan_stitch place_detail cts route eco picture gds
.PHONY: check-floorplan check-floorplan-bad ci-flow print-ci-def clean-layout FORCE
.PHONY: ci signoff check-flow-reports check-flow-reports-bad sim equivalence tools-present

all: metal picture gds check-floorplan

# The flow that CI runs, and the database that its early sign-off reads
ci-flow: metal

print-ci-def:
	@echo $(FINAL)/karst_scr.def

# =============================================================================
# Stage records
# =============================================================================

# A stage runs again only when the content of its inputs changes. Its input
# record holds their checksums and is rewritten only when they differ. Its
# done file holds the checksums of its checkpoint, which the next stage reads.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "engines $(ENGINES) tools $(TOOL_VERSIONS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(1) stage, $(2) input netlist or database
define run_layout
	@echo "layout: $(1)"
	@rm -f $(BUILD)/$(1)/done
	STAGE_IN=$(2) STAGE_OUT=$(BUILD)/$(1) FLOW_SETTINGS=$(SETTINGS) FLOW_SDC=$(SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) FLOW_THREADS=$(THREADS) \
	  $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/$(1).log; exit 1)
	@cd $(BUILD)/$(1) && sha256sum karst_scr.odb karst_scr.def > done
endef

LAYOUT_COMMON  = flow/load.tcl $(SDC) tools/tools.mk $(wildcard $(LAYOUT_HOOKS)/$(notdir $(@D)).tcl)

# =============================================================================
# Synthesis
# =============================================================================

synth: $(BUILD)/synth/done

$(BUILD)/synth/inputs: FORCE
	$(call record_inputs,$(BASE_RTL) $(SYNTH_SCRIPT) $(call STAGE_SETTINGS,synthesis.tcl) $(SDC) tools/tools.mk)

$(BUILD)/synth/done: $(BUILD)/synth/inputs
	@echo "synthesis: ENGINES=$(ENGINES)"
	@rm -rf $@ $(BUILD)/synth/stages
	FLOW_THREADS=$(THREADS) $(SYNTH) $(SETTINGS) $(SDC) $(BUILD)/synth $(ENGINES) $(BASE_RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	@grep -E "^(cells|registers|area)" $(BUILD)/synth/results.rpt
	@cd $(BUILD)/synth && sha256sum karst_scr.v > done

# =============================================================================
# Floorplan, power grid and scan flops
# =============================================================================

floorplan: $(BUILD)/floorplan/done

$(BUILD)/floorplan/inputs: $(BUILD)/synth/done FORCE
	$(call record_inputs,$< flow/floorplan.tcl flow/query.tcl $(call STAGE_SETTINGS,floorplan.tcl) $(LAYOUT_COMMON))

$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs
	$(call run_layout,floorplan,$(BUILD)/synth/karst_scr.v)
	@cat $(BUILD)/floorplan/floorplan.rpt

pdn: $(BUILD)/pdn/done

$(BUILD)/pdn/inputs: $(BUILD)/floorplan/done FORCE
	$(call record_inputs,$< flow/pdn.tcl $(call STAGE_SETTINGS,floorplan.tcl pdn.tcl) $(LAYOUT_COMMON))

$(BUILD)/pdn/done: $(BUILD)/pdn/inputs
	$(call run_layout,pdn,$(BUILD)/floorplan/karst_scr.odb)

scan_insert: $(BUILD)/scan_insert/done

$(BUILD)/scan_insert/inputs: $(BUILD)/pdn/done FORCE
	$(call record_inputs,$< flow/scan_insert.tcl $(call STAGE_SETTINGS,scan.tcl spare.tcl) $(LAYOUT_COMMON))

$(BUILD)/scan_insert/done: $(BUILD)/scan_insert/inputs
	$(call run_layout,scan_insert,$(BUILD)/pdn/karst_scr.odb)

# =============================================================================
# Placement, spare cells and scan chains
# =============================================================================

place: $(BUILD)/place/done

$(BUILD)/place/inputs: $(BUILD)/scan_insert/done FORCE
	$(call record_inputs,$< flow/place.tcl flow/query.tcl $(call STAGE_SETTINGS,synthesis.tcl floorplan.tcl place.tcl) $(LAYOUT_COMMON))

$(BUILD)/place/done: $(BUILD)/place/inputs
	$(call run_layout,place,$(BUILD)/scan_insert/karst_scr.odb)

# Spare cell groups at fixed places over the globally placed cells, before
# the chains are stitched, which leave them out
spare: $(BUILD)/spare/done

$(BUILD)/spare/inputs: $(BUILD)/place/done FORCE
	$(call record_inputs,$< flow/spare.tcl flow/query.tcl $(call STAGE_SETTINGS,floorplan.tcl spare.tcl) $(LAYOUT_COMMON))

$(BUILD)/spare/done: $(BUILD)/spare/inputs
	$(call run_layout,spare,$(BUILD)/place/karst_scr.odb)
	@cat $(BUILD)/spare/spare.rpt

scan_stitch: $(BUILD)/scan_stitch/done

$(BUILD)/scan_stitch/inputs: $(BUILD)/spare/done FORCE
	$(call record_inputs,$< flow/scan_stitch.tcl flow/query.tcl $(call STAGE_SETTINGS,scan.tcl spare.tcl) $(LAYOUT_COMMON))

$(BUILD)/scan_stitch/done: $(BUILD)/scan_stitch/inputs
	$(call run_layout,scan_stitch,$(BUILD)/spare/karst_scr.odb)

place_detail: $(BUILD)/place_detail/done

$(BUILD)/place_detail/inputs: $(BUILD)/scan_stitch/done FORCE
	$(call record_inputs,$< flow/place_detail.tcl flow/query.tcl flow/scan_enable.tcl $(call STAGE_SETTINGS,synthesis.tcl place.tcl scan.tcl) $(LAYOUT_COMMON))

$(BUILD)/place_detail/done: $(BUILD)/place_detail/inputs
	$(call run_layout,place_detail,$(BUILD)/scan_stitch/karst_scr.odb)
	@cat $(BUILD)/place_detail/summary.rpt

# =============================================================================
# Clock trees and routing
# =============================================================================

cts: $(BUILD)/cts/done

$(BUILD)/cts/inputs: $(BUILD)/place_detail/done FORCE
	$(call record_inputs,$< flow/cts.tcl flow/query.tcl flow/scan_ports.tcl constraints/tester_budget.tcl constraints/skew_schedule.csv \
	  $(call STAGE_SETTINGS,synthesis.tcl place.tcl cts.tcl) $(LAYOUT_COMMON) $(wildcard $(LAYOUT_HOOKS)/cts_tree.tcl))

$(BUILD)/cts/done: $(BUILD)/cts/inputs
	$(call run_layout,cts,$(BUILD)/place_detail/karst_scr.odb)
	@cat $(BUILD)/cts/summary.rpt

route: $(BUILD)/route/done

$(BUILD)/route/inputs: $(BUILD)/cts/done FORCE
	$(call record_inputs,$< flow/route.tcl flow/routed_reports.tcl $(call STAGE_SETTINGS,synthesis.tcl place.tcl cts.tcl route.tcl) $(LAYOUT_COMMON))

$(BUILD)/route/done: $(BUILD)/route/inputs
	$(call run_layout,route,$(BUILD)/cts/karst_scr.odb)
	@cat $(BUILD)/route/summary.rpt

# The last repair on the routed database; sign-off reads this stage
eco: $(BUILD)/eco/done

$(BUILD)/eco/inputs: $(BUILD)/route/done FORCE
	$(call record_inputs,$< flow/eco.tcl flow/routed_reports.tcl flow/scan_ports.tcl constraints/tester_budget.tcl $(call STAGE_SETTINGS,synthesis.tcl place.tcl cts.tcl route.tcl eco.tcl) $(LAYOUT_COMMON))

$(BUILD)/eco/done: $(BUILD)/eco/inputs
	$(call run_layout,eco,$(BUILD)/route/karst_scr.odb)
	@cat $(BUILD)/eco/eco.rpt $(BUILD)/eco/summary.rpt

# =============================================================================
# Picture
# =============================================================================

picture: $(BUILD)/place_detail/karst_scr.png $(BUILD)/eco/karst_scr.png $(FINAL)/karst_scr.png

# The drawing needs about 4 pixels a micron to show the cells. Where
# ImageMagick is installed the pin markers are drawn on it; without it the
# picture has no pins.
# The metal stage's picture marks the spares that it used.
$(FINAL)/karst_scr.png: PICTURE_USED = $(METAL_MAP)/spares_used.txt

$(BUILD)/%/karst_scr.png: $(BUILD)/%/done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(SETTINGS) PICTURE_DEF=$(BUILD)/$*/karst_scr.def PICTURE_USED=$(PICTURE_USED) \
	  PICTURE_PNG=$(BUILD)/$*/karst_scr_full.png $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(BUILD)/$*/picture.log 2>&1 || (tail -20 $(BUILD)/$*/picture.log; exit 1)
	@if convert -version 2>/dev/null | grep -q ImageMagick; then \
	  convert $(BUILD)/$*/karst_scr_full.png -font DejaVu-Sans-Bold -draw "$$(cat $(BUILD)/$*/karst_scr_full.png.mvg)" \
	    -colors 64 $@; \
	else \
	  echo "ImageMagick is missing: the picture has no pin markers"; \
	  cp $(BUILD)/$*/karst_scr_full.png $@; \
	fi

# =============================================================================
# GDS
# =============================================================================

gds: $(FINAL)/karst_scr.gds

# The kit has no layout of the fake macros, which stay as their abstracts.
$(BUILD)/%/karst_scr.gds: $(BUILD)/%/done flow/merge_gds.py
	cd $(BUILD)/$* && $(KLAYOUT) -zz -rd views_file=views.txt -rd def_file=karst_scr.def \
	  -rd gds_file=karst_scr.gds -r $(CURDIR)/flow/merge_gds.py > gds.log 2>&1 || (tail -20 gds.log; exit 1)
	@tail -1 $(BUILD)/$*/gds.log

# =============================================================================
# Floorplan and scan check
# =============================================================================

check-floorplan: $(BUILD)/place_detail/done
	FLOW_SETTINGS=$(SETTINGS) FLOORPLAN_DEF=$(BUILD)/floorplan/karst_scr.def \
	  PLACED_DEF=$(BUILD)/place_detail/karst_scr.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# A copy of the placed design with one FIFO macro turned R180 must fail, and
# so must one whose die is 2 um wider than the frozen outline.
check-floorplan-bad: $(BUILD)/place_detail/done
	@mkdir -p $(BUILD)/check_bad
	awk '!planted && / fakeregfile_64x64 / { planted = sub(/\) F?N ;/, ") S ;") } { print }' \
	  $(BUILD)/place_detail/karst_scr.def > $(BUILD)/check_bad/karst_scr.def
	@grep -q "fakeregfile_64x64 .*) S ;" $(BUILD)/check_bad/karst_scr.def
	@if FLOW_SETTINGS=$(SETTINGS) FLOORPLAN_DEF=$(BUILD)/floorplan/karst_scr.def \
	  PLACED_DEF=$(BUILD)/check_bad/karst_scr.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_bad/check.log 2>&1; then \
	  echo "floorplan check passed a flipped macro"; exit 1; \
	else \
	  grep -E "^FAIL" $(BUILD)/check_bad/check.log; echo "floorplan check failed on the flipped macro, as it must"; \
	fi
	awk '/^DIEAREA/ { $$7 = $$7 + 2000 } { print }' $(BUILD)/place_detail/karst_scr.def > $(BUILD)/check_bad/wide.def
	@if FLOW_SETTINGS=$(SETTINGS) FLOORPLAN_DEF=$(BUILD)/floorplan/karst_scr.def \
	  PLACED_DEF=$(BUILD)/check_bad/wide.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_bad/wide.log 2>&1; then \
	  echo "floorplan check passed a die 2 um wider"; exit 1; \
	else \
	  grep -E "^FAIL" $(BUILD)/check_bad/wide.log; echo "floorplan check failed on the wider die, as it must"; \
	fi

# =============================================================================
# Landing bars on the flow's reports
# =============================================================================

check-flow-reports: $(FINAL)/done
	python3 scripts/check_flow_reports.py --stage $(FINAL) --prefix route --pending signoff/pending

# A copy of the reports with negative slack and a supply pin off the grid,
# and no pending list, must fail.
check-flow-reports-bad: $(FINAL)/done
	@rm -rf $(BUILD)/check_flow_bad && mkdir -p $(BUILD)/check_flow_bad
	sed -e 's/^\(setup WNS  *\).*/\1    -500.0 ps/' -e 's/^\(open supply pins  *\).*/\1         3/' \
	  $(FINAL)/summary.rpt > $(BUILD)/check_flow_bad/summary.rpt
	@: > $(BUILD)/check_flow_bad/pending
	@if python3 scripts/check_flow_reports.py --stage $(BUILD)/check_flow_bad --prefix route \
	  --pending $(BUILD)/check_flow_bad/pending > $(BUILD)/check_flow_bad/check.log 2>&1; then \
	  cat $(BUILD)/check_flow_bad/check.log; echo "flow report check passed a bad layout"; exit 1; \
	else \
	  grep FAIL $(BUILD)/check_flow_bad/check.log; echo "flow report check failed on the bad reports, as it must"; \
	fi

# =============================================================================
# Landing checks
# =============================================================================

ci:
	bash scripts/ci.sh

# Rebuilds the layout from the committed sources and runs every sign-off
# check and the project's own; SIGNOFF_RECORD=1 records the figures and
# SIGNOFF_RELEASE=1 runs the sign-off command's release bars.
signoff:
	bash scripts/signoff.sh

# =============================================================================
# Housekeeping
# =============================================================================

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan_insert $(BUILD)/place $(BUILD)/spare \
	  $(BUILD)/scan_stitch $(BUILD)/place_detail $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/check_bad \
	  $(BUILD)/synth_new $(BUILD)/metal_patch $(BUILD)/metal

FORCE:
