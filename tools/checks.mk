# ---------------------------------------------------------------------------
# checks.mk
# Tool commands of the project's own checks
# ---------------------------------------------------------------------------

# ===========================================================================
# Tools
# ===========================================================================
SIMULATOR        := poppy
NETLIST_TOOL     := yosys
CHECK_THREADS    := 4
EQUIVALENCE_WALL := 3600

# ===========================================================================
# Commands
# ===========================================================================
# $(1): top module, $(2): source files, $(3): log. Four-state, from unknown.
run_simulation = $(SIMULATOR) sim --top $(1) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(2) > $(3) 2>&1

# $(1): script, $(2): log
run_check_layout = $(LAYOUT_TOOL) -threads $(CHECK_THREADS) -exit -no_splash $(1) > $(2) 2>&1

# Equivalence of one level; the hook takes its inputs from EQUIV_* variables.
run_equivalence = EQUIV_THREADS=$(CHECK_THREADS) EQUIV_WALL=$(EQUIVALENCE_WALL) tools/equivalence.sh

# Verilog models of Liberty cells. $(1): log, $(2): quoted script.
run_liberty_models = $(NETLIST_TOOL) -q -l $(1) -p $(2)
