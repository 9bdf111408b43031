# ---------------------------------------------------------------------------
# tools.sh
# Tool commands for the project's shell scripts
# ---------------------------------------------------------------------------
# Sourced by bash scripts; tools.mk and checks.mk hold the same for make.

# ===========================================================================
# Tools
# ===========================================================================
SIMULATOR=poppy
SIMULATOR_THREADS=${SIMULATOR_THREADS:-4}

# every installed tool that the flow, the checks and sign-off call
INSTALLED_TOOLS="signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout"

# Yosys's ABC, which sign-off runs, stalls under a long TMPDIR.
export TMPDIR=/tmp

# ===========================================================================
# Commands
# ===========================================================================
# $1: log, then plusargs. Runs the top-level testbench from its file list in
# the current folder.
run_bench() {
  local log=$1
  shift
  "$SIMULATOR" sim -f tb/wbe_tb.f --top wbe_tb --threads "$SIMULATOR_THREADS" \
    --build-threads "$SIMULATOR_THREADS" "$@" > "$log" 2>&1
}
