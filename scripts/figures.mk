# -----------------------------------------------------------------------------
# figures.mk : layout figures against the specification's targets
# -----------------------------------------------------------------------------

.PHONY: check-figures check-figures-bad

STAGE           ?= $(BUILD)/eco
FLOORPLAN_STAGE ?= $(BUILD)/floorplan
SKEW_SCHEDULE   ?= constraints/skew_schedule.csv
FIGURES_BAD     := $(BUILD)/check_figures_bad

# =============================================================================
# Measure
# =============================================================================

$(STAGE)/figures.txt: $(STAGE)/done $(FLOORPLAN_STAGE)/done \
  scripts/check_figures.tcl $(SDC) flow/settings/platform.tcl
	FLOW_SETTINGS=$(SETTINGS) FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) FIGURES_STAGE=$(STAGE) \
	  FIGURES_FLOORPLAN=$(FLOORPLAN_STAGE) FIGURES_MEASURED=$@ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_figures.tcl > $(STAGE)/figures.log 2>&1 \
	  || (tail -20 $(STAGE)/figures.log; exit 1)

# =============================================================================
# Judge
# =============================================================================

check-figures: $(STAGE)/figures.txt
	python3 scripts/check_figures.py --measured $< --schedule $(SKEW_SCHEDULE) --report $(STAGE)/figures.rpt

# A schedule with one offset at -150 ps and an instance that is not in the
# layout must fail, and so must a copy of the figures that misses every other
# bar: a smaller core, more SLVT cells, hold buffers at 8% of the cell area,
# loaded drivers without wires, one clk_core sink at 420 ps and one clk_mc
# sink at 40 ps.
FIGURES_PLANT := \
  $$1 == "floorplan_core_area" { $$2 = sprintf("%.2f", 0.8 * $$2) } \
  $$1 == "logic_cells"         { cells = $$2 } \
  $$1 == "slvt_cells"          { $$2 = int(0.4 * cells) } \
  $$1 == "cell_area"           { area = $$2 } \
  $$1 == "hold_area"           { $$2 = sprintf("%.2f", 0.08 * area) } \
  $$1 == "unannotated_drivers" { $$2 = 3 } \
  $$1 == "sink" && $$3 == "register" && !late[$$2]++ { $$6 = ($$2 == "clk_core") ? "420.00" : "40.00" } \
  { print }

FIGURES_CAUGHT := utilization slvt_share hold_buffer_share parasitics "insertion clk_core" "skew clk_core" \
  "skew clk_mc" "offset u_meta.u_spare.u_macro" "offset .*listed -150 ps"

check-figures-bad: $(STAGE)/figures.txt
	@rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)
	awk -F, '!moved && $$2 == "clk_core" { sub(/,-?[0-9]+,/, ",-150,"); moved = 1 } { print }' \
	  $(SKEW_SCHEDULE) > $(FIGURES_BAD)/skew_schedule.csv
	echo 'u_meta.u_spare.u_macro,clk_core,-50,"Not in the layout."' >> $(FIGURES_BAD)/skew_schedule.csv
	awk '$(FIGURES_PLANT)' $< > $(FIGURES_BAD)/figures.txt
	@if python3 scripts/check_figures.py --measured $(FIGURES_BAD)/figures.txt --schedule $(FIGURES_BAD)/skew_schedule.csv \
	  --report $(FIGURES_BAD)/figures.rpt > $(FIGURES_BAD)/check.log 2>&1; then \
	  cat $(FIGURES_BAD)/check.log; echo "figure check passed a bad layout"; exit 1; \
	fi
	@grep -E "^FAIL" $(FIGURES_BAD)/check.log
	@for figure in $(FIGURES_CAUGHT); do \
	  grep -q "^FAIL $$figure" $(FIGURES_BAD)/check.log || { echo "figure check missed $$figure"; exit 1; }; \
	done
	@echo "figure check failed on every planted fault, as it must"
