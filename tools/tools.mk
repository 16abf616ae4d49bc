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
