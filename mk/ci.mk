# ---------------------------------------------------------------------------
# ci.mk
# Continuous integration: function, flow, checks and early runs
# ---------------------------------------------------------------------------
.PHONY: ci ci-function ci-flow ci-gate ci-gate-fails ci-checks ci-early ci-order

CI_OUT      := build/ci
CI_LEVELS   := wbe_lane wbe_tracker wbe_top

# The function checks run beside the flow (make -j 2 ci); the rest follow
# the flow.
ci: ci-function ci-flow ci-gate ci-gate-fails ci-checks ci-early ci-order

# ===========================================================================
# Function: lock, design, bench, coverage and mutants of every level
# ===========================================================================
ci-function:
	@mkdir -p $(CI_OUT)
	@status=0; \
	for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(CI_OUT)/$$level.function > $(CI_OUT)/$$level.function.log 2>&1 || status=1; \
	  grep -a -E "^(PASS|FAIL|OPEN) |^SIGNOFF" $(CI_OUT)/$$level.function.log; \
	done; \
	exit $$status

# ===========================================================================
# Flow at full size through detailed routing, revision A
# ===========================================================================
# The top goes as far as it routes: a stage that stops it leaves its
# summary, which the gate judges against the open items.
ci-flow:
	$(MAKE) --no-print-directory -j 2 lane-views tracker-views REV=a
	$(MAKE) --no-print-directory top-finish REV=a || echo "top: the flow stopped before its finishing stage"

# slack, constraints, supplies, wiring and router violations of each level,
# from its finishing stage or, for the top, from the last stage it reached
ci-gate: ci-flow
	@status=0; \
	for level in lane tracker; do \
	  python3 scripts/flow_gate.py $(BUILD)/$$level/rev_a/finish_summary.txt wbe_$$level signoff/pending signoff/wbe_$$level.toml || status=1; \
	done; \
	summary=$$(ls -t $(foreach s,finish eco route groute groute_first cts place,$(BUILD)/top/rev_a/$(s)_summary.txt) 2>/dev/null | head -1); \
	python3 scripts/flow_gate.py $${summary:-$(BUILD)/top/rev_a/finish_summary.txt} wbe_top signoff/pending signoff/wbe_top.toml || status=1; \
	exit $$status

# the gate must fail on a summary with negative slack and a missing figure,
# and on an unconstrained register beside an unread input and a reset
# synchronizer's first stage
ci-gate-fails:
	@mkdir -p $(CI_OUT)
	@if python3 scripts/flow_gate.py tests/cases/flow_gate_bad_summary.txt wbe_lane signoff/pending > $(CI_OUT)/gate_fails.log 2>&1; then \
	  echo "FAIL flow gate passed a bad summary"; exit 1; \
	else \
	  echo "PASS flow gate fails on its bad summary"; \
	fi
	@if python3 scripts/flow_gate.py tests/cases/flow_gate_unconstrained/finish_summary.txt wbe_top signoff/pending \
	  signoff/wbe_top.toml > $(CI_OUT)/gate_unconstrained_fails.log 2>&1; then \
	  echo "FAIL flow gate passed an unconstrained register"; exit 1; \
	elif grep -q "unconstrained: u_egress.u_framer.status_counters" $(CI_OUT)/gate_unconstrained_fails.log; then \
	  echo "PASS flow gate fails on an unconstrained register"; \
	else \
	  echo "FAIL flow gate failed without naming the unconstrained register"; exit 1; \
	fi

# ===========================================================================
# Order of the sign-off runs, from make's plan
# ===========================================================================
ci-order:
	@$(MAKE) --no-print-directory check-signoff-order
	@$(MAKE) --no-print-directory check-signoff-order-fails

# ===========================================================================
# Own checks on the flow's results
# ===========================================================================
ci-checks: ci-flow
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails REV=a
	$(MAKE) --no-print-directory check-equivalence

# ===========================================================================
# Early sign-off of each level on its placed layout
# ===========================================================================
ci-early: ci-flow
	@mkdir -p $(CI_OUT)
	@status=0; \
	for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$${level#wbe_}/rev_a/place.def -j 4 \
	    > $(CI_OUT)/$$level.early.log 2>&1 || status=1; \
	  grep -a -E "^(PASS|FAIL|OPEN) |^SIGNOFF" $(CI_OUT)/$$level.early.log; \
	done; \
	exit $$status
