# -----------------------------------------------------------------------------
# metal.mk : release 1.2 change in metal on the release 1.1 layout
# -----------------------------------------------------------------------------

.PHONY: synth-new metal-patch metal metal-start

NEW_SYNTH     := $(BUILD)/synth_new
METAL_PATCH   := $(BUILD)/metal_patch
METAL_MAP     := $(BUILD)/metal_map
METAL         := $(BUILD)/metal
NLDM          := $(shell echo 'source $(SETTINGS); puts $$platform_dir' | tclsh)/lib/NLDM

# The start is release 1.1's layout, which this checkout rebuilds from its
# base sources. Its DEF must carry release 1.1's checksum (record run 10).
METAL_START_CKSUM := 2346694304

# =============================================================================
# Synthesis of the new RTL, with the settings of the base
# =============================================================================

synth-new: $(NEW_SYNTH)/done

$(NEW_SYNTH)/inputs: FORCE
	$(call record_inputs,$(RTL) $(SYNTH_SCRIPT) $(call STAGE_SETTINGS,synthesis.tcl) $(SDC) tools/tools.mk)

$(NEW_SYNTH)/done: $(NEW_SYNTH)/inputs
	@echo "synthesis of the new RTL: ENGINES=$(ENGINES)"
	@rm -rf $@ $(NEW_SYNTH)/stages
	FLOW_THREADS=$(THREADS) $(SYNTH) $(SETTINGS) $(SDC) $(NEW_SYNTH) $(ENGINES) $(RTL) > $(NEW_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(NEW_SYNTH)/synth.log; exit 1)
	@grep -E "^(cells|registers|area)" $(NEW_SYNTH)/results.rpt
	@cd $(NEW_SYNTH) && sha256sum karst_scr.v > done

# =============================================================================
# Start check
# =============================================================================

metal-start: $(BUILD)/eco/done
	@sum=$$(cksum < $(BUILD)/eco/karst_scr.def | cut -d' ' -f1); \
	if [ "$$sum" != "$(METAL_START_CKSUM)" ]; then \
	  echo "start layout: DEF checksum $$sum, not release 1.1's $(METAL_START_CKSUM); the change stops here"; exit 1; \
	fi; \
	echo "start layout: DEF checksum $$sum, release 1.1's"

# =============================================================================
# Patch: cones compared, new logic mapped onto free spare cells
# =============================================================================

metal-patch: $(METAL_PATCH)/done $(METAL_MAP)/done

$(METAL_PATCH)/inputs: $(BUILD)/eco/done $(NEW_SYNTH)/done FORCE
	$(call record_inputs,$(BUILD)/eco/done $(NEW_SYNTH)/done flow/pin_slack.tcl flow/load.tcl $(SDC) \
	  scripts/eco_netlist.py scripts/eco_patch.py tools/map_function.sh $(call STAGE_SETTINGS,))

$(METAL_PATCH)/done: $(METAL_PATCH)/inputs
	@rm -f $@
	STAGE_IN=$(BUILD)/eco/karst_scr.odb STAGE_OUT=$(METAL_PATCH) STAGE_SPEF=$(BUILD)/eco/karst_scr.spef \
	  FLOW_SETTINGS=$(SETTINGS) FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) \
	  $(LAYOUT) flow/pin_slack.tcl > $(METAL_PATCH)/pin_slack.log 2>&1 || (tail -20 $(METAL_PATCH)/pin_slack.log; exit 1)
	TMPDIR=/tmp python3 scripts/eco_patch.py --liberty $(NLDM) --base $(BUILD)/eco/karst_scr.v \
	  --new $(NEW_SYNTH)/karst_scr.v --slack $(METAL_PATCH)/pin_slack.txt --mapper tools/map_function.sh --out $(METAL_PATCH) \
	  > $(METAL_PATCH)/patch.log 2>&1 || (tail -20 $(METAL_PATCH)/patch.log; exit 1)
	@tail -1 $(METAL_PATCH)/patch.log
	@cd $(METAL_PATCH) && sha256sum patch.json > done

# The patch cells onto the nearest free spares. METAL_FAULT names the role of
# a patch cell whose first input goes to a wrong net, to plant a fault.
METAL_FAULT ?=

$(METAL_MAP)/inputs: $(METAL_PATCH)/done FORCE
	@mkdir -p $(@D) && echo "$(METAL_FAULT)" > $(@D)/fault.new
	@cmp -s $(@D)/fault.new $(@D)/fault.txt && rm $(@D)/fault.new || mv $(@D)/fault.new $(@D)/fault.txt
	$(call record_inputs,$(METAL_PATCH)/done $(METAL_MAP)/fault.txt scripts/eco_netlist.py scripts/eco_map.py \
	  $(call STAGE_SETTINGS,spare.tcl))

$(METAL_MAP)/done: $(METAL_MAP)/inputs
	@rm -f $@
	python3 scripts/eco_map.py --patch $(METAL_PATCH)/patch.json --base $(BUILD)/eco/karst_scr.v \
	  --def $(BUILD)/eco/karst_scr.def --settings $(SETTINGS) --slack $(METAL_PATCH)/pin_slack.txt --out $(METAL_MAP) \
	  $(if $(METAL_FAULT),--fault $(METAL_FAULT))
	@cd $(METAL_MAP) && sha256sum edits.tcl spares.json > done

# The list of used spares is written with the edits.
$(METAL_MAP)/spares_used.txt $(METAL_MAP)/spares.json $(METAL_MAP)/spares.txt: $(METAL_MAP)/done
	@test -f $@

# =============================================================================
# Metal stage
# =============================================================================

metal: $(METAL)/done

$(METAL)/inputs: metal-start $(METAL_MAP)/done FORCE
	$(call record_inputs,$(BUILD)/eco/done $(METAL_MAP)/done flow/metal.tcl flow/routed_reports.tcl \
	  $(call STAGE_SETTINGS,synthesis.tcl place.tcl cts.tcl route.tcl) $(LAYOUT_COMMON))

$(METAL)/done: export METAL_EDITS = $(METAL_MAP)/edits.tcl
$(METAL)/done: $(METAL)/inputs
	$(call run_layout,metal,$(BUILD)/eco/karst_scr.odb)
	@cat $(METAL)/eco.rpt $(METAL)/summary.rpt

# The final netlist with each used spare flop under its register's name, for
# the equivalence jobs
$(METAL)/karst_scr_registers.v: $(METAL)/done $(NEW_SYNTH)/done scripts/eco_rename.py
	python3 scripts/eco_rename.py --patch $(METAL_PATCH)/patch.json --spares $(METAL_MAP)/spares.json \
	  --new $(NEW_SYNTH)/karst_scr.v $(METAL)/karst_scr.v $@
