# ---------------------------------------------------------------------------
# signoff.mk
# Every level of both revisions to sign-off, then the own checks
# ---------------------------------------------------------------------------
.PHONY: signoff signoff-partitions check-signoff-order check-signoff-order-fails

# Whole sign-off runs record their figures in runs/signoff.csv.
SIGNOFF_RECORD ?= --record

# The partitions of both revisions are laid out first (two layouts at a time,
# TOOL_THREADS each), then both tops together. A top's run reads the runs of
# its partitions of the same revision (the check levels), so those end
# before it starts: partitions A, two at a time at half the threads; then
# top A beside partitions B; then top B. The top's run takes most of the
# memory, so the two tops never run together. A top whose partitions' runs
# failed is not run: its check levels could not pass. The own checks and the
# floorplan and scan targets of the placed layouts follow. The target fails
# if any run or check failed.
signoff:
	$(MAKE) --no-print-directory -j 3 lane-views tracker-views top-synth REV=a
	$(MAKE) --no-print-directory -j 2 lane-views tracker-views REV=b
	@status=0; \
	{ $(MAKE) --no-print-directory top-finish REV=a & $(MAKE) --no-print-directory top-finish REV=b & wait; } ; \
	partitions_a=0; $(MAKE) --no-print-directory signoff-partitions REV=a || { partitions_a=1; status=1; }; \
	$(MAKE) --no-print-directory signoff-partitions REV=b > build/signoff-partitions-b.log 2>&1 & partitions=$$!; \
	if [ $$partitions_a -eq 0 ]; then \
	  $(MAKE) --no-print-directory top-signoff REV=a SIGNOFF_ARGS=$(SIGNOFF_RECORD) || status=1; \
	else \
	  echo "top A: sign-off not run, since a partition's run of revision A failed"; \
	fi; \
	partitions_b=0; wait $$partitions || { partitions_b=1; status=1; }; \
	cat build/signoff-partitions-b.log; \
	if [ $$partitions_b -eq 0 ]; then \
	  $(MAKE) --no-print-directory top-signoff REV=b SIGNOFF_ARGS=$(SIGNOFF_RECORD) || status=1; \
	else \
	  echo "top B: sign-off not run, since a partition's run of revision B failed"; \
	fi; \
	$(MAKE) --no-print-directory -k checks REV=a || status=1; \
	$(MAKE) --no-print-directory -k checks REV=b || status=1; \
	$(MAKE) --no-print-directory check-floorplan REV=a || status=1; \
	$(MAKE) --no-print-directory check-floorplan REV=b || status=1; \
	exit $$status

# lane and tracker of one revision, side by side at half the threads
signoff-partitions:
	$(MAKE) --no-print-directory -k -j 2 lane-signoff tracker-signoff REV=$(REV) \
	  SIGNOFF_THREADS=$$(( $(SIGNOFF_THREADS) / 2 )) SIGNOFF_ARGS=$(SIGNOFF_RECORD)

# ===========================================================================
# Order of the runs
# ===========================================================================
# make's plan for a top's run, read with -n -B from the Makefile given, must
# hold the lane's and the tracker's runs of that revision before the top's.
SIGNOFF_ORDER_MAKEFILE ?= Makefile
signoff_order = $(MAKE) --no-print-directory -f $(1) -n -B top-signoff REV=$(2) 2>&1 | \
	sed -n 's/^signoff run signoff\/\([a-z_]*\)\.toml -D rev=\([ab]\) .*/\1-\2/p' | tr '\n' ' '

check-signoff-order:
	@status=0; \
	for rev in a b; do \
	  order="$$($(call signoff_order,$(SIGNOFF_ORDER_MAKEFILE),$$rev))"; \
	  case "$$order" in \
	    "wbe_lane-$$rev wbe_tracker-$$rev wbe_top-$$rev "|"wbe_tracker-$$rev wbe_lane-$$rev wbe_top-$$rev ") \
	      echo "PASS sign-off order of revision $$rev: $$order" ;; \
	    *) echo "FAIL sign-off order of revision $$rev: '$$order', the top's run must follow both partitions' runs"; status=1 ;; \
	  esac; \
	done; \
	exit $$status

# the same check on a Makefile whose top run does not wait for its
# partitions' runs must fail
check-signoff-order-fails:
	@mkdir -p build/checks
	@sed -f tests/cases/signoff_order_unchained.sed Makefile > build/checks/Makefile.unchained
	@if cmp -s Makefile build/checks/Makefile.unchained; then \
	  echo "FAIL the case signoff_order_unchained does not change the Makefile"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory check-signoff-order SIGNOFF_ORDER_MAKEFILE=build/checks/Makefile.unchained > build/checks/signoff_order_fails.log 2>&1; then \
	  cat build/checks/signoff_order_fails.log; echo "FAIL the sign-off order check passed a top run that does not wait"; exit 1; \
	elif grep -q "^FAIL sign-off order of revision a: 'wbe_top-a '" build/checks/signoff_order_fails.log; then \
	  echo "PASS the sign-off order check fails on a top run that does not wait, as it must"; \
	else \
	  cat build/checks/signoff_order_fails.log; echo "FAIL the sign-off order check stopped without its verdict"; exit 1; \
	fi
