# -----------------------------------------------------------------------------
# spares.mk : list and check of the spare cells of the final layout
# -----------------------------------------------------------------------------

.PHONY: spare-list check-spares check-spares-bad

SPARE_STAGE  ?= $(FINAL)
SPARE_LIST   := $(SPARE_STAGE)/spare_cells.csv
SPARE_CHAINS ?= $(BUILD)/scan_stitch/chains.txt
SPARE_BAD    := $(BUILD)/check_spares_bad
SPARE_USED   ?= $(METAL_MAP)/spares_used.txt
SPARE_TOOL   := python3 scripts/spare_cells.py --settings $(SETTINGS) --used $(SPARE_USED)

# =============================================================================
# List
# =============================================================================

# Name, group, cell and place of every spare cell of the final DEF. The ECO
# stage's target writes it too, and the views carry a copy.
spare-list: $(SPARE_LIST)

metal: $(SPARE_LIST)

$(SPARE_LIST): $(SPARE_STAGE)/done scripts/spare_cells.py flow/settings/spare.tcl $(SPARE_USED)
	$(SPARE_TOOL) list --def $(SPARE_STAGE)/karst_scr.def --out $@

views: $(VIEWS)/karst_scr_spare_cells.csv

$(VIEWS)/karst_scr_spare_cells.csv: $(SPARE_LIST)
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Check
# =============================================================================

# The list against the DEF, the groups against the settings, the inputs tied,
# the outputs open and no spare on a scan chain, in the final netlist
# $(1) netlist, $(2) chains, $(3) list
define spare_check
$(SPARE_TOOL) check --def $(SPARE_STAGE)/karst_scr.def --netlist $(1) --chains $(2) --list $(3)
endef

check-spares: $(SPARE_LIST) $(SPARE_CHAINS)
	$(call spare_check,$(SPARE_STAGE)/karst_scr.v,$(SPARE_CHAINS),$(SPARE_LIST))

# Three copies must fail, each at its own item: a spare flop stitched into
# core chain 0, a spare NAND driving a functional net, and a list without the
# row of one spare flop.
SPARE_FAULTS := chain:scan output:outputs_open list:list

check-spares-bad: $(SPARE_LIST) $(SPARE_CHAINS)
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@for item in $(SPARE_FAULTS); do \
	  fault=$${item%%:*}; caught=$${item#*:}; \
	  $(SPARE_TOOL) plant --fault $$fault --netlist $(SPARE_STAGE)/karst_scr.v --chains $(SPARE_CHAINS) \
	    --list $(SPARE_LIST) --out $(SPARE_BAD)/$$fault || exit 1; \
	  if $(call spare_check,$(SPARE_BAD)/$$fault/karst_scr.v,$(SPARE_BAD)/$$fault/chains.txt,$(SPARE_BAD)/$$fault/spare_cells.csv) \
	    > $(SPARE_BAD)/$$fault/check.log 2>&1; then \
	    cat $(SPARE_BAD)/$$fault/check.log; echo "spare check passed the planted $$fault fault"; exit 1; \
	  elif grep -q "^FAIL $$caught " $(SPARE_BAD)/$$fault/check.log; then \
	    grep -A1 "^FAIL" $(SPARE_BAD)/$$fault/check.log; \
	    echo "spare check failed on the planted $$fault fault at $$caught, as it must"; \
	  else \
	    cat $(SPARE_BAD)/$$fault/check.log; echo "spare check failed on the planted $$fault fault, but not at $$caught"; exit 1; \
	  fi; \
	done
