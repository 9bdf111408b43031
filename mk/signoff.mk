# ---------------------------------------------------------------------------
# signoff.mk
# Every level of both revisions to sign-off, then the own checks
# ---------------------------------------------------------------------------
.PHONY: signoff

# Sign-off runs go one at a time; each level's run builds its layout first.
signoff:
	$(MAKE) --no-print-directory -k lane-signoff tracker-signoff top-signoff REV=a
	$(MAKE) --no-print-directory -k lane-signoff tracker-signoff top-signoff REV=b
	$(MAKE) --no-print-directory -k checks
