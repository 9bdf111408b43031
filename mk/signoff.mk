# ---------------------------------------------------------------------------
# signoff.mk
# Every level of both revisions to sign-off, then the own checks
# ---------------------------------------------------------------------------
.PHONY: signoff signoff-partitions signoff-tops

# Whole sign-off runs record their figures in runs/signoff.csv.
SIGNOFF_RECORD ?= --record

# The partitions of both revisions are laid out first (two layouts at a time,
# TOOL_THREADS each), then both tops together. The top's sign-off takes most
# of the memory: the two tops' runs go one after the other, while the
# partitions' runs go beside them, two at a time at half the threads.
# The own checks and the floorplan and scan targets of the placed layouts
# follow. Every run goes on when another fails; the target fails if any one did.
signoff:
	$(MAKE) --no-print-directory -j 3 lane-views tracker-views top-synth REV=a
	$(MAKE) --no-print-directory -j 2 lane-views tracker-views REV=b
	@status=0; \
	{ $(MAKE) --no-print-directory top-finish REV=a & $(MAKE) --no-print-directory top-finish REV=b & wait; } ; \
	$(MAKE) --no-print-directory signoff-partitions > build/signoff-partitions.log 2>&1 & partitions=$$!; \
	$(MAKE) --no-print-directory signoff-tops || status=1; \
	wait $$partitions || status=1; \
	cat build/signoff-partitions.log; \
	$(MAKE) --no-print-directory -k checks REV=a || status=1; \
	$(MAKE) --no-print-directory -k checks REV=b || status=1; \
	$(MAKE) --no-print-directory check-floorplan REV=a || status=1; \
	$(MAKE) --no-print-directory check-floorplan REV=b || status=1; \
	exit $$status

signoff-partitions:
	@status=0; \
	for rev in a b; do \
	  $(MAKE) --no-print-directory -k -j 2 lane-signoff tracker-signoff REV=$$rev \
	    SIGNOFF_THREADS=$$(( $(SIGNOFF_THREADS) / 2 )) SIGNOFF_ARGS=$(SIGNOFF_RECORD) || status=1; \
	done; \
	exit $$status

signoff-tops:
	@status=0; \
	for rev in a b; do \
	  $(MAKE) --no-print-directory top-signoff REV=$$rev SIGNOFF_ARGS=$(SIGNOFF_RECORD) || status=1; \
	done; \
	exit $$status
