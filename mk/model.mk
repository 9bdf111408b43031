# ---------------------------------------------------------------------------
# model.mk
# Protocol model checks, run outside CI
# ---------------------------------------------------------------------------
.PHONY: model model-fails

# every model configuration must pass
model:
	bash murphi/run.sh

# every counterexample case must fail on the property it names
model-fails:
	bash murphi/run.sh --negative
