# -----------------------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_TOOL    ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH          = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# =============================================================================
# Layout
# =============================================================================

LAYOUT_TOOL   ?= laypnr
LAYOUT         = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS  := tools/hooks

# =============================================================================
# Versions, part of every stage's input record
# =============================================================================

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1) $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)

# =============================================================================
# Simulation
# =============================================================================

SIM_TOOL  ?= poppy
SIM_MODELS = models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_R.v
BENCH     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Every run of design.json in four states; SIM_OPTIONS can ask for two states
# from a random start (--two-state=random:N --two-state-module karst_scr).
sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' $(SIM_MODELS) $(RTL) $(BENCH) > $(BUILD)/sim/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  | sed 's/+verilator+[^ ]*//g' > $(BUILD)/sim/runs.txt
	@failed=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); \
	  $(SIM_TOOL) sim -f $(BUILD)/sim/files.f --top karst_scr_tb --timescale 1ns/1ps --threads 1 \
	    $(SIM_OPTIONS) $$run +period_ns=0.714 > $(BUILD)/sim/run$$index.log 2>&1; \
	  if [ $$? -eq 0 ] && tail -1 $(BUILD)/sim/run$$index.log | grep -q "BENCH PASS"; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run (see $(BUILD)/sim/run$$index.log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BUILD)/sim/runs.txt; \
	echo "simulation: $$failed failed"; [ $$failed -eq 0 ]

# =============================================================================
# Tools present
# =============================================================================

tools-present:
	@for command in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) eqcheck signoff openroad verilator; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	  echo "found $$command"; \
	done

# =============================================================================
# Equivalence
# =============================================================================

EQUIVALENCE_BUDGET  ?= 1200
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_LAYOUT  ?= metal
EQUIVALENCE_NETLIST ?= $(FINAL)/karst_scr_registers.v

.PHONY: equivalence-layout equivalence-bad

# The synthesized netlist of the RTL against it, guided by the synthesis stages
equivalence: $(NEW_SYNTH)/done
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) bash tools/equivalence.sh $(NEW_SYNTH)/karst_scr.v $(NEW_SYNTH)/stages \
	  $(BUILD)/equivalence $(ENGINES) $(EQUIVALENCE_THREADS)

# The routed netlist, with its scan outputs left out and scan_en held low, and
# the used spare flops under their registers' names
equivalence-layout: $(EQUIVALENCE_NETLIST)
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) bash tools/equivalence.sh $(EQUIVALENCE_NETLIST) $(NEW_SYNTH)/stages \
	  $(BUILD)/equivalence_$(EQUIVALENCE_LAYOUT) $(ENGINES) $(EQUIVALENCE_THREADS) scan_out_core scan_out_mc

# A copy of the synthesized netlist whose driver of axi_rdata[5] is turned
# from an inverter into a buffer (or back) must not prove equal. Only exit 1
# counts as caught; an undecided run fails this target too.
equivalence-bad: $(NEW_SYNTH)/done
	@mkdir -p $(BUILD)/equivalence_bad
	python3 -c 'import re, sys; \
	text = open(sys.argv[1]).read(); \
	pattern = r"(\b)(INV|BUF)(x[0-9a-z]+_ASAP7_75t_[A-Z]+)(\s+\S+\s*\(\s*\.Y\(axi_rdata\[5\]\))"; \
	swap = lambda m: m.group(1) + {"INV": "BUF", "BUF": "INV"}[m.group(2)] + m.group(3) + m.group(4); \
	text, count = re.subn(pattern, swap, text); \
	sys.exit("no inverter or buffer drives axi_rdata[5]") if count != 1 else open(sys.argv[2], "w").write(text)' \
	  $(NEW_SYNTH)/karst_scr.v $(BUILD)/equivalence_bad/karst_scr.v
	@status=0; EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) bash tools/equivalence.sh $(BUILD)/equivalence_bad/karst_scr.v \
	  $(NEW_SYNTH)/stages $(BUILD)/equivalence_bad/run $(ENGINES) $(EQUIVALENCE_THREADS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equivalence check failed on the changed driver of axi_rdata[5], as it must"; \
	else \
	  echo "equivalence check gave exit $$status on a changed netlist, not 1"; exit 1; \
	fi
