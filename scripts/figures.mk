# -----------------------------------------------------------------------------
# figures.mk : layout figures against the specification's targets
# -----------------------------------------------------------------------------

.PHONY: check-figures check-figures-bad

STAGE           ?= $(FINAL)
FLOORPLAN_STAGE ?= $(BUILD)/floorplan
SKEW_SCHEDULE   ?= constraints/skew_schedule.csv
SHIFT_SDC       ?= constraints/shift.sdc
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

# scan_en in the shift mode, one session a corner as at sign-off, side by side
$(STAGE)/scan_enable.txt: $(STAGE)/done scripts/check_scan_enable.tcl $(SHIFT_SDC) \
  constraints/tester_budget.tcl flow/settings/platform.tcl
	@rm -f $@ $(STAGE)/scan_enable_slow.txt $(STAGE)/scan_enable_fast.txt
	@status=0; pids=""; \
	for corner in slow fast; do \
	  FLOW_SETTINGS=$(SETTINGS) FLOW_THREADS=$(THREADS) SCAN_ENABLE_STAGE=$(STAGE) SCAN_ENABLE_CORNER=$$corner \
	    SCAN_ENABLE_SDC=$(SHIFT_SDC) SCAN_ENABLE_MEASURED=$(STAGE)/scan_enable_$$corner.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_scan_enable.tcl > $(STAGE)/scan_enable_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -20 $(STAGE)/scan_enable_slow.log $(STAGE)/scan_enable_fast.log; exit 1; fi
	cat $(STAGE)/scan_enable_slow.txt $(STAGE)/scan_enable_fast.txt > $@

# =============================================================================
# Judge
# =============================================================================

check-figures: $(STAGE)/figures.txt $(STAGE)/figures_ff.txt $(STAGE)/scan_enable.txt
	python3 scripts/check_figures.py --measured $< --measured-ff $(STAGE)/figures_ff.txt \
	  --schedule $(SKEW_SCHEDULE) --scan-enable $(STAGE)/scan_enable.txt --report $(STAGE)/figures.rpt

# A schedule with one SS offset at -150 ps, an instance that is not in the
# layout and u_data_hi listed at -50 ps at FF (the SS value, as release 1.0
# listed it) must fail, and so must a copy of the figures that misses every
# other bar: a smaller core, more SLVT cells, hold buffers at 8% of the cell
# area, loaded drivers without wires, one clk_core sink at 420 ps, one clk_mc
# sink at 40 ps, and at FF u_tag's clock pin 20 ps later; and scan_en's setup
# missed by 5 ps at SS, its hold missed by 3 ps at FF, one scan enable untimed
# for hold at FF and its latest arrival at release 1.0's 2,441 ps at SS. The
# offsets of u_data_hi and u_tag at SS stay as they are and must pass, so
# that each FF fault is caught at FF.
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

SCAN_ENABLE_PLANT := \
  $$2 == "ss" && $$3 == "setup_slack"  { $$4 = "-5.00" } \
  $$2 == "ff" && $$3 == "hold_slack"   { $$4 = "-3.00" } \
  $$2 == "ff" && $$3 == "untimed_hold" { $$4 = 1 } \
  $$2 == "ss" && $$3 == "latency_max"  { $$4 = "2441.00" } \
  { print }

FIGURES_CAUGHT := utilization slvt_share hold_buffer_share parasitics "insertion clk_core" "skew clk_core" \
  "skew clk_mc" "offset u_meta.u_spare.u_macro" "offset .* SS .*listed -150 ps" \
  "offset u_meta.u_data_hi.u_macro FF .*listed -50 ps" "offset u_meta.u_tag.u_macro FF " \
  "scan_en setup ss" "scan_en hold ff" "scan_en coverage ff" "scan_en latency ss"
FIGURES_KEPT := "offset u_meta.u_data_hi.u_macro SS " "offset u_meta.u_tag.u_macro SS "

check-figures-bad: $(STAGE)/figures.txt $(STAGE)/figures_ff.txt $(STAGE)/scan_enable.txt
	@rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)
	awk -F, '!moved && $$2 == "clk_core" { sub(/,-?[0-9]+,/, ",-150,"); moved = 1 } \
	  $$1 == "u_meta.u_data_hi.u_macro" { $$0 = $$1 "," $$2 "," $$3 ",-50," substr($$0, index($$0, $$5)) } { print }' \
	  $(SKEW_SCHEDULE) > $(FIGURES_BAD)/skew_schedule.csv
	echo 'u_meta.u_spare.u_macro,clk_core,-50,-30,"Not in the layout."' >> $(FIGURES_BAD)/skew_schedule.csv
	@grep -q '^u_meta.u_data_hi.u_macro,clk_core,-50,-50,' $(FIGURES_BAD)/skew_schedule.csv \
	  || { echo "the wrong FF offset was not planted"; exit 1; }
	awk '$(FIGURES_PLANT)' $< > $(FIGURES_BAD)/figures.txt
	awk '$(FIGURES_PLANT_FF)' $(STAGE)/figures_ff.txt > $(FIGURES_BAD)/figures_ff.txt
	awk '$(SCAN_ENABLE_PLANT)' $(STAGE)/scan_enable.txt > $(FIGURES_BAD)/scan_enable.txt
	@if python3 scripts/check_figures.py --measured $(FIGURES_BAD)/figures.txt \
	  --measured-ff $(FIGURES_BAD)/figures_ff.txt --schedule $(FIGURES_BAD)/skew_schedule.csv \
	  --scan-enable $(FIGURES_BAD)/scan_enable.txt --report $(FIGURES_BAD)/figures.rpt > $(FIGURES_BAD)/check.log 2>&1; then \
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
