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

# Every figure at SS, and the clock arrivals again at FF, where the skew
# schedule lists an offset of its own
FIGURES_FILE_slow := figures.txt
FIGURES_FILE_fast := figures_ff.txt

# $(1) flow corner
define figures_measure
$(STAGE)/$(FIGURES_FILE_$(1)): $(STAGE)/done $(FLOORPLAN_STAGE)/done \
  scripts/check_figures.tcl $(SDC) flow/settings/platform.tcl
	FLOW_SETTINGS=$(SETTINGS) FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) FIGURES_STAGE=$(STAGE) \
	  FIGURES_FLOORPLAN=$(FLOORPLAN_STAGE) FIGURES_CORNER=$(1) FIGURES_MEASURED=$$@ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_figures.tcl > $$(basename $$@).log 2>&1 \
	  || (tail -20 $$(basename $$@).log; exit 1)
endef
$(foreach corner,slow fast,$(eval $(call figures_measure,$(corner))))

# =============================================================================
# Judge
# =============================================================================

check-figures: $(STAGE)/figures.txt $(STAGE)/figures_ff.txt
	python3 scripts/check_figures.py --measured $< --measured-ff $(STAGE)/figures_ff.txt \
	  --schedule $(SKEW_SCHEDULE) --report $(STAGE)/figures.rpt

# A schedule with one SS offset at -150 ps, an instance that is not in the
# layout and u_data_hi listed at -50 ps at FF (the SS value, as release 1.0
# listed it) must fail, and so must a copy of the figures that misses every
# other bar: a smaller core, more SLVT cells, hold buffers at 8% of the cell
# area, loaded drivers without wires, one clk_core sink at 420 ps, one clk_mc
# sink at 40 ps, and at FF u_tag's clock pin 20 ps later. The offsets of
# u_data_hi and u_tag at SS stay as they are and must pass, so that each FF
# fault is caught at FF.
FIGURES_PLANT := \
  $$1 == "floorplan_core_area" { $$2 = sprintf("%.2f", 0.8 * $$2) } \
  $$1 == "logic_cells"         { cells = $$2 } \
  $$1 == "slvt_cells"          { $$2 = int(0.4 * cells) } \
  $$1 == "cell_area"           { area = $$2 } \
  $$1 == "hold_area"           { $$2 = sprintf("%.2f", 0.08 * area) } \
  $$1 == "unannotated_drivers" { $$2 = 3 } \
  $$1 == "sink" && $$3 == "register" && !late[$$2]++ { $$6 = ($$2 == "clk_core") ? "420.00" : "40.00" } \
  { print }

FIGURES_PLANT_FF := \
  $$1 == "sink" && $$5 ~ /^u_meta[.]u_tag[.]u_macro\// { $$6 = sprintf("%.2f", $$6 + 20) } \
  { print }

FIGURES_CAUGHT := utilization slvt_share hold_buffer_share parasitics "insertion clk_core" "skew clk_core" \
  "skew clk_mc" "offset u_meta.u_spare.u_macro" "offset .* SS .*listed -150 ps" \
  "offset u_meta.u_data_hi.u_macro FF .*listed -50 ps" "offset u_meta.u_tag.u_macro FF "
FIGURES_KEPT := "offset u_meta.u_data_hi.u_macro SS " "offset u_meta.u_tag.u_macro SS "

check-figures-bad: $(STAGE)/figures.txt $(STAGE)/figures_ff.txt
	@rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)
	awk -F, '!moved && $$2 == "clk_core" { sub(/,-?[0-9]+,/, ",-150,"); moved = 1 } \
	  $$1 == "u_meta.u_data_hi.u_macro" { $$0 = $$1 "," $$2 "," $$3 ",-50," substr($$0, index($$0, $$5)) } { print }' \
	  $(SKEW_SCHEDULE) > $(FIGURES_BAD)/skew_schedule.csv
	echo 'u_meta.u_spare.u_macro,clk_core,-50,-30,"Not in the layout."' >> $(FIGURES_BAD)/skew_schedule.csv
	@grep -q '^u_meta.u_data_hi.u_macro,clk_core,-50,-50,' $(FIGURES_BAD)/skew_schedule.csv \
	  || { echo "the wrong FF offset was not planted"; exit 1; }
	awk '$(FIGURES_PLANT)' $< > $(FIGURES_BAD)/figures.txt
	awk '$(FIGURES_PLANT_FF)' $(STAGE)/figures_ff.txt > $(FIGURES_BAD)/figures_ff.txt
	@if python3 scripts/check_figures.py --measured $(FIGURES_BAD)/figures.txt \
	  --measured-ff $(FIGURES_BAD)/figures_ff.txt --schedule $(FIGURES_BAD)/skew_schedule.csv \
	  --report $(FIGURES_BAD)/figures.rpt > $(FIGURES_BAD)/check.log 2>&1; then \
	  cat $(FIGURES_BAD)/check.log; echo "figure check passed a bad layout"; exit 1; \
	fi
	@grep -E "^FAIL" $(FIGURES_BAD)/check.log
	@for figure in $(FIGURES_CAUGHT); do \
	  grep -q "^FAIL $$figure" $(FIGURES_BAD)/check.log || { echo "figure check missed $$figure"; exit 1; }; \
	done
	@for figure in $(FIGURES_KEPT); do \
	  grep -q "^PASS $$figure" $(FIGURES_BAD)/check.log || { echo "figure check failed $$figure, which no fault touched"; exit 1; }; \
	done
	@echo "figure check failed on every planted fault, as it must"
