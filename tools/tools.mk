# ---------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis and layout steps
# ---------------------------------------------------------------------------

# ===========================================================================
# Tools
# ===========================================================================
SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
PICTURE_TOOL     := openroad
TOOL_THREADS     ?= 8
SIGNOFF_THREADS  ?= $(TOOL_THREADS)

# ===========================================================================
# Commands
# ===========================================================================
# $(1): log file. The synthesis script takes its inputs from SYNTH_* variables.
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# $(1): layout script, $(2): log file
run_layout = $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit -no_splash $(1) > $(2) 2>&1

# $(1): picture script, $(2): log file. The layout tool draws no picture.
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -threads $(TOOL_THREADS) -exit -no_splash -no_init $(1) > $(2) 2>&1

# versions for the run records
tool_versions = { $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(PICTURE_TOOL) -version; } 2>&1

# folder of the helper procedures that the constraints source
export SYNTH_SDC_DIR ?= /opt/signoff
